===================================
First full pass to GDS and sign-off
===================================

1 Runs
======

The full-size block was taken from synthesis through floorplan, scan,
placement, spare cells, clock trees, repair at the slow and fast corners,
global and detailed routing, antenna repair, fill and GDS, and the whole
sign-off command was run on the result twice. Four to six threads; one pass
from synthesis to GDS took about 7 minutes, and a whole sign-off run about
45 minutes at eight threads.

===========  ==========================================  =======================
Run          Layout                                      Sign-off
===========  ==========================================  =======================
5            RTL of commit ecd5330, flow of a9e5252      SIGNOFF FAIL, 6 checks
6            RTL of commit d1de6c6 (RTL freeze), flow    see section 4
             of 60a6e57
===========  ==========================================  =======================

SRAM timing rests on the macros' typical-only view and SRAM power on 6 mW a
macro, so slack, power and drop are estimates.

2 Failures of run 5 and their causes
====================================

Run 5 passed 24 checks, among them slack in both modes at all three corners
(setup 0.162 ns, hold 0.094 ns), DRC, LVS, routing, antenna, grid and drop.
Six failed::

    FAIL  crossings    u_apb_regs.done: matches no crossing ...
    FAIL  electrical   slew/func/ss_100C_1v60: 172 pins over; worst scan_out[1] 3.256 ns (at most 1.5)
                       capacitance/shift/ss_100C_1v60: port_buffer8765/X 421.6 fF (at most 198.7)
                       slew/func/ff_n40C_1v95: ...u_macro/addr0[4] 0.2208 ns (at most 0.04)
    FAIL  gatesim      synth/test=valid: ERROR cycle 4511: stall low while a recovery runs
    FAIL  clocks       slew/func/tt_025C_1v80: 260.55 ps (at most 150), spare_199_flop/CLK
    FAIL  mutants      all: 63.333 % (at least 85), 19 of 30 caught
    ERROR record       runs/signoff.csv has no row for vru

The causes and fixes:

- crossings: nothing in the base revision reads the APB completion pulse, so
  synthesis and then the flow's dead-logic removal took its synchronizer away.
  The respin needs it. The RTL keeps it through synthesis and the flow holds it
  through dead-logic removal (flow/keep_cells.tcl).
- electrical: the scan outputs and the test ports are constant under the
  functional constraints, so repair left their long nets alone. The flow now
  puts a buffer beside every switching port after the clock tree. The SRAM
  address and mask pins carry a 0.04 ns slew limit that no cell meets; they are
  listed as macro pins held to the SDC's limit.
- gatesim: a real RTL fault, found by the bench run that holds one core's
  valid low in the cycle of a count close. That lane's signature never joined
  the vote and the unit stopped at the next close. The signature now closes a
  lane without a record on its running CRC (commit d1de6c6).
- clocks: one spare flop far from its leaf; the tree's slew aim was tightened
  to 0.17 ns at the slow corner.
- mutants: the bench did not check exact restore command lists and missed some
  reset cases. With the new checks the default draw catches 26 of 30.
- record: the first whole run cannot compare with an earlier one; run 6 is
  recorded.

3 Flow figures of run 6
=======================

The following table gives the flow's own figures at each stage, at the slow
corner for setup and the fast corner for hold. Until the final stage the
stall outputs are timed against the flow's 4.3 ns output delay, 1.0 ns more
than the budget.

=====  ========  ========  =========  ==============================
Stage  WNS (ns)  TNS (ns)  Hold (ns)  Other
=====  ========  ========  =========  ==============================
CTS    0.672     0         0.100
GRT    0.539     0         0.106      overflow 2,262 (see below)
route  n/a       n/a       n/a        0 violations, 0 antenna faults
final  0.240     0         0.102      design area 2,147,428 um2, 48%
=====  ========  ========  =========  ==============================

The global router reports its overflow against the capacity after the layer
adjustments (0.30, 0.25, 0.10, 0.10 and 0.05 on met1 to met5), which the flow
sets to leave room for detailed routing::

    Total          2192973        421054           19.20%             7 /  6 / 2262
    Tightest area (303.6, 1035.0) (331.2, 1062.6) um: 139% of what detailed
    routing can fill; 2.7% of the die is above 100%.

The tightest area is the middle of the west strip, beside the stall control
and the nine stall-path pins, where the logic of all three lanes meets.
Detailed routing still ended with no violation. The overflow is not zero,
which the flow's own rule asks for before detailed routing; it is listed as
open below.

4 Own checks on run 6
=====================

The project's own scripts ran on the routed DEF of run 6 (make own-checks):

- scan shift through every chain (Icarus, cell models): SCAN PASS, nine
  chains of 779, 779, 780, 779, 779, 780, 779, 780 flops on clk and 71 on
  pclk, 3,965 shift cycles;
- four-state simulation, no control output unknown after reset: XPROP PASS,
  101 samples;
- spare distance (DR-8): SPARES PASS. The worst distance to a spare of each
  type is 95.0 um (NAND2), 94.0 (NOR2), 93.7 (inverter), 96.1 (mux2), 97.8
  (buffer) and 91.9 um (flop); 226 clusters take 12,725 um2, 3.30% of the
  385,581 um2 of standard cells; 224 spare flops on clk and 2 on pclk;
- floorplan targets: utilization 47.7%, aspect 1.300, macros unrotated and
  flush east with 59.8 um gaps, soft blockages in all six gaps, stall pins
  within 11.2 um of the west edge's middle, signals on met1 to met5 and the
  grid on met1, met4 and met5, nine chains, scan_en through a tree of at most
  48 loads.

5 Not checked
=============

The sign-off DRC deck judges no density rules (a note of the command). The
SRAMs are black boxes for DRC and LVS. The scan shift ran at zero delay with
the cell models, not with the extracted delays.
