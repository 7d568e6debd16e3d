=========================================
Respin (c) by ECO, and full scan restored
=========================================

1 Method
========

Release 1.1 builds the stepping in the order of the changes: respin (b) on
the base's final database, then the restitch of the flops that it takes,
then respin (c) and its restitch (revision bc), then respin (a) (revision
abc). Each script finds its gates from the synthesized patched RTL, takes
the nearest free spares by query, reroutes only the touched nets with
antenna bridging, and stops if any cell's name, master, place or
orientation differs from the base. ``make respin-eco`` proves the
intermediate step b and both revisions equal to their patched RTL.

Respin (c) is 23 spare gates and 4 spare flops. Its first gates sit on the
head and count decrements of each core and on the three port gates of the
undo, both in the crowded area where the stall control, the count registers
and the sequencer meet. Respin (a) comes after it and sits on the stall
path, so the script first keeps free the twelve spares that (a) takes
there, found as (a) finds them. Revision abc's (a) takes the same spares as
release 1.0's revision ab.

2 Runs
======

The following table gives the ECO runs that decided the change, each from
``make respin-eco`` on the base of run 29, timed by the revisions' own
extraction at ss with 5% OCV. The last column counts the nets over the slew
or capacitance limit in that report.

===  ========================================  ============  ===============  ==========
No.  Change                                    Spare cells   Setup WNS (ns)   Nets over
===  ========================================  ============  ===============  ==========
31   three-bit compare, not registered         25            -15.580          1
31   the same, decodes from repair buffers     25            -10.290          4
32   three-bit compare, registered once        29            -4.088 to -0.947 6 to 12
33   two-bit compare, registered flags         27            +0.033           1
===  ========================================  ============  ===============  ==========

Run 31 was proved equal to its RTL, but the compare sat between the count
registers and the log-state loads, whose adders then missed the clock::

    Startpoint: u_sequencer.core_a[0]$_DFFE_PP0P_
    Endpoint: u_stall_control.at_limit[2]$_DFF_PP0_
    -15.580   slack (VIOLATED)

The xnor gate that decodes core a first carried the added wires at a slew
of 7.8 ns. Taking the decodes from their repair buffers left -10.3 ns.

Run 32 registered the compare, which its inputs allow, because they hold
from the cycle after the decision to the end of the recovery. The paths
then met the clock only with the spares near the decrements, and the exact
three-bit compare needs nine MUX2 there, where eight are free within
300 um once (a)'s are kept. Each placement that was tried left the wires
from the count registers, the a_count gates or the flop over the limits, or
the drop path from core a's decode short by up to 0.95 ns.

Run 33 compares the low two bits, which needs six MUX2, and registers the
compare twice: once as ``b_count_differs`` for the undo, and once more as a
``may_drop`` flag beside each core's decrement, so that the drop path starts
at a register as it did in the base. The one count pair that the two bits
cannot tell apart, zero against four, needs a majority core that misses all
four cycles of an I/O close, and cannot arise in revision abc (DR-20). The
undo is gated beside the undo flag's register and crosses to the port gates
through one buffer. Its capacitance at the mux that drives that wire came
out at the limit in the flow's extraction (0.108 pF) and within it in the
sign-off's electrical check (section 3).

3 Figures
=========

The following table gives the figures of run 33's layouts, from make
respin-eco and from a sign-off run of the slack, electrical and frozen
checks on revision bc (``build/signoff/try_bc``).

==================================  ==========  ==========  ==========
Figure                              base        bc          abc
==================================  ==========  ==========  ==========
spare cells of (b), restitched      none        19          19
spare cells of (c)                  none        27          27
spare cells of (a)                  none        none        12
cells added, removed or moved       none        0           0
setup WNS, ss, flow (ns)            0.801       0.033       0.032
setup WNS, ss, sign-off (ns)        0.971       0.209       not run
hold WNS, ff (ns)                   0.100       0.100       0.100
stall slack, ss (ns)                2.134       2.134       2.119
scan chains 0 to 5, 6, 7, 8         780, 780,   780, 784,   780, 784,
                                    781, 71     783, 71     783, 71
frozen li1 exceptions               none        168         205
equivalence with patched RTL        n/a         proved      proved
==================================  ==========  ==========  ==========

Sign-off's slack check on revision bc reports::

    PASS  frozen       9 of 9 items passed, 109 s
    figures: period_ns=13.333 setup_slack_ns=0.20939 hold_slack_ns=0.096418

The restitch puts (b)'s two flops on chain 7 (783 flops), after a
resync counter and a settle counter bit, and (c)'s four flops on chain 6
(784), each next to the flop that it lengthens least. No hold buffer was
needed on the new scan links. On (b)'s links the least hold slack in shift
mode is 0.305 ns at ff, measured on release 1.0's revision b with the
restitch; (c)'s links are covered by the sign-off's shift mode as a whole.

4 Not done
==========

- The slack on revision bc has 0.2 ns of margin at sign-off, against about
  0.7 ns in release 1.0's revision b, because the undo path now crosses
  from the decrements to the port gates.
- No bench run has a lag or lead of four records; DR-20 was shown by
  directed runs of the review only.
- DR-18 is not fixed (signoff/pending), because its fix does not fit the
  spare cells left for the change.
