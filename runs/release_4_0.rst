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
