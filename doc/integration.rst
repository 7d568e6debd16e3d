============================================
Voter and Resync Unit: Integration Notes
============================================

1 The block
===========

``vru`` is a hardened block in sky130hd that stands beside the three
lockstepped RV32IM cores. It takes a retire record from each core in every
cycle, votes the cores' signatures at each checkpoint and restores a core, or
all three, over its restore ports when they disagree. After a third strike,
or a full rollback that a core's ready holds past its bound, it asserts
``reset_req`` and holds the cores stalled until ``rst_n``. Its
function is given in the specification and its ports, registers and
ordering rules in the interface description. These notes cover what the chip
around it must provide. The derivative ``vru512``, the same block with a log
of 512 entries per core, differs only as section 11 gives.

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

Each reset may be asserted alone. ``presetn`` resets only the APB front
end, and the block keeps voting through it. Both releases are synchronized
inside the block, so they need no timing relation to either clock.

The block holds the cores' reset PC as its parameter ``RESET_PC``, which is
fixed when the block is hardened and is 0x0000_1000 in this stepping. After
``rst_n`` it takes every core to stand at that PC, and a recovery before the
cores' first records restarts them there (specification, section 3).
Integration must check that the reset PC of the three cores equals
0x0000_1000. A chip whose cores reset to another PC needs the block hardened
again with that value, because a wrong value restarts every core at the
wrong PC and no vote can see it.

``rst_n`` must reset the three cores together with the block, and every
core must start after it at its reset PC with registers 1 to 31 at zero.
The block's shadow registers start at zero and its restart point at
``RESET_PC``. A core that kept its state through ``rst_n`` would have every
register that no record has written since set to zero by a later recovery,
and a recovery before its first record would restart it at ``RESET_PC`` in
mid-program.

``reset_req`` is a registered output that rises only after the third strike
or an aborted full rollback (specification, section 6), and stays high until
``rst_n`` is asserted.
The chip's reset controller must answer it by asserting ``rst_n``. A vote
of one core against two at a strike count of 0 never raises it, also before
the cores' first records after ``rst_n``, and starts a minority resync
instead. ``irq`` is a registered, active-high level that goes to the
interrupt controller. Both leave on ``clk`` with an output
budget of 5.3 ns.

3 What the cores must do
========================

The cores are hard blocks carried over from the previous part, and the block
relies on the following behaviour.

* The cores are reset by ``rst_n`` as section 2 gives.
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
and core 2 from 550 to 878 um (run 25, and the same pins in release 2.0,
whose floorplan is unchanged). The LEF view gives every pin's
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
workload the block takes 113.8 mW, and its largest drop from the strap
ends is 0.27% (4.29 mV), in sign-off run 43 of release 2.0. The drops of the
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
``clk`` chains hold 809 or 810 flops and the ``pclk`` chain 73, the 226
spare flops included (run 43), so a change that uses a spare flop keeps the chains
as they are. Respin (a) takes no spare flop, so its revision keeps the
base's chains.
Each ``scan_out`` is gated by
``scan_en`` and is low in functional use. ``test_mode`` bypasses both reset
synchronizers, so the tester drives the resets directly. Every clock gate is
enabled while ``scan_en`` is high. The SRAM chip selects are held inactive
while ``scan_en`` is high, and the macros are not covered by scan. The block
has no memory self-test.

7 Hand-off views
================

``make handoff`` builds the hand-off views from a clean checkout, for the
base revision and for the respin revision, in ``build/vru/handoff/base``
and ``respin_a``, with the ECO script and its patch in ``eco``. The
following table lists the views of each revision.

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
Liberty arcs through them are estimates. The respin revision keeps the
base's LEF view, because its pins, outline and obstructions do not change.

8 Respin
========

The next stepping of the 2.0 base changes metal only. No cell is added,
removed or moved, everything at li1 and below and the clock tree stay as
they are, and the pins and the LEF view do not change. It holds one change,
respin (a), which awaits the customer's approval of I/O handling.

Respin (a), ``eco/respin_a.tcl``, holds a retiring I/O store until every
earlier retirement is agreed (specification, section 15.1). It is a script
of router commands that runs on the routed database of the base and uses
spare cells only. It widens the armed flags of both stall copies with 12
spare gates, takes no spare flop and adds no gate between the retire inputs
and the stall pins. After it a core may see its stall held on an I/O store
for longer, until the vote on the interval ahead of it has resolved.

``make respin-eco`` builds the revision from the base database. It applies
``eco/respin_a.patch`` to a copy of the RTL and synthesizes it, runs the
script, streams the GDS and proves the revision's netlist equal to the
patched RTL. ``make respin-signoff`` signs the revision off against the
same limits as the base, with a frozen table against the base, and runs the
project's own checks on it: cells and spare gates against the base DEF, a
layer XOR at li1 and below against the base GDS, the scan shift, the spare
distance, the floorplan targets and the stall slack.

The script finds the armed flag flops of the stall control by their names
in the base database and checks that each drives exactly one pin of the
stall cone besides its scan data. It stops if the base was rebuilt with
other names, and the equivalence proof catches a wrong join.

