===========================================
Mutant survivors: new bench runs and claims
===========================================

1 Runs
======

Sign-off's mutant check was run on the frozen RTL with the default draw and
with ``--seed 2``, before and after the bench changes below. Each run was
``signoff run signoff/vru.toml --only lock,design,bench,mutants``, with four
cores. The RTL and the draws did not change. The following table gives the
caught counts.

=======================  ==========  ==========  ===========
Draw                     Before      After       Bar
=======================  ==========  ==========  ===========
default, all modules     26 of 30    26 of 30    26
default, control logic   15 of 20    17 of 20    14
seed 2, all modules      23 of 30    27 of 30    26
seed 2, control logic    17 of 20    19 of 20    14
=======================  ==========  ==========  ===========

The run before the changes gave 23 of 30 for seed 2 with two more proved
equivalent, where section 6 of the review fixes record gave 24. The report
lines after the changes::

    PASS  mutants      2 of 2 items passed, 430 s
          all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
          control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 436 s        (--seed 2)
          all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
          control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Both runs, and ``--only lock,design,bench,coverage``, pass design and bench.
Coverage gives 100% of 786 lines and 99.3% of 298 branches.

2 Survivors caught by new bench runs
====================================

Eight survivors change what the ports show, and new steps of existing runs
catch them. No run was added, so the bench keeps twelve.

* Control 98 of the default draw, ``vru_resync_sequencer.sv:646``, bit 3 of
  the constant that clears ``queue_write`` at an abort inverted. Port 1's
  write pointer restarts at 2 and its read pointer at 0, so after an abort
  every queued command on port 1 leaves two pops late and the first two are
  stale. The bench checks no command of a recovery that follows an abort,
  and it held ready high after every abort, so no queue was used.
  ``+test=ready`` now ends with an abort of a resync of core 0 (ready low on
  port 0, random on the others), a full rollback with random ready, and a
  checked resync of core 1 with random ready. Caught: ``port 1 took command
  8 as 1 0000001e c2860cd8, expected 1 00000003 fc4b035f``.
* Control 107 of the default draw, ``vru_stall_control.sv:176``, bit 5 of
  lane 0's count increment stuck at 0, and all-modules 15 of seed 2,
  ``vru_stall_control.sv:171``, lane 2's limit flag after an accepted record
  stuck at 0. Lane 0 then counts modulo 32, and lane 2 learns of its limit
  only after a cycle without a record. Both only matter when that lane alone
  presents the record at the interval length. In ``+test=valid`` each core
  in turn presents its 128th record while the other two skip the cycle, so
  it closes the interval alone and is outvoted. Both are caught with ``stall
  low while a recovery runs``.
* Control 101 of seed 2, ``vru_resync_sequencer.sv:204``, the core 2 match
  of ``a_last_type`` stuck at 1, so that with core 0 as reference the
  sequencer reads core 2's newest record type. In the same step the two
  majority cores' newest record is a call (dropped, type 1) and the lone
  core's a branch (type 0), so the undo of the call on the majority ports
  depends on the reference's type alone. Caught: ``port 2 took command 129
  as 1 00000001 ce6b5cd4, expected 1 00000001 00602123``.
* All-modules 20 of seed 2, ``vru_resync_sequencer.sv:180``, ``core_a[0]``
  stuck at 1 in the core 2 match of ``a_head``, so that with core 2 as
  reference the sequencer takes core 0's head. Heads differ only when a
  majority core has retired a different number of records. ``+test=valid``
  outvotes core 1 while core 0 is one record ahead in the open interval,
  and reads OCCUPANCY per lane after the resync. Caught: ``OCCUPANCY with
  core 0 one record ahead reads 00100802, expected 00100402``.
* Control 93 of seed 2, ``vru_resync_sequencer.sv:179``, the core 1 case
  item of ``a_close_index`` turned into core 0, so that references 0 and 1
  read each other's close index. After the step above, core 0's pointers
  stay one ahead, and resyncs of core 2 (reference 0) and core 0
  (reference 1) follow, each with OCCUPANCY read per lane. Caught: ``stall
  low while a recovery runs``.
