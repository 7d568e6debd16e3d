=================================
Trial synthesis at three depths
=================================

1 Run
=====

The full RTL was synthesized three times with ``LOG_DEPTH`` set to 128, 256
and 512, and everything else equal: the slow corner (ss, 1.60 V, 100 C), the
functional constraints, registers kept one to one with the RTL, plain
rising-edge flops only, and four threads. Each run took about 9 s. The command
is the synthesis rule of ``tools/tools.mk`` with ``LOG_DEPTH`` given on the
make command line.

At 128 the log wrapper still uses the 256-word macro, with its top address bit
tied, because the kit has no 128-word macro of this kind. The macro area of
128 and 256 is therefore the same.

2 Results
=========

The following table gives the counts. Cells include the nine macros. The
standard-cell area is the Liberty area of all cells less the macros.

=====  ======  ==========  =========  ===========  ==========  ===========  ===========
Depth  Cells   Std cells   Registers  Clock gates  Std area    Macro area   Total area
                                                   (um2)       (um2)        (um2)
=====  ======  ==========  =========  ===========  ==========  ===========  ===========
128    24,117  24,108      6,266      93           270,088     1,716,413    1,986,501
256    24,299  24,290      6,293      93           272,093     1,716,413    1,988,506
512    24,453  24,444      6,320      93           274,284     2,560,846    2,835,131
=====  ======  ==========  =========  ===========  ==========  ===========  ===========

The depth changes only pointer and count widths, so the three counts lie
within 1.4% of each other. The registers are about a quarter of the cells,
most of them in the three shadow register files (2,976 bits) and the record
and command registers.

The estimate of the layout met the 13.333 ns clock at every depth, by only
0.02 to 0.05 ns, so synthesis spent the slack on area. At 256 the latest path
runs from ``restore0_ready`` (6.0 ns input delay) into the stall control's
limit flags, and at 128 and 512 from the sequencer's majority select to the
restart PC and the redo counter. The stall path had 1.03 ns of slack by the
same estimate, against the 1.0 ns that the specification keeps for the
respin.

3 Choice
========

All three counts lie below the specification's estimate of 32,000 cells, and
512 lies nearest to it. The counts lie within 2% of each other, so the depth
rule of the specification keeps 256. A depth of 512 would add 844,433 um2 of
macro area for the same logic, and its macro rows would not fit the planned
floorplan.

The count before layout covers no scan, clock tree, repair or spare cells.
Scan changes no cell count, and the rest is expected to add several thousand
cells, which brings the block nearer the estimate.

4 Checks on the chosen netlist
==============================

The equivalence checker proved the 256 netlist equal to the RTL in about
12 s. Registers had to be matched freely rather than one to one, with unknown
values of the RTL taken as don't-care, because the RTL reads three-entry
arrays with two-bit indexes in 19 places (warning SV-276), which gives an
unknown value at index 3.

The early sign-off run on the netlist passed its constraint checks (sdc,
constrained, exceptions) in both modes, once the configuration names the
driver of the clock and reset inputs in functional mode. It judges no scan
chains, taps or slack at this stage.

5 Not checked
=============

The figures rest on the synthesis estimate of wires and clock tree, and on
the typical-only SRAM view, so they are estimates. No layout was run.
