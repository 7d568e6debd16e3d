=============================================
Setup and hold margins from run 41 to run 43
=============================================

1 Layouts
=========

Runs 41 and 43 are layouts of the same 2.0 base netlist. Run 41 (commit
d9c040d) keeps the spare flops off the scan chains. Run 43 (commit 4dcecda,
release 2.0) stitches them onto the chains, sizes a leaf clock driver that
takes a macro clock pin to clkbuf_8 at least, and puts a repeater halfway
along each scan input (runs/release_2_0.rst, section 3). Sign-off gave
setup +0.795 ns at ss and hold +0.058 ns at ff on run 41, and +0.510 ns and
+0.017 ns on run 43.

The paths were read by static timing on the rebuilt layout of d9c040d and
on the run-44 build of 4dcecda, whose final DEF equals run 43's. The layout
of d9c040d was built again from a clean clone at eight threads, and a
parasitics and slack run of sign-off on it gave run 41's figures exactly
(0.79458 and 0.057607 ns). For run 43 the worst paths are those of
sign-off's own setup and hold reports in the run-44 build. Each session read
the final netlist with sign-off's extraction of that corner, the SRAM's
Liberty copy, the constraints of its commit and their 5% derate, and agreed
with sign-off within 3 ps, because the netlist leaves out the antenna diodes.

The two hold figures belong to different modes. Run 41's worst hold is a
retire input, the same in both modes. Run 43's is scan_in[7] into
u_core_reset.first_stage, which is timed in shift mode alone. Functional
hold at ff rose from 0.058 to 0.067 ns.

2 Worst paths
=============

The following table gives the five worst setup endpoints of each layout, in
functional mode at ss, with sign-off's slack in ns. The trial of section 5
is added for comparison.

===  ==============================================  =================================  ======  ======  =====
No.  Endpoint                                        Startpoint                         Run 41  Run 43  Trial
===  ==============================================  =================================  ======  ======  =====
1    g_lane[2].u_undo_log.last_sequential            g_lane[2].u_retire_port.rec_pc[3]  1.442   0.510   1.115
2    u_sequencer.restart_pc[30]                      u_sequencer.core_a[0]              1.291   0.647   1.475
3    u_sequencer.restart_pc[31]                      u_sequencer.core_a[0]              1.407   0.711   1.591
4    g_lane[0].u_undo_log.close_index[8]             u_sequencer.core_a[1]              1.021   0.776   1.622
5    u_stall_control.pin_limit_armed[0]              u_sequencer.core_m[1] (1)          1.102   0.790   1.404
6    g_lane[0].u_shadow.g_register[4].u_clock_gate   u_sequencer.core_a[1]              0.795   1.000   1.488
7    g_lane[0].u_shadow.g_register[31].u_clock_gate  u_sequencer.core_a[0] (2)          0.930   1.833   1.714
8    g_lane[0].u_shadow.g_register[26].u_clock_gate  u_sequencer.core_a[0] (2)          0.958   1.579   1.732
9    g_lane[0].u_shadow.g_register[7].u_clock_gate   u_sequencer.core_a[0] (2)          0.991   1.807   1.662
10   u_sequencer.restore_addr[78]                    restore0_ready                     1.003   1.374   1.581
===  ==============================================  =================================  ======  ======  =====

(1) Run 41's worst path to this endpoint starts at u_stall_control.count[7].
(2) Run 43's worst path to this endpoint starts at u_sequencer.core_a[1].

The following table splits three of these paths into their terms, in ns,
run 41 before run 43. Clock arrivals are derated, the capture arrival is
given less one period, and the clock cost is launch less capture less the
reconvergence credit.

==============================  ================  ================  ================
Term                            No. 1             No. 2             No. 6
==============================  ================  ================  ================
launch clock                    3.681 / 5.066     3.814 / 5.298     3.814 / 5.299
capture clock                   3.451 / 4.797     3.450 / 4.831     2.237 / 3.716
reconvergence credit            0.127 / 0.221     0.226 / 0.380     0.083 / 0.221
clock cost                      0.103 / 0.048     0.138 / 0.087     1.494 / 1.362
data delay from the clock pin   10.751 / 11.739   10.819 / 11.512   10.249 / 10.208
slack                           1.442 / 0.510     1.291 / 0.647     0.795 / 1.000
==============================  ================  ================  ================

The following table gives the five worst hold endpoints of each layout at
ff, with sign-off's slack in ns. The retire inputs read the same in both
modes.

