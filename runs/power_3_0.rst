======================================
Sign-off power of the 3.0 layouts
======================================

1 Source
========

Run 53 read the power check of run 52, the release 3.0 sign-off, for the
base and the derivative. Run 52's final DEFs equal those of runs 43 and 50
byte for byte, so the figures are those of runs 43 and 50 (113.77 and
127.61 mW). The power check times the final netlist at ss, 1.60 V and
100 C with the extracted parasitics of that corner, and annotates every
pin from the activity of the sustained workload on that netlist. It adds
6 mW for each SRAM instance, 54 mW in all, to the Liberty power. The SRAM
views are typical only, so every macro figure here is an estimate.

The split below was made by ``scripts/power_groups.py`` from the check's
instance table and its clock and register lists, for example::

    python3 scripts/power_groups.py build/signoff/vru build/vru/final/vru.def

The script holds its group totals against report.json. A combinational
cell counts to the unit of the nearest register, macro or port that its
output reaches. Clock buffers and clock gates count to the clock tree.

2 By group
==========

The following table gives the power by group in mW.

=================  ========  =========  =======  ======  ========  =========  =======  ======
\                  Base                                  Derivative
-----------------  ------------------------------------  ------------------------------------
Group              Internal  Switching  Leakage  Total   Internal  Switching  Leakage  Total
=================  ========  =========  =======  ======  ========  =========  =======  ======
Clock              3.89      5.29       0.013    9.20    4.28      6.40       0.016    10.69
Sequential         9.88      1.35       0.116    11.34   10.10     1.17       0.117    11.38
Combinational      2.49      10.65      0.099    13.25   2.58      11.41      0.104    14.09
Macro (Liberty)    25.89     0          0.086    25.98   37.28     0          0.160    37.44
Macro adder                                      54.00                                 54.00
Total                                            113.77                                127.61
=================  ========  =========  =======  ======  ========  =========  =======  ======

The macro figure is the energy of the two clock pins. The typical view
gives 9.59 pJ for each edge of ``clk0`` and of ``clk1`` on the 32x256 macro
and 13.81 pJ on the 32x512 macro, whether the chip select is active or not,
so each port of the nine macros costs 12.95 mW in the base and 18.64 mW in
the derivative. Port 1 is never read in the workload, which runs no
recovery.

3 By unit
=========

The following table gives the base's largest contributors by unit, in mW,
for the three lanes together.

=====================================  =====  ==========  =============  =====  =====
Unit                                   Clock  Sequential  Combinational  Macro  Total
=====================================  =====  ==========  =============  =====  =====
Undo log old-value macros and inputs   0      0.23        2.00           8.66   10.88
Undo log new-value macros and inputs   0      0.23        1.95           8.66   10.84
Undo log address macros and inputs     0      0.23        0.54           8.66   9.42
Clock tree                             9.20   0           0.21           0      9.41
Signature (CRC)                        0      1.78        4.77           0      6.54
Resync sequencer                       0      3.24        0.29           0      3.54
Undo log pointers and newest record    0      1.71        1.49           0      3.20
Retire port                            0      1.87        0.34           0      2.22
Shadow register files                  0      0.66        1.52           0      2.18
APB registers                          0      0.59        0.06           0      0.65
Spare cells                            0      0.52        0.01           0      0.53
=====================================  =====  ==========  =============  =====  =====

The derivative's order is the same, with 12.48 mW for each group of three
macros and 10.69 mW in its tree of named buffers and inverters, whose
clkbuf_16 cells take 6.19 mW. The base's buffer-only tree takes 5.67 mW in
325 buf_12 cells.

4 Registers that idle in the workload
=====================================

A flop that only sees its clock costs 2.3 uW (sdfxtp_1) to 2.85 uW
(sdfrtp_1) at 75 MHz, against 0.22 uW behind the shadow register files'
clock gates. The registers below hold their value through the whole
workload. The figures are the base's.

====================================================  =====  =====
Registers                                             Flops  mW
====================================================  =====  =====
Sequencer, all but its status pulses and the inputs   1,255  3.14
compared in the first issue cycle
Read data registers beside the macros, with their     297    0.69
read flags
Interval start PCs of the three logs                  192    0.55
Event counters VOTES, STRIKES, RESYNCS, ROLLBACKS     128    0.37
Close index and checkpoint of the three logs          54     0.16
Total                                                 1,926  4.90
====================================================  =====  =====

The derivative's figures are within 0.04 mW of these. The sequencer's
command queues alone are 792 flops and 1.83 mW.

5 Measures that follow
======================

Both goals lie 15% below these figures, 17.07 mW in the base and 19.21 mW
in the derivative. In order of return:

1. Gating ``clk1`` of every macro saves 12.95 and 18.64 mW, and gating the
   read data registers with it saves most of their 0.69 mW.
2. Gating the other idle registers of section 4 saves up to 4.2 mW more,
   with the clock tree leaves below the gates.
3. The base's buffer-only tree is replaced by the tree of named buffers and
   inverters, and sizing recovers power on paths with slack.
4. The derivative's lane logic is placed by lane to shorten its nets.

The combinational power follows the workload's data. Two thirds of it is in
the CRC trees and the log write data into the macros, which toggle with
every record, so no measure is planned for it beyond sizing.
