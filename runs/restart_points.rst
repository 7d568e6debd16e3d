=====================================
Restart points of the full rollback
=====================================

1 Cause
=======

After the fix of DR-42 a minority resync restarted where the agreeing cores
stood, but the full rollback still took its restart from the start PC vote
of the closed interval C. A core with no record in C voted the start PC of
the next core in rotation, so when both agreeing cores had none, all three
votes were the minority's start PC, the PC field of its first record, which
no vote had agreed. Three cases of the project's trace generator showed it
at both depths and in revision a:

* An interval of 16 ends with a kept register record R at P and is voted
  unanimous. Core 0 then retires 16 records alone with an upset high bit in
  the PC of the first. Its resync (R kept below the checkpoint) is aborted
  at its bound with ready low on port 0, and the full rollback that follows
  restarted every core at the upset PC instead of P + 4.
* A minority resync with R kept leaves the strike count at 1. Core 0 then
  runs the next interval alone with an upset PC in its first record, and
  the full rollback of the second strike restarted every core at that PC.
* After ``rst_n`` core 1 alone retires an interval from the reset PC. The
  vote asserted ``reset_req`` with STRIKES at 1 and no recovery, because the
  unit held no restart point before core a's first record.

The bench parts of section 3 show each on the RTL of commit c6ec9e5::

    ERROR cycle 814: ...: port 1 took set-PC a8169374 in the full rollback, the upset PC of
        core 0's first record; expected e8169374 after the idle cores' newest record
    ERROR cycle 368: ...: port 1 took set-PC e43f1444 in the full rollback, the upset PC of
        core 0's first record; expected c43f1444 ...
    ERROR cycle 130: core 1 alone for an interval from rst_n, cores 2 and 0 idle at the reset PC:
        reset_req raised without a third strike

2 Fix
=====

The RTL now holds the cores' reset PC as a parameter, ``RESET_PC``
(0x0000_1000), fixed at hardening (commit 7015266). ``rst_n`` loads it into
every core's newest-record registers as a sequential restart point, so the
flag that marked the registers empty and the voter's reset request without
a restart point are gone. A two-to-one vote at a strike count of 0 always
starts a minority resync, which before core a's first record restarts every
core at the reset PC.

In the full rollback's start PC vote, a core with no record in C now votes
where it stands before it takes another core's start PC: its start PC of the
open interval O when it has records there, and otherwise, when its newest
record is sequential, that record's PC + 4. Two idle cores therefore outvote
the minority's records. The rule for O came from the review of the changed
rules (DR-49, below). A first version also let two idle cores vote to
execute a non-sequential newest record again; no reachable state gives
that, because every recovery leaves a sequential newest record, except the
abort of a resync that dropped R, whose rollback restarts at R already, and
commit 10e59ab removed the logic.

A review of the changed specification by a reviewer who got only the
requirements, the specification and the interface description found one
fault of the RTL's rule and four other findings (doc/design_review.rst):

=======  ========  ================================================================  =====================
Row      Severity  Finding                                                           Action
=======  ========  ================================================================  =====================
DR-49    high      agreeing cores with C empty and records in O still voted the      fixed in the RTL
                   minority's start PC in rotation
DR-50    medium    nothing required ``rst_n`` to reset the cores with the unit       stated in the
                                                                                     documents
DR-51    medium    an aborted recovery counts as a strike, so the second             open
                   disagreement can assert ``reset_req``
DR-52    low       an abort during a redo leaves words above the minority's newest   open
                   entry unwalked
DR-53    low       a PC upset in an R in core a's open interval moves every core     open
=======  ========  ================================================================  =====================

3 Tests
=======

Six parts of the bench's recovery run cover the rules at both depths and
with respin (a). Each fails on the RTL of c6ec9e5 in all three builds and
passes on the new RTL:

================  ==================================================================
Part              Case
================  ==================================================================
``alone_reset``   core 1 alone from ``rst_n``: minority resync, set-PC 0x00001000
``abort_kept``    the first case, each core as minority
``strike_alone``  the second case, each core as minority
``open_start``    DR-49: the agreeing cores retire their first record into O in
                  cycle 1, 2 or 3 of the second strike's vote
