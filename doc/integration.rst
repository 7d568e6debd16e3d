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
function is given in doc/specification.rst and its ports, registers and
ordering rules in doc/interface.rst. These notes cover what the chip around
it must provide.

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
interval's vote fails into a full rollback (doc/specification.rst,
section 7.2), and the software must tolerate the repeated device write until
respin (a).

4 Floorplan and pins
====================

The block is a rectangle of about 1.3:1 with its long edges west and east,
placed with its west edge facing the cores. The die adds a margin of 10 um
around the core on each side. The exact outline is fixed from the measured
cell area at RTL freeze and will be recorded in the run records and the LEF
view. The following table gives the pin sides.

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
estimate because the macros have a typical model only. The block's power at
the sustained workload and its measured drop will be recorded in the run
records.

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
``scan_in`` to ``scan_out`` of its own number. In the first placed layout the
``clk`` chains hold 777 or 778 flops and the ``pclk`` chain 70, and the final
lengths will be recorded in the run records. Each ``scan_out`` is gated by
``scan_en`` and is low in functional use. ``test_mode`` bypasses both reset
synchronizers, so the tester drives the resets directly. Every clock gate is
enabled while ``scan_en`` is high. The SRAM chip selects are held inactive
while ``scan_en`` is high, and the macros are not covered by scan. The block
has no memory self-test.

7 Hand-off views
================

The Makefile builds the hand-off views from a clean checkout with
``make handoff``. The following table lists them.

===============  =====================================================================
View             Contents
===============  =====================================================================
GDS              the routed block with the nine macros merged in
LEF              outline, pins, obstructions and the met5 supply pins
Liberty          the block's timing at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
netlist          the routed netlist, spare cells included
SPEF             parasitics for each of the three corners
SDC              one file for each mode, constraints/vru_func.sdc and
                 constraints/vru_shift.sdc
spare-cell map   the position and type of every spare cell
ECO scripts      the two respin scripts, with their equivalence results
===============  =====================================================================

Paths that pass through the macros rest on their typical model, so the
Liberty arcs through them are estimates. The state of sign-off and every
measured figure will be recorded in the run records.

8 Respin provisions
===================

The next stepping changes metal only. No cell is added or moved, everything
at li1 and below and the clock tree stay fixed, and the pins and the LEF view
do not change. The base revision carries the following provisions.

* STATUS bit 8 is reserved and reads zero. Respin (b) makes it a sticky,
  clear-on-read flag for an escalated rollback.
* The APB crossing carries a completion indication from the ``pclk`` side,
  so that the flag of respin (b) is cleared only by a read that completed on
  the bus and never by one that ``presetn`` cut short.
* Registered flags for a pending vote and for a non-empty open interval
  exist in the core domain, and the interval already closes before each I/O
  store, whether or not the store is accepted in that cycle. Respin (a) uses
  them to hold a retiring I/O store until every earlier retirement is
  agreed.
* The stall path keeps 1.0 ns of slack at the slow corner for the spare
  gates of respin (a). The flow times the stall outputs against an output
  delay 1.0 ns longer than their budget, while sign-off and the delivered
  constraints use the budget itself.
* Spare clusters of NAND2, NOR2, inverter, mux2, buffer and scan flop stand
  on a staggered lattice with added clusters in the gaps it misses, so that
  they take at least 3% of the standard-cell area with a spare of each type
  within 100 um of every logic cell. The first placed runs gave about 3.2% to
  3.8%, and the measured share and distance will be recorded in the run
  records.

After respin (a) a core may see its stall held on an I/O store for longer,
until the vote on the interval ahead of it has resolved. After respin (b) the
fault-management software reads STATUS to see and clear the flag.
