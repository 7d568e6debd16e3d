==============================================
Floorplan trials of the 512-entry derivative
==============================================

1 Starting point
================

The derivative ``vru512`` takes nine 683.1 x 416.54 um macros. A row of
three and the narrowest strip need 2,349 um, more than the 2,217.20 um core
width that the measured area gives at 46% and 1.3:1, so the floorplan
script stands the macros in two columns flush with the east edge, two rows
to a lane (specification, section 17). The strip is 791.20 um wide, 2.6
times the base's 301 um, and the question was how the logic should use it
and the slots beside each lane's single macro, so that the global route
ends without overflow. The base's layout overflows by 1,579 at 120% of
capacity in its strip beside the middle row.

Each trial of run 45 started from the same netlist (25,089 cells after
synthesis) and ran to global route at eight threads, where it was judged
by the router's first congestion table, the congestion map of
scripts/congestion_nets.py, the picture and the flow's slack estimate.
scripts/logic_area.py gives the area that the placed logic covers, in
30 um bins.

2 Trials
========

The following table gives the trials of run 45. WNS and hold are the flow's
estimates at global route. All of them used the first row positions, which
run 46 later showed to be wrong (section 3).

=====  ============================================  ========  =========  =========  ===========
Trial  Change                                        Overflow  WNS (ns)   Hold (ns)  Logic (mm2)
=====  ============================================  ========  =========  =========  ===========
T1     density 0.55, as the base                     104       0.623      0.109      1.604
T2     density 0.40                                  87        0.451      0.103      1.770
T3     T2, log registers held in the slots           288       0.596      -0.008     2.006
T4     T3 with the slots closed to other cells       1,174     -0.037     -0.094     2.006
T5     T2, shadow registers held in the slots        2,006     0.901      0.085      2.264
T6     T5 at density 0.55                            1,276     0.591      0.006      2.021
T7     density 0.30                                  5         0.848      0.105      2.002
T8     density 0.35                                  27        0.866      0.114      1.866
T9     density 0.25                                  13        0.536      0.105      2.186
T10    density 0.28                                  1         0.921      -0.030     2.071
T11    T7 with 100 router congestion iterations      5         0.848      0.105      2.002
T12    T10 with 100 router congestion iterations     1         0.921      -0.030     2.071
T13    T7 with two sites of placement padding        4         0.720      0.065      2.480
T14    T2 with two sites of placement padding        5         0.493      0.103      2.112
T15    T7 with channel keep-outs 40 um into strip    3         0.943      0.102      n/a
=====  ============================================  ========  =========  =========  ===========

At the base's density the logic formed one block in the middle of the
strip, beside the stall pins and the sequencer, and the north and south
ends of the strip stood empty (T1). The overflow was vertical, where lane
1's write data and every lane's sequencer buses cross. Lowering the density
spread the same block over more of the strip, and the overflow fell with it
to a few single cells, each one track over (T7, T10).

Holding a lane's registers in the slot beside its single macro made things
worse. The log registers (T3, T4) exchange pointers, read data and copy
data with the sequencer, so their buses crossed the slot's edge in one
mouth. The shadow register files (T5, T6) took the slots, but their read
multiplexers, which have no register names to hold, stayed in the strip,
so all 992 outputs of each file crossed the slot's edge, and most of the
overflow lay along the slots' west edges. The region code was removed. With the
slots open, the placer puts about 2,200 cells of lane 1 and the middle
band into them on its own.

More router iterations changed nothing (T11, T12), and padding spread the
cells over more bins without removing the last cells (T13, T14). Four more
runs, in which the regions of T3 to T6 were present but empty (their
members had been lost when the flops were swapped for scan flops), gave
41, 105, 123 and 136 at densities of 0.40 and 0.55, which shows how far a
small change of the placement moves the figure. The remaining cells of T7
lay at the mouths of the channels, where the macros' routes turn into the
strip, and T15's keep-outs there removed two of them.

Density 0.30 was kept: it leaves the logic within about 2.0 mm2 and gave
the best slack of the low-overflow trials.

3 Channels
==========

Run 46 took density 0.30 to GDS. The floorplan check then failed on two
channels::

    FAIL  macros       channel 3 is 45.9 um, under 55.0 um
    FAIL  macros       channel 6 is 8.2 um, under 35.0 um

