==============
Run records
==============

1 Table of runs
===============

Each row is one run that decided something. WNS, TNS and hold are at the
slow corner (ss, 1.60 V, 100 C) for setup and the fast corner for hold where
the stage times it, from the flow's own estimate unless the row names
sign-off. Area is that of standard cells and taps, without macros.
SRAM timing rests on a typical-only view, so every slack here is an
estimate.

===  ====================  =========  =========  ========  =========  ========  =======  ==========  ===================
No.  Run                   Stage      WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC      Area (um2)  Record
===  ====================  =========  =========  ========  =========  ========  =======  ==========  ===================
1    depth trial           synthesis  0.02       0         n/a        n/a       n/a      272,093     synthesis_depth.rst
2    first placement       placement  -0.254     -0.821    0.048      not run   not run  not read    placement_trial.rst
3    stall on io only      placement  0.873      0         0.048      not run   not run  not read    placement_trial.rst
4    stall margin in flow  placement  0.951 (1)  0         0.047      not run   not run  398,436     placement_trial.rst
===  ====================  =========  =========  ========  =========  ========  =======  ==========  ===================

(1) Against the flow's stall output delay of 4.3 ns. Against the
specification's 3.3 ns budget the stall slack is 1.951 ns, and every other
path has more slack than that.
