=================================
Voter and Resync Unit: Interface
=================================

1 Ports
=======

The block ``vru`` has one retire link and one restore port for each of the
three cores (K is 0, 1 or 2), an APB3 slave, two status outputs and the scan
pins. An input budget is the external delay after the clock edge, and an
output budget is the external delay that the receiver needs before the next
edge. Both count from the mean clock arrival at the registers. The following
table lists every port.

==================  =====  =====  =====  ==============  =========================================================
Name                Dir    Width  Clock  Budget          Description
==================  =====  =====  =====  ==============  =========================================================
``clk``             in     1                             core clock, 75 MHz
``rst_n``           in     1      async                  core-domain reset, active low
``pclk``            in     1                             APB clock, 25 MHz, asynchronous to ``clk``
``presetn``         in     1      async                  APB-domain reset, active low
``retK_valid``      in     1      clk    5.3 ns          core K presents a retire record
``retK_pc``         in     32     clk    5.3 ns          PC of the retired instruction
``retK_rd``         in     5      clk    5.3 ns          destination register, 0 when none is written
``retK_result``     in     32     clk    5.3 ns          value written to ``rd``
``retK_st_addr``    in     32     clk    5.3 ns          byte address of the store, word address in [31:2]
``retK_st_data``    in     32     clk    5.3 ns          store data, already in its byte lanes
``retK_st_mask``    in     4      clk    5.3 ns          store byte mask, 0 when nothing is stored
``retK_old``        in     32     clk    5.3 ns          old value of the written register, or of the whole
                                                         stored word
``retK_io``         in     1      clk    5.3 ns          the record is a device store, 0 for a device load
``retK_stall``      out    1      clk    3.3 ns          record not accepted in this cycle, combinational
``restoreK_op``     out    4      clk    6.0 ns          restore command code, registered
``restoreK_addr``   out    32     clk    6.0 ns          register number, word address or PC, registered
``restoreK_data``   out    32     clk    6.0 ns          value to write, registered
``restoreK_mask``   out    4      clk    6.0 ns          byte mask of the write, registered
``restoreK_ready``  in     1      clk    6.0 ns          core K takes the command presented in this cycle
``apb_psel``        in     1      pclk   20 ns           APB select
``apb_penable``     in     1      pclk   20 ns           APB enable
``apb_pwrite``      in     1      pclk   20 ns           APB write
``apb_paddr``       in     12     pclk   20 ns           APB byte address, [1:0] ignored
``apb_pwdata``      in     32     pclk   20 ns           APB write data
``apb_prdata``      out    32     pclk   20 ns           APB read data
``apb_pready``      out    1      pclk   20 ns           APB ready
``apb_pslverr``     out    1      pclk   20 ns           APB error
``irq``             out    1      clk    5.3 ns          interrupt, registered
``reset_req``       out    1      clk    5.3 ns          reset request after a third strike or an aborted
                                                         full rollback (specification, section 6),
                                                         registered
``scan_en``         in     1      test   20 ns shift     scan shift enable, low in functional use
``test_mode``       in     1      test   20 ns shift     bypasses the reset synchronizers, low in functional use
``scan_in``         in     9      test   20 ns shift     scan chain inputs
``scan_out``        out    9      test   20 ns shift     scan chain outputs, low while ``scan_en`` is low
==================  =====  =====  =====  ==============  =========================================================

In the ``shift`` mode both clocks run at 50 ns and every port has 20 ns each
way. ``scan_en`` and ``test_mode`` are held low in the ``func`` mode. The
sizes derived from these budgets are in the specification, section 14.

2 Retire link
=============

A record is accepted at a rising edge of ``clk`` when ``retK_valid`` is high
and ``retK_stall`` is low in the cycle that the edge ends. A record presented
while stall is high is not accepted, and the core presents a record again in
a later cycle. The unit does not require the same record to be presented
again, because nothing of a record that was not accepted is kept.

The three stall outputs are always equal. Each is combinational from the
``retK_valid`` and ``retK_io`` inputs of all three cores and from registered
state, and the byte masks do not reach it. A core's valid and I/O flag must
therefore never depend on any stall output in the same cycle. The conditions
for stall are listed in the specification, section 8.