A macro's bottom edge must stand on a placement row and its top edge 0.8
to 1.5 um above a multiple of 6.9 um. Only 111 positions in the core's
height meet both, 13.6 to 62.6 um apart, and the first floorplan snapped
each row to the nearest one on its own. Lane 2's lower row moved 30 um
south, so the bottom channel kept 8.2 um, and lane 1's write channel lost
15 um. The sign-off run of that layout was stopped.

The floorplan script now chooses the six rows together: each takes one of
the allowed positions so that every channel keeps its minimum (35 um at the
edges, 55 um inside) and lies nearest its share, and where no choice fits,
the core grows by one placement row at a time, up to twelve. Run 47 found
the first fit after nine rows::

    [INFO FLW-0017] Core grown by 9 placement rows to 2904.96 um for the macro rows.
    [INFO FLW-0011] Core 2217.20 x 2904.96 um, die 2237.44 x 2926.72 um.
    [INFO FLW-0015] West strip 791.20 um, column gap 59.80 um, channels north to
                    south 37.70 59.46 59.46 59.46 59.46 59.46 70.72 um.

The die is 6.548 mm2, inside the goal of 6.37 to 6.63 mm2, and the aspect
is 1.310. Run 47 also kept the channel keep-outs of T15. Its global route
ended with 1 cell over in the first table.

4 Clock tree
============

Run 48 applied the finding of the run record on the margins of runs 41 and
43: the tree builder keeps to one family of buffers unless given a list, so
the derivative's tree is now built from named clock buffers, clock
inverters, buffers and inverters, and shift hold is repaired with 0.10 ns
of margin as functional hold is. The leaf driver that takes a macro clock
pin is sized to the 8x clock inverter where the tree ends in an inverter.
The base keeps its settings, and its final DEF rebuilt with the changed
scripts equals run 44's byte for byte.

The following table gives the flow's estimates of runs 47 and 48.

=====  ===========  ==============  ==============  ========
Run    Stage        Setup WNS (ns)  Hold WNS (ns)   Overflow
=====  ===========  ==============  ==============  ========
47     global rte   1.029           0.112           1
48     global rte   0.827           0.103           4
48     final        0.686           0.091           n/a
=====  ===========  ==============  ==============  ========

Sign-off of run 48 (``signoff run signoff/vru512.toml --only
logic,timing,layout,decks``) read setup +0.956 ns at ss and hold +0.087 ns
at ff in both modes, against +0.510 and +0.017 ns for the 2.0 base::

    func ss_100C_1v60   worst setup  0.9559  u_sequencer.core_a[1] -> u_sequencer.restart_pc[31]
    func ff_n40C_1v95   worst hold   0.0865
    shift ff_n40C_1v95  worst hold   0.0865

5 Capacity of met2
==================

The first congestion table of run 48 showed 4 cells, each one track over
its adjusted capacity, in the strip at x = 440 to 650 um, y = 1,360 to
1,455 um, where lane 1's write data and the sequencer's buses to the three
address-log macros cross, and all four were vertical or at met2's turns.
Each had free tracks. The global router's capacity cuts were set for the
base, whose logic stands at a density of 0.55; they hold back tracks for the
access to cell pins and the vias down to them, which met2, the first
vertical layer, serves. The derivative's logic stands at 0.30, so met2 loses
about half as many tracks to pin access per area, and its cut was lowered
from 0.25 to 0.20 for the derivative alone. Detailed routing is the test of
the cut.

Run 50 is run 48 with that cut (T16 in the trials' terms). Its global route
ends with no overflow in the first table and none after the incremental
routes, and detailed routing ends with no violation::

    Total          2802509        527649           18.83%             0 /  0 /  0
    [INFO FLW-0050] Detailed route left 0 violations.

The flow's estimates of run 50 were setup +0.814 ns and hold +0.100 ns at
global route, and +0.687 ns and +0.093 ns after the final stage.

6 What remains
==============

The spares take 3.94% of the standard-cell area, the specification's
measure, which counts the spares among the cells (the floorplan check
printed 4.10%, against the cell area without the spares). That is more
than the base's 3.31%, because the lattice must also cover the seven channels and the column
gaps, where 1,331 repair and clock buffers stand beside the macro pins
(run 46). The farthest spare is 91.5 um away.

Not tried: a region for the stall control's pin copy, more row positions
through a finer top-edge rule, and a different row order of the macros
within a lane.

.. image:: vru512_congestion_trial1.png
   :width: 45%

.. image:: vru512_congestion.png
   :width: 45%

The maps show trial T1 and run 48, red for horizontal and yellow for
vertical overflow, macros in grey. Run 50's map has no cell over.
