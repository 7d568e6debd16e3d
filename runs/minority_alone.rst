==========================================
Minority resync after a minority ran alone
==========================================

1 Cause
=======

A minority resync takes its restart point from the reference majority's
newest-record registers. When core a had no log entry since the checkpoint,
because the minority had retired a whole interval alone while the other two
cores idled in a long divide or in ``wfi``, the sequencer restarted all
three cores at core a's newest PC + 4, whatever the newest-record flag said.
Two cases show it at both depths, with every ready high:

* An interval of 23 records ends on a taken jump-and-link at 0x0081011C
  (target 0x00810130) and is voted unanimous. Core 0 then retires 23
  records alone from the target. The resync restarted every core at
  0x00810120, the instruction after the jump, which the program never
  executes.
* After ``rst_n``, core 1 alone retires 19 records from the first
  instruction (0x008100B0). The newest PC of core 2 was its reset value, and
  every core restarted at 0x00000004.

All three ports take the same set-PC, so every later vote is unanimous and
the change of control flow is not reported. The bench parts of section 2
show both on the RTL of release 4.0 (commit ec85e59)::

    ERROR cycle 273: core 0 alone for an interval after a call, cores 1 and 2 idle at its target:
        port 1 took set-PC d29083d0, expected the call at d29083cc
    ERROR cycle 185: core 1 alone for an interval from rst_n, ...: port 0 presents set-PC 00000004
        in cycle 59 after the close, expected reset_req and no restore command

2 Fix
=====

The RTL now treats the newest agreed record, which lies just below the
checkpoint when core a has no entry since it, as R (specification, sections
3, 6, 7.1, 7.4 and 7.5):

* A record whose successor is not known to be PC + 4 is dropped and
  executed again, as the last entry of C is. The restart is at its PC, the
  majority ports take the write of its old value, a leading core b walks
  back over it, and the pointers move to its index.
* Every recovery that does not restart after a kept newest record loads
  every core's newest-record registers with its restart point, so that a
  later resync with no entry restarts where the cores went.
* A flag per core tells that the registers hold a record or a restart
  point. From ``rst_n`` to the first record the unit holds neither, because
  the cores' reset PC is not one of its inputs, and a first two-to-one vote
  then asserts ``reset_req`` instead of starting a resync. The reset
  restarts every core at its reset PC, where the agreeing cores stand.
* The full rollback after an abort of a resync that dropped an R below the
  checkpoint restarts at R, and its register vote gives R's register R's
  old value on all three ports.

Commit d334d48 held the first three points and the rollback's restart at
R. A review of the changed specification by a reviewer who got only the
requirements and the documents then showed that the rollback's register
vote could still give R's register a later value (DR-44: after an abort
with core b leading by a write of the link register, two shadows held the
link value), and faults of wording (DR-43, DR-45). The override of R's
register came in commit 83fcbb6.

Three bench parts cover the rule at both depths and with respin (a), in the
recovery run of tb/plusargs.txt:

======================  ==================================================  ========================
Part                    Case                                                On the release 4.0 RTL
======================  ==================================================  ========================
``alone_jump``          the jump of the first case, each core as            fails
                        minority, and once aborted on its bound
``alone_reset``         the second case, each core as minority              fails
``alone_abort``         aborts after a kept R (DR-43) and after a dropped   not run (written after
                        call with core b ahead (DR-44)                      the fix)
======================  ==================================================  ========================

Three mutations of the sequencer each fail ``alone_abort``: no override of
R's register in the rollback, the rollback always at the start PCs, and the
rollback at R also after a kept R. Every earlier bench run passes unchanged
on both RTLs, so none of them had reached the rule. The sign-off bench gave
16 of 16 at both depths with the figures of release 4.0.

The reference model and the trace checker take the rule, with four trace
cases: the good and the old transcript of each case, the old ones
rejected. The protocol model keeps restart points and the known flag, and
run 81 (``make model`` at six threads) passed all nine checks, the new
abort check among them, while four broken copies of the old rules fail
(specification, section 16; model/README.rst).

3 Layouts
=========

Synthesis gives 25,106 cells for the mended base and 25,522 for the
derivative, against 24,800 and 25,082 in release 4.0. Placement moved
enough that the first layouts (run 74) kept +0.042 ns of setup slack at ss on the base, from ``u_sequencer.core_a[1]`` to the clock
gate enable of a lane 1 shadow register. The sequencer's gated control
clock reaches that register 1.68 ns after the main tree's leaves, and the
routed repair stopped at zero with a nand2_1 taking 1.07 ns on the path. The
routed repair now aims at 0.5 ns of setup slack (commit 6e214e8), and the
base came out at +0.968 ns (run 75).

The derivative's global route ended one or two met2 edges a track over the
adjusted capacity, with free tracks, in runs 74 to 77: beside the lane 1
stall logic in the west strip, and elsewhere with the placer's aim at 85%.
A hundred router rounds changed nothing, because the router stopped gaining
after eight. The router's check of the same placement without slack
weights found it routable (run 78), and the derivative's global route
without weights ends with no overflow (run 79). The base tried the same
(run 80) and fell only from 7,994 to 6,999, so it keeps the weights.

The following table gives the flow's figures (setup at ss, hold at ff) and,
where it was run, sign-off's slack check.

