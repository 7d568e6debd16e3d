==========================================
Voter and Resync Unit: Design Review
==========================================

1 Review of the plan
====================

Before design work the plan was reviewed against the requirements alone.
Concrete cases were worked through it step by step, covering area and pin
counts against the floorplan, the timing budgets, the clock and power plans
and the hazards of the checkpoint and recovery rules. Only faults that could
be shown with a failing case were kept. Each was fixed in the specification,
DR-4 only in part, and each is covered by a testbench run, a model check or a
flow step.

A second review of the plan was made after the base revision was built, with
six further cases (DR-10 to DR-15). Each was given a directed testbench run
and run on the RTL as it then stood. DR-10, DR-11 and DR-14 failed there and
were fixed at their cause. DR-15 was already handled. DR-12 and DR-13 concern
the respin changes, and their rules were written into the specification
(section 15), with the base revision changed for DR-12.
The respin bench later showed that the completion indication of the base
handshake comes one pclk cycle before the master takes apb_pready, and
respin (b) moves it (DR-9).

Respin (c) changes the recovery rules for DR-16 and DR-17, so it was
reviewed in the same way, against the requirements, the specification and
the change alone. Cases were worked through the changed RTL with directed
simulation runs: a majority core that lags with R dropped and with R kept,
open intervals empty on either majority core, a resync whose decision meets
an I/O close, an abort at the bound followed by a full rollback, ``rst_n``
and ``presetn`` in mid-resync, the three-bit compare and the choice of core
b. One fault was shown (DR-18), in a case that the base revision shares.
The review's notes on the wording of sections 7.1 and 7.5 were taken into
the specification. DR-19 was found while the protocol model was extended.
The final change compares two count bits instead of three and registers the
compare, to fit the spare cells near the sequencer. It was reviewed again in
the same way, with directed runs that compared the registered flags with the
live counts at every read, after aborts, back-to-back recoveries, ``rst_n``
in mid-resync and random start values. The flags were always current, and
one case was shown (DR-20).

Release 2.0 is a stepping with new base layers. It makes the flag of
respin (b) and the rule of respin (c) base function and fixes DR-18 to
DR-20 in the RTL, so it was reviewed again against the requirements, the
specification and the change alone. Cases were worked through the 2.0 RTL
with directed simulation runs: DR-18 to DR-20, a majority core that lags or
leads core a by one to four records with R kept and dropped and with and
without a store among the records (126 runs), an abort at the bound followed
by a full rollback, ``rst_n`` and ``presetn`` each alone in mid-recovery with
a STATUS read in the first cycle after each, an I/O store that meets the
decision, and the bounds at depth 256 at their edges. The first 2.0 fix of
DR-18 kept a leading core's records in its open interval, and the review
showed that their second execution logs different old values, so every
such case escalated to a full rollback (DR-21). The fix that followed walks
a leading core back on its own port. The review also showed that the
start-PC vote's branch for the open interval never runs (DR-22).

The final 2.0 RTL was reviewed once more in the same way, with directed
runs that compared each core's registers, memory and shadow registers with
a fault-free run: a core b one to four records ahead with R kept and
dropped (35 runs), b's ready low during its walk and aborts at the bound
with 0 to 3 walk commands taken, an I/O store in cycles 1 to 3 after a
count close, ``rst_n`` and ``presetn`` each alone in mid minority resync
with an access in the first cycle after each, DR-19 and DR-20, and a
four-state run of a reset followed by a resync with a leading core (410
samples, no unknown control output). One case was shown (DR-23). Not
worked: a minority core that itself leads or lags core a, a lagging core b
with ready low or an abort, DR-19 together with a leading core b, and
interval lengths other than 16 and 32.

The derivative ``vru512`` changes the floorplan architecture, so its plan
was reviewed before its layout, against the requirements and the whole plan
and its limits. Two findings were fixed in the plan (DR-24, DR-25) and one
was answered without a change (DR-26). After the first floorplan it was
reviewed again by a reviewer who had no part in it and got only the
requirements, the specification and the derivative's plan with the facts
of its first floorplan. Cases were worked through it with numbers: the
outline and macro fit with the 6.9 um rule, the west-edge pin pitch, spare
coverage against the area that the logic spreads over, the stall path with
taller lane bands, the recovery bounds with two intervals of 256, counter
and pointer widths, the read path across the narrower channels, and the
static drop on the longer met5 straps. Six faults were shown (DR-27 to
DR-32). The pin pitch (735 west-edge pins at about 4 um), the stall budget,
the widths and the drop on met5 (about 3 to 5 mV against 48 mV) were found
to hold. Not worked: the drop in vias, met4 and the macros, the standard
cells' power, the exact top-edge rule, access to the east-edge read address
pins, the clock tree to the 18 macro clock pins, hold, scan and the chip's
wires from cores 0 and 2 to the middle pin group.

Release 4.0 changes the clock architecture for power, so its plan was
reviewed against the requirements, the whole plan, the locked limits and the
SRAM views (DR-33 to DR-37). After section 18 of the specification was
written, a reviewer who had no part in it and got only the requirements, the
specification and the power plan worked cases through it before the RTL was
written: the first recovery after reset, recoveries under full-rate
retirement for a minority resync, a full rollback, a leading core and the
minority copy, back-to-back recoveries, aborts at the bound, a reset of each
domain alone in mid-burst, scan shift and capture, the half-cycle read path
at ss and ff, the gate enables, the gated registers against every load in
the specification, respin (a) and the power figures. Four faults were shown
(DR-38 to DR-41), all in the specification's wording or its figures, and
the RTL was written to the corrected text. Not worked: whether the sign-off
power check takes the workload's activity on the gated clocks, the enable
timing and the tree below the gates, and the savings of the clock tree and
sizing.

The minority resync whose reference majority has no entry since the
checkpoint restarted the cores where no vote could see it (DR-42). The
changed sections 3, 6 and 7 of the specification were reviewed in the same
way, by a reviewer who got only the requirements, the specification and the
interface description. The cases worked were both cases of DR-42, a
branch, a non-jump record whose result is its PC + 4, kept stores and
register records, a core b one to four records ahead, aborts at the bound
with ready held before and after b's walk, recoveries in a row, a full
rollback as the first vote after rst_n, respin (a), the recovery bounds and
the registers after the reset request. Two faults were shown in the text
and one in the design, and four places where the text read two ways (DR-43
to DR-45). The RTL took the fix of DR-44.
Not worked: interrupts taken by cores stalled in wfi during a recovery,
faults in PCs, CRC collisions, the derivative, the APB side and double
faults.

Three further cases of the restart rules were found after release 4.0
(DR-46 to DR-48). The RTL and sections 3, 6 and 7 of the specification
were changed for them. The changed rules were reviewed in the same way,
against the requirements, the specification and the interface description
alone. Five faults were shown (DR-49 to DR-53). The RTL took the fix of
DR-49, and the interface description and the integration notes that of
DR-50. DR-51 to DR-53 were in the design before the change. The strike rule
was changed later for DR-51, and DR-52 and DR-53 stay open.
The notes on the wording of sections 3, 6 and 7.2 were taken into the
specification. The protocol model's check of the changed rules then showed
DR-54, which the RTL fixed as well.

