Integration notes
=================

These notes are for the top-level owner who places Bartin-LDE in the camera processor. The ports
and their behaviour are in the interface note (Bartin-LDE interface); the implementation plan is in
the specification.

Hand-off views
--------------

``make views`` writes the hand-off set of one routed database into ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``bartin_lde.gds``
   * - abstract
     - ``bartin_lde.lef``
   * - timing models
     - ``bartin_lde_slow.lib``, ``bartin_lde_fast.lib``, ``bartin_lde_typ.lib``
   * - netlist
     - ``bartin_lde.v``
   * - parasitics
     - ``bartin_lde.spef``
   * - constraints
     - ``bartin_lde.sdc``

Each timing model is written in a session that has only its own corner loaded, from constraints
without ``set_driving_cell``, so that the fast model carries the fast clock-to-output and the
driving cell is not counted into every arc. The revision B database gets the same set from its own
ECO target, ``make eco-views``, in ``build/flow/views_eco``. Both revisions have the same outline,
pins, macros, grid and clock tree, so one floorplan serves both, and revision B's models are timed
with 60 ps of hold uncertainty and a 0.9 ns transition limit (``constraints/func_b.sdc``).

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

Antennas
--------

Every input port, the clocks, resets and test controls included, has an antenna diode
(``sg13g2_antennanp``, 2.0154 um2 of diffusion) on its net inside the block, beside its pin. On
the north and south edges, whose pins are on Metal2, each diode stands under its pin's track ahead
of the port buffer, so that the block's wires join it to the pin on Metal2. The frame-store pins
are on Metal5, and every cell pin on their nets joins them on Metal5.

The abstract gives each signal pin its gate and diffusion areas, each on the metal at which the
block's wires join that cell pin to the pin, and the partial metal areas of those wires. A gate
listed on a lower metal than any diffusion is not guarded while the chip's wire on that metal is
etched, and the chip's router must then treat the pin as unguarded there. On run 11 no input has
such a gate.

The kit's antenna deck counts a diode on a net as guarding every layer of it, even one below the
metal that joins the diode. The chip's GDS should also be checked with the stricter copy of the
deck that ``make antenna-strict`` builds, in which a ratio up to 220 against the limit of 200 may
stand.

Power
-----

The block has one supply pair. Its static drop at the workload's power is in the runs records; the
IR-drop budget of 2% a rail is shared between the block and the chip's grid, since their drops add.

Software
--------

Settings take effect only through ``COMMIT`` (bit 1 of ``COMMAND``). Software writes every setting
that changes and then ``COMMIT``, and the first image that starts after the ``COMMIT`` uses the whole
new set. ``MIN_SEPARATION`` is counted in offset steps of a quarter pixel (reset 32, eight pixels).
