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

2 Findings
==========

The following table lists the findings. D is the log depth. A run named
+test=NAME is a run of the testbench, as listed in tb/plusargs.txt, and make
model runs the model checks (model/README.rst). The state is "run" when the
covering runs and steps have been run, "part" when some of them have, and
"planned" otherwise. The results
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
|       |          |                                          | respin (a) removes this.               | of respin (a).                           |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-5  | high     | A timeout of 1,024 cycles of ready held  | Each recovery is timed from its        | +test=ready holds ready low, and pulses  | run     |
|       |          | low did not bound the sequences. A core  | decision, and one that passes its      | it once every 200 cycles, during a       |         |
|       |          | that toggled ready kept all cores        | bound is aborted, counts as a strike   | minority resync and during a full        |         |
|       |          | stalled for about 133,000 cycles, and    | and escalates.                         | rollback. make model checks that no      |         |
|       |          | the 560 and 270 cycle bounds held under  |                                        | recovery runs past its bound and that    |         |
|       |          | no condition.                            |                                        | none reaches it with ready high.         |         |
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
| DR-9  | medium   | A clear-on-read flag cleared by the      | The flag clears only on the completion | +test=resets asserts presetn in the      | part    |
|       |          | core-side read strobe was lost when      | indication from the pclk side, which   | access phase of a read, and at each step |         |
|       |          | presetn cut the read short before        | the base handshake already carries.    | of the handshake, in the base revision.  |         |
|       |          | apb_pready.                              |                                        | The respin bench, which asserts presetn  |         |
|       |          |                                          |                                        | during a STATUS read and expects the     |         |
|       |          |                                          |                                        | flag kept until a completed read, is     |         |
|       |          |                                          |                                        | planned.                                 |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
