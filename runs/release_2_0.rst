======================================================
Release 2.0: new base with (b), (c) and DR-18 to DR-22
======================================================

1 Change
========

Release 2.0 is a stepping with new base layers. The RTL of release 1.1's
base takes the escalated-rollback flag of respin (b) and the per-core drop
rule of respin (c) as base function, and the recovery rules are fixed at
their cause for DR-18 to DR-20 and the two review findings DR-21 and DR-22
(specification, sections 7.1, 7.2 and 9.4; design review table). The ID
register reads 0x56520200, so that software can tell a 2.0 base, whose
STATUS bit 8 is live, from a 1.x base. The keep of the completion pulse,
which the (b) scripts of release 1.x needed, leaves the flow. Respin (a)
stays a metal-only change, revision a of the 2.0 base, built by
eco/respin_a.tcl on the final database. The script finds the stall
control's flag registers and the retire ports by query and checks each net
against its driver.

The first version of the DR-18 fix kept a leading core's records in its
open interval. The review of the change showed that every such case then
escalated to a full rollback (DR-21), and that version was replaced by the
walk of a leading core before any layout was signed off. Its layout (the
first run 37 attempt) was stopped after detailed routing.

2 Runs
======

Run 37 is the 2.0 base from synthesis to GDS with the 1.x floorplan
(``make synth eq final views THREADS=8`` on the final RTL, 4 min 3 s). The
synthesis is proved equal to the RTL (exit 0). It has 24,821 cells, 6,322
of them registers, and the stall path keeps 1.567 ns at synthesis against
1.604 ns in release 1.1, so the layout was run to the end. The flow's
figures::

    global route   worst slack 0.80 ns, overflow 8 / 5 / 1572 (1.1: 1596)
                   tightest area (276.0, 1421.4) (303.6, 1449.0) um: 122%
    6_final        setup_wns_ns 0.742, hold_wns_ns 0.073, stall slack 1.816

The overflow lies at the same place as in release 1.x, and its row in
signoff/pending now gives the 2.0 figure. Two partial sign-off runs on this
layout passed every check that they ran: 19 layout, logic and timing checks
in 5 min, and power, IR drop, DRC and LVS in 21 min. Revision a was then
built from it by ``make respin-eco`` (1 min 50 s): 12 spare gates, as in
release 1.x, equal to its patched RTL (exit 0), setup +0.752 ns at ss and
stall slack 2.149 ns in the ECO's own timing. ``make respin-except`` wrote
its frozen table (36 nets).

Run 38 is ``make model THREADS=6`` on the 2.0 models (12 min). Every check
passed, with the state counts of the specification, section 16. Run 39 is
``make bench-release``: the runs of DR-18, DR-19 and DR-20 fail on the
release 1.1 RTL where their case can occur and pass on the 2.0 RTL::

    pass DR-18 +test=leading_core fails on release 1.1 base: ERROR cycle 199: DR-18, core 2 leads core 1 by 3 at a dropped last record of C: port 2 took command 0 as 1 0000000c 75fdca2a, expected 2 34e20794 75fdca2a
    pass DR-18 +test=leading_core fails on release 1.1 bc: ERROR cycle 295: DR-18, core 2 leads core 1 by 3 at a dropped last record of C: port 2 took its set-PC after 0 commands, expected 4
    pass DR-18 +test=leading_core fails on release 1.1 abc: (as bc)
    pass DR-19 +test=idle_start fails on release 1.1 base, bc and abc: ERROR cycle 416: DR-19, cores 1 and 2 idle for the interval that core 0 retires alone: restart at pc acd303bc (position 128), expected pc acd3053c (position 160)
    pass DR-20 +test=lag_four fails on release 1.1 base and bc: ERROR cycle 188: DR-20, core 2 lags core 1 by four at a dropped call: port 2 took 1 0000001f ff6da93f in a resync that drops core 1's newest record, with core 2's open interval at 0 records against 4
    note DR-20 +test=lag_four on release 1.1 abc, where the case cannot occur: ERROR cycle 185: ... open intervals of cores 1 and 2 hold 0 and 0 records, expected 4 and 0
    pass DR-18, DR-19 and DR-20 on this RTL

Run 40 is both mutant draws on the 2.0 RTL and bench (runs/mutant_survivors.rst,
section 7): 27 of 30 and 18 of 20 in the default draw, 26 of 30 and 18 of
20 with seed 2, every survivor answered by a claim.

