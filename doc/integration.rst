Integration notes
=================

Bartin-LDE is placed in the camera processor as one flat hard block with eight SRAM macros
inside, on a die of 2120.64 x 1534.68 um (run 26). Four revisions are delivered to the chip's top
level: revision A (the base), revision B, an ECO on A's routed layout for 60 ps of hold
uncertainty and a 0.9 ns transition limit, revision C, a functional ECO on B's routed layout
that adds two header flags and spare cells (Revision C below), and revision D, a metal-only ECO on
C's routed layout that makes ``ID`` name the stepping (Revision D below). A 150 MHz speed grade of
A's function, laid out anew in the same outline with the same pins, is delivered beside them (150
MHz speed grade below), and so is revision E, D's function laid out anew for lower power (Revision
E below). The compact derivative, D's function laid out anew in a smaller slot of 2,060.00 x
1,360.00 um with its own pin positions, is delivered for the camera processor's next floorplan
(Compact derivative below). Revision F, D's function on four 512x64 SRAM macros in place of
the eight 256x64, laid out anew in a slot of 2,060.00 x 1,160.00 um, is delivered for the same
floorplan (Revision F below). The ports and their behaviour are in the interface note (Bartin-LDE
interface).

Every figure names the run that made it. Run 26 is the layout of release 1.7 in revision A, and
run 26b is revision B on it. Run 27 adds revision C on run 26b, and run 28 adds revision D on
run 27. Run 29 is the speed grade, both its routed layout and that layout with its timing ECO.
Run 30 is revision E, run 31 the compact derivative and run 32 revision F. The hold figures at
sign-off come from the sign-off timing of these runs, and the other sign-off figures from the whole
sign-off of each revision (runs records, Release 1.0 to Release 1.6).

Hand-off views
--------------

``make views`` writes the hand-off set of the base revision (the A stepping) into
``build/flow/views``, ``make eco-views`` that of revision B into ``build/flow/views_eco``, and
``make eco-c-views`` that of revision C into ``build/flow/views_eco_c``, and ``make eco-d-views``
that of revision D into ``build/flow/views_eco_d``, with the file names of A and B and the letters
``c`` and ``d``. Each comes from the final database of its revision. Every file name gives the revision, and the
constraints and models also give the mode and the corner:

.. list-table::
   :header-rows: 1

   * - view
     - revision A
     - revision B
   * - layout
     - ``bartin_lde_a.gds``
     - ``bartin_lde_b.gds``
   * - abstract
     - ``bartin_lde_a.lef``
     - ``bartin_lde_b.lef``
   * - netlist
     - ``bartin_lde_a.v``
     - ``bartin_lde_b.v``
   * - parasitics
     - ``bartin_lde_a_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``bartin_lde_b_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - constraints
     - ``bartin_lde_a_func.sdc``, ``bartin_lde_a_shift.sdc``
     - ``bartin_lde_b_func.sdc``, ``bartin_lde_b_shift.sdc``
   * - timing models, functional mode
     - ``bartin_lde_a_func_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``bartin_lde_b_func_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - timing models, scan shift
     - ``bartin_lde_a_shift_slow.lib``, ``_fast.lib``
     - ``bartin_lde_b_shift_slow.lib``, ``_fast.lib``

All four revisions have the same outline, pins, macros, grid and clock tree, so one floorplan
serves them all. The compact derivative is the exception, with its own outline and pin positions.

* The netlist is that of the final database with its antenna diodes and without fill cells, so
  that it reads with the SPEF and matches the GDS. Each SPEF is one extraction of the routed wires
  at the kit's via resistance, with the wire capacitance of its corner: 1.12 times nominal at
  ``slow``, nominal at ``typ`` and 0.88 times nominal at ``fast``, as sign-off scales its own.
* The abstract has the signal pins on Metal2 and Metal5 and the supply pins ``VDD`` and ``VSS`` on
  the TopMetal1 straps. The layers up to TopMetal1 are blocked over the whole block, and TopMetal2
  carries nothing. The raw abstract of the final database is written first and becomes the
  hand-off LEF in a step of its own (``VIEW_LEF`` in the Makefile), which gives every pin its
  antenna figures from the final DEF and the cells' own LEF (see Antennas).
* Each SDC is the mode's constraint file as sign-off reads it, with the mode named, so that its
  case analysis holds (``test_mode`` and ``scan_en`` at 0 in ``func``, at 1 in ``shift``). It is
  written back once the constraints are read on the final database, so every value is resolved.
  Each port budget counts from the clock pin of the register nearest the mean clock arrival
  (``-reference_pin``), chosen with all three corners loaded so that one file serves them all.
  The files source nothing and name no path, and the driving cell names no library, so that they
  read at any corner. Revision B's come from ``constraints/func_b.sdc`` and ``shift_b.sdc``, with
  60 ps of hold uncertainty and a 0.9 ns transition limit. The flow's own constraints, which leave
  the test controls free, are not handed off.
* Each timing model is written in a session that has only its own corner loaded, from the mode's
  hand-off SDC without ``set_driving_cell``. The cell is ``bartin_lde`` and the library is named as
  its file. Each clock-to-output arc comes in two timing groups, and the one with an ``sdf_cond``
  holds the early times.

Revision B keeps A's outline, pins, macros, power grid and clock tree, and sign-off compares
these with A's. It differs from A in the following.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - hold uncertainty, every clock, both modes
     - 40 ps
     - 60 ps
   * - maximum signal transition
     - 1.2 ns
     - 0.9 ns
   * - cells (run 26b)
     - as synthesized and repaired by the flow
     - A's cells and 66 buffers added by the ECO, all of them for slew, none resized, moved or
       removed

The two sets of files are told apart by their constraints. Revision B's SDC has
``set_clock_uncertainty -hold 0.060`` on every clock and ``set_max_transition 0.9`` on the design,
where A's has 0.040 and 1.2. The two constraint sets differ in nothing else. B's netlist holds the
ECO's added buffers, and its GDS, parasitics and timing models follow from it.


Two kinds of port need care at the top:

* The AXI ports are timed inside the block on ``axi_clk``, which is generated at the AXI clock gate,
  so the models give their checks and arcs against ``clk``. The top must time them against the AXI
  master's clock, which rises on every other ``clk`` edge, and not against the ``clk`` edge in
  between.
* The block bounds ``rst_n`` and ``fs_rst_n`` by one period of delay without the clock latency. A
  Liberty arc can't leave the latency out, so the models give both resets as recovery against
  ``clk`` and ``fs_clk``, with the block's own tree delay counted in. The top must time them as
  recovery against those clocks.

Checks of the views
-------------------

``scripts/check_views.py`` checks each set at the end of its make target and fails on any finding,
or when a timer session fails, warns or does not finish.

