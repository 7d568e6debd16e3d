==========================================
Global route congestion and the macro rows
==========================================

1 Starting point
================

Run 17 signed off with an overflow of 6,112 against the global router's
adjusted capacity, and detailed routing ended clean. The flow's rule is no
overflow before detailed routing, so the cause was looked for again, on the
layout of commit e88c868, which repeats run 17 exactly::

    met2            553269        128518           23.23%             0 /  4 / 4362
    met4            467539         75546           16.16%             0 /  2 / 923
    Total          2192801        421669           19.23%             8 /  6 / 6112
    Tightest area (303.6, 1035.0) (331.2, 1062.6) um: 136% of what detailed
    routing can fill; 4.9% of the die is above 100%.

scripts/congestion_nets.py reads the router's congestion report with the
DEF of the same stage. It sums the overflow by region of the floorplan, draws
the map, and names each net through a window, or across a horizontal cut of
the strip, by the registers, macro pins and ports at the ends of its logic
cone. On run 17's global routes::

    Overflow by region (sum of each cell's overflow, 3531 cells, 6112 in all)
      west strip                         5875
      channel south of row 1              231

    Window [0, 1000, 420, 1460]: 2615 overflowing cells, 4751 nets
      other 1908, write data 925, shadow register 756, restore 579,
      signature 402, retire input 105, read data 35, write address 28

Of the overflow, 96% lies in the west strip beside the middle macro row, and
almost all of it is vertical (met2 and met4). The nets there are of every
kind: the copy bus and each lane's write data on their way to the write
multiplexers, the shadow register writes, the restore data and the CRC
inputs. No bus dominates. The placement explains why (table of register
centres from the same DEF):

- The sequencer (1,289 registers) stands in the strip from y = 960 to
  1,613 um, beside the middle row, and every lane talks to it.
- All three shadow register files fill the channel south of the middle row.
- Lane 0's signature and shadow lie south of the middle row while its retire
  port is north of it, and lane 2's undo log lies north of the middle row
  while its retire port is south of it, so each lane's record data crosses
  the middle band.
- Beside the middle row the strip, 301 um wide, is the only vertical path
  between the north and south halves of the logic, and the middle row's
  port 0 (write) pins sit at its south-west corner, at the end of that path.

2 Attempts
==========

Runs 18 to 23 are the attempts A to F. Each started from the same netlist and went to global route, where
it was judged. Attempts A, B and D anchored registers by script before global
placement: the registers of a unit stood fixed in a compact array in the box
that the data flow gives them, and were released after global placement for
legalization with the rest.

- A: each lane's shadow register file in its own write channel, its undo
  log pointers, start PCs, newest record and signature in its own band of the
  strip, the read data registers beside their macros' read pins, and the
  stall control and voter beside the stall pins. A first form, with the
  registers spread evenly over their boxes, gave 89,416; the compact form
  below gave 73,575.
- B: the same units kept close to the sequencer but in lane order from north
  to south (lane 0's shadow north of the middle row, lanes 1 and 2 south of
  it, each lane's strip registers above, beside or below the middle row), so
  that no lane's record crossed another's logic.
- C: the middle row flipped to MX, so that its write pins lie on its north
  side, facing the channel between rows 0 and 1, and leave the corner beside
  the sequencer. Nothing anchored.
- D: C with the stall control and voter anchored beside the stall pins.
- E: the middle row in R180, which moves its write pins to the north-east
  corner of each macro and its read address pins to the strip.
- F: C with the macro gaps at the review's lower limit of 40 um, which
  widens the strip from 301 to 339 um.

The following table gives the figures at global route. HPWL is the global
placer's final figure; setup and hold are the flow's estimate at global
route. A and B stopped in global route on their congestion, before timing.

=====  ==================================  ==========  ==========  =========  ==========  =========  =========  =========
Run    Change                              HPWL (mm)   Wire (mm)   Overflow   Tightest    Die over   Setup      Hold
                                                                                          100%       (ns)       (ns)
=====  ==================================  ==========  ==========  =========  ==========  =========  =========  =========
17     none (commit e88c868)               2.27        3.75        6,112      136%        4.9%       not kept   not kept
18 A   lane units in their own bands       5.08        7.69        73,575     406%        25.5%      stopped    stopped
19 B   lane units in lane order            2.70        4.61        61,549     1203%       12.2%      stopped    stopped
20 C   middle row MX                       2.25        3.71        1,596      120%        2.9%       0.812      0.101
21 D   C, stall control and voter at pins  2.33        3.84        6,321      133%        4.7%       0.921      0.079
22 E   middle row R180                     2.63        4.13        3,814      147%        4.3%       0.663      -0.020
23 F   C, macro gaps of 40 um              2.53        4.14        2,184      142%        3.6%       0.555      0.103
=====  ==================================  ==========  ==========  =========  ==========  =========  =========  =========

The lane anchors of A and B failed by a wide margin. Every lane exchanges
its log state, read data, copy data, shadow data and restore data with the
sequencer, so pulling a lane's units away from it lengthens hundreds of buses
at once: the wire doubled in A, and in B the fixed arrays kept the placer
from spreading cells where routes crowded, so the middle band became denser
than before. Anchoring the voter and stall control (D) drew the three
signatures into the middle band and undid most of C's gain. R180 (E) put the
read address pins into the strip beside the sequencer and lengthened the
write data to the far side of each macro. The wider strip (F) moved cells
apart and lengthened the wires more than it added tracks.

C alone removes 74% of the overflow, with less wire than run 17, and is
kept (commit 9fecd81). The map before and after, red for horizontal and
yellow for vertical overflow, macros in grey:

.. image:: congestion_before.png
   :width: 45%

.. image:: congestion_after.png
   :width: 45%

3 What remains
==============

Run 24 is C taken to GDS. Its global route gives the figures of C exactly,
and detailed routing ends with no violation. Sign-off's slack, electrical and
clocks checks pass on it, with setup at +0.971 ns (functional mode, ss) and
hold at +0.096 ns (ff), against +1.106 ns and +0.041 ns in run 17, and the
stall slack is 2.134 ns against the 1.0 ns kept for the respin. The router's
view of the congestion::

    Overflow by region (sum of each cell's overflow, 1158 cells, 1596 in all)
      west strip                         1562
      channel south of row 0               27
      channel south of row 1                5

    Window [150, 1300, 420, 1560]: 572 overflowing cells, 1461 nets
      write data 670, signature 374, other 158, shadow register 106,
      restore 85, retire input 28, write address 27, read address 12
      315  g_lane[1].u_retire_port -> g_lane[1].u_signature

The remaining overflow lies in the strip at the north-west corner of the
middle row, where lane 1's retire port meets the row's write pins and lane
1's CRC inputs run north to its signature beside the voter. Three different
attempts beyond C (D, E, F) did not lower it, so the overflow stays in
signoff/pending at 1,596, with this cause.

4 Routes around the stall control and the APB registers
=======================================================

The respin adds wires beside the stall control (respin (a)) and the APB
registers (respin (b)). scripts/route_usage.py gives, for the box around a
unit's registers with 20 um added on each side, the routed signal wire in
each layer over the track length that the box holds in that layer's
direction. Power straps are not subtracted from the tracks. On run 24's
final DEF::

    u_stall_control: 62 registers, box 202,1598 - 417,1744 um
      met1 32.3%   met2 46.7%   met3 56.0%   met4 64.6%   met5 27.2%
    u_apb_regs: 265 registers, box 187,1762 - 325,2444 um
      met1 13.7%   met2 32.6%   met3 22.8%   met4 51.2%   met5  2.6%

Run 17's layout, for comparison, gave 34.0%, 50.6%, 59.0%, 77.8% and 21.8%
around the stall control, and 4.9%, 18.1%, 8.0%, 38.9% and 1.2% around the
APB registers. Both places keep more than a third of their met2 and met3
tracks free for the respin. The script ends with 1 and names the unit when a
prefix matches no register (seen with u_nothing).

5 Not done
==========

- The read pipeline register at the channel mouth was not tried: run 24
  meets setup by 0.97 ns at sign-off, so timing did not call for it, and it
  adds no routing tracks.
- The attempts were judged at global route only. A, B and D were not taken
  further; their folders were not kept.