Run 41 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the build
folder of run 37. The bench's run list in design.json, an input of
synthesis, had changed since run 37, so make rebuilt the base from
synthesis to GDS first. The rebuilt layout gives the same slack figures as
run 37's partial runs (setup 0.79458 ns, hold 0.057607 ns). Run 41 wrote the figures of
both levels to runs/signoff.csv, and gave::

    SIGNOFF PASS vru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vru_respin-a: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed::

    SCAN PASS: 9 chains, 3975 shift cycles
    SPARES PASS   (3.33% of cell area, farthest spare 92.7 um)
    XPROP PASS    (101 samples, 0 unknown control outputs)
    check_floorplan: PASS   (utilization 47.7%, aspect 1.300, 6,322 flops on 9 chains)
    STALL PASS: worst stall slack 2.155 ns at the slow corner, margin 1.0 ns
    GATES PASS   (a: 12 spare gates, 3 NOR2, 3 INV and 6 MUX2; 0 cells added, removed or moved)
    XOR PASS: 28 layers at li1 and below equal
    STALL PASS: worst stall slack 2.149 ns at the slow corner, margin 1.0 ns   (revision a)
    SCAN PASS: 9 chains, 3975 shift cycles   (revision a)

The bench took two more changes while run 41 ran, neither of which changes
a recorded figure: the claims run binds its vote-pending claim at the top
and adds two claims, and the recovery run adds the DR-23 case. Because
design.json lists the bench runs and is an input of synthesis, the last
step of run 41 (the stall slack of revision a) built revision a again from
its patched RTL, with the same 12 spare gates.

3 Spare flops on the chains
===========================

Run 41's layout kept the spare flops off the scan chains, as release 1.x
did, where each respin put the flops that it used on a chain by a further
script. From commit be77d38 the spare clusters are placed before the stitch
and each spare flop takes scan_en at its scan enable, so that the stitch
puts it on a chain like any other flop (226 more flops, 6,548 on 9 chains).
The chain and floorplan checks' bad cases now take a spare flop off its
chain and off the scan_en tree, and both checks reject them. Revision a's
equivalence copy ties every scan data input low, since the job holds
scan_en at 0; without that the spare flops, which have no partner in the
RTL, left the proof without an answer (exit 2). Revision a against the base
RTL still ends in a difference (exit 1).