* Every file is present and not empty, and no other file is in the folder.
* The LEF's and each model's pins equal the netlist's ports in name, direction and bus width. The
  supply pins lie on TopMetal1 alone, the signal pins within Metal1 to Metal5, and no shape lies on
  TopMetal2.
* Each SDC runs no Tcl of its own and names no path. It is read in OpenSTA with the netlist, the
  SPEF and the kit's Liberty at each corner without an error or a warning. Written back, it equals
  the mode's constraint files read as sign-off reads them with the three corners loaded, line for
  line: clocks, uncertainties, port delays with their reference pins, case analysis, exceptions,
  derates, loads, driving cells and design rules.
* Each model agrees with the block within 10 ps at every port, as listed below.

The block is timed on its routed database and SPEF in the flow's timer, one corner a session, and
the model in OpenSTA inside a wrapper that holds one instance. Both read the model's constraints.
In the wrapper, the reference pins are dropped and ``axi_clk`` becomes a clock of its own waveform
at ``clk``. The compared times count from the clock edge at the block's clock pin:

.. list-table::
   :header-rows: 1

   * - port
     - setup (max)
     - hold (min)
   * - input
     - latest arrival that every setup check allows
     - earliest arrival that every hold check allows
   * - output
     - latest arrival (clock to output)
     - earliest arrival (clock to output)

Clock pessimism removal is off on both sides, because an input's budget counts from a register
inside the block whose clock path it shares with the capturing registers, and at the top the
driver is outside. A model has one set of arcs for each clock pin, so the block's times of
``core_clk`` and ``axi_clk`` are taken together as their worst. The clock and constant ports are
not compared, and the two resets are compared as recovery with an input delay of 0 on their
clock, for the reason above.

On run 26 the models agree with the block within 3.6 ps:

.. list-table::
   :header-rows: 1

   * - model
     - revision A
     - revision B
   * - ``func_slow``
     - -3.6 ps (``axi_awvalid``, setup)
     - -2.8 ps (``axi_awvalid``, setup)
   * - ``func_typ``
     - -2.9 ps (``axi_awvalid``, setup)
     - -2.3 ps (``axi_awvalid``, setup)
   * - ``func_fast``
     - -1.4 ps (``axi_awvalid``, setup)
     - +1.2 ps (``fs_out_data[71]``, latest clock to output)
   * - ``shift_slow``
     - -3.6 ps (``axi_awvalid``, setup)
     - -3.3 ps (``scan_out[6]``, earliest clock to output)
   * - ``shift_fast``
     - -1.4 ps (``scan_out[0]``, earliest clock to output)
     - -1.4 ps (``scan_out[0]``, earliest clock to output)

A difference is the model's time less the block's. The models follow the flow's timer. OpenSTA
times some gates behind the AXI write strobes slower (an ``sg13g2_a22oi_1`` at 0.194 ns against
0.165 ns on run 26), so for ``axi_wstrb[1]`` and ``axi_wstrb[2]`` it lets data arrive up to 33 ps
earlier than the models do at the slow corner, and 15 ps at the fast one. A top timed in OpenSTA
is that much pessimistic on those two holds.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - port ``clk``
     - 7.518 ns (133 MHz)
     - 40 ns (25 MHz)
   * - ``axi_clk``
     - ``clk`` through the clock gate ``u_axi_clock_gate``, enabled by ``axi_phase``
     - 15.036 ns, the ``clk`` edges that end a cycle with ``axi_phase`` high
     - every ``clk`` edge, with the gate held open
   * - ``fs_clk``
     - port ``fs_clk``, asynchronous to ``clk``
     - 10.0 ns (100 MHz)
     - 40 ns (25 MHz)

The chip's clock controller drives ``axi_phase`` from the divider that clocks the AXI master. It
is high in every ``clk`` cycle that ends on an AXI clock edge and alternates 1, 0, 1, 0 in normal
operation, so the block's AXI edges are the master's. ``axi_phase`` is timed on ``core_clk`` with
at most 3.0 ns of input delay and at least 0. Paths between ``core_clk`` and ``axi_clk`` are
single-cycle paths at the core period, and the AXI ports are timed on ``axi_clk``.

Every port budget in the SDC counts from the mean clock arrival at the block's registers of that
clock. The chip's tree must therefore deliver ``clk`` and ``fs_clk`` to the block's pins earlier
than to its own registers by the block's insertion delay, or its port paths must absorb the
difference. The timing models carry the same delays. The table gives the late arrival at the
clock pins, with the SDC's 5% derate, from the flow's final tree reports, which read each corner's
own parasitics. The ECO left the tree untouched, and revision B's reports give the same figures
within 1 ps.

.. list-table:: Clock insertion delay in ns, run 26
   :header-rows: 1

   * - corner
     - ``core_clk`` registers, min, mean, max
     - ``axi_clk`` registers, mean
     - SRAM clock pins, mean
     - ``fs_clk`` registers, min, mean, max
   * - slow
     - 1.692, 1.806, 1.955
     - 1.798
     - 0.976
     - 1.560, 1.602, 1.646
   * - typ
     - 1.086, 1.166, 1.275
     - 1.156
     - 0.643
     - 0.968, 1.003, 1.032
   * - fast
     - 0.722, 0.799, 0.919
     - 0.787
     - 0.454
     - 0.616, 0.661, 0.684

The project's layout check, which averages over the registers and the SRAM clock pins of
``core_clk`` at the slow corner, gives 1.815 ns on run 26.

The eight SRAM clock pins are built 0.8 ns ahead of the registers around them at the slow corner,
and the lead shrinks with the tree's delay at the faster corners. The lead meets the SRAM inputs'
hold at the slow corner without delay cells and gives the read path the same time. No port sees
it, because every SRAM pin connects only to registers inside the block (inputs driven straight
from registers, read data captured in the register at the macro pins) and the port budgets'
reference arrival leaves the macros out.

Resets
------

``rst_n`` and ``fs_rst_n`` are active low. Each is asserted asynchronously and released through a
two-stage synchronizer of its own clock, so the chip need not time them against the block's
clocks. A shorter pulse than the minimum below is outside the specification.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what a reset of this domain alone does
   * - ``rst_n``
     - 4 ``clk`` cycles, with ``clk`` running
     - clears the image, the sweep, the results in flight, the register file, the image counter
       and the status. The frame-store stages keep running.
   * - ``fs_rst_n``
     - 2 ``fs_clk`` cycles, with ``fs_clk`` running
     - clears both frame-store stages, and beats held in them are lost. The engine and the
       register file keep running.

