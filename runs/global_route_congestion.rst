====================================
Global route congestion at the strip
====================================

1 Runs
======

Run 6 (runs/first_full_pass.rst) left an overflow of 2,262 against the
global router's adjusted capacity, with the tightest area at the south-west
corner of the middle macro row::

    Total          2192973        421054           19.20%             7 /  6 / 2262
    Tightest area (303.6, 1035.0) (331.2, 1062.6) um: 139% of what detailed
    routing can fill; 2.7% of the die is above 100%.

Detailed routing of run 6 ended with no violation, so the overflow did not
stop the run, but the flow's rule is none before detailed routing. Two
changes were tried from the same RTL and floorplan, each taken to global
route only.

2 Diagnosis and trials
======================

The tightest area covers the east side of the west strip and the west edge of
the middle row's first macro. That macro takes its port-0 address on its west
edge (met3) and its write data and mask on the edge that faces the lane
channel (met4), and the stall control and the lane's retire port stand beside
it, so the routes of all three lanes meet at that corner.

- Run 7 lowered the placement density from 0.55 to 0.45, to spread the strip's
  logic into the channels.
- Run 8 kept the density and added a soft blockage 15 um wide along the west
  edge of each row's first macro, to keep cells off the pin side.

3 Results
=========

The following table compares the runs at global route.

=====  =========================  ========  =========  ============  =============
Run    Change                     Overflow  WNS (ns)   Tightest      Die over 100%
=====  =========================  ========  =========  ============  =============
6      none                       2,262     0.539      139%          2.7%
7      placement density 0.45     2,110     0.542      123%          1.8%
8      15 um band west of macros  2,806     not read   128%          3.0%
=====  =========================  ========  =========  ============  =============

Run 8's folder was removed before its stage report was read, so its slack is
not known. Hold was 0.10 ns or more in runs 6 and 7.

Neither change removes the overflow: it moves between layers and the hot spot
stays at the macro's pin corner. Run 8's band made it worse and was dropped.
Run 7 lowered the overflow by 7% and the tightest area to 123%, but did not
remove it, and its effect on the stall path was not measured, so the density
stays at 0.55 until a floorplan change is tried.

4 Open
======

The overflow against the adjusted capacity stays open (signoff/pending). The
next step is to move the pin corner: the middle row mirrored in y puts its
port-0 pins on the channel shared with lane 0, away from the stall control.
That changes the floorplan and is left for a later run.
