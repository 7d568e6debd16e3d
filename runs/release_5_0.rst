====================================
Antenna reroute and release 5.0 runs
====================================

1 Cause of run 97's antenna net
===============================

Run 97's derivative failed the antenna check on one net, ``net11268``,
from the repair buffer ``rebuffer11532`` (inv_4, at x = 1529 um) to the
``csb1`` pin of lane 2's old-value macro, which lies on the macro's east
edge (x = 2228.9 um, 10 um from the die edge). The tree stage buffers each
macro input pin that lies far from its driver beside the macro, and then
repairs timing; that repair drove this pin from a new buffer on the far
side of the macro, as the tree stage's database shows, so the pin has no
buffer beside the macro. The detailed route crossed the macro on met5 and dropped onto the
pin through one via4. With the pin's gate area of 0.06 um2 in the run-time
LEF copy, that via4 alone gives a ratio of 0.64 / 0.06 = 10.67 against the
limit of 6, and no row beside the macro's east edge leaves room for a
diode.

The report of the flow's detailed route stage lists the same net with the
same ratio, and the router's repair reported it as a net that leads into a
block and that it could not mend. The global route's report has no
violation.

2 Fix
=====

The routed stage now ends with a step of its own (in the router's scripts,
after the repair on routed wires): every net into a macro input pin that
still breaks an antenna rule is routed again with met2 to met4 asked of the
router, which keeps to them as far as it can. Below met5 the route goes
round the macro, and every layer that reaches the pin also reaches the
driver's output diffusion, so no layer is formed on the pin's side alone.
The antenna check that follows tells whether a rule still breaks. Where no
net breaks a rule the step routes nothing.

3 Layouts (run 98)
==================

Both levels were built again at eight threads from commit 9175a1d's
sources with the new step (``make final THREADS=8``):

- the base: the step found 0 of 512 nets into macro input pins over a rule,
  and the final DEF is byte for byte the DEF built before the step was
  added; flow estimate setup +0.697 ns, hold +0.097 ns;
- the derivative: the step found 1 of 529 nets (``net11268``); the router
  laid it on met1 along the macro's south edge, met3 for its last 66 um
  and met2 up the macro's east edge to the pin, with no met4 or met5
  (``runs/vru512_net11268_98.png``, drawn by ``scripts/net_picture.py``
  from the DEFs built with and without the step), and detailed routing
  ended with 0 violations; no global route overflow
  (``make grt-overflow LEVEL=vru512``); flow estimate setup +0.673 ns,
  hold +0.095 ns.

Revision a of the derivative was built and proved on the new layout
(``make respin-eco LEVEL=vru512``, exit 0; stall slack 1.860 ns), and
``make respin-except LEVEL=vru512`` froze 25 nets, ``net11268`` among them:
revision a's router lays that net again, on met3 and met4 without met5,
with new contacts.

4 Partial sign-off runs with ``--record`` (run 99)
==================================================

On run 98's derivative and its revision a. ``--only antenna,slack,electrical``
on the derivative::

    FAIL  antenna      1 of 2 items passed
          fail pending/nets: nothing fails under the pending row vru512:antenna:nets: remove the row
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    figures: period_ns=13.333 setup_slack_ns=0.89751 hold_slack_ns=0.080171

The row was removed from ``signoff/pending``. Then
``--only bench,size,placement,routing,power,slack,exceptions,constrained,sdc,goals --record``
on the derivative, and the same with ``antenna,frozen`` on revision a
(``signoff/vru512_respin.toml -D variant=a``):

=================  ========  ===========  ==========  =========  ===========  ============
Level              Checks    Setup (ns)   Hold (ns)   Power      Wire (m)     Verdict
=================  ========  ===========  ==========  =========  ===========  ============
vru512             10 pass   +0.898       +0.080      100.7 mW   3.828        PARTIAL
vru512_respin-a    12 pass   +0.891       +0.080      100.3 mW   3.831        PARTIAL
=================  ========  ===========  ==========  =========  ===========  ============