While ``rst_n`` is low, and at the first three ``clk`` edges after it rises (the first only, with
``test_mode`` high), ``img_ready``, ``res_valid`` and the AXI ready and valid outputs are 0. While
``fs_rst_n`` is low, and at the first three ``fs_clk`` edges after it rises (the first only, with
``test_mode`` high), ``fs_in_ready`` and ``fs_out_valid`` are 0. The four ``clk`` cycles of
``rst_n`` cover two ``axi_clk`` edges in either phase of ``axi_phase``. The chip's AXI master must
be reset together with ``rst_n``, since a transfer that is open when ``rst_n`` falls is lost. The
frame-store bus owner must drop its transfer when ``fs_rst_n`` falls. Each reset clears the port
handshakes asynchronously, so the warp block and the lane tracker must be reset together with
``rst_n``, and the bus owner and the memory controller on the east side together with
``fs_rst_n``. With ``test_mode`` high, each reset bypasses its synchronizer and its logic leaves
reset in the cycle in which the input rises.

Scan
----

The block has eight scan chains with their own ports. No chain mixes the two clocks. Chains 0 to
6 hold the ``core_clk`` registers, the AXI registers among them, and chain 7 the ``fs_clk``
registers. The chains shift on the rising edge. Revision C adds its two new registers to chain 2,
which then holds 1,039 (run 27).

.. list-table:: Scan chains, run 26 (revisions A and B)
   :header-rows: 1

   * - chain
     - clock
     - registers
     - input
     - output
   * - 0
     - ``clk``
     - 1,036
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1 to 6
     - ``clk``
     - 1,037 each
     - ``scan_in[1]`` to ``scan_in[6]``
     - ``scan_out[1]`` to ``scan_out[6]``
   * - 7
     - ``fs_clk``
     - 584
     - ``scan_in[7]``
     - ``scan_out[7]``

In shift, both clocks come from their pins at 25 MHz, every clock gate is held open by its test
enable, and the scan inputs and outputs have 8.0 ns of the 40 ns period (a fifth) outside the
block, counted from the mean clock arrival of the chain's clock. Each ``scan_out`` passes an AND
gate with ``test_mode``, so it is 0 in functional operation.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - timed by sign-off
   * - ``func``
     - 0
     - 0
     - yes, ``bartin_lde_func.sdc``
   * - ``shift``
     - 1
     - 1
     - yes, ``bartin_lde_shift.sdc``
   * - capture
     - 1
     - 0
     - no. The resets bypass their synchronizers, and the clock gates follow their functional
       enables.

Pins
----

Signal pins stand on the north and south edges on Metal2, 0.96 um apart, and on the west and east
edges on Metal5. Each group is listed below from its first pin, in order. Positions are pin
centres along the edge from the die's south-west corner, the same in both revisions.

.. list-table:: Signal pins, run 26
   :header-rows: 1

   * - interface
     - edge, layer
     - position (um)
     - order
   * - image input
     - north, Metal2
     - x 1028.64 to 1092.00
     - ``img_data[0]`` to ``img_data[63]``, ``img_valid``, ``img_last``, ``img_ready``
   * - results, clock and reset
     - south, Metal2
     - x 1027.68 to 1092.96
     - ``res_data[0]`` to ``res_data[31]``, ``clk`` (x 1058.40), ``rst_n``, ``res_data[32]`` to
       ``res_data[63]``, ``res_valid``, ``res_last``, ``res_ready``
   * - register file and test
     - south, Metal2
     - x 52.32 to 163.68
     - ``axi_awaddr[0:7]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[0:31]``,
       ``axi_wstrb[0:3]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[0:1]``, ``axi_bvalid``,
       ``axi_bready``, ``axi_araddr[0:7]``, ``axi_arvalid``, ``axi_arready``,
       ``axi_rdata[0:31]``, ``axi_rresp[0:1]``, ``axi_rvalid``, ``axi_rready``, ``axi_phase``,
       ``test_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
   * - frame-store input
     - west, Metal5
     - y 1392.30 to 1506.96
     - ``fs_in_data[0:127]``, ``fs_in_be[0:15]``, ``fs_in_valid``, ``fs_in_last``,
       ``fs_in_ready``
   * - frame-store output
     - east, Metal5
     - y 1392.30 to 1506.96
     - ``fs_out_data[0:127]``, ``fs_out_be[0:15]``, ``fs_out_valid``, ``fs_out_last``,
       ``fs_out_ready``
   * - frame-store clock and reset
     - west, Metal5
     - y 1380.96 and 1380.12
     - ``fs_clk``, ``fs_rst_n``

The image and result pins stand over the middle gap between the macro columns, and the register
file and test pins over the west side gap. Within a bus, bit 0 is westmost on the north and south
edges and southmost on the west and east edges.

The frame-store bus passes through the block over the north outer macro row. Each of its 147
bits has its west pin and its east pin at exactly the same height, with bit 0 southmost, so the
chip's wires on both sides run straight across in the bus owner's bit order. ``fs_in_ready`` on
the west edge faces ``fs_out_ready`` on the east edge. The bits sit on the 0.42 um Metal5 tracks
that the SRAM supply stripes leave free, so the spacing is uneven (0.42 to 4.20 um). The LEF
gives every pin's height.

.. list-table:: Frame-store bus heights, both edges, run 26
   :header-rows: 1

   * - bits
     - height (um)
   * - ``data[0]`` to ``data[127]``
     - 1392.30 to 1495.62
   * - ``be[0]`` to ``be[15]``
     - 1496.04 to 1505.28
   * - ``valid``, ``last``, ``ready``
     - 1505.70, 1506.54, 1506.96

Antennas
--------

Each of the 286 input ports, the clocks, resets and test controls included, has an antenna diode
(``sg13g2_antennanp``, 2.0154 um2 of diffusion) on its net inside the block, beside its pin, so
the charge of a long chip wire into the port is drained at the block's edge. On the north and south
edges, whose pins are on Metal2, each diode stands under its pin's track ahead of the port buffer,
so that the block's wires join it to the pin on Metal2. On run 26 this holds for 133 of the 137
inputs there. The wires of ``axi_arvalid``, ``img_data[26]`` and ``img_data[27]`` climb to Metal3
or Metal4 on their way from the pin and join the diode on the port buffer's metal or below it, so
the diode still guards the gate. The wire of ``axi_araddr[7]`` joins its port buffer on Metal3 and
its diode only on Metal4 (below). The frame-store pins are on Metal5, and every cell pin on their
nets joins them on Metal5.

The abstract gives each of the 549 signal pins its gate and diffusion areas (``ANTENNAGATEAREA``
and ``ANTENNADIFFAREA``), each on the metal at which the block's wires join that cell pin to the
pin, and the partial metal areas of those wires. The diffusion is the diode's on an input and the
driver's on an output. A gate listed on a lower metal than any diffusion is not guarded while the
chip's wire on that metal is etched, and the chip's router must then treat the pin as unguarded
there. On run 26 one input of each revision has such a gate, ``axi_araddr[7]``, whose gate is
listed on Metal3 and its diode on Metal4.