The first layout with the spare flops on the chains failed two sign-off
items, each on one pin. A macro clock pin had been hung on a leaf that
clocked a lone spare flop, whose buf_2 driver then gave it a clock slew of
197.5 ps at tt (at most 150). The post-tree step now sizes a leaf driver
that takes a macro pin up to clkbuf_8 at least; leaving such leaves out
instead moved two macro pins to leaves 262 and 566 um away, so that was not
kept. The input of the antenna buffer on scan_in[1] then read 1.6 ns of slew
at ss (at most 1.5): its net ran 1,500 um through the crowded west strip,
and the flow's own extraction had read it under the repair's margin. Each
scan input now gets a repeater halfway between its pin and its chain's
first flop, and the repair after routing works with a tenth of margin on
slew and capacitance. Run 43 is that layout::

    global route   overflow 8 / 5 / 1579, tightest (303.6, 1393.8) (331.2, 1421.4) um: 120%
    6_final        setup_wns_ns 0.202, hold_wns_ns 0.073 (the flow's own figures)
    clocks, slack, electrical, parasitics, corners: PASS (sign-off, setup 0.510 ns, hold 0.017 ns)
    SCAN PASS: 9 chains, 4115 shift cycles
    check_floorplan: PASS   (chains of 809 to 810 flops and 73 on pclk, 6641 scan enables)
    SPARES PASS   (3.31% of cell area, farthest spare 94.9 um)
    STALL PASS: worst stall slack 1.817 ns (base), 1.806 ns (revision a), margin 1.0 ns

Revision a was built again on it, with the same 12 spare gates, proved equal
to its patched RTL (exit 0), and its frozen table written again (38 nets).
Two partial sign-off runs with ``--record``, one a level, ran every check but
coverage, mutants, gate-level simulation, DRC and LVS, and passed::

    SIGNOFF PARTIAL vru (not signed off): 24 passed; not applicable: frozen, record; not run: coverage, mutants, gatesim, drc, lvs, rebuilt, levels, faults
    SIGNOFF PARTIAL vru_respin-a (not signed off): 25 passed; not applicable: record; not run: coverage, mutants, gatesim, drc, lvs, rebuilt, levels, faults

They wrote the rows of both levels in runs/signoff.csv. Setup at ss fell
from 0.795 to 0.510 ns and hold at ff from 0.058 to 0.017 ns against run
41, both still met with the uncertainties.

Run 42 was ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean
clone of commit d9c040d, the inputs of run 41, while run 43 was prepared.
It gave SIGNOFF PASS with the release bars for the base (30 passed) and for
revision a (31 passed), and every own check passed. That commit keeps the
spare flops off the chains, so it is not the release.

4 Release run
=============

Run 44 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean
clone of commit 4dcecda, with ``build/`` empty. Its final DEFs of the base
and of revision a equal those of run 43 byte for byte. The base gave::

    SIGNOFF PASS vru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN PASS: 9 chains, 4115 shift cycles; SPARES PASS; XPROP PASS; check_floorplan: PASS
    STALL PASS: worst stall slack 1.817 ns at the slow corner, margin 1.0 ns

with 27 of 30 and 18 of 20 mutants caught and the record check passing.
Revision a's first sign-off then stopped on a full disk ("No space left on
device") after 13 checks had passed, because the build folders of earlier
runs filled the machine, and the session's shell that ran the command was
restarted while the revision's own checks ran, which ended the run. Those
folders were removed. On the same build folder, for which make rebuilt
nothing, ``make respin-signoff respin-stall-slack SIGNOFF_ARGS=--release``
then ran the revision's whole sign-off again (25 min)::

    SIGNOFF PASS vru_respin-a: 31 passed; not applicable: rebuilt, levels, faults

Its own-check step failed once, on the netlist of revision a's chain check,
which the ended run had left cut short ("module vru not found"). With that
folder removed, ``make respin-own-checks respin-stall-slack`` passed::

    SCAN PASS: 9 chains, 4115 shift cycles; SPARES PASS; XPROP PASS; check_floorplan: PASS
    GATES PASS   (12 spare gates, 0 cells added, removed or moved)
    XOR PASS: 28 layers at li1 and below equal
    STALL PASS: worst stall slack 1.806 ns at the slow corner, margin 1.0 ns

A local CI run on a clean clone of commit 4dcecda passed all 23 steps in
14 min 52 s. ``make handoff`` on run 44's build wrote ``base``,
``respin_a`` and ``eco`` under ``build/vru/handoff``: GDS, LEF, Liberty at
ss, tt and ff, netlist, SPEF per corner, SDC per mode, spare map and scan
chain order of each level, with the ECO script and patch.

Release 2.0 is commit 4dcecda.

5 Figures
=========

The following table gives the main figures of each level, as
runs/signoff.csv records them.

==============================  ===========  ===========  ===========  ===========
Figure                          1.1 base     2.0 base,    2.0 base,    2.0 a,
                                             run 41       run 43       run 43
==============================  ===========  ===========  ===========  ===========
setup slack, func, ss (ns)      0.971        0.795        0.510        0.512
setup slack, shift, ss (ns)     2.583        2.852        2.823        2.813
hold slack, ff (ns)             0.096        0.058        0.017        0.017
stall slack, own check (ns)     2.134        2.155        1.817        1.806
synthesized cells               24,172       24,812       24,812       24,839
cell area (um2)                 381,906      382,740      384,510      384,510
wire length (mm)                2.928        2.902        2.997        2.998
power (mW, estimate)            113.8        113.5        113.8        113.4
static IR drop (%)              0.27         0.27         0.27         0.27
scan flops on chains            6,312        6,322        6,548        6,548
==============================  ===========  ===========  ===========  ===========

6 Not done

==========

- The global route overflow of the base stays open (signoff/pending).
- Without respin (a), a leading core's I/O store is sent twice by that
  core (DR-23, a case of DR-4); the base cannot avoid it.
- A lagging majority core is not brought into step by a minority resync
  (specification, section 7.5).
- DR-19 with one idle core and two that disagree has no bench run.
- The mutant survivors are answered by claims and reasoning, not by runs
  that the ports show; control 106 of the earlier draws is among them.
- Hold at ff keeps 17 ps beyond the 50 ps uncertainty, and setup at ss
  about 0.5 ns, less than before the spare flops joined the chains.
- SRAM timing and power rest on the macros' typical-only model, so slack,
  power and drop are estimates.
