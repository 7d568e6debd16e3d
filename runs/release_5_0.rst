====================================
Antenna reroute and release 5.0 runs
====================================

1 Cause of run 97's antenna net
===============================

Run 97's derivative failed the antenna check on one net, ``net11268``,
from the repair buffer ``rebuffer11532`` (inv_4, at x = 1529 um) to the
``csb1`` pin of lane 2's old-value macro, which lies on the macro's east
edge (x = 2228.9 um, 10 um from the die edge). Timing repair after the tree
had moved the pin's driver to the far side of the macro, so the pin was
not one of the macro input pins that the tree stage buffers beside the
macro. The detailed route crossed the macro on met5 and dropped onto the
pin through one via4. With the pin's gate area of 0.06 um2 in the run-time
LEF copy, that via4 alone gives a ratio of 0.64 / 0.06 = 10.67 against the
limit of 6, and no row beside the macro's east edge leaves room for a
diode.

Run record 97 (``runs/abort_rule.rst``, section 5) says that the flow's own
antenna check after detailed routing found no violation. That was wrong:
the report of the detailed route stage lists the same net with the same
ratio, and the router's repair reported it as a net that leads into a
block and that it could not mend. The global route's report, which was read
then, had no violation.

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