The kit's antenna deck counts a diode on a net as guarding every layer of it, even one below the
metal that joins the diode. The chip's GDS should also be checked with the stricter copy of the
deck that ``make antenna-strict`` builds, in which a ratio up to 220 against the limit of 200 may
stand. On run 26 the strict deck found no marker in the GDS of either revision, nor in revision
A's with a 500 um wire added on each input pin's own metal, as a chip's router might draw it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Both are pinned on TopMetal1 only,
as upright shapes that span the core ring from south to north: straps 2.2 um wide, a ``VDD`` and a
``VSS`` strap every 75.6 um, and the upright sides of the 5 um core ring. ``VDD`` has 29 pin shapes and ``VSS``
30. TopMetal2 over the block belongs to the chip, which joins the straps from its own TopMetal2
grid where the two cross.

.. list-table:: Power and static drop, run 26
   :header-rows: 1

   * - figure
     - value
   * - power, ``func``, workload run, typical corner
     - 67.19 mW (A; B 67.20 mW, C and D 67.21 mW, runs 26b to 28)
   * - static drop, ``VDD``
     - 0.31% (3.69 mV, at the frame-store bus repeaters in the north middle gap)
   * - static drop, ``VSS``
     - 0.20% (2.40 mV)
   * - left to the chip's grid of the specification's 2% a rail
     - 1.69%

The workload run streams the frame-store bus at full rate with random data, and the bus takes
7.53 mW of A's power: on run 26 the same workload with the bus idle gives 59.65 mW. Of the 7.53 mW,
4.47 mW is in the two stages, 1.60 mW in the bus repeaters and 1.46 mW in the clock tree, whose
``fs_clk`` branches run while beats cross. A chip that writes the frame store less than at full
rate can take the difference off. The drop was computed with every TopMetal1 pin shape held at the
supply, so the chip's grid must reach every strap for the figures to hold. The block and the
chip's grid share the 2%, because their drops add.

The block places no shape on TopMetal2. The chip's own TopMetal2, over the block and elsewhere,
must keep the kit's rule TM2.bR, which asks 5.0 um between TopMetal2 lines where one of them is
wider than 5.0 um and they run parallel for more than 50 um.

Fill
----

The block is delivered without metal or active fill, and the chip's fill step supplies it. The
table gives the fraction of the die that each layer covers (``make layer-density``), as the kit's
density deck counts it
(drawn and fill shapes merged, slits taken away, all hierarchy flattened, the SRAMs included).

.. list-table:: Layer density of the block alone
   :header-rows: 1

   * - layer
     - covered, A, run 26
     - covered, B, run 26b
     - covered, C, run 27
     - covered, D, run 28
     - lowest 800 um window, A, run 26
   * - Activ
     - 32.18%
     - 32.18%
     - 32.19%
     - 32.19%
     -
   * - GatPoly
     - 23.07%
     - 23.07%
     - 23.06%
     - 23.06%
     -
   * - Metal1
     - 25.73%
     - 25.74%
     - 25.76%
     - 25.76%
     - 22.90%
   * - Metal2
     - 13.15%
     - 13.16%
     - 13.16%
     - 13.16%
     - 5.74%
   * - Metal3
     - 16.16%
     - 16.16%
     - 16.17%
     - 16.17%
     - 8.24%
   * - Metal4
     - 16.58%
     - 16.58%
     - 16.59%
     - 16.59%
     - 5.18%
   * - Metal5
     - 11.60%
     - 11.60%
     - 11.62%
     - 11.62%
     - 5.05%
   * - TopMetal1
     - 6.59%
     - 6.59%
     - 6.59%
     - 6.59%
     -
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%
     -

The kit's density rules are global over the chip or hold in every 800 x 800 um window, the
windows stepping by 400 um.

.. list-table:: Density rules of the kit
   :header-rows: 1

   * - layer
     - global
     - every 800 um window
     - on the block alone
   * - Activ
     - 35% to 55% (AFil.g, AFil.g1)
     - 25% to 65% (AFil.g2, AFil.g3)
     - AFil.g fails
   * - GatPoly
     - at least 15% (GFil.g)
     -
     - passes
   * - Metal1
     - 35% to 60% (M1.j, M1.k)
     - 25% to 75% (M1Fil.h, M1Fil.k)
     - M1.j fails, M1Fil.h fails in 5 of 15 windows (run 26)
   * - Metal2 to Metal5
     - 35% to 60% (Mn.j, Mn.k)
     - 25% to 75% (MnFil.h, MnFil.k)
     - M2.j to M5.j fail, M2Fil.h to M5Fil.h fail in all 15 windows (run 26)
   * - TopMetal1
     - 25% to 70% (TM1.c, TM1.d)
     -
     - TM1.c fails
   * - TopMetal2
     - 25% to 70% (TM2.c, TM2.d)
     -
     - TM2.c fails

On the block alone 13 rules fail, all of them minimum densities, and every maximum passes. The
window figures come from a run of the kit's density deck on A's GDS of run 26, which gives the same
coverage of the whole die as the table.

The chip's fill must therefore do the following.

* Fill Metal1 to Metal5 inside the block's outline. Many 800 um windows lie wholly within the
  block, where the chip has no wiring of its own below TopMetal2, so only fill between the block's
  wires can bring them to 25%. The lowest windows need about 2 points more on Metal1 and up to
  20 points more on Metal2 to Metal5.
* Bring Activ to 35%, Metal1 to Metal5 to 35%, and TopMetal1 and TopMetal2 to 25% over the whole
  chip, with active fill and TopMetal1 fill over the block where the chip's own area cannot make up
  the block's shortfall.
* Work from the block's GDS, not from its abstract, which obstructs the whole outline and would
  keep the fill out.

The delivered parasitics contain no fill. Flat timing of the chip after fill should extract the
block with its fill in place.

Hold margin for the chip's flat timing
--------------------------------------

In flat timing of a chip, hold inside a block has been seen to read 4 to 6 ps worse than in the
block alone. The table gives the worst hold slack of each revision at the fast corner, where hold
binds.

.. list-table::
   :header-rows: 1

   * - revision
     - hold uncertainty
     - worst hold slack, fast corner
     - worst end
     - made by
   * - A
     - 40 ps
     - +0.100 ns
     - ``fs_in_data[17]`` to ``u_fs_stage1.skid_data[17]``
     - sign-off timing of run 26
   * - B
     - 60 ps
     - +0.080 ns
     - ``fs_in_data[17]`` to ``u_fs_stage1.skid_data[17]``
     - sign-off timing of run 26b
   * - C
     - 60 ps
     - +0.080 ns
     - ``fs_in_data[17]`` to ``u_fs_stage1.skid_data[17]``
     - sign-off timing of run 27
   * - D
     - 60 ps
     - +0.080 ns
     - ``fs_in_data[17]`` to ``u_fs_stage1.skid_data[17]``
     - sign-off timing of run 28

