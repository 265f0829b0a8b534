Bartin-LDE specification
========================

Bartin-LDE is the slope-sweep lane detection engine of the lane-departure camera processor. It
takes a 128 x 128 bird's-eye image of 8-bit marking response from the warp block, scores every
straight candidate path through it, keeps the best two separated candidates of each image half,
refines each with a family of parabolas, and sends a header and up to four lane boundaries to the
lane tracker. It is one flat block in IHP SG13G2, closed at 133 MHz, with eight single-port 256x64
SRAMs. The block also carries the chip's frame-store write bus from its west edge to its east edge
through two register stages, with no logical link to the engine.

What is seen at the ports and registers, with the exact scoring and selection rules, is in the
interface note (Bartin-LDE interface). This note covers the implementation plan. Release 1.5
has five revisions, a speed grade and a derivative: A (the base), B (an ECO for tighter hold and
slew), C (a functional ECO on B that adds two header flags and spare cells), D (a metal-only ECO on
C that names the stepping in ``ID``), E (D's function with clock gates for power, laid out anew),
a 150 MHz grade of A's function, laid out anew in A's outline, and the compact derivative, D's
function laid out anew in a smaller slot.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
   * - ``core_clk``
     - port ``clk``
     - 7.518 ns
     - engine, banks, lanes, status and shadows
   * - ``axi_clk``
     - ``core_clk`` through the clock gate ``u_axi_clock_gate``, enabled by ``axi_phase``
     - 15.036 ns
     - AXI side of the register file
   * - ``fs_clk``
     - port ``fs_clk``, asynchronous
     - 10.0 ns
     - frame-store stages
   * - all, ``shift`` mode
     - ports ``clk`` and ``fs_clk``
     - 40 ns
     - scan chains

The period of ``core_clk`` follows from the image rate: three cameras at 60 frames per second at
133 MHz leave 133e6 / 180 = 738,888 cycles per image.

The AXI clock phase is taken from the chip's clock controller rather than divided inside the block.
A divider in the block would leave reset on an even or an odd core edge, depending on how the reset
synchronizer resolves, and a master on the other phase would then see its inputs at the wrong
edge. With ``axi_phase`` enabling the gate, the block's AXI edges are the master's. Paths between
``core_clk`` and ``axi_clk`` are single-cycle synchronous paths at the core period, with no
multicycle exception. Because an AXI write is visible for two core cycles and a core event can last
one, every command crosses as a single core-cycle pulse, every status bit is sticky in the core
domain until cleared, and ranges and thresholds are copied into shadow registers at image start.
Software writes the settings and then ``COMMIT``, which copies all of them in one ``axi_clk`` edge
into a committed set, and each image copies the committed set when its first beat is accepted. An
update that takes several writes can therefore never reach an image half done.

``fs_clk`` shares no path with the core. Each reset is released through a two-stage synchronizer
of its own domain (``lde_reset_sync``) with a ``test_mode`` bypass. In ``shift`` mode ``test_mode``
and ``scan_en`` are 1, every clock gate is held open by its test enable, and both clocks come from
their pins at 25 MHz. The plan has seven ``core_clk`` chains and one ``fs_clk`` chain, never mixed.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - image writer
     - ``lde_image_writer``
     - accepts 2048 beats, writes word w to bank w mod 8 at address w / 8, checks ``img_last``
   * - bank interface (x8)
     - ``lde_bank``
     - SRAM wrapper, input registers, read-data register at the macro pins
   * - bank arbiter
     - ``lde_bank_arbiter``
     - grants one address per bank per cycle under one rotating lane priority
   * - gather lane (x ``LANES``)
     - ``lde_gather_lane``
     - steps one candidate path row by row, requests, interpolates, accumulates
   * - sweep sequencer
     - ``lde_sweep_sequencer``
     - issues coarse groups (all 64 slopes of ``LANES`` offsets), then refinement families
   * - peak finder
     - ``lde_peak_finder``
     - keeps each offset's winner and the best local peaks of each half, picks up to four peaks,
       keeps each family's best member
   * - result sender
     - ``lde_result_sender``
     - header beat and boundaries for every image
   * - register file
     - ``lde_axi_regs``
     - AXI4-Lite slave, shadows, sticky status, commands, cycle counter
   * - frame-store stages (x2)
     - ``lde_fs_stage``
     - register stages of the frame-store bus
   * - wrappers
     - ``lde_sram_256x64``, ``lde_clock_gate``, ``lde_reset_sync``
     - the only places where kit cells and macros are named

The eight banks hold the image interleaved by 8-pixel word, so pixel x of row r lies in bank
x[5:3], at address {r, x[6]}, byte x[2:0]. A lane advances its position by a velocity register and
the velocity by twice the curvature, so no multiplier is needed. A sample needs one word, or two
words in neighbouring banks when floor(x)[2:0] is 7. A lane requests no word for a pixel outside
the image, and the sample's tag carries an inside bit per pixel so that the lane zeroes it whatever
the bank register holds.

The position register is 29 bits wide, two's complement, in units of 2^-16 pixel. Its extremes
follow from the register fields of the interface note (Bartin-LDE interface, Register file), with
``kp``, ``mp`` and the member steps ``i``, ``j`` and ``c`` at their ends:

.. list-table::
   :header-rows: 1

   * - extreme
     - settings
     - position at row 127
   * - largest
     - ``SLOPE_START`` 0x7FFFF, ``SLOPE_STEP`` and ``REFINE_SLOPE_STEP`` 4095, ``mp`` 63,
       ``REFINE_OFFSET_STEP`` 65535, ``CURVE_STEP`` 255, ``i`` = ``j`` = 2, ``c`` = 4
     - 125,343,548 (1912.6 pixels)
   * - smallest
     - ``SLOPE_START`` 0x80000, ``SLOPE_STEP`` 0, ``kp`` 0, the same steps at ``i`` = ``j`` = -2,
       ``c`` = -4
     - -84,207,356

After the last row the register goes on to the positions of rows 128 and 129, at most
127,446,712. Every position therefore lies between -2^27 and 2^27 = 134,217,728, the register never
wraps, and bit 27 is set only together with the sign bit 28. A pixel is inside the image when bits
28 to 23 are 0.

Each bank's macro inputs (enable, write and address) are registers that the core reset clears, so
no macro is enabled, read or written while the core is in reset.

Arbitration
~~~~~~~~~~~

A lane advances only when every word it needs is granted in the same cycle. Each bank is granted
to one address per cycle, and the word is broadcast to every lane that asked for that address. A
losing lane keeps its request and retries in the next cycle. All eight banks use one lane priority
order, which rotates by one lane every cycle. The lane on top therefore wins every bank it needs,
so every waiting lane advances within ``LANES`` cycles. An assertion in the arbiter checks this in
every simulation. Separate priorities per bank would let two lanes that each need the same two
banks win one bank each and hold forever.

Sample pipeline
~~~~~~~~~~~~~~~

A conflict-free sample reaches its sum six cycles after its request, one inside the limit of seven,
since interpolation and accumulation share one stage.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - request register in the lane (current row, next row precomputed)
   * - E1
     - arbitration, grant address and lane hits registered, lane advances or holds
   * - E2
     - SRAM samples the grant address
   * - E3
     - read data captured in the register at the macro pins
   * - E4
     - read data registered again beside the lane array (crossbar source, ``read_data`` of each
       bank, placed next to the lanes)
   * - E5
     - each lane's pixel pair selected
   * - E6
     - interpolated sample added to the 20-bit sum

The fixed points are the one-cycle arbitration loop, SRAM inputs driven straight from registers,
and read data captured with no logic in front of the register, because the SRAM's clock-to-output
is 5.22 ns at the slow corner (5.5 ns with the 5% derate) and leaves about 1.4 to 1.8 ns.

Candidate order and peaks
~~~~~~~~~~~~~~~~~~~~~~~~~

The coarse sweep runs in groups of ``LANES`` consecutive offsets. Lane l takes offset g + l of
group g for all 64 slopes, one wave per slope, so the peak finder can keep one winner per lane (best
score and the lowest run of slopes that reach it) and has each offset's winner complete when the
group ends. The sequencer then waits for the lanes to drain and the finder passes the group's
winners in offset order, one a cycle, through its peak stage.

The peak stage follows runs of equal winner scores. When a run ends below the run before it, and
the next run is lower, the run is a local peak, taken at its middle. A 64-entry line of the last
winners' slopes gives the slope there, which is why the middle is never more than 63 offsets back
from the run's end. Local peaks go into a ring of 32 entries (16 per half) that is read only at its
head. An insertion takes one turn to find a free entry or the half's weakest peak, and part of a
second turn to replace it, so it costs at most 64 cycles, against about 8,600 cycles per group.
After the last group up to four more turns of the ring pick the peaks. A turn that finds an
eligible peak writes it into the pick slot at the peak count and raises the count. A turn that
finds none ends the picking and writes no slot, so no slot at or above the count is written.

The design moved to this order after a second review of the plan found two faults in the first peak
finder, which kept the best candidate of each two-pixel bin in slope-outer order. A marking's
shoulder could take the bin of a weaker marking next to it, which was then lost or reported as a
second copy of the first, and ties went to the lower index, so a wide straight marking came out
as a line leaning across it. The group order keeps the wave the same (``LANES`` offsets at one
slope), so it does not change bank conflicts or the number of waves. Refinement breaks ties in
favour of the member nearest the peak's own path for the same reason.

Throughput
~~~~~~~~~~

The coarse sweep is 512 quarter-pixel offsets by 64 slopes, 32,768 candidates of 128 rows, or
4,194,304 samples. Refinement adds four families of 5 x 5 x 9 = 225 candidates, 115,200 samples.
The sequencer starts all lanes of a wave in the same cycle on consecutive offsets at one slope. A
wave of 14 lanes spans 3.25 pixels, at most two words in two banks, so coarse waves never
conflict and reach nearly one sample per lane and cycle. At 14 lanes and a pessimistic 0.6 samples
per lane and cycle the sweep takes 513,000 cycles (598,500 at 12 lanes), and the image load adds
2,048, against the 738,888-cycle budget. Each of the 43 groups adds its drain and its stream, about
100 cycles, and each local peak up to 64 cycles. The measured figure is in the README.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
   * - 14 gather lanes with crossbar slices
     - 23,800
   * - bank arbiter
     - 1,500
   * - bank interfaces, read registers, crossbar source, ties
     - 3,600
   * - sequencer, peak finder, result sender, image writer
     - 2,300
   * - register file, synchronizers
     - 1,000
   * - frame-store stages
     - 1,200

The plan totals about 33,400 cells before hold cells and the clock tree, all estimates. The first
synthesis of the full RTL (slow corner, register names kept, buffers included) counted 39,250 cells
at 14 lanes and 35,207 at 12. Twelve lanes come nearest to the planned 31,000, so ``LANES`` is 12.
The block stayed about 14% above the plan because the peak finder's 64 bins, the arbiter's
address compares and the read-data fanout buffers were larger than estimated. The peak finder of
the second review (winners of each lane, the slope line, the peak ring and the committed settings)
adds about 3,500 cells, so the frozen RTL synthesizes to 39,031 cells, 26% above the plan. At 12
lanes the workload run measures 377,846 cycles per image, half of the budget.

RTL freeze
----------

The RTL was first frozen with the 25-bit refinement offset (run 8). The second review of the plan
then found the faults R14 to R16 (Design review), whose fixes change the candidate order, the peak
finder, the tie rules and the register file. They went into the base revision, not into an ECO,
because revision B must stay equivalent to the base's RTL. The RTL is frozen again with them
(run 9), and the outline was derived again from the new synthesized area (39,031 cells against
35,553). From here on a functional change is an ECO patch, and CI checks coverage at every landing.

The freeze has one exception, revision C. After both databases of release 1.0 had gone to the
chip's top level, the lane tracker asked to know when an image half had more than 16 local peaks,
because a local peak dropped from a full half may be missing from the picks, and the tracker then
trusts that image's boundaries less. The change is made as a patch (``eco/revision_c.patch``) that
make applies to a copy of the RTL, model and testbench, so that the frozen files still build
revisions A and B unchanged.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as tall at 46% starting utilization (cells and macros
over the core area). With 0.745 mm2 of macros and 0.75 to 0.9 mm2 of cells the core is 3.2 to
3.6 mm2, about 2.15 x 1.55 mm. The outline was sized at RTL freeze from the synthesized area (2120.64 x 1534.68 um) and is fixed
since, so a netlist made after the freeze is laid out in the same die with the same pins.

::

                 north edge: img_* over the middle gap
  +-------------------------------------------------------------------+
  | fs stage 1 | [ bank 0  R0 ]   middle   [ bank 1  R0 ] | fs stage 2 |  fs bus on Metal5
  |            |    north channel: bank 0 and 1 registers            |
  |            | [ bank 2  R0 ]     gap    [ bank 3  R0 ]            |
  |                                                                   |
  |   writer, sequencer    [  lane array, arbiter, crossbar  ]  peaks |
  |   register file        [  source register in the middle  ]        |
  |                                                                   |
  |            | [ bank 6  MX ]   middle   [ bank 7  MX ]            |
  |            |    south channel: bank 4 and 5 registers            |
  |            | [ bank 4  MX ]     gap    [ bank 5  MX ]            |
  +-------------------------------------------------------------------+
        south edge: res_*, clk, rst_n over the middle gap; axi_*, scan over the west side

* Two macro bands of four, with every macro's pins facing the centre band. The outer rows' pins
  face channels of about 70 um, which escape to the centre through the middle and side gaps.
* Vertical wires cannot cross a macro, since Metal5 runs horizontally and TopMetal1 carries the
  grid. Only the gaps and channels carry them, and the pins stand over those.
* The lane array takes about 1.0 mm2 at 60% density in the middle of the centre band, so the
  arbitration loop spans about 0.7 mm out and back, about 1.3 ns of buffered wire, against about
  3 ns of logic.
* The frame-store bus enters on the west edge and leaves on the east edge at the same heights, bit
  0 southmost, and runs on Metal5 over the outer macro row. Each stage is about 0.022 mm2 and
  stands at its end of the centre band or in a side gap.
* Signals route on Metal1 to Metal5. The grid uses Metal5 and TopMetal1. TopMetal2 is the chip's.

The floorplan script derives the die, the gaps and the channels from the synthesized area. At 12
lanes it gives the following (run 9).

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derived from
   * - core
     - 2080.32 x 1489.32 um (aspect 1.397)
     - cells and macros at 45.9% starting utilization
   * - die
     - 2120.64 x 1534.68 um
     - core plus the ring margin
   * - middle gap
     - 160 um
     - 343 upright wires at 2.5 usable tracks per um, plus the macro halos
   * - side gaps
     - 175.7 um west, 175.5 um east
     - 141.5 um needed by the frame-store stages and their wires
   * - channels
     - 70.22 um north and south
     - the outer rows' pin escape and the bank registers
   * - centre band
     - 871.6 um high
     - the lane array at about 60% density

Utilization after the tree, repair and fill cells' exclusion is 53.9%.

The frame-store stages need more than a region for their registers. Synthesis keeps only the
register names, so the placement script gives each stage its gates as well, found through the nets
(about 1,030 cells a stage), and buffers the stage's ports inside the region. Each of the 145 bus
bits between the stages gets one repeater, held in the middle gap level with the north rows, so
that both halves of the bus run over the macros on Metal5 and not along the north channel. The
middle gap level with the south inner row is kept free of cells, which would otherwise crowd in
from the centre band. With these, global routing of run 9 leaves 47 tracks of overflow and no gcell
edge over its tracks after repair, against 2,675 tracks before.

Power grid
----------

A core ring on Metal5 and TopMetal1, TopMetal1 straps upright over the whole die, and Metal1 rails
that reach TopMetal1 through stacked vias where the straps cross them. Metal5 runs the same way as
the rails, so horizontal Metal5 straps serve only the ring and the macros. Over each macro, Metal5
stripes cross its upright Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and meet the TopMetal1
straps, at a pitch that leaves most Metal5 tracks for signals. Supply pins for the chip are on
TopMetal1. Static drop is at most 2% on each rail at the workload's power.

Clock tree
----------

One ``core_clk`` tree from ``clk``, rooted near the die centre, with the eight SRAM clock pins on
it. Clock gates sit at each lane, at each bank's read registers, at the crossbar source register and
at each frame-store stage, and the ``axi_phase`` gate feeds the AXI registers. The gates of the
lanes and banks open only while their registers have work. A lane's step gate opens while the lane
loads, primes or issues a row, and its sample gate while it runs or holds a sample in its pipeline,
so both are closed while the lane has nothing to do. A bank's capture gate opens in the cycle after
each read and its source gate in the cycle after that.

Slew on every clock pin is at most 0.6 ns at the slow corner (about 0.2 ns at the SRAMs, whose pins
allow 0.595 ns at slow and 0.38 ns at fast), and fanout is at most 8, as the kit's Liberty sets. The
``fs_clk`` tree is small and enters from the west edge.

SRAM input hold binds at the slow corner, where the kit's Liberty asks 0.85 to 1.36 ns on
``A_ADDR`` and about 1.1 ns on ``A_DIN``. The roughly 600 timed SRAM inputs therefore need delay
cells at the pins, or an SRAM clock that arrives early on purpose, which also helps the read path.

Revision B
----------

The B stepping is an ECO script on the signed-off routed database, with macros, pins, grid and
clock tree frozen, for hold uncertainty 60 ps and maximum transition 0.9 ns, with hold buffers under
8% of cell area and at most 4% of instances changed. The base flow keeps a stated hold and slew
repair margin, and every base run records its hold-slack and slew histograms, so that the ECO's
size is known before it is written.

Revision B has its own constraints, ``constraints/func_b.sdc`` and ``constraints/shift_b.sdc``,
which differ from the base's only in the hold uncertainty and the signal transition limit.
``make eco`` checks that, and then changes the base's routed database in a way that keeps every
frozen item as it is:

- Every base cell is locked and held by ``dont_touch``, so the repair only adds buffers and delay
  cells. No base cell is resized or moved.
- Slew is repaired 20% under the 0.9 ns limit, because a new net's routed slew came out up to 9%
  over the repair's estimate.
- Hold is repaired to the revision's uncertainty with no further margin, on the base's extraction
  at each corner's wire capacitance. The base flow already repairs hold to 0.1 ns at 40 ps.
- Only the nets at new cells are routed again, incrementally. The grid, the clock tree and the
  pins are untouched, and the design is filled again.

The ECO writes a flow variant of its own (``results/.../eco``), from which the flow's final report
and GDS steps and ``make eco-views`` give the hand-off files. ``signoff/bartin_lde_b.toml`` signs
it off with the base's locked limits, and its frozen table compares it with the base's DEF.
``scripts/eco_budget.py`` then holds the change to 4% of the base's instances and the hold cells
to under 8% of the cell area. Sign-off has no figure for the hold cells, and judges the 4% only as
a goal of a whole run.

Revision C
----------

Revision C is a functional ECO on revision B's signed-off routed database. It keeps B's targets,
frozen items and budgets, and adds the header flags of the lane tracker's request (interface note,
Header beat).

