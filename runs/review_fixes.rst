==============================================
Review fixes: bench, layout and sign-off again
==============================================

1 Runs
======

A second review of the plan gave six cases, DR-10 to DR-15
(doc/design_review.rst). The bench runs written for them failed on the RTL of
commit ec1b60f for DR-10, DR-11 and DR-14, and the RTL was changed at commit
6b22948: a register vote at the end of a full rollback, the kept newest
register record of a minority resync, an 8-cycle restart window, and an I/O
close decided without the store's acceptance. Synthesis grew by 0.003 mm2 of
cells, and the outline of the RTL freeze was kept (46.1% in it). The layout
was then built again from synthesis, four times. Four threads for the flow,
about 13 minutes from synthesis to GDS; eight for sign-off.

===========  =============================================  ==============================
Run          Layout                                         Sign-off
===========  =============================================  ==============================
13           RTL of 6b22948, flow of ec1b60f, outline kept  physical checks only: FAIL,
                                                            electrical and slack
14           run 13 with the scan_en band buffers and the   slack and electrical only:
             repair on extracted wires                      FAIL, electrical
15           run 14 with scan_en repeaters and exact        slack and electrical only:
             extraction in the repair (commit ea7b18b)      both pass
16           whole sign-off on run 15's layout              SIGNOFF FAIL, mutants and
                                                            record; own checks fail
17           run 15 without the case analysis lift in the   SIGNOFF PASS
             repair (commit 3f3111f), bench of c687302
===========  =============================================  ==============================

SRAM timing rests on the macros' typical-only view and SRAM power on 6 mW a
macro, so slack, power and drop are estimates.

2 Run 13: scan_en trunk, crowded column and one hold path
=========================================================

Run 13 passed 20 of the 24 checks that it ran, DRC and LVS among them.
Power and drop ended in an error, because the bench was being changed at the
time and did not build, and they were left to run 16. Two checks failed::

    FAIL  electrical   slew/func/ss_100C_1v60: 22 pins over; worst scan_en_branch_1/A 2.702 ns (at most 1.5)
                       capacitance/func/ss_100C_1v60: 2 pins over; worst _24612_/X 211.4 fF (at most 185.9)
    FAIL  slack        hold/func/ff_n40C_1v95: -0.014439 ns (at least 0), ret1_st_mask[2] to
                       g_lane[1].u_retire_port.st_mask[2]$_DFF_P_/D; 1 of 13152 endpoints miss

The causes:

- The scan_en root beside its north pin drove all twelve branch buffers over
  one trunk, from y = 859 to 2,401 um and across the west half of the die. The
  functional constraints hold scan_en at 0, so the timer gave these nets no
  slew, and neither the placement, global route nor routed repair saw them.
- The two capacitance faults and five slew faults sat at the south-west
  corner of the middle macro row, where the sequencer's read buses from all
  three lanes turn into the west strip. Their detailed routes detour, so a
  2-load net of 100 um carried 211 fF where the global route promised less
  than the repair's margin allowed.
- The hold path is the port input of a retire register on a late clock leaf.
  The global-route repair left it 0.10 ns in hand, and the extracted wires
  took 0.114 ns of that.

3 Runs 14 and 15: fixes
=======================

- The scan_en tree gets a buffer per lane band between the root and the
  branches (flow/scan_stitch.tcl). Run 14 still had 1.87 ns at the branch
  inputs, because one band buffer drove twelve branches over 934 x 675 um.
  Run 15 therefore repairs the tree right after stitching with the case
  analysis on scan_en lifted and a margin of 40%, which adds repeaters where
  its nets are long.
- After detailed routing the router's own repair runs on extracted wires
  (tools/route_repair.tcl): limits and setup on the slow rules, then hold on
  the fast rules with a 0.05 ns margin, routing and extracting again after
  each round. In run 14 its selective extraction read one net of the crowded
  column 12% low (381 fF against a limit of 330.5 fF), so run 15 extracts
  every net exactly.

The following table gives the figures of sign-off's slack and electrical
checks on each layout.

==========================  ===============  ===============  ===============
Figure                      Run 13           Run 14           Run 15
==========================  ===============  ===============  ===============
setup slack, ss (ns)        0.705            0.916            1.106
hold slack, ff (ns)         -0.014           0.101            0.041
pins over slew, ss func     22               19               0
pins over capacitance       2                1                0
global route overflow       5,957            not read         6,112
==========================  ===============  ===============  ===============

The overflow against the global router's adjusted capacity rose from 2,231 in
run 11 to about 6,000, in the same column beside the middle macro row. The
detailed routes end with no violation in every run, and the row stays in
signoff/pending (runs/global_route_congestion.rst).