Revision A therefore keeps about 95 ps and revisions B, C and D about 75 ps beyond the loss seen in
flat timing. The worst internal hold end of every revision is the second stage of the frame-store
reset synchronizer (``u_fs_reset_sync.second_stage``), at +0.121 ns in A and +0.101 ns in B, C and
D in their sign-off reports. Revision B's ECO repairs hold to its 60 ps with no further margin, and
found no end to repair, because the base flow repairs hold to 0.1 ns after routing. A's worst
end starts at an input port, whose hold at the chip also depends on the chip's own path to the
pin. The SDC assumes that the input changes no earlier than the block's mean ``fs_clk`` arrival.

Revision C
----------

Revision C is revision B with one change of function, made by a functional ECO on B's routed
database (specification, Revision C). For the chip it changes the following.

* Header beat bits 22 and 23 now flag an image half with more than 16 local peaks (interface
  note, Header beat). No pin, port budget, clock or reset changes, and the result stream's
  handshake and timing stay as they are.
* Two registers are added to the peak finder. Both are scan flops on chain 2, one on each side of
  ``u_bank[6].u_unit.memory_address[7]``, which makes chain 2 1,039 registers long. A shift
  pattern for revision C must allow for the two extra bits, and the chain order that ``make
  own-checks`` writes (``checks_c/scan_shift/chains.order``) gives their places.
* The timing models differ from revision B's at two ports (run 27 against run 26b, the port times
  that ``make eco-c-views`` and ``make eco-views`` compute in their view checks). The latest
  arrival that ``res_ready`` may have comes 0.336 ns earlier at slow, 0.197 ns at typ and 0.117 ns
  at fast, because the new multiplexer of header bits 22 and 23 follows the logic that
  ``res_ready`` feeds. The latest arrival of ``rst_n`` comes 0.018 ns earlier in ``func`` and
  0.057 ns earlier in ``shift`` at slow (0.023 ns at fast), from the recovery check of the two
  new registers. Every other port time is within 14 ps of revision B's. The port budgets of the
  specification still hold, and sign-off passes at them.
* 112 spare cells stand in seven islands, each with one tie cell that holds every input low. They
  are not on a chain and have no clock, so test and timing tools see them as tied-off logic.

.. list-table:: Spare-cell islands, run 27 (die coordinates, um)
   :header-rows: 1

   * - island
     - beside
     - x
     - y
   * - ``spare_lanes_low_*``
     - lanes 0 to 5
     - 977 to 1012
     - 919 to 971
   * - ``spare_lanes_high_*``
     - lanes 6 to 11
     - 973 to 1011
     - 764 to 794
   * - ``spare_arbiter_*``
     - bank arbiter
     - 717 to 775
     - 945 to 983
   * - ``spare_peaks_*``
     - peak finder
     - 1036 to 1074
     - 495 to 525
   * - ``spare_sequencer_*``
     - sweep sequencer
     - 473 to 512
     - 590 to 631
   * - ``spare_registers_*``
     - register file
     - 229 to 271
     - 427 to 446
   * - ``spare_sender_*``
     - result sender
     - 603 to 676
     - 374 to 393

Each island has two ``sg13g2_sdfrbpq_1`` flops, two each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
``sg13g2_inv_4`` and ``sg13g2_buf_4``, and one each of ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_2``, ``sg13g2_xor2_1``, ``sg13g2_and2_2`` and ``sg13g2_or2_2``, plus its
``sg13g2_tielo``. The ranges in the table are those of the placed cells.

Revision D
----------

Revision D is revision C with the ``STEPPING`` field of ``ID``, made by a metal-only ECO on C's
routed database (specification, Revision D). For the chip it changes the following.

* ``ID`` reads 0x4C44_0101, with ``STEPPING`` 0x01 in bits 15:8. A, B and C read 0x4C44_0001, so
  software tells D from the others by ``ID``, but it can't tell C from A and B that way. C differs
  from A and B only in header bits 22 and 23, which A and B always send as 0 (interface note,
  Header beat), and a 0 flag on a part that reads ``STEPPING`` 0 may come from any of the three.
* Eight masks change against C: Via1 to Via4 and Metal2 to Metal5 (run 28, ``make
  mask-compare``). Metal1, TopVia1, TopMetal1, TopMetal2 and every base layer are C's, and no cell
  is added, removed, moved or resized. No pin, port budget, clock, reset or scan chain changes.
* Two spare cells of the register file's island are used, ``spare_registers_4`` (``nand2_2``)
  and ``spare_registers_13`` (``and2_2``). Seven nets have new wires, the six that the fix joins
  and one neighbour (``net8568``), whose short Metal2 jog moved to Metal3. The island keeps 14
  spare cells and every other island all 16 (table below). C's spare-cell islands table gives
  their places.
* Scan capture sees the new gates: with ``test_mode`` at 1 and ``scan_en`` at 0, a capture of a
  read of ``ID`` loads 1 into ``axi_rdata[8]`` where C loads 0. Test patterns for D must be made
  from D's hand-off netlist. Shift is unchanged.
* The timing models differ from revision C's at ``axi_arvalid`` (run 28 against run 27, the port
  times that ``make eco-d-views`` and ``make eco-c-views`` compute in their view checks). The
  latest arrival that ``axi_arvalid`` may have comes 0.431 ns earlier at slow, 0.222 ns at typ and
  0.125 ns at fast, because the read fire now also runs about 370 um to the register file's island
  and back through the two spare gates to ``axi_rdata[8]``. Every other port time is within 10 ps
  of C's. ``axi_arvalid`` may still arrive 12.574 ns after the AXI clock edge at slow, against the
  specification's budget of 7.5 ns, and sign-off passes at the budgets.

.. list-table:: Spare cells left after revision D (run 28)
   :header-rows: 1

   * - island
     - used by D
     - left
   * - ``spare_registers_*``
     - ``nand2_2``, ``and2_2``
     - 14: two flops, ``nand2_2``, two ``nor2_2``, two ``inv_4``, two ``buf_4``, ``a21oi_2``,
       ``o21ai_1``, ``mux2_2``, ``xor2_1``, ``or2_2``
   * - the six others
     - none
     - 16 each

150 MHz speed grade
-------------------

The speed grade is revision A's function, laid out anew for a chip whose core runs at 150 MHz
(specification, 150 MHz speed grade). It takes the place of the released block in the chip, and
for the chip it differs from A in the following.

* ``ID`` reads A's 0x4C44_0001, so software can't tell the grade from A. Every register, port and
  cycle of behaviour is A's (interface note).
