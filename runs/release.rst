=====================================
Release 1.0: base and respin together
=====================================

1 Run 29
========

Run 29 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit 13d2d15, with ``build/`` empty. In one command it:

- synthesized, placed, routed and streamed the base and wrote its views;
- ran the whole sign-off of the base with ``--record`` and the base's own
  checks (scan shift, four-state reset, spare distance and share, floorplan
  targets, stall slack);
- built revisions b and ab from the base's final database with the ECO
  scripts, proved each equal to its patched RTL and timed it;
- generated each revision's frozen li1 exceptions, ran the whole sign-off
  of both revisions with ``--record``, and then their own checks (scan
  shift, four-state reset of the patched RTL, spare distance, floorplan
  targets, cells and spare gates against the base, layer XOR at li1 and
  below, spare map, timing of the ECO extraction);
- wrote the views of both revisions and ran the stall slack check on each.

The base layout equals that of runs 24 and 25, and the revisions equal
those of runs 27 and 28, byte for byte in their DEFs.

2 Results
=========

Every sign-off gave SIGNOFF PASS and every own check passed. The report
lines::

    SIGNOFF PASS vru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vru_respin-b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vru_respin-ab: 30 passed; not applicable: rebuilt, levels, faults, record
    GATES PASS   (b: 19 spare gates, a: 12; 0 cells added, removed or moved)
    XOR PASS: 28 layers at li1 and below equal   (b and ab)
    STALL PASS: worst stall slack 2.134 ns (base, b), 2.119 ns (ab), margin 1.0 ns

The following table gives the main figures of each level, as
runs/signoff.csv records them.

==============================  ===========  ===========  ===========
Figure                          base         b            ab
==============================  ===========  ===========  ===========
setup slack, func, ss (ns)      0.971        0.711        0.711
hold slack, ff (ns)             0.096        0.096        0.096
stall slack, own check (ns)     2.134        2.134        2.119
synthesized cells               24,172       24,166       24,138
cell area (um2)                 381,906      381,906      381,906
wire length (mm)                2.928        2.933        2.935
power (mW, estimate)            113.8        113.8        113.4
==============================  ===========  ===========  ===========

The synthesized cell counts of the revisions are those of the patched RTL
synthesized again, against which each revision's layout is proved. The cell
area is the same in all three, because the respin adds no cell. Run 29
took 104 min 44 s in all.


3 Run 30: the release bars on the respin
========================================

Run 30 is ``signoff run signoff/vru_respin.toml -D variant=ab --release``
on run 29's build folder, whose runs/signoff.csv then held the respin's
figures. It gave SIGNOFF PASS with the release bars (31 checks passed;
rebuilt, levels and faults not applicable), the record check included::

    SIGNOFF PASS vru_respin-ab: 31 passed; not applicable: rebuilt, levels, faults

4 Not done
==========

- ``signoff run --release`` was run on the base (run 26) and on revision
  ab (run 30, section 3), and not on revision b, for lack of time.
- The global route overflow of the base stays open (signoff/pending).
- The two flops of respin (b) are on no scan chain.
- SRAM timing and power rest on the macros' typical-only model, so slack,
  power and drop are estimates.

