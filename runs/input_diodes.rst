Input diodes and the strict antenna deck
========================================

A chip's wire to one of the block's input pins reaches the gate of an input buffer inside the
block. OpenROAD's abstract of a block gives no antenna figures, so a chip flow that reads it sees
no gate behind the pin, and a long wire to it can break the antenna rule in the chip's GDS while
the chip's own check passes. The kit's antenna deck can miss it as well, because it counts a
diode anywhere on a net as guarding every layer of that net, even one below the metal that joins
the diode. Runs 10 and 11 put a diode on every input net inside the block, and the stricter copy
of the deck from the closing notes now runs as ``make antenna-strict``.

Input diodes
------------

``flow/input_diodes.tcl`` runs before global routing. It finds all 286 input ports by query,
clocks, resets, ``test_mode``, ``scan_en`` and the scan inputs included, and places a
``sg13g2_antennanp`` (2.0154 um2 of diffusion) on each port's net beside its pin. No reason was
found to leave any input out: a diode adds about 2 fF to a net that a port buffer or the clock
root already drives. The diodes and the port nets are dont_touch, and ``flow/antenna.tcl`` fails
the flow, and the ECO, when an input's net has no diode after routing. That check failed as it
should on run 9's database (282 input ports without a diode).

Run 10 let the legalizer place each diode in the row nearest its pin. A diode that touches a
placement region joins that region's group, or the legalizer moved the 67 image-input diodes
120 um down, out of the ``fs_bus`` region at the top of the middle gap. The chip-wire check below
then showed two inputs whose port buffer stood right in front of the pin and joined it on Metal2,
while the diode, legalized beside the buffer, was joined through a Metal3 jog::

    - axi_wdata[7] ( PIN axi_wdata[7] ) ( input8373 A ) ( ANTENNA_input_50 A ) + USE SIGNAL
      + ROUTED Metal2 ( 63345 29400 ) RECT ( -100 45 100 565 )
      NEW Metal3 ( 63345 29400 ) ( 68160 * )
      NEW Metal2 ( 68160 420 ) ( * 29400 )

In run 11 each diode on the north and south edges, whose pins are on Metal2, is fixed in the
nearest free row with its input under the pin's track, and legalization moves the other cells
aside. The frame-store pins on the west and east edges are on Metal5, where every cell pin on the
net joins the pin on the same metal, so those diodes still take the nearest row. The first build
of run 11 stopped at the new check: the repair after global routing had put a buffer on
``fs_rst_n``'s net and left its diode behind it. Since then the port nets are dont_touch as well::

    DIODES 286 input ports, a diode moved at most 13.4 um (fs_clk)

Runs
----

Run 9's flow was rebuilt unchanged in the same worktree as the baseline, and it gave exactly run
9's 923,352 um2 of cells. The three runs are the same database up to the clock tree. The timing
repair after global routing then takes a different course in each (758, 0 and 752 buffers added),
which moves the slacks by more than the diodes do. In runs 10 and 11 the worst hold at sign-off is
the same internal scan hop, from ``u_peaks.winner_score[205]``, away from every input.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9 (rebuilt)
     - run 10
     - run 11
   * - antenna violations at global route, found / left
     - 80 / 77
     - 0 / 0
     - 0 / 0
   * - diodes from the router's repair
     - 4
     - 0
     - 1
   * - input diodes
     - none
     - 286, 1,557 um2
     - 286, 1,557 um2
   * - router DRC, antenna check after routing
     - 0, 0
     - 0, 0
     - 0, 0
   * - global route overflow
     - 47 (0)
     - 33 (0)
     - 40 (0)
   * - flow setup WNS, slow / fast / typical
     - +0.707 / +2.413 / +1.848 ns
     - +0.973 / +2.476 / +1.964 ns
     - +0.745 / +2.464 / +1.919 ns
   * - flow hold WNS, slow / fast / typical
     - +0.258 / +0.077 / +0.146 ns
     - +0.242 / +0.072 / +0.137 ns
     - +0.242 / +0.072 / +0.137 ns
   * - sign-off setup / hold (``--only slack,electrical``)
     - +0.544 / +0.033 ns
     - +0.734 / +0.047 ns
     - +0.491 / +0.023 ns
   * - revision B on it, sign-off setup / hold, worst slew
     - +0.544 / +0.013 ns, 0.809 ns
     - not run
     - +0.491 / +0.003 ns, 0.801 ns
   * - cell area, hold cells
     - 923,352 um2, 306
     - 921,441 um2, 300
     - 925,181 um2, 299
   * - floorplan to final reports (4 threads)
     - 2 min 18 s
     - 2 min 18 s
     - 2 min 4 s