The RTL change is the smallest that gives the function. The peak finder already works out, at each
insertion into the peak ring, whether the new peak's half holds 16 entries, to decide whether it
replaces the weakest one. Entries are never freed during a sweep, so that happens exactly from the
17th local peak of a half on. Two sticky flags (``peak_overflow``) are set there and cleared with
the ring at the start of every image, and the result sender copies them into header bits 22 and 23
on the edge on which it captures the rest of the header. A short frame clears them and runs no
sweep, so it reports 0.

``make eco-c`` applies the change to revision B's database:

- The patched RTL is synthesized with the base's settings. ``scripts/functional_patch.py`` finds
  the registers whose next state differs from the frozen netlist's, by random simulation of both
  netlists with the registers and ports as free inputs. They are the two new flags and header bits
  22 and 23.
- A changed register whose new next state equals the old one whenever one register or port holds
  a given value gets a multiplexer in front of its old logic, which stays in place. Header bits 22
  and 23 get one each, on ``sweep_done``. The new flags' cones are copied from the new netlist
  (9 cells), and each input that the database already computes is taken from the nearest net of
  its buffer tree. Nothing becomes dead, so no cell is removed.
- The new flags are scan flops. Each joins the nearest leaf net of the core clock tree that has
  room under the fanout limit of 8, and the nearest scan chain, between a chain register and the
  one before it. Their scan enable comes from the nearest net of the ``scan_en`` tree.
