============================================
Voter and Resync Unit: Integration Notes
============================================

1 The block
===========

``vru`` is a hardened block in sky130hd that stands beside the three
lockstepped RV32IM cores. It takes a retire record from each core in every
cycle, votes the cores' signatures at each checkpoint and restores a core, or
all three, over its restore ports when they disagree. After a third strike it
asserts ``reset_req`` and holds the cores stalled until ``rst_n``. Its
function is given in the specification and its ports, registers and
ordering rules in the interface description. These notes cover what the chip
around it must provide.

2 Clocks and resets
===================

The following table gives the clocks and resets that the chip supplies.

===========  ===============================================================
Pin          Requirement
===========  ===============================================================
``clk``      75 MHz, the clock of the cores' commit stages, from the chip's
             clock tree
``pclk``     25 MHz APB clock, with no phase relation to ``clk``
``rst_n``    the system reset of the cores, active low, asserted
             asynchronously and held low for at least three ``pclk`` cycles
``presetn``  the APB reset, active low, asserted asynchronously
===========  ===============================================================

Each reset may be asserted alone. ``rst_n`` must reset the three cores and
the block together, because the block's shadow registers start at zero after
it. ``presetn`` resets only the APB front end, and the block keeps voting
through it. Both releases are synchronized inside the block, so they need no
timing relation to either clock.

``reset_req`` is a registered output that rises after the third strike and
stays high until ``rst_n`` is asserted. The chip's reset controller must
answer it by asserting ``rst_n``. ``irq`` is a registered, active-high level
that goes to the interrupt controller. Both leave on ``clk`` with an output
budget of 5.3 ns.

3 What the cores must do
========================

The cores are hard blocks carried over from the previous part, and the block
relies on the following behaviour.

* Every core register is reset to zero by ``rst_n``, because exact recovery
  compares with shadow registers that start at zero.
* Each retired instruction gives exactly one record in program order,
  branches and writes to x0 included, with every field driven whenever
  ``retK_valid`` is high. The inputs arrive within 5.3 ns of the clock edge.
* ``retK_io`` is high only for a device store. The block treats every
  record with ``retK_io`` high as an I/O store, which closes a non-empty
  interval, so a device load is presented with ``retK_io`` low.
* ``retK_old`` holds the old value of the destination register, or of the
  whole word that a store writes. For an I/O store the old value is logged
  but never used, and a core should drive zero there rather than read the
  device.
* ``retK_valid`` and ``retK_io`` never depend on any ``retK_stall`` in the
  same cycle, because the stall is combinational from them. The commit stage
  uses the stall in the same cycle, which arrives 3.3 ns before the next
  edge.
* Restore commands are taken in order and obeyed: a register write sets the
  register, a memory write replaces the whole word in the core's own memory
  and leaves no stale copy in any cache, and set PC flushes the pipeline and
  restarts fetching at the given address. A command that is withdrawn before
  it is taken is ignored. Ready may be tied high.
* A core accepts restore commands whenever it is stalled, also after it
  has taken a set-PC of a recovery that was then aborted. All three cores
  receive set PC at the end of every recovery. After a full rollback every
  core also receives a register write of each of registers 1 to 31 before
  it, and after a minority resync the majority cores may receive one.
* Healthy cores present their first record after a set PC in the same
  cycle. A core whose first record comes 8 or more cycles after another's is
  accepted late, lags, and is voted out at the next close.
* A minority resync repeats the newest agreed instruction when it is a
  branch, a jump, or any other instruction that writes no register or writes
  its own PC + 4. Software should not give such an instruction a side effect
  that cannot be repeated, such as a device load to x0.

In the base revision a device store leaves the core when it retires. An I/O
store that closed an interval is therefore executed again when that
interval's vote fails into a full rollback (specification, section 7.2), and the software must tolerate the repeated device write until
respin (a).

4 Floorplan and pins
====================

The block is a rectangle of 1.3:1 with its long edges west and east, placed
with its west edge facing the cores. The core is 1,860.24 x 2,418.08 um and
the die 1,880.48 x 2,439.84 um, with a margin of 10 um on each side; the LEF
view gives the same outline. The following table gives the pin sides.

=====  ======  ==============================================================
Edge   Layer   Pins
=====  ======  ==============================================================
west   met3    retire, stall and restore pins, each core within its band
               (core 0 north, core 1 middle, core 2 south), with the valid,
               I/O and stall pins of all three cores grouped at the middle
               of the edge
