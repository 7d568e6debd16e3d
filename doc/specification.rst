=====================================
Voter and Resync Unit: Specification
=====================================

1 Design
========

The voter and resync unit (VRU) sits beside three lockstepped RV32IM cores
of a radiation-tolerant microcontroller. It accepts one retire record from
each core in every cycle, folds each record into that core's running CRC-32C
signature, and writes every retirement into that core's undo log. At the end
of each interval the three signatures are voted 2-of-3. When one core
disagrees, the unit restores it from the other two. When disagreement
repeats, it rolls all three cores back to the last agreed checkpoint, and on
the third strike it requests a reset.

Two checkpoints are kept so that one agreed copy of the state always
exists, as in *The Embedded Reliable Processing System (TERPS): A Robust
Architecture that Achieves Forward Progress in Near-Continuous
Electromagnetic Interference*, section 3.1. Repeated disagreement before
the next agreement escalates, as in *A Low-Cost SEE Mitigation Solution for
Soft-Processors Embedded in Systems On Programmable Chips*, section 4.1.

The unit is one flat hardened block, ``vru``, in sky130hd with nine SRAM
macros. It is flat because the stall path crosses all three core lanes in
one cycle, and a partition edge on that path would cost a port budget on
each side. The ports and registers are specified in the interface description.

The following table lists the parameters and fixed names of the block.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Top module                     ``vru``
Log depth ``LOG_DEPTH`` (D)    256 entries per core (128 to 512 allowed)
Derivative                     ``vru512``, the same design with D = 512
                               (section 17)
Default interval length        D/2 = 128 retirements
Cores' reset PC ``RESET_PC``   0x0000_1000 in this stepping, fixed at
                               hardening (section 3)
Core clock ``clk``             75 MHz (13.333 ns)
APB clock ``pclk``             25 MHz (40 ns), asynchronous to ``clk``
Scan shift clock               20 MHz (50 ns) on both clock pins
Resets                         ``rst_n`` (core domain), ``presetn`` (APB
                               domain), both active low
Size after synthesis           24,812 standard cells and nine SRAM
                               macros at D = 256 (release 2.0, run 43)
Size placed and routed         32,129 logic cells and 1,582 spare cells
                               with their ties, without taps and fill
                               (run 43, section 1.1)
=============================  ==========================================

The RTL is partitioned into the units below, listed with a first estimate
of synthesized cells before scan, clock tree, repair and spares.

=========================  =========  =====================================================  ============
Unit                       Instances  Function                                               Cells
=========================  =========  =====================================================  ============
``vru_stall_control``      1          interval close, count flags and two stall gates        150
``vru_signature``          3          two-stage parallel CRC-32C over the 170-bit record     1,700 each
``vru_resync_sequencer``   1          undo, redo, register copy, restore outputs             1,300
``vru_voter``              1          interval close, 2-of-3 compare, strike count           600
``vru_undo_log``           3          three SRAM wrappers, pointers, interval start PCs      500 each
``vru_shadow_regfile``     3          31 x 32 gated flops and read mux                       2,200 each
``vru_retire_port``        3          input register, type decode, store word merge          250 each
``vru_apb_regs``           1          APB3 slave, clock crossing, registers and counters     1,500
=========================  =========  =====================================================  ============

The sum is about 17,000 cells. SRAMs, clock gates and synchronizers stand
behind the wrappers ``vru_log_sram``, ``vru_clock_gate``, ``vru_sync`` and
``vru_reset_sync``. The outline is computed from the measured area of the
synthesized block (sections 11 and 12).

1.1 Size against the plan
-------------------------

The requirements estimated about 32,000 cells before any RTL existed. Trial
synthesis chose D = 256 (section 11), and the corrected plan is the measured
size below, from the routed layout of run 24. Taps (36,034) and fill and
decap cells are not counted. The function is the one specified here, neither
padded nor cut to meet the estimate.

==============================================  ==========  =================
Stage                                           Cells       Running total
==============================================  ==========  =================
synthesized standard cells                      24,172      24,172
placed logic: flow buffers and tie cells under  +457        24,629
the synthesis names, less removed inverters
clock tree buffers and inverters                +752        25,381
repair buffers (slew, capacitance, timing,      +6,075      31,456
hold, ports and the scan enable tree)
antenna diodes                                  +184        31,640
spare cells (226 clusters of six, with ties)    +1,582      33,222
==============================================  ==========  =================

The placed and routed block therefore holds about 31,600 cells besides its
spares, within 1.2% of the estimate, although synthesis gives only 24,172:
the repair buffers alone add a quarter to the synthesized count. The nine
SRAM macros come on top of every figure. Release 2.0 synthesizes to 24,812
cells, and its final layout holds 32,129 logic cells counted as the spare
check counts them (31,456 in release 1.1), with the same 226 spare clusters
(run 43).

2 Retirement and pipeline
=========================

2.1 Acceptance
--------------

A record is accepted in a cycle in which ``retK_valid`` is high and
``retK_stall`` is low, at the rising edge of ``clk`` that ends the cycle.
The three stall outputs are always equal. A record presented while stall is
high is not accepted and is not recorded. The unit sustains one accepted
record per core per cycle for as long as no interval close is held
(section 8).

2.2 Record type
---------------

Each accepted record is given a type, decided in the priority order of the
following table. ``io`` marks a device write, so a record with ``io`` = 1 is
an I/O store whatever its ``st_mask``, and a core presents a device load
with ``io`` = 0 as an ordinary record.

====  ===========  ==================================================
Type  Name         Condition
====  ===========  ==================================================
3     I/O store    ``io`` = 1
2     store        ``io`` = 0 and ``st_mask`` /= 0
1     register     ``io`` = 0, ``st_mask`` = 0 and ``rd`` /= 0
0     none         any other record (branches, writes to x0)
====  ===========  ==================================================

Every accepted record takes one log entry and counts toward the interval
length, whatever its type. An I/O store with a zero mask is logged with its
new word equal to its old word.

2.3 Pipeline
------------

The following table gives the pipeline, counted from the cycle in which a
record is accepted. The close of an interval is decided in cycle 0 and a
close marker travels with the record through the CRC stages, so the
signatures are compared only after the interval's last record has been
folded in.

=====  =================================================================
Cycle  Action
=====  =================================================================
0      Record presented and accepted. Stall and the close are decided
       from the valid and I/O inputs and registered flags.
1      Record registered at the pins. Log entry written on port 0 at the
       head. Shadow register written for type 1. CRC stage 1 registers
       the record term with the close marker. Counts updated.
2      CRC stage 2 folds the record term into the running CRC. At a
       close each lane registers its signature.
3      The three signatures are compared and the outcome is registered
       at the end of the cycle.
4      The decision is visible. The vote-pending flag falls after a
       unanimous vote, and a retirement held by a close stall can be
       accepted. After any other vote the recovery flag is set, or
       ``reset_req`` rises, and every core is stalled from this cycle.
=====  =================================================================

The vote latency is the cycle in which a close-stalled record is accepted
minus the cycle of the last retirement of the closed interval, or of the I/O
store after an I/O close. Its design value is 4 cycles against a limit of
5. The vote-pending flag is high in
cycles 1 to 3.

3 Undo log and shadow registers
===============================

Each core has one log of D entries held in three macros at the same index.
The following table gives the three words of an entry. The byte mask ``BM``
widens each bit of ``st_mask`` to 8 bits, with bit 0 covering bits [7:0].