- Spare-cell islands are placed (below), every cell of revision B stays locked and ``dont_touch``,
  the new cells are legalized, and slew, setup and hold are repaired as in revision B. Only the
  nets at new cells are routed again.
- Equivalence of the routed netlist with the patched RTL is run on record at the end of the target.
  Random simulation only chooses what to patch, and the equivalence run is the proof.

Revision C changes the base layers, so it also carries spare cells for a later metal-only fix.
Seven islands of 16 cells stand beside the units that such a fix would most likely touch: the
two halves of the lane array, the bank arbiter, the peak finder, the sweep sequencer, the register
file and the result sender. Each island holds two scan flops, two each of ``nand2``, ``nor2``,
``inv_4`` and ``buf_4``, and one each of ``a21oi``, ``o21ai``, ``mux2``, ``xor2``, ``and2`` and
``or2``, with one tie cell that holds every input low, the flops' clock and reset too. Their
outputs are open, they are on no scan chain, and ``dont_touch`` keeps them out of timing repair.
A metal-only fix cuts the tie of the inputs that it needs and wires the cell in.

Revision D
----------

Revision D is a metal-only ECO on revision C's routed database. It keeps C's function, adds the
``STEPPING`` field of ``ID`` (interface note, Register file), and reads 0x4C44_0101 there, where
A, B and C read 0x4C44_0001. Every base layer of C stays as it is: no cell is added, removed,
moved or resized, fill cells included, and only C's spare cells and tie cells are used.

The read-data register of the register file takes ``read_value`` on the AXI clock edge on which
``ARREADY`` and ``ARVALID`` are both high (the read fire), and holds otherwise. C's netlist
already has both signals that the new bit needs. The address decode of ``ID`` (``ARADDR`` equal
to 0) is a ``nor2`` of the read multiplexer with a buffered copy, and the read fire is an
inverter output. The fix takes two spare cells of the register file's island:

- the ``nand2`` makes the ID read, low in the fire cycle of a read of ``ID``;
- the ``and2`` takes the ID read and the ``B1`` input of the ``o21ai`` that drives the D pin of
  ``axi_rdata[8]``, and drives that input in its place.

An ``o21ai`` gives 1 whenever ``B1`` is low, so the register loads 1 on a read of ``ID`` and
what its input logic gives on every other edge. No other register's input changes.

The ``o21ai`` stays beside its register and drives it as before. Taking the register's input
itself to the island, about 450 um away, would leave it with a one-stage ``o21ai_1`` driving that
wire, which gave 1.26 ns of slew at the slow corner against the 0.9 ns limit. The ``B1`` input is
driven by a ``nand2`` and the long wire back by the ``and2_2``. For the same reason the taps are
nets driven by a buffer or an inverter, with room under the fanout limit of 8.

A later stepping changes the code in the same way, by metal alone. Each ``STEPPING`` bit that
goes from 0 to 1 takes one AND function between the ID read and the forcing input of that bit's
register input cell (``B1`` of an ``o21ai``, either input of a ``nand2``), and a bit that goes
back to 0 has that input rejoined to its old net, which frees its gate. After D the register
file's island keeps a ``mux2``, which is one AND with its other data input on the island's tie-low
net, and a ``nand2`` and an ``a21oi``, which are one AND each with one of the island's two
inverters behind it. Three more bits can therefore turn to 1 with no cell from another island.

``make eco-d`` applies the fix to revision C's routed database:

- The patched RTL is synthesized with the base's settings. ``scripts/stepping_taps.py`` compares
  its netlist with C's by random simulation, with reads of ``ID`` in half of the patterns, and
  stops unless every register whose next state changes loads its old next state or 1 on the ID
  read. It then finds the nets of C's routed netlist that carry the ID decode and the read fire,
  by simulation exhaustive over ``ARADDR``, ``ARVALID`` and ``ARREADY`` and random over the rest.
