=====================================
Trial netlist placed on the floorplan
=====================================

1 Runs
======

Three placements of the full-size netlist (LOG_DEPTH 256, nine macros) were
run on the planned floorplan, from synthesis through floorplan, power grid,
scan flop swap, global placement, chain stitching, spare cells, repair of
slew and capacitance, and detailed placement. Timing is the flow's estimate
at ss, 1.60 V, 100 C with ideal clocks, scan flops and clock gates in, 5%
derates, 10% on the macros and 0.4 ns of setup uncertainty. The macros have
a typical view only, so every slack is an estimate. Four threads; each run
took about one minute.

Run 2 used the first RTL. Runs 3 and 4 used the RTL of commit 803b302
("Shorten the stall path ..."), run 4 with the flow's stall margin of
commit "Time the stall outputs 1.0 ns tighter in the flow".

2 Cause and fix
===============

In run 2 every failing path started at a byte-mask input and ended in the
stall control, for example::

    Startpoint: ret2_st_mask[0] (input port clocked by clk)
    Endpoint: ret2_stall (output port clocked by clk)
    5.524 v input717/X (sky130_fd_sc_hd__clkbuf_2)
    6.861 v _18604_/X (sky130_fd_sc_hd__o41a_1)
    ...
    9.510 v ret2_stall (out)
    0.123   slack (MET)

An I/O store was then told by the io flag and a non-zero mask, so the twelve
mask inputs joined the stall cone, and the stall net also fanned out to
every record register's enable. The worst internal path ran from the same
input through the stall and the count adder into the armed flags (-0.254 ns).

The fix, in the RTL, follows the specification's risk note: the stall reads
only the three valid and three io inputs and registered flags, the io flag
alone marks an I/O store, a separate pin copy of the stall drives only the
three outputs, and every next-state flag is computed for both outcomes and
selected by acceptance at the end. The record registers load every cycle,
so only one flop per lane depends on acceptance.

In run 3 the stall path was the worst path of the block at 0.873 ns, short
of the 1.0 ns that the specification keeps for the respin. Run 4 gives the
flow an output delay on the stall pins 1.0 ns longer than the budget
(flow/vru_flow.sdc), so that placement and repair work toward the margin.
Sign-off reads the functional constraints alone. The worst path of run 4::

    Startpoint: ret1_valid (input port clocked by clk)
    Endpoint: ret0_stall (output port clocked by clk)
    5.663 v input584/X (sky130_fd_sc_hd__buf_12)
    6.139 ^ rebuffer1381/Y (sky130_fd_sc_hd__inv_4)
    6.508 v _17960_/Y (sky130_fd_sc_hd__o22ai_1)
    7.352 v _17962_/X (sky130_fd_sc_hd__or3_4)
    7.682 v ret0_stall (out)
    -4.300   output external delay
    0.951   slack (MET)

3 Figures
=========

The following table compares the runs.

===============================  ============  ============  ============
Figure                           Run 2         Run 3         Run 4
===============================  ============  ============  ============
Setup WNS (ns)                   -0.254        0.873         0.951 (1)
Setup TNS (ns)                   -0.821        0             0
Hold WNS (ns)                    0.048         0.048         0.047
Stall slack to 3.3 ns (ns)       0.123         0.873         1.951
Die (um)                         1882 x 2440   1882 x 2440   1882 x 2440
Utilization, placed              47.0%         not read      47.2%
Spare clusters, area share       226, 3.71%    not read      226, 3.75%
Scan chains                      8 + 1         8 + 1         8 + 1
===============================  ============  ============  ============

(1) Against the flow's 4.3 ns stall output delay. Run 4 is therefore within
the 5% of the period that the trial allows (no worse than -0.67 ns), and the
stall keeps its own 1.0 ns.

Run 4 holds 29,287 logic cells, of which 6,302 are scan flops, plus 1,582
spare cells and 36,034 taps. The three rows of log macros stand flush with
the east core edge; the logic gathers in the west strip and the west ends of
the channels, as the picture shows (runs/placed_layout.png).

4 Checks on run 4
=================

- The placed-design check (scripts/check_placed.tcl) passed in both modes:
  every constraint matches, no endpoint is unconstrained, the nine macros are
  inside the die and unrotated, and every supply pin is on its net.
- The floorplan check (scripts/check_floorplan.tcl) passed, with the farthest
  spare at 95.9 um.
- The early sign-off run on the placed DEF gave PARTIAL with lock, sdc,
  constrained, exceptions and placement (taps) passing.
- The synthesized netlist was proved equal to the RTL.

5 Not checked
=============

No clock tree, global route or extraction was part of these runs, so there is
no overflow, DRC or propagated-clock figure here. The spare distance figure of
this record comes from the floorplan check; the spare-distance script of
DR-8 ran on run 2 and found one repair buffer 111 um from its nearest spares.