north  met2    APB, ``clk``, ``pclk``, both resets, ``irq``, ``reset_req``
               and the scan pins, above the west strip of the block
west   met5    VDD and VSS strap ends
east   met5    VDD and VSS strap ends
=====  ======  ==============================================================

On the west edge the nine pins ``ret0_valid``, ``ret0_io``, ``ret0_stall``,
``ret1_valid`` and so on to ``ret2_stall`` stand in that order from north to
south, 2.72 um apart, from y = 1,231.14 um down to 1,209.38 um at the middle
of the edge. The other 242 retire and restore pins of each core stand within
its band: core 0 from y = 1,579 to 1,907 um, core 1 from 1,049 to 1,483 um
and core 2 from 550 to 878 um (run 25). The LEF view gives every pin's
exact place.

The following table gives the port budgets that the block is signed off
against. Each is the delay outside the block, from or to the clock edge at
its pin, at the slow corner.

=======================================  ================  ========
Ports                                    Direction         Budget
=======================================  ================  ========
``retK_*`` inputs                        in, ``clk``       5.3 ns
``retK_stall``                           out, ``clk``      3.3 ns
``restoreK_*`` and ``restoreK_ready``    both, ``clk``     6.0 ns
APB ports                                both, ``pclk``    20 ns
``irq``, ``reset_req``                   out, ``clk``      5.3 ns
=======================================  ================  ========

The cores should be placed so that their commit stages face the middle of
the west edge, because the stall path runs from their valid outputs through
the block and back within one cycle. The block routes on met1 to met5, so the
chip routes no signal over it.

5 Power
=======

The block has one supply, VDD and VSS at 1.8 V nominal. Its grid uses met1
rails, met4 vertical straps and met5 horizontal straps, and the met5 straps
end in pins on the west and east edges. The chip's ring must connect to the
strap ends on both edges. The block's static drop is held to 3% per rail at
the slow corner, measured from those strap ends. The drop of the chip's own
ring and grid adds to it, so the chip must budget its share separately.

The SRAM power is taken as 6 mW per macro, 54 mW for the nine, which is an
estimate because the macros have a typical model only. At the sustained
workload the block takes 113.8 mW, and its drop from the strap ends is
0.26% on VDD and 0.27% on VSS (4.3 mV), in sign-off run 25. The drops of the
levels add: the block holds its own 3% from its strap ends, so the chip's
ring and grid up to those strap ends must fit in the chip's total budget less
the block's 3%, or less the measured 0.27% where the chip takes the measured
figure.

6 Modes and scan
================

The block is timed in two modes. The following table gives the case analysis
that the chip's constraints must apply to the block's pins.

=========  ===========  =============  =================================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  =================================================
``func``   0            0              ``clk`` 13.333 ns, ``pclk`` 40 ns, asynchronous
``shift``  1            1              both 50 ns from the tester, asynchronous
=========  ===========  =============  =================================================

Scan capture runs with ``scan_en`` low and ``test_mode`` high at the shift
clock. Every flop is on one of nine chains, eight on ``clk`` and one on
``pclk``, with ``scan_in[8:0]`` and ``scan_out[8:0]`` at 20 ns each way in a
50 ns cycle. Chains 0 to 7 run on ``clk`` and chain 8 on ``pclk``, each from
``scan_in`` to ``scan_out`` of its own number. In the signed-off layout the
``clk`` chains hold 780 or 781 flops and the ``pclk`` chain 71 (run 25). In
the respin revisions chain 6 holds 784, with the four spare flops that
respin (c) takes, and chain 7 holds 783, with the two of respin (b)
(runs/respin_c_eco.rst). Each ``scan_out`` is gated by
``scan_en`` and is low in functional use. ``test_mode`` bypasses both reset
synchronizers, so the tester drives the resets directly. Every clock gate is
enabled while ``scan_en`` is high. The SRAM chip selects are held inactive
while ``scan_en`` is high, and the macros are not covered by scan. The block
has no memory self-test.

7 Hand-off views
================

``make handoff`` builds the hand-off views from a clean checkout, for the
base revision and for each respin revision, in ``build/vru/handoff/base``,
``respin_bc`` and ``respin_abc``, with the ECO scripts and their patches in
``eco``. The following table lists the views of each revision.

===============  =====================================================================
View             Contents
===============  =====================================================================
GDS              the routed block with the nine macros merged in, pins on their
                 pin datatype
LEF              outline, pins, obstructions and the met5 supply pins
Liberty          the block's timing at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
                 each written in a session of its own corner