===============================================  ==================  =======  =======  =======
Endpoint                                         Startpoint          Run 41   Run 43   Trial
===============================================  ==================  =======  =======  =======
u_core_reset.first_stage (SCD, shift mode only)  scan_in[7]          0.061    0.017    0.180
g_lane[1].u_retire_port.rec_result[1]            ret1_result[1]      0.112    0.067    0.254
g_lane[1].u_retire_port.rec_old[16]              ret1_old[16]        0.149    0.082    0.355
g_lane[1].u_retire_port.rec_old[11]              ret1_old[11]        0.104    0.082    0.264
g_lane[1].u_retire_port.st_data[15]              ret1_st_data[15]    0.199    0.086    0.251
g_lane[2].u_retire_port.st_addr[28]              ret2_st_addr[28]    0.058    0.197    0.235
g_lane[2].u_retire_port.rec_old[25]              ret2_old[25]        0.069    0.088    0.427
g_lane[2].u_retire_port.rec_pc[3]                ret2_pc[3]          0.085    0.205    0.227
g_lane[2].u_retire_port.rec_pc[2]                ret2_pc[2]          0.086    0.216    0.231
===============================================  ==================  =======  =======  =======

3 Cause of the setup drop
=========================

The clock trees differ. Run 41's tree of clk mixes inverters, clock
inverters and clock buffers (934 cells: 282 inv, 118 clkinv, 159 clkbuf,
359 buf and 16 others). Run 43's tree is built of buffers alone (863 buf and
the one clkbuf_8 of the macro leaf fix, clkbuf_leaf_259_clk). The tree
builder estimated a latency of 2.94 to 3.01 ns and a skew of 64 ps for run
41, against 4.19 to 4.32 ns and 128 ps for run 43, on placed databases whose
timing was equal up to detailed placement (setup 0.532 ns in both). Built
again on the placed database of commit be77d38, which has the spare flops
on the chains but no scan input repeaters, the tree mixes its cells as in
run 41 (3.12 to 3.19 ns). The only change before the tree from be77d38 to
4dcecda is the repeaters' step in flow/scan_stitch.tcl, so the tree builder
chose the buffer family on that placed database. What in it led to that
choice was not found.

The later tree costs the worst paths little by itself. The clock cost of
paths 1 and 2 fell, because more of the tree is shared and credited. The
slack was lost in data delay, 0.99 ns on path 1 and 0.69 ns on path 2,
because the repair after the tree started from a worse point and ended with
other buffers. The flow's own setup figure at the tree stage was 0.406 ns
for run 43 against 0.532 ns for run 41, and the repair found three
endpoints short of its 0.2 ns margin in run 43 and none in run 41.

On path 1, rebuffer2421 (buf_4 at 117.8, 718.1 um) drives net2419 to its
loads near y = 770 to 840 um and also to _29487_ and rebuffer2423, 500 um
north at y = 1,227 um, so that it carries 161 fF against 59 fF in run 41
(fanout, capacitance in pF, slew, delay and arrival in ns)::

    run 41   6   0.0592   0.4585   0.4901    4.8494 ^ rebuffer2421/X (sky130_fd_sc_hd__buf_2)
             3   0.0108   0.2185   0.3342    5.1942 v _29492_/Y (sky130_fd_sc_hd__nand3_2)
                                            14.4319   data arrival time
    run 43   8   0.1611   0.7021   0.7019    6.5273 ^ rebuffer2421/X (sky130_fd_sc_hd__buf_4)
             4   0.0126   0.3809   0.5788    7.1527 v _29492_/Y (sky130_fd_sc_hd__nand3_1)
                                            16.8046   data arrival time

On path 2, the select of u_sequencer.core_a[0] reaches 16 loads through one
driver, rebuffer5400 (clkinv_8 at 357.4, 1,566.7 um) on net5398, which
spans y = 1,031 to 1,594 um and carries 484 fF with a slew of 0.87 ns. In
run 41 the select reached its loads through rebuffer5562 (buf_6, 118 fF)
and rebuffer5563 (buf_4, 90 fF), each net within 150 um. The stitched spare flops, the
clkbuf_8 leaf and the scan input repeaters lie on none of the worst paths.

4 Cause of the hold drop
========================

