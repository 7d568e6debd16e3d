==================================================
Sign-off from a clean checkout with the new rows
==================================================

1 Changes since run 17
======================

Four changes reached the base layout or its checks before this run:

- The middle macro row is flipped (MX), which lowers the global route
  overflow from 6,112 to 1,596 (runs/congestion_floorplan.rst).
- The flow reads a run-time copy of the cell LEF that lists the contact of
  the set flops' SET_B pin at (6.64, 1.445) to (6.81, 1.615) um, which the
  kit's LEF leaves out and the cell's layout holds. Before, the router
  landed a contact of its own on the same li1 beside it, the two merged into
  one contact longer than rule ct.1_b allows, and a script removed such
  contacts from the final DEF and GDS only, so the LEF, Liberty and SPEF
  came from a database that the GDS did not match. The script is gone, and
  the GDS is streamed from the final database's own DEF. Run 24, with the
  copy, gave no DRC marker, and sign-off's drc check finds 0 shapes of the
  database missing from the GDS.
- The floorplan check's scan walk stopped at a hold buffer of type
  clkdlybuf4s50 on a scan path of run 24 and called the rest of that chain
  unstitched, while the scan chain trace passed. Both walks now follow the
  clock delay buffers (commit 9689224).
- The bench catches ten more mutant survivors, and a claims run covers the
  rest (runs/mutant_survivors.rst).

2 Run 25
========

Run 25 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone
of commit 2f1d73f, with ``build/`` empty. It synthesized, placed, routed and
streamed the block, wrote the views, ran the whole sign-off command with
``--record`` and then the project's own checks, in 31 min 13 s. The layout
equals run 24's. The report's lines::

    PASS  mutants      2 of 2 items passed (26 of 30 caught, 17 of 20 in control logic)
    PASS  slack        setup/func/ss_100C_1v60: 0.97103 ns, u_sequencer.core_a[1] to u_sequencer.redo_left[8]
                       output_setup/func/ss_100C_1v60: 2.1346 ns, ret2_io to ret0_stall
    PASS  ir           drop/VSS: 0.26869 % (at most 3), 4.3 mV
    PASS  drc          3 of 3 items passed, ran 236 KLayout rules
    PASS  lvs          0 opens, 0 shorts
    figures: ... setup_slack_ns=0.97103 hold_slack_ns=0.096193 power_mw=113.83 cell_area_um2=3.8191e+05
    SIGNOFF PASS vru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that followed passed::

    SCAN PASS: 9 chains, 3970 shift cycles
    spare area 12725 um2 of 381446 um2 standard-cell area: 3.34%
    SPARES PASS (farthest spare of any type 92.8 um)
    XPROP PASS
    pass  chains       9 chains, clk chains of 780 to 781 flops, 6312 flops
    pass  spares       farthest spare 92.8 um (macro_input7520 to a inv), 3.45% of cell area
    STALL PASS: worst stall slack 2.134 ns at the slow corner, margin 1.0 ns

runs/signoff.csv holds the figures of run 25. The following table compares
it with run 17.

==============================  ===============  ===============
Figure                          Run 17           Run 25
==============================  ===============  ===============
global route overflow           6,112            1,596
setup slack, func, ss (ns)      1.106            0.971
hold slack, ff (ns)             0.041            0.096
stall slack (ns)                2.099            2.134
cell area (um2)                 381,048          381,906
wire length (mm)                2.951            2.928
power (mW, estimate)            113.8            113.8
spares, share and farthest      3.34%, 93.8 um   3.34%, 92.8 um
DRC markers                     0                0
==============================  ===============  ===============

SRAM timing rests on the macros' typical-only view and SRAM power on 6 mW a
macro, so slack, power and drop are estimates.

3 Run 26: the release bars
==========================

Run 26 is ``signoff run signoff/vru.toml --release`` on the layout and
build folder of run 25. It gave **SIGNOFF PASS** with the release bars (30
checks passed; frozen, rebuilt, levels and faults not applicable), and the
record check found every figure within 2% of runs/signoff.csv. It names no
failure. Its notes, which the release accepts, are:

- the synthesized design has 24,159 cells against the limits' ceiling of
  64,000, twice the estimate;
- 18 unread inputs, each listed with its reason in the configuration;
- equivalence is compared with ``scan_en`` at 0, and the scan outputs are
  not compared;
- the rtl check is not a full proof: 97 of 19,692 compare points (the
  signatures' first-stage terms) rest on 20,000 random cycles;
- ``presetn`` and ``rst_n`` are timed by ``set_max_delay`` alone, with no
  port budget;
- power takes its activity from a run without cell delays, so glitch power
  is left out, and the SRAM power and the drop are estimates;
- the drop is static, with ideal supplies at the strap ends;
- seven mutant survivors (four of the thirty, three of the twenty), each
  answered in runs/mutant_survivors.rst;
- the SRAM macros are black boxes to LVS, and density was not checked.

4 Open
======

- The global route overflow of 1,596 stays in signoff/pending
  (runs/congestion_floorplan.rst).
- Two branches stay uncovered (rtl/vru_undo_log.sv line 190 and
  rtl/vru_voter.sv line 124), against a bar of 90% that 99.3% meets.
- The rtl check proves 6,211 of 6,308 registers by induction and takes the
  rest over random cycles, as in run 17.