netlist          the routed netlist, spare cells included
SPEF             parasitics for each of the three corners
SDC              one file for each mode, ``vru_func.sdc`` and ``vru_shift.sdc``
spare-cell map   instance, type, place and clock of every spare cell, and the
                 change that uses it
chain order      chain, clock, position from ``scan_in`` and inversion of every
                 scan flop, written from the revision's own layout
===============  =====================================================================

Paths that pass through the macros rest on their typical model, so the
Liberty arcs through them are estimates. The respin revisions keep the
base's LEF view: pins, outline and obstructions do not change.

8 Respin
========

The next stepping changes metal only. No cell is added, removed or moved,
everything at li1 and below and the clock tree stay as they are, and the
pins and the LEF view do not change. Each change is a script of router
commands that runs on the database of the step before it and uses spare
cells only. The changes are applied in the order (b), (c), (a).

* Respin (b), ``eco/respin_b.tcl``, makes STATUS bit 8 a sticky,
  clear-on-read flag for an escalated rollback (specification, section
  15.2). It takes 17 spare gates and 2 spare flops on the ``clk`` tree.
  ``eco/respin_scan.tcl`` then puts both flops on scan chain 7, between
  flops of their own clock, with their scan enables on the ``scan_en``
  tree, so that the revision stays full scan.
* Respin (c), ``eco/respin_c.tcl``, sends the undo of a dropped newest
  record only to a majority core that holds it, and keeps the log of one
  that lags (specification, sections 7.1 and 15.3). It takes 23 spare
  gates and 4 spare flops, which ``eco/respin_scan.tcl`` puts on the scan
  chains after it.
* Respin (a), ``eco/respin_a.tcl``, holds a retiring I/O store until every
  earlier retirement is agreed (specification, section 15.1). It widens the
  armed flags of both stall copies with 12 spare gates and adds no gate
  between the retire inputs and the stall pins.

After respin (a) a core may see its stall held on an I/O store for longer,
until the vote on the interval ahead of it has resolved. After respin (b)
the fault-management software reads STATUS to see and clear the flag.

Two revisions are built: ``bc`` (base, then (b) with its restitch, then
(c)) and ``abc`` (``bc``, then (a)), the respin itself. Revision ``bc``
exists because (a) awaits the customer's approval of I/O handling.
Revisions ``b`` and ``ab`` of release 1.0 are built from that release's
commit. ``make respin-eco`` builds both from the base database: it
synthesizes the patched RTL, runs the scripts, streams each GDS and proves
each revision's netlist, and the intermediate step after (b), equal to its
patched RTL. ``make respin-signoff`` signs both off against the same limits
as the base, with a frozen table against the base, and runs the project's
own checks on them: cells and spare gates against the base DEF, a layer XOR
at li1 and below against the base GDS, the scan shift, the spare distance,
the floorplan targets, the stall slack and the shift timing of the
restitched chains.

The (b) script joins two internal nets of the base (the access strobe and
the STATUS address decode) by their names in the base database, and the
(c) script eight (the two low bits of core a's count, two inverted copies
of the drop flag, the buffered undo flag and three decodes of core a) and
the 18 gate pins that it moves. Each script checks every such net against its
driver and every moved pin against its net, and stops if the base was
rebuilt with other names, and the equivalence proof catches a wrong join.

9 Known limits of the base revision
===================================

* DR-4 is fixed only in part. An I/O store that closed an interval is
  executed again when that interval's vote fails into a full rollback, and
  the software must tolerate the repeated device write until respin (a).
* STATUS bit 8 reads zero until respin (b).
* In the base handshake the completion indication rises one ``pclk`` cycle
  before the master takes ``apb_pready``; respin (b) moves it (DR-9).
* A minority resync that drops core a's newest record lowers the count of
  the other majority core and undoes that core's own newest record even
  when it lags core a (DR-17 and DR-16 of the design review table). With
  the core's open interval empty its count wraps, so its next record closes
  the interval early. Respin (c) removes both, but for a core that lags by
  four records, which needs its valid input low in all four cycles of an
  I/O close.
* In every revision a majority core that lags or leads core a at a minority
  resync is not brought into step (specification, section 7.5); the next
  vote finds it.
* The global router reports an overflow of 1,596 against its adjusted
  capacity, with detailed routing clean; a later metal change near the
  north-west corner of the middle macro row finds the least room.
* SRAM timing and power rest on a typical-only model.