- The script (``eco/revision_d.tcl``) rewires the two spare gates and fails if any cell was
  added, removed, moved or resized. Only the nets that lost a pin lose their wires (the forced
  input and the island's tie net). The taps keep their wires and get a branch, and the new nets
  and the forced input are kept to Metal2 and Metal3.
- Equivalence of the routed netlist with the patched RTL is run on record, and
  ``scripts/mask_xor.py`` compares D's GDS with C's, layer by layer. It lists every layer with a
  difference and fails if any base layer (active, poly, implants, wells, contact) has one.
  ``make mask-probe`` shows it failing on a copy of D's GDS in which one cell has moved.

Revision D keeps revision B's targets. Hold and slew may only be fixed with spare cells, and
none was needed (Release 1.2).

150 MHz speed grade
-------------------

The speed grade is revision A's function for a chip whose core runs at 150 MHz. It is a new
base-layer database of A's RTL, not an ECO, and it drops into the place of the released
block: same outline, same pins, same supply pins and routing layers. ``ID`` reads A's 0x4C44_0001,
and every port behaves as in A, cycle for cycle.

.. list-table:: Targets of the grade (slow corner for setup, hold at slow and fast)
   :header-rows: 1

   * - item
     - grade
     - revision A
   * - ``core_clk``
     - 6.666 ns (150 MHz)
     - 7.518 ns
   * - ``axi_clk``
     - 13.332 ns, ``core_clk`` gated by ``axi_phase``
     - 15.036 ns
   * - ``fs_clk``, scan shift
     - 10.0 ns, 40 ns
     - 10.0 ns, 40 ns
   * - setup uncertainty
     - 3% of each period (0.2, 0.4, 0.3 and 1.2 ns)
     - 3% of each period
   * - hold uncertainty
     - 60 ps
     - 40 ps
   * - signal transition
     - 0.9 ns
     - 1.2 ns
   * - port budgets
     - image 3.0, results 3.8, AXI4-Lite 7.5, frame-store 4.5 ns
     - the same
   * - static IR drop
     - 2% a rail at the grade's workload power
     - 2% a rail

The grade's constraints are ``constraints/func_150.sdc`` and ``shift_150.sdc``, which differ from
revision B's only in the periods, setup uncertainties and the bound on test controls and resets
(one core period). Inside the block the port paths have less room than in A, while the budgets
outside stay as they are:

.. list-table:: Time inside the block (period less budget less setup uncertainty, ns)
   :header-rows: 1

   * - path
     - grade
     - revision A
   * - image inputs and ``axi_phase`` to their first register
     - 3.466
     - 4.293
   * - ``res_ready`` to its registers, and registers to the result outputs
     - 2.666
     - 3.493
   * - AXI4-Lite inputs to ``axi_clk`` registers
     - 5.432
     - 7.085
   * - frame-store bus
     - 5.200
     - 5.200

A's release record names what limited it at 133 MHz: the one-cycle arbitration loop into the
lanes' step clock gates, whose clock arrives about 0.85 ns before the launching register's
(+0.808 ns), ``res_ready`` into the result sender, and the register file's read multiplexer behind
the AXI budget. Scaled to 150 MHz the loop would end at -0.019 ns and ``res_ready`` 0.25 to 0.35
ns short. The plan therefore closes the grade by synthesis and layout alone: A's RTL is
synthesized against the grade's own constraints (39,078 cells, A's netlist has 39,031), and the
floorplan, tree, grid and repair of A are kept. An RTL change would be made only where placed or
routed paths show that layout can't close a path, as a patch on a copy. None was needed (run 16).

The outline is A's die of 2120.64 x 1534.68 um, given to the flow as it stands
(``flow/config_150.mk``) rather than sized from the grade's netlist. The macros come out where A's
are, so the pin script, which places every pin from the bank positions, puts each pin where A has
it. ``make g150-pins`` compares the grade's abstract with A's, pin by pin (layer, shape, position
and order along each edge, and the supply pins), and fails on any difference.

The grade is a base-layer database, so it carries spare cells from its first layout. Eight
islands of 16 spares stand at the median position of the cells that each serves: one beside the
register file's read-data registers (``axi_rdata``), and one each for the register file, lanes 0
to 5, lanes 6 to 11, the bank arbiter, the peak finder, the sweep sequencer and the result sender.
They are added after the scan chains are stitched, so no chain takes a spare flop, and every input
is tied low through a tie cell that drives at most eight inputs. Their kinds are those of revision
C's islands.

The layout ends with a timing ECO on the routed database (``flow/timing_eco.tcl``). Setup, hold
and slew are repaired on the extracted wires of the slow and fast corners: setup with 0.1 ns in
hand for the wires that the repair reroutes, hold with 0.02 ns, and slews 20% under the 0.9 ns
limit. Only new, resized or moved cells move, and only their nets are routed
again. The grade's netlist is proved equivalent to A's RTL after the ECO.

The hold margin covers the amount by which the flow's timer can read a hold end better than
sign-off does. The runs records give that amount at the fast corner, where hold binds:

- On run 12 of revision A, the flow read every corner's worst hold 1 to 13 ps below sign-off
  (correlation between the flow and sign-off).
- On run 16 of the grade, 3,813 ends that sign-off reads under 0.2 ns were timed again in the
  flow. Register-to-register ends read from 64 ps below to 6 ps above sign-off, and ends from
  ports 19 ps above at most, all of them frame-store inputs. The port ends move because the port
  budgets count from a reference register that sign-off and the flow pick apart.

A margin of 0.02 ns therefore covers the largest optimism seen, 19 ps. The routing of the
repaired nets has not lowered hold so far (run 16 read +0.109 ns after the repair and +0.116 ns
routed), so it needs no share of the margin. Run 16 was repaired with 0.1 ns, which added 520
hold buffers to ends that the fast corner already held at +0.088 ns.

The throughput bound stays at 738,888 cycles an image, and the grade takes A's 377,846. At 150 MHz
three cameras at 60 frames per second would leave 833,333 cycles, so the bound holds with room.

Revision E
----------

Revision E is the stepping after D. It carries D's function and pins, reads 0x4C44_0201 in ``ID``
(``STEPPING`` 0x02), and is a new base-layer database laid out for lower workload power. It is
signed off as level ``bartin_lde_e`` at the B stepping's targets: 133 MHz, setup uncertainty 3% of
each period, hold uncertainty 60 ps, signal transition 0.9 ns, clock-path transition 0.6 ns, the
released port budgets, A's outline and every pin where A has it. Its workload power at the typical
corner, with the core clock at 7.518 ns, must be at most 50.0 mW, against 67.19 mW for A (run 26),
both with the workload's frame-store bus at full rate. Hold buffers stay under 8% of cell area, and the workload's image time does not change,
because nothing in the schedule does.

The change is ``eco/revision_e.patch``, applied to a copy of D's patched files in
``build/revision_e``, as D's patch is applied to C's. It changes the RTL for power and, in the
testbench, only the expected ``ID``. The reference model is unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

A's sign-off power table of release 1.3.1 (run 12's layout, typical corner, a workload with the
frame-store bus idle) splits the 59.79 mW into 27.91 mW of flip-flops, 12.91 mW of macros, 11.18 mW
of clock tree and gates, and 7.78 mW of other logic. The plan below rests on that table. The bus
at full rate, as the workload now runs it, adds 7.53 mW on A's layout of run 26 (67.19 against
59.65 mW): 4.47 mW in the two stages, 1.60 mW in the bus repeaters and 1.46 mW in the clock tree,
whose ``fs_clk`` branches then run. The plan leaves the stages as they are. A flip-flop whose clock runs in every cycle draws about 4.4 uW even when
its data never changes, and a clock gate about 4.9 uW.

The table below lists the register groups that hold their value in most cycles. The share of
cycles comes from ``make load-rates``, which binds ``scripts/load_rates.sv`` into the testbench
and runs the workload on D's RTL: it counts the core cycles in which each group takes a new value,
and those in which the gate planned for it would be open. Lane and winner groups are counted per
lane, the register file's AXI-side groups per AXI cycle.

.. list-table:: Register groups of revision D in the workload
   :header-rows: 1

   * - group
     - registers
     - flops
     - mW in A
     - new value (% of cycles)
     - load (% of cycles)
   * - lane velocity
     - ``velocity``
     - 264
     - 1.322
     - 3.02
     - 3.02
   * - lane path constants
     - ``curve2``, ``candidate``
     - 324
     - 1.582
     - 0.74
     - 0.74
   * - lane result index
     - ``result_candidate``
     - 180
     - 0.789
     - 0.74
     - 0.74
   * - lane result score
     - ``result_score``
     - 240
     - 1.122
     - 0.74
     - 0.74
   * - offset winners
     - ``winner_score``, ``winner_low``, ``winner_high``, ``winner_open``
     - 396
     - 1.756
     - 0.19
     - 0.72
   * - staged result
     - ``staged_lane``, ``staged_score``, ``staged_candidate``
     - 39
     - 0.224
     - 9.66
     - 8.91
   * - family best members
     - ``family_score``, ``family_member``
     - 120
     - 0.675
     - 0.03
     - 0.24
   * - pick
     - ``pick_offset``, ``pick_slope``, ``best_score``, ``best_offset``, ``best_slope``
     - 95
     - 0.531
     - 0.003
     - 0.034
   * - peak insertion
     - ``incoming``, ``weakest_*``, ``free_*``, ``half_count``, ``target``
     - 88
     - 0.403
     - 0.07
     - 0.72
   * - local-peak run
     - ``run_last``, ``run_rise``, ``run_score``, ``back``, ``odd_length``
     - 37
     - 0.174
     - 0.14
     - 0.14
   * - register file settings (``axi_clk``)
     - the seven ``*_setting`` fields
     - 97
     - 0.278
     - 0
     - 0
   * - committed settings (``axi_clk``)
     - the seven ``*_committed`` fields
     - 97
     - 0.278
     - 0
     - 0
   * - read data (``axi_clk``)
     - ``axi_rdata``
     - 32
     - 0.092
     - 0.013
     - 0.015
   * - shadows (``core_clk``)
     - ``slope_start`` to ``threshold``
     - 97
     - 0.552
     - 0
     - 0.0003
   * - image beat
     - ``beat_data``, ``write_address``
     - 72
     - 0.612
     - 100
     - 0.54
   * - bank write data
     - ``write_data``
     - 64
     - 0.630
     - 100
     - 0.54
   * - result beat, image time and count
     - ``res_data``, ``image_cycles``, ``image_count``
     - 112
     - 0.639
     - 0.002
     - 0.002
   * - bank address
     - ``memory_address``
     - 64
     - 0.377
     - 13.8
     - 13.3