4 Run 16: whole sign-off on run 15
==================================

Run 16 passed 28 checks, DRC, LVS, gate-level simulation, coverage, power and
drop among them, and failed two::

    FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  record       bench_full_rollback_cycles: 172, recorded as 140 (within 2.8)
                       synth_cells: 24172, recorded as 23556 (within 471)

The project's own checks failed the scan chain walk (chain 7 "clocked from
mixed") and the spare walk (68 spare flops "clocked from none").

- mutants: the bench exercised the register vote in a few bits only and
  checked registers x24 to x31 after no recovery. A fault that inverts a whole
  logged old value on one core now drives every bit of each pair's AND term
  of the vote, and all 31 registers are checked after every recovery of
  +test=recovery. That catches survivor 17 (bit 6 of the AND term of cores 1
  and 2 stuck at 0). The other four survivors change nothing that a port can
  show, and are listed in section 6.
- record: the register vote lengthens a full rollback by 32 cycles and the
  RTL change moved the cell count, so run 17 records the figures anew.
- own checks: the repair after routing ran with scan_en's case analysis
  lifted, saw false scan_en paths 11 ns short, and changed the clock tree to
  mend them. The new tree held clkinvlp and bufinv cells, which the two walks
  did not follow. The walks now follow both cell kinds, and run 17 keeps the
  case analysis, because the scan_en tree already gets its repeaters right
  after stitching.

5 Run 17: whole sign-off
========================

Run 17 rebuilt the layout from the global routes with the repair's case
analysis kept, and ran the whole sign-off command with the bench of commit
c687302, recording its figures in runs/signoff.csv. It gave SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed (26 of 30 caught, 15 of 20 in control logic)
    PASS  slack        setup/func/ss_100C_1v60: 1.1062 ns, restore2_ready to u_sequencer.restore_mask[8]
                       hold/func/ff_n40C_1v95: 0.04086 ns, ret1_st_mask[2] to g_lane[1].u_retire_port.st_mask[2]
    PASS  ir           drop/VSS: 0.27131 % (at most 3), 4.34 mV
    PASS  drc          ran 236 KLayout rules
    SIGNOFF PASS vru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks pass on it: scan shift through all nine chains
(3,970 shift cycles), the four-state reset simulation, spare cells at 3.34%
of the cell area with every type within 93.8 um, the floorplan targets, and
a stall slack of 2.099 ns against the 1.0 ns kept for the respin. A clean
clone ran make ci in 14 min 51 s, 17 steps passed and none failed.

The following table compares run 17 with run 12, the last sign-off before
the review fixes.

==============================  ===============  ===============
Figure                          Run 12           Run 17
==============================  ===============  ===============
cells after synthesis           23,556           24,172
setup slack, func, ss (ns)      0.862            1.106
hold slack, ff (ns)             0.092            0.041
stall slack (ns)                1.939            2.099
minority resync (cycles)        301              302
full rollback (cycles)          140              172
power (mW, estimate)            113.5            113.8
IR drop (%)                     0.27             0.27
spare cells, worst distance     3.36%, 97.8 um   3.34%, 93.8 um
global route overflow           2,231            6,112
==============================  ===============  ===============

6 Open and unchecked
====================

- The global route overflow of section 3 stays in signoff/pending.
- Four mutants of the drawn thirty survive and cannot be caught at the
  ports. The new word that a resync copies into the minority's log is read
  only by a redo that needs another resync before the entries fall behind
  the checkpoint, which the strike count rules out. The restart PC's
  majority over the open interval's start PCs is taken only when no vote is
  pending at a full rollback, which never happens. The store word merge of
  the retire port changes only the logged old value of a type-0 record,
  which no command uses. The early end of the register phase at a count of
  8 needs all three ports idle in the middle of the phase, which the read
  pipeline rules out. The second of these is a branch that can never be
  taken, which the RTL keeps.
- In the control draw of twenty, 15 are caught against a bar of 14. Its five
  survivors (the minority's newest-record flag loaded at a resync, the mode
  flag of the sequencer, a queue pointer at an abort, and bit 5 of lane 2's
  count) were not analysed.
- Hold at the fast corner is 0.041 ns, against 0.092 ns in run 12, and the
  repair after routing aims at 0.05 ns on its own extraction.
- Respin (b) is not built. Its rule is in the specification (section 15.2)
  and its bench is planned (DR-13). Respin (a) exists as an RTL patch with a
  bench run (+test=held_io, in CI); its script on the routed database and its
  own sign-off are still to be written.
- The reference model's trace checker cannot replay a +test=held_io
  transcript, because a transcript lists only accepted records and the held
  store's close happens in a cycle with none.