* All-modules 7 of seed 2, ``vru_apb_regs.sv:219``, ``settle_count[3]``
  stuck at 1, so the core side waits 7 cycles instead of 15 after a core
  reset. ``+test=resets`` now makes 16 first accesses after rst_n, from four
  pclk phases of the rise and four start cycles. An access that completes
  without an error must end at least 17 clk periods and 2 pclk periods
  after the rise (the 15-cycle wait after the synchronized release of the
  interface description, section 5, and the acknowledge's two pclk flops).
  The unmutated RTL ends them 351.3 ns or more after the rise against a
  bound of 306.7 ns, and the mutant at 292.3 ns. Caught.
* All-modules 17 of seed 2, ``vru_signature.sv:83``, lane 2's
  ``stage_valid`` without its reset. A record in the first CRC stage then
  survives a reset that sees no clk edge, which test mode allows since it
  bypasses the reset synchronizer. ``+test=resets`` stops clk in mid-traffic
  with ``test_mode`` high, pulses rst_n for 150 ns and starts clk again, and
  the next resync must be a clean minority resync. Caught: ``port 1 took an
  extra command 1 00000011 00000000``.

The step with core 0 ahead needed one change to the bench's model. After a
minority resync a majority lane now keeps its own count, and only the
minority takes the reference majority's, as the unit loads them. The model
gave every lane the highest count before.

3 Survivors that no port can show
=================================

Nine survivors change nothing that a port can show. Each is answered by a
claim on the RTL's internal signals, checked in every cycle of all twelve
runs. Sign-off's design check refuses a bench that reaches inside the design
(it failed on ``bench/inside`` when the checkers were in the bench's file
list), so the checkers are kept in ``tb/vru_tb_claims.sv``, bound to
``vru_resync_sequencer`` and ``vru_stall_control``, and compiled with the
bench for a claims run of its own. ``scripts/bench_claims.sh`` builds it in
the simulator and runs every line of ``tb/plusargs.txt``; CI runs it as the
step ``bench_claims``, and as ``claims_bad_rtl`` on the RTL variant
``claims_resync_second_strike.patch``, where it must fail on a claim.

All twelve runs pass with the claims, in 4.9 to 6.7 s of wall time. The respin benches of
revisions a, b and ab also pass with them. The following table lists the
claims.

======================  ==========================================  ====================
Survivor                Change                                      Claim
======================  ==========================================  ====================
default 0               lane 1's copied new word, bit 6 stuck at 1  ``copied_redo``
default 2               one AND term of the vote over the open      ``pending``
                        interval's start PCs inverted
default 10              a type-0 record logs ``rec_old`` as its     ``type_zero``
                        old word
default 20              the register phase ends at 8 registers      ``register_phase``
                        left if every port is idle
control 94              lane 2 loads the reference's sequential     ``loaded_newest``
                        flag at every recovery
control 97              ``mode_minority`` set while idle            ``mode_idle``
control 99              lane 2's count loses bit 5 in a stalled     ``stall_count``
                        cycle
seed 2, 18 and 19       lane 1's ``crc_prev``: bit 1 stuck at 1,    ``common_signature``
                        or taken in every cycle
======================  ==========================================  ====================

The claims, and why each change stays hidden:

* ``copied_redo``: a redo never reads a log entry that an earlier resync
  copied. The copy of the closed interval lies below the minority's new
  checkpoint. The copy of the open interval is read only by a redo with the
  former minority as reference, which needs the strike count back at 0, and
  the agreed vote that does so moves the checkpoint past those entries.
* ``pending``: a full rollback is prepared only while a vote is pending. It
  starts from a failed vote or an abort, and the pending flag stays high
  through every recovery, so the start PCs of the open interval are never
  voted.
* ``type_zero``: a log entry of type 0 sends no command and writes no
  shadow register, so its logged old word reaches no port.
* ``register_phase``: the ports are never all idle between the first and
  the last register read. A read stops only while its port holds four
  commands, and it resumes before that port can empty.
* ``loaded_newest``: a resync reads the reference's newest record only when
  the reference has entries, and it can have entries only after retiring
  since the last recovery loaded that record.
* ``mode_idle``: while the sequencer is idle, no log is read, copied or
  loaded, no read is in flight and no recovery is aborted, and no register
  command uses shadow data registered while idle. The mode flag reaches the
  ports through these alone.
* ``stall_count``: a stalled cycle without a close or a load comes only
  while a recovery holds the open interval of its decision, at most three
  records after a close, or in the restart wait, so every count is below
  32.
* ``common_signature``: all three lanes hold the same CRC and previous CRC
  after every load, so a vote never sees the loaded value itself. A lane's
  ``crc_prev`` reaches nothing else.

Each claim was seen to fail. With ``+claim_broken=NAME`` a claim checks a
condition broken on purpose, and all eight failed ``+test=escalation``, for
example ``claim: full rollback prepared with no vote pending``. Three RTL
variants in ``tests/cases/`` also break a claim for real, each run by hand
on a patched copy of the RTL:

* ``claims_resync_second_strike.patch`` allows a resync at the second
  strike, and ``+test=device`` fails ``claim: redo of core 2 read entry
  248, copied by a resync`` before the bench sees anything wrong.
* ``claims_pending_dropped.patch`` drops the pending flag at a failed vote,
  and ``+test=device`` fails the ``pending`` claim.
* ``claims_register_pause.patch`` pauses the register reads at 8 registers
  left, and ``+test=device`` fails the ``register_phase`` claim.

4 Open
======

Two survivors stay.

* All-modules 23 of seed 2, ``vru_resync_sequencer.sv:362``, port 1's
  ``tag1`` valid counted as always set in ``can_issue``. Port 1 then holds
  three commands in flight instead of four, and after its ready was low
  some of its commands are presented a cycle later. With the mutant every
  command, its order, the restart and the bounds pass in all twelve runs,
  and only the times differ. The specification fixes the command rate with
  ready high alone (section 7.4), so the bench has no rule by which the
  later command is wrong. A rule for the rate after a low ready would let a
  run catch it.
* Control 106 of seed 2, ``vru_resync_sequencer.sv:172``, the core 2 match
  of ``a_last_old`` stuck at 0, so that a resync with core 2 as reference
  loads core 0's newest old value into core 1. Core 1 uses it only to undo
  a dropped register record as a majority core, before it retires again.
  That needs core 1 idle from its own resync through an agreed vote and
  into a later failed vote in which it is in the majority, so one core must
  retire a whole interval alone while the two others idle. In that case the
  unchanged RTL also undoes on core 1 a record that was agreed long before,
  so no such run can pass on either. Not run. The undo of the dropped
  record on a majority core whose newest record differs from the
  reference's is raised for review.

Gate-level simulation passed all 24 runs (``--only lock,design,gatesim``)
on the synthesis and final netlists then in ``build/vru``, which a rebuild
of the same RTL had just written. The claims are bound to RTL modules, so
they take no part there or in the mutant runs, whose design is flat. The
second of the open survivors is listed as DR-16 in the design review table.

5 Bench run times
=================

The following table gives the cycles and the simulator's CPU time of each
run in the bench check, before the changes and after them. CPU times vary
with the load of the machine, and the cycle counts do not.

==============  ==============  ==============  ===========  ===========
Run             Cycles before   Cycles after    CPU before   CPU after
==============  ==============  ==============  ===========  ===========
workload        6,781           6,781           0.28 s       0.14 s
escalation      4,411           4,411           0.14 s       0.08 s
upsets          13,821          13,821          0.69 s       0.27 s
closes          3,808           3,808           0.13 s       0.07 s
device          1,792           1,792           0.06 s       0.07 s
ready           5,353           6,550           0.15 s       0.12 s
valid           5,122           8,688           0.11 s       0.20 s
resets          7,890           10,111          0.23 s       0.19 s
apb             2,857           2,857           0.10 s       0.05 s
random          18,702          18,702          0.48 s       0.40 s
recovery        6,367           6,367           0.28 s       0.13 s
restart         73,002          73,002          1.67 s       1.37 s
total           149,906         156,890         4.3 s        3.1 s
==============  ==============  ==============  ===========  ===========

Under more load the same runs took 5.6 s together, and the claims run
4.9 to 6.7 s of wall time, against the limit of 40 s.

6 After the rate rule and respin (c)
====================================

The specification now fixes the restore command rate after a low ready
(section 7.4), and the ready run ends with a step that holds every port to
it. The second draw (``signoff run signoff/vru.toml --only
lock,design,bench,mutants --seed 2``) then caught 28 of the 30 mutants over
all modules, survivor 23 among them. The survivors left there are 18 and
19, answered by the claims of section 3. The control group of that draw was
not counted again, and the default draw runs in CI.

Control 106 of seed 2 stays open. On the base RTL it is DR-16. With respin
(c), the loaded newest-record values that it corrupts are read only when
the core's count equals core a's, and by then the core has retired a record
of its own over them, so no port shows it there either. It is neither
proved harmless nor covered by a claim.

7 Release 2.0
=============

Both draws were run again on the 2.0 RTL and bench (run 40,
``signoff run signoff/vru.toml -j 4 --only lock,design,bench,mutants`` and
the same with ``--seed 2``). The mutants are drawn afresh, so their numbers
do not match those of the earlier sections. The following table gives the
caught counts against the bars.

=================  ====================  ======================  ========================
Draw               All modules (bar 85)  Control logic (bar 70)  Proved equivalent
=================  ====================  ======================  ========================
default            27 of 30, 90.0%       18 of 20, 90.0%         1 (control)
seed 2             26 of 30, 86.7%       18 of 20, 90.0%         1 (all modules)
=================  ====================  ======================  ========================

No survivor can be caught by a bench run that passes on the unchanged RTL.
Each is answered by a claim on internal signals (scripts/bench_claims.sh),
as in section 3, and stays listed here.

* Default 0, lane 1's ``copy_new`` bit 6 stuck at 1. A copied new word
  reaches a port only through a redo of a copied entry, which never
  happens. The undo and the walk of a leading core read old words only.
  Claim ``copied_redo``.
* Default 10, the old word of a type 0 record. A type 0 entry sends no
  command and writes no shadow register, in the walk of a leading core too.
  Claim ``type_zero``.
* Default 18, ``register_left`` bit 3 stuck at 0. The register phase would
  end with 8 registers left only if every port went idle, which never
  happens. Claim ``register_phase``.
* Default 96, ``mode_minority`` set while idle. The mode is read only while a
  recovery runs. Claim ``mode_idle``.
* Default 98, lane 2's count bit 5 lost in a stalled cycle. No count reaches
  32 in a stalled cycle without a load. Claim ``stall_count``.
* Seed 2, 18 and 19, lane 1's ``crc_prev``. All lanes load the same
  signature. Claim ``common_signature``.
* Seed 2, 30 and 108, ``a_start_closed``. Both change only the minority's
  loaded closed start PC. After a minority resync every closed interval is
  empty, and the close that precedes the next vote copies the open start PC
  into the closed one on every lane, so the loaded value is replaced before
  the start-PC vote reads it. New claim ``resync_start``: a full rollback
  never votes start PCs that a minority resync loaded.
* Seed 2, 23 and 106 (control 106 of the earlier sections is the same
  change of ``a_last_old``, and 23 changes ``last_rd`` in the load of a core
  that takes core a's newest record). The loaded newest-record registers
  reach a port only through the single undo of R on core a, or on a core b
  with a count equal to a's. Between two resyncs an agreed vote moves every
  checkpoint past the entries of the last recovery, so core a holds entries
  only after retiring them, which writes those registers anew. A core b
  with an equal count of 0 and no record since the load would have to agree
  with a core that retired R in C, which needs a CRC-32C collision, and the
  unchanged RTL would then undo an agreed record as well. New claim
  ``undo_loaded``: the single undo of R never uses newest-record registers
  loaded by a recovery. This is reasoning, not a proof.

The claims run failed on the 2.0 RTL at first (11 of 12 runs), because its
vote-pending claim was bound to a sequencer input that 2.0 removes (DR-22).
The claim now binds at the top, where the signal lives. Each new claim
fails when broken on purpose (``+claim_broken=pending`` and
``resync_start`` fail ``+test=escalation``, ``undo_loaded`` fails
``+test=recovery,idle_majority,leading_core``), and the three committed
patch cases still fail on their claims.

8 Derivative vru512
===================

Run 49 ran coverage and mutants on the derivative, at a log depth of 512
(``signoff run signoff/vru512.toml --only lock,design,bench,coverage,mutants``),
on the bench that takes the depth from the design's define. Lines were
covered in full (821 of 821) and branches at 315 of 316; the branch left
is the voter's strike count already at 3, which no input reaches, because
nothing is voted once ``reset_req`` is raised.

The following table gives the draws.

=================  ====================  =====================
Draw               All modules (26/30)   Control logic (14/20)
=================  ====================  =====================
default, D = 512   27/30                 18/20
=================  ====================  =====================

Five mutants survive, each with its reason. None is reached by a legal test.

* 0, bit 6 of the new word copied into the minority's log stuck at 1. A
  copied entry leaves the log at the next unanimous vote, or is undone by
  the full rollback of a second strike, which reads only old words, so a
  copied new word is never read.
* 10, the store-type condition of ``word_old`` stuck at 1. It only puts a
  type-0 record's old value into the log, and undo and redo send nothing
  for type 0.
* 18, ``register_left[3]`` stuck at 0 in ``issue_done``. It matters only
  with eight registers left and every port idle; reads are in flight for
  three cycles after each issue, so that never happens.
* 96, ``mode_minority`` stuck at 1 on its hold path while idle. It is read
  only while a recovery runs, and each recovery loads it in its first
  cycle.
* 98, lane 2's count bit 5 lost in a stalled cycle, as in the base (section
  7, claim ``stall_count``). An open interval holds at most four records
  in a stalled cycle.

9 Respin (a) of the derivative
==============================

Run 62 ran the function checks of the derivative's revision a, on the RTL
that eco/respin_a.patch gives at a log depth of 512
(``make respin-mutants-a LEVEL=vru512``, with the new configuration
signoff/vru512_respin_rtl.toml), on the build of release 3.0 (commit
bd3b1cc with the locked limits of this release). The bench passed 16 of 16
items, with 1000 retirements per 1000 cycles, a vote latency of 4, and a
minority resync of 558 and a full rollback of 300 cycles.

The following table gives the draw.

=================  ====================  =====================
Draw               All modules           Control logic
=================  ====================  =====================
default, D = 512   27/30                 18/20
=================  ====================  =====================

The survivors are the five of section 8 (0, 10, 18, 96 and 98), for the
same reasons. Respin (a) changes only the stall's hold of an I/O store, and
no survivor lies in that logic.

10 Release 4.0
==============

The clock gates of release 4.0 change the RTL of the log wrapper, the undo
log, the sequencer and the APB registers, so the draws are new. Run 66, the
base's whole sign-off of the gated layout, drew them on the bench held as
at release 3.0. The following table gives the caught counts against the
bars.

=================  ====================  ======================  =======================
Draw               All modules (bar 85)  Control logic (bar 70)  Proved equivalent
=================  ====================  ======================  =======================
default, D = 256   26 of 30, 86.7%       19 of 20, 95.0%         1 (control), 1 set aside
=================  ====================  ======================  =======================

Four survivors are those of section 7 under their old numbers and with the
same claims: 0 (``copy_new`` bit 6, claim ``copied_redo``), 10 (the old word
of a type 0 record, claim ``type_zero``), 18 (``register_left`` bit 3,
claim ``register_phase``) and control 100 (a count bit lost in a stalled
cycle, section 7's 98, claim ``stall_count``). One is new.

* 6, bit 13 of ROLLBACKS stuck at 0. The counter counts full rollbacks from
  reset, and no bench run reaches 8,192 of them, so the bit is never 1. No
  bench run of practical length catches it, and the held bench cannot be
  given one. It stays listed. The counter's clock gate does not bear on it,
  because the mutant sits on the register's output.

Run 70, the derivative's whole sign-off at a log depth of 512, drew the
same sites: 26 of 30 (86.7%) and 19 of 20 (95.0%), with two control mutants
proved equivalent and one set aside. The survivors are the same five, the
ROLLBACKS bit numbered 5 in this draw.

11 Resync after a minority ran alone
====================================

The mend of DR-42 changes the RTL of the voter, the undo log and the
sequencer, so the draws are new. Run 82, the whole sign-off of the mended
layouts, drew them on the bench with the parts alone_jump, alone_reset and
alone_abort. The following table gives the caught counts against the bars.

=================  ====================  ======================  =======================
Draw               All modules (bar 85)  Control logic (bar 70)  Proved equivalent
=================  ====================  ======================  =======================
default, D = 256   26 of 30, 86.7%       18 of 20, 90.0%         1 (control), 1 set aside
=================  ====================  ======================  =======================

Five survivors are those of section 10 under the same numbers and with the
same claims: 0, 6 (bit 13 of ROLLBACKS), 10, 18 and control 100. One is
new.

* Control 107, ``!mode_minority`` stuck at 0 in ``restart_as_newest``: a
  full rollback leaves the newest-record registers as they were instead of
  loading its restart point. A full rollback leaves a strike and every log
  empty, so the next resync needs an agreed vote first, and with every log
  empty that vote agrees on records that all three cores retired, which
  overwrite the registers. No port can see the mutant. The claim
  ``rollback_newest`` checks that neither the vote's known flag nor a
  resync's preparation ever reads registers that a full rollback loaded,
  and breaking it fails the escalation run. A scratch copy of the RTL with
  the mutant passed every bench run with the claims.

Revision a's draw on the base (run 82, the RTL with eco/respin_a.patch)
caught 26 of 30 (86.7%) and 17 of 20 (85.0%). Its survivors are 0, 6, 10,
18, control 100 and 107 as above, and control 94: ``load_en |
mark_before`` inverted in the clock enable of lane 2's start PC registers.
That lane's start PCs then miss their updates, but the full rollback votes
the start PCs of the three lanes bitwise, so the two other lanes outvote
it. No claim covers it yet, and it stays listed.

The derivative's draws at a log depth of 512 (run 82) caught 26 of 30
(86.7%) and 18 of 20 (90.0%), with two control mutants proved equivalent
and one set aside, and 26 of 30 and 17 of 20 (85.0%) for its revision a.
The survivors are those of the base, the ROLLBACKS bit numbered 5 in this
draw.

12 A bit of the running CRC left out of the fold
================================================

A one-line fault in ``rtl/vru_signature.sv`` passed every bench run, at
both depths and with respin (a)::

    old: crc_term[i] = ^(crc & FOLD[i][31:0]);
    new: crc_term[i] = ^(crc & FOLD[i][30:0]);

It drops bit 31 of the running CRC from the fold of every later record,
so two record streams whose running CRCs differ in bit 31 alone end with
equal signatures, and the vote misses the fault. The bench's upsets never
made such a difference: a datapath upset changes the core's later records
too, and an upset in the interval's last record reaches the signature with
no later fold. The fault is not among the survivors of sign-off's mutant
draws in sections 7 to 11.

The bench part ``signature_bits``, run with ``upsets`` at both depths and
with respin (a), takes each of the 32 bits of the running CRC in turn. One
core's record in the middle of an interval carries, on the record path, the
result pattern whose CRC-32C term is that bit alone (``result_pattern`` in
the bench package, found by elimination over the terms of the single
result bits; 0x95ECBC83 for bit 31), so the core's later records stay
right and the signatures differ only through the later folds. Each of the
32 differences must be voted out by a minority resync. Run with the
simulator on scratch copies of the RTL (run 101):

========================  =========  ==============================================
RTL                       Depth      Bench run with ``signature_bits``
========================  =========  ==============================================
this RTL                  256, 512   pass
this RTL, respin (a)      256, 512   pass
the fault                 256, 512   fail: no resync after bit 31's pattern
the fault, respin (a)     256, 512   fail
========================  =========  ==============================================

The run is ``+test=upsets,signature_bits``, with ``held_positions`` as
well for respin (a). With the new bench, every run of ``tb/plusargs.txt``
and ``tb/plusargs_respin_a.txt`` passed on this RTL at both depths.

On this tree, ``signoff run signoff/vru.toml --only
lock,design,bench,coverage,mutants,gatesim`` and the same for
``signoff/vru512.toml`` (run 101) passed every check that they ran:

=========  ==========  ===========  ===============  ======================
Level      Bench       Gate-level   All modules      Control logic
=========  ==========  ===========  ===============  ======================
vru        16 of 16    24 of 24     26 of 30, 86.7%  18 of 20, 90.0%
vru512     16 of 16    24 of 24     26 of 30, 86.7%  18 of 20, 90.0%
=========  ==========  ===========  ===============  ======================

The draws are those of the release's RTL; the new part catches no
mutant of them that the bench missed before. The other checks of a whole
sign-off were not run on this tree: the RTL, constraints and layouts are
release 5.0's, whose release run passed them.