* Clocks: ``clk`` at 6.666 ns, ``axi_clk`` at 13.332 ns from the same ``axi_phase`` gate, and
  ``fs_clk`` at 10 ns as before. The port budgets are A's (image 3.0 ns, results 3.8 ns, AXI4-Lite
  7.5 ns, frame-store bus 4.5 ns), with 3% setup uncertainty and 60 ps of hold uncertainty on
  every clock, and transitions up to 0.9 ns. The chip times the grade with its own constraints
  (``bartin_lde_150_func.sdc``, ``bartin_lde_150_shift.sdc``).
* Pins: every signal and supply pin stands where A has it, on the same layer, with the same shape,
  and in the same order along each edge. ``make g150-pins`` compares the two abstracts and found
  all 551 pins and 608 shapes equal (run 29), and ``make g150-pin-probe`` shows it failing on a
  copy with ``res_ready`` moved by one pitch. The outline is A's die of 2120.64 x 1534.68 um, the
  supply pins are on TopMetal1, and TopMetal2 is empty.
* Scan: eight chains, as in A, of 1,036 to 1,037 registers on chains 0 to 6 and 584 on chain 7
  (run 29). The chain order differs from A's, since the cells stand elsewhere, so test patterns
  must be made from the grade's netlist. ``make checks-150`` writes the order.
* The hand-off set is in ``build/flow/views_150`` (``make g150-views``), with the file names of
  A and the suffix ``150`` in place of the letter, and its view check passes (run 29).

The grade's timing models differ from A's at every port by the shorter periods. The table gives
the latest arrival that the models allow at an input, and the latest output time, at the slow
corner, from the block's clock pin edge (so they include the tree's insertion of about 1.8 ns),
for the worst bit of each group (run 29 against run 26, the port times that ``make g150-views``
and ``make views`` compute in their view checks).

.. list-table:: Timing models, functional mode, slow corner (ns)
   :header-rows: 1

   * - port
     - clock
     - revision A
     - grade
   * - ``img_data``, latest input
     - ``core_clk``
     - 8.053
     - 6.872
   * - ``img_valid``, latest input
     - ``core_clk``
     - 6.117
     - 5.717
   * - ``res_ready``, latest input
     - ``core_clk``
     - 6.637
     - 6.191
   * - ``axi_phase``, latest input
     - ``core_clk``
     - 7.704
     - 6.914
   * - ``axi_araddr``, latest input
     - ``axi_clk``
     - 11.937
     - 10.926
   * - ``axi_wdata``, latest input
     - ``axi_clk``
     - 13.821
     - 12.145
   * - ``fs_in_valid``, latest input
     - ``fs_clk``
     - 8.504
     - 8.040
   * - ``res_data``, latest output
     - ``core_clk``
     - 3.003
     - 3.249
   * - ``img_ready``, latest output
     - ``core_clk``
     - 2.702
     - 2.792
   * - ``axi_rdata``, latest output
     - ``axi_clk``
     - 2.666
     - 2.684
   * - ``fs_out_data``, latest output
     - ``fs_clk``
     - 2.441
     - 2.422

Over all bits, inputs timed against ``core_clk`` must arrive up to 1.4 ns earlier than in A and
those on ``axi_clk`` 0.8 to 2.1 ns earlier, mostly because of the shorter periods. The frame-store
bus keeps its period, and its times moved by up to 0.33 ns either way with the new placement,
except that ``fs_out_ready`` must arrive 1.14 ns earlier and ``fs_in_valid`` 0.46 ns earlier.
Outputs on ``core_clk`` leave up to 0.53 ns later (``res_data[24]``) and at most 0.17 ns earlier.
Every port still meets the specification's budget, and sign-off passes at the budgets (run 29).
The grade's timing ECO changed one cell, and the routed layout before it gives the same port
times in functional mode at the slow corner.

Sign-off measures the grade's power and static drop with the workload at 6.666 ns (run 29):

.. list-table:: Power and static drop of the grade, workload at the typical corner
   :header-rows: 1

   * - figure
     - measured (run 29)
   * - workload power at 150 MHz
     - 78.14 mW
   * - static drop, VDD and VSS
     - 0.25% (3.00 mV) and 0.16% (1.90 mV), against the specification's 2%

The grade's clock tree is larger than A's (1,609 buffers and inverters, 25,215 um2, against A's
1,328 and 19,227 um2), so its clock group grows faster than the frequency. The groups
below come from the sign-off power run's table of instances (``make power-groups``). Sequential
cells are the flip-flops and latches, macros the eight SRAMs, clock the tree's buffers and
inverters and the clock gates, and combinational the rest, hold and repair buffers and tie cells
included. Activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Workload power by group, typical corner (mW)
   :header-rows: 1

   * - group
     - revision A at 133 MHz (run 26)
     - grade at 150 MHz (run 29)
   * - sequential
     - 32.42
     - 35.71
   * - macros
     - 12.91
     - 14.56
   * - clock
     - 12.31
     - 16.42
   * - combinational
     - 9.54
     - 11.46
   * - total
     - 67.19
     - 78.14

.. list-table:: Spare-cell islands of the grade, run 29 (die coordinates, um)
   :header-rows: 1

   * - island
     - beside
     - x
     - y
   * - ``spare_read_data_*``
     - the register file's read-data registers (``axi_rdata``, x 120 to 186, y 166 to 318)
     - 162 to 186
     - 249 to 276
   * - ``spare_registers_*``
     - register file
     - 300 to 335
     - 412 to 442
   * - ``spare_lanes_low_*``
     - lanes 0 to 5
     - 1028 to 1073
     - 1013 to 1040
   * - ``spare_lanes_high_*``
     - lanes 6 to 11
     - 1003 to 1035
     - 745 to 771
   * - ``spare_arbiter_*``
     - bank arbiter
     - 717 to 764
     - 983 to 1013
   * - ``spare_peaks_*``
     - peak finder
     - 891 to 921
     - 503 to 525
   * - ``spare_sequencer_*``
     - sweep sequencer
     - 519 to 546
     - 605 to 635
   * - ``spare_sender_*``
     - result sender
     - 682 to 744
     - 374 to 389

Each island holds the 16 spare kinds of revision C's islands and five ``sg13g2_tielo`` cells,
each of which holds at most eight spare inputs low. The spares are not on a chain, have no clock
and are held out of repair, so test and timing tools see them as tied-off logic. An ECO that uses
a spare flop must join its clock pin to a leaf of the tree, which the ECO's frozen table must
then allow.

Revision E
----------

Revision E is revision D's function with clock gates for power, laid out anew (specification,
Revision E). It drops into the place of revision D, and for the chip it differs from D in the
following.

* ``ID`` reads 0x4C44_0201, with ``STEPPING`` 0x02. Every other register, port and cycle of
  behaviour is D's (interface note), so software tells E from D by ``ID`` alone.
