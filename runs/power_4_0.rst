===================================
Power recovery of both levels
===================================

1 Measures and results
======================

Each measure was judged by the sign-off power check, split by
``scripts/power_groups.py`` as in runs/power_3_0.rst (run 53). The check
runs the sustained workload on the final netlist and adds 6 mW for each
SRAM. The macro figures rest on a typical-only SRAM view and are
estimates. Where the power check alone was run, it was run together with
the slack check (``signoff run signoff/LEVEL.toml --only power,slack``).

The following table gives the base by group, in mW, with the sign-off
setup slack at ss and hold slack at ff, in ns.

=============================  =====  =====  =====  =====  ======  ======  ======
Layout                         Clock  Flops  Comb.  Macro  Total   Setup   Hold
=============================  =====  =====  =====  =====  ======  ======  ======
Release 3.0 (run 53)           9.20   11.34  13.25  25.98  113.77  +0.510  +0.017
New tree, 3.0 placement (54)   8.63   11.34  13.22  25.98  113.16  +1.096  +0.076
Gated RTL, new tree (run 63)   7.15   6.54   15.01  13.05  95.75   +0.643  +0.091
Read-port buffers (run 67)     7.15   6.54   15.04  13.05  95.79   +0.358  +0.092
=============================  =====  =====  =====  =====  ======  ======  ======

The macro column is the Liberty power; each total also holds the fixed
54 mW. The following table gives the derivative in the same way.

=============================  =====  =====  =====  =====  ======  ======  ======
Layout                         Clock  Flops  Comb.  Macro  Total   Setup   Hold
=============================  =====  =====  =====  =====  ======  ======  ======
Release 3.0 (run 53)           10.69  11.38  14.09  37.44  127.61  +0.927  +0.084
Gated RTL (run 59)             7.93   6.38   14.07  18.81  101.19  +0.944  +0.087
Placer aim 0.9 (run 64)        8.10   6.37   14.05  18.81  101.34  +0.978  +0.092
Read-port buffers (run 67)     8.09   6.38   14.05  18.81  101.32  +0.763  +0.093
=============================  =====  =====  =====  =====  ======  ======  ======

Both levels meet their goals, the base at 95.79 mW against 96.7 mW and the
derivative at 101.32 mW against 108.4 mW (run 67, the released layouts). Run 59's global route ended four
met2 gcell edges over the adjusted capacity, each with free tracks, around
the stall logic at the middle of the west edge. With the placer swelling
cells where the routes fill 90% of a gcell (run 64) it ended with none, for
0.15 mW more power.

The whole sign-off of run 63's base (run 66) failed two checks, both on the
new gates. The read data registers below a gate stood up to 1.5 mm from
their macro, and the macro's ``clk1`` pin on their leaf slowed their clock
edges to 248 ps at tt (103 register pins over 150 ps). A gate that the tree
step had moved 560 um from its ``scan_en`` leaf saw 1.63 ns of slew on its
test enable at ss (limit 1.5 ns). Run 67 gives each read-port pin a
clkbuf_16 beside its gate and moves each gate's test enable to its nearest
leaf; the electrical, clock and slack checks then pass on both levels. Its
base loses setup slack on the restore-port inputs into the gated restore
registers, which the lane's gated branch clocks 0.42 ns before the mean
arrival: +0.358 ns at ss, against +0.643 ns in run 63. Putting those
registers back on the free clock (run 68) gave the flow 0.11 ns and an
overflow of 6,146 in the base, and four edges over in the derivative, so
run 67 stands. No sizing pass is in the flow, so the 0.5 ns that a sizing
pass had to keep does not bind, and the slack is listed as open in the
README.

Read-port gating halved each macro's Liberty power, as planned: each
32x256 macro reads 1.45 mW against 2.89 mW in release 3.0, because only
``clk0`` toggles in the workload. The gated registers took the flops from
11.34 to 6.54 mW in the base. The sequencer's flops fell from 3.24 to
0.12 mW, the APB registers' from 0.59 to 0.23 mW and the log pointers' from
1.71 to 1.07 mW, and the read data registers no longer show. The clock tree
fell by 2.05 mW: 0.57 mW from the tree of named buffers and inverters (run
54), and the rest from the branches behind the new gates, which stop with
them.

2 What gave nothing
===================

Sizing. On the 3.0 base's global routes, the router's power recovery with
0.6 ns of setup margin kept was estimated at 0.1 mW of combinational power
(run 55, with the workload's activity), while it sized 946 cells up and
1,357 down. Put into the flow before antenna repair (run 56), it sized no
cell, because the flow's own stall constraint leaves 0.64 ns, just over
the margin, and the layout came out at 113.13 mW against 113.16 mW. With
0.5 ns kept on the gated base (run 58) it removed 1,563 buffers, inserted
1,041 and sized 792 cells up and 1,281 down, and the estimate rose by 1.3
mW. The step was left out of the flow.

Lane regions for the derivative (run 60). The router's regions are closed
to every cell that is not a member, clock and repair buffers included, so
three regions over the three bands left no room for the sequencer and
stopped global placement (GPL-0303). Regions for lanes 0 and 2 over the
strip within their bands placed, but the wires grew from 3.73 to 4.24 m,
the global route ended 25 over the adjusted capacity and hold at ff fell to
+0.049 ns, because each lane's tree and repair buffers stand outside its
region. Not adopted.

3 Placement of the gated base
=============================

The gated base's combinational power rose by 1.76 mW over release 3.0,
because its routed wires grew from 3.00 to 3.46 m and repair added 1,754
buffers and inverters on the longer nets. Placement diagnostics (run 61)
traced this to the sequencer's clock gates, each of which reaches 250 to
330 registers: with the sequencer's registers on the free clock the
placement's wire length was 2.28 m against 2.61 m. Marking the gated nets
as clocks changed nothing (2.66 m), because the placer weighs every net
alike. Hanging every gated register on the clock root until the tree was
built gave 2.45 m at placement but 3.60 m of routed wire and an overflow of
5,352. Hanging only the sequencer's registers there gave 3.27 m of routed
wire and 95.74 mW, the same power, with setup of +0.447 ns at ss, under the
0.5 ns kept. The placer's swelling of cells at 90% of a gcell's routes,
which cleared the derivative (run 64), left the base at 3,271 (run 65).
None was adopted. The base's global-route overflow is 2,725 over the
adjusted capacity in run 67 (2,847 in run 63), against 1,579 in release
3.0, with its tightest area at the north-west corner of the middle macro
row as before, and detailed routing ends clean.

The routed layouts and the global route's overflow are drawn below, the
base on the left (runs/routed_layout_4_0.png, runs/congestion_4_0.png) and
the derivative on the right. In the maps each gcell edge over its adjusted
capacity is a hatched box of 20 um, drawn by scripts/congestion_image.tcl
from the router's congestion report. The derivative's global route ends
with no edge over, so the router writes no report and its map has none.

.. image:: routed_layout_4_0.png
   :width: 45%

.. image:: vru512_routed_layout_4_0.png
   :width: 45%

.. image:: congestion_4_0.png
   :width: 45%

.. image:: vru512_congestion_4_0.png
   :width: 45%

4 Not tried
===========

Gating the shadow register files' write data, which fans out to 31
registers per bit and takes 2.1 mW, and a region-free lane placement by
seeded starting positions, which the stock placement step resets.