For comparison, the lanes' ``position``, ``sum`` and sample tags take a new value in 72 to 96% of
the cycles. These registers carry the sweep and stay as they are.

The image beat and the bank write data take a new value in every cycle, because the image input
carries data while ``img_valid`` is low. ``write_data`` drives the data inputs of all eight
macros, which the kit's Liberty charges 0.235 pJ a rising and 0.099 pJ a falling edge whatever
the macro does. At half a toggle a cycle on 512 inputs that is about 5.7 mW of the macros'
12.91 mW, and the reads take the rest (13.2% of the cycles in each bank, at 49.6 pJ a read). This
figure is an estimate from the Liberty and the simulated toggle rate.

Gating rule
~~~~~~~~~~~

A gate in front of a group of n flops that loads in a share s of the cycles saves about
n x 4.4 uW x (1 - s) of flop clock power, plus part of the clock buffers under the gate, and costs
the gate's own 4.9 uW and its enable logic. It pays off once n x (1 - s) is above about 1.1. We
gate each group of the table with eight flops or more that loads in under half of the cycles,
which leaves at least 12 uW a gate over that cost for the enable logic and the gate's share of the
tree. Groups smaller than eight flops stay on their parent clock, and so do the bank addresses and
four groups outside the table (below).

A gate's clock arrives about 0.4 to 0.9 ns before its registers' clock at the slow corner, so its
enable has that much less time than a register input. The enables therefore come from registers,
or from a few cells of logic on registers, wherever the function allows. Where the load condition
depends on an input port the enable is the same logic that was the load condition before, now
timed into the gate. The image accept leaves a gate 3.4 to 3.9 ns inside the block (4.29 ns at a
register), the AXI write and read fires 6.2 ns or more, and the result accept behind ``res_ready``
only 2.6 to 3.1 ns (3.49 ns at a register). Sign-off times every gate's enable. The result
sender's gates are the closest of the new ones, at +1.36 ns (run 19), and the lanes' step gates,
which the arbitration loop enables, have +0.76 ns (D: +0.80 ns).

Every gate is ``lde_clock_gate``, held open by ``scan_en`` in shift mode, so the scan chains and
the shift simulation are as before. A register with an asynchronous reset resets under a closed
gate in the layout. A two-state simulation whose reset line starts low sees no falling edge,
though, and would never reset such a register behind a closed gate, so the gates of the register
file's settings, commit and shadows and of the result sender's three groups are also open while
the core reset is low. That costs nothing once the reset ends. The two groups with a synchronous
clear, the family best members and the image count, have the clear in their enables.

Gates
~~~~~

.. list-table:: Clock gates of revision E
   :header-rows: 1

   * - gate
     - registers
     - parent clock
     - enable
     - expected saving, mW
   * - ``u_constant_gate``, each lane
     - ``curve2``, ``candidate``
     - lane step clock
     - ``load``
     - 1.5
   * - ``u_velocity_gate``, each lane
     - ``velocity``
     - lane step clock
     - ``load`` or a non-zero ``curve2``
     - 1.2
   * - ``u_result_candidate_gate``, each lane
     - ``result_candidate``
     - lane step clock
     - ``running`` and the last row (the last row issues)
     - 0.7
   * - ``u_result_score_gate``, each lane
     - ``result_score``
     - lane sample clock
     - ``pixel_valid`` and ``pixel_last`` (the path's last sample)
     - 1.1
   * - ``g_winner[l].u_entry_gate``, each lane entry
     - that entry's score, low and high slope and open flag
     - ``clk``
     - ``staged_valid``, not ``refining``, ``staged_lane`` equal to l
     - 1.7
   * - ``u_staged_gate``
     - staged result
     - ``clk``
     - any lane's ``result_valid``
     - 0.2
   * - ``u_family_gate``
     - family best members
     - ``clk``
     - ``clear``, or ``staged_valid`` and ``refining``
     - 0.7
   * - ``u_pick_gate``
     - pick registers
     - ``clk``
     - list in its pick state
     - 0.5
   * - ``u_scratch_gate``
     - peak insertion registers
     - ``clk``
     - list in its scan state, or idle with a stream step or the final step
     - 0.4
   * - ``u_run_gate``
     - local-peak run
     - ``clk``
     - stream step
     - 0.2
   * - ``g_setting[i].u_setting_gate``, seven
     - one ``*_setting`` field each
     - ``axi_clk``
     - write fire with ``AWADDR`` at that field, or reset
     - 0.3
   * - ``u_commit_gate``
     - committed settings
     - ``axi_clk``
     - the commit (write fire of ``COMMAND`` with ``WSTRB[0]`` and bit 1), or reset
     - 0.3
   * - ``u_read_data_gate``
     - ``axi_rdata``
     - ``axi_clk``
     - read fire
     - 0.1
   * - ``u_shadow_gate``
     - shadows
     - ``core_clk``
     - ``image_start``, or reset
     - 0.5
   * - writer ``u_beat_gate``
     - ``beat_data``, ``write_address``
     - ``clk``
     - the accept
     - 0.6
   * - writer ``u_data_gate``
     - ``write_data``
     - ``clk``
     - any bit of ``write_select``
     - 0.6, and about 5.7 in the macros
   * - sender ``u_data_gate``
     - ``res_data``
     - ``clk``
     - ``sweep_done`` or the accept, or reset
     - 0.35
   * - sender ``u_time_gate``, ``u_count_gate``
     - ``image_cycles``; ``image_count``
     - ``clk``
     - ``image_done``; the count's clear or ``sweep_done``; each or reset
     - 0.3

That is 80 gates beside A's 45, 125 in all. The gates under a lane's step or sample gate sit in
series with it, so the arbiter's late advance stays on the step gate alone, and each enable below
it is a few cells of logic on the lane's registers and the sequencer's load decode. The result registers load at a path's
end, not its start: ``result_candidate`` as row 127 issues, under the step clock, and
``result_score`` with the last sample five cycles later, under the sample clock. ``write_data``
loads in the cycle after an accept, when the bank registers its write select, so the last beat of
an image, which no accept follows, is written like every other.

The flip-flop savings add up to about 11.2 mW after the gates' own 0.4 mW. With the macros' data
inputs held still (about 5.7 mW) and the clock buffers under closed gates, revision E is expected
at about 41 mW with the bus idle, 9 mW under the goal, and about 48.5 mW with the bus at full
rate. These figures are estimates from A's table and the simulated load rates. Each change is
measured with the flow's own power report at placement and after the tree, and the final figure
is sign-off's.

Two changes of the plan are left out. The bank address registers load in 13.3% of the cycles and
would save about 0.3 mW, but they drive the macro address inputs, whose hold is closed at the slow
corner by the early SRAM clock and the hold cells, so they keep their free clock. A bank that
would read the address that it read last could keep its captured word, but in the workload 19 of
398,787 reads repeat the bank's last address, so that change saves nothing.

Four smaller groups meet the gating rule and stay on the free clock, because the plan's list did
not name them: the sequencer's path registers (``slope``, ``member_slope``, ``member_curve``,
``member_offset``, ``slope_countdown``, 84 flops, a new value in 2.0% of the cycles), the peak
finder's ``stream_lane`` and ``stream_offset`` (13 flops, 0.29%), the writer's ``beat`` (11 flops,
1.1%) and the sequencer's ``coarse_offset`` (9 flops, 0.02%). Together they would save about 0.5 mW
(estimate), and revision E meets its goal without them.

The clock tree is built for the gated design. Each gate is placed by the placer beside its sinks,
and the tree builder gives every gate output a subtree of its own, so the always-on part of the
tree runs from the root to the gates and to the registers that stay on the free clock.

Layout
~~~~~~

Revision E is a flow variant of A's (``flow/config_e.mk``), as the grade is: A's floorplan, macro
places, grid, pins and tree settings, A's die given as it stands, and the grade's eight spare-cell
islands. The pins therefore come out where A has them, and ``make e-pins`` compares E's abstract
with A's. The constraints are revision B's files, ``constraints/func_b.sdc`` and ``shift_b.sdc``,
unchanged: E has B's clocks, uncertainties, transition limit and port budgets, and no line
differs. The new gates need no constraint of their own, since each clock propagates through them.

E's flow adds one hook before global routing, ``flow/port_buffers.tcl``. Timing-driven placement
can split an input port's net so that a buffer takes some of its loads and the port keeps the
rest, which leaves a port meeting logic with no buffer between. The hook moves every such load
behind the port's buffer before the input diodes freeze the port's net (run 19).