The hold paths that fell start at ports. Their input delay is referred to
a register near the mean clock arrival, so they get no reconvergence credit,
and the 5% early and late derates take about a tenth of the whole insertion
delay. At ff the insertion grew from about 1.26 to 1.75 ns, which moves
0.049 ns of margin into the derate. On scan_in[7] the data delay stayed at
0.12 ns. The first arrival is the reference register's clock, early,
and the last is the capturing flop's clock, late::

    run 41   1.1995 ^ g_lane[2].u_shadow.g_register[19].value[30]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
             1.3166 ^ u_core_reset.first_stage$_DFF_PN0_/SCD (sky130_fd_sc_hd__sdfrtp_1)
             1.3252 ^ u_core_reset.first_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
             0.0611   slack (MET)
    run 43   1.6634 ^ g_lane[1].u_shadow.g_register[11].value[6]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
             1.7836 ^ u_core_reset.first_stage$_DFF_PN0_/SCD (sky130_fd_sc_hd__sdfrtp_1)
             1.8370 ^ u_core_reset.first_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
             0.0171   slack (MET)

The flow repairs hold on the scan inputs once, under the shift constraints
after the tree, with SHIFT_HOLD_SLACK_MARGIN of 0.02 ns at placement
estimates, and the repair after routing sees functional mode alone. The path
from scan_in[7] into u_core_reset.first_stage, 255 um from the pin, got no
delay cell. The retire inputs are repaired in functional mode with a margin
of 0.05 ns after routing, so the worst of them (ret1_result[1]) kept
0.067 ns. The lane 2 inputs that rose had their input buffer changed to a
longer delay cell (input709 and input645, clkdlybuf4s25_1 to
clkdlybuf4s50_1).

Run 43 has 162 hold cells against 81 in run 41. Of them, 96 sit on scan
paths (31 in run 41), and 14 of those feed a spare flop's scan input. They
add no delay to a functional data input.

5 Trial with the tree's cell list
=================================

A copy of commit 4dcecda was built to its views, with one change: CTS_ARGS
in flow/backend.mk names the cells of the tree with -buf_list (inv_2 to
inv_16, clkinv_2 to clkinv_16, clkbuf_1 to clkbuf_16 and buf_1 to buf_16).
The tree then mixes its cells again (825 cells: 173 inv, 193 clkinv, 370
clkbuf, 89 buf), with an estimated latency of 2.77 to 2.86 ns and a skew of
98 ps. Sign-off's parasitics, slack, clocks and electrical checks passed on
it::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=13.333 setup_slack_ns=0.9378 hold_slack_ns=0.094987

Its worst setup path is u_sequencer.core_a[1] to
g_lane[2].u_undo_log.close_index[7] (0.938 ns), and its worst hold path is
apb_paddr[8] to u_apb_regs.held_address[6] (0.095 ns). scan_in[7] keeps
0.180 ns. The trial's build folder was not kept.

6 For a new layout
==================

- Name the tree's cells in CTS_ARGS with -buf_list, inverters and clock
  buffers included, so that the tree does not fall back to buffers alone.
  The trial gave setup +0.938 ns and hold +0.095 ns on the 2.0 base. The
  tree builder's latency estimate after the tree shows a fallback, at about
  4.2 ns against 2.8 to 3.2 ns.
- Raise SHIFT_HOLD_SLACK_MARGIN to the functional 0.10 ns, so that the
  nine scan input paths (scan_in[7] to u_core_reset.first_stage above all)
  get their delay cell in the flow. These paths are constant in functional
  mode, so no functional path pays for it.
- Where the tree stays as in run 43, split net2419 behind rebuffer2421 so
  that _29487_ and rebuffer2423 at y = 1,227 um get their own driver, and
  split net5398 of rebuffer5400 into its northern and southern loads.

7 Not checked
=============

- The trial ran only the parasitics, slack, clocks and electrical checks.
  Routing, antennas, DRC, LVS, equivalence, power, IR drop, the own checks
  (scan shift, spares, stall slack) and revision a were not run on it, so
  it is no layout of record.
- SHIFT_HOLD_SLACK_MARGIN of 0.10 ns and the two net splits were not tried.
- What in the placed database of 4dcecda makes the tree builder keep to
  buffers was not found.
- The tt corner and shift-mode setup (2.852 ns in run 41, 2.823 ns in run
  43) were not compared path by path.
- The hand-off SPEF in build/vru/views is extracted without sign-off's via
  resistances and reads setup lower (0.744 ns on run 41, 0.204 ns on run 43),
  so the paths here rest on sign-off's extraction alone.
- SRAM timing rests on the macros' typical-only view, so every slack here is
  an estimate.
