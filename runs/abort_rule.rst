==========================================
Abort rule, layouts and release of 2026-12
==========================================

1 Cause
=======

Requirement 1 counts disagreements, which are failed votes, but the voter
raised the strike count on an abort as well
(``failure = vote_failed | (recovery_abort & ~reset_req)``). After a
minority resync that was aborted at its bound and the full rollback that
followed, the count stood at 2, so the next failed vote, only the second
disagreement, asserted ``reset_req`` where a full rollback was due (DR-51).

2 Fix
=====

The strike count now holds the failed votes since the last agreement. A
register in the voter notes whether the running recovery is a full
rollback. An aborted minority resync starts a full rollback, and an aborted
full rollback asserts ``reset_req``, both with the count unchanged. The
strike event fires on failed votes only, and the ABORT event on every
abort, as before.

3 Bench and models (run 95)
===========================

The bench's own model of strikes follows the rule. ``+test=ready`` now
expects the reset request after its aborted full rollback, where it
expected a second rollback, and checks STATUS under a wider mask, so its
strike count is checked too. The new part ``abort_second_vote`` runs the
case of DR-51 twice: once with an agreement after the second failed vote,
once with a third failed vote that must assert ``reset_req``. It was run
alone on copies of the project:

=======  ==========  ============================  ==========
Depth    Revision    RTL of 8f877d7                This RTL
=======  ==========  ============================  ==========
256      base        fail                          pass
256      a           fail                          pass
512      base        fail                          pass
512      a           fail                          pass
=======  ==========  ============================  ==========

On the older RTL it stops at::

    STRIKES after the abort and the full rollback reads 00000002, expected 00000001

The whole bench passed at both depths (16 of 16 runs each), and the runs
of revision a passed at both depths (12 of 12 each).

``make model`` passed all nine checks (protocol 3,111,149 states, I/O
store held 2,476,863, idle 1,738,503, abort 445,321; the others as in run
91). The new broken copy ``abort_strike``, which counts an abort as a
strike, fails with a reset request before a third strike. ``make broken``
was run before the last cover was added to the model, and all 31 copies
failed. The regenerated trace cases equal the committed ones, and ``make
check-trace`` passes.

4 Layouts (run 96)
==================

On the netlist of this RTL the base at its former density of 0.55 stopped
in global routing with 14,318 tracks over the adjusted capacity (7,109 in
run 92), and the derivative ended one met2 edge a track over. The placement
picture showed the base's logic packed into the west strip and the west
ends of the channels, with the north and south bands nearly empty. Trials
to global route at eight threads:

=======================================  ==========  ==================
Placement                                Overflow    Flow setup (ns)
=======================================  ==========  ==================
base, density 0.55                       14,318      not reached
base, density 0.45                       2,621       -0.158
base, density 0.40                       1,991       +0.311
base, density 0.35                       1,920       -0.978
base, density 0.30                       945         +0.613
base, density 0.30, no slack weights     954         +0.627
base, density 0.25                       1,372       +0.227
vru512, density 0.30                     1           +0.354
vru512, density 0.30, slack weights      4           +0.662
vru512, density 0.28                     0           +0.420
=======================================  ==========  ==================

The base is placed at 0.30 and the derivative at 0.28. The base's remaining
overflow lies at the west mouth of the channel north of the middle macro
row, where that row's write pins leave the west macro
(``runs/congestion_96.png``). The router is allowed to end with it, it stays
in ``signoff/pending``, and detailed routing ends with no violation at both
levels.

The first slow-corner check of the spread base found 45 pins of the
scan-enable tree over the 1.5 ns slew limit (worst ``spare_156_flop/SCE``
1.948 ns, ``scan_en_band_0/X`` 1.925 ns). The functional constraints hold
``scan_en`` and ``scan_in`` at 0, so the repair on routed wires never saw
those nets, which also explains the scan input repeater of run 94. The
routed repair now lifts that case analysis for its pass on limits. After
it, ``--only slack,electrical``:

========  ================  ================  ==================
Level     Setup (ns)        Hold (ns)         Electrical
========  ================  ================  ==================
base      +0.718            +0.093            19 of 19 pass
vru512    +0.898            +0.080            19 of 19 pass
========  ================  ================  ==================

Respin (a) was built and proved on both levels (``make respin-eco``, exit
0), and ``make respin-except`` froze 28 nets of the base and 24 of the
derivative.

5 Release run (run 97)
======================

Run 97 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit 3e3e5e4, with ``build/`` empty. Its base layout equals run
96's DEF byte for byte. A first attempt with ``--release --record`` together
was refused by sign-off (figures must be recorded in a run of their own),
so no run with the release bars was made. Run 97 ran the levels one after
another and was stopped at the end of the session, during the bench of
the derivative's revision a, so that revision has no sign-off of these
layouts, and its rows in ``runs/signoff.csv`` are still those of run 94.

=======================  ==============================================  ===========  ==========  =========  ===========
Level                    Verdict                                         Setup (ns)   Hold (ns)   Power      IR drop
=======================  ==============================================  ===========  ==========  =========  ===========
vru                      SIGNOFF PASS, 29 checks                         +0.718       +0.093      96.0 mW    0.23%
vru_respin-a             SIGNOFF PASS, 30 checks                         +0.716       +0.093      95.6 mW    0.23%
vru512                   SIGNOFF FAIL, 28 checks passed, antenna failed  +0.898       +0.080      100.7 mW   0.20%
vru512_respin-a          not run (run 97 stopped before it)           n/a          n/a         n/a        n/a
=======================  ==============================================  ===========  ==========  =========  ===========

The derivative's antenna check found one net::

    1 nets break an antenna rule: net11268 on via4 at
    g_lane[2].u_undo_log.u_old_log.g_macro.u_macro/csb1 (ratio 10.67, at most 6.00)

The report of the flow's detailed route stage lists the same net, and the
router's repair reported it as a net into a block that it could not mend
(``runs/release_5_0.rst``, section 1). The net was listed in
``signoff/pending``.

The project's own checks of the base passed: scan (9 chains, 6,550 flops,
4,115 shift cycles), spares (3.13% of cell area, worst 93.5 um), four-state
reset, floorplan (48.2% placed) and stall slack (1.934 ns). For revision a
of the base: 12 spare gates rewired, XOR of the 28 layers at li1 and below
equal, equivalence proved, stall slack 1.936 ns. The derivative's scan
(6,628 flops), spares (3.86%) and four-state checks passed; its floorplan
check (47.0% placed, farthest spare 95.6 um), stall slack (1.860 ns) and
global route overflow check (none) passed as well.

The base's power rose from 94.5 mW (run 94) to 96.0 mW, against the goal
of 96.7 mW, because the spread placement has 16% more wire (3.80 against
3.28 m). Its setup slack rose from +0.362 ns to +0.718 ns. The base's hand-off views
(``make handoff-level LEVEL=vru``) were written from run 97's build.


6 Not run and open
==================

- the derivative's antenna violation of run 97 (``signoff/pending``), so
  the derivative is not signed off;
- the release run with the release bars, and the derivative's hand-off
  views, were not run;
- the base's global route overflow, 945 in run 96 (``signoff/pending``);
- CI was run locally on commit 3e3e5e4 (82 minutes beside the sign-off
  run): 35 of 36 steps passed, and the four-state check's bad-input patch
  no longer applied to the new voter; the patch was rebased and the step
  then failed as it must (``make xprop-bad``), but CI was not run again;
- DR-52 and DR-53 as the design review states them;
- ``RESET_PC`` must be confirmed against the cores' reset PC at
  integration;
- SRAM figures rest on a typical-only model and are estimates.