The layout ends with the grade's timing ECO on the routed database, with the same margins: setup
0.1 ns, slews 20% under the limit, and hold 0.02 ns. The hold margin covers the flow's largest
optimism against sign-off at the fast corner, derived on E's own routed layout as on the grade's.
Of the ends that sign-off read under 0.2 ns before the ECO on run 19, those from registers read at
most 7.3 ps better in the flow and those from ports at most 18.3 ps better, all frame-store inputs.

Compact derivative
------------------

The compact derivative is revision D's function laid out anew in the slot that the camera
processor's next floorplan gives the block, a die of 2,060.00 x 1,360.00 um (2,801,600 um2), 13.9%
under A's 3,254,504 um2. It is signed off as level ``bartin_lde_compact`` at the B stepping's
targets: 133 MHz, setup uncertainty 3% of each period, hold uncertainty 60 ps, signal transition
0.9 ns, clock-path transition 0.6 ns and the released port budgets. Static IR drop stays at most 2%
a rail, hold buffers under 8% of cell area, and the workload's image time at 377,846 cycles.

The RTL, model and testbench are D's, unchanged, made by ``make revision-d`` in
``build/revision_d``. ``ID`` therefore reads 0x4C44_0101, and software sees D in every cycle.
Synthesis takes D's patched RTL against revision B's constraints, as it does for revision E, and
the layout uses ``constraints/func_b.sdc`` and ``shift_b.sdc`` unchanged. Nothing of A to E
changes.

The slot is the derivative's own outline target. The requirements' outline (aspect 1.4 at 46%
starting utilization) is that of the released block, which A to D, the grade and E keep. The
derivative's die aspect of 1.515, its core aspect of 1.54 and its starting utilization of 53.7%
follow from the slot. The floorplan check holds the derivative to the slot, to the core on the
grid and to that utilization, with settings of its own (``SLOT`` and ``SLOT_UTILIZATION`` in
``flow/config_compact.mk``), and tests no aspect.

Outline
~~~~~~~

The die is given to the flow as the slot. The core keeps A's ring margins on the west and south
sides (20.16 um, 42 sites, and 22.68 um, 6 rows) and is snapped inward to the site and row grid on
the east and north, since the slot less both margins is 4,207.67 sites wide and 347.79 rows high.
The floorplan script then derives the gaps, the channels and the centre band from the core, as it
does for A.

.. list-table::
   :header-rows: 1

   * - item
     - A (run 12)
     - compact derivative
     - derived from
   * - die
     - 2120.64 x 1534.68 um
     - 2060.00 x 1360.00 um
     - the slot
   * - core
     - 2080.32 x 1489.32 um, 3.098 mm2
     - 2019.36 x 1311.66 um (4,207 sites by 347 rows), 2.649 mm2, at (20.16, 22.68) um
     - the die less the ring margins, snapped inward to the grid
   * - ring margins
     - 20.16 um across, 22.68 um up and down
     - 20.16 um west, 20.48 um east, 22.68 um south, 25.66 um north
     - the ring's 16.5 um and the grid
   * - starting utilization
     - 45.9%
     - 53.7% (1.422 mm2 of synthesized cells and macros)
     - the synthesized netlist over the core
   * - middle gap
     - 160 um
     - 160 um
     - 343 upright wires at 2.5 usable tracks per um, plus two 10 um halos
   * - side gaps
     - 175.7 um west, 175.5 um east
     - 145.0 um west, 145.3 um east
     - what the middle gap leaves; 124.8 um are needed
   * - channels
     - 70.22 um north and south
     - 70.22 um north and south
     - the outer rows' pin escape and the bank registers
   * - centre band
     - 871.6 um high
     - 693.92 um high, 1.401 mm2
     - what the four macro rows and the channels leave

Each side gap must hold a frame-store stage beside the north rows and the band's top, over the
359.7 um of height that the blockage level with the north channel leaves. The floorplan script
counts the stage's registers at the size of the kit's scan flop, its gates as the placement script
finds them through the nets, and a buffer at each port, about 24,800 um2 for stage 1. At the
placement density of 60% that takes 114.8 um of width, and 10 um of halo make 124.8 um. From
release 1.6 the script also counts the 145 bus drivers that placement adds later (3,420 um2), and
the need is 140.6 um. The outer
bank's 138 escape wires cross the stage on Metal2 and Metal4 and need no width of their own.
Run 20 showed the stage's region 60.5% full after repair and no overflow in the side gaps. Each
stage is about 28,000 um2 once placed, with its drivers and tie cells.

Frame-store bus
~~~~~~~~~~~~~~~

The stages stay level with the north rows and the bus stays on Metal5 over the north macro rows,
as in A. A stage at the end of the centre band, or a bus along a channel or the band's top edge,
is what failed in A's runs 1 to 8, so neither is a fallback.

Each of the 145 bits between the stages stands at one level in both stages and in the middle gap.
Its stage 1 registers, gates and port buffers, its repeater and its stage 2 registers stand
either beside the outer row or beside the inner row and the 120 um of band below it. The
southmost bits 0 to 95 take the inner level, whose 238.8 um are two thirds of the stages'
height, and bits 96 to 144 and the stages' handshake the outer level. Without this, a bit whose
stage registers stand at different levels in the two stages runs along the north channel between
them, which was the case for 33 bits in run 20 and 48 bits' routes.

Each bit also leaves its stage through a driver of the repeater's size (``sg13g2_buf_8``), and both
halves of the bit, about 850 um and 900 um long, are kept from the repair. At B's 0.9 ns limit with
a 25% margin, timing-driven placement otherwise buffers them while the repeaters still move, and
the legalizer puts those buffers, which join no region, into the north channel beside bank 1. The
four buffer-8 far halves read in run 22 had 0.31 to 0.38 ns of transition at the slow corner after
placement.

Centre band
~~~~~~~~~~~

The band is budgeted unit by unit from the cell areas of the first global placement of run 23,
which hold the synthesized cells after the scan swap with their tie cells and the placement's
first repair, at 65% density.

.. list-table::
   :header-rows: 1

   * - place, north to south
     - units
     - cell area
     - size at 65%
   * - under banks 2 and 3
     - their read-data registers, address and write registers, tie cells
     - about 26,100 um2 (a quarter of the 104,300 um2 of bank logic)
     - 40 um strips (``BANK_REGION_DEPTH``), about 42% dense
   * - west end, full height
     - image writer, sweep sequencer, register file, result sender
     - 81,100 um2
     - 203 um wide over the 614 um between the strips
   * - east of the west end
     - 12 gather lanes, bank arbiter, crossbar
     - 439,900 um2
     - 373 um high over the remaining 1,816 um
   * - below the lanes
     - peak finder
     - 213,600 um2
     - 181 um high over the same width
   * - above banks 6 and 7
     - their registers
     - about 26,100 um2
     - 40 um strips
   * - band
     - all of the above
     - 786,800 um2, 56.1% of the band
     - 634 of the 694 um

About 60 um of the band's height are left at 65% for the clock tree and the repair after
placement. The budget holds the units' areas and not their shape. The placer is free to put the
peak finder beside the lanes rather than below them, and in runs 20 to 23 it took the band's east
end. The peak finder does not go into the south middle gap, where run 9 found 430 tracks of
overflow, because the blockage level with the south inner row keeps every cell out of it.

The arbitration loop runs from a lane's request register through the arbiter to every lane's
step gate. A's lane array is 1,203 um wide with the far lane 889 um from the arbiter. In run 23
the array is 1,362 um wide and the far lane is about 1,030 um from the arbiter, which stands at
the array's west third. The loop is checked at the slow corner at each stage.

Pins
~~~~

The pins keep A's sides and order, at new positions. The floorplan script places them from the
macros' places, as in A, and the table below is the pin check's reference (``doc/pins_compact.csv``).
Positions are in um from the die's south-west corner, along the edge. Each group stands within
the gap given by from and to, and every pin at its position, to 5 nm. North and south pins stand
at a pitch of 0.96 um from the first, in the order listed, west to east. The frame-store pins
stand at the same heights on both edges, bit 0 southmost, on the Metal5 tracks over the north
outer row that the SRAM supply stripes leave free, so each bit runs straight across. Their
positions are written into the table by ``make compact-pin-table`` from the row's macro edges
(1213.38 and 1332.16 um) and the stripe settings: the 0.42 um tracks from 1 um inside the row's
edges, less those within 0.63 um of a 2 um stripe (VDD at 6 um above the macro's edge and every
28 um, VSS 4 um above each), leave 212 tracks, and bit b takes track floor(212 b / 147).

.. csv-table::
   :file: pins_compact.csv
   :header-rows: 1