=========================  ======================================================================
Word                       Contents
=========================  ======================================================================
A (address and type)       [31:30] type. [29:0] ``st_addr[31:2]`` for types 2 and 3,
                           ``{25'b0, rd}`` for type 1, zero for type 0.
O (old value)              ``old`` for types 1 to 3, zero for type 0.
N (new value)              ``result`` for type 1. ``(old & ~BM) | (st_data & BM)`` for types 2
                           and 3. Zero for type 0.
=========================  ======================================================================

The log holds the entries since the last agreed checkpoint. These are at
most two intervals, the closed interval C whose vote is pending and the
open interval O. Each interval holds at most its length L, and L is at most
D/2, so the log never holds more than D entries and never overflows.

Each core also has a shadow register file of registers 1 to 31, 32 bits
each, reset to zero by ``rst_n``. A type 1 record writes its result to
``shadow[rd]`` in cycle 1. Register 0 does not exist and reads zero.

For each core the unit keeps the PC, type, ``rd`` and old value of its
newest logged record in registers, with a flag that tells whether its
successor is at PC + 4 (section 7.1), so that a recovery can choose its
restart point without reading the log. After ``rst_n``, after every full
rollback and after a minority resync that drops R, the registers of all
three cores hold the restart point instead, as a record of type 0 at the
restart PC - 4 whose successor is at PC + 4. The restart point of ``rst_n``
is the cores' reset PC, ``RESET_PC``. After a minority resync that keeps R,
cores a and m hold R, and so does core b unless it lagged core a, in which
case it keeps its own older newest record (section 7.1). A core's next
record replaces what the registers hold when the record is registered
(cycle 1).

``RESET_PC`` is a parameter of the block, 0x0000_1000 in this stepping. It is
fixed when the block is hardened and must equal the reset PC of the three
cores (integration notes, section 2).

4 Signature
===========

The signature is a CRC-32C over each record. The record vector R has 170
bits and is formed with the most significant bit first as follows. Fields
are taken as presented, whatever the type.

``R = {pc[31:0], result[31:0], rd[4:0], st_addr[31:0], st_data[31:0], st_mask[3:0], old[31:0], io}``

Bit 169 is ``pc[31]`` and bit 0 is ``io``. The CRC is defined exactly as
follows.

* Polynomial 0x1EDC6F41 (Castagnoli), not reflected.
* Bits are fed most significant first, R[169] down to R[0], one record
  after the other in acceptance order.
* One bit step is ``fb = crc[31] ^ bit`` followed by
  ``crc = {crc[30:0], 1'b0} ^ (fb ? 32'h1EDC6F41 : 32'h0)``.
* The initial value at the start of every interval is 0xFFFFFFFF, and no
  final XOR is applied.

The signature of an interval is the CRC over its records. Only the order
within one core matters. This is not the reflected form used by storage
protocols, so the usual check value does not apply. The following table
gives check values of the definition above, each from the initial value.

==========  ======================================================================
Signature   Input
==========  ======================================================================
0xC53AF971  one record, every field zero
0x16DDF244  one record, ``pc`` = 0x100, ``result`` = 5, ``rd`` = 1, other fields zero
0x772A8158  the record above, then a record with ``pc`` = 0x104, ``st_addr`` =
            0x80000010, ``st_data`` = 0x0000AB00, ``st_mask`` = 0x2, ``old`` =
            0x11223344 and other fields zero
==========  ======================================================================

The update is parallel and has two stages, ``crc' = A·crc ^ B·R``. Stage 1
registers the record term B·R in cycle 1, and stage 2 folds it into the
running CRC in cycle 2. Each output bit of B·R depends on 61 to 93 record
bits (86 on average), which takes seven levels of XOR2. Stage 2 has at most
23 CRC bits and the stage 1 bit, or five levels.

5 Intervals and checkpoints
===========================

5.1 Close rules
---------------

A checkpoint is the boundary between two intervals. Each core counts the
records accepted into its open interval. The interval length L follows the
INTERVAL register while the open interval is empty on all three cores, and is
frozen when its first record is accepted. An interval opened by an I/O close
also takes the length held when its first record is accepted. With respin (a)
that is cycle 4 of the vote at the earliest when the first record is the held
I/O store (section 15.1). All three cores close in the same cycle, so a core
that lags, hangs or closes early shows a different signature and is voted out
like any other fault.

In the rules below, ``count_k`` is core k's count at the start of the cycle.
The following table gives the two close rules in their order of priority.
Both are decided in cycle 0 from the presented valid and I/O inputs and the
registered flags.

========  ===========  ===========================================================  ====================================
Priority  Close        Condition in a cycle                                         Records of this cycle
========  ===========  ===========================================================  ====================================
1         I/O close    some core presents a record with valid and ``io`` high and   belong to the new interval, and the
                       its own ``count_k`` /= 0                                     I/O store is its first record
2         Count close  some core has a record accepted and ``count_k + 1`` >= L     are the last of the closing interval
========  ===========  ===========================================================  ====================================

A close never happens while a vote is pending, a recovery runs or the
restart wait of section 7.3 holds the stall. The retirements of a cycle
that would close during a pending vote or a recovery are stalled on all
three cores (section 8), so the log never holds more than two intervals. An
I/O store whose own core has an empty open interval causes no close and is
accepted at once.

A count close needs its records accepted, because they are the last of the
closing interval. An I/O close does not. It is decided from the presented
I/O store whether or not the stalls are low in that cycle, and the records
of the cycle belong to the new interval only if they are accepted. In the
base revision nothing else stalls such a cycle, so the I/O store is accepted
in the cycle of its close. Respin (a) stalls it there and holds it until the
vote, and relies on this rule to close the interval (section 15).

5.2 Interval length
-------------------

A write to INTERVAL is clamped to ``max(16, min(D/2, value[15:0]))`` and
takes effect from the next interval whose first record is accepted after
the write. The lower clamp of 16 keeps a
count close from falling within the three cycles of a pending vote. Because
the close compares with "at or above", a length written below the current
count closes the next interval normally and never leaves one open.

5.3 Interval start PC
---------------------

For each core and each interval in the log the unit keeps a start PC. It is
the PC of the first record accepted into the empty interval, or that PC + 4
when the record is an I/O store, so that a rollback to that interval never
repeats the device write.

6 Votes and strikes
===================

Each close is followed by a vote of the three signatures. When exactly one
pair agrees, the third core is the minority m. The reference majority a is
the core that follows m in rotation (core 1 for m = 0, core 2 for m = 1 and
core 0 for m = 2), and b is the other. The rotation lets every core serve as
the reference, so no core's shadow register file or new-value macro is left
unread and removed by synthesis. A strike is a
vote that is not unanimous. The strike count (0 to 3, saturating) is the
number of failed votes since the last unanimous vote, which clears it. A
recovery aborted on its bound (section 7.4) is not a strike and leaves the
count unchanged. The following table gives the outcome of each vote by the
strike count after it, and of each abort.

========================  ========================  =====================================  ===============================
Event                     Strike count after it     Action                                 Checkpoint
========================  ========================  =====================================  ===============================
unanimous vote            0                         none                                   advances to the end of C
two agree                 1                         minority resync                        moves when the resync ends
all differ                1                         full rollback                          stays
not unanimous             2                         full rollback                          stays
not unanimous             3                         ``reset_req`` asserted                 stays
minority resync aborted   unchanged (1)             full rollback                          stays
full rollback aborted     unchanged (1 or 2)        ``reset_req`` asserted                 stays
========================  ========================  =====================================  ===============================

A two-to-one vote at a strike count of 0 always starts a minority resync,
also before core a's first record after ``rst_n``, when R is the restart
point at the reset PC (section 7.1). After a first strike in which all three
signatures differ, or a minority resync that was aborted, a failed vote is
the second strike and gives a full rollback. ``reset_req`` is asserted only
at the third strike or when a full rollback is aborted. With ``reset_req``
asserted, all stalls stay high and the restore ports stay idle until
``rst_n``. Nothing else happens.

7 Recovery
==========

7.1 Minority resync
-------------------

A minority resync stalls all cores and drives the minority core's restore
port, with a few commands on the ports of the majority cores. Its restart
point comes from the unit's own records and never from a record that the
cores have yet to present, because a core in a long divide or in ``wfi``
presents none. Let R be the record that core a's newest-record registers
hold at the decision (section 3). It is a's newest log entry, or, when core
a has no entry since the checkpoint, the last record of the interval that
the last vote agreed, which lies just below the checkpoint. Where
``rst_n`` or the last recovery left its restart point in the registers, R
is that point. Before core a's first record after ``rst_n``, R is therefore
the restart point at ``RESET_PC`` - 4, and the resync restarts every core at
the reset PC. For each core k, ``count_k`` is the number of records in its
open interval at the decision, ``close_k`` the index at which its closed
interval ends, and ``checkpoint_k`` its checkpoint.

* If R is a store (type 2 or 3), a register record (type 1) whose result
  differs from its PC + 4, or a restart point, it is kept, and the restart
  PC is R's PC + 4.
  Neither can be a jump, because a jump writes PC + 4 to its register, so
  PC + 4 is the successor. R is kept whenever it can be, because executing
  it again would repeat a side effect, such as a device load that removes a
  byte from a receive FIFO or a CSR swap that has already replaced the CSR.
* Otherwise (type 0, or type 1 with a result equal to PC + 4) R may be a
  branch or a jump. It is dropped and executed again, and the restart PC is
  R's PC. Core a drops R, and so does core b when it holds R (see below). If
  R is of type 1, core a receives a register write of its own last old
  value to its own last ``rd`` on its own port, first in its sequence, and
  its shadow register is written in the same way. Core b receives the same
  write only when R is its newest record.

The flag of section 3 holds the outcome of the comparison, made in cycle 1
from the registered record. When R is kept, core a's log, pointers, count
and newest-record registers stay as they are, and its checkpoint moves to
``close_a``.

A dropped R leaves core a's log when the resync ends, so that a full
rollback after an abort still undoes it. If R was in O (``count_a`` of 1 or
more), a's head and count fall by one, its checkpoint moves to ``close_a``,
and its CRC returns to its value before R, which each lane keeps. If R was
the last entry of C, or lies below the checkpoint (``count_a`` = 0 in both
cases), a's head, close index and checkpoint move to R's index and O
restarts empty with the initial CRC. The head therefore never falls behind
the checkpoint, and the repeated R is logged as the first record of the new
O, whose start PC is R's PC, so a later full rollback undoes it and restarts
at it. An R below the checkpoint is out of reach of the walks of a full
rollback that follows an abort, which section 7.4 covers. The minority is
undone from its own newest entry as it stood at the decision.

Core b need not hold R. Its valid input can be low for a cycle between the
close and the decision, so that its open interval holds fewer records than
core a's (it lags), or more (it leads). Two cores that agree on C differ
only in O, by at most the four records accepted from cycle 0 to cycle 3. The
unit compares ``count_b`` with ``count_a`` over all their bits, so a lag or
a lead of four is handled like any other (DR-20). The compare is registered,
because its inputs hold from the cycle after the decision to the end of the
recovery.

A core b that leads has presented R and records after it that core a has
not presented. It is walked back on its own restore port, from its
newest entry down to its index of R, newest first. Type 1 sends a register
write of the old value and writes the same value into b's shadow register,
type 2 sends a memory write of the old word, and types 0 and 3 send
nothing. The walk stops above R when R is kept and takes in R when R is
dropped, and b takes no other register write. When the resync ends, b
takes core a's count and newest-record registers, and its head is set to
match. Core b then executes again from the restart PC with the other cores
and logs each record once, so the next vote is unanimous. An I/O store among
b's records beyond core a's newest is not undone, and it is executed again
(section 7.5). The following table gives core b's outcome.

+-------------------+------------------------------+------------------------------+------------------------------+
| ``count_b``       | R kept                       | R dropped, in O              | R dropped, last entry of C   |
| against           |                              | (``count_a`` >= 1)           | or below the checkpoint      |
| ``count_a``       |                              |                              | (``count_a`` = 0)            |
+===================+==============================+==============================+==============================+
| equal             | b keeps its log, pointers,   | b's newest record is R. It   | b drops R as core a does.    |
|                   | count and newest-record      | drops R as core a does. Its  | Its head, close index and    |
|                   | registers. Its checkpoint    | head and count fall by one,  | checkpoint move to its index |
|                   | moves to ``close_b``.        | and for a register record    | of R (``close_b`` - 1) and   |
|                   |                              | its port takes the register  | its count to 0. For a        |
|                   |                              | write of its own last old    | register record its port     |
|                   |                              | value first, with its shadow | takes the register write as  |
|                   |                              | register written in the same | for core a.                  |
|                   |                              | way. Its checkpoint moves to |                              |
|                   |                              | ``close_b``.                 |                              |
+-------------------+------------------------------+------------------------------+------------------------------+
| lower (b lags)    | As for an equal count.       | b has not presented R. Its   | Cannot occur.                |
|                   |                              | log, pointers and count are  |                              |
|                   |                              | kept, and it takes no        |                              |
|                   |                              | register write. Its          |                              |
|                   |                              | checkpoint moves to          |                              |
|                   |                              | ``close_b``.                 |                              |
+-------------------+------------------------------+------------------------------+------------------------------+
| higher (b leads)  | b walks back over            | b walks back over            | b walks back over            |
|                   | ``count_b`` - ``count_a``    | ``count_b`` - ``count_a`` +  | ``count_b`` + 1 entries, R   |
|                   | entries, which leaves R in   | 1 entries, R included. Its   | included. Its head, close    |
|                   | place. Its head moves to     | head moves to ``close_b`` +  | index and checkpoint move to |
|                   | ``close_b`` + ``count_a``    | ``count_a`` - 1 and its      | its index of R (``close_b``  |
|                   | and its count to             | count to ``count_a`` - 1.    | - 1) and its count to 0, as  |
|                   | ``count_a``. Its checkpoint  | Its checkpoint moves to      | core a's do (DR-18).         |
|                   | moves to ``close_b``.        | ``close_b``.                 |                              |
+-------------------+------------------------------+------------------------------+------------------------------+

A core b that lags by one record when R is dropped presents R after the
restart like the other cores. With R kept, or with a lag of two or more, it
restarts without records that the other cores have presented (section 7.5).

The sequence on port m then runs as follows, one command per cycle while the
minority's ready input allows. The walk of a leading core b runs on port b
at the same time, from the cycle in which the minority's undo starts.

1. Undo. The minority's entries are walked from its newest entry down to
   the checkpoint. Type 1 sends a register write of the old value, type 2 a
   memory write of the old word, and types 0 and 3 send nothing.
2. Redo. Core a's entries are walked from the checkpoint up to its newest
   entry, without R when R was dropped. Type 2 sends a memory write of the
   new word, and other types send nothing. Every entry walked is also
   copied into the minority's log at the same index, so its log equals a's.
3. Registers. Registers 1 to 31 are written from a's shadow register file,
   and m's shadow register file is written with the same values.
4. Set PC. A set-PC command with the restart PC is presented on all three
   ports in the same cycle, once every port has taken its earlier commands.

I/O store entries are never undone or redone. The minority's pointers,
counts, interval start PCs and newest-record registers are loaded from core
a when the resync ends, and so is the CRC of all three lanes (core a's CRC
when R is kept, its CRC before R when R was dropped from O, or the initial
value when R was the last entry of C or below the checkpoint). When R was
dropped, the newest-record registers of all three cores take the restart
point instead (section 3). The resync ends one cycle after the
last set-PC command is taken. The checkpoints then move as given above, the
vote-pending flag, which stays high through every recovery, clears, and the
strike count stays at 1.

7.2 Full rollback
-----------------

A full rollback runs on all three restore ports at once. Each core's
entries are walked from its newest entry down to the checkpoint. Type 1
sends a register write of the old value and writes the same value into that
core's shadow register, type 2 sends a memory write of the old word, and
types 0 and 3 send nothing.

The walk restores only registers that a logged record wrote. An upset in a
core register that no record wrote, such as a register that the program
reads in an interval but never writes, is in no log, and that core would
restart with it and fail the next vote again. Once every walk has ended and
its last shadow write is done, registers 1 to 31 are therefore written on all
three ports from the bitwise 2-of-3 majority of the three shadow registers,
one register per cycle, and all three shadow registers take the same value.
The shadows track only presented results, so they hold the agreed state
after the walk, and a single upset core register or a different upset in
each core is removed. A set-PC command then follows on all three ports in
the same cycle, once each port has taken its earlier commands.

The restart PC is given by the first row of the following table that
applies.

========================================  ===============================================================
Case                                      Restart PC
========================================  ===============================================================
the rollback follows the abort of a       R's PC, and R is executed again (section 7.4)
minority resync that dropped an R below
the checkpoint
any other case                            bitwise 2-of-3 majority of the three cores' start PC votes
========================================  ===============================================================

A full rollback always follows a vote, and the vote stays pending through
every recovery, so C, the oldest interval in the log, is in the log whenever
a rollback starts. The start PCs are voted because the rollback can follow a
vote in which all three signatures differ, and a signature covers a start PC
only as the PC of the interval's first record. An empty interval has no such
record, and the start PC of an interval opened by an I/O store is the
store's PC + 4 (section 5.3). A core whose C holds no record of its own
(``close_k`` equals ``checkpoint_k``) still holds a start PC of C from an
earlier interval, which is stale (DR-19). A core is idle when neither C nor
O holds a record of its own (its head equals ``checkpoint_k``). It then
stands after its newest record as its registers of section 3 hold it, which
is the last record that a vote agreed, the restart point of the last
recovery, or the restart point at ``RESET_PC`` after ``rst_n``. Each core k
gives the start PC vote of the first row of the following table that
applies to it.

========================================  ===============================================================
Core k                                    Start PC vote
========================================  ===============================================================
C holds records of core k                 core k's start PC of C
O holds records of core k                 core k's start PC of O, taken from its first record since the
                                          checkpoint (DR-49)
idle, with a newest record whose          core k's newest PC + 4
successor is at PC + 4
idle, while the C of another core is      the start PC of O of the next such core in rotation (k + 1,
empty and its O holds records             then k + 2, modulo 3)
idle                                      the start PC of C of the next core in rotation whose C holds
                                          records
========================================  ===============================================================

At most two cores are idle, because the close of C took records of at least
one core, and the last row therefore always finds a core. Two idle cores
stand after the same newest record and vote alike, so the rollback restarts
where they stand, whatever the third core's records give. Their newest
record is a kept R or a restart point, whose successor is at PC + 4, except
after the abort of a resync that dropped R below the checkpoint, which the
first row of the restart table covers. An idle core whose newest record is
not sequential follows a core that went on from the checkpoint in O alone,
which stands where the agreeing cores went on. When it takes the last row
and the C of both others holds records, it votes the start PC of core k + 1,
so that core's start PC wins where the two differ, even where it is upset.

After the rollback the logs are empty at the checkpoint, the counts are
zero, the CRCs hold their initial value, the newest-record registers hold
the restart point (section 3) and a new interval opens.

A full rollback never repeats the I/O store that opened the oldest interval,
because that interval's start PC is the store's PC + 4. An I/O store that
closed C opens O without a stall, because no vote is pending yet. If C's
vote then fails into a full rollback, the restart is C's start PC and that
I/O store is executed again. This is the DR-4 limit of the base revision,
in which a device write leaves before the records ahead of it are agreed.
Respin (a) removes it (section 15). The rollback ends one cycle after the
last set-PC is taken.

7.3 Restart
-----------

Every recovery ends with set-PC on all three ports, so that all three cores
restart from a flushed pipeline together. The stalls stay high in the cycle
in which the recovery ends, and then through the restart wait. The wait ends
in the first cycle in which all three ``retK_valid`` inputs are high, and
the stalls are low in that cycle, so the three records are accepted
together.

The wait is not timed while no core presents a record, because a program
that restarts at ``wfi`` can present none for a long time and must be left
alone. Once any valid input is high, the wait lasts at most 8 cycles. Let
t0 be the first cycle of the wait in which a valid input is high. If the
wait has not ended by cycle t0 + 7, the stalls are low from cycle t0 + 8
whatever the valid inputs, and each core's record is accepted when it is
presented. A core that fails to restart then lags the others, and the next
vote finds it like any other fault (section 5.1). The window is longer than
any difference in restart latency between healthy lockstepped cores, which
present their first records in the same cycle.

7.4 Bounds and aborts
---------------------

A recovery is timed from the first cycle after its decision (cycle 4 of
section 2.3), which counts as its cycle 1, to the cycle in which its last
set-PC is taken. The restart wait that follows is not part of it. With ready high, one log entry is
read per cycle whether or not it sends a command. The following table counts
the phases up to the cycle in which the last set-PC is taken, for n_m, n_a
and n_k entries in the logs of the minority, of core a and of core k at the
decision. The walk of a leading core b in a minority resync (section 7.1)
is not counted. It reads core b's own log for its own port in parallel with
the minority's phases, from the cycle in which the minority's undo starts,
and covers at most five entries (a lead of at most four records, and R).
With b's ready high it therefore ends within the minority's undo, redo and
register copy, which take at least 31 cycles, so the counts and bounds
below are unchanged.

=====================================================  =================  ===============
Phase                                                  Minority resync    Full rollback
=====================================================  =================  ===============
start and preparation                                  2                  2
undo walk                                              n_m                max n_k
redo walk (one less when a dropped R is in the log)    n_a                0
wait for the last undo's shadow write                  0                  1
register copy or vote, registers 1 to 31               31                 31
read latency and command register of the last read     3                  3
set PC                                                 1                  1
total to the last set-PC taken                         n_m + n_a + 37     max n_k + 38
=====================================================  =================  ===============

The recovery ends one cycle after the last set-PC is taken, because the
takes are registered before they reach the voter and the stall flags. A log
holds at most L + 3 entries at a decision. The closed interval holds at most
L, and at most three records are accepted in cycles 1 to 3 (after an I/O
close, C holds at most L - 1 and O the I/O store and three more). At
L = D/2 = 128 that is 131 entries, or 299 cycles for a minority resync and
169 for a full rollback up to the last set-PC taken.

The following table holds the bounds, counted to the end of the recovery.
The minority resync is counted against a log of D - 1 entries in every walk,
which is more than a log can hold at a decision. The full rollback is
counted against the most that a log holds at a decision, D/2 + 3 entries,
because its register vote leaves too little room for D - 1. Its bound holds
for every allowed depth, since D/2 + 42 <= D + 14 for D >= 56.

====================  ==================  ==========  ==============  ==========
Recovery              Worst case          At D = 256  Bound           At D = 256
====================  ==================  ==========  ==============  ==========
minority resync       2(D - 1) + 38       548         2D + 48         560
full rollback         (D/2 + 3) + 39      170         D + 14          270
====================  ==================  ==========  ==============  ==========

A port whose ready is low goes on reading its walk until four commands wait
behind the one that it presents. Reads in flight count toward the four, so
with three commands waiting the port reads one entry every third cycle. Once
a command is taken, the port presents the next command of its undo walk,
redo walk or register copy in the following cycle, or at most one cycle
later for each log entry between the two that sends nothing, whatever its
ready input was before. The register
vote of a full rollback reads each register once for all three ports, so
register r (r of 5 or more) reaches a port no later than 3 cycles after
every port has presented register r - 4, or in the cycle after that port
took register r - 1 if that is later.

A core that holds ready low stretches a recovery. The bound is checked in
the cycle after it. A recovery whose set-PC commands have not all been taken
by its bound cycle is aborted in the next cycle. The restore ports go idle,
dropping any command being held, and the strike count stays as it is. An
aborted minority resync is followed by a full rollback, and an aborted full
rollback raises ``reset_req`` (section 6). The full rollback that follows an
abort starts one cycle later and is timed afresh. An abort leaves every log
pointer as it was at the decision, with R still in the logs, so the full
rollback that follows undoes R again on cores a and b, and also every
entry that the walk of a leading core b has undone. This is harmless,
because an undo writes old values. A dropped R below the
checkpoint is the exception, because no walk of the rollback reaches it. The
full rollback that follows the abort of such a resync therefore restarts at
R's PC, the restart PC of the aborted resync, before the other rules of
section 7.2. When R is a register record, its register takes R's old value
from core a's newest-record registers in the register vote, on all three
ports and shadows, whatever the shadows hold, so R is executed again from
the state before it. A kept R below the checkpoint needs neither. Core a is then
idle with R as its newest record, whose successor is at PC + 4, and votes
R's PC + 4 in the start PC vote of section 7.2. Core b is idle too and
votes the same, or it leads and votes the start PC of its open interval,
which is R's successor, so the rollback restarts at R's PC + 4 whatever
the minority's records give. LAST_RECOVERY counts up to the last set-PC
taken and is not updated by an aborted recovery.

The testbench cannot see the decision cycle. It measures from the closed
interval's last retirement (cycle 0), which is four cycles longer, so its
figures are conservative. The sign-off goals scale them to a depth of 256
before they are held to the bounds.

7.5 Limitations
---------------

An aborted minority resync may leave the minority's log partly copied from
core a. The full rollback that follows walks the minority from its newest
entry at the decision, so it restores the minority exactly when the abort
came during the undo phase. After the redo has started, the walk reads
core a's copied entries in place of the minority's own, and it reaches none
of core a's entries above the minority's newest (n_a > n_m), whose memory
writes therefore stay in the minority's memory (DR-52). A word left
different in this way is never silent, because the first record that reads
it differs from the other cores' records, and the vote of that interval
finds it.

A minority resync copies core a's open interval, which no vote has covered
yet. If core a has a fault there, the minority inherits it, the next vote
finds the two against core b, and the second strike gives a full rollback,
which restores the agreed checkpoint. Because all three CRC lanes take core
a's value, a second fault of core b in the open interval before the decision
is not seen by the next vote.

A recovery can reach its bound after some ports have taken their set-PC.
Those cores are flushed but stay stalled, take the commands of the full
rollback that follows and restart again at its set-PC. A core must therefore
take restore commands whenever it is stalled.

When the two agreeing cores have no entry since the checkpoint (the
minority ran alone), R is the last record agreed, just below the checkpoint,
the restart point of the last recovery, or the restart point at the reset PC
after ``rst_n``. A record whose successor is not known to be PC + 4 is
executed again, as any dropped R is, so all three cores restart where the
agreeing cores stand. The unit cannot see the cores' reset PC and takes
``RESET_PC`` for it. If the two differ, a recovery while the agreeing
cores have presented no record since ``rst_n`` restarts every core at
``RESET_PC``, and no vote can see it.

A dropped R is executed twice. When R has a side effect, the program's
result changes and no vote can see it, because all three cores repeat it.
This happens only for a device load or CSR access whose destination is x0
(type 0), and for one whose result happens to equal its PC + 4.

A full rollback executes every record since the checkpoint again on all
three cores, so device loads and CSR accesses in the rolled-back intervals
are repeated, and no vote can see it. Only device stores are kept from
repeating (section 7.2).

A register upset in core a that a record of its open interval reads and
overwrites before the decision puts the upset value into a's log as the old
value. The resync copies that log into the minority, so after a following
full rollback two of the three shadows hold the upset value and the register
vote spreads it to every core. The same holds for a fault in the result of a
jump that is core a's newest record: the result no longer equals its PC + 4,
the record is kept and all three cores restart after the jump. An upset in
the PC of an R that lies in core a's open interval (accepted in cycles 1 to
3) restarts all three cores from the upset PC, at that PC + 4 when R is
kept and at that PC when R is dropped (DR-53). In all three cases the fault lies in the open interval that no
vote has covered.

A minority resync walks a leading core b back on its own port (section
7.1), but it does not bring a lagging core b into step. A core b that lags
when R is kept restarts after R without having presented R or the records
between its newest and R, so its registers and memory keep their old values
there. A core two or more records behind misses the records between its
newest and R in the same way when R is dropped. Exact recovery would need a
redo walk of core a's entries on b's port, which would share core a's log
read port with the minority's redo. All three CRC lanes take core a's
value, so the next vote finds such a core b when the difference has reached
a record by then. That vote is the second strike, and its full rollback
restores b. A difference that reaches a record only after a unanimous vote
is found by a later vote as a first strike.

The walk of a leading core b sends nothing for an I/O store. Without
respin (a), b's records beyond core a's newest can include an I/O store that
the device took before the decision, and all three cores execute it again
after the restart. This is a case of the DR-4 limit of section 7.2. With
respin (a) an I/O store is held while a vote is pending, so no core can
present one beyond a's newest.

A minority resync restores the minority's registers, memory and PC, but not
its CSRs or what it has taken from a device. When the fault changed the
minority's path, such state can differ from the majority's after the resync,
and the next vote sees it only once the value reaches a record. Exact
recovery also needs ``rst_n`` to reset the three cores with the unit, so
that they start at ``RESET_PC`` with every register at zero, as the restart
point and the shadow registers do (integration notes, section 2).

8 Stall
=======

All three ``retK_stall`` outputs are high together in any cycle in which
one of the following holds.

* The core domain is in reset (synchronized ``rst_n`` low) or
  ``reset_req`` is set.
* A recovery runs, from cycle 4 of the failed vote that starts it to the
  cycle in which it ends.
* A recovery has ended and the restart wait of section 7.3 has neither seen
  all three valid inputs high nor run out its 8 cycles.
* A vote is pending or a recovery runs, and the cycle would close an
  interval by either rule of section 5.1.

Otherwise the stalls are low. The stall is combinational from the six
inputs ``retK_valid`` and ``retK_io`` and from registered flags only, and
the byte masks are not in its cone. The flags are a hold flag (reset,
``reset_req`` or a recovery), the restart-wait flag and, for each core, a
limit flag for ``count_k >= L - 1`` and an I/O flag for ``count_k /= 0``,
both set only while a vote is pending or a recovery runs. Core k holds a
close when its valid is high and either its limit flag is set or its I/O
flag and ``io`` are both high. The stall is the OR of the three held closes
with the hold flag and the restart-wait term. The 8-cycle window of the
restart wait is counted in registers and ends by clearing the restart-wait
flag, so it adds nothing to the cone.

The logic is built twice (``vru_stall_gate``). One copy with its own flag
registers drives only the three stall outputs, and the other decides
acceptance and the closes inside the unit, so that synthesis cannot merge
the pin path with the internal loads. A close held by the stall costs at
most three stalled cycles after a unanimous vote (an I/O store presented in
cycle 1 is accepted in cycle 4).

9 Clocks, resets and crossings
==============================

9.1 Clocks and modes
--------------------

``clk`` runs the whole datapath, the logs and the register file. ``pclk``
runs only the APB front end. The following table gives the two timing modes.

=========  ===========================  =========================  ======================================
Mode       ``clk``                      ``pclk``                   Case analysis
=========  ===========================  =========================  ======================================
``func``   13.333 ns                    40 ns, asynchronous        ``scan_en`` = 0, ``test_mode`` = 0
``shift``  50 ns                        50 ns, asynchronous        ``scan_en`` = 1, ``test_mode`` = 1
=========  ===========================  =========================  ======================================

Scan capture runs at the shift clock with ``scan_en`` low. Its paths are the
functional paths at a longer period, so the ``func`` constraints cover them.

9.2 Reset of each domain alone
------------------------------

Each reset can be asserted alone. Both assert asynchronously and release
through a two-flop synchronizer in their own domain, which ``test_mode``
bypasses.

While ``rst_n`` is low, all stalls are high, the restore ports are idle,
``irq`` and ``reset_req`` are low, the logs are empty, the shadow registers
and counters are zero, the newest-record registers hold the restart point at
``RESET_PC`` (section 3) and INTERVAL returns to D/2. The stalls fall at the
third rising edge of ``clk`` after ``rst_n`` rises, one cycle after the
synchronized reset releases. The APB side keeps running and completes every
access with an error while it sees the core domain in reset
(interface description, section 5).

While ``presetn`` is low, the core domain goes on voting and keeps all its
registers. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low, and no
transfer is accepted. An access in flight is abandoned, and the crossing
returns to a state from which the next access starts cleanly.

9.3 APB crossing
----------------

An APB access is passed to the core domain by a four-phase handshake
through two-flop synchronizers.

1. The ``pclk`` side raises a request, and holds the address, the write flag
   and the write data stable while it is high.
2. The core side performs the access in one ``clk`` cycle, holds the read
   data and raises an acknowledge.
3. The ``pclk`` side sees the acknowledge, drives ``apb_pready`` high for
   one cycle with the read data and error flag, and drops the request. It
   sets a ``done`` level one cycle later, at the edge at which the master
   takes ``apb_pready``.
4. The core side drops the acknowledge, and ``done`` falls when the ``pclk``
   side sees it low.

The rising edge of the synchronized ``done`` is the completion indication.
It tells the core domain that an access has completed on the APB side, and
it clears the flag of section 9.4. Because ``done`` rises only at the edge
at which the master takes ``apb_pready``, an access cut short by ``presetn``
never raises it (DR-9). A ``presetn`` within two ``clk`` periods after that
edge can reset ``done`` before the core side sees it, and that completion
is lost. A new request is raised only after the acknowledge of the previous
one has fallen.

Because the request and the acknowledge each cross two flops, an isolated
access spends 4 or 5 ``pclk`` cycles in its access phase, as the phases of
the two clocks fall, and an access that follows another directly up to 8.
The acknowledge takes one ``pclk`` cycle more when it reaches the ``pclk``
side just after an edge. An access that follows another also waits for the
previous acknowledge to fall, and that fall can take one cycle more in the
same way. An access made while the APB side sees the core domain in reset
completes in its first access-phase cycle with an error.

After the synchronized ``rst_n`` releases, the core side waits 15 ``clk``
cycles (200 ns) before it performs a request. The APB side can take up to
about 120 ns to withdraw a request that it answered with an error during the
reset, and without the wait such a request would be carried out afterwards.
A request still open after the wait, from an ``rst_n`` pulse too short for
the APB side to see, is performed and answered normally. The completion
indication is masked during the wait. The read data and error flag held for
the APB side have no reset, so that a core reset cannot change them while
``pclk`` samples them.

9.4 Escalated-rollback flag
---------------------------

STATUS bit 8 is a sticky, clear-on-read flag for an escalated rollback,
which fault-management software reads. It is set in the cycle after each
full rollback starts, by the event that counts ROLLBACKS, so that every full
rollback sets it, one that follows an abort included. It stays set until a
completed read has returned it as 1.

A STATUS read is performed in the core domain some cycles before its
completion indication returns (section 9.3), so an event can fall between
the two. A second flop therefore records that the last access performed
was a STATUS read that returned the flag as 1. Every access writes it, and
each new event clears it. A completion indication clears the flag only while
this flop is set, and a new event in the same cycle wins. Both flops are
reset by the synchronized ``rst_n`` at an edge of ``clk``, and ``presetn``
leaves them unchanged.

A ``presetn`` that resets ``done`` before the core side sees it loses the
completion of a read that the master has taken (section 9.3). The flag then
stays set and the next STATUS read returns it again, so an escalated
rollback can be reported twice but is never lost.

The following table gives the flag after each sequence.

==============================================  ==============================
Sequence                                        Flag afterwards
==============================================  ==============================
event, STATUS read completes                    clear, and the read returned 1
STATUS read samples 0, event, read completes    set
STATUS read samples 1, event, read completes    set
STATUS read samples 1, ``presetn`` cuts it      set
short, any later access other than a STATUS
read completes
event, ``presetn`` with no access in flight,    clear, and the read returned 1
STATUS read in the first cycle after it
event, ``rst_n``, STATUS read in the first      clear, and the read returned 0
cycle after it                                  or an error
minority resync                                 unchanged
write to STATUS, or a read outside the map      unchanged
whose low address bits decode to STATUS
==============================================  ==============================

10 Test and clock gating
========================

Every flop is a scan flop. Nine chains are stitched by location after the
first global placement, eight on ``clk`` and one on ``pclk``. In the first
placed layout the ``clk`` chains hold 777 or 778 flops each and the ``pclk``
chain 70. No chain crosses a clock domain and none ends on the first stage
of a synchronizer. The last flop of each chain drives ``scan_out`` through
an AND2 with ``scan_en``, so every ``scan_out`` is low in functional use.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``vru_clock_gate``,
with the test enable on ``scan_en``, so every gated clock runs during shift.
The shadow register files use one gate per register. From release 4.0 the
read port of every log macro, the sequencer, the interval start PCs, the
close indexes and checkpoints and the event counters have gates of their own
(section 18), 116 in all. ``test_mode`` bypasses
the reset synchronizers, so the tester controls both resets directly. The
SRAM chip selects are held inactive while ``scan_en`` is high.

11 Memories
===========

Each core's log uses three ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros
(479.78 x 397.5 um), nine in all. Port 0 is only written, on retirement or by
the minority copy. Port 1 is only read, by the sequencer. The wrapper holds
both chip selects inactive while ``scan_en`` is high. Read data appears after
the falling edge of the read-port clock and is registered at the next rising
edge, so an address presented in cycle N gives data in cycle N + 2. From
release 4.0 the read-port clock is gated (section 18.3).

The macros come with a typical Liberty view only. Every SRAM timing and power
figure in this document is therefore an estimate. The view also sets a
0.04 ns limit on the transition at the address and mask pins that no cell of
the library meets, and how the sign-off slew check treats those pins will be
recorded in the run records. The constraints give the macro arcs twice the
derate of the cells for the same reason.

The log depth moves the placed size most. The following table gives what
each allowed depth implies. At 128 the 256-word macro is used with its upper
half unused, because the kit has no shallower macro.

=====  =====================================  ==========  ========  =========  ==========  ==============================
D      Macro                                  Macro area  Interval  Minority   Full        Macro arrangement
                                                                    bound      bound
=====  =====================================  ==========  ========  =========  ==========  ==============================
128    ``sky130_sram_1kbyte_1rw1r_32x256_8``  1.716 mm2   64        304        142         one row of three per lane,
                                                                                           1,519 to 1,559 um long
256    ``sky130_sram_1kbyte_1rw1r_32x256_8``  1.716 mm2   128       560        270         one row of three per lane,
                                                                                           1,519 to 1,559 um long
512    ``sky130_sram_2kbyte_1rw1r_32x512_8``  2.561 mm2   256       1,072      526         two columns 1,426 um wide,
                                                                                           two rows per lane
=====  =====================================  ==========  ========  =========  ==========  ==============================

The depth is chosen by a trial synthesis at 128, 256 and 512. The depth whose
cell count lies nearest the estimate of 32,000 is chosen. Where the counts
lie within 2% of each other, 256 is kept, because 512 grows the macro area by
half for no function. A depth of 512 also needs a new floorplan, because a
row of three of its macros is 2,129 to 2,169 um long, more than the core is
wide. The derivative ``vru512`` therefore stands its macros in two columns
(section 17.5). The following
table holds the trial counts from the run record runs/synthesis_depth.rst,
at the slow corner with registers kept one to one. The cells include the
nine macros.

=====  =====================  ==========================
D      Cells after synthesis  Standard-cell area (um2)
=====  =====================  ==========================
128    24,117                 270,088
256    24,299                 272,093
512    24,453                 274,284
=====  =====================  ==========================

The counts lie within 1.4% of each other, because the depth changes only
pointer and count widths, so 256 is kept.

12 Floorplan
============

12.1 Outline
------------

The outline is a rectangle of 1.3:1 with its long edges west and east, at
46% utilization counting cells, taps and macros over the core area. The nine
macros take 9 x 479.78 x 397.5 um = 1.716 mm2. The standard-cell area was
taken as 0.19 to 0.30 mm2 before synthesis, which measured 0.272 mm2 at
D = 256 (section 11). The following table derives the core from the two ends
of that range.

=================================  ================  ================
Quantity                           Cells 0.19 mm2    Cells 0.30 mm2
=================================  ================  ================
core area, (macros + cells)/0.46   4.144 mm2         4.384 mm2
width, sqrt(area/1.3)              1,785 um          1,836 um
height, 1.3 x width                2,321 um          2,387 um
height left beside three rows      1,129 um          1,195 um
=================================  ================  ================

A macro row holds three unrotated macros with two gaps of 40 to 60 um, so it
is 3 x 479.78 + 2 x gap = 1,519 to 1,559 um long. The west strip takes the
rest of the width and must lie between 220 and 280 um. The gaps are widened
first within their range, and the strip takes what is left. The width must
therefore lie between 1,739 and 1,839 um, which at 46% and 1.3:1 holds
0.093 to 0.307 mm2 of standard cells and taps. The outline is fixed at RTL
freeze from the measured cell area, and the floorplan script stops on a row
that does not fit.

The RTL was frozen at commit d1de6c6. The following table gives the outline
that the floorplan script derived at that commit from the synthesized cell
area, with the scan flops counted at their scan size (run record
runs/first_full_pass.rst). The fixes of DR-10 to DR-15 (doc/design_review.rst)
changed the RTL after the freeze, at commit 6b22948, and added 0.003 mm2 of
cells. The outline was kept. The floorplan script takes the frozen core width
from the flow settings and reports the utilization that the measured area
gives in it, 46.1% against the 46% target. Release 2.0 keeps the outline
and the floorplan of release 1.x, and its placed layout fills 47.7% of the
core with cells, taps and macros (run 43).

=================================  ==========================
Quantity                           At RTL freeze
=================================  ==========================
standard cells, synthesized        0.268 mm2
added by the scan flops            0.040 mm2
macros                             1.716 mm2
core                               1,860.24 x 2,418.08 um
die (10 um margin)                 1,880.48 x 2,439.84 um
aspect, height over width          1.300
west strip, macro gaps, channels   301.3 um, 59.8 um, 306.4 um
=================================  ==========================

The core is wider than the 1,839 um of the table above, because the scan
flops bring the cells to 0.308 mm2, just over the upper end of the range. The
gaps stand at their 60 um limit and the strip takes the rest, 301 um, which
is 21 um more than planned and leaves the logic more room. Placement
utilization, with taps, repair buffers and spares, is about 48%.

12.2 Lane bands and macro rows
------------------------------

The block is divided into three lane bands, core 0 north, core 1 middle and
core 2 south, in the order of the cores west of the unit. Each band holds its
core's retire and restore pins on the west edge, its retire port, signature
and shadow register file in the west strip, and a row of its three log
macros flush with the east core edge. The macros in a row are, from west to
east, the address and type macro, the new value macro and the old value
macro. Soft blockages keep the placer out of the gaps between macros.

In R0 the port 0 (write) pins of the macro lie on its bottom edge and the
lower part of its west edge, and the port 1 (read) pins on its top edge and
east edge. The north row is flipped so that its write side faces the lane 0
channel at the north edge and its read side faces the channel toward the
sequencer. The middle row is flipped too. In R0 its write pins met the
sequencer, the stall control and the south end of the strip at one corner,
where global routing overflowed, and flipped they lie on the north side of
the row, away from that corner (run record runs/congestion_floorplan.rst).
The following table gives the rows from north to south, with four horizontal
channels of 282 to 299 um between and beside them.

=====  ===========  ===========  ==============================  ================================
Row    Position     Orientation  Write pins face                 Read pins face
=====  ===========  ===========  ==============================  ================================
0      south side   MX           north, lane 0 channel           south, channel between rows 0
       of band 0                                                 and 1
1      north side   MX           north, channel between rows 0   south, lane 1 channel
       of band 1                 and 1
2      north side   R0           south, lane 2 channel at the    north, lane 1 channel
       of band 2                 south edge
=====  ===========  ===========  ==============================  ================================

Only R0 and MX are used. Both keep the macros unrotated, so the met5 straps
cross their met4 supply stripes, and both keep the port 0 select pins on the
west side of each macro, toward the strip.

12.3 Placement of the logic and pins
------------------------------------

The ``retK_valid``, ``retK_io`` and ``retK_stall`` pins of all three cores,
nine in all, are placed together at the middle of the west edge. The stall
control is left to the placer, which puts it beside the voter about 400 um
north of these pins, where the stall path keeps 2.13 ns of slack (1.817 ns
in release 2.0, run 43; run 24,
runs/congestion_floorplan.rst). Anchoring it beside the pins drew the
signatures into the middle band and crowded the routes there. The other
retire and restore pins of each core, the byte masks included, lie on the
west edge within its band. The voter and the sequencer sit in the west strip
of the middle band. The APB front end and
the register file sit in the north-west corner, below the APB pins. The north
edge holds the APB pins, ``clk`` above the west strip, ``pclk``, both resets,
``irq``, ``reset_req`` and the scan pins.

Each core has 171 retire inputs, one stall output, 72 restore outputs and one
ready input, so the west edge carries 735 signal pins. On a west edge of
2,321 um or more that is one pin every 3.2 um, against a met3 track pitch of
0.68 um. The north edge carries 107 signal pins above a strip of at least
220 um, one every 2.1 um.

12.4 Spare cells
----------------

Spare cells take at least 3% of the standard-cell area, and every logic cell
must lie within 100 um of a spare of each type. Each cluster holds a NAND2,
a NOR2, an inverter, a mux2, a buffer and a scan flop, the smallest drive of
each, with their inputs tied low by one tie cell. A cluster is 20.7 um long
and 56.3 um2. Spare flops are clocked from the ``clk`` tree, and from the
``pclk`` tree in the APB corner. From release 2.0 the clusters are placed
before the scan chains are stitched, and each spare flop takes ``scan_en``
at its scan enable, so that it stands on a chain like any other flop. A
change that uses a spare flop then keeps the chains as they are. In release
1.x the spare flops stood off the chains, and each respin put the flops that
it used on a chain by a further script.

The clusters stand on a staggered lattice over every row, on which no point
lies farther than p/sqrt(3) from a cluster at pitch p. The pitch starts at
90 um and is widened while the clusters take more than 3% of the cell area,
but never so far that a point lies beyond 100 um less half a cluster and
2 um of legalization (87.65 um) from a cluster centre. A scan on a 15 um grid
then adds a cluster wherever a free point is still out of that reach, such
as in the gaps between macros. The first placed runs gave 3.2% to 3.8% of
the cell area. The measured share and distance of the routed layout will be
recorded in the run records.

13 Power grid
=============

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps.
The met5 straps cross the macros and join their met4 supply stripes, so all
nine macros are connected through met5. The supply enters at the met5 strap
ends on the west and east edges, where the chip's ring meets the block, and
the drop is judged from there. Signals route on met1 to met5.

The static drop must stay within 3% per rail at the slow corner, or 48 mV at
1.60 V. The SRAM power is taken as 6 mW per macro, an estimate, which gives
54 mW or 34 mA for the nine. The macros are flush with the east edge, so the
east feed reaches them over the shortest length of met5. The standard-cell
power comes from the activity of the sustained workload, and it and the
measured drop will be recorded in the run records.

14 Timing budgets
=================

Budgets count from the mean clock arrival at the registers, with 0.4 ns of
setup uncertainty, 50 ps of hold uncertainty and 5% OCV derate. Setup is
checked at ss, 1.60 V, 100 C and hold also at ff. The following table
derives the time left inside the block on each boundary path.

===================================  ===========================  ================================
Path                                 Derivation                   Time in the block
===================================  ===========================  ================================
retire inputs to pin registers       13.333 - 5.3 - 0.4           7.633 ns
retire inputs to stall outputs       13.333 - 5.3 - 3.3 - 0.4     4.333 ns
state flags to stall outputs         13.333 - 3.3 - 0.4           9.633 ns
restore registers to outputs         13.333 - 6.0 - 0.4           6.933 ns
``restoreK_ready`` to registers      13.333 - 6.0 - 0.4           6.933 ns
APB inputs and outputs               40 - 20 - 0.4                19.6 ns
``irq``, ``reset_req``               13.333 - 5.3 - 0.4           7.633 ns
SRAM read data to its register       13.333 - 7.0 - 0.4           5.933 ns (estimate)
===================================  ===========================  ================================

The stall path is the hardest. Its 4.333 ns must cover a derated path, so the
undivided delay may be 4.333/1.05 = 4.127 ns. The base revision keeps 1.0 ns
of slack at the slow corner on it, so that respin (a) can add spare gates,
which leaves 3.333 ns derated, or 3.17 ns before derate, for the input
buffers, at most three gate levels, the output buffers and the wire. The pins
and the stall control sit together at the middle of the west edge for this
reason. The flow times the stall outputs against an output delay 1.0 ns
longer than their budget (flow/vru_flow.sdc), so that its repair keeps the
margin, while sign-off reads constraints/vru_func.sdc alone.

Every other output leaves from a register beside its pin. The CRC stage 1
tree has seven XOR2 levels in one cycle, and the SRAM read data is registered
beside the macro before it crosses any channel. Each crossing and each
asynchronous input is held to one ``clk`` period of delay, so the address and
data held by the APB request arrive before the request passes its
synchronizer.

15 Respin provisions
====================

One change is prepared for a metal-only respin of the 2.0 base. It is a
script on the routed database that uses spare cells only, proved equivalent
to the changed RTL, and leaves everything at li1 and below and the clock
tree unchanged.

Respin (a) holds a retiring I/O store until every earlier retirement is
agreed. The base revision already closes the interval before each I/O
store, decides that close whether or not the store is accepted (section
5.1), and keeps the registered flags for ``count_k /= 0`` and for a pending
vote or recovery. The change adds to both copies of the stall gate the term
``retK_valid & retK_io & (count_k /= 0 | pending)`` for each core, 12
spare gates (3 NOR2, 3 inverters and 6 MUX2) within the 1.0 ns kept on the
stall path, which leave 1.806 ns of stall slack in revision a (run 43). It
takes no spare flop, so the revision stays full scan without a change to
the chains. The script moves each armed flag off the cell of both copies
that ANDs it with that core's ``io`` input, so the layout flow keeps those
six cells from the repair after the clock tree, which may rebuild logic
cones into other gates.

The escalated-rollback flag (section 9.4) and the count compare of the
minority resync (section 7.1) were the metal-only respins (b) and (c) of
the earlier releases and are base function from release 2.0. Releases 1.0
and 1.1, with their respin revisions, are built from their own commits.

15.1 Held I/O store
-------------------

With respin (a), an I/O store presented with records ahead of it in the
open interval is stalled in cycle 0. Its I/O close happens in that cycle all
the same, with no record accepted, so the signatures of the closed interval
are voted. The store is held in cycles 1 to 3 by the pending term, and after
a unanimous vote it is accepted in cycle 4 as the first record of the new
interval, so the vote latency stays at 4. After a failed vote it stays held
through the recovery, and the restart repeats no device write.

The held term is combinational from ``retK_valid`` and ``retK_io`` and from
registered flags only, like the other terms of section 8, so the store is
stalled in the cycle in which it is presented. It is held wherever it falls
in the interval: after the first record, in mid-interval, in the place of
a count close, and in cycles 1 to 3 after a count close, where the open
interval is empty and the pending term alone holds it. An I/O store that
is the first record of an empty interval with no vote pending is accepted
at once.

Two other readings of the change fail, and the base rules exclude both. A
stall on the pending flag alone lets the store be accepted in the cycle of
its close, before the flag rises, so the device write leaves before its
vote. A close decided only on acceptance never happens once the store is
stalled, so no vote starts, the interval stays open and all cores hang. In
the base revision neither can be seen, because the store is accepted in
the cycle of its close.

16 Findings of the models
=========================

The close, vote and recovery rules were model-checked before their RTL was
written, with three cores, a log of 4 entries, an interval length of 2 and
two faults (model/README.rst). The models were extended for DR-10 to DR-15
with a device load, a jump that writes PC + 4, register upsets without a
record, the register vote, the kept newest record and the restart window.
For DR-16 and DR-17 the protocol model was extended with cores that idle in
some cycles while the others retire, each with its own counts and
newest-record registers, and for release 2.0 with stale start PCs, the walk
of a leading core and three checks of DR-18 to DR-20. For DR-42 to DR-54
it keeps restart points beside the newest-record registers, that of
``rst_n`` at the reset PC among them, and the start PC votes of section
7.2. It checks that every resync restarts at the agreed successor, that no
full rollback in which one core alone holds records of C restarts where
only that core's records vote, and that a reset request follows only a
third strike, the abort of a full rollback or the open lag case below.
The following table gives the runs of ``make model`` on the current models
(run 95), which passed. Each earlier rule fails them with a counterexample,
kept as a broken copy of the model (model/README.rst).

=================================  ==========  ==========================================================
Check                              States      Rules
=================================  ==========  ==========================================================
protocol model                     3,111,149   the rules of sections 5 to 8
protocol model, I/O store held     2,476,863   respin (a), no device write ever repeated
protocol model, lag                2,254,209   section 7.1, L = 2, D = 4, four idle cycles, an idle restart cycle
protocol model, lag, L = 3         171,494     section 7.1, one idle cycle during a pending vote
protocol model, lead (DR-18)       985,310     a core b one record ahead, R kept, dropped in O and at the end of C
protocol model, idle (DR-19)       1,738,503   one core retires while two idle, ready low, section 7.2
protocol model, abort (DR-44)      445,321     the idle check with four idle cycles, ports ready together
protocol model, four (DR-20)       2,331,227   L = 6, D = 10, a lag and a lead of four at an I/O close
pipeline model                     34,080      cycles 0 to 4 of section 2.3 and the restart wait
=================================  ==========  ==========================================================

The models led to the following rules, which this specification states.

* The record R dropped by a minority resync stays in every log until the
  resync ends, and the minority is undone from its own newest entry at the
  decision (section 7.1). A head moved back at the decision left the
  majority's register write of R outside the log after an abort.
* A failed vote stalls from cycle 4 (section 8). A recovery flag one cycle
  later let a close in cycle 4 open a third interval.
* An I/O store that closed an interval before that interval's vote failed
  into a full rollback is executed again (section 7.2). This is the DR-4
  limit of the base revision, and only the held I/O store of respin (a)
  passes the strict rule that no device write is repeated.
* A minority resync copies core a's unvoted open interval, so a fault there
  reaches the minority and the next vote escalates to a full rollback
  (section 7.5).
* A core that took its set-PC before an abort stays stalled and takes the
  commands of the following rollback (section 7.5).
* The decision is seen 4 cycles after the close. After idle cycles ahead of
  an I/O store, the vote latency counts from the I/O store.
* Without the register vote, a register upset that no record wrote survives
  a full rollback. Without the keep rule a device load is read twice, and
  keeping every register record restarts past a jump. Without the restart
  window a core that never restarts holds the restart wait for ever.
* A register upset that core a's open interval reads and overwrites, and a
  fault in the result of a jump that is a's newest record, pass through a
  minority resync unseen (section 7.5).
* With the rule of release 1.0, in which both majority cores drop R, a
  majority core that lags core a by one record when R is dropped loses a
  record it never presented. Its count wraps when its open interval is empty
  (DR-17), it undoes a record agreed before the checkpoint when its whole
  log is empty (DR-16), and it drops its own newest record, whose write then
  stays outside its log, when its open interval holds records (DR-17). The
  count compare of respin (c), which is the rule of section 7.1 for a
  lagging core, passes all three.
* With the rule of release 1.1, a core b that leads core a when R, dropped,
  was the last entry of C has its checkpoint moved past records that no vote
  covered (DR-18). With the first rule of release 2.0, which kept those
  records in b's open interval, b differs from core a after the resync and
  its second executions fail the next vote. The walk of section 7.1 passes
  both, for R kept and dropped.
* Voting the start PCs of cores that idled through C restarts a full
  rollback at the interval before it (DR-19). Compared on two count bits, a
  lag or lead of four drops a record from a core that does not hold it
  (DR-20).
* With lag the rules leave one case open, which the lag models end with a
  reset request: an abort after a lagging minority's redo has started leaves
  writes beyond its head. A majority core that lags when R is kept restarts
  past R, and the next vote finds it.
* When the reference majority has no entry since the checkpoint, a restart
  at its newest PC + 4 runs every core past a jump that ended the last
  agreed interval, and after ``rst_n`` at PC 4, where no vote can see it
  (DR-42). Executing the newest agreed record again, with restart points
  left by every recovery and by ``rst_n`` at the reset PC, passes, so a
  first two-to-one vote never needs a reset request (DR-48). The full
  rollback after an abort of such a resync must restart at R, or the link
  register is lost, and must give R's register its old value whatever the
  shadows vote, or a core b that led with a write of that register leaves
  it in two shadows (DR-44). Without respin (a), a leading core b's records
  can include an I/O store that the device has taken, and the restart
  executes it again (section 7.5).
* When two cores have no entry since the checkpoint, votes taken in
  rotation from the start PCs of C give both of them the start PC of the
  third core, so that core's records alone decide where a full rollback
  restarts, on a second strike and after the abort of a resync that kept R
  below the checkpoint (DR-46, DR-47). The same holds for agreeing cores
  whose C is empty and whose O holds records (DR-49), and for an idle core
  whose newest record is a jump beside such a core (DR-54). The votes of
  section 7.2, after the newest record, from the start PC of O, and from
  the start PC of O of another core before the rotation, pass: no full
  rollback in which one core alone holds records of C takes its restart
  from that core alone.

The models leave out faults in PCs, types and addresses, the APB side and
interval lengths other than 2, 3 and 6. Cores lag each other only in the
six lag checks, which allow one fault, no register upset and, but for the
idle and abort checks, no aborted recovery, with at most four idle cycles.
At four idle cycles the abort check holds the ready inputs of all three
ports together. Only the
lead check reaches the walk over an R dropped in O, with a lead of one, and
only the four check a lead of four, at an I/O close.

The models hold for a log of 512 entries without change. They are written at
their smallest size, with logs of 4 to 10 entries and intervals of 2 to 6
records, and no rule depends on the value of the depth. Pointers and counts
are compared by relation (a count against the interval length, core b's
count against core a's, the head against the checkpoint), and the log is
kept relative to the checkpoint rather than as a ring, so the wrap of the
pointers lies outside the models at either depth. The pipeline model holds
no log and does not use the depth. In the protocol model the depth sets the
size of each log and enters three rules, each as a relation that holds at
any depth or as a figure that the model sets for its own size.

* The head must stay below D when a record is logged, and a log holds two
  intervals at most. Both follow from L <= D/2 at any depth (section 3).
* A recovery is aborted at its bound, which the model sets for each of its
  sizes as 2D + 4 cycles for a minority resync and D + 4 for a full
  rollback, because it copies a single register. The unit's bounds follow
  from the count of section 7.4 at any depth.
* A repeated instruction is told from the next loop of the program by its
  distance in instances. This rule belongs to the model's program and not
  to the unit.

A check at 512 would therefore reach no state that the smallest size does
not. The reference model and the trace checker take the depth as a
parameter.

17 Derivative ``vru512``
========================

The derivative ``vru512`` is the design of this specification with a log of
D = 512 entries per core. It serves a chip whose software wants intervals of
256 retirements. Its top module is ``vru``, and its ports, port prefixes and
budgets, clocks (``clk`` at 75 MHz, ``pclk`` at 25 MHz) and modes (``func``
and ``shift``) are those of the base. Sections 2 to 11, 14 and 15 hold for
it with D = 512 and its own log macro, and sections 17.4 to 17.9 take the
place of sections 12 and 13. The 2.0 base with 256 entries stays as
released.

17.1 Depth and widths
---------------------

The depth is set by the define ``VRU_LOG_DEPTH`` in the derivative's design
file. The RTL defaults it to 256, so the base builds from the same sources,
and no unit is copied. The following table gives what changes with the
depth.

=====================================  =====================================  =====================================
Item                                   Base, D = 256                          ``vru512``, D = 512
=====================================  =====================================  =====================================
log macro                              ``sky130_sram_1kbyte_1rw1r_32x256_8``  ``sky130_sram_2kbyte_1rw1r_32x512_8``
macro size                             479.78 x 397.5 um                      683.1 x 416.54 um
nine macros                            1.716 mm2                              2.561 mm2
log address                            8 bits                                 9 bits
head, close index, checkpoint, count   9 bits                                 10 bits
interval length at the stall control   10 bits                                11 bits
interval after reset                   128 retirements                        256 retirements
INTERVAL write clamp                   16 to 128                              16 to 256
OCCUPANCY field value                  0 to 256                               0 to 512
ID                                     0x56520200                             0x56520201
=====================================  =====================================  =====================================

The OCCUPANCY fields are 10 bits wide at both depths, and in the base the
top bit of each reads zero, as in release 2.0. LAST_RECOVERY and the
sequencer's cycle counter stay 16 bits. The vote latency of at most 5 cycles
and the rate of one retirement per core per cycle are those of the base,
because the depth changes no stage of the pipeline of section 2.3.

17.2 Telling the derivative from the base
-----------------------------------------

Software reads ID to tell the two apart. The upper three bytes are equal,
and the low byte is 0x01 for a 512-entry log and 0x00 for the base. INTERVAL
also resets to a different value, but software may have written it since,
so ID is the register to read.

17.3 Interval and recovery bounds
---------------------------------

The interval after reset is D/2 = 256 retirements, and a write to INTERVAL
is clamped to 16 to 256 (section 5.2). A log then holds at most 259 entries
at a decision (section 7.4).

The requirements give the recovery limits at D = 256, 560 cycles for a
minority resync and 270 for a full rollback, and scale them with the depth.
The sequencer aborts a recovery at the bounds of section 7.4, which equal
the limits at D = 256 and lie within them at 512. The following table gives
the worst case of section 7.4, the sequencer's bound and the specification's
limit at D = 512, each counted to the end of the recovery.

================  =========================  ===================  ====================
Recovery          Worst case                 Sequencer bound      Limit
================  =========================  ===================  ====================
minority resync   2(D - 1) + 38 = 1,060      2D + 48 = 1,072      560 x D/256 = 1,120
full rollback     (D/2 + 3) + 39 = 298       D + 14 = 526         270 x D/256 = 540
================  =========================  ===================  ====================

The testbench's recovery figures are scaled to a depth of 256 before they
are held to 560 and 270 cycles (section 7.4), which holds them to 1,120 and
540 cycles at 512.

17.4 Outline
------------

The outline is derived as in section 12.1, from the measured area, as a
rectangle of 1.3:1 with its long edges west and east, at 46% utilization
counting cells, taps and macros over the core. Taps stand once in every
28 um of each row that is not under a macro, so they take 0.46/28 = 1.64%
of the area outside the macros. The floorplan script derives the outline
from the derivative's synthesized netlist until the outline is frozen, with
the flops counted at their scan size. The following table gives the
derivation.

===========================================================  ===========================
Quantity                                                     Value
===========================================================  ===========================
macros, 9 x 683.1 x 416.54 um                                2.561 mm2
standard cells after synthesis                               0.276 mm2 (276,224 um2)
added by the scan twins                                      0.040 mm2 (39,967 um2)
core area, (cells + macros x 0.9836)/(0.46 - 0.0164)         6.391 mm2
width, sqrt(area/1.3), down to the 0.46 um site              2,217.20 um
height, 1.3 x width, down to the 2.72 um row                 2,880.48 um
height after nine rows added for the macro rows (17.6)       2,904.96 um
die, with the 10 um margin rounded up to the site and row    2,237.44 x 2,926.72 um
die area                                                     6.548 mm2
===========================================================  ===========================

The core of 2,217.20 x 2,880.48 um gives 46.0% by the same count. The rows
added for the macro positions (section 17.6) take it to 45.6% and an aspect
of 1.310. The die lies inside the derivative's die-area goal of 6.37 to
6.63 mm2.

17.5 Macro arrangement
----------------------

A row of three macros with two gaps of 40 um and the narrowest strip of
220 um needs 3 x 683.1 + 2 x 40 + 220 = 2,349 um, more than the core width
of 2,217.20 um. The floorplan script chooses the arrangement from the macro
size, and here it stands the macros in two columns flush with the east core
edge, with a gap of 59.80 um between the columns (60 um on the site grid).
The columns take 2 x 683.1 + 59.80 = 1,426.00 um, and the west strip the
remaining 791.20 um.

Each lane has two macro rows, and the lanes follow each other from north to
south as in section 12.2. Row a holds the address and type macro in the
west column and the new value macro in the east column. Row b holds the old
value macro in the east column, and the slot beside it in the west column
is open to logic.

The following table gives the pin sides of the macro in R0, from its LEF
view.

=====  =====  ============================================================================
Edge   Layer  Pins in R0
=====  =====  ============================================================================
south  met4   write data ``din0``, write mask ``wmask0``, write address ``addr0[1:0]`` and
              read address ``addr1[8:7]``
west   met3   write address ``addr0[8:2]``, ``csb0``, ``web0`` and ``clk0``
north  met4   read data ``dout1``, ``clk1`` and read address ``addr1[1:0]``
east   met3   read address ``addr1[6:2]`` and ``csb1``
=====  =====  ============================================================================

MX mirrors the macro about its horizontal axis, which swaps the south and
north edges and keeps the west and east edges. Row a of each lane is placed
in R0 and row b in MX, so the write pins of both rows face the lane's own
channel between them, and the read pins face the channels shared with the
neighbouring lanes. Because ``addr1[8:7]`` lie on the write edge, every
write channel also carries two read address bits of each macro of its lane.
The following table gives the rows from north to south.

===  ====  ========  ===========  ===========  ===============================  ===================================
Row  Lane  Lane row  Columns      Orientation  Write pins face                  Read pins face
===  ====  ========  ===========  ===========  ===============================  ===================================
0    0     a         west, east   R0           south, lane 0 write channel      north, channel at the north edge
1    0     b         east         MX           north, lane 0 write channel      south, channel between lanes 0 and 1
2    1     a         west, east   R0           south, lane 1 write channel      north, channel between lanes 0 and 1
3    1     b         east         MX           north, lane 1 write channel      south, channel between lanes 1 and 2
4    2     a         west, east   R0           south, lane 2 write channel      north, channel between lanes 1 and 2
5    2     b         east         MX           north, lane 2 write channel      south, channel at the south edge
===  ====  ========  ===========  ===========  ===============================  ===================================

Only R0 and MX are used, so the macros stay unrotated and the met5 straps
cross their met4 supply stripes. Each macro's top edge is placed 0.8 to
1.5 um above a multiple of 6.9 um, where the router reaches the SRAM pins,
and its bottom edge on a row boundary, as in the base.

17.6 Channels and placement
---------------------------

Six rows with pins on both long edges need seven horizontal channels. The
channels at the north and south edges take pins from one side only, and
their share is 38.0 um with a minimum of 35 um. The five inner channels
share the rest of the height, (2,880.48 - 6 x 416.54 - 2 x 38.0)/5 = 61.0
um each, with a minimum of 55 um.

A row's bottom edge stands on a placement row and its top edge 0.8 to
1.5 um above a multiple of 6.9 um, and only one position in about 26 meets
both, 13.6 to 62.6 um apart. The floorplan script therefore chooses the six
positions together, so that every channel keeps its minimum and lies
nearest its share. Where no choice fits, the core grows by one placement
row at a time, at most twelve, and the script stops beyond that. Nine rows
were needed. The following table gives the channels from north to south.

=======  ===========================  ======  ==================================================
Channel  Position                     Height  Pins
                                      (um)
=======  ===========================  ======  ==================================================
1        north edge                   37.70   read pins of lane 0 row a
2        lane 0 write channel         59.46   write pins of lane 0 rows a and b
3        between lanes 0 and 1        59.46   read pins of lane 0 row b and lane 1 row a
4        lane 1 write channel         59.46   write pins of lane 1 rows a and b
5        between lanes 1 and 2        59.46   read pins of lane 1 row b and lane 2 row a
6        lane 2 write channel         59.46   write pins of lane 2 rows a and b
7        south edge                   70.72   read pins of lane 2 row b
=======  ===========================  ======  ==================================================

Soft placement blockages cover the column gap beside each row of two,
reaching 20 um into the channels above and below it, and every channel east
of the strip, reaching 40 um into the strip where the channel's routes fan
out. The placer then keeps the logic in the strip and the slots and leaves
room for the routes of the macro pins, while repair and clock buffers can
still stand in the channels.

The placement density is 0.30, against the base's 0.55, so that the logic
spreads over the wider strip and the slots, and covers about 2.0 mm2. At
that density the logic's pins take about half as many met2 tracks per area
as in the base, so the global router holds back 20% of met2, against 25% in
the base. The
run record of the derivative's floorplan trials gives the trials that led
to it. The read data of a row a macro leaves its north edge into a channel
that holds no registers, so it is registered in the strip or a slot, after
the channel, and not beside the macro as in section 14. The read data
arrives about 7 ns into the cycle, which leaves time for the longer route.

17.7 Placement of the pins
--------------------------

The pins are placed as in the base (section 12.3). The retire and restore
pins of each core lie on the west edge (met3) within its band, and the band
edges lie in the middle of channels 3 and 5, between the lanes. The valid,
I/O and stall pins of all three cores stand together at the middle of the
west edge. The APB pins, both clocks, both resets, ``irq``, ``reset_req``,
the scan pins and ``test_mode`` lie on the north edge above the west strip
(met2). The west edge carries the 735 signal pins of section 12.3 over
2,904.96 um, one every 4.0 um, and the north edge its 107 over the strip of
791.20 um, one every 7.4 um.

17.8 Power grid
---------------

The grid is planned as in section 13. Met1 rails, met4 vertical straps at a
pitch of 27.14 um and met5 horizontal straps at a pitch of 27.20 um cover
the die, and the met5 straps are fed from their west and east ends. The
met5 straps join the macros' met4 supply stripes. The macro grid finds the
macro type by query, so one grid script serves both depths.

The SRAM power is taken as 6 mW per macro, an estimate from a typical-only
model, which gives 54 mW or 34 mA at 1.60 V for the nine. The macros stand
flush with the east edge, so the east feed reaches them over the shortest
length of met5. The block's power at the sustained workload and its static
drop against the limit of 3% per rail are recorded with the derivative's
sign-off run.

17.9 Spare cells
----------------

The clusters are those of section 12.4. Each holds a NAND2, a NOR2, an
inverter, a mux2, a buffer and a scan flop with one tie cell. They stand on
a staggered lattice over every placement row that is not under a macro, and
gap fillers cover the points that the lattice misses. The pitch starts at 90
um and is widened toward 3% of the cell area, but never beyond 151 um, the
pitch at which every point stays within 87.65 um of a cluster centre (87.65
x sqrt(3) = 151.8 um). At this outline the lattice also covers the seven
channels and the column gaps, where repair and clock buffers stand beside
the macro pins, so the pitch reaches its limit and the spares take about 4%
of the cell area, against 3.3% in the base. The floorplan check holds the
derivative's share between 2.5% and 5%. The measured share and the largest
distance from a logic cell to a spare of each type are recorded with the
derivative's sign-off run.

17.10 Respin (a)
----------------

Respin (a) of section 15 is applied to the derivative by the same script,
which finds its nets by query in the derivative's routed database. The
stall path of the derivative must keep the 1.0 ns of section 14 for the
change, and the derivative's revision a is signed off under the
derivative's limits, the retire budgets included.

17.11 Protocol models
---------------------

The protocol and pipeline models need no change for the derivative, for the
reasons given at the end of section 16.

18 Power
========

Release 4.0 lowers the power of both levels on the sustained workload by at
least 15% against release 3.0, with the same function, ports, cycle bounds,
outline and budgets. The goals are 96.7 mW for the base and 108.4 mW for the
derivative, judged by the sign-off power check at ss, 1.60 V and 100 C with
6 mW added for each SRAM. Revision a of each level has the same goal.

18.1 Power of release 3.0
-------------------------

The following table gives the sign-off power of the 3.0 layouts by group,
in mW (run 53, runs/power_3_0.rst). The macro figures rest on the typical
SRAM view and are estimates.

======================  ======  ==========
Group                   Base    Derivative
======================  ======  ==========
Clock tree              9.20    10.69
Flops                   11.34   11.38
Combinational cells     13.25   14.09
Macros, Liberty         25.98   37.44
Macros, fixed adder     54.00   54.00
Total                   113.77  127.61
======================  ======  ==========

The Liberty power of a macro is the energy of its two clock pins, 9.59 pJ for
each edge of ``clk0`` or ``clk1`` on the 32x256 macro and 13.81 pJ on the
32x512 macro, whether the port is selected or not. Port 1 is read only by
the sequencer during a recovery, and the workload runs none. Of the
flops, 1,926 take a new value at most once an interval in the workload
(section 18.5), and each of them costs 2.3 to 2.85 uW for its clock alone.

18.2 Measures
-------------

The following table gives the measures in order of expected return, with
the saving that each is expected to give. A flop behind a closed gate costs
about 0.22 uW, as in the shadow register files, and the gates' own power is
about 0.05 mW in all.

==================================================  =====  =========  ==========
Measure                                             Flops  Base (mW)  Derivative
                                                                      (mW)
==================================================  =====  =========  ==========
Gated ``clk1`` on every macro (section 18.3)        none   12.95      18.64
Gated sequencer registers (section 18.5)            1,255  2.86       2.90
Gated read data registers and read flags            297    0.62       0.62
Gated interval start PCs                            192    0.51       0.51
Gated event counters                                128    0.34       0.34
Gated close indexes and checkpoints                 54     0.14       0.15
Clock tree of named buffers and inverters (base)    none   0.61       none
Downsizing on paths with slack after routing        none   not known  not known
Lane logic placed by lane (derivative)              none   none       not known
==================================================  =====  =========  ==========

The savings must reach 17.07 mW in the base and 19.21 mW in the derivative.
The gates are expected to give 17.37 mW in the base, 0.30 mW over its need,
and 23.11 mW in the derivative. The base's goal therefore rests on the
figures of the idle registers within about 6%, and the clock tree, whose
saving was measured on the 3.0 placement (run 54), and sizing are its
margin. The figure of each measure is recorded in the run records.

18.3 Read-port clocks
---------------------

Each macro's ``clk1`` is the output of its own clock gate inside
``vru_log_sram``. The gate is enabled in a cycle in which any of the
following holds, and then passes the rising edge that ends that cycle.

* The sequencer requests a read of the macro (``rd_en``), so the edge at
  which the macro samples ``csb1`` low passes.
* A read was sampled at the previous edge, so one more edge passes after
  each read burst. The macro then samples ``csb1`` high and the read data
  register takes the data of the last read.
* The core domain is in reset (synchronized ``rst_n`` low).

The test enable is ``scan_en``. ``clk0`` stays ungated, because every
retirement writes one entry into each of its core's three macros. The read
data register and the flag that marks a read sampled at the last edge are
clocked from the gated clock, so the register keeps its half-cycle relation
to the macro's read port. It loads at the edge after a read and holds
between reads, and an address presented in cycle N gives data in cycle
N + 2, as in section 11.

18.4 A read and a write of one entry
------------------------------------

The two clock pins of a macro have different insertion delays once
``clk1`` is gated, so a read on port 1 and a write on port 0 of the same
entry at the same edge have no defined outcome. The sequencer never issues
one. Every core is stalled from cycle 4 of the vote that starts a recovery
(section 2.3), so the last retirement's entry is written at the edge that
ends cycle 4. The sequencer registers the log state in cycle 5 and issues
its first read in cycle 6, which the macro samples two edges after that
write. During a recovery port 0 writes only the minority's log, by the copy
of section 7.1, and the copy starts after the minority's last undo read.
An abort clears the read tags at the edge that ends the abort cycle, so no
copy is written after that edge, and the recovery that follows starts one
cycle later and reads first two cycles after its start (section 7.4). A
simulation assertion in ``vru_log_sram`` fails on a port 0 write and a
port 1 read of one address at the same edge outside scan shift.

18.5 Read port and gated registers after reset
----------------------------------------------

While the core domain is in reset every read-port gate is enabled and
``rd_en`` is low, so each macro samples ``csb1`` high at every edge of the
reset and leaves it with its read port deselected. The read-sampled flag
is low from the first edge of the reset. The read data registers have no
reset. They are unknown until the first read of each macro and are used by
the sequencer only with a valid tag, so no output depends on them before
then. Every port stops deselected after a burst, so the first read of the
next recovery finds the port as after reset.

The following registers move behind clock gates of their own. Each gate is
enabled in every cycle in which its register can take a new value, so every
register shows the same values as before. Every gated register that has a
reset value takes it asynchronously from ``rst_n``, so a reset needs no
edge through the gate.

==================================  =====  ====================================
Registers                           Gates  Enable
==================================  =====  ====================================
Sequencer state, read issue, tags,  4      the decision cycle of a recovery and
command queues, restore outputs            every cycle in which the sequencer
and last recovery cycles                   is not idle; one gate for the
                                           control and one for each lane
Interval start PCs of a log         3      a load, either close marker, or a
                                           record into an empty open interval
Close index and checkpoint          3      a load, either close marker, or an
                                           agreement
VOTES, STRIKES, RESYNCS and         4      the counter's own event
ROLLBACKS
==================================  =====  ====================================

The sequencer is not idle in the last cycle of a recovery, whether it ends
or is aborted, so the edge that ends that cycle passes the gates. At that
edge the restore outputs go idle, the queues empty and the tags clear, and
the sequencer's gates close with every port idle, also where an abort
raises ``reset_req`` and no recovery follows. The status pulses of the
sequencer, the registers that hold the count compare of the first issue
cycle, the restart wait of section 7.3 and the stall flags stay on the free
clock. The tags and the queue keep their last values between recoveries,
and neither is read without a valid flag. The counters are written by no
APB access, so their own events are their only loads.

18.6 Clock tree, sizing and placement
-------------------------------------

The base takes the derivative's tree of named buffers and inverters, with
a clkbuf_8 or clkinv_8 at least on every leaf that drives a macro clock pin,
and 0.10 ns of hold margin in both modes. A macro's ``clk1`` pin goes back
after the tree on its gate's output, through a clkbuf_16 beside the gate,
and the gate is sized to sdlclkp_4. The read data registers below a gate
can stand up to 1.5 mm from their macro, and that wire on a shared leaf
slowed the registers' clock edges beyond the 150 ps limit (run 66). Each
gate's test enable moves after the tree to its nearest ``scan_en`` leaf,
because the tree step moves gates toward their registers.

Sizing on paths with slack was tried after the tree and on the global
routes, keeping at least 0.5 ns of setup slack at ss, and gave nothing
(runs 55, 56 and 58, runs/power_4_0.rst), so the flow has no sizing pass.
The drivers of the macros' address and mask pins keep the treatment of
section 11 in every case.

The derivative's lanes were tried in placement regions of their own, which
lengthened the wires and left the global route over capacity (run 60). Its
placer instead swells cells where the routes would fill 90% of a gcell, so
that the logic beside the stall pins spreads and the global route ends with
no overflow.

18.7 Ports
----------

No measure changes what the ports show. The cycle of every output, the
recovery bounds and the register values are those of release 3.0.