Revision a's antenna check passes, and its frozen check passes with the 25
exceptions. Their rows in ``runs/signoff.csv`` are these runs'; the
derivative's other rows are run 97's, and only its wire length moved
(3.82821 to 3.82825 m). DRC, LVS, IR drop, gate-level simulation, the
proofs, crossings and the other checks not named were not run here: the
release run below runs them.

5 Release run (run 100)
=======================

Run 100 was ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release``
on a clean clone of commit 5cc4051 with ``build/`` empty (2 h 20 min), then
``make handoff THREADS=8``. Both ended with exit 0.

=================  ===================================  ===========  ==========  =========  ==========
Level              Verdict (release bars)               Setup (ns)   Hold (ns)   Power      IR drop
=================  ===================================  ===========  ==========  =========  ==========
vru                SIGNOFF PASS, 30 checks              +0.718       +0.093      96.0 mW    0.23%
vru_respin-a       SIGNOFF PASS, 31 checks              +0.716       +0.093      95.6 mW    0.23%
vru512             SIGNOFF PASS, 30 checks              +0.898       +0.080      100.7 mW   0.20%
vru512_respin-a    SIGNOFF PASS, 31 checks              +0.891       +0.080      100.3 mW   0.20%
=================  ===================================  ===========  ==========  =========  ==========

The derivative's report lines::

    PASS  antenna      1 of 1 items passed, 141 s
    PASS  slack        45 of 45 items passed, 249 s
    PASS  drc          3 of 3 items passed, 1576 s
    PASS  lvs          10 of 10 items passed, 912 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=100.68 ... setup_slack_ns=0.89751 hold_slack_ns=0.080171 ...
    SIGNOFF PASS vru512: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vru512_respin-a: 31 passed; not applicable: rebuilt, levels, faults

The record check passed at every level against ``runs/signoff.csv``: the
base's figures equal run 97's, and the derivative's and its revision a's
equal run 99's. The project's own checks passed at every level: scan (9
chains; 6,550 flops and 4,115 shift cycles in the base, 6,628 and 4,165 in
the derivative), spares (3.13% and worst 93.5 um in the base, 3.86% and
95.6 um in the derivative), four-state reset, floorplan, stall slack
(1.934 and 1.936 ns in the base and its revision a, 1.860 ns in both of the
derivative's), the derivative's global route overflow (none), and for each
revision a: 12 spare gates rewired and no cell added, removed or moved, and
the XOR of the 28 layers at li1 and below equal.

``make handoff`` wrote the views of all four levels (GDS, LEF, netlist,
Liberty and SPEF at ss, tt and ff, the constraints of both modes, the
spare-cell map and the scan chains) and the ECO scripts and patch. Each
corner's Liberty comes from a session of its own: the first ``cell_rise``
value of the derivative's views reads 2.044 ns at ss, 1.066 ns at tt and
0.696 ns at ff.

6 The two sign-off items of the earlier tree
============================================

On commit 9175a1d a clean ``make signoff`` failed on two items that
``signoff/pending`` did not cover:

- ``vru512_respin-a:antenna:nets``, the same net as the derivative's row
  (section 1). Revision a is built from the derivative's routed database,
  so it carried the net too, and run 97 stopped before revision a's
  sign-off, so its row was never written. Only the antenna check on the
  routed layout can show it; CI lays nothing out. The net is now routed
  again below met5 (section 2), and the check passes at both levels and in
  both revisions a (run 100).
- ``vru512_respin-a:record:excepted_endpoints``, 9,330 against 9,328 in
  ``runs/signoff.csv``. That row came from run 94's layout, because run 97
  never reached revision a. Run 99 recorded revision a on run 98's layout,
  and run 100's record check passed against it. Sign-off records nothing
  in CI, so only a sign-off run can compare these figures.
