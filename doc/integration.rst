Integration notes
=================

These notes are for the top-level owner who places Bartin-LDE in the camera processor. The ports
and their behaviour are in the interface note (Bartin-LDE interface); the implementation plan is in
the specification.

Hand-off views
--------------

``make views`` writes the hand-off set of the base revision (the A stepping) into
``build/flow/views``, and ``make eco-views`` that of revision B into ``build/flow/views_eco``. Both
come from the final database of their revision. Every file name gives the revision, and the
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
     - ``bartin_lde_a.spef``
     - ``bartin_lde_b.spef``
   * - constraints
     - ``bartin_lde_a_func.sdc``, ``bartin_lde_a_shift.sdc``
     - ``bartin_lde_b_func.sdc``, ``bartin_lde_b_shift.sdc``
   * - timing models, functional mode
     - ``bartin_lde_a_func_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``bartin_lde_b_func_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - timing models, scan shift
     - ``bartin_lde_a_shift_slow.lib``, ``_fast.lib``
     - ``bartin_lde_b_shift_slow.lib``, ``_fast.lib``

Both revisions have the same outline, pins, macros, grid and clock tree, so one floorplan serves
both.

* The netlist is that of the final database with its antenna diodes and without fill cells, so
  that it reads with the SPEF and matches the GDS. The SPEF is the flow's own extraction.
* The abstract has the signal pins on Metal2 and Metal5 and the supply pins ``VDD`` and ``VSS`` on
  the TopMetal1 straps. The layers up to TopMetal1 are blocked over the whole block, and TopMetal2
  carries nothing. The raw abstract of the final database is written first and becomes the
  hand-off LEF in a step of its own (``VIEW_LEF`` in the Makefile), which is where the antenna
  figures of each pin are to be added from the final DEF. For now that step copies it.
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

On run 9 the models agree with the block within 3.1 ps:

.. list-table::
   :header-rows: 1

   * - model
     - revision A
     - revision B
   * - ``func_slow``
     - -3.1 ps (``axi_awvalid``, setup)
     - +2.6 ps (``res_data[14]``, clock to output)
   * - ``func_typ``
     - -2.5 ps (``axi_awvalid``, setup)
     - -2.0 ps (``axi_awvalid``, setup)
   * - ``func_fast``
     - -1.8 ps (``axi_araddr[5]``, setup)
     - -1.4 ps (``axi_araddr[5]``, setup)
   * - ``shift_slow``
     - -3.1 ps (``axi_awvalid``, setup)
     - -2.6 ps (``scan_out[3]``, hold)
   * - ``shift_fast``
     - -1.8 ps (``axi_araddr[5]``, setup)
     - -1.4 ps (``axi_araddr[5]``, setup)

The models follow the flow's timer. OpenSTA times some gates behind the AXI write strobes slower
(an ``sg13g2_a22oi_1`` at 0.11 ns against 0.08 ns), so for ``axi_wstrb[1]`` and ``axi_wstrb[2]`` it
lets data arrive up to 33 ps earlier than the models do at the slow corner, and 15 ps at the fast
one. A top timed in OpenSTA is that much pessimistic on those two holds.

Clocks
------

* ``clk`` is the core clock at 133 MHz. The AXI ports are timed on ``axi_clk``, which is ``clk``
  gated inside the block by ``axi_phase``. The chip's clock controller must drive ``axi_phase``
  from the same divider that clocks the AXI master, high in every ``clk`` cycle that ends on an AXI
  edge, with at most 3.0 ns of delay from the ``clk`` edge. The block never divides the clock
  itself, so the AXI phase is right whatever the reset timing.
* ``fs_clk`` at 100 MHz clocks only the frame-store stages and is asynchronous to ``clk``.
* In scan shift both clocks come from their pins at 25 MHz with ``test_mode`` and ``scan_en`` high.
* Port budgets count from the mean clock arrival at the block's registers. The tree's insertion
  delay is in the runs records and in the timing models.
* The eight SRAM clock pins are clocked about 0.8 ns ahead of the registers on purpose, which
  gives the SRAM inputs their hold at the slow corner and the read path its margin. The block's
  own timing accounts for it, and it does not reach any port.

Resets
------

``rst_n`` and ``fs_rst_n`` are asynchronous and are released through two-stage synchronizers in
their own domains. ``rst_n`` must be held low for at least four ``clk`` cycles and ``fs_rst_n`` for
at least two ``fs_clk`` cycles, with the clocks running. The AXI master must be reset with
``rst_n``.

Pins and floorplan
------------------

* The image input stands on the north edge over the middle gap, and the result stream, ``clk``
  and ``rst_n`` on the south edge over the middle gap. The AXI4-Lite port, ``axi_phase``,
  ``test_mode`` and the scan ports are on the south edge over the west side.
* The frame-store bus enters on the west edge and leaves on the east edge at the same heights, in
  the bus owner's bit order with bit 0 southmost, on Metal5 over the north outer macro row, so the
  chip's wires run straight across. ``fs_clk`` and ``fs_rst_n`` are on the west edge.
* Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, with the supply pins on
  TopMetal1 straps. TopMetal2 is left empty for the chip.

Power
-----

The block has one supply pair. Its static drop at the workload's power is in the runs records; the
IR-drop budget of 2% a rail is shared between the block and the chip's grid, since their drops add.

Software
--------

Settings take effect only through ``COMMIT`` (bit 1 of ``COMMAND``). Software writes every setting
that changes and then ``COMMIT``, and the first image that starts after the ``COMMIT`` uses the whole
new set. ``MIN_SEPARATION`` is counted in offset steps of a quarter pixel (reset 32, eight pixels).