* Clocks, budgets and limits are revision B's: ``clk`` at 7.518 ns, ``axi_clk`` at 15.036 ns from
  the ``axi_phase`` gate, ``fs_clk`` at 10 ns, 60 ps of hold uncertainty and a 0.9 ns transition
  limit, with A's port budgets. The chip times E with its own views, which take B's constraint
  files (``bartin_lde_e_func.sdc``, ``bartin_lde_e_shift.sdc``).
* Pins: every signal and supply pin stands where A, and so D, has it. ``make e-pins`` found all 551
  pins and 608 shapes of E's abstract equal to A's (run 30), and ``make e-pin-probe`` shows the
  comparison failing on a copy with ``res_ready`` moved by one pitch. The outline is A's die, the
  supply pins are on TopMetal1, and TopMetal2 is empty.
* Every mask is new, since E is a new base-layer database. Its cells stand elsewhere, so the
  spare-cell islands are E's own: eight islands of 16 spare cells, as the grade's (specification,
  150 MHz speed grade).
* Scan: eight chains, of 1,037 to 1,038 registers on chains 0 to 6 and 584 on chain 7 (run 30),
  and the order differs from D's. Test patterns must be made from E's hand-off netlist. The 80 new
  clock gates are held open by ``scan_en`` in shift, and in capture they load as in mission mode.
* Power: 45.27 mW with the workload at the typical corner, against D's 67.21 mW, and a static drop
  of 0.25% on VDD and 0.15% on VSS (run 30).
* The hand-off set is in ``build/flow/views_e`` (``make e-views``), with the file names of D and
  the letter ``e``, and its view check passes (run 30).

E's timing models differ from D's by the new placement. The table gives the latest arrival that
the models allow at an input, and the latest output time, at the slow corner, from the block's
clock pin edge, for the worst bit of each group (run 30 against run 28, the port times that ``make
e-views`` and ``make eco-d-views`` compute in their view checks).

.. list-table:: Timing models, functional mode, slow corner (ns)
   :header-rows: 1

   * - port
     - clock
     - revision D
     - revision E
   * - ``img_data``, latest input
     - ``core_clk``
     - 8.053
     - 7.547
   * - ``img_valid``, latest input
     - ``core_clk``
     - 6.119
     - 6.013
   * - ``res_ready``, latest input
     - ``core_clk``
     - 6.301
     - 6.855
   * - ``axi_phase``, latest input
     - ``core_clk``
     - 7.703
     - 7.519
   * - ``axi_araddr``, latest input
     - ``axi_clk``
     - 11.935
     - 12.591
   * - ``axi_arvalid``, latest input
     - ``axi_clk``
     - 12.574
     - 14.685
   * - ``axi_wdata``, latest input
     - ``axi_clk``
     - 13.823
     - 14.760
   * - ``fs_in_valid``, latest input
     - ``fs_clk``
     - 8.504
     - 8.390
   * - ``res_data``, latest output
     - ``core_clk``
     - 3.010
     - 3.129
   * - ``img_ready``, latest output
     - ``core_clk``
     - 2.703
     - 3.030
   * - ``axi_rdata``, latest output
     - ``axi_clk``
     - 2.670
     - 2.645
   * - ``fs_out_data``, latest output
     - ``fs_clk``
     - 2.441
     - 2.297

Inputs on ``core_clk`` must arrive up to 0.70 ns earlier than in D (``img_data[9]``), and
``axi_phase`` 0.18 ns earlier, while ``res_ready`` may arrive 0.55 ns later. Most AXI inputs may
arrive later, ``axi_arvalid`` 2.11 ns later, because D's metal fix no longer runs to the register
file's island, but ``axi_wstrb[1]`` must arrive 0.81 ns earlier. ``fs_out_ready`` must arrive
0.59 ns earlier. ``res_data`` leaves up to 0.54 ns later and ``img_ready`` 0.33 ns later. Every
port still meets the specification's budget, and sign-off passes at the budgets (run 30). A chip
that closed its paths to D with less margin than these differences must time them again with E's
models.

Compact derivative
------------------

The compact derivative is revision D's function laid out anew in the slot of the camera
processor's next floorplan (specification, Compact derivative). Its RTL, function and ``ID``
(0x4C44_0101) are D's, so software sees D in every cycle and can't tell the two apart. For the
chip it differs from D in the following.

* Outline: a die of 2,060.00 x 1,360.00 um (2,801,600 um2), against D's 2,120.64 x 1,534.68 um.
  The supply ring, the TopMetal1 supply pins and the grid keep D's structure, the supply pins are
  on TopMetal1, and TopMetal2 is empty.
* Pins: the sides and the order along each edge are D's, the positions are new. The pin table
  below is what ``make compact-pins`` holds the derivative's abstract to (run 31: 549 signal pins
  pass), and ``make compact-pin-probe`` shows the check failing on a copy with ``res_ready`` moved
  by one pitch and on one with a frame-store bit moved one track at both edges.
* Clocks, budgets and limits are revision B's, as for revision E: ``clk`` at 7.518 ns, ``axi_clk``
  at 15.036 ns from the ``axi_phase`` gate, ``fs_clk`` at 10 ns, 60 ps of hold uncertainty and a
  0.9 ns transition limit, with A's port budgets. The chip times the derivative with its own views,
  which take B's constraint files.
* Every mask is new, with eight islands of 16 spare cells, as the grade's and E's.
* Scan: eight chains, of 1,037 to 1,038 registers on chains 0 to 6 and 584 on chain 7 (run 31), in
  an order of their own. Test patterns must be made from the derivative's hand-off netlist.
* Power: 69.50 mW with the workload at the typical corner, against D's 67.21 mW, and a static drop
  of 0.21% on VDD and 0.23% on VSS (run 31). The 2.29 mW over D are in the clock tree (1.85 mW)
  and the combinational cells (1.20 mW), whose causes the runs records (Compact derivative) give,
  less 0.77 mW in the flip-flops.
* The hand-off set is in ``build/flow/views_compact`` (``make compact-views``), named
  ``bartin_lde_compact*``, and its view check passes (run 31).

.. csv-table:: Pins of the compact derivative, in um from the die's south-west corner
   :file: pins_compact.csv
   :header-rows: 1

Each group stands on its edge within from and to, every pin at its position to 5 nm. North and
south pins stand at a pitch of 0.96 um from the first, in the order listed, west to east. The
frame-store pins stand at the heights given, the same on the west and east edges, bit 0 southmost.

The timing models differ from D's by the new placement. The table gives, as for revision E, the
latest arrival that the models allow at an input and the latest output time, at the slow corner,
from the block's clock pin edge, for the worst bit of each group (run 31 against run 28, from the
port times of the view checks).