Revision B's ECO ran unchanged on runs 10 and 11 (4 and 12 cells added, at most 0.02% of the
instances), and its antenna check passed. Its hold margin at sign-off is 10 ps smaller on run 11
than on run 9, and it ends on that scan hop.

Strict antenna deck
-------------------

``make antenna-strict`` writes the copy of the kit's deck into the build folder at run time, runs
it in batch on the GDS of ``CHECK_LAYOUT``, and lists each marker's rule, ratio and place with
``scripts/antenna_report.py``. A metal ratio up to 220 against the limit of 200 may stand (1.1
times a rule's limit). Each run took 12 to 14 minutes, mostly on one core, in 2.8 GB.

.. list-table::
   :header-rows: 1

   * - layout
     - markers
     - worst ratio
   * - run 9, base
     - 0
     - none
   * - run 10, base and revision B
     - 0, 0
     - none
   * - run 11, base and revision B
     - 0, 0
     - none

The block's own wires break no ratio of the strict deck, with or without the diodes, so no marker
was left to trace on these layouts. The block holds no wire as long as a chip's, so the deck was
also run on a copy of each GDS in which every input pin has a 500 um wire on its own metal, as a
chip's router might draw (``make antenna-strict ANTENNA_CHIP_WIRE=500``).

.. list-table::
   :header-rows: 1

   * - layout, 500 um wire on each input
     - markers
     - inputs
     - worst ratio
   * - run 9
     - 1,062
     - 162
     - 721.4 (``img_data[30]``)
   * - run 10
     - 24
     - 2
     - 587.8 (``axi_wdata[9]``)
   * - run 11
     - 0
     - 0
     - none

Every marker lies on the gate of an input's port buffer, which the chip wire reaches on the pin's
metal with no diode joined on that metal. Each gate gives six markers, one for each metal from the
pin's up, since the ratio is cumulative. On run 9 these were the 148 frame-store inputs on Metal5
(``fs_in_data``, ``fs_in_be``, ``fs_in_valid``, ``fs_in_last``, ``fs_out_ready``, ``fs_rst_n``) and
14 inputs on Metal2, and on run 10 ``axi_wdata[7]`` and ``axi_wdata[9]``, as above. The inputs
with a larger gate behind them, such as ``fs_clk`` (1.93 um2), stay under 220.

Antenna figures of the abstract
-------------------------------

``scripts/lef_antenna.py`` gives each signal pin of an abstract its gate and diffusion areas from
the cells' own LEF. It follows the routed wires of the final DEF from the pin, metal by metal from
the bottom, and sums each cell pin's area from the metal that joins it to the pin, so that a diode
joined only through a higher metal is listed on that metal. On runs 10 and 11 its figures for all
549 signal pins equal those of the router's own abstract, values and metals alike. From the
abstracts' figures alone the check predicted each of the 162 inputs that the deck flagged on run 9
with the chip wires, and the two of run 10. It failed, as it should, on run 9's layout (an unread
input has neither a gate nor a diode), on an abstract with a renamed pin, on a list of cell LEFs
without the standard cells, and without the technology LEF::

    LEF ANTENNA FAIL: pin axi_wdata[20] (input) has neither a gate nor a diffusion area on its net
    LEF ANTENNA FAIL: port img_strobe of the abstract has no net in the DEF
    LEF ANTENNA FAIL: net axi_araddr[0] reaches input8335, a sg13g2_buf_1, which no cell LEF gives
    LEF ANTENNA FAIL: no routing layers in the LEF files: give the technology LEF too

``make views`` does not call it yet.

Tried and dropped
-----------------

Before the diodes were fixed in place, each north and south diode was placed in the nearest row
whose cells left room for it under the pin's track, and the legalizer was left to keep it there. Two
inputs again had their diode joined above the buffer's metal (``axi_bready`` and ``axi_wvalid``, on
Metal4), because the rows in front of the pin were full and the router took Metal4 past the crowded
Metal2 to diodes five rows in.

Not run
-------

The whole sign-off was not run on runs 10 and 11. ``runs/signoff.csv`` still holds run 9's
figures, and run 11's setup and hold slack differ from them by more than the record check's 2%,
so ``make signoff`` needs a recorded sign-off of run 11 before its record check passes again. The
chip wires of the check above lie on the pin's own metal only.
