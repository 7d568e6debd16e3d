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
and each is covered by a testbench run, a model check or a flow step.

2 Findings
==========

The following table lists the findings. D is the log depth. A run named
+test=NAME is a run of the testbench, and the state says whether the covering
run or step has passed yet.

+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| ID    | Severity | Failing case                             | Fix                                    | Covered by                               | State   |
+=======+==========+==========================================+========================================+==========================================+=========+
| DR-1  | high     | With a two-stage CRC the signatures were | The close marker travels through both  | +test=closes corrupts the last record in | planned |
|       |          | compared one cycle after the close,      | CRC stages with the last record. The   | one core at a count close and at an I/O  |         |
|       |          | before the last record of the interval   | compare runs in cycle 3 and the        | close and expects a 2-of-3 vote. The     |         |
|       |          | was folded in. A corrupted last record,  | decision is visible in cycle 4.        | vote latency figure of +test=workload is |         |
|       |          | at a count close or an I/O close, voted  |                                        | held to 5.                               |         |
|       |          | unanimous and the checkpoint moved past  |                                        |                                          |         |
|       |          | it.                                      |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-2  | high     | A minority resync restarted only the     | Every recovery ends with set PC on all | +test=upsets puts single upsets in every | planned |
|       |          | minority core. The majority retired at   | three ports in the same cycle, and the | field and core, with bench cores of      |         |
|       |          | once and the flushed minority some       | stalls fall together once all three    | different restart latency, and expects   |         |
|       |          | cycles later, so the next vote failed    | cores present a valid record.          | one minority resync, a unanimous next    |         |
|       |          | and every single upset escalated to a    |                                        | vote and no full rollback each time.     |         |
|       |          | full rollback.                           |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-3  | high     | An I/O store one to four cycles after a  | A retirement that would close an       | +test=closes places an I/O store at each | planned |
|       |          | close, three I/O stores back to back, or | interval during a pending vote or a    | of the four cycles after a count close,  |         |
|       |          | an interval length of 5 or less opened a | recovery is stalled. INTERVAL is       | sends three back to back, and writes 0   |         |
|       |          | third interval while a vote was pending. | clamped to 16 to D/2, the count close  | and values below the count in mid-       |         |
|       |          | A length written below the current count | compares at or above the length, and a | interval. make model checks the close    |         |
|       |          | never closed with an exact-match         | new length applies from the next       | and vote rules.                          |         |
|       |          | compare.                                 | interval.                              |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-4  | high     | An I/O store that opened an interval     | An interval opened by an I/O store     | +test=device escalates to a full         | planned |
|       |          | became the restart PC of a later full    | keeps the store's PC + 4 as its start  | rollback whose oldest interval opens     |         |
|       |          | rollback, so the device write was        | PC. An I/O store that opened the newer | with an I/O store and expects the device |         |
|       |          | repeated.                                | interval still runs again after a      | to see that store once.                  |         |
|       |          |                                          | rollback to the older one, which       |                                          |         |
|       |          |                                          | respin (a) removes.                    |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-5  | high     | A timeout of 1,024 cycles of ready held  | Each recovery is timed from its        | +test=ready holds ready low, and pulses  | planned |
|       |          | low did not bound the sequences. A core  | decision, and one that reaches its     | it once every 200 cycles, during a       |         |
|       |          | that toggled ready kept all cores        | bound is aborted, counts as a strike   | minority resync and during a full        |         |
|       |          | stalled for about 133,000 cycles, and    | and escalates.                         | rollback.                                |         |
|       |          | the 560 and 270 cycle bounds held under  |                                        |                                          |         |
|       |          | no condition.                            |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-6  | medium   | The resync took its restart PC from a    | The restart follows the majority's     | +test=valid keeps valid low on the       | planned |
|       |          | record held stalled by the majority. No  | last logged record, which is undone    | majority cores through the resync and    |         |
|       |          | such record exists while the majority is | and executed again unless it is a      | expects it within the bound with the     |         |
|       |          | in a long divide or in wfi, and the wait | store (restart at its PC + 4).         | cores equal afterwards.                  |         |
|       |          | ran past 560 cycles.                     |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-7  | high     | A strip of 280 um and three macros of    | The width follows from the measured    | The floorplan step (flow/floorplan.tcl)  | planned |
|       |          | 479.78 um with two 60 um gaps need 1,839 | area. The macros stay unrotated with   | stops on a macro row that does not fit.  |         |
|       |          | um, more than the core width of 1,836 um | gaps of 40 to 60 um and the strip      | The first placed run shows legal macros  |         |
|       |          | at 46% and 1.3:1, and far more at a      | takes the rest (220 to 280 um). A      | and tap rows, and the placement check in |         |
|       |          | depth of 512.                            | depth of 512 needs a new floorplan.    | CI holds the strip, gaps and             |         |
|       |          |                                          |                                        | orientations.                            |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-8  | high     | Spare clusters on a 140 um grid leave a  | Clusters stand on a grid of about 90   | The spare-distance script measures every | planned |
|       |          | cell at the centre of a square 99 um     | um over every region with logic,       | logic cell of the routed database        |         |
|       |          | from the cluster origin and up to about  | denser beside the stall control and    | against each of the six types.           |         |
|       |          | 108 um from its farthest spare type,     | the APB registers.                     |                                          |         |
|       |          | against the 100 um rule.                 |                                        |                                          |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+
| DR-9  | medium   | A clear-on-read flag cleared by the      | The flag clears only on the completion | +test=resets asserts presetn in the      | planned |
|       |          | core-side read strobe was lost when      | indication from the pclk side, which   | access phase of a read in the base       |         |
|       |          | presetn cut the read short before        | the base handshake already carries.    | revision. The respin bench asserts       |         |
|       |          | apb_pready.                              |                                        | presetn during a STATUS read, then       |         |
|       |          |                                          |                                        | expects a read that still shows the flag |         |
|       |          |                                          |                                        | and a completed read that clears it.     |         |
+-------+----------+------------------------------------------+----------------------------------------+------------------------------------------+---------+

