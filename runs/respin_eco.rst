=====================================
Respin revisions b and ab by ECO
=====================================

1 Method
========

Both changes run on the base's final database, the one from which the GDS
and every view are written (runs/clean_signoff.rst), and leave the base RTL
and flow as they are, so that make rebuilds the base. ``make respin-eco``
applies each patch's RTL hunks to a copy of the RTL, synthesizes the copy
with the base's script, runs the change's script on the database, streams
the GDS and proves the revision's netlist equal to its patched RTL.
Revision b is the base with respin (b); revision ab is revision b with
respin (a), the respin itself.

Each script takes its gates from the synthesized patched RTL: the fan-in
cones of the new and changed registers for (b), and of the stall outputs and
the accept copy for (a), mapped onto the spare types. It finds the nearest
free spares by query, moves their inputs from the cluster's tie net to the
new nets, cuts the old connection at the changed point, destroys the wires
of the touched nets only, reroutes them with an incremental global route and
a detailed route with antenna bridging (no diode may be added), and writes
the database, the DEF and the netlist. The script stops if any cell's name,
master, place or orientation differs from the base.

- (b): 17 gates (5 NAND2, 4 NOR2, 2 INV, 5 MUX2, 1 BUF) and 2 spare scan
  flops on ``clk`` leaves, for the flag, the flop that records a reporting
  read, bit 8 of the held read data and the later rise of ``done``. The
  access strobe and the STATUS address decode have no register, so the
  script joins them by their net names in the base database and checks each
  against its driver.
- (a): 12 gates (3 NOR2, 3 INV, 6 MUX2). The stall gate's store term has
  the shape of the new held term and the stall rises only with its armed
  flag, so each of the six armed flags of the two stall copies is widened to
  ``store_armed[k] | not_empty[k] | pending``. No gate is added between the
  retire inputs and the stall pins. A first version that put the gates on
  that path lost 3.5 ns of stall slack.

2 Figures
=========

The following table gives the figures of each revision from make
respin-eco on the base of run 25 (commit 0546023). Setup and hold come from
the revisions' own extraction with 5% OCV, in a session for each corner,
and the stall slack from scripts/stall_slack.tcl on the same netlist and
parasitics.

==================================  ==========  ==========  ==========
Figure                              base        b           ab
==================================  ==========  ==========  ==========
spare gates rewired (under 30)      none        19          19 + 12
other cells rewired                 none        2           2 + 6
cells added, removed or moved       none        0           0
nets with changed pins              none        39          39 + 28
nets rerouted, sign-off's count     none        43          179
setup WNS, ss (ns)                  0.801       0.645       0.644
hold WNS, ff (ns)                   0.100       0.100       0.100
stall slack, ss (ns)                2.134       2.134       2.119
layer XOR at li1 and below          none        28 layers   28 layers
                                                equal       equal
equivalence with patched RTL        none        exit 0      exit 0
router DRC and antenna faults       none        0 and 0     0 and 0
==================================  ==========  ==========  ==========

Revision b loses 0.156 ns of setup on the read path of bit 8 of the held
read data, which gains a MUX2. The worst stall path of revision ab is the
unchanged input path from ``ret2_io`` to ``ret0_stall``. The router moved 4
other nets in (b) and 113 in (a) around the stall control, where the routes
are densest, and touched no clock net.

The proof of revision b's netlist against the respin's RTL, which lacks
change (a), ends NOT-EQUIVALENT (exit 1) at ``ret0_stall``, as it must. The
XOR is seen to fail on a copy of the base GDS with one NAND2 moved by one
site (13 layers differ), and the cell and gate count on DEFs with one cell
moved, one cell added and thirty spares rewired.

3 Sign-off
==========

Runs 27 and 28 are the whole sign-off of revisions b and ab with
signoff/vru_respin.toml, which includes the same locked limits as the base
and a frozen table against the base's DEF, in the work tree of commit
0546023. Every check passed but record, which found no rows of the
revisions in runs/signoff.csv; the respin sign-off now takes ``--record``
with the base's (commit 13d2d15). The report lines of revision ab::

    PASS  frozen       9 of 9 items passed (placement, base layers, clock tree, li1: 0 changes
                       beyond the 75 listed nets; 179 nets rerouted)
    PASS  slack        setup/func/ss_100C_1v60: 0.71091 ns, g_lane[0].u_undo_log.checkpoint[0] to
                       u_apb_regs.held_rdata[8]
                       output_setup/func/ss_100C_1v60: 2.1199 ns, ret2_io to ret0_stall
                       hold/func/ff_n40C_1v95: 0.096216 ns
    PASS  mutants      26 of 30 caught, 17 of 20 in control logic
    PASS  ir           drop/VSS: 0.26837 % (at most 3), 4.29 mV
    PASS  drc          ran 236 KLayout rules
    PASS  lvs          0 opens, 0 shorts
    SIGNOFF FAIL vru_respin-ab (not signed off): 30 passed; failed: record

The following table gives the sign-off figures of the base (run 25) and of
both revisions. The stall output's slack is its margin over the 3.3 ns
budget at the slow corner with 5% OCV.

==================================  ==========  ==========  ==========
Figure                              base        b           ab
==================================  ==========  ==========  ==========
setup slack, func, ss (ns)          0.971       0.711       0.711
stall output slack, ss (ns)         2.135       2.135       2.120
hold slack, ff (ns)                 0.096       0.096       0.096
power (mW, estimate)                113.8       113.8       113.4
drop, VSS (%)                       0.269       0.269       0.268
DRC markers, LVS opens and shorts   0, 0, 0     0, 0, 0     0, 0, 0
==================================  ==========  ==========  ==========

The project's own checks passed on both revisions after the sign-off runs:
cells and spare gates against the base DEF, the layer XOR, the scan chain
trace and shift, the spare distance, the floorplan targets and the stall
slack of each revision's own extraction.

4 Open
======

- The two flops of (b) are spare flops whose scan pins stay tied, so they
  are on no scan chain.
- The (b) script names two internal nets of the base database. A base built
  with other net names stops the script at its driver check, and the joins
  must then be found again by hand.
- The li1 exceptions of the frozen table follow the router's contacts and
  are generated from the revisions' DEFs by scripts/frozen_except.py; the
  layer XOR is the check that li1 and the layers below it do not change.