.. list-table:: Timing models, functional mode, slow corner (ns)
   :header-rows: 1

   * - port
     - clock
     - revision D
     - compact derivative
   * - ``img_data``, latest input
     - ``core_clk``
     - 8.053
     - 7.761
   * - ``img_valid``, latest input
     - ``core_clk``
     - 6.119
     - 6.127
   * - ``res_ready``, latest input
     - ``core_clk``
     - 6.301
     - 6.475
   * - ``axi_phase``, latest input
     - ``core_clk``
     - 7.703
     - 7.809
   * - ``axi_araddr``, latest input
     - ``axi_clk``
     - 11.935
     - 12.485
   * - ``axi_arvalid``, latest input
     - ``axi_clk``
     - 12.574
     - 13.737
   * - ``axi_wdata``, latest input
     - ``axi_clk``
     - 13.823
     - 14.242
   * - ``fs_in_valid``, latest input
     - ``fs_clk``
     - 8.504
     - 7.846
   * - ``res_data``, latest output
     - ``core_clk``
     - 3.010
     - 2.879
   * - ``img_ready``, latest output
     - ``core_clk``
     - 2.703
     - 3.275
   * - ``axi_rdata``, latest output
     - ``axi_clk``
     - 2.670
     - 2.608
   * - ``fs_out_data``, latest output
     - ``fs_clk``
     - 2.441
     - 2.185

``fs_out_ready`` must arrive 1.09 ns earlier than in D, ``fs_in_valid`` 0.66 ns earlier and
``img_data`` up to 0.47 ns earlier, and ``img_ready`` leaves 0.57 ns later. The AXI read address
inputs may arrive later (``axi_arvalid`` 1.16 ns later), but some write inputs must arrive up to
0.45 ns earlier (``axi_wstrb[2]``). Every port still meets the specification's budget, and
sign-off passes at the budgets (run 31). A chip that closed its paths to D with less margin than
these differences must time them again with the derivative's models.

Revision F
----------

Revision F is revision D's function on four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros, laid out
anew for the slot of 2,060.00 x 1,160.00 um (specification, Revision F). Its ports and reports
are D's, and ``ID`` reads 0x4C44_0301 (stepping 3). ``CYCLES`` reads D's value at the reset
settings and can read more under wide refinement settings (interface note, Register file). For
the chip it differs from D and from the compact derivative in the following.

* Outline: a die of 2,060.00 x 1,160.00 um (2,389,600 um2), 200 um lower than the compact
  derivative's. The supply ring, the TopMetal1 supply pins and the grid keep D's structure, with
  Metal5 stripes over the four macros, and TopMetal2 is empty.
* Macros: four 512x64 macros (784.48 x 191.34 um), one row of two along the north edge in R0 and
  one of two along the south edge mirrored (MX), every macro's pins facing the centre, and no
  channel between them. Every BIST input is tied off as in A, with nine address bits a macro,
  and ``A_DLY`` is tied to 1. The chip's memory test doesn't reach them, as in every level.
* Pins: the sides and the order along each edge are D's and the compact derivative's, the
  positions are F's own. The pin table below is what ``make f-pins`` holds F's abstract to,
  every pin to 5 nm (run 32: 549 signal pins pass). ``make f-pin-probe`` shows the check failing
  on a copy with ``res_ready`` moved by one pitch and on one with a frame-store bit moved one track
  at both edges. The frame-store pins stand over the north macro row, which is 191.34 um high, so
  the bus spans 188 um of the west and east edges (the compact derivative's: 115 um).
* Clocks, budgets and limits are revision B's, as for E and the compact derivative. The chip
  times F with its own views, which take B's constraint files.
* Every mask is new, with eight islands of 16 spare cells, as the compact derivative's.
* Scan: eight chains, of 941 to 942 registers on chains 0 to 6 and 584 on chain 7 (run 32), in an
  order of their own. Test patterns must be made from F's hand-off netlist.
* Power: 65.84 mW with the workload at the typical corner, against D's 67.21 mW and the compact
  derivative's 69.50 mW, and a static drop of 0.21% on VDD and 0.20% on VSS (run 32). The runs
  records (Release 1.7) give the power by group.
* The hand-off set is in ``build/flow/views_f`` (``make f-views``), named ``bartin_lde_f*``, and
  its view check passes (run 32).

.. csv-table:: Pins of revision F, in um from the die's south-west corner
   :file: pins_f.csv
   :header-rows: 1

Each group stands on its edge within from and to. North and south pins stand at a pitch of 0.96
um from the first, in the order listed, west to east. The frame-store pins stand at the heights
given, the same on the west and east edges, bit 0 southmost.

The timing models differ from D's and the compact derivative's by the new placement. The table
gives the latest arrival that the models allow at an input and the latest output time, at the
slow corner, from the block's clock pin edge, for the worst bit of each group (run 32 against
runs 28 and 31, from the port times of the view checks).

.. list-table:: Timing models, functional mode, slow corner (ns)
   :header-rows: 1

   * - port
     - clock
     - revision D
     - compact derivative
     - revision F
   * - ``img_data``, latest input
     - ``core_clk``
     - 8.053
     - 7.761
     - 7.588
   * - ``img_valid``, latest input
     - ``core_clk``
     - 6.119
     - 6.127
     - 5.978
   * - ``res_ready``, latest input
     - ``core_clk``
     - 6.301
     - 6.475
     - 6.382
   * - ``axi_phase``, latest input
     - ``core_clk``
     - 7.703
     - 7.809
     - 7.560
   * - ``axi_araddr``, latest input
     - ``axi_clk``
     - 11.935
     - 12.485
     - 12.361
   * - ``axi_arvalid``, latest input
     - ``axi_clk``
     - 12.574
     - 13.737
     - 13.309
   * - ``axi_wdata``, latest input
     - ``axi_clk``
     - 13.823
     - 14.242
     - 14.154
   * - ``fs_in_valid``, latest input
     - ``fs_clk``
     - 8.504
     - 7.846
     - 7.485
   * - ``res_data``, latest output
     - ``core_clk``
     - 3.010
     - 2.879
     - 2.549
   * - ``img_ready``, latest output
     - ``core_clk``
     - 2.703
     - 3.275
     - 2.590
   * - ``axi_rdata``, latest output
     - ``axi_clk``
     - 2.670
     - 2.608
     - 2.245
   * - ``fs_out_data``, latest output
     - ``fs_clk``
     - 2.441
     - 2.185
     - 2.223

``fs_in_valid`` must arrive 1.02 ns earlier than in D, ``fs_out_ready`` 0.93 ns earlier and
``img_data`` up to 0.60 ns earlier, and ``fs_in_ready`` leaves 0.20 ns later. Every other output
leaves at most 0.10 ns later than in D. Every port still meets the specification's budget, and
sign-off passes at the budgets (run 32). A chip that closed its paths to D or to the compact
derivative with less margin than these differences must time them again with F's models.