=====  ========  =========================================  ===============  ===============  ========
Run    Level     Change                                     Flow setup/hold  Sign-off slack   Overflow
=====  ========  =========================================  ===============  ===============  ========
74     vru       mended RTL (d334d48)                       -0.017 / 0.041   +0.042 / +0.026  4,820
74     vru512    mended RTL                                 0.646 / 0.101    +0.835 / +0.097  2
75     vru       override of DR-44, repair to 0.5 ns        0.816 / 0.104    +0.968 / +0.094  7,994
75     vru512    same                                       0.610 / 0.094    not run          1
76     vru512    placer aim 85%                             0.224 / 0.099    not run          2
77     vru512    aim 90%, 100 router rounds                 not read         not run          1
79     vru512    aim 90%, routes without slack weights      0.846 / 0.085    not run          0
80     vru       routes without slack weights               stopped          not run          6,999
=====  ========  =========================================  ===============  ===============  ========

The base's overflow is the open row of signoff/pending, at the same place
as before, the north-west corner of the middle macro row, now with 134% of
what detailed routing can fill there. Its detailed routing ends with no
violation. Later commits changed only the bench lists and documents, and
run 75's and run 79's layouts are those that the sign-off of section 4
rebuilt.

4 Sign-off
==========

Run 82 was the whole sign-off of commit 893eda7, ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a clean clone with ``build/`` empty. It rebuilt
both levels from the RTL, and their final DEFs equal those of runs 75 and
79 byte for byte. It ran once, to the end, in 2 h 11 min 38 s with at most 12.0 GB of memory, and exited 0::

    SIGNOFF PASS vru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vru_respin-a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vru512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vru512_respin-a: 30 passed; not applicable: rebuilt, levels, faults, record

The following table gives the main figures of the four levels.

=================  ==========  ==========  =========  =========  ===========  =======
Level              Setup (ns)  Hold (ns)   Power      IR drop    Mutants      DRC
                   ss, func    ff          (mW)       (%)        (all/ctrl)
=================  ==========  ==========  =========  =========  ===========  =======
vru                +0.968      +0.094      95.78      0.23       87% / 90%    0
vru_respin-a       +0.951      +0.094      95.35      0.23       87% / 85%    0
vru512             +1.000      +0.063      101.75     0.20       87% / 90%    0
vru512_respin-a    +0.997      +0.063      101.20     0.20       87% / 85%    0
=================  ==========  ==========  =========  =========  ===========  =======

Both levels and both revisions meet their power goals, 96.7 mW for the base
and 108.4 mW for the derivative (check goals: 7 of 7 items on the base, 9
of 9 on the derivative). The worst setup paths at ss now run from the
retire port's ``ret1_io`` input into the stall control, and the stall
outputs keep +2.046 ns on the base and +1.941 ns on the derivative against
their 3.3 ns budget. The project's own checks passed on both levels::

    SCAN PASS: 9 chains, 4115 shift cycles
    spare area 12728 um2 of 395287 um2 standard-cell area: 3.22%
    pass  spares       farthest spare 99.5 um (...u_shadow.g_register[24].value[20] to a inv), 3.22% of cell area
    STALL PASS: worst stall slack 2.041 ns at the slow corner, margin 1.0 ns
    SCAN PASS: 9 chains, 4165 shift cycles
    pass  spares       farthest spare 93.0 um (...u_shadow.g_register[4].value[8] to a mux), 3.90% of cell area
    STALL PASS: worst stall slack 1.917 ns at the slow corner, margin 1.0 ns
    GRT OVERFLOW PASS

The four-state reset check and the floorplan check passed on both levels.
Revision a takes 12 spare gates on each level, with no cell added, removed
or moved, its netlist is proved equal to its patched RTL, and the layer XOR
finds 28 layers at li1 and below equal. The frozen tables that the run
generated (38 nets on the base, 25 on the derivative) equal the committed
ones. The base's farthest spare stands 99.5 um from its cell, against 92.5
um in release 4.0, within the 100 um of the specification. The mutant
draws and their survivors are in runs/mutant_survivors.rst, section 11.

The base's global route ends 7,994 over the adjusted capacity, the open
row of signoff/pending, and its detailed routing ends with no violation.

Local CI on commit f0612a6 passed in 1,091 s (base 25 of 25 steps,
derivative 11 of 11). On commit 893eda7 its step ``claims_bad_rtl`` had
failed, because the bad input's patch no longer applied to the mended
voter. The patch now makes the same change on the voter's new term, and
the claims run with it fails on a claim again.

The routed layouts are drawn below, the base on the left
(runs/routed_layout_82.png) and the derivative on the right
(runs/vru512_routed_layout_82.png), with the base's global route overflow
in runs/congestion_82.png.

.. image:: routed_layout_82.png
   :width: 45%

.. image:: vru512_routed_layout_82.png
   :width: 45%

5 Not run and open
==================

* No release run with the release bars was made on these layouts, and no
  hand-off views were written from them.
* The bench held no abort during a redo before and holds none now (DR-41).
* From ``rst_n`` until the reference majority's first record, a first
  two-to-one vote asserts ``reset_req`` instead of the minority resync that
  requirement 1 asks for, because no restart point exists (specification,
  section 7.5).
* In revision a's draw the inverted clock enable of lane 2's start PC
  registers survives with no claim (runs/mutant_survivors.rst, section 11).
