Metal-only ECO of revision D
============================

Run 14 is revision D, the metal-only ECO on revision C's routed database (run 13) that makes
``ID`` read 0x4C44_0101 (specification, Revision D). Each try below is one ``make eco-d`` of about
a minute at 8 threads on the same database, judged by the flow's final timing report, a comparison
of C's and D's DEF net by net, and the mask comparison. The first layout that looked right was then
taken through the whole sign-off, which found what the flow's report had shown as well.

Layers and neighbours
---------------------

The planned wiring put an ``or2`` of the register file's island in front of ``axi_rdata[8]`` and an
``and2`` of the ID decode and the read fire in front of it. Left to itself, the router took the four
long new wires (about 450 um from the read-data registers to the island) up to Metal4 and
Metal5, rerouted the decode's buffered copy, which lies on Metal4 and Metal5 in C, and moved two
neighbours (``_04833_`` and ``net22788``) on Metal4 and Metal5.

The taps were first kept to nets wired on Metal1 to Metal3 in C, and then an attempt was made to
hold the new wires to Metal2 and Metal3:

* ``set_routing_layers -signal Metal2-Metal3`` for the whole route stopped the detailed router,
  which then found no way into 157 pins on Metal5 (DRT-0073).
* A global-route adjustment of 1.0 on Metal4 and Metal5 gave guides on Metal1 to Metal3 alone, and
  the detailed router still left them for Metal4 and Metal5.
* A layer range on the touched nets alone (the router's own command, in a hook under ``tools/``)
  kept every new wire on Metal2 and Metal3. The masks that changed were Via1, Metal2, Via2 and
  Metal3, and one neighbour (``u_sender.elapsed[17]``) had a Metal2 jog of about 1 um moved.

Slew
----

The whole sign-off of that layout passed every check but electrical::

    FAIL  electrical   11 of 19 items passed, 90 s
          fail slew/func/slow_1p08V_125C: 9 pins over; worst spare_registers_14/A 1.256 ns (at most 0.9), _35918_/Y 1.256 ns (at most 0.9)
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst _35788_/Y 9 (at most 8)

The register's input cell (``_35918_``, an ``sg13g2_o21ai_1``) drove 570 um to the ``or2``, the ID
decode (``_35818_``, an ``sg13g2_nor2_1``) drove 550 um to the ``and2`` at 1.182 ns, and the read
fire's inverter had 8 loads before the new one. A metal-only change can't add a buffer, and the
nearest island is the register file's, so the wiring had to change instead:

* The ``o21ai`` stays beside its register. It gives 1 whenever its ``B1`` input is low, so an
  ``and2`` of the island is put into ``B1`` with the ID read, which a ``nand2`` of the island makes
  low on a read of ``ID``. The long wires are then driven by the ``nand2_1`` that drove ``B1``
  (250 um of Metal2 and 280 um of Metal3) and by the ``and2_2`` back (258 and 297 um).
* A tap must have room under the fanout limit of 8, and nets driven by a buffer or an inverter
  come first. The decode is taken from its buffered copy (``net12452``, 131 um from the ``nand2``)
  and the fire from the inverter ``rebuffer15761`` (``net15760``).
* The taps keep their wires and only gain a branch, because a layer range below a net's old wires
  has the router route the whole net again. That had moved the buffered decode's Metal4 and Metal5
  wires and a neighbour's Metal2 jog.

.. list-table:: Revision D's tries on run 13
   :header-rows: 1

   * - figure
     - router left free
     - new wires on Metal2 and Metal3
     - run 14
   * - spare gates
     - ``and2``, ``or2``
     - ``and2``, ``or2``
     - ``nand2``, ``and2``
   * - nets with changed wires
     - 8 (2 neighbours)
     - 7 (1 neighbour)
     - 6 (none)
   * - masks changed
     - not compared
     - Via1, Metal2, Via2, Metal3
     - Via1 to Via4, Metal2 to Metal5
   * - worst slew on a new net, slow
     - not timed
     - 1.256 ns (sign-off)
     - under 0.9 ns (sign-off electrical passes)
   * - largest fanout
     - not timed
     - 9
     - 8

Run 14 changes eight masks: the vias from Via1 to Via4 and the metals from Metal2 to Metal5. Metal1,
TopVia1, TopMetal1, TopMetal2 and every base layer are C's. The taps' branches run on Metal4 and
Metal5, where the buffered decode already lies. Every tap of the decode that is wired on Metal1 to
Metal3 alone is the ``nor2_1`` itself, which can't drive the wire, so four masks are the price of
meeting the slew limit by metal alone.

Mask comparison
---------------

``make mask-compare`` gives, for run 14::

    MASKS metal Metal2.drawing (10/0): 254 shapes differ, 117.70 um2
    MASKS metal Metal3.drawing (30/0): 128 shapes differ, 125.44 um2
    MASKS metal Metal4.drawing (50/0): 12 shapes differ, 63.24 um2
    MASKS metal Metal5.drawing (67/0): 6 shapes differ, 75.48 um2
    MASKS metal Via1.drawing (19/0): 21 shapes differ, 0.35 um2
    MASKS metal Via2.drawing (29/0): 106 shapes differ, 2.07 um2
    MASKS metal Via3.drawing (49/0): 4 shapes differ, 0.14 um2
    MASKS metal Via4.drawing (66/0): 4 shapes differ, 0.14 um2
    MASKS changed: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    MASKS PASS: no base layer differs

``make mask-probe`` moves one ``sg13g2_nand2_1`` by 4.8 um in a copy of run 14's GDS, and the comparison
fails on it as it must::

    MASKS BASE Activ.drawing (1/0): 4 shapes differ, 4.33 um2
    MASKS BASE Cont.drawing (6/0): 30 shapes differ, 0.77 um2
    MASKS BASE GatPoly.drawing (5/0): 6 shapes differ, 1.32 um2
    MASKS BASE NWell.drawing (31/0): 1 shapes differ, 2.36 um2
    MASKS BASE pSD.drawing (14/0): 1 shapes differ, 3.28 um2
    MASKS FAIL: base layers differ: Activ, Cont, GatPoly, NWell, pSD
