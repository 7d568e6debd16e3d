==========================================
Protocol model with lagging majority cores
==========================================

1 Extension
===========

The protocol model kept all three cores in step, so the minority resync
always found both majority cores holding R. It was extended so that a core
retires only in the cycles in which its valid input is high. Each core now
has its own counts, start PCs and newest-record registers, the device sees a
load or I/O store when the second core retires it, and a switch selects the
resync rule: the base rule of the released revision, in which both majority
cores drop their newest record when R is dropped, or the count compare of
respin (c), in which only a core whose count equals core a's does. The count
compare is the default, and the base rule is run as three broken copies.

Two lag checks were added. ``vru_protocol_lag`` keeps the sizes of the
protocol model (D = 4, L = 2) and allows three idle cycles with one core up to
two records ahead. At L = 2 the open interval holds at most one record at a
decision, so ``vru_protocol_lag_long`` runs at D = 6, L = 3 with one idle
cycle during a pending vote, and with a program whose jump follows a store in
the open interval. Both allow one fault, no register upset, and hold ready
high, because the first runs with ready low ran past the limit of 300 s,
with more than 14 million states explored at L = 3 and 20 million at L = 2.

2 Counterexamples of the base rule
==================================

The base rule fails in three ways. Each is the shortest trace of its broken
copy, and the cycles count from the close (cycle 0).

DR-17, open interval empty (``lag_empty_open``). The interval holds the I/O
store at PC 6 and a store at PC 7, and core 1's store carries a corrupted
value. The store closes the interval by its count. In cycle 1 cores 1 and 2
present the jump at PC 8, which writes PC + 4 to its register, and core 0's
valid is low. The vote makes core 1 the minority, core 2 the reference and
core 0 the other majority core. R is the jump and is dropped, but core 0 has
not presented it::

    Rule "retire", delta: 1, victim: 3, mask: 6 fired.
    Rule "vote" fired.
       minority:1  reference:2  other:0  restart_pc:8  dropped:true
    Assertion failed: broken_lag_empty_open.m:557.5-65: open interval count wraps at a resync

Core 0's count wraps and its head falls one entry behind its checkpoint. It
also receives the register write of its own newest record, the store at PC 7.

DR-16, empty log (``lag_idle_log``). After a unanimous vote on PCs 6 and 7,
core 0 retires the jump at PC 8 and the add at PC 0 alone, while cores 1 and 2
hold valid low for two cycles, and closes the interval by its own count. Cores
1 and 2 have an empty closed interval, agree, and outvote core 0. In cycle 1
core 1 presents the jump, and core 2's valid is still low::

    Rule "retire", delta: 1, victim: 3, mask: 1 fired.
    Rule "retire", delta: 1, victim: 3, mask: 1 fired.
    Rule "retire", delta: 1, victim: 3, mask: 2 fired.
    Rule "vote" fired.
       minority:0  reference:1  other:2  restart_pc:8  dropped:true
    Assertion failed: broken_lag_idle_log.m:616.9-69: resync drops a record from an empty log

Core 2 has no entry since the checkpoint, and its newest-record registers
hold the store at PC 7, agreed at the vote before. The base rule drops that
record and wraps core 2's count.

DR-17, records in the open interval (``lag_open_records``, L = 3). The
interval holds the I/O store at PC 4 and stores at PCs 5 and 6 to word 0, and
core 2's store at PC 5 is corrupted. In cycle 1 core 0 presents the store at
PC 7 to word 1, and cores 1 and 2 hold valid low. In cycle 2 core 0 presents
the jump at PC 8 and cores 1 and 2 present the store at PC 7. Core 2 is the
minority, core 0 the reference and core 1 the other majority core, with one
record less than core 0::

    Rule "retire", delta: 1, victim: 3, mask: 1 fired.
    Rule "retire", delta: 1, victim: 3, mask: 7 fired.
       opened[0]:2  opened[1]:1  opened[2]:1
    Rule "vote" fired.
       minority:2  reference:0  other:1  restart_pc:8  dropped:true
    Assertion failed: broken_lag_open_records.m:724.5-82: core lost the checkpoint in a resync

Core 1 drops its own store at PC 7 from its log although its word 1 keeps the
stored value, and all cores restart at the jump, so the store is not executed
again and no later rollback undoes it.

With the count compare a lagging core keeps its log and pointers and
receives no register write, and both lag checks pass.

3 Figures
=========

The following table gives the runs of ``make model`` on this machine (eight
threads), before the extension and after it. Before, the lag checks are the
same models with the base rule, which fail at the state count given.

===========================  ==========================  ============================
Check                        Before                      After
===========================  ==========================  ============================
``vru_protocol``             3,471,020 states, 163 s     3,471,020 states, 145 s
``vru_protocol_hold_io``     2,733,370 states, 132 s     2,733,370 states, 108 s
``vru_protocol_lag``         fails at 12,088 states      654,632 states, 29 s
``vru_protocol_lag_long``    fails at 33,960 states      178,768 states, 8 s
``vru_pipeline``             34,080 states, 1 s          34,080 states, 0 s
===========================  ==========================  ============================

The earlier figures were taken with four threads. Without the lag switch the
protocol model explores exactly the states and rules of before. ``make -C
model broken`` gave all 17 broken copies their own failure, the three new
ones at 12,837, 8,954 and 7,751 states.

4 Left out and not run
======================

The lag checks allow one fault, no register upset and no aborted recovery,
and at most three idle cycles (one at L = 3). They end with a reset request
three cases that no rule covers: a majority core that leads core a at the
decision, an abort after a lagging minority's redo has started, and a resync
without entries on core a after a jump. A majority core that lags while R is
kept restarts past R, and the checks only hold it to the checkpoint. The
restart window of the restart wait and the RTL's stale start PCs of a core
that idled through a whole interval are not modelled. No simulation of the
three counterexamples was run.