2 Findings
==========

The following table lists the findings. D is the log depth. A run named
+test=NAME is a run of the testbench, as listed in tb/plusargs.txt, and make
model runs the model checks (model/README.rst). The state is "run" when the
covering runs and steps have been run, "part" when some of them have,
"open" for a finding left without a fix, and "planned" otherwise. The results
of the runs will be recorded in the run records.

+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| ID    | Severity | Failing case                             | Fix                                    | Covered by                               | State   |
+=======+==========+==========================================+========================================+==========================================+=========+
| DR-1  | high     | With a two-stage CRC the signatures were | The close marker travels through both  | +test=closes corrupts the last record in | run     |
|       |          | compared one cycle after the close,      | CRC stages with the last record. The   | one core at a count close and at an I/O  |         |
|       |          | before the last record of the interval   | compare runs in cycle 3 and the        | close and expects a 2-of-3 vote. The     |         |
|       |          | was folded in. A corrupted last record,  | decision is visible in cycle 4.        | vote latency figure of +test=workload is |         |
|       |          | at a count close or an I/O close, voted  |                                        | held to 5. make model checks that the    |         |
|       |          | unanimous and the checkpoint moved past  |                                        | compared signature covers exactly the    |         |
|       |          | it.                                      |                                        | closed interval.                         |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-2  | high     | A minority resync restarted only the     | Every recovery ends with set PC on all | +test=upsets +seed=1 and +seed=2 put     | run     |
|       |          | minority core. The majority retired at   | three ports in the same cycle, and the | single upsets in every field and core,   |         |
|       |          | once and the flushed minority some       | stalls fall together once all three    | with bench cores of different restart    |         |
|       |          | cycles later, so the next vote failed    | cores present a valid record.          | latency, and expect one minority resync, |         |
|       |          | and every single upset escalated to a    |                                        | a unanimous next vote and no full        |         |
|       |          | full rollback.                           |                                        | rollback each time.                      |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-3  | high     | An I/O store one to four cycles after a  | A retirement that would close an       | +test=closes places an I/O store at each | run     |
|       |          | close, three I/O stores back to back, or | interval during a pending vote or a    | of the four cycles after a count close,  |         |
|       |          | an interval length of 5 or less opened a | recovery is stalled, and a failed vote | sends three back to back, and writes 0   |         |
|       |          | third interval while a vote was pending. | stalls from cycle 4. INTERVAL is       | and values below the count in            |         |
|       |          | A length written below the current count | clamped to 16 to D/2, the count close  | mid-interval. make model checks that no  |         |
|       |          | never closed with an exact-match         | compares at or above the length, and a | close happens during a pending vote and  |         |
|       |          | compare.                                 | new length applies from the next       | that no third interval opens.            |         |
|       |          |                                          | interval.                              |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-4  | high     | An I/O store that opened an interval     | Partial. An interval opened by an I/O  | +test=device rolls back an interval that | run     |
|       |          | became the restart PC of a later full    | store keeps the store's PC + 4 as its  | opens with an I/O store and expects the  |         |
|       |          | rollback, so the device write was        | start PC. In the base revision an I/O  | device to see that store once. make      |         |
|       |          | repeated.                                | store that closed an interval before   | model checks that a device write is      |         |
|       |          |                                          | that interval's vote failed into a     | repeated only in that base-revision      |         |
|       |          |                                          | full rollback still runs again, and    | case, and never with the held I/O store  |         |
|       |          |                                          | respin (a) removes this.               | of respin (a). On the respin RTL,        |         |
|       |          |                                          |                                        | +test=held_io and the held_positions run |         |
|       |          |                                          |                                        | hold a store after the first record, in  |         |
|       |          |                                          |                                        | mid-interval, at a count close and after |         |
|       |          |                                          |                                        | a count close, each through a minority   |         |
|       |          |                                          |                                        | resync and a full rollback, and expect   |         |
|       |          |                                          |                                        | every device write once and none before  |         |
|       |          |                                          |                                        | its vote. Both fail on the base RTL.     |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-5  | high     | A timeout of 1,024 cycles of ready held  | Each recovery is timed from its        | +test=ready holds ready low, and pulses  | run     |
|       |          | low did not bound the sequences. A core  | decision, and one that passes its      | it once every 200 cycles, during a       |         |
|       |          | that toggled ready kept all cores        | bound is aborted. A full rollback      | minority resync and during a full        |         |
|       |          | stalled for about 133,000 cycles, and    | follows an aborted minority resync,    | rollback. make model checks that no      |         |
|       |          | the 560 and 270 cycle bounds held under  | and an aborted full rollback raises    | recovery runs past its bound and that    |         |
|       |          | no condition.                            | reset_req.                             | none reaches it with ready high.         |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-6  | medium   | The resync took its restart PC from a    | The restart follows the majority's     | +test=valid keeps valid low on the       | run     |
|       |          | record held stalled by the majority. No  | last logged record, which is undone    | majority cores through the resync and    |         |
|       |          | such record exists while the majority is | and executed again unless it is a      | expects it within the bound with the     |         |
|       |          | in a long divide or in wfi, and the wait | store (restart at its PC + 4). The     | cores equal afterwards. make model       |         |
|       |          | ran past 560 cycles.                     | record stays in the logs until the     | checks the agreed copy with a dropped    |         |
|       |          |                                          | resync ends.                           | newest register record and an abort.     |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-7  | high     | A strip of 280 um and three macros of    | The width follows from the measured    | The floorplan step (flow/floorplan.tcl)  | run     |
|       |          | 479.78 um with two 60 um gaps need 1,839 | area. The macros stay unrotated with   | stops on a macro row that does not fit,  |         |
|       |          | um, more than the core width of 1,836 um | gaps of 40 to 60 um and the strip      | and was seen to stop. The check          |         |
|       |          | at 46% and 1.3:1, and far more at a      | takes the rest (220 to 280 um). A      | scripts/check_floorplan.tcl holds strip, |         |
|       |          | depth of 512.                            | depth of 512 needs a new floorplan.    | gaps and orientations on the placed      |         |
|       |          |                                          |                                        | layout in CI and on the routed layout in |         |
|       |          |                                          |                                        | make own-checks                          |         |
|       |          |                                          |                                        | (runs/first_full_pass.rst).              |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-8  | high     | Spare clusters on a 140 um grid leave a  | Clusters stand on a staggered lattice  | scripts/spare_distance.py (make spares)  | run     |
|       |          | cell at the centre of a square 99 um     | over every row, with its pitch capped  | measures every logic cell against each   |         |
|       |          | from the cluster origin and up to about  | by the 100 um reach, and further       | of the six types. On the first placed    |         |
|       |          | 108 um from its farthest spare type,     | clusters fill the gaps it misses.      | layout it found one repair buffer 111 um |         |
|       |          | against the 100 um rule.                 |                                        | from its nearest spare. On the routed    |         |
|       |          |                                          |                                        | layout of run 6 the worst distance is    |         |
|       |          |                                          |                                        | 97.8 um, at 3.30% of the cell area       |         |
|       |          |                                          |                                        | (runs/first_full_pass.rst).              |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-9  | medium   | A clear-on-read flag cleared by the      | The flag clears only on the completion | +test=resets asserts presetn in the      | run     |
|       |          | core-side read strobe was lost when      | indication from the pclk side. The 1.x | access phase of a read and at each step  |         |
|       |          | presetn cut the read short before        | base handshake raised it with          | of the handshake. +test=apb,flag_table   |         |
|       |          | apb_pready.                              | apb_pready, one pclk cycle before the  | cuts a STATUS read with the flag set by  |         |
|       |          |                                          | master takes it, and a presetn 133 to  | presetn at 20 points 10 ns apart and     |         |
|       |          |                                          | 153 ns into a STATUS read lost the     | expects the flag kept after every read   |         |
|       |          |                                          | flag. From release 2.0 (respin (b) in  | that the master did not complete.        |         |
|       |          |                                          | 1.x) done is set at the edge at which  | +test=resets,flag_resets reads STATUS in |         |
|       |          |                                          | the master takes apb_pready.           | the first cycle after presetn and after  |         |
|       |          |                                          |                                        | rst_n.                                   |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-10 | high     | After a minority resync, an upset        | After the undo walks a full rollback   | +test=recovery flips an unwritten        | run     |
|       |          | flipped x8 of core 1, which the program  | writes registers 1 to 31 on all three  | register in one core after a resync, a   |         |
|       |          | read but never wrote. The vote failed    | ports from the bitwise 2-of-3 majority | different register in each core, a       |         |
|       |          | (strike 2), the full rollback undid only | of the three shadows, which track only | different bit of one register in each    |         |
|       |          | logged writes, core 1 restarted with the | presented results, and all shadows     | core, and a logged old value of each     |         |
|       |          | flipped bit and the rerun raised         | take the same values.                  | core in its own bit, and expects the     |         |
|       |          | reset_req. A different register upset in |                                        | agreed registers, a unanimous next vote  |         |
|       |          | each core failed alike.                  |                                        | and no reset_req. It failed on the base  |         |
|       |          |                                          |                                        | RTL (core 1 kept the flipped x8, then    |         |
|       |          |                                          |                                        | reset_req).                              |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-11 | high     | A minority resync whose reference record | A newest record that is a store, or a  | +test=recovery makes a FIFO load and a   | run     |
|       |          | was a device load (lw x5 from a receive  | register write whose result differs    | CSR swap the newest record, in the       |         |
|       |          | FIFO) or a CSR swap executed it again on | from its PC + 4, cannot be a jump, so  | closed and in the open interval, and     |         |
|       |          | all three cores. A FIFO byte was lost or | it is kept and the restart is at its   | expects each byte taken once and         |         |
|       |          | mscratch overwritten, and every later    | PC + 4. Only type 0 and a register     | mscratch kept. A call and a branch as    |         |
|       |          | vote was unanimous.                      | write of PC + 4 are dropped and        | the newest record must be dropped and    |         |
|       |          |                                          | repeated. The remaining cases are      | repeated. It failed on the base RTL      |         |
|       |          |                                          | listed as limitations.                 | (restart at the load, three extra FIFO   |         |
|       |          |                                          |                                        | bytes).                                  |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-12 | high     | With respin (a) stalling an I/O store on | The base revision decides the I/O      | +test=held_io, on the RTL with the       | part    |
|       |          | the vote-pending flag alone, the store   | close from the presented store and the | respin (a) change applied                |         |
|       |          | was accepted in the cycle that closed    | registered flags, whether or not the   | (eco/respin_a.patch), expects the store  |         |
|       |          | its interval, before the flag rose, and  | store is accepted. Respin (a) stalls   | held through its vote and accepted in    |         |
|       |          | left before its vote. Stalling it on a   | on a non-empty interval or a pending   | cycle 4, every device write once and no  |         |
|       |          | non-empty interval as well suppressed    | vote, both registered.                 | hang. It fails on the base RTL without   |         |
|       |          | the close, because the close needed      |                                        | the change. The respin's own sign-off is |         |
|       |          | acceptance, and all cores hung.          |                                        | planned.                                 |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-13 | medium   | A clear-on-read flag cleared by the      | The flag clears on a completion only   | +test=apb,flag_table starts a full       | run     |
|       |          | completion of a STATUS read lost an      | while a second flop records that the   | rollback at 14 points around a STATUS    |         |
|       |          | escalated rollback that was set after    | last access was a STATUS read that     | read, with the flag clear and with it    |         |
|       |          | the read had sampled the flag and before | returned the flag as 1. The flop is    | set, and checks each row of the table in |         |
|       |          | its completion returned.                 | written by every access and cleared by | the specification, section 9.4. It       |         |
|       |          |                                          | each new event (specification, section | failed on the release 1.1 base RTL and   |         |
|       |          |                                          | 9.4).                                  | on a flag that clears on any completion. |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-14 | high     | After a recovery the stalls waited for   | The recovery timer stops at the last   | +test=restart idles all cores in wfi for | run     |
|       |          | three valid records. A core that never   | set-PC taken. The restart wait is      | 66,000 cycles after a resync and 5,000   |         |
|       |          | restarted kept all three stalled for     | untimed while no core presents a       | after a full rollback, and expects no    |         |
|       |          | ever, with no vote, strike or reset_req. | record, and ends at most 8 cycles      | strike. It then silences one core after  |         |
|       |          | Timing the wait instead would have       | after the first valid record, after    | its resync and expects the stalls low    |         |
|       |          | counted a program idling in wfi as a     | which each record is accepted as it    | exactly 8 cycles after the first valid   |         |
|       |          | failed recovery.                         | comes and the next vote finds a core   | record, a full rollback and then         |         |
|       |          |                                          | that lags.                             | reset_req. The silent core hung the base |         |
|       |          |                                          |                                        | RTL.                                     |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-15 | medium   | A dropped newest record that was the     | Already in the plan. The checkpoint    | +test=recovery drops a call and a branch | run     |
|       |          | last of the closed interval, with the    | moves to the dropped record's index,   | that closed the interval while valid     |         |
|       |          | open interval empty, could leave the log | so the repeated record is the first of | stays low, reads OCCUPANCY as 0 and then |         |
|       |          | head one entry behind the new            | the new interval and its PC the start  | 1, forces a full rollback and expects    |         |
|       |          | checkpoint, so a later full rollback     | PC.                                    | the call's register restored and the     |         |
|       |          | left the repeated record's write in      |                                        | restart at its PC. It passed on the base |         |
|       |          | place.                                   |                                        | RTL up to the register vote of DR-10.    |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-16 | low      | A minority resync loads core a's newest- | Core b drops R and takes the register  | +test=recovery,idle_majority,leading_cor | run     |
|       |          | record registers into the minority. If   | write only when its count equals core  | e fails on the 1.x base RTL (port 1      |         |
|       |          | that core then idles through an agreed   | a's (specification, section 7.1).      | takes the undo at 0 records against 1)   |         |
|       |          | vote and is a lagging majority core b of | Respin (c) in release 1.1, base        | and passes on 2.0. make model:           |         |
|       |          | a later resync that drops R, the 1.x     | function from release 2.0.             | lag_idle_log fails with the base rule.   |         |
|       |          | base rule undoes that old record on it   |                                        |                                          |         |
|       |          | and wraps its count.                     |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-17 | medium   | A minority resync that drops R while     | As for DR-16. Release 1.1 compared the | +test=valid,lag_records and              | run     |
|       |          | core b lags core a by one record lowers  | low two count bits (DR-20); release    | +test=device,lag_empty fail on the 1.x   |         |
|       |          | b's count and head too. With b's open    | 2.0 compares every bit.                | base RTL and pass on 2.0. make model:    |         |
|       |          | interval empty its count wraps to 511,   |                                        | lag_empty_open and lag_open_records fail |         |
|       |          | so its next record closes the interval   |                                        | with the base rule, and the lag checks   |         |
|       |          | early and a later full rollback walks    |                                        | pass with the 2.0 rule (run 38).         |         |
|       |          | stale entries. With records, b drops and |                                        |                                          |         |
|       |          | undoes its own newest record, which it   |                                        |                                          |         |
|       |          | has executed.                            |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-18 | high     | Found in the review of respin (c). Core  | Release 2.0 (specification, section    | +test=recovery,idle_majority,leading_cor | run     |
|       |          | b leads core a when R, dropped, was the  | 7.1). A leading core b walks back on   | e: b three and one records ahead with R  |         |
|       |          | last entry of C: b's checkpoint moves to | its own port over its records beyond   | a call that closed C, two ahead with R   |         |
|       |          | its own head with the other cores', so   | core a's newest and over R when R is   | kept and with R a call in O, a store     |         |
|       |          | its unvoted records count as agreed. It  | dropped, then takes core a's log       | among b's records; it checks b's port    |         |
|       |          | executes them again, and with a store    | state. The first 2.0 fix, which kept   | commands, OCCUPANCY and the votes after. |         |
|       |          | among them its undo log no longer        | those records in b's open interval,    | It fails on the release 1.1 base, bc and |         |
|       |          | restores its memory, so the votes that   | failed the review (DR-21).             | abc RTL and passes on 2.0 (make bench-   |         |
|       |          | follow fail up to reset_req.             |                                        | release, run 39). make model: lead check |         |
|       |          |                                          |                                        | passes, lead_checkpoint fails with the   |         |
|       |          |                                          |                                        | 1.1 rule (run 38). Trace cases           |         |
|       |          |                                          |                                        | trace_dr18_*.                            |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-19 | low      | Found while the protocol model was       | Release 2.0 (specification, section    | +test=escalation,idle_start: two cores   | run     |
|       |          | extended, by reading the RTL. At a count | 7.2). A core whose closed interval     | idle while the third retires an          |         |
|       |          | close, a core that presented no record   | holds no record of its own votes the   | interval, in three rotations, then a     |         |
|       |          | in the whole interval loads its closed   | start PC of the next core in rotation  | full rollback; it fails on the release   |         |
|       |          | start PC from a stale open start PC. If  | whose interval holds records.          | 1.1 base, bc and abc RTL and passes on   |         |
|       |          | two such cores then vote the start PC of |                                        | 2.0 (run 39). make model: idle check     |         |
|       |          | a full rollback, the stale PC wins.      |                                        | passes, idle_start_pc fails (run 38).    |         |
|       |          |                                          |                                        | The same run also idles each core in     |         |
|       |          |                                          |                                        | turn for an interval on which the other  |         |
|       |          |                                          |                                        | two disagree, and expects the restart at |         |
|       |          |                                          |                                        | the start PC of the next core with       |         |
|       |          |                                          |                                        | records; it fails on an RTL copy that    |         |
|       |          |                                          |                                        | keeps the idle core's stale start PC, at |         |
|       |          |                                          |                                        | both depths (run 49).                    |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-20 | low      | Found in the second review of respin     | Release 2.0 compares every count bit   | +test=closes,lag_four: core b four       | run     |
|       |          | (c). Without respin (a), a majority core | (specification, section 7.1). With     | behind and core a four behind at an I/O  |         |
|       |          | that misses all four cycles of an I/O    | respin (a) the case cannot occur.      | close; it fails on the release 1.1 base  |         |
|       |          | close leaves open counts of zero and     |                                        | and bc RTL and passes on 2.0 (run 39).   |         |
|       |          | four, which the two-bit compare of       |                                        | make model: four check passes,           |         |
|       |          | revision bc takes for equal. Core b then |                                        | two_bit_compare fails (run 38).          |         |
|       |          | drops a record as in the base, and its   |                                        |                                          |         |
|       |          | port takes a register write of its own   |                                        |                                          |         |
|       |          | newest record, which can carry rd 0 or a |                                        |                                          |         |
|       |          | store's rd.                              |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-21 | medium   | Found in the review of release 2.0, by   | The walk of section 7.1: b's records   | The DR-18 runs check b's walk and a      | run     |
|       |          | directed runs (126 lead and lag cases).  | beyond core a's newest, and R when     | unanimous next vote. make model:         |         |
|       |          | With the first 2.0 fix of DR-18, a       | dropped, are undone on b's own port in | lead_open (the first fix) fails with     |         |
|       |          | leading core b kept R and its later      | parallel with the minority's sequence  | "majority core differs from core a after |         |
|       |          | records in its open interval and         | (at most five entries, within the      | a resync" (run 38). Trace case           |         |
|       |          | executed them again. The second          | bounds), and b then takes core a's log | trace_dr18_lead_keeps_open fails. The    |         |
|       |          | executions log different old values, so  | state.                                 | second review of the final RTL worked    |         |
|       |          | b's next signature differed, and with    |                                        | the walk with ready low, aborts and      |         |
|       |          | the strike count at 1 every single fault |                                        | resets (section 1).                      |         |
|       |          | of this kind became a full rollback with |                                        |                                          |         |
|       |          | the escalated-rollback flag set; one     |                                        |                                          |         |
|       |          | more disagreement raised reset_req.      |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-22 | low      | Found in the review of release 2.0. The  | Removed in release 2.0. The restart PC | make model asserts that a vote is        | run     |
|       |          | start-PC vote of a full rollback had a   | is voted from C's start PCs            | pending whenever a full rollback starts, |         |
|       |          | branch for the open interval, taken when | (specification, section 7.2).          | in every check (run 38).                 |         |
|       |          | no vote is pending. A full rollback      |                                        |                                          |         |
|       |          | always follows a vote, and the vote      |                                        |                                          |         |
|       |          | stays pending through every recovery, so |                                        |                                          |         |
|       |          | the branch never ran (0 of all           |                                        |                                          |         |
|       |          | preparation cycles in the review's       |                                        |                                          |         |
|       |          | runs).                                   |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-23 | medium   | Found in the second review of release    | None in the base revision: it is a     | +test=recovery,idle_majority,leading_cor | run     |
|       |          | 2.0, and by the lag check of the         | case of the DR-4 limit, in which a     | e,io_lead counts the device writes of    |         |
|       |          | protocol model. In the base revision a   | device write leaves before the records | each core in two rotations: 2 from core  |         |
|       |          | core b presents an I/O store alone in    | ahead of it are agreed (specification, | b and 1 from the others on the base RTL, |         |
|       |          | cycle 1 after a count close, with its    | sections 7.1 and 7.5; interface,       | 1 from every core with +respin_a         |         |
|       |          | open interval empty, so it causes no     | section 3.3). Respin (a) holds every   | (scripts/bench_respin.sh a); either run  |         |
|       |          | close and its device write leaves. At    | I/O store while a vote is pending, so  | fails naming DR-23 on the other RTL.     |         |
|       |          | the decision b leads core a by that      | no core can present one beyond core    | make model: the lag check allows this    |         |
|       |          | store. Its walk sends nothing for an I/O | a's newest.                            | repeat as a limit (model/README.rst,     |         |
|       |          | store, and after the restart all three   |                                        | section 4.13).                           |         |
|       |          | cores execute it, so core b sends the    |                                        |                                          |         |
|       |          | device write twice and no vote sees it.  |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-24 | high     | Found in the review of the derivative's  | The clusters keep the base's staggered | The own spare check on the derivative's  | run     |
|       |          | plan. About 230 spare clusters on a 120  | lattice, whose pitch is widened toward | routed layout, every logic cell against  |         |
|       |          | um square pitch over 3 mm2 of logic      | 3% only while every point stays within | each of the six types: farthest spare    |         |
|       |          | leave a cell in the middle of a square   | 87.65 um of a cluster centre           | 91.5 um, 3.94% of the standard-cell area |         |
|       |          | 116 to 127 um from its farthest spare    | (specification, section 17.9). The     | (run 50); the floorplan check holds 2.5% |         |
|       |          | type, scaled from the base's 94.9 um at  | logic is spread at density 0.30 and    | to 5%. scripts/logic_area.py records the |         |
|       |          | a 90 um grid; covering 3 mm2 at 90 um    | covers about 2.0 mm2 (section 17.6).   | area that the logic covers in each trial |         |
|       |          | would take about 5% spares.              |                                        | (run 45).                                |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-25 | medium   | Found in the review of the derivative's  | Seven channels, 35 um or more at the   | The floorplan script stops on a channel  | run     |
|       |          | plan. Every macro row has pins on both   | top and bottom and 55 um or more       | that does not fit (FLW-0007, FLW-0009),  |         |
|       |          | long edges, but five gaps were counted   | inside, from the specification's pin   | and the floorplan check's channel,       |         |
|       |          | for six rows, and lane 0's top row in R0 | sides taken from the macro's LEF       | orientation and pin-side rules pass on   |         |
|       |          | put 70 read pins against the north core  | (specification, sections 17.5 and      | run 50 (channels 37.70, 59.46 five times |         |
|       |          | edge, with about 43 tracks in the 10 um  | 17.6).                                 | and 70.72 um). The global route of run   |         |
|       |          | margin. The pin sides were misstated     |                                        | 50 ends with no overflow (make grt-      |         |
|       |          | (addr1[8:7] and all write data on the    |                                        | overflow).                               |         |
|       |          | south edge, clk0 on the west).           |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-26 | medium   | Found in the review of the derivative's  | No change. The command has no figure   | The own spare check on vru512 and its    | run     |
|       |          | plan. The locked limits carry no goal on | for spare share or distance; the       | revision a in the release run.           |         |
|       |          | spare share or spare distance, so a      | project's own spare check measures     |                                          |         |
|       |          | build with a 120 um pitch would pass the | both, was seen to fail on a bad input, |                                          |         |
|       |          | sign-off command.                        | and runs in make signoff for every     |                                          |         |
|       |          |                                          | level.                                 |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-27 | high     | Found in the review of the derivative's  | The floorplan script chooses the six   | The floorplan check failed on run 46's   | run     |
|       |          | plan and then in run 46. A macro's top   | row positions together so that each    | layout (channel 3 is 45.9 um, channel 6  |         |
|       |          | edge must stand 0.8 to 1.5 um above a    | channel keeps its minimum, and grows   | is 8.2 um) and passes on runs 47, 48 and |         |
|       |          | multiple of 6.9 um and its bottom on a   | the core by up to twelve placement     | 50; CI runs it on the derivative's       |         |
|       |          | placement row, and each row was snapped  | rows where none fit (nine were needed: | placement.                               |         |
|       |          | on its own: in run 46 lane 1's write     | die 6.548 mm2, aspect 1.310;           |                                          |         |
|       |          | channel kept 45.9 um and the south       | specification, section 17.6).          |                                          |         |
|       |          | channel 8.2 um.                          |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-28 | medium   | Found in the review of the derivative's  | No change to the lattice: the channels | The own spare check on run 50: 3.94%,    | run     |
|       |          | plan. The staggered lattice covers every | hold 1,331 repair and clock buffers    | farthest spare 91.5 um.                  |         |
|       |          | free placement row wherever the logic    | beside the macro pins (run 46), which  |                                          |         |
|       |          | stands, so holding the logic within 1.8  | need cover. The share is about 4% and  |                                          |         |
|       |          | to 2.0 mm2 does not change the spare     | the floorplan check holds the          |                                          |         |
|       |          | share; at the widest pitch the clusters  | derivative to 2.5% to 5%               |                                          |         |
|       |          | cover more than the free core, and the   | (specification, section 17.9).         |                                          |         |
|       |          | excess comes from the gap fillers and    |                                        |                                          |         |
|       |          | the lattice in the channels and column   |                                        |                                          |         |
|       |          | gaps.                                    |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-29 | medium   | Found in the review of the derivative's  | No change to the RTL. The              | +test=ready at depth 512 predicts each   | run     |
|       |          | plan. The specification's limits at 512  | specification gives both (section      | abort at the sequencer's bound; the      |         |
|       |          | are 1,120 and 540 cycles, but the        | 17.3), and the bench and the reference | bench figures at 512 (558 and 300        |         |
|       |          | sequencer aborts at 2D+48 = 1,072 and    | model take the sequencer's bounds      | cycles, 279 and 150 scaled to 256) meet  |         |
|       |          | D+14 = 526; a model that completes a     | 2D+48 and D+14 at either depth.        | the goals.                               |         |
|       |          | recovery up to 1,120 differs at the      |                                        |                                          |         |
|       |          | ports from the RTL for a resync with     |                                        |                                          |         |
|       |          | ready held low 520 cycles.               |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-30 | medium   | Found in the review of the derivative's  | The specification states it for the    | Static timing of run 50's routed netlist | run     |
|       |          | plan. Row a's read edge faces a channel  | derivative (section 17.6). The read    | and parasitics at ss with the 5% derate: |         |
|       |          | that holds no registers, so the read     | data arrives about 7 ns into the cycle | the worst path from a macro's read data  |         |
|       |          | data of six of the nine macros is        | and has time for the longer route.     | to its register has 2.96 ns of slack.    |         |
|       |          | registered in the strip or a slot, after |                                        |                                          |         |
|       |          | crossing a channel, against              |                                        |                                          |         |
|       |          | specification section 14.                |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-31 | low      | Found in the review of the derivative's  | The outline is derived from the        | The floorplan's report and the die-area  | run     |
|       |          | plan. Its outline text gave 0.30 to 0.34 | measured area by the floorplan script  | goal of the sign-off run (6.548 mm2, run |         |
|       |          | mm2 of cells and taps, which yields a    | (specification, section 17.4).         | 50).                                     |         |
|       |          | die of 6.325 to 6.413 mm2, partly under  |                                        |                                          |         |
|       |          | the goal, while its listed cores imply   |                                        |                                          |         |
|       |          | 0.362 to 0.405 mm2.                      |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-32 | low      | Found in the review of the derivative's  | No change to the script, which the     | The own spare check on every level's     | run     |
|       |          | plan. The gap fillers are placed from a  | base shares unchanged; the measured    | routed layout (91.5 um on run 50).       |         |
|       |          | scan on a 15 um grid, which can pass a   | distance on each routed layout         |                                          |         |
|       |          | hole: in a worked case four samples lie  | decides.                               |                                          |         |
|       |          | within 87.65 um of a centre, while a     |                                        |                                          |         |
|       |          | point between them is 94.41 um away,     |                                        |                                          |         |
|       |          | 104.8 um from a spare.                   |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-33 | low      | Found in the review of the power plan.   | The goal is 108.4 mW in the locked     | The power goal of the sign-off of vru512 | part    |
|       |          | The derivative's goal of 108.5 mW lay    | limits of the derivative and its       | (101.32 mW, run 67) and of its revision  |         |
|       |          | above 85% of 127.608 mW (108.47 mW), so  | revision a. The base's 96.7 mW is 85%  | a.                                       |         |
|       |          | it did not ask for a 15% recovery.       | of 113.789 mW rounded down.            |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-34 | high     | Found in the review of the power plan. A | The first read comes in cycle 6 of the | The bench at both depths, whose          | run     |
|       |          | recovery that reads the head entry on    | vote, two edges after the last write   | recoveries run under full-rate           |         |
|       |          | port 1 at the edge at which the last     | at the end of cycle 4 (specification,  | retirement with the assertion compiled   |         |
|       |          | retirement writes it on port 0 gets the  | section 18.4). An assertion in the log | in (make bench; run 69). make log-       |         |
|       |          | old or the new word once clk1 is gated   | wrapper fails on a write and a read of | collision-bad shows the assertion        |         |
|       |          | and clk0 is not, so a recovery under     | one entry at one edge.                 | firing, and CI runs it. Sign-off setup   |         |
|       |          | full-rate traffic could restore a wrong  |                                        | and hold on the macro read paths pass at |         |
|       |          | value.                                   |                                        | both depths (run 67).                    |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-35 | medium   | Found in the review of the power plan. A | The gate passes one edge after each    | +test=recovery, +test=ready and          | run     |
|       |          | gate that passes only read edges stops   | read burst and every edge while the    | +test=restart, which resume full-rate    |         |
|       |          | the port with csb1 active on the entry   | core domain is in reset, with csb1     | retirement after resyncs and rollbacks,  |         |
|       |          | that a restart or the minority copy      | inactive (specification, sections 18.3 | at both depths; the four-state reset     |         |
|       |          | writes next, and after reset the port    | and 18.5).                             | check with the gated read ports (make    |         |
|       |          | has sampled nothing.                     |                                        | xprop) at both depths.                   |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-36 | medium   | Found in the review of the power plan.   | The clock tree and sizing were tried   | The power report by group and register   | run     |
|       |          | Read-port gating saves 12.95 mW in the   | on the 3.0 layouts first (runs 54 to   | of the 3.0 layouts (runs/power_3_0.rst)  |         |
|       |          | base and 18.64 mW in the derivative,     | 56). The read data registers are gated | and of each measure                      |         |
|       |          | which leaves 100.85 mW against 96.7 mW   | with the port, and the registers that  | (runs/power_4_0.rst): 95.79 mW in the    |         |
|       |          | and 108.97 mW against 108.4 mW before    | idle in the workload by run 53's       | base and 101.32 mW in the derivative     |         |
|       |          | the gates' own power.                    | report are gated too (specification,   | (run 67).                                |         |
|       |          |                                          | section 18.5).                         |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-37 | low      | Found in the review of the power plan.   | The sizing trials kept the drivers of  | Sign-off slew, capacitance and hold of   | run     |
|       |          | The macros' address and mask pins carry  | every macro address and mask pin at    | both levels with the macro pins treated  |         |
|       |          | a 0.04 ns transition limit, and their    | their size (179 in the base). Sizing   | as in release 3.0 (run 67).              |         |
|       |          | drivers have several ns of setup slack,  | gave nothing and no sizing pass stays  |                                          |         |
|       |          | so downsizing on slack picks them first. | in the flow (runs 55, 56 and 58).      |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-38 | medium   | Found in the review of the changed       | One rule, with the flops of each gated | The power of the new layouts by group    | run     |
|       |          | specification. The expected savings were | group: 17.37 mW expected in the base   | and register (runs/power_4_0.rst): the   |         |
|       |          | added on two rules, the base's without   | against its 17.07 mW, with the clock   | base's flops fell by 4.80 mW and its     |         |
|       |          | the idle registers and the derivative's  | tree's 0.61 mW (run 54) as its margin  | macros by 12.93 mW (run 67).             |         |
|       |          | with them, and the 1,900 idle flops      | (specification, section 18.2).         |                                          |         |
|       |          | seemed to count the read data registers  |                                        |                                          |         |
|       |          | twice.                                   |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-39 | medium   | Found in the review of the changed       | Every gated register with a reset      | +test=resets (rst_n alone in mid-traffic | run     |
|       |          | specification. The enables of the gated  | value takes it asynchronously from     | and mid-recovery, with an access in the  |         |
|       |          | registers left out reset, so a counter   | rst_n, as each of them did before the  | first cycle after it) and the four-state |         |
|       |          | or pointer cleared at a clock edge would | gates (specification, section 18.5).   | reset check, at both depths.             |         |
|       |          | keep its value through a reset that      |                                        |                                          |         |
|       |          | passes no edge.                          |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-40 | medium   | Found in the review of the changed       | The sequencer's gates are enabled in   | +test=ready at both depths: aborts at    | run     |
|       |          | specification. A sequencer gate enabled  | the decision cycle and in every cycle  | the bound with ready held low, into a    |         |
|       |          | only while a recovery runs passes no     | in which the sequencer is not idle,    | full rollback and into the reset         |         |
|       |          | edge at an abort that raises the reset   | the abort cycle included, so the edge  | request, with ready raised again before  |         |
|       |          | request, so a restore port would keep    | that leaves the ports idle passes. The | the reset.                               |         |
|       |          | presenting a held command.               | restart wait and the stall flags stay  |                                          |         |
|       |          |                                          | on the free clock (specification,      |                                          |         |
|       |          |                                          | section 18.5).                         |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-41 | low      | Found in the review of the changed       | No change to the RTL. The abort clears | The assertion of DR-34 in every bench    | part    |
|       |          | specification. A minority copy still in  | the read tags at the edge that ends    | run. The held bench has no directed      |         |
|       |          | flight when a resync is aborted during   | the abort cycle, so no copy is written | abort during a redo, so this case rests  |         |
|       |          | its redo could be written at the edge of | after it, and the rollback that        | on the argument of section 18.4.         |         |
|       |          | the following rollback's first read of   | follows reads first three edges later  |                                          |         |
|       |          | the same entry.                          | (specification, section 18.4).         |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-42 | high     | Found after release 4.0. A minority      | The newest agreed record, just below   | +test=alone_jump and +test=alone_reset   | run     |
|       |          | resync whose reference majority had no   | the checkpoint, is dropped and         | at both depths and with respin (a), both |         |
|       |          | entry since the checkpoint restarted all | executed again when its successor is   | failing on the RTL before the fix. Trace |         |
|       |          | three cores at that core's newest PC +   | not known to be PC + 4. Every recovery | cases of both. The lag and idle checks   |         |
|       |          | 4: after a taken jump ending a unanimous | that restarts elsewhere leaves its     | of make model, and the broken copies     |         |
|       |          | interval (0x0081011C, target 0x00810130) | restart point in the newest-record     | no_entry_reset_pc and no_entry_jump.     |         |
|       |          | at 0x00810120, and after rst_n at        | registers. After rst_n the restart     |                                          |         |
|       |          | address 4. Every later vote was          | point is the one at the reset PC       |                                          |         |
|       |          | unanimous.                               | (DR-48, specification, sections 3, 6,  |                                          |         |
|       |          |                                          | 7.1 and 7.5).                          |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-43 | high     | Found in the review of the change. The   | Only a dropped R below the checkpoint  | +test=alone_abort at both depths and     | run     |
|       |          | text restarted the full rollback after   | moves that restart. After a kept one   | with respin (a): a kept addi and a kept  |         |
|       |          | an aborted resync at R's PC also for a   | the rollback restarts after R, at R's  | store, ready held on each port in turn.  |         |
|       |          | kept R below the checkpoint, which       | PC + 4 (specification, sections 7.2    | It fails when the RTL restarts at R for  |         |
|       |          | executes R again: a kept addi x5,x5,1    | and 7.4, DR-46).                       | a kept R.                                |         |
|       |          | ran twice and x5 ended one high on all   |                                        |                                          |         |
|       |          | three cores.                             |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-44 | high     | Found in the review of the change. After | In that rollback's register vote, R's  | +test=alone_abort at both depths and     | run     |
|       |          | the abort of a resync that dropped R =   | register takes R's old value from core | with respin (a): a dropped call with     |         |
|       |          | jalr ra,4(ra) below the checkpoint, with | a's newest-record registers on all     | core b one or two records ahead, ready   |         |
|       |          | core b leading by a call that wrote ra,  | three ports and shadows, and the       | held on the minority's port, on b's or   |         |
|       |          | the rollback's walk and an unfinished    | rollback restarts at R (specification, | on both. It fails without the override   |         |
|       |          | register copy left ra at R's new value   | section 7.4).                          | and with the rollback at the start PCs.  |         |
|       |          | in two shadows, so the register vote     |                                        | The abort check of make model and its    |         |
|       |          | gave it to all three cores and R jumped  |                                        | broken copy abort_lead.                  |         |
|       |          | to the wrong target.                     |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-45 | low      | Found in the review of the change. The   | All three cores take the restart       | Text only. The flag that the vote read   | run     |
|       |          | text let a lagging core b keep its       | point, the vote reads the flag in      | was removed with DR-48.                  |         |
|       |          | newest-record registers when R was       | cycle 3, the redo loses one entry only |                                          |         |
|       |          | dropped, gave no cycle in which the vote | for a dropped R in the log, and        |                                          |         |
|       |          | reads core a's flag, counted a redo of   | reset_req rises in cycle 4             |                                          |         |
|       |          | one entry less than none, and named no   | (specification, sections 2.3, 3, 7.1   |                                          |         |
|       |          | reset request in cycle 4 of the          | and 7.4).                              |                                          |         |
|       |          | pipeline.                                |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-46 | high     | Found after release 4.0. The three cores | An idle core (no entry since the       | Bench part abort_kept of the recovery    | run     |
|       |          | agreed an interval of 16 that ended with | checkpoint) whose newest record is     | run, at both depths and with respin (a), |         |
|       |          | a kept register record R at P. Cores 1   | sequential votes its PC + 4 as its     | expecting a set-PC of P + 4 on all three |         |
|       |          | and 2 then presented nothing while core  | start PC, so two idle cores outvote    | ports; it fails on the RTL before the    |         |
|       |          | 0 ran an interval alone, with an upset   | the third core's records. Two idle     | fix. make model (lag and abort models):  |         |
|       |          | high bit in the PC of its first record.  | cores hold a sequential newest record, | no full rollback with two idle cores     |         |
|       |          | Its resync (m = 0, R kept below the      | a kept R or a restart point, except    | restarts at a PC that only the third     |         |
|       |          | checkpoint, restart at P + 4) was        | after the abort of a resync that       | core's records give, with the broken     |         |
|       |          | aborted at its bound with ready low on   | dropped R, whose rollback restarts at  | copy abort_rotation.                     |         |
|       |          | port 0. Both idle cores voted core 0's   | R (specification, sections 7.2 and     |                                          |         |
|       |          | start PC of C in rotation, so the full   | 7.4).                                  |                                          |         |
|       |          | rollback restarted all three cores at    |                                        |                                          |         |
|       |          | the upset PC.                            |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-47 | high     | Found after release 4.0. A fault in a    | As for DR-46. Both idle cores stand    | Bench parts strike_alone and idle_jump   | run     |
|       |          | result of core 0 in an interval of 19    | after R, whose successor is at PC + 4, | (a jump-and-link as the agreed newest    |         |
|       |          | gave a minority resync with R kept, and  | so the rollback restarts at R's PC + 4 | record) of the recovery run, at both     |         |
|       |          | the strike count stayed at 1. Cores 1    | (specification, section 7.2).          | depths and with respin (a); both fail on |         |
|       |          | and 2 then presented nothing while core  |                                        | the RTL before the fix. make model (lag  |         |
|       |          | 0 ran the next interval alone, with an   |                                        | model), with the broken copy             |         |
|       |          | upset bit in the PC of its first record. |                                        | idle_rotation.                           |         |
|       |          | That vote was the second strike, and the |                                        |                                          |         |
|       |          | full rollback restarted all three cores  |                                        |                                          |         |
|       |          | at the upset PC, core 0's start PC of C, |                                        |                                          |         |
|       |          | instead of R's PC + 4.                   |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-48 | medium   | Found after release 4.0. After rst_n     | The parameter RESET_PC holds the       | Bench part alone_reset of the recovery   | run     |
|       |          | core 1 alone retired an interval of 19   | cores' reset PC, 0x0000_1000, fixed at | run, at both depths and with respin (a), |         |
|       |          | records from the cores' reset PC while   | hardening. rst_n loads it as the       | expecting a minority resync of core 1    |         |
|       |          | cores 0 and 2 presented nothing. With no | restart point into every core's        | and a set-PC of 0x00001000 on all three  |         |
|       |          | restart point on core a before its first | newest-record registers, so a two-to-  | ports; it fails on the RTL before the    |         |
|       |          | record, the vote asserted reset_req with | one vote at a strike count of 0 always | fix. make model (lag model): the resync  |         |
|       |          | STRIKES at 1 and started no recovery,    | starts a minority resync, here         | at the reset PC, and no reset request    |         |
|       |          | where the requirements ask for a         | restarting every core at the reset PC, | before a third strike, with the broken   |         |
|       |          | minority resync.                         | and reset_req follows only a third     | copy no_entry_reset_request.             |         |
|       |          |                                          | strike (specification, sections 3, 6   |                                          |         |
|       |          |                                          | and 7.1; integration notes, section    |                                          |         |
|       |          |                                          | 2).                                    |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-49 | high     | Found in the review of the change. L =   | A core whose C is empty and whose O    | Bench part open_start of the recovery    | run     |
|       |          | 16, strike count 1 after a resync. The   | holds records votes its start PC of O, | run, at both depths and with respin (a), |         |
|       |          | last agreed record R was a store at      | taken from its first record since the  | expecting a set-PC of R's PC + 4 on all  |         |
|       |          | 0x2000 that ended an interval, and cores | checkpoint. A core is idle only when C | three ports; it fails on the RTL before  |         |
|       |          | 0 and 1 spent the new interval in a      | and O are both empty (specification,   | the fix. Bench part idle_vote covers an  |         |
|       |          | divide at 0x2004. Core 2 took a PC upset | sections 7.2 and 7.4).                 | idle core's vote against a PC upset on   |         |
|       |          | and retired 16 records from 0x6004,      |                                        | the next core in rotation. Trace case    |         |
|       |          | which closed the interval, and cores 0   |                                        | trace_open_start_pc, with its rotation   |         |
|       |          | and 1 retired the divide into O in cycle |                                        | transcript rejected.                     |         |
|       |          | 2 of the vote. With C empty and O not,   |                                        |                                          |         |
|       |          | both voted core 2's start PC in          |                                        |                                          |         |
|       |          | rotation, so the full rollback of the    |                                        |                                          |         |
|       |          | second strike restarted all three cores  |                                        |                                          |         |
|       |          | at 0x6004. The abort of a resync that    |                                        |                                          |         |
|       |          | kept R while core b leads gives the      |                                        |                                          |         |
|       |          | same.                                    |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-50 | medium   | Found in the review of the change.       | rst_n must reset the three cores with  | Text only.                               | run     |
|       |          | Nothing required rst_n to reset the      | the unit, so that they start at        |                                          |         |
|       |          | three cores with the unit. Cores that    | RESET_PC with registers 1 to 31 at     |                                          |         |
|       |          | kept their state through rst_n would     | zero (integration notes, section 2;    |                                          |         |
|       |          | take shadow registers of zero in a later | interface description, section 5).     |                                          |         |
|       |          | recovery and restart at RESET_PC in      |                                        |                                          |         |
|       |          | mid-program.                             |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-51 | medium   | Found in the review of the change. An    | Only a failed vote is a strike, and    | Bench part abort_second_vote, at both    | run     |
|       |          | aborted recovery counted as a strike.    | the strike count is the number of      | depths and with respin (a): after an     |         |
|       |          | After a first-strike minority resync     | failed votes since the last agreement. | aborted first-strike resync and its full |         |
|       |          | that was aborted and its full rollback,  | An aborted minority resync is followed | rollback, a second failed vote must      |         |
|       |          | the strike count was 2, so the next      | by a full rollback, and an aborted     | start a full rollback with no reset      |         |
|       |          | disagreement, only the second, raised    | full rollback raises reset_req, both   | request. make model, with the broken     |         |
|       |          | reset_req where requirement 1 asks for a | with the strike count unchanged        | copy abort_strike, which counts an abort |         |
|       |          | full rollback.                           | (specification, sections 6 and 7.4;    | as a strike.                             |         |
|       |          |                                          | interface description, section 4.8).   |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-52 | low      | Found in the review of the change. An    | No change now. The proposed fix starts | None. The bench has no directed abort    | open    |
|       |          | abort during the redo of a resync with   | the minority's walk at the greater of  | during a redo (DR-41).                   |         |
|       |          | n_a > n_m leaves core a's new words at   | its newest entry and the highest index |                                          |         |
|       |          | log indices above the minority's newest  | that the redo wrote (specification,    |                                          |         |
|       |          | entry in the minority's memory, because  | section 7.5).                          |                                          |         |
|       |          | the full rollback walks the minority     |                                        |                                          |         |
|       |          | only from its newest entry at the        |                                        |                                          |         |
|       |          | decision. A later read of such a word    |                                        |                                          |         |
|       |          | disagrees, so it is never silent.        |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-53 | low      | Found in the review of the change. A PC  | No change now. The record lies in the  | None.                                    | open    |
|       |          | upset in an R that lies in core a's open | open interval, which no vote has       |                                          |         |
|       |          | interval (accepted in cycles 1 to 3)     | covered (specification, section 7.5).  |                                          |         |
|       |          | restarts all three cores after the upset |                                        |                                          |         |
|       |          | PC, where no vote can see it.            |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-54 | high     | Found by the protocol model's check of   | An idle core whose newest record is    | make model (abort model), with the       | run     |
|       |          | the change. An interval that ended on a  | not sequential takes the start PC of O | broken copy idle_jump_rotation. Bench    |         |
|       |          | jump was voted unanimous. Core 0 then    | of a core whose C is empty and whose O | part idle_vote of the recovery run, at   |         |
|       |          | ran an interval alone with an upset PC   | holds records before it takes a start  | both depths and with respin (a).         |         |
|       |          | in its first record, core 1 retired its  | PC of C in rotation (specification,    |                                          |         |
|       |          | first record into O during the vote, and | section 7.2).                          |                                          |         |
|       |          | core 2 stayed idle with the jump as its  |                                        |                                          |         |
|       |          | newest record. After the resync was      |                                        |                                          |         |
|       |          | aborted on its bound, core 2 voted core  |                                        |                                          |         |
|       |          | 0's start PC of C in rotation, so the    |                                        |                                          |         |
|       |          | full rollback restarted every core at    |                                        |                                          |         |
|       |          | core 0's PC.                             |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