The 117 register-file and test pins take 111.4 um of the 145 um south-west gap. With bank 4's 138
escape wires they use about 76% of the gap's upright tracks (255 of 337 at 2.5 usable tracks per
um, halo left out). Each interface's pins stay together in the order of A, close to the register
file at the band's west end.

Layout
~~~~~~

The derivative is a flow variant of A's (``flow/config_compact.mk``), as the grade and E are. It
keeps A's floorplan script, macro bands and orientations (two bands of four, every macro's pins
facing the centre), grid, SRAM clock lead and tree settings, the grade's eight islands of 16 spare
cells and E's port-buffer hook. TopMetal2 stays empty, and signals route on Metal1 to Metal5. The
die is the slot, and the floorplan script derives the gaps, channels and regions from it rather
than from the synthesized area. The frame-store bus's levels and drivers are the derivative's own
placement settings (``FS_STAGE_LEVELS``, ``FS_BUS_REPEATER``), and A to E keep their own.

The layout ends with the timing ECO on the routed database, with E's margins: setup 0.1 ns,
slews 20% under the limit, and hold 0.02 ns. The hold margin covers the flow's largest optimism
against sign-off at the fast corner, from ``make compact-hold-correlation`` on the derivative's own
routed layout.

Revision F
----------

Revision F is revision D's function on four 512x64 SRAM macros
(``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um, 0.600 mm2 in all) in place of the eight
256x64 macros. It is laid out anew in the camera processor's next slot, a die of 2,060.00 x
1,160.00 um (2,389,600 um2), 14.7% under the compact derivative's and 26.6% under A's. It is signed
off as level ``bartin_lde_f`` at the B stepping's targets: 133 MHz, setup uncertainty 3% of each
period, hold uncertainty 60 ps, signal transition 0.9 ns, clock-path transition 0.6 ns and the
released port budgets. Static IR drop stays at most 2% a rail, hold buffers under 8% of cell area
and the image time at most 738,888 cycles. Nothing of A to E, the grade or the compact derivative
changes.

The memory set and the slot are F's own targets. The requirements' eight 256x64 macros in two
bands of four, and their outline, are those of the released block, which every other level keeps.
F's macro master, bank count and rows, its slot and its starting utilization are settings of its
own (``SRAM``, ``BANK_COUNT``, ``BANK_PLACES``, ``SLOT`` and ``SLOT_UTILIZATION`` in
``flow/config_f.mk``), which the floorplan script and the floorplan check read.

Function
~~~~~~~~

Every port behaves as in D, except that ``ID`` reads 0x4C44_0301 (stepping 3). The reports are
D's for every image and setting, because the bank count changes only where a word is kept, never
what a lane reads. The patch ``eco/revision_f.patch`` is applied by ``make revision-f`` to a copy of
D's patched sources in ``build/revision_f``, as E's is, and changes:

- ``BANKS`` to 4 and the word address to 9 bits, with the wrapper ``lde_sram_512x64``;
- the image writer, which writes word w to bank w mod 4 at address w / 4;
- the bank interfaces and the arbiter, which grants four banks under the same single rotating
  lane priority;
- each lane's request and crossbar: pixel x of row r lies in bank x[4:3] at address {r, x[6:5]};
- the sample tag's bank field, now two bits, so that the following bank wraps from 3 to 0, where
  the next word lies at the next address;
- D's one-bit request half for each bank, which becomes the two-bit row quarter x[6:5]
  (``request_quarter``) in the lanes, the arbiter and the top, and the arbiter compares row and
  quarter to broadcast a granted word.

The model is unchanged, and the testbench is D's with only the expected ``ID`` changed. The
synthesis, scan-shift, testbench, reset, equivalence and layout scripts take the macro master and
the bank places as settings, and every other level keeps its own.

A coarse wave of 12 lanes starts on consecutive quarter-pixel offsets at one slope and spans 2.75
pixels, at most five pixels with the second pixel of each sample. It therefore needs at most two
words, in banks b and b + 1 mod 4, which always differ. At the reset settings a refinement wave
stays within about 5.5 pixels at row 127, so neither D nor F has conflicts there, and the
workload's image time and directed image 1 equal D's. Conflicts that only F has need lane words
four apart (25 pixels or more), which only wide refinement settings reach, such as the engine
run's ``CURVE_STEP`` of 255 and the random settings. Even with every refinement sample taken alone
an image takes about 482,000 cycles.

The measured figures bear this out. In F's sign-off bench the workload's image takes 377,846
cycles and directed image 1 376,417, both D's, and the engine run takes 756,334 cycles against
D's 755,898. ``make bank-conflicts`` counts the cycles in which a lane with a request is held by
the arbiter, in the project's simulator, whose random images differ from sign-off's (testbench
note, Revision F). The coarse sweep has none in either revision, and neither has the workload.
The engine run's second image has 617 in F against 30 in D (436 cycles longer), and the random
settings of seeds 2, 3 and 6 have 444, 479 and 400 in F and none in D. No request is lost.

Memories and timing
~~~~~~~~~~~~~~~~~~~

The 512x64 macro's clock to output is 6.42 to 6.48 ns at the slow corner (256x64: 5.15 ns), 6.80
ns with the 5% derate. Against the 7.518 ns period, the scan flop's setup of about 0.2 ns, about
0.1 ns of clock derate and the 0.226 ns of uncertainty leave about 0.2 ns without a lead. We keep
A's SRAM clock lead of 0.8 ns and the read-data registers right under the ``A_DOUT`` pins with no
logic between, which gives the read path about 1.0 ns of slack. The write data reaching the far
bank of a row has about 3 ns of setup left by the estimate, and run 25 gave it 5.31 ns at sign-off
(the worst macro input, ``A_MEN`` of bank 1, 5.10 ns). The 512x64's input setup and hold tables equal the
256x64's at both corners, so the lead's hold margins at the macro inputs carry over.

A read costs about 68.9 pJ at the typical corner against 49.6 pJ, and the count of reads is D's.
The plan first took that to mean about 5 mW more than D's 12.9 mW, as if the macros drew nothing
else, and sign-off's workload power of run 32 contradicts it: 12.66 mW for F's four macros
against 12.91 mW for D's eight (run 28). With the workload's 1.06 reads a cycle over all banks, reads take
7.00 mW in D and 9.71 mW in F, and the rest, 5.91 mW over eight macros and 2.95 mW over four, is
the same for each macro. Half as many macros thus take back what the dearer reads cost. F has no
power goal. Its power by group is recorded against D's and the compact derivative's (runs
records, Revision F).

The BIST inputs are tied as in A, with one more address bit a macro. In shift mode the case
analysis on ``scan_en`` removes the path from ``A_DOUT`` through the read-data registers, as in A.

Outline
~~~~~~~

The die is the slot. The core keeps A's ring margins on the west and south sides and is snapped
inward to the site and row grid on the east and north, as for the compact derivative.

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative (run 23)
     - revision F
     - derived from
   * - die
     - 2060.00 x 1360.00 um
     - 2060.00 x 1160.00 um
     - the slot
   * - core
     - 2019.36 x 1311.66 um, 2.649 mm2
     - 2019.36 x 1111.32 um (4,207 sites by 294 rows), 2.244 mm2, at (20.16, 22.68) um
     - the die less the ring margins, snapped inward to the grid
   * - ring margins
     - 20.16 um west, 20.48 um east, 22.68 um south, 25.66 um north
     - 20.16 um west, 20.48 um east, 22.68 um south, 26.00 um north
     - the ring's 16.5 um and the grid
   * - starting utilization
     - 53.7%
     - 53.4% (1.198 mm2 of synthesized cells and macros)
     - the synthesized netlist over the core
   * - macro rows
     - two bands of four, 70.22 um channels
     - one row of two north at y = 941.22 um (R0) and one of two south at y = 22.68 um (MX), no
       channel
     - the core's top and bottom rows
   * - middle gap
     - 160 um
     - 90 um (984.64 to 1074.72 um)
     - the widest pin group over it and two 10 um halos
   * - side gaps
     - 145.0 um west, 145.3 um east
     - 180.0 um west, 180.3 um east
     - what the middle gap leaves; 160.2 um are needed
   * - centre band
     - 693.92 um high, 1.401 mm2
     - 727.20 um high, 1.468 mm2
     - what the two macro rows leave

With one row of macros on each side, the middle gap's upright wires are only its own pins' and the
frame-store repeaters', so the pin groups over it set its width, not the escape wires of A's
outer banks. The result, clock and reset group has 69 pins at 0.96 um, 65.28 um from first to
last, and the image group 63.36 um, so with both 10 um halos the gap needs at least 85.3 um. The
floorplan script rounds it up to 90 um. A gap sized from its upright wires alone (67 wires at 2.5
usable tracks per um plus the halos, 50 um) would leave the ends of both groups over the macros,
whose Metal2 and Metal4 are blocked.

