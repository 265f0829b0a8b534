North channel overflow
======================

The frame-store bus enters on the west edge, passes stage 1 in the west side gap and stage 2 in the
east side gap, and leaves on the east edge. Between the stages it should cross the north rows on
Metal5 over the macros. Global routing of the base flow
on the netlist of run 8 still left 2,675 tracks of overflow on 1,332 gcell edges, 1,986 of them
on Metal3, nearly all horizontal and in the north channel (`North channel congestion
<north_channel_congestion.rst>`_). The cause was taken apart from the overflowing edges, the route
guides that cross the channel and the placement. Three steps cleared the channel, and a fourth
cleared the south middle gap, which the first ones had crowded. Each step was judged from a run
from the floorplan to global routing on 4 threads, which repeats exactly.

Cause
-----

The route guides that cross the channel's west mouth (x = 201.6 um) numbered 310, and 260 of them
belonged to frame-store nets. Three groups of frame-store cells stood in the channel, so their
wires ran along it:

* The stage gates. Synthesis keeps the names of the stage registers only, so the placement region
  of each stage held its 438 registers and none of its multiplexers, inverters and control gates.
  About 270 gates of stage 1 stood in the channel between x = 200 and 600 um, and as many of
  stage 2 at its east end, with the registers that they feed in the side gap.
* The bus repeaters. Timing-driven placement buffers the 1.8 mm bus about every 700 um, and those
  repeaters can stand only where there are rows, so they stood in the channel (the upper bits) or
  along the top of the centre band (the lower bits). The bus then ran through the channel or along
  the centre band, and not over the macros.
* The port buffers of the frame-store ports. The flow makes them after the regions, outside every
  group. Global placement keeps other cells out of a region, and the side gaps are blocked at the
  channel's height, so there was no room for them near the pins and about 60 stood in each mouth.

The bank 0 and bank 1 registers, which the channel is there for, gave about 60 guides along it.

Fix
---

``flow/place_settings.tcl`` now does the following ahead of global placement:

* It buffers every ``fs_in_*`` and ``fs_out_*`` port (294 buffers) itself.
* It adds to each stage's group every unnamed cell whose named neighbours and ports all belong to
  that stage, following nets of up to 32 pins and not the bus between the stages. Each group grew
  from 438 to 1,031 cells.
* It gives each of the 145 data bits between the stages one repeater (``sg13g2_buf_4``), in a
  region of the middle gap level with the two north rows. Both halves of each bit then cross a
  north row over the macros.

The port buffers and repeaters must stay dont_touch. Without the mark, the removal of buffers
ahead of timing-driven placement takes them all, and when it was released before the first repair,
the repair after the clock tree removed 93 of the 145 repeaters and buffered those bits through the
channel again.

With the north channel clear, 430 tracks of vertical overflow appeared in the middle gap of the
south band, where some 700 cells, most of them of the peak finder, filled 56% of the gap between
banks 6 and 7 and took the tracks of the upright wires that the gap is sized for.
``flow/place_blockages.tcl`` now keeps every cell out of the middle gap level with the south inner
row. The part level with the south outer row holds the result port buffers and registers and was
left open. The repeater region keeps other cells out of the north middle gap at the rows' heights
in the same way.

Results
-------

Overflow in tracks after each step, from the final congestion report of global routing:

.. list-table::
   :header-rows: 1

   * - layer
     - base
     - stage gates
     - bus repeaters
     - south middle gap
     - port buffers (run 9)
   * - Metal2
     - 174
     - 90
     - 352
     - 10
     - 20
   * - Metal3
     - 1,986
     - 577
     - 11
     - 47
     - 17
   * - Metal4
     - 24
     - 18
     - 84
     - 5
     - 4
   * - Metal5
     - 491
     - 214
     - 4
     - 12
     - 6
   * - total
     - 2,675
     - 899
     - 451
     - 74
     - 47
   * - edges over their tracks after the repairs
     - 22
     - 0
     - 0
     - 0
     - 0

The final congestion report of run 9::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          223767         73376           32.79%             0 /  3 / 20
    Metal3          386948        119564           30.90%             2 /  0 / 17
    Metal4          539620        135368           25.09%             0 /  1 /  4
    Metal5          794069        178748           22.51%             1 /  0 /  6
    Total          1944404        507056           26.08%             3 /  4 / 47

None of the 47 tracks lies in the north channel, whose west mouth (x = 201.6 um) now carries 80
horizontal guides (310 before). 136 of the 145 data bits have their repeater alone between the
stages. The repairs gave the other 9 one or two buffers more, which stand along the top of the
centre band and, for one bit, in the channel. The overflow lies in the centre band, at
most 4 tracks an edge: 24 tracks at the lower west corner of bank 3, where the upright wires of the
middle gap meet the horizontal ones along the top of the centre band, 10 along that top further
west, and 13 upright over the lane array. About 45 bus bits whose registers stand below the north inner row still run along the top
of the centre band.

Run 9 was taken on to the GDS with ``make final``. Timing is from the flow's extraction, one corner
a session, beside the same reports of the base layout:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - run 9
   * - setup WNS, slow
     - +0.63 ns
     - +0.71 ns
   * - hold WNS, fast
     - +0.08 ns
     - +0.08 ns
   * - hold WNS, slow
     - +0.26 ns
     - +0.26 ns
   * - TNS, every corner
     - 0
     - 0
   * - detailed routing, first iteration
     - 2,967 violations (8 threads)
     - 379 violations (4 threads)
   * - detailed routing, end
     - 0 violations
     - 0 violations
   * - hold cells
     - 444 (4,189 um2)
     - 306 (2,820 um2)
   * - antenna diodes
     - 115
     - 4
   * - cells but fill (flow count)
     - 55,363, 924,364 um2
     - 55,529, 923,352 um2

No hold end at the fast corner is below 60 ps (40 data ends lie between 60 and 100 ps), and no pin
at the slow corner has a slew of 0.75 ns or more (24 lie between 0.75 and 0.9 ns). The CI flow's
checks and the floorplan check pass on run 9.

What failed
-----------

* The first grouping of the stage gates also followed the bus nets, on which each stage-1 output
  register feeds its own multiplexer and the stage-2 inputs. The multiplexers then had neighbours in
  both stages, stayed out of the groups, and the overflow rose to 2,979 tracks.
* Letting stage cells into the side gaps at the channel's height again, now that their gates and
  buffers are grouped: 63 tracks, and setup slack at global routing fell from 0.68 to 0.14 ns.
* Holding each stage region to the heights of the north rows, without the 120 um below the inner
  row: 215 tracks, most of them over the lane array.
* Extending the repeater region down to the bottom of the stage regions, so that the lower bits'
  repeaters stand level with their registers: the region kept 17,000 um2 of the centre band from
  other cells, and the overflow rose to 181 tracks, with the tightest area over the lane array.

Not checked
-----------

The 47 remaining tracks were not removed, so detailed routing started with them. Sign-off, DRC and
LVS, the equivalence run and the gate-level simulations were not run on run 9. The specification's
floorplan section does not yet name the repeaters or the keep-out in the south middle gap.
