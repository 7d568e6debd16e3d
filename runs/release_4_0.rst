=====================
Release 4.0 stepping
=====================

1 Findings of the 3.0 review
============================

The README's release table named release 3.0 only through its run record.
It now gives the commit, bd3b1cc, as for the other releases.

The derivative's spare share was quoted two ways for run 50: 3.94% of all
standard-cell area by the spare check, and 4.10% of the cell area without
the spares by the floorplan check. The specification counts the spares
against all standard cells, spares included, without taps, fill, decap and
antenna diodes (section 12.4). The floorplan check and the spare placement
now use that definition too, so the floorplan check of run 50's layout
would print 3.94%. Run records written before this release keep the
figures that the checks printed then.

Run 62 ran, once each, the derivative's checks that release 3.0 had left
out, on the build of release 3.0 (commit bd3b1cc with the locked limits of
this release):

* the respin mutants of revision a (``make respin-mutants-a LEVEL=vru512``
  with signoff/vru512_respin_rtl.toml): bench 16 of 16, mutants 27/30 and
  18/20, with the five survivors of the derivative's own draw
  (runs/mutant_survivors.rst, section 9);
* the gate-count check on its bad inputs (``make respin-gates-bad
  LEVEL=vru512``): a moved cell, an added cell and 30 rewired spares each
  failed, as on the base;
* the layer XOR on its bad input (``make respin-xor-bad LEVEL=vru512``): a
  cell moved in the GDS failed with 13 layers that differ, li1 among them.

The log lines::

    change bad: 1 cells moved, at most 0 allowed
    change bad: 1 cells added, at most 0 allowed
    change bad: 30 spare gates, not under 30
    FAIL layer li1.drawing 67/20 differs in 7 places, all within (1821.225, 59.925) to (1822.895, 62.475)
    XOR FAIL: 13 misses

2 Layouts and sign-off
======================

The layouts of release 4.0 are run 67's, built at eight threads at commit
cd4e6f3, whose RTL and flow the later commits keep. Run 69 was the whole sign-off of the base
with ``--record``::

    PASS  power        4 of 4 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=95.785 ... setup_slack_ns=0.35768 hold_slack_ns=0.091695
    SIGNOFF PASS vru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ss is ``restore2_ready`` into
``u_sequencer.restore_addr[69]``, with 0.358 ns, and the stall output has
1.889 ns against its 3.3 ns budget. The drop is 0.23% (3.62 mV). The
project's own checks passed on the same layout::

    SCAN PASS: 9 chains, 4115 shift cycles
    spare area 12728 um2 of 400970 um2 standard-cell area: 3.17%
    XPROP PASS
    pass  spares       farthest spare 92.5 um (_34463_ to a mux), 3.17% of cell area
    STALL PASS: worst stall slack 1.894 ns at the slow corner, margin 1.0 ns

The spare check and the floorplan check now give the same share. The
base's global route ends 2,725 over the adjusted capacity, the open row of
signoff/pending, and its detailed routing ends with no violation.

Run 70 was the whole sign-off of the derivative with ``--record``::

    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=101.32 ... setup_slack_ns=0.76341 hold_slack_ns=0.092711
    SIGNOFF PASS vru512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst setup path at ss runs from ``u_sequencer.core_a[0]`` to
``u_sequencer.undo_left[19]``, the stall output has 2.043 ns against its
budget, and the drop is 0.21% (3.29 mV). Its own checks passed: 9 chains of
6,626 flops, the spares at 3.92% with the farthest 92.9 um away, the
four-state check, the floorplan check, 2.030 ns of stall slack and a global
route with no overflow. Coverage and mutants at both depths are in
runs/mutant_survivors.rst, section 10.

Revision a was built on each level by the same script. The base's takes 12
spare gates and no cell is added, removed or moved; its netlist is proved
equal to its patched RTL, and 36 frozen nets were generated. The
derivative's takes 12 spare gates too, with 25 frozen nets, and keeps 2.030
ns of stall slack.

Run 71 was the whole sign-off of the base's revision a with ``--record``
(``make respin-signoff SIGNOFF_ARGS=--record``), and run 72 the same for
the derivative's::

    SIGNOFF PASS vru_respin-a: 30 passed; not applicable: rebuilt, levels, faults, record
    GATES PASS
    XOR PASS: 28 layers at li1 and below equal
    STALL PASS: worst stall slack 1.892 ns at the slow corner, margin 1.0 ns

    SIGNOFF PASS vru512_respin-a: 30 passed; not applicable: rebuilt, levels, faults, record
    GATES PASS
    XOR PASS: 28 layers at li1 and below equal
    STALL PASS: worst stall slack 2.030 ns at the slow corner, margin 1.0 ns