Each side gap must hold a frame-store stage beside the north row and the band's top. Without a
north channel the stage's height is the 192.78 um from the row's lower edge to the core's top
plus 120 um of band (``FS_STAGE_REACH``), 312.78 um. The stage's cells, with a buffer at each port
and the 145 bus drivers, come to about 28,200 um2, which at the placement density of 60% take 150
um of width, and 10 um of halo make 160.2 um, against 180 um. The need counted the stage without
its drivers (142 um) up to run 25. Once repaired, the stage's 170 x 312.78 um hold 31,600 um2 with
their hold cells and diodes (59.4%, run 25), so little of the gap is left at the end of the flow.

Frame-store bus
~~~~~~~~~~~~~~~

The bus runs on Metal5 over the north row, which is 191.34 um high and leaves 341 free Metal5
tracks between its supply stripes for the 147 pins. Each of the 145 bits between the stages
stands at one level in both stages and in the middle gap, with the compact derivative's drivers
and ``sg13g2_buf_8`` repeaters, and both halves of each bit kept from the repair. Both levels lie
within the north row's height. With a single north row, the row's middle height (1036.89 um)
divides them: the inner level runs from the stage regions' foot at 821.22 um up to it, 215.67
um, and the outer level from it to the core's top, 97.11 um. The southmost bits 0 to 99 take the
inner level, in the share of its height, and bits 100 to 144 and the stages' handshake the outer
level. The repeaters of each level stand in the middle gap in the same half of the row's height.

Only the repeaters stand within the row's height for certain. An inner bit's stage registers and
driver may stand below the row, down to 821.22 um, and its halves then run on Metal5 along the
band's top to the middle gap. In run 25, 96 of the 290 halves (57 of the 100 inner bits) ran more
than 50 um of Metal5 between 821 and 941 um, 64.1 mm of wire against 156.4 mm over the row, and
Metal5 there was 33% to 42% used, against 9% to 13% further down. The compact derivative's run 23
did the same (104 halves), and neither run had a gcell edge over capacity there, so we keep it.
Should the band's top need those tracks for repair, the drivers can be given a region at row
height.

Centre band
~~~~~~~~~~~

The band is budgeted unit by unit from the cell areas of F's first global placement (run 25),
which hold the synthesized cells after the scan swap with their tie cells and the placement's
first repair, at 65% density.

.. list-table::
   :header-rows: 1

   * - place, north to south
     - units
     - cell area
     - size at 65%
   * - under banks 0 and 1
     - their read-data registers, address and write registers, tie cells
     - about 25,700 um2 (half of the 51,400 um2 of bank logic)
     - 40 um strips (``BANK_REGION_DEPTH``), about 41% dense
   * - west end, full height
     - image writer, sweep sequencer, register file, result sender
     - 80,400 um2
     - 191 um wide over the 647 um between the strips, the register file partly in the south-west
       side gap
   * - east of the west end
     - 12 gather lanes, bank arbiter, crossbar
     - 377,600 um2
     - 898 um wide over the same height
   * - east end
     - peak finder
     - 213,500 um2
     - 507 um wide over the same height
   * - above banks 2 and 3
     - their registers
     - about 25,700 um2
     - 40 um strips
   * - band
     - all of the above
     - 722,900 um2, 49.2% of the band
     - 1,596 of the band's 2,019 um

The band thus holds about 0.72 mm2 at about 49% density, against the compact derivative's 56%,
which leaves about 420 um of the band's width at 65% for the clock tree and the B stepping's hold
and slew repair. The budget holds the units' areas and not their shape. The plan drew the lanes
about 920 um wide over the band's height. In run 25 the placer put them in the band's upper part,
1,262 x 431 um from the west side gap to x = 1,463 um at 69.6% within their span, and the peak
finder below and east of them, partly beside them. The farthest lane cell stands 976 um
(Manhattan) from the arbiter's median, within the 1,030 um of the compact derivative's run 23
(+0.494 ns on the arbitration loop), and the loop ends at +0.495 ns in the flow. The loop is
checked at every stage.

Pins
~~~~

The pins keep A's sides and order, at new positions, and the table below is the pin check's
reference (``doc/pins_f.csv``). Positions are in um from the die's south-west corner, along the
edge. Each group stands within the span given by from and to, and every pin at its position to 5
nm: north and south pins at a pitch of 0.96 um from the first, west to east in the order listed,
and the frame-store pins on the free Metal5 tracks over the north row. Those positions are written
into the table by ``make f-pin-table`` from the row's macro edges (941.22 and 1132.56 um) and the
stripe settings, as for the compact derivative. The Metal5 tracks stand every 0.42 um from y = 0.
Those from 1 um above the row's lower edge to 1 um below its upper edge, less those within 0.63 um
of a 2 um stripe (VDD centred 6 um above the macro's edge and every 28 um, VSS 4 um above each),
leave 341 free tracks, and bit b takes track floor(341 b / 147).

.. csv-table::
   :file: pins_f.csv
   :header-rows: 1

The 117 register-file and test pins take 111.4 um of the 180 um south-west gap, beside bank 2.

Layout
~~~~~~

F is a flow variant of the compact derivative's (``flow/config_f.mk``), with B's constraint files
unchanged, since no constraint names a bank instance. Its grid keeps A's structure, with the
Metal5 stripes over the four macros, and it keeps the SRAM clock lead, the bank register strips,
the frame-store levels and drivers, the grade's spare-cell islands and E's port-buffer hook.
TopMetal2 stays empty, and signals route on Metal1 to Metal5. The middle gap level with the south
row is not blocked as A's is, since no channel opens into it. The layout ends with a timing ECO
on the routed database, whose hold margin comes from F's own correlation of the flow with
sign-off (``make f-hold-correlation``).

Release 1.0
-----------

Release 1.0 is run 12 of both revisions: the RTL of the second freeze, the flow with an antenna
diode at every input, the kit's via resistance and each corner's wire capacitance in timing
repair, and hold repaired to the flow's 0.1 ns margin after routing. Both revisions passed the
sign-off command at the release bars, where nothing may be open, and the project's own checks.
Its figures, what was not run and the known weaknesses are in the runs records (Release 1.0),
and the hand-off views and what the chip must do with them are in the integration notes.

Release 1.1
-----------

Release 1.1 adds revision C to revisions A and B, which are rebuilt unchanged from release 1.0's
inputs. Its figures are in the runs records (Release 1.1).

Release 1.2
-----------

Release 1.2 adds revision D to revisions A, B and C, which are rebuilt unchanged from release
1.1's inputs. Its figures are in the runs records (Release 1.2).

Release 1.3
-----------

Release 1.3 adds the 150 MHz speed grade (run 16) to revisions A, B, C and D, which are rebuilt
unchanged from release 1.2's inputs. Its figures, and what is still open for the grade, are in
the runs records (Release 1.3).

Release 1.3.1
-------------

Release 1.3.1 signs off the 150 MHz grade with its workload power and static IR drop. The
testbench's core clock follows ``+period_ns`` (testbench note, Clocks and run time), the grade's
design file runs it at 6.666 ns, and the grade's timing ECO repairs hold with the 0.02 ns margin
derived above (run 17). Nothing else in the design changes, and revisions A to D are rebuilt
unchanged from release 1.3's inputs. Its figures are in the runs records (Release 1.3.1).

Release 1.4
-----------

Release 1.4 adds revision E (run 19) to revisions A to D and the 150 MHz grade, which are rebuilt
unchanged from release 1.3.1's inputs. Its figures, and what is still open for E, are in the runs
records (Release 1.4).

Release 1.5
-----------

Release 1.5 adds the compact derivative (run 23) to revisions A to E and the 150 MHz grade, which
are rebuilt unchanged from release 1.4's inputs. Revision E's testbench comment above the ``ID``
constants now names revision E, which changes neither its RTL nor its netlist. Its figures are in
the runs records (Release 1.5).

Release 1.6
-----------

Release 1.6 adds revision F (run 25) to revisions A to E, the 150 MHz grade and the compact
derivative, which are rebuilt unchanged from release 1.5's inputs. The compact derivative's pin
table gives every frame-store pin's height, and its check holds every pin to 5 nm, with its
layout unchanged. Its figures are in the runs records (Release 1.6).

Release 1.7
-----------

Release 1.7 makes ``IMAGE_COUNT`` read the next header's number while a header waits, in every
level, by the image count's patches on each level's sources (interface note, Register file). Every
level is laid out again from them, A, the grade and E in A's released die with every pin where it
was (runs 26 to 32). The workload run streams the frame-store bus at full rate, so every power
figure includes the bus's two stages and wires. Its figures are in the runs records (Release 1.7).