9 Changes from release 1.1
==========================

Release 2.0 is an all-layer stepping. Its base takes in the
escalated-rollback flag and the count compare that were the metal-only
respins (b) and (c) of release 1.1, and it fixes DR-18, DR-19 and DR-20 of
the design review at their cause. The ports, their budgets and the register
map are unchanged, but for the value of ID. The following table gives what is seen at the ports and
registers against release 1.1, whose base lacks (b) and (c) and whose
revisions bc and abc carry them.

+--------------------------+---------------------------------------+---------------------------------------+
| Item                     | Release 1.1                           | Release 2.0                           |
+==========================+=======================================+=======================================+
| ID register              | 0x56520100 in every revision.         | 0x56520200, so that software can tell |
|                          |                                       | a 2.0 base, whose STATUS bit 8 is     |
|                          |                                       | live, from a 1.x base.                |
+--------------------------+---------------------------------------+---------------------------------------+
| STATUS bit 8             | Reads 0 in the base. Clear-on-read    | Clear-on-read escalated-rollback flag |
|                          | escalated-rollback flag in revisions  | (specification, section 9.4).         |
|                          | bc and abc.                           |                                       |
+--------------------------+---------------------------------------+---------------------------------------+
| Completion indication    | In the base, ``done`` rises one       | ``done`` rises at the edge at which   |
| of an APB access         | ``pclk`` cycle before the master      | the master takes ``apb_pready``, so   |
|                          | takes ``apb_pready``, so an access    | an access cut short never completes   |
|                          | cut short by ``presetn`` can still    | (DR-9). Nothing changes on the APB    |
|                          | complete. Revisions bc and abc as in  | pins.                                 |
|                          | 2.0.                                  |                                       |
+--------------------------+---------------------------------------+---------------------------------------+
| Minority resync that     | In the base, core b drops its own     | Core b takes only the set-PC and      |
| drops R, majority core b | newest record and takes its register  | keeps its log (DR-16, DR-17).         |
| lags core a              | write, and its count wraps when its   |                                       |
|                          | open interval is empty. Revisions bc  |                                       |
|                          | and abc as in 2.0.                    |                                       |
+--------------------------+---------------------------------------+---------------------------------------+
| Minority resync, core b  | In every revision core b keeps the    | Core b's port takes the undo of the   |
| leads core a             | records that it presented beyond core | same records, at most five commands   |
|                          | a's newest, and R when R is dropped,  | ahead of its set-PC. Core b then      |
|                          | and executes them a second time, so a | takes core a's log state, so it is    |
|                          | single upset can end in a full        | restored by its own walk, its         |
|                          | rollback. When R was the last entry   | OCCUPANCY field reads as core a's,    |
|                          | of the closed interval, b's           | and the next vote is unanimous        |
|                          | checkpoint moves to its head, so its  | (specification, section 7.1, DR-18).  |
|                          | unvoted records count as agreed, and  |                                       |
|                          | with a store among them the following |                                       |
|                          | votes fail up to ``reset_req``        |                                       |
|                          | (DR-18).                              |                                       |
+--------------------------+---------------------------------------+---------------------------------------+
| Minority resync that     | Core b is handled by the rule of the  | Handled like any other lag or lead.   |
| drops R, core b lags or  | base, in revision bc because the      | No register write with ``rd`` 0 or a  |
| leads by four records    | two-bit compare takes zero and four   | store's ``rd`` is sent (DR-20).       |
| (it or core a missed all | for equal. Its port takes the         |                                       |
| four cycles of an I/O    | register write of its own newest      |                                       |
| close)                   | record, which can carry ``rd`` 0.     |                                       |
+--------------------------+---------------------------------------+---------------------------------------+
| Restart PC of a full     | An idle core votes its stale start    | An idle core votes the start PC of    |
| rollback when cores were | PC, and two idle cores outvote the    | the next core in rotation that holds  |
| idle for the whole       | core that retired the interval        | records (specification, section 7.2,  |
| closed interval          | (DR-19).                              | DR-19).                               |
+--------------------------+---------------------------------------+---------------------------------------+

Releases 1.0 (commit 13d2d15) and 1.1 (commit a641961) stay buildable from
their own commits. Each is built by checking out its commit and running
``make signoff THREADS=8``, which builds its base and its respin revisions.

10 Known limits of the base revision
====================================

* DR-4 is fixed only in part. An I/O store that closed an interval is
  executed again when that interval's vote fails into a full rollback, and
  the software must tolerate the repeated device write until respin (a).
  The same holds for a minority core that presented an I/O store beyond
  core a's newest record, and the device sees it twice from that core. With
  respin (a) this remains possible only for an I/O store that was the first
  record of the minority's open interval with no vote pending, which is
  accepted at once.
* In every revision a majority core that lags core a at a minority resync
  is not brought into step (specification, section 7.5). It can miss the
  records between its newest and the restart point, and the next vote finds
  it once the difference reaches a record.