``idle_jump``     a jump-and-link as the idle cores' newest record, through the
                  abort path and through a second strike after a full rollback
``idle_vote``     one idle core against a PC upset on the next core in rotation
================  ==================================================================

The reference model and the transcript check take the reset PC from the
top's ``RESET_PC``. New trace cases hold each rule with the older rule's
transcript, which is rejected (``trace_abort_kept``,
``trace_strike_alone``, ``trace_open_start_pc``, ``trace_idle_reset_pc``
and ``trace_no_record_reset``). The claims gain ``idle_newest`` and
``idle_restart``, and ``rollback_newest`` now states only that no resync
reads a restart point that a full rollback loaded.

Run 91 was ``make model``: all nine checks passed (protocol 3,530,846
states, hold_io 2,783,266, lag 2,254,209, lag_long 171,494, lead 985,310,
idle 1,786,142 in 237 s, abort 441,056, four 2,331,227, pipeline 34,080),
and the 30 broken copies each failed. The reference model and the trace
cases gain the rule of an idle core after a jump (``trace_jump_open_start_pc``
passes, ``trace_jump_open_rotation`` is rejected), and ``+test=idle_vote``
gains ``jump_open_upset`` for each minority core. Run 94 ran
``+test=idle_vote`` alone at both depths and with respin (a): it passed on
the current RTL and failed on the RTL of 4ed7d17 (restart at the
minority's upset start PC), and the transcripts of the base, the
derivative and revision a were accepted by the trace check.

4 Layouts
=========

Run 92 laid out commit 69a28f5 at eight threads: the derivative's global
route ended with no overflow (flow estimate +0.688 ns setup, +0.045 ns
hold), the base's with 7,109 over the adjusted capacity (flow estimate
+0.697 ns, +0.096 ns), tightest at (303.6, 1214.4) to (331.2, 1242.0) um,
157%, in the west strip beside the middle macro row. Respin (a) was built
and proved on both (``make respin-eco``, exit 0), and ``make
respin-except`` froze 27 nets of the derivative. Spares: base 92.6 um worst
distance, 3.19% of cell area; derivative 93.1 um, 3.86%. Run 94 built both
levels again on a new machine from the same commit's design files and gave
the same sign-off figures as run 93 below.

5 Sign-off
==========

Runs 93 and 94 were partial sign-offs with ``--record`` (``--only
lock,design,bench,size,placement,routing,power,parasitics,corners,slack,sdc,constrained,exceptions,goals,electrical``),
not the whole sign-off:

- derivative: SIGNOFF PARTIAL, 15 passed; setup +0.739 ns, hold
  +0.092 ns, power 100.68 mW, 25,982 synthesized cells, die 6.5524 mm2;
- base: SIGNOFF FAIL on electrical, 14 passed; setup +0.362 ns, hold
  +0.036 ns, power 94.48 mW, 25,508 synthesized cells. The slew check at
  the slow corner finds three pins over 1.5 ns, worst ``antbuf10796/A``
  2.243 ns and ``scan_in_repeater_4/X`` 1.921 ns, in both modes;
- revision a of the base (run 94): SIGNOFF FAIL on the same electrical
  check, 14 passed, 25,641 synthesized cells; revision a of the derivative
  (run 94): SIGNOFF PARTIAL, 15 passed, 26,019 synthesized cells.

DRC, LVS, antenna, IR drop, equivalence, gate-level simulation, mutants
and the frozen-layer check were not run on these layouts, and no release
run was made.

6 Not run and open
==================

- the base's slow-corner slew on the scan input repeater and an antenna
  buffer (run 94), not yet mended; the base is not signed off;
- the whole sign-off of both levels and both revisions a, the release run
  and the hand-off views of these layouts were not run;
- the base's global route overflow, 7,109 in run 92 (``signoff/pending``);
- DR-51, DR-52 and DR-53 as the design review states them;
- ``RESET_PC`` must be confirmed against the cores' reset PC at
  integration.