Revision a's power is 95.37 mW on the base and 100.79 mW on the derivative,
both within the goal, with the setup and hold slack of their levels.
runs/signoff.csv holds the rows of all four levels from runs 69 to 72.

3 Release run
=============

Run 73 is the release run. Before it, the build folders of earlier runs
other than run 67's were removed, which left 98 GB free on the machine
(252 GB). It was ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a
clean clone of the release commit 5b90da0, with ``build/`` a link to an
empty folder. It ran once, to the end, in 2 h 45 min 8 s with at most
12.0 GB of memory, and exited 0: every level gave SIGNOFF PASS with the
release bars, and every own check passed::

    SIGNOFF PASS vru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vru_respin-a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vru512: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vru512_respin-a: 31 passed; not applicable: rebuilt, levels, faults
    EXIT=0

The following table gives the main figures of the four levels in run 73.

=================  ==========  ==========  =========  =========  ===========  =======
Level              Setup (ns)  Hold (ns)   Power      IR drop    Mutants      DRC
                   ss, func    ff          (mW)       (%)        (all/ctrl)
=================  ==========  ==========  =========  =========  ===========  =======
vru                +0.358      +0.092      95.78      0.23       87% / 95%    0
vru_respin-a       +0.358      +0.092      95.37      0.23       87% / 90%    0
vru512             +0.763      +0.093      101.32     0.21       87% / 95%    0
vru512_respin-a    +0.763      +0.093      100.79     0.21       87% / 90%    0
=================  ==========  ==========  =========  =========  ===========  =======

Both levels and both revisions meet their power goals, 96.7 mW for the base
and 108.4 mW for the derivative, under the release bars (check goals: 7 of
7 items on the base, 9 of 9 on the derivative). The check record passed 22
of 22 items on each level, against the rows of runs/signoff.csv.

The own checks of each level passed: scan chains and shift through all 9
chains (4,115 shift cycles on the base, 4,165 on the derivative), the
four-state reset, the spares (3.17% with the farthest 92.5 um on the base,
3.92% and 92.9 um on the derivative), the floorplan and stall slack (1.894
and 1.892 ns for the base and its revision a, 2.030 ns for the derivative
and its revision a), the derivative's global route overflow (0), and for
each revision the gate count (12 spare gates), the layer XOR (28 layers at
li1 and below equal), its scan chains, spares, four-state reset and
floorplan. The base's global route overflow is not among its own checks;
it stays open in signoff/pending (section 2).

The final DEFs of the base and of the derivative equal run 67's byte for
byte. The base's GDS has the same size and the same records as run 67's,
but for the date stamps of the library and cell headers (compared record
by record with the dates left out). The frozen tables that the run
generated (36 nets on the base, 25 on the derivative), and
runs/signoff.csv, equal the committed ones. Power and drop rest on the
SRAMs' typical-only model and are estimates.

Local CI (``.ci/run`` with an empty HOME) on a clean clone of the same
commit, run beside the release run, passed in 1,147 s: base 25 of 25 and
derivative 11 of 11.

4 Hand-off
==========

``make handoff THREADS=8`` on run 73's build took 58 s and wrote, for each
level, the folders base, respin_a and eco: GDS, LEF, Liberty at ss, tt and
ff, the netlist, SPEF for each corner, SDC for each mode, the spare-cell
map and the scan chain order of the level and of its revision a, and the
ECO script and patch (``build/vru/handoff`` and ``build/vru512/handoff``).
It rebuilt no layout. Each corner's Liberty is written in a session of its
own; the stall output ``ret0_stall`` of the base rises 6.01, 3.22 and
2.08 ns after the clock at ss, tt and ff for the smallest load, so the fast
view does not carry the slow corner's delays.

5 Not run or open
=================

- The base's global route overflow of 2,725 stays open in signoff/pending,
  with its cause and the three placement attempts (section 2 and
  runs/power_4_0.rst).
- The base's setup slack at ss is +0.358 ns, under the 0.5 ns that a
  sizing pass had to keep; no sizing pass is in the flow, because it gave
  nothing (runs/power_4_0.rst).
- The held bench has no abort during a redo, so DR-41 rests on an
  argument and no run.
- Mutant survivors of the held bench stay listed (runs/mutant_survivors.rst,
  sections 9 and 10).
- SRAM timing, power and drop are estimates from a typical-only model.