* The global router reports an overflow of 1,579 against its adjusted
  capacity, with detailed routing clean. A later metal change near the
  north-west corner of the middle macro row finds the least room.
* SRAM timing and power rest on a typical-only model.

11 Derivative ``vru512``
========================

The derivative ``vru512`` is the block with an undo log of 512 entries per
core, for a chip whose software wants intervals of 256 retirements. Its top
module is ``vru``, and its ports, port budgets, clocks, resets, modes and
scan pins are those of the base. Sections 2 and 3 hold for it unchanged, and
so does section 6 but for the number of flops on each chain, which the
derivative's chain order gives. Its function differs only in the values
that follow the log depth (specification, section 17, and interface
description, section 4.11).

11.1 Outline and pins
---------------------

The derivative is a rectangle of 1.31:1 with its long edges west and east,
placed like the base with its west edge facing the cores. The core is
2,217.20 x 2,904.96 um and the die 2,237.44 x 2,926.72 um (6.548 mm2), with
a margin of about 10 um on each side. The nine macros stand in two columns
at the east edge, and the logic in a west strip of 791.20 um. The following
table gives the pin sides, which are those of the base.

=====  ======  ==============================================================
Edge   Layer   Pins
=====  ======  ==============================================================
west   met3    retire, stall and restore pins, each core within its band
               (core 0 north, core 1 middle, core 2 south), with the valid,
               I/O and stall pins of all three cores grouped at the middle
               of the edge
north  met2    APB, ``clk``, ``pclk``, both resets, ``irq``, ``reset_req``,
               the scan pins and ``test_mode``, above the west strip
west   met5    VDD and VSS strap ends
east   met5    VDD and VSS strap ends
=====  ======  ==============================================================

The bands are taller than in the base, and their edges lie in the middle of
the channels between the macro rows of neighbouring lanes. The LEF view of
the derivative gives every pin's exact place. The cores should be placed so
that their commit stages face the middle of the west edge, as for the base.
The block routes on met1 to met5, so the chip routes no signal over it.
The overflow that the global router reports for the derivative is recorded
with its sign-off run.

11.2 Power
----------

The supply and its feed are those of section 5. The met5 straps end in pins
on the west and east edges, and the chip's ring must connect to the strap
ends on both edges. The SRAM power is taken as 6 mW per macro, 54 mW for the
nine, which is an estimate because the macros have a typical model only.
The block's power at the sustained workload and its largest drop from the
strap ends are recorded with the derivative's sign-off run. The chip budgets
its own ring and grid against the block's 3% as for the base.

11.3 Hand-off views
-------------------

``make handoff LEVEL=vru512`` builds the views of the derivative and of its
revision a in the derivative's hand-off folders, with the ECO script of
respin (a) and its patch beside them. Each revision has the views of
section 7: the GDS with the nine macros merged in, the LEF view, Liberty
views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the routed netlist,
SPEF for each corner, one SDC file for each mode, the spare-cell map and the
scan chain order. Revision a keeps the derivative's LEF view. Respin (a) is
applied to the derivative by the same script as to the base, and its
revision is signed off under the derivative's limits.

11.4 Telling the derivative from the base
-----------------------------------------

Software reads ID, which is 0x56520201 in the derivative and 0x56520200 in
the base. After a core reset INTERVAL reads 256 in the derivative and 128
in the base, and OCCUPANCY fields can exceed 256 only in the derivative. The
two levels differ in their LEF and GDS views by outline and by macro, and in
their netlists by the log macro ``sky130_sram_2kbyte_1rw1r_32x512_8``.

11.5 Release 3.0
----------------

Release 3.0 holds both levels. The base with its 256-entry log is the 2.0
base as released, with its revision a, and the derivative comes with its own
revision a. ``make signoff`` builds and signs off both levels from a clean
checkout, each with its revision.

12 Release 4.0
==============

Release 4.0 is a new all-layer stepping of both levels that lowers their
power on the sustained workload by at least 15% against release 3.0. The
ports, their budgets, the register map, ID and the recovery bounds are
those of release 3.0, and the outlines, pin positions and supply feeds are
unchanged, so the chip's views, constraints and software need no change.

The following table gives the sign-off power at ss, 1.60 V and 100 C, with
6 mW taken for each SRAM. The SRAM figures rest on a typical-only model and
are estimates.

==========  ===================  ===================  =========
Level       Release 3.0          Release 4.0          Goal
==========  ===================  ===================  =========
``vru``     113.8 mW (run 43)    95.8 mW (run 67)     96.7 mW
``vru512``  127.6 mW (run 50)    101.3 mW (run 67)    108.4 mW
==========  ===================  ===================  =========

The saving comes from clock gates. Each macro's read-port clock ``clk1``
runs only during a recovery, and about 1,900 registers that idle in normal
running are clocked only when they load (specification, section 18). A
recovery therefore draws more than the figures above, by up to 13 mW in the
base and 19 mW in the derivative while the read ports run. Every gate is
enabled while ``scan_en`` is high, so scan shift is as before, and the
chains hold the same number of flops.

