===================================
First full pass to GDS and sign-off
===================================

1 Runs
======

The full-size block was taken from synthesis through floorplan, scan,
placement, spare cells, clock trees, repair at the slow and fast corners,
global and detailed routing, antenna repair, fill and GDS, and the whole
sign-off command was run on the result three times. Four to six threads; one pass
from synthesis to GDS took about 7 minutes, and a whole sign-off run about
45 minutes at eight threads.

===========  ==========================================  =======================
Run          Layout                                      Sign-off
===========  ==========================================  =======================
5            RTL of commit ecd5330, flow of a9e5252      SIGNOFF FAIL, 6 checks
6            RTL of commit d1de6c6 (RTL freeze), flow    SIGNOFF FAIL, clocks
             of bb72fb6
9            as run 6, with the tree's slew aim at 0.15  SIGNOFF FAIL, drc
             ns (commit c58eb2f)
10           run 9 with its SET_B contacts dropped       not run in whole,
                                                         routing failed
11           run 9 with the contacts dropped and their   all checks passed
             met1 pads kept (commit 144a204)
12           run 11 with the pending list as committed   SIGNOFF PASS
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

3 Runs 6 and 9
==============

Run 6 passed 28 checks and failed one::

    FAIL  clocks       slew/func/tt_025C_1v80: 156.24 ps (at most 150), spare_33_flop/CLK; 1 of 6532 pins over

Run 9 lowered the tree's slew aim from 0.17 to 0.15 ns at the slow corner.
Its clock slew at the typical corner is 124.9 ps, and clocks passed. It
failed one other check::

    FAIL  drc          rule/ct.1_b: 10 of 'ct.1_b : maximum length of mcon : 0.17um'
                       at (17.13, 1921.93) in vru, (17.13, 1924.32) in vru, ... and 7 more

All ten markers lie in five scan flops with an asynchronous set
(sky130_fd_sc_hd__sdfstp_1), at the li1 part of the SET_B pin. The cell's
LEF gives that pin li1 and met1 shapes that overlap there with no contact
listed, so the cell most likely has a contact of its own under the met1; the
router's contact beside it would then merge with it into one longer contact.
The cell's layout was not opened to confirm this. Run 6, routed from the same
placement with a slightly different tree, has no such marker. The item stands
in signoff/pending.

The following table gives the sign-off figures of run 9.

===================================  ==============================
Figure                               Run 9
===================================  ==============================
Setup slack, func, ss (ns)           0.862 (reset recovery path)
Setup slack, shift, ss (ns)          3.254
Hold slack, ff, both modes (ns)      0.092
Clock latency, skew (ns)             3.63, 0.67; ports within 0.14
Clock slew at tt (ps)                124.9
Power (mW)                           113.5, of which macros 80.0
Static drop                          0.27% (4.3 mV)
Cell area (um2), utilization         379,429, 47.6%
Router violations, DRC, LVS          0, 10 markers (ct.1_b), clean;
                                     run 11: 0, 0, clean
Mutants, default draw                passed (26 of 30, 17 of 20)
===================================  ==============================

The stall slack against the 1.0 ns that the specification keeps for the
respin was measured by scripts/stall_slack.tcl on run 9's routed netlist and
slow-corner parasitics: 1.939 ns, worst from ret1_io to ret2_stall. With the
stall outputs moved 3 ns earlier (tests/cases/stall_late.sdc) the same check
fails at -1.061 ns.

3.1 Contact fix on the routed layout
------------------------------------

The markers were fixed on run 9's routed layout by a scripted step
(flow/eco_contacts.py), which the final stage now runs on the final DEF before
the GDS is streamed. It finds each router contact on the li1 part of an
sdfstp SET_B pin whose centre lies inside the pin's met1, where the route's
met1 already ends on the pin, and drops it.

- Run 10 dropped the five contacts outright. Sign-off's router check then
  failed with five met1 end-of-line spacing faults at the same places::

      fail rules/Metal_Spacing/met1: 5 ... net6617 at 17.000 1921.850 um, ...

  The contact's met1 pad had widened the line end; a bare 0.14 um end falls
  under the end-of-line rule.
- Run 11 drops the contacts and keeps their met1 pads as patches
  (RECT ( -145 -115 145 115 ) on met1), so the met1 is as routed.

The database (.odb) keeps the contacts; the DEF and the GDS, which sign-off
reads, do not. The hand-off views that come from the database (LEF, Liberty,
SPEF) differ from the GDS by those five contacts only.

Run 11 passed every check of the whole sign-off run; the drc check failed
only on the pending row of the fixed markers, which had nothing left under
it::

    PASS  routing      6 of 6 items passed, 680 s
    PASS  lvs          10 of 10 items passed, 1284 s
    FAIL  drc          3 of 4 items passed, 2141 s
            fail pending/rule/ct.1_b: nothing fails under the pending row vru:drc:rule/ct.1_b: remove the row

The row was removed, and run 12, a whole run on the same layout with the
pending list as committed, gave the verdict::

    PASS  lvs          10 of 10 items passed, 1595 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vru: 30 passed; not applicable: frozen, rebuilt, levels, faults

4 Flow figures of run 6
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

5 Own checks on runs 6 and 9
============================

The project's own scripts ran on the routed DEFs of runs 6 and 9 (make
own-checks), with the same results on both; the figures are run 6's:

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

6 Not checked
=============

The sign-off DRC deck judges no density rules (a note of the command). The
SRAMs are black boxes for DRC and LVS. The scan shift ran at zero delay with
the cell models, not with the extracted delays.