The record is decoded as listed in the specification, section 2.2. A record
with ``retK_io`` high is an I/O store whatever its ``retK_st_mask``, and it
closes a non-empty interval, so a device load must be presented with
``retK_io`` low. Otherwise a record with ``retK_rd`` of zero writes no
register, and one with ``retK_st_mask`` of zero stores nothing. The record
feeds the signature as presented, whatever its type, so every field must be
driven to a defined value whenever ``retK_valid`` is high.

3 Restore port
==============

3.1 Command encoding
--------------------

Each restore port carries one 72-bit command. The following table gives the
codes. Codes 4 to 15 are reserved and never sent.

====  ==============  ===============================  ===========  ==========
Op    Command         ``addr``                         ``data``     ``mask``
====  ==============  ===============================  ===========  ==========
0     idle            0                                0            0
1     register write  ``{27'b0, rd}``, ``rd`` 1 to 31  value        4'b1111
2     memory write    ``{word_address[29:0], 2'b00}``  whole word   4'b1111
3     set PC          PC                               0            0
====  ==============  ===============================  ===========  ==========

On a register write the core writes ``data`` to register ``rd``. On a memory
write it writes the whole 32-bit word at the word-aligned ``addr``. On set PC
it flushes its pipeline and restarts fetching at ``addr``.

3.2 Handshake
-------------

A command is taken in each cycle in which ``restoreK_op`` is not zero and
``restoreK_ready`` is high at the rising edge that ends the cycle. A command
stays unchanged until it is taken, and the next command can follow in the
next cycle, so a port with ready held high takes one command per cycle.
After a command is taken, the next command on the port follows in the next
cycle, or up to one cycle later for each log entry between them that sends
no command, whatever ready did before. In the register vote of a full
rollback the three ports share one read per register, so a port that holds
ready low slows the other two once it is four commands behind
(specification, section 7.4).
Commands on one port are taken in the order sent. Ready has no effect while
the op is idle, and a core that can always take a command may tie it high.

A command that has not been taken is withdrawn in two cases only. When a
recovery has not had all its set-PC commands taken by its bound, it is
aborted in the cycle after the bound, and the op is idle from the cycle after
the abort. When ``rst_n`` is asserted, the op returns to idle at once. A core
must take no action on a command that was withdrawn, and must take restore
commands whenever it is stalled.

Every recovery ends with a set-PC command on all three ports, presented in
the same cycle. The recovery ends one cycle after the last of the three is
taken, and the stalls stay high in that cycle and then through the restart
wait. The wait ends in a cycle in which all three ``retK_valid`` inputs are
high, or after 8 cycles counted from the first cycle of the wait in which
any of them is high (specification, section 7.3).

3.3 Majority ports in a minority resync
---------------------------------------

A minority resync (specification, section 7.1) sends the majority ports a
few commands ahead of their set-PC in two cases. When it drops core a's
newest record R, which lies just below the checkpoint when core a has no
entry since it, and R is a register record, core a's port takes one
register write of the core's own last ``rd`` and old value, and so does
core b's when its open interval holds exactly as many records as core a's.
When core b's open interval holds more records than core a's (it leads),
b's port takes the undo of its newest entries, newest first, down to R,
with R included when R is dropped and left out when R is kept. Each
register record gives a register write of its old value, each store other
than an I/O store a memory write of its old word, and other records give
no command. These are at most five commands, and they run while the
minority's sequence runs. In every other case a majority port takes only
the set-PC. An I/O store that core b presented beyond core a's newest
record is executed again by all three cores after the restart, so the
device sees it twice from core b. Only the base revision can present such a
store, because respin (a) holds every I/O store while a vote is pending
(specification, section 7.5). The same holds for a minority core that
presented an I/O store beyond core a's newest record, and the device sees it
twice from that core. With respin (a) this remains possible only for an I/O
store that was the first record of the minority's open interval with no vote
pending, because such a store is accepted at once (specification, section
15.1).

The following table gives core b's OCCUPANCY field after the resync, from
the open-interval counts ``count_b`` and ``count_a`` at the decision. Core a
and the minority read as core b does with an equal count.

=====================  ===============  =====================  ================================
``count_b`` against    R kept           R dropped, in the      R dropped, last entry of the
``count_a``                             open interval          closed interval or below the
                                                               checkpoint
=====================  ===============  =====================  ================================
equal                  ``count_b``      ``count_b`` - 1        0
lower                  ``count_b``      ``count_b``            cannot occur
higher                 ``count_a``      ``count_a`` - 1        0
=====================  ===============  =====================  ================================

4 Registers
===========

4.1 Access
----------

The registers are reached over APB3 with 32-bit accesses at byte offsets,
and ``apb_paddr[1:0]`` is ignored. Each access goes through the clock
crossing of the specification, section 9.3, and ``apb_pready`` stays low
until it completes. An isolated access spends 4 or 5 ``pclk`` cycles in its
access phase, as the phases of the two clocks fall, and an access that
follows another directly up to 8. The first access after a core reset can
wait up to 15 ``clk`` cycles longer (section 5). A bus master must therefore
accept any number of wait states. A read returns the value of the register
in the ``clk`` cycle in which the core side performs the access. A write to a
read-only register is ignored without an error. An access to an offset that
is not in the map reads zero, writes nothing and completes with
``apb_pslverr`` high.

4.2 Register map
----------------

The following table lists the registers. Every register is in the core
domain and is reset by ``rst_n`` alone. The reset values of ID and INTERVAL
are those of the base and follow the log depth (sections 4.3 and 4.4).

======  =================  ======  ===========  ================================================
Offset  Name               Access  Reset        Function
======  =================  ======  ===========  ================================================
0x000   ID                 RO      0x56520200   block identification
0x004   INTERVAL           RW      0x00000080   interval length
0x008   STATUS             RO      0x000000C0   vote and recovery state
0x00C   EVENTS             RW1C    0x00000000   completed recoveries and escalations
0x010   IRQ_ENABLE         RW      0x00000000   interrupt enables for EVENTS
0x014   VOTES              RO      0x00000000   votes held
0x018   STRIKES            RO      0x00000000   votes that were not unanimous
0x01C   RESYNCS            RO      0x00000000   minority resyncs started
0x020   ROLLBACKS          RO      0x00000000   full rollbacks started
0x024   LAST_RECOVERY      RO      0x00000000   length of the last completed recovery
0x028   OCCUPANCY          RO      0x00000000   log entries of each core
======  =================  ======  ===========  ================================================

4.3 ID (0x000)
--------------

The following table gives the field of ID, a constant whose value depends
on the level.

=======  ======  ======  ==========  ======================================
Bits     Field   Access  Value       Level
=======  ======  ======  ==========  ======================================
[31:0]   ID      RO      0x56520200  base ``vru``, 256-entry log
[31:0]   ID      RO      0x56520201  derivative ``vru512``, 512-entry log
=======  ======  ======  ==========  ======================================

The low byte tells the log depth, and software reads it to tell the
derivative from the base. Releases 1.0 and 1.1 read 0x56520100. The value
changed with release 2.0, whose STATUS bit 8 is live in the base.

4.4 INTERVAL (0x004)
--------------------

The following table gives the fields of INTERVAL. The reset value and the
upper clamp are D/2, which is 0x0080 (128) in the base and 0x0100 (256) in
the derivative ``vru512``.

=======  ======  ======  ======  =============================================================
Bits     Field   Access  Reset   Description
=======  ======  ======  ======  =============================================================
[15:0]   LENGTH  RW      D/2     interval length in retirements. A write is clamped to 16 to
                                 D/2 and reads back clamped. It applies from the next
                                 interval whose first record is accepted after the write.
[31:16]  unused  RO      0       reads zero, writes ignored
=======  ======  ======  ======  =============================================================

4.5 STATUS (0x008)
------------------

The following table gives the fields of STATUS. RC marks a bit that a
completed read clears. Bit 8 is part of the base from release 2.0, and it
reads zero in the base of releases 1.0 and 1.1.

=======  =============  ======  =====  ==========================================================
Bits     Field          Access  Reset  Description
=======  =============  ======  =====  ==========================================================
[0]      VOTE_PENDING   RO      0      a closed interval awaits its vote, or the recovery
                                       that its vote started runs. It stays 1 while
                                       ``reset_req`` is asserted.
[1]      RECOVERY       RO      0      a minority resync or full rollback runs
[2]      RESTART_WAIT   RO      0      a recovery has ended and the stalls wait for all three
                                       valid inputs or the end of the restart window
[3]      RESET_REQ      RO      0      ``reset_req`` is asserted
[5:4]    STRIKE_COUNT   RO      0      strike count, 0 to 3
[7:6]    LAST_MINORITY  RO      3      minority core of the last minority resync, 3 when none
                                       has run since reset
[8]      ESCALATED      RC      0      set when a full rollback starts, and cleared by the
                                       completion of a STATUS read that returned it as 1 unless
                                       a full rollback started after that read sampled it
                                       (specification, section 9.4)
[9]      ABORTED        RO      0      set when a recovery is aborted on its bound, cleared by the
                                       next vote that is not unanimous, whether it starts a
                                       recovery or raises ``reset_req``
[31:10]  unused         RO      0      reads zero
=======  =============  ======  =====  ==========================================================

4.6 EVENTS (0x00C)
------------------

The following table gives the fields of EVENTS and the cycle in which the
unit sets each bit. A bit reads 1 from the cycle after the one in which it is
set, and it is cleared by writing 1 to it. Writing 0 has no effect.

=======  ==============  ======  =====  ======================================================
Bits     Field           Access  Reset  Set
=======  ==============  ======  =====  ======================================================
[0]      RESYNC_DONE     RW1C    0      in the cycle after a minority resync ends, two cycles
                                        after its last set-PC is taken
[1]      ROLLBACK_DONE   RW1C    0      in the cycle after a full rollback ends, two cycles
                                        after its last set-PC is taken
[2]      RESET_REQUEST   RW1C    0      in the cycle in which ``reset_req`` rises
[3]      ABORT           RW1C    0      in the cycle in which a recovery is aborted on its
                                        bound
[31:4]   unused          RO      0      reads zero
=======  ==============  ======  =====  ======================================================

4.7 IRQ_ENABLE (0x010)
----------------------

The following table gives the fields of IRQ_ENABLE. ``irq`` is the OR of
EVENTS and IRQ_ENABLE bit by bit, registered in the ``clk`` domain, so it
follows a change of either register one cycle later.

=======  ======  ======  =====  ========================================
Bits     Field   Access  Reset  Description
=======  ======  ======  =====  ========================================
[3:0]    ENABLE  RW      0      enables, one for each bit of EVENTS
[31:4]   unused  RO      0      reads zero, writes ignored
=======  ======  ======  =====  ========================================

4.8 Counters (0x014 to 0x020)
-----------------------------

The following table gives the four event counters. Each is a 32-bit field
that wraps from 0xFFFFFFFF to 0 and is written only by the unit.

======  =========  ======  =====  ==================================================================
Offset  Field      Access  Reset  Counts
======  =========  ======  =====  ==================================================================
0x014   VOTES      RO      0      votes decided, one at each close
0x018   STRIKES    RO      0      votes that were not unanimous, never an aborted recovery
0x01C   RESYNCS    RO      0      minority resyncs started
0x020   ROLLBACKS  RO      0      full rollbacks started, including those that follow an abort
======  =========  ======  =====  ==================================================================

A counter counts the event of a vote at the edge that ends cycle 4 of that
vote (specification, section 2.3), so a read performed from cycle 5 returns
the new value. After an abort, ROLLBACKS shows the new value from the second
cycle after the abort cycle.

4.9 LAST_RECOVERY (0x024)
-------------------------

The following table gives the fields of LAST_RECOVERY. An aborted recovery
leaves it unchanged.

=======  ======  ======  =====  ==================================================================
Bits     Field   Access  Reset  Description
=======  ======  ======  =====  ==================================================================
[15:0]   CYCLES  RO      0      cycles of the last completed recovery, from the first cycle after
                                its vote decision to the cycle in which its last set-PC was taken,
                                both included
[31:16]  unused  RO      0      reads zero
=======  ======  ======  =====  ==================================================================

4.10 OCCUPANCY (0x028)
----------------------

The following table gives the fields of OCCUPANCY. Each field counts the
entries of that core's log since the last agreed checkpoint, 0 to D, which
is 0 to 256 in the base and 0 to 512 in the derivative ``vru512``. The
fields are 10 bits wide at both depths. In the base the top bit of each
field reads zero, so the register reads as in release 2.0.

=======  ======  ======  =====  ========================================
Bits     Field   Access  Reset  Description
=======  ======  ======  =====  ========================================
[9:0]    CORE0   RO      0      log entries of core 0
[19:10]  CORE1   RO      0      log entries of core 1
[29:20]  CORE2   RO      0      log entries of core 2
[31:30]  unused  RO      0      reads zero
=======  ======  ======  =====  ========================================

4.11 Derivative ``vru512``
--------------------------

The derivative ``vru512`` has a log of 512 entries per core. Its ports are
those of section 1, with the same names, widths, clocks and budgets, and its
register map is that of section 4.2. It differs only where a value follows
the log depth D. These are the values of ID, the reset value and clamp of
INTERVAL and the range of OCCUPANCY (sections 4.3, 4.4 and 4.10), and the
recovery bounds at the restore ports. A recovery whose set-PC commands have
not all been taken by its bound is aborted (section 3.2). The following
table gives the bounds in cycles, timed as in the specification, section
7.4.

================  ==========  ==========
Recovery          Base        ``vru512``
================  ==========  ==========
minority resync   560         1,072
full rollback     270         526
================  ==========  ==========

Both lie within the specification's limits (specification, section 17.3).
LAST_RECOVERY reads at most the bound of its recovery, so its 16 bits hold
every value at both depths.

4.12 Release 4.0
----------------

Release 4.0 gates the clocks of the log macros' read ports and of registers
that idle in normal running, for power. Nothing that the ports or the
registers show changes: every output keeps its cycle, every register its
value and reset value, and ID reads 0x56520200 in the base and 0x56520201
in the derivative, as in release 3.0.

5 Resets at the ports
=====================

While the core domain is in reset, every stall is high, every restore op is
idle, and ``irq`` and ``reset_req`` are low. After ``rst_n`` rises, the stalls
fall at the third rising edge of ``clk``, so a record presented in the
following cycle is accepted at the fourth edge. With ``test_mode`` high the
synchronizer is bypassed and the stalls fall at the first rising edge after
``rst_n`` rises.

The unit holds the cores' reset PC as the parameter ``RESET_PC``,
0x0000_1000 in this stepping, which is fixed when the block is hardened.
After ``rst_n`` it takes every core to stand at that PC. A recovery whose
agreeing cores have presented no record since ``rst_n`` therefore ends with
a set PC of 0x0000_1000 on all three ports (specification, sections 3, 7.1
and 7.2). ``rst_n`` must therefore reset the three cores together with the
unit, so that each starts at ``RESET_PC`` with its registers at zero
(integration notes, section 2).

The APB side learns of a core-domain reset through a two-flop synchronizer
on ``pclk``. While it sees the core domain in reset, every access completes
with ``apb_pslverr`` high and ``apb_prdata`` zero, without waiting for the
core domain. ``rst_n`` must be held low for at least three ``pclk`` cycles
so that the APB side sees every core-domain reset. After the synchronized
``rst_n`` releases, the core side waits 15 ``clk`` cycles before it performs
a request, so that a request answered with an error during the reset is
never carried out afterwards.

While ``presetn`` is low, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
are low and no transfer is accepted. The core domain keeps voting and keeps
every register. After ``presetn`` rises, the APB side leaves reset after the
second rising edge of ``pclk``.

6 Ordering
==========

This section gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

6.1 Log port 0 and port 1 of one macro
--------------------------------------

Port 0 is written with new records in cycle 1 and with the minority copy
during a redo. Port 1 is read only by the sequencer, which starts two cycles
after all stalls rise, when no record write is in flight. During a redo the
copy writes the minority's log while the reads come from core a's log, which
lies in other macros. The undo reads the minority's log before the redo
writes it. One macro therefore never sees a write on port 0 and a read on
port 1 of the same address in one cycle, and the macro's behaviour in that
case is not relied on.

6.2 APB during a recovery
-------------------------

An access during a recovery completes normally. STATUS, the counters and
OCCUPANCY show the state of the cycle in which the core side performs the
access. A write to INTERVAL applies from the next interval whose first
record is accepted after the write, which after a full rollback is the
interval that starts when the cores restart. A write
to EVENTS or IRQ_ENABLE takes effect at once and does not disturb the
recovery.

6.3 APB during each reset
-------------------------

The outcomes at the resets are as follows.

* ``rst_n`` asserted with no access in flight. Accesses complete with
  ``apb_pslverr`` high and zero data from the cycle in which the APB side
  sees the reset.
* ``rst_n`` asserted during an access. When the APB side sees the
  acknowledge before it sees the reset, the access completes normally with
  the data read before the reset. Otherwise it completes with
  ``apb_pslverr`` high and zero data, and its request is withdrawn and not
  performed after the reset. Either outcome is correct, and the reset clears
  the effect of a write in both cases.
* First access after ``rst_n`` rises. An access that starts while the APB
  side still sees the core domain in reset, up to three ``pclk`` cycles
  after ``rst_n`` rises, completes at once with ``apb_pslverr`` high. A
  later one waits until the core side has ended its 15-cycle wait, then
  completes normally and reads reset values.
* ``presetn`` asserted during an access. The access is abandoned, and its
  master must start it again. A write whose request had already crossed may
  or may not take effect in the core domain, so the master must not rely on
  either. A read has no side effect. The completion indication is never
  raised for an abandoned access, so a cut read never clears the flag of
  STATUS bit 8.
* First access after ``presetn`` rises. An access presented while the APB
  side is still held by its synchronized reset waits with ``apb_pready``
  low and is then performed normally. If the core side still holds the
  acknowledge of an abandoned access, the new request waits until it falls.

6.4 I/O store during a pending vote
-----------------------------------

An I/O store (a record with ``retK_io`` high) presented while a vote is
pending, by a core whose open interval is not empty, is stalled until the
vote resolves. After a unanimous
vote it is accepted in cycle 4 at the earliest, as the first record of a new
interval, and the records of the other cores accepted in that cycle join the
new interval too. After any other vote the recovery stall holds it. An I/O
store by a core whose open interval is empty causes no close and is accepted
at once, with its PC + 4 as the interval start PC.

6.5 Closes in one cycle
-----------------------

When an I/O close and a count close meet in one cycle, the I/O close wins and
every record of that cycle belongs to the new interval. I/O stores on two or
three cores in one cycle make one close. Records of all three cores that are
accepted in one cycle always belong to the same interval.

6.6 INTERVAL write in mid-interval
----------------------------------

The length follows INTERVAL while the open interval is empty on all three
cores and is frozen when its first record is accepted. A write in mid-interval
therefore applies from the next interval, and a write while the open interval
is still empty, for example after a reset or a full rollback, applies to that
interval. An interval opened by an I/O close also takes the length held when
its first record is accepted. With respin (a) that is cycle 4 of the vote at
the earliest when the first record is the held I/O store. A value below the
current count does not close the current interval early. A write performed by
the core side in the cycle in which the first record is accepted applies from
the interval after. The testbench cannot see that cycle, so it must either
pause retirement around the write or accept either length for the interval
that starts then.

6.7 EVENTS set and cleared in one cycle
---------------------------------------

When the unit sets a bit of EVENTS in the cycle in which a write of 1 clears
it, the set wins and the bit reads 1. ``irq`` then stays high when the bit
is enabled. Bits that are not set in that cycle are cleared as written.

6.8 Counters read while they change
-----------------------------------

A counter read in the cycle in which it increments returns the value before
or after the increment. The order is free, and no increment is lost.

6.9 Set PC on three ports with different ready
----------------------------------------------

The three set-PC commands are presented in the same cycle. Each port takes its
command in the first cycle in which its ready is high, so the takes may fall
in different cycles, and their order is free. A port that has taken its
command returns to idle and stays there. The recovery ends in the cycle after
the last take, and LAST_RECOVERY counts to the cycle of the last take. A core
that has taken its set-PC and restarts may present records at once. They stay
stalled until a cycle in which all three valid inputs are high, and are
accepted together in that cycle. When a core has presented a record and the
others have not all followed within 8 cycles, the stalls fall and each
record is accepted as it comes (specification, section 7.3).

6.10 Restore command held while ready is low
--------------------------------------------

A command presented while ready is low is held unchanged, and no later command
on that port is presented until it is taken. The other ports go on
independently, except that set PC waits for every port. The recovery bound
goes on counting while ready is low. When the bound passes without every
set-PC taken the command is withdrawn (section 3.2), and the abort follows the
specification, section 7.4. An ``rst_n`` during the hold withdraws it at once.

6.11 STATUS read while a full rollback starts
---------------------------------------------

A full rollback that starts before the core side performs a STATUS read is
returned by that read, and its flag is cleared when the read completes. A
full rollback that starts after the core side has performed the read, up to
the cycle in which the completion reaches it, leaves the flag set, and the
next STATUS read returns it. The core side performs the read 2
``clk`` cycles after the ``pclk`` edge that takes the setup phase, and sees
the completion 2 ``clk`` cycles after the edge at which the master takes
``apb_pready``.
