====================================================
Release 1.1: base, revisions bc and abc, full scan
====================================================

1 Run 35
========

Run 35 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone
of commit c8ac591, with ``build/`` empty. Its runs/signoff.csv holds the rows
of the base and of both revisions (run 34), so every record check
compares against a committed row and no ``--record`` is given. With
``--release`` each sign-off run also applies the release bars, so the one
command gives both the whole sign-off and the release bars of every level
and revision. In one command it:

- synthesized, placed, routed and streamed the base and wrote its views;
- ran the whole sign-off of the base and the base's own checks (scan chains
  and shift, four-state reset, spare distance and share, floorplan targets,
  stall slack);
- built revision b's change and restitch, revision bc's change and
  restitch, and revision abc, proved each equal to its patched RTL and timed
  both revisions;
- generated the frozen li1 exceptions, ran the whole sign-off of bc and abc,
  and their own checks (scan chains and shift through every chain,
  four-state reset of the patched RTL, spare distance, floorplan targets,
  cells and spare cells against the base, layer XOR at li1 and below, spare
  map, timing of the ECO extraction in both modes);
- wrote the views of both revisions and ran the stall slack check on each.

2 Results
=========

Every sign-off gave SIGNOFF PASS with the release bars, the record checks
among them. The report lines::

    SIGNOFF PASS vru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vru_respin-bc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vru_respin-abc: 31 passed; not applicable: rebuilt, levels, faults
    GATES PASS   (b: 19 spare cells, c: 27, a: 12; 0 cells added, removed or moved)
    XOR PASS: 28 layers at li1 and below equal   (bc and abc)
    SCAN PASS: 9 chains, 3970 shift cycles (base), 3985 (bc and abc)
    STALL PASS: worst stall slack 2.134 ns (base, bc), 2.119 ns (abc), margin 1.0 ns

The base's final DEF equals release 1.0's byte for byte, and the revisions'
DEFs equal those of run 33. One own check failed in run 35: the floorplan
check's scan_en item on both revisions::

    FAIL  scan_en      the tree reaches 6411 of 6405 scan enables

The check exempted every spare flop by name, so the six flops that (b) and
(c) take, now restitched onto the scan_en tree, counted against it. Commit
a641961 exempts only a spare flop whose output drives nothing, as the chain
check does, and adds a bad case in which a used spare flop stays off the
chains and the tree, which the check rejects on both items. Run 36 is
``make own-checks respin-own-checks`` at commit a641961 on run 35's build
folder, for which make rebuilt nothing. It took 13 min 36 s, and every own
check passed::

    check_floorplan: PASS   (base, bc and abc; bc and abc with 6411 scan enables)
    SCAN PASS: 9 chains, 3970 shift cycles (base), 3985 (bc and abc)
    GATES PASS; XOR PASS: 28 layers at li1 and below equal   (bc and abc)
    STALL PASS: worst stall slack 2.134 ns at the slow corner, margin 1.0 ns

The shift-mode timing of the revisions' own extraction, which covers the
restitched links, gave setup +2.083 ns at ss and hold +0.100 ns at ff on
both revisions.

The following table gives the main figures of each level, as
runs/signoff.csv records them.

==============================  ===========  ===========  ===========
Figure                          base         bc           abc
==============================  ===========  ===========  ===========
setup slack, func, ss (ns)      0.971        0.209        0.208
setup slack, shift, ss (ns)     2.583        2.265        2.265
hold slack, ff (ns)             0.096        0.096        0.096
stall slack, own check (ns)     2.134        2.134        2.119
synthesized cells               24,172       24,239       24,238
cell area (um2)                 381,906      381,906      381,906
wire length (mm)                2.928        2.942        2.944
power (mW, estimate)            113.8        113.9        113.5
static IR drop (%)              0.27         0.27         0.27
scan flops on chains            6,312        6,318        6,318
==============================  ===========  ===========  ===========

The synthesized cell counts of the revisions are those of the patched RTL
synthesized again, against which each revision's layout is proved. Run 35
took 105 min 55 s in all.

Release 1.1 is commit a641961. Its build inputs for make signoff are those
of commit c8ac591, at which run 35 was made: the commits between change the
wrong-RTL pair of a CI proof, the floorplan check's exemption of spare flops
and the documents. A local CI run on a clean clone of c8ac591 passed 24 of
25 steps (16 min 4 s), the failing one being that wrong-RTL proof, which
ended without an answer (exit 2) because change (c) adds registers; the
pair without change (a) ends in a difference (exit 1), as the step requires.
A local CI run on a clean clone of commit a641961 passed all 25 steps in
15 min 42 s, alongside run 36. ``make handoff`` on run 35's build then wrote
``base``, ``respin_bc``, ``respin_abc`` and ``eco`` under
``build/vru/handoff``, each revision with its views, spare map and scan
chain order (``vru_scan_chains.csv``).

2 Not done
==========

- DR-18 stays open, with its fix over the spare cells of a metal-only
  change (signoff/pending); DR-19 and DR-20 have no run of the project's
  bench.
- The global route overflow of the base stays open (signoff/pending).
- The respin's setup slack at ss is about 0.2 ns, against 0.7 ns in release
  1.0's revisions.
- Run 35 was made at commit c8ac591 and not again at the release commit;
  only the own checks were run again there (run 36).
- SRAM timing and power rest on the macros' typical-only model, so slack,
  power and drop are estimates.
