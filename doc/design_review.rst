Design review
=============

The plan was reviewed before design work, independently of its writing, by working concrete cases
through it. Each finding below has its fix in the specification and a test or run that covers it.
The last column says what was run and what is still open, as of release 1.0 (run 12), and for the review of revision C as of release 1.1 (run 13).
The review of revision D came before its layout, and its last column is as of release 1.2 (run 14).
The review of the 150 MHz grade came after its first layout run, and its last column is as of
release 1.3 (run 16). The review of release 1.3 came after that release, and its last column is
as of release 1.3.1 (run 17). The review of the compact derivative's section came after its first
layout run, and its last column is as of release 1.5 (run 23). Revision F's plan was reviewed
before its section was written and again after its first layout run, and its last column is as
of release 1.6 (run 25).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - An AXI divider reset by ``rst_n`` starts on an even or odd core edge; against a master on
       the other phase an input launched at 7.518 ns with 7.5 ns of delay meets 15.036 ns less
       0.451 ns of uncertainty: -0.43 ns before any wire, and ``awvalid`` can be missed.
     - serious
     - ``axi_phase`` input enables the AXI clock gate, so the phase is the master's.
     - bench run ``test=phase`` (release in each core phase, master on ``axi_phase``); sign-off
       timing of the AXI ports on ``axi_clk`` passes
   * - R2
     - With one round-robin pointer per bank, lanes at rows 40 and 41 near x = 31.3 to 31.6 each
       need banks 3 and 4 at different addresses, win one bank each and swap forever.
     - serious
     - One lane priority for all banks, rotated every cycle; no request for outside pixels.
     - bench run ``test=frames`` (marking over x = 31 to 32); RTL assertion that no lane waits
       more than ``LANES`` cycles,
       live in every run. Lanes of a wave stay on one row, so only the ``test=engine`` run makes
       lanes lose a bank (curved refinement members about 60 px apart in their last rows); the
       assertion has been seen to fire only in a unit harness, on an arbiter whose priority does
       not rotate
   * - R3
     - A marking of 255 over x = 40 to 42 gives nine equal scores of 522,240; best-two keeps offsets
       160 and 161 (one marking twice) and loses a weaker marking; a centre marking shows in both
       halves.
     - serious
     - Best candidate per position bin, then greedy picks at least ``MIN_SEPARATION`` bins apart,
       across the centre too; the bins were later replaced by local peaks (R14).
     - bench run ``test=directed`` (plateau, two markings in a half) and ``test=frames`` (marking on
       x = 63 to 65)
   * - R4
     - An image without boundaries sends nothing, so the tracker files later results under the
       wrong image.
     - serious
     - A header beat for every image, ``res_last`` on the last beat.
     - bench run ``test=directed`` (blank image) and ``test=frames`` (short frames)
   * - R5
     - 14 lanes, the arbiter and the 512-flop source register in 0.8 x 0.7 mm are 85 to 106% dense;
       a corner lane is 0.75 mm from the centre; the cell table missed ties and fanout buffers.
     - serious
     - About 1.0 mm2 for the lane array at 60%, loop re-derived at about 0.7 mm out and back, cell
       table corrected.
     - placed density map and the arbitration loop's worst path after placement: +0.56 to
       +0.79 ns of slack at the slow corner (runs records, first pass)
   * - R6
     - An AXI write strobe lasts two core cycles and acts twice; a one-cycle core event can fall
       between AXI edges; ranges written during a sweep change the candidate set halfway.
     - moderate
     - Single core-cycle command pulses, sticky status, shadows loaded at image start.
     - bench runs ``test=phase``, ``test=regs`` and ``test=frames`` (a ``COMMIT`` during a sweep
       leaves that image on the old settings)
   * - R7
     - The kit's slow Liberty asks 0.85 to 1.36 ns of hold on ``A_ADDR`` and about 1.1 ns on
       ``A_DIN``, so SRAM inputs driven from registers miss hold at the slow corner; pin slew limits
       are 0.595 ns at slow and 0.38 ns at fast.
     - moderate
     - Slow named as the binding SRAM hold corner, delay cells or an early SRAM clock, about
       0.2 ns of slew at the SRAM clock pins.
     - at placement 147 of 608 SRAM inputs missed hold at the slow corner by up to 0.39 ns; with the
       SRAM clocks 0.8 ns early none misses at either corner after routing (runs records, SRAM clock
       lead); sign-off electrical passes
   * - R8
     - Eight curvature values cannot be centred on zero, so a straight marking has no straight
       family member.
     - moderate
     - Nine curvatures, -4 to +4 steps.
     - bench run ``test=directed`` (straight marking refines to curvature 0)
   * - R9
     - At the smallest outline the side gaps are 85 to 108 um, and a frame-store stage fills them
       to 66 to 84% before wiring.
     - moderate
     - Stages at the ends of the centre band, gaps sized from their contents, outline checked at
       the frozen lane count.
     - floorplan at 12 lanes: side gaps 158.9 um against 145.6 um needed; once the frame-store
       stage gates stand in their regions, global route leaves 35 tracks of overflow and no gcell
       edge over its tracks on run 12 (runs records, north channel overflow)
   * - R10
     - Metal5 runs the same way as the Metal1 rails, so Metal5 straps across the rows cannot be
       built.
     - minor
     - Rails reach TopMetal1 by stacked vias; Metal5 straps only for the ring and the macros.
     - sign-off grid and IR drop pass, 0.20% drop (run 7)
   * - R11
     - A lane at x = 127.5 asks bank 7 only, but its second pixel decodes to bank 0 and takes
       whatever word bank 0 last read.
     - minor
     - An inside bit per pixel in the tag; no request for outside pixels.
     - bench run ``test=frames`` (path along the last column while bank 0 holds 255 at x = 64)
   * - R12
     - About 600 SRAM inputs and thousands of scan hops end near zero hold slack; moving from 40 to
       60 ps of uncertainty reopens most of them, against about 1,400 allowed ECO changes.
     - moderate
     - A stated hold and slew repair margin in the base flow; hold-slack and slew histograms in
       every base run.
     - histograms in the runs records from the first routed run; from run 12 the base repairs hold
       to 0.1 ns after routing on each corner's parasitics, and sign-off reads +0.097 ns; the
       revision B ECO on run 12 added 38 cells (0.07% of instances) and passed sign-off with 60 ps
       of hold uncertainty at +0.077 ns (runs records, correlation between the flow and sign-off,
       release 1.0)

Second review
-------------

A second reading of the plan against the requirements, without running anything, raised four more
cases. Each was worked through the design as built, and each now has a directed check in the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R13
     - An image of 2,047 beats with ``img_last`` on its last beat: a writer that waits for 2,048
       beats takes the next image's first beat as word 2047, and every later image is shifted by
       one beat. An extra beat does the same the other way.
     - serious
     - None needed: ``img_last`` already ends a short image (header only), and a long image drops
       beats up to the next ``img_last``, so only the bad image is lost.
     - bench run ``test=frames``: a short and a long frame, each followed by correct images whose
       boundaries are checked
   * - R14
     - Two-pixel bins: a marking's shoulder at offset 80 (380,000) takes the bin next to its peak
       at 79 (400,000). Bins measured against bins then lose a weaker marking 4 pixels away, or
       report the first marking twice.
     - serious
     - Sweep all slopes of each group of offsets, keep each offset's winner, take local peaks of
       the winners (a shoulder is never one) and pick from those, separated in offset steps.
     - bench run ``test=frames`` (marking A at offset 80, 399,360, its shoulder at 81, 379,392,
       and B at 96, 299,008, with ``MIN_SEPARATION`` 16: both reported)
   * - R15
     - Columns 40 to 47 at 255: every path inside scores 522,240, and with ties to the lower index
       the slope -1/32 path from offset 44 wins, a line leaning 4 pixels across a straight marking.
     - serious
     - Middle of the lowest run of tied slopes, middle of a run of tied offsets; in refinement the
       smallest ``|c|``, ``|j|`` and ``|i|`` win ties.
     - bench run ``test=frames`` (one boundary at offset 174, slope index 32, i = j = c = 0, score
       522,240; with a finer slope step the tied run 15 to 17 gives slope index 16)
   * - R16
     - Shadows copied at every image start: an image whose first beat falls between two writes of
       one update runs with half the new settings and reports nothing wrong.
     - moderate
     - ``COMMIT`` copies all settings together into a committed set, and images copy only that set.
     - bench runs ``test=frames`` (image between two writes, ``COMMIT`` during a sweep and on the
       edge of a first beat) and ``test=regs`` (``COMMIT`` changes no register that reads back)

Review of revision C
--------------------

Before the RTL of revision C, the change was reviewed against the requirements and the
specification, independently of its writing, by working cases through it: 16 and 17 local peaks in each half, a
plateau across the 16th place, ties at the 16th score, a run whose capped middle lands in the
other half, runs across the centre and at both image ends, short and long frames, ``rst_n`` during
the sweep, an image with no boundary but a flag set, and the flags under result backpressure and at
the next image's start. The RTL counted local peaks as the specification defines them in every
case, checked against the specification's rule on the peak finder alone with 300 random profiles
and in short runs of the whole design. Three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - One clean column at x = 30 in a blank image: slanted paths that cross it make small steps in
       ``S(k)``, 32 local peaks on the left and 69 on the right, and both flags are set. Two clean
       markings give 29 and 29, and the workload image 33 and 32. The flag is set for most images
       with a marking, and the interface note's sentence calling such a half a noisy image was
       wrong.
     - high
     - None in the RTL. The lane tracker's request defines the flag by this count, exactly 16 gives
       0 and 17 gives 1, so revision C keeps it. The interface note now says how often the count
       passes 16, and the sentence is gone. A flag that counts only dropped peaks at or above
       ``THRESHOLD`` would be more telling, and is left to a later request of the tracker.
     - bench run ``test=peaks`` (images with exactly 16 and 17 local peaks in each half), and the
       flags in every header comparison of every run
   * - C2
     - The change made in ``rtl/`` itself: ``make eco`` and ``make signoff`` would rebuild
       revisions A and B with the flags, and B would no longer be equivalent to its frozen RTL.
     - high
     - The RTL, model and testbench changes stand in ``eco/revision_c.patch``, which make applies to
       a copy in ``build/revision_c``. Revision C has its own sign-off configuration with a frozen
       table against B.
     - ``make signoff`` from a clean checkout rebuilds A and B with final DEFs equal to release
       1.0's, and signs off all three revisions
   * - C3
     - The released model leaves bits 23:22 at 0, and every bench image has more than 16 local
       peaks in both halves, so the RTL alone fails every run that sweeps.
     - medium
     - The model, the testbench and the interface note change in the same patch and commit as the
       RTL.
     - sign-off's bench, coverage and mutant checks of revision C in CI

The review also found the end-of-turn term of the flags' set condition redundant, since a half
that is full anywhere in the insertion scan is full at its end. The term was taken out, which makes
the change smaller, and a mutant of it can't survive as an equivalent one.

Review of revision D
--------------------

Revision D was reviewed before its layout work, from the specification (whole, with Revision C
and Revision D), the interface note (Register file, the ``ID`` row and ``STEPPING`` table, and
Handshakes), the patch ``eco/revision_d.patch`` on revision C's sources, the read-data register
of ``lde_axi_regs`` and the frozen table of ``signoff/bartin_lde_d.toml``. These cases were worked
through the plan: a read of ``ID`` in the cycle of a write to ``ID``, back-to-back reads of ``ID``
and other registers, reads of the unmapped bytes 0x01 to 0x03, a read held by ``RREADY`` low,
``rst_n`` during a read of ``ID``, shift and capture, the new path's timing at both corners, the
codes of later steppings, and the base layers.

The cases were run in three ways. The 11 bench runs of ``eco/revision_d.json`` ran on the patched
sources, as they stand and with the bench's two ``ID`` constants set to 0x4C44_0101. The plan's
wiring and three wrong wirings of it were written as RTL of the read-data register (bit 8 set by
the ``ID`` read without the fire, by the fire without the decode, and by a decode of ``ARADDR[7:2]``
alone) and run in the same 11 runs and in a small harness of the register file. Timing was
estimated on revision C's synthesized netlist (``make synth-c``), since C's routed database was not
in this build. The ``and2`` and ``or2`` were added there as ``sg13g2_and2_2`` and ``sg13g2_or2_2``,
and each of the four new nets was given 450 um of wire at the kit's average signal RC (2.07 ohm
and 0.173 fF per um), with 12% more capacitance at the slow corner and 12% less at the fast one,
under revision B's clock, uncertainty, derate and port budgets with ideal clocks.

The plan's wiring gives the interface note's answer in every case: 0x4C44_0101 for ``ID``, the other
registers as in C, 0 with ``SLVERR`` at 0x01 to 0x03, ``RDATA`` steady while ``RVALID`` is held, and
C's values after a reset in the middle of a read. Shift is unchanged, since the ``or2`` drives the
functional input and ``scan_en`` still selects the scan input. Hold at ``axi_rdata[8]`` only gains
at the fast corner (0.148 ns in C, 0.448 ns with the new wires). Every base layer stays as it is,
because the plan cuts and adds wires on the metals alone and reuses two placed spare cells. After D
the register file's island still holds four OR functions (the ``or2`` when its bit returns to 0, the
``mux2``, and two ``nor2`` with an inverter each), and codes 0x02 to 0x04 need at most two at a
time, so the rule for later steppings holds in count. Not judged here: the masters and routed
lengths in C's routed database, and antennas on the new wires, which the router must mend by layer
changes alone because a diode is a cell. Six faults were found.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - The patch changes only the RTL. The bench in ``build/revision_d/tb`` still expects
       0x4C44_0001 from ``ID``, so each of the 11 runs of ``eco/revision_d.json`` fails with 2 to 10
       errors, every one a read of ``ID``
       (``read 00: got 4c440101 resp 00, expected 4c440001``).
     - high
     - Fixed. The bench change is in the same patch as the RTL, as in C3. The bench builds ``ID``
       from its fields and expects 0x4C44_0101, and a run of its own (``+test=id``) was added.
     - the 12 runs of ``eco/revision_d.json``, which pass (run 14)
   * - D2
     - In revision C's synthesized netlist the ``ID`` decode is an ``sg13g2_nor2_1`` and the old
       input of ``axi_rdata[8]`` comes from an ``sg13g2_o21ai_1``. With 450 um of wire to the
       island, the slow corner gives a transition of 1.39 ns at the ``and2`` input and at the
       decode's seven existing loads, and 1.35 ns at the ``or2`` input, against the 0.9 ns limit of
       ``func_b.sdc``. Routed on Metal5 and Metal4 alone, the wires still give 1.13 and 1.04 ns.
       Setup holds (slack to ``axi_rdata[8]`` from 4.64 ns in C to 2.81 ns), and the fast corner's
       transitions stay under 0.5 ns.
     - high
     - Fixed. The first routed D, wired as planned, gave 1.256 ns at the ``or2`` input and 1.182 ns
       on the decode's net at the slow corner, and a fanout of 9 on the read fire. The register's
       own ``o21ai`` now stays in place and is forced through its ``B1`` input by an ``and2`` of
       the island, so the long wires are driven by a ``nand2`` and by the ``and2_2``. The decode
       comes from its buffered copy and the fire from an inverter with room under the fanout limit.
       Later steppings follow the same rule (specification, Revision D).
     - sign-off electrical on revision D (run 14)
   * - D3
     - The bench can't see the read fire in the ``ID`` read. Wired from the decode alone, bit 8
       passes all 11 runs, yet a read of ``CONTROL`` held by ``RREADY`` low while ``ARADDR`` is 0
       sees ``RDATA`` change from 0x0000_0001 to 0x0000_0101 before ``RREADY``. The bench's master
       puts a random address on ``ARADDR`` while it holds ``RREADY`` low, so the case comes up once
       in 256 held cycles at best. A wiring without the decode fails every run, and a decode of
       ``ARADDR[7:2]`` alone fails ``test=regs`` at 0x01 to 0x03.
     - medium
     - Fixed. ``+test=id`` holds reads of ``CONTROL``, ``STATUS`` and ``SLOPE_STEP`` for three AXI
       cycles with ``ARADDR`` at 0. The wiring without the fire is the planted fault
       ``fault_d_decode_only``, and D's routed netlist is proved equivalent to D's RTL.
     - ``+test=id``, the faults of D's sign-off, and the equivalence run of ``make eco-d`` and
       sign-off's equiv (run 14)
   * - D4
     - Capture sees the new path. With ``test_mode`` at 1 and ``scan_en`` at 0, a capture pattern
       made from C's netlist that loads ``ARREADY`` with 1 and drives ``ARADDR`` 0 with ``ARVALID``
       high expects 0 in ``axi_rdata[8]``, and D captures 1. C's patterns therefore fail on D.
     - medium
     - D's patterns are made from D's hand-off netlist, and the integration notes say so. The
       ``nand2`` and ``and2`` are controlled from ports and a scan flop and observed at
       ``axi_rdata[8]``, so those patterns cover them.
     - none, a note in the integration notes (Revision D)
   * - D5
     - The specification's Revision D says that the register loads "what it loaded before on every
       other edge". Read literally, a read of ``REFINE_OFFSET_STEP`` (0x2000) after a
       read of ``ID`` keeps bit 8 at 1, where it must load 0. The section also names no
       equivalence run and no bench for D, and no release carries D, while the interface note
       says it describes release 1.1 and lists D's ``ID``.
     - medium
     - Fixed. The specification now says that the register loads 1 on a read of ``ID`` and what
       its input logic gives on every other edge, names the equivalence run, and Release 1.2
       carries D. The interface note describes release 1.2.
     - the equivalence run of ``make eco-d``, and the 12 runs of ``eco/revision_d.json`` (run 14)
   * - D6
     - A, B and C all read 0x4C44_0001. On A and B header bits 22 and 23 are always 0, and on C
       they are 0 for a half with 16 local peaks or fewer, so software that reads ``STEPPING`` 0
       can't tell whether a 0 flag was measured.
     - low
     - None in silicon. The interface note (Header beat) says that the flags are always measured
       from ``STEPPING`` 1 on, and that a part with ``STEPPING`` 0 may be A, B or C.
     - none, a change of the interface note

Review of the 150 MHz grade
---------------------------

The plan of the 150 MHz grade (specification, 150 MHz speed grade) was reviewed independently of
its writing, with the requirements and the plan alone. The plan gave the grade's clocks, budgets
and targets, the released outline and pins, the floorplan, tree and grid taken over from A, the
spare islands and the figures that limited A at 133 MHz (release 1.0). The review recomputed the
budgets from the plan's figures and the kit's Liberty, and ran no tool. The review came after the
grade's first layout run (run 15), not before it, so its findings were checked against run 15 and
the layout that followed (run 16). Five faults were found. The AXI read path (+0.60 ns scaled from
A), the uncertainties, the SRAM read path and input hold, and the throughput bound held up.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - ``res_ready`` has 6.666 - 3.8 - 0.2 = 2.666 ns inside the block, less a scan flop's setup of
       0.22 to 0.35 ns at slow, against about 2.7 ns of logic and wire in A, so the path starts
       0.25 to 0.35 ns short with A's floorplan, and the plan had no step for it.
     - serious
     - The grade's netlist is synthesized against its own constraints, and the path is read at
       every stage. Placed with ideal clocks it missed by 0.343 ns (into ``u_writer.beat[1]``).
       The repair after the tree closed it, so no RTL change was made. The review's fallback, a
       skid buffer behind ``res_ready`` with one cycle more result latency, is not needed.
     - ``make g150-classes``: ``res_ready`` -0.343 placed, +0.405 after the tree, +0.598 routed
       (run 16); sign-off setup +0.383 ns (run 16)
   * - S2
     - Scaled from A's +0.808 ns, the arbitration loop ends at -0.019 ns at 150 MHz, and the step
       gate's clock still arrives about 0.85 ns before the launching register's. The plan left that
       lead in place.
     - moderate
     - None in the clock plan. The loop is the worst class after routing, at +0.333 ns on run 16.
       The same flow with A's netlist left it at -0.004 ns (run 16a), which the timing ECO stage
       would have had to close. Gate cloning, which the review estimated at about 0.4 ns, was
       not tried.
     - ``make g150-classes`` (runs 16 and 16a); sign-off slack (run 16)
   * - S3
     - Each spare flop has its clock pin tied low. An ECO that uses one must join its clock pin to
       a leaf net, which changes the sinks of a tree that an ECO keeps frozen.
     - moderate
     - None. The islands are tied as revision C's are, out of timing and off the chains. An ECO
       that uses a spare flop must list it under its frozen table's exceptions, as revision C's
       table lists ``spare_*``. D's fix needed gates only.
     - none; integration notes (150 MHz speed grade)
   * - S4
     - One tie cell an island drives all 37 inputs of its 16 spares, against the kit's fanout
       limit of 8, and the net is dont_touch, so repair can't split it.
     - minor
     - Fixed. One tie cell drives at most eight inputs, five tie cells an island.
     - ``flow/spares.tcl`` (run 16); sign-off electrical passes (run 16)
   * - S5
     - The SRAM's ``A_CLK`` allows 0.595 ns of transition at slow and 0.38 ns at fast, under the
       0.6 ns clock limit that the own clock-slew check applies, so that check alone can pass an
       SRAM clock pin over the macro's own limit.
     - minor
     - None in the own check. Sign-off's electrical check holds every pin to its Liberty limit,
       and the tree aims at about 0.2 ns at the SRAM clock pins.
     - own clock-slew check, SRAM clock pins at most 0.113 ns slow and 0.044 ns fast; sign-off
       electrical passes (run 16)

Review of release 1.3
---------------------

Release 1.3 was reviewed after it landed: the grade's constraints, its flow variant and timing
ECO script, the spare islands, the pin comparison, the runs record, the picture and the README.
Four points were found, none of which changes the architecture.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The Makefile gave the grade's ECO margins as revision B's, but B repairs hold with no margin
       beyond its uncertainty. With A's 0.1 ns the ECO added 520 hold buffers on run 16 where the
       fast corner already held +0.088 ns, and hold cells rose to 2.26% of cell area.
     - minor
     - The margin is derived from the flow's hold correlation with sign-off at the fast corner
       (0.02 ns, specification, 150 MHz speed grade), and the comment says where each margin
       comes from.
     - run 17: 4 cells changed, hold cells 1.88%, sign-off hold +0.112 ns (runs records, 150 MHz
       speed grade)
   * - T2
     - The grade's runs record said that the kit's extra DRC rules were left out, while the README
       and the release record said that they ran once with 0 markers.
     - minor
     - The grade's record states both, and each release record names the GDS they ran on.
     - runs records (150 MHz speed grade, release 1.3.1)
   * - T3
     - Runs 15 and 16 differ by 0.39 ns of routed slack for 32 tie cells, so a later run of the
       same flow can land on the wrong side, which only the ECO stage catches.
     - moderate
     - The ECO stage stays in ``make g150-eco`` and in the release run, and the slack before and
       after it is recorded there.
     - release 1.3.1 record
   * - T4
     - Sentences in the documents said that a person reviewed, estimated or ran something.
     - minor
     - Those sentences are impersonal now, as release 1.3's other wording is.
     - none, a change of the documents

Review of revision E
--------------------

The plan of revision E (specification, Revision E) was reviewed before its RTL, against the
released RTL and revision A's sign-off power table. Four findings, E1 to E4, were fixed in the plan
before the specification's gate list was written.

Once the list stood, with every gate and its enable, it was reviewed again by working
cycle-by-cycle cases through it against revision D's RTL, and the patched RTL of
``build/revision_e`` against the list. The cases covered the ends of paths and back-to-back paths
in the lanes, every state of the peak list and the stream's final step, the register file under
both phases of ``axi_phase`` with every strobe, commits and shadows, the image writer's last beat,
gaps, long, short and dropped frames, the result sender with the count's clear in every position,
resets under closed gates and the shift mode. A simulation ran revisions D and E side by side on
the same stimulus for three seeds of 3,000,000 cycles (147 images, 23 resets, about a million AXI
writes) and compared every output at every edge, with no mismatch. No case made a port differ.
Six points in the plan's text and margins were found, E5 to E10, all minor. Scan shift was checked
by reading the code only.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - ``result_candidate`` loads on the step clock as row 127 issues (edge T), and ``result_score``
       on the sample clock with the path's last sample (edge T+5). A gate opened only at a path's
       start is closed at both edges, so the peak finder takes every result with the previous
       path's score and index.
     - serious
     - Each result register has a gate of its own: ``result_candidate`` under the step gate,
       opened as the last row issues, and ``result_score`` under the sample gate, opened by the
       last sample.
     - the workload and random runs against the model; planted faults
       ``fault_e_candidate_on_load`` (caught by the engine run) and ``fault_e_score_every_sample``
   * - E2
     - Beat k is accepted at edge k, and the bank writes ``write_data`` at edge k+2, so
       ``write_data`` loads at edge k+1. Gated by the accept, it loads only when beat k+1 follows
       at once, so bank 7 address 255 gets beat 2046 in every image and any input gap writes the
       previous beat.
     - serious
     - ``beat_data`` loads on the accept and ``write_data`` on the write select.
     - the random, frames and resets runs with gaps, the workload's last row; planted fault
       ``fault_e_write_data_on_accept`` (caught by the frames, peaks, random and resets runs)
   * - E3
     - The first list of savings left about 0.7 mW of margin on the 50.0 mW goal, and left the
       0.55 mW of shadow registers on ``core_clk`` out.
     - moderate
     - The result gates (about 2.8 mW) and a gate on the shadows opened at image start were
       added, and each item was budgeted with what its registers still draw and its gate's cost.
     - the flow's power report of each change after the tree (runs records, Revision E) and
       sign-off's ``power_mw``
   * - E4
     - D's ``id`` test compares ``ID`` against the literal 0x4C44_0101, so a testbench change of
       ``ID_STEPPING`` alone fails after reset.
     - minor
     - The testbench change of revision E is ``ID_STEPPING`` and the ``id`` test comparing
       against ``ID_VALUE``.
     - the ``id`` run on E (reads 4c440201) and on D (4c440101)
   * - E5
     - The plan gave every port-driven enable 3.4 ns or more, but ``res_ready``'s 3.8 ns budget
       leaves 3.49 ns at a register and 2.6 to 3.1 ns at the result sender's three gates.
     - minor
     - The specification gives each port's figure.
     - sign-off's gating setup on those gates: +1.36 ns or more at the slow corner (run 19)
   * - E6
     - The gating rule, as stated, also takes four groups that stay on the free clock: the
       sequencer's path registers (84 flops), the stream's lane and offset (13), the writer's
       ``beat`` (11) and ``coarse_offset`` (9), about 0.5 mW.
     - minor
     - The specification names them as left out, with their load rates.
     - ``make load-rates``
   * - E7
     - The plan said that each enable of a gate in series is a register's output. They are a few
       cells of logic on registers (``load | (|curve2)``, ``running & last_row``,
       ``pixel_valid & pixel_last``), though none carries the advance or a port.
     - minor
     - Text changed.
     - none, a change of the specification
   * - E8
     - The plan named the family members as the one group with a synchronous clear, but the
       image count has one too, and the commit also needs ``WSTRB[0]``. Both gates are right.
     - minor
     - Text changed.
     - planted faults ``fault_e_family_no_clear`` and ``fault_e_count_no_clear``
   * - E9
     - The gate count said 125 "with the frame-store stages' two", but A's 45 already include them.
     - minor
     - Text changed: 80 beside A's 45, 125 in all.
     - none, a change of the specification
   * - E10
     - The load-rate count took the insertion gate as open on an emit or a scan, while the built
       gate also opens on every stream step and the final step (0.72% of the cycles, not 0.60%).
     - minor
     - ``scripts/load_rates.sv`` counts the enable as built.
     - ``make load-rates``

Review of the compact derivative
--------------------------------

The plan of the compact derivative (specification, Compact derivative) was reviewed twice, each
time independently of its writing. The first reading recomputed the outline budget from the
released floorplan script, placement settings and run records, before the slot was fixed. The plan
first asked for a die of 2,000 x 1,300 um, and rows K1 and K2 moved it to 2,060 x 1,360 um. Once
the specification's section was written, cases were worked through it against the scripts and the
data of the first layout run (run 20): the gaps against their wires and cells, the band's density
by unit, and the pin escape in the south-west gap. That reading found K8 to K13. It ran the
project's own reports on run 20 and on A's database read-only, and started no layout run. The last
column is as of release 1.5 (run 23).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - With a 160 um middle gap, a die of 2,000 x 1,300 um leaves side gaps of 115.4 um, which
       can't hold a frame-store stage beside the outer bank's escape wires. About 93 bits would
       stand 410 um below the inner row and need 324 upright wires against 288 tracks, and a stage
       at the band's end needs 432.
     - serious
     - A die 2,060 um wide, whose side gaps are 145.0 and 145.3 um. The stages stay level with the
       north rows and the bus on Metal5 over the macros.
     - the floorplan script's gap check (124.8 um needed, K9); global route of runs 20 to 23: no
       gcell edge over capacity in the side gaps beside the north rows
   * - K2
     - After row snapping the 1,300 um die's band is 637 um high, so the lane array would run at
       78%, and the peak finder would crowd into the south middle gap, where run 9 found 430 tracks
       of overflow.
     - serious
     - A die 1,360 um high (band 693.92 um), with the band budgeted unit by unit from north to
       south.
     - ``make compact-units`` on run 23: lanes 68.7% within their span, band 56.1% at global
       placement; the blockage keeps every cell out of the south middle gap at the inner row
   * - K3
     - The slot's aspect and utilization differ from the requirements' outline, which the
       floorplan check holds every placement to, without saying whose target applies.
     - serious
     - The slot is the derivative's own outline target, A to E keep the requirements' outline,
       and the floorplan check takes the derivative's slot and utilization as settings of its own.
     - ``make compact-place``: floorplan check passes on run 23; ``make compact-floorplan-probe``:
       fails on a copy with ``res_ready`` on the north edge
   * - K4
     - A middle gap of about 140 um carries about 300 of its 343 upright wires.
     - minor
     - 160 um, as A's script gives.
     - global route of run 23: middle gap beside the north rows clean, beside the south rows 9
       edges (9 tracks) over the adjusted capacity, none short of tracks
   * - K5
     - The 117 AXI and scan pins at 0.96 um and bank 4's 138 escape wires use 89% of a 115 um
       south-west gap's upright tracks.
     - minor
     - At 145 um they use 76%, and each interface's pins stay together close to its registers.
     - global route of runs 20 to 23: at most 1 edge over capacity in the south-west gap
   * - K6
     - A's ring margins on the new die leave a core that misses the site and row grid.
     - minor
     - The core is snapped inward to the grid, 4,207 sites by 347 rows.
     - the floorplan check's slot items on run 23
   * - K7
     - A lane array wider than A's moves the far lanes further from the arbiter, at about 1.9 ns
       per mm against A's +0.808 ns of loop slack.
     - minor
     - None in the plan. The loop is read at every stage.
     - ``make compact-classes`` on run 23: +1.035 ns placed, +0.778 ns at global route, +0.622
       ns routed (flow); sign-off setup +0.494 ns, on the loop
   * - K8
     - The plan keeps the bus on Metal5 over the macros, but nothing placed a bit's two stage
       registers and its repeater at one level. In run 20, 33 bits had their stage 1 register
       beside the outer row and their stage 2 register beside the inner row, 48 bits' routes ran
       100 um or more along the north channel, and the channel had 91 tracks over capacity (A:
       none).
     - serious
     - Each bit stands at one level in both stages and in the middle gap, bits 0 to 95 at the
       inner level (run 21). Buffer-8 drivers and repeaters, with the bus nets kept from the
       repair, stop the repair's buffers that the legalizer moved into the channel (runs 22, 23).
     - global route of run 23: north channel 1 track over capacity, 2 bits with 100 um or more
       along it; the centre band rose from 71 to 195 tracks over the adjusted capacity, none short
       of tracks, and routing ended with no violation
   * - K9
     - The side-gap need of 141.5 um counted only the stage's named cells (19,680 um2) and spread
       them over the 70 um blocked beside the north channel, while the placed stage is about
       25,200 um2. On the plan's own sum the need is 182 um, so the check would pass a stage that
       no longer fits.
     - minor
     - The floorplan script counts every stage cell through the nets and a buffer at each port,
       over the unblocked 359.7 um, with the escape wires crossing the stage: 124.8 um.
     - floorplan log of run 23; A's placement is byte-equal with the new script
   * - K10
     - The plan gave A's lane array as about 1,280 um wide; it is 1,203 um, so a 1,307 um array is
       104 um wider, not 30 um.
     - minor
     - The figure is corrected, and the loop's reach is given from the arbiter to the far lane.
     - ``make compact-units`` and ``make compact-classes`` (K7)
   * - K11
     - The band budget left out 60,700 um2 of tie cells and took 16% of growth after placement,
       where A grew 4.3% from global placement to routing. With the ties and 16% the budget needs
       733 of the band's 694 um.
     - minor
     - The unit report counts tie cells, and the budget is made from run 23's global placement,
       which holds them.
     - ``make compact-units`` on run 23's global placement (634 of 694 um at 65%)
   * - K12
     - The pin table gave only each group's gap, and the frame-store rows had no pitch, so the pin
       check passed an abstract with every image pin 40 um west, and one with frame-store pins
       under the SRAM stripes.
     - minor
     - The table gives each group's first and last pin position, checked to 5 nm. Release 1.6
       adds every frame-store pin's height, and the check holds every pin to 5 nm.
     - ``make compact-pins``; the image pins 40 um west now fail, and ``make compact-pin-probe``
       fails a copy with one frame-store bit moved one track at both edges, which the check of
       release 1.5 passed
   * - K13
     - The plan gave 1.54 as the slot's aspect; the die's is 1.515, and 1.54 is the core's.
     - minor
     - Text changed.
     - none, a change of the specification

Review of revision F
--------------------

The plan of revision F was reviewed twice, each time independently of its writing. The first
reading, before the specification's section was written, read the plan against D's RTL, the
compact derivative's floorplan and placement scripts and run records, the pin script, and the
kit's 512x64 and 256x64 LEF and Liberty. The slot of 2,060 x 1,160 um stands, and rows F1 to F3
changed the plan. Once the section was written, cases were worked through it against the scripts
and the data of the first layout run (run 25) and its sign-off: the outline, the gaps and pins by
hand, the bus levels against the routed DEF, the grid over the taller macros, the read and write
paths, the band by unit and the macros' power. That reading found F9 to F14, all minor, and ran
one timing report, read-only, and no layout run. The last column is as of release 1.6 (run 25).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The floorplan script and check hold every placement to banks 0 to 7 of the 256x64 master in
       two bands with channels, so F's first run stops with "expected eight banks".
     - serious
     - F's memory set (four 512x64, one row of two north in R0 and one of two south in MX, no
       channel) and its slot are F's own targets, and the floorplan script and check take the
       master, bank count and rows as F's settings.
     - ``make f-place``: floorplan check passes on run 25; ``make f-floorplan-probe``: fails on a
       copy with bank 2 turned to R0
   * - F2
     - A middle gap sized from F's upright wires alone (67 wires at 2.5 tracks per um plus two 10
       um halos, 50 um) can't hold the 69 result, clock and reset pins (65.28 um) or the image
       group (63.36 um), whose ends would stand over the macros.
     - serious
     - The gap is sized from the wider pin group and both halos, at least 85.3 um, 90 um. The
       side gaps then have 180 um against the 142 um that a stage needs.
     - floorplan log of run 25 (90.0 um, side gaps 180.0 and 180.3 um, 142.0 um needed);
       ``make f-pins`` (549 pins pass); global route of run 25: no gcell edge over capacity
   * - F3
     - C's and D's sixteen fault patches target ``build/revision_c`` or ``build/revision_d``,
       which F's bench doesn't read, and two ``ID`` faults remove ``STEPPING = 8'h01``, which F
       changes.
     - serious
     - C's and D's faults are made again against ``build/revision_f``, and the ``ID`` faults read
       stepping 2 and stepping 0.
     - F's sign-off, faults 25 of 25 caught (testbench note, Revision F)
   * - F4
     - The plan expected a rise in image time, which the reset settings don't give: a coarse wave
       needs at most two words, in banks b and b + 1 mod 4.
     - minor
     - The plan expects D's image times and asks for the conflict counts of the engine and random
       runs.
     - F's sign-off bench: 377,846 and 376,417 cycles, as D's; ``make bank-conflicts``: engine
       run 617 conflict cycles against D's 30
   * - F5
     - The read-path slack with the lead is about 1.0 ns, not 1.3 ns.
     - minor
     - The figures in the plan.
     - ``make f-classes`` on run 25: +0.203 ns placed without the lead, +0.936 ns routed with it
   * - F6
     - The band between the rows at 22.68 and 941.22 um is 727.2 um high, not 709 um.
     - minor
     - The figures in the plan.
     - ``make f-units`` on run 25's global placement: 49.2% of the band
   * - F7
     - With a 3-bit tag field the following bank becomes 4 at x = 31, 63 and 95.
     - minor
     - The tag's bank field is two bits, and the top's per-bank request halves are among the
       changed parts.
     - F's bench, whose random and engine runs reach those columns; faults
       ``fault_f_lane_wrap_step_lost`` (sign-off bench) and ``fault_f_lane_following_bank_4``
       (``make bench-f``, four-state)
   * - F8
     - The synthesis, scan-shift, bench, reset and equivalence scripts name the 256x64 master, and
       the placement, pin and stage-level hooks use the eight-bank rows.
     - minor
     - Each takes F's master and banks as settings, and every other level keeps its own.
     - ``make checks-f`` on run 25 (scan shift with the 512x64 model); D's and the compact
       derivative's netlists synthesized again are byte-equal, and the compact derivative's
       placement is byte-equal; the release run compares the final DEFs of A to E and the
       compact derivative
   * - F9
     - The section put both bus levels within the north row's height, but an inner bit's stage
       registers and driver may stand down to 821.22 um. In run 25, 96 of the 290 bus halves ran
       more than 50 um of Metal5 along the band's top (64.1 mm), where Metal5 was 33% to 42% used
       against 9% to 13% further down.
     - minor
     - The section gives the figures. Nothing moves: neither run 25 nor the compact derivative's
       run 23 (104 such halves) had a gcell edge over capacity there.
     - global route of run 25: no gcell edge over capacity; the count is the review's reading of
       run 25's routed DEF, and no check repeats it
   * - F10
     - The side-gap need of 142 um left out the 145 bus drivers that placement adds (3,420 um2).
       With them the stage holds 28,132 um2 at global placement, a need of 159.9 um, and 31,591
       um2 once repaired (59.4% of its region).
     - minor
     - The floorplan script counts a driver a bus bit when the bits have levels: 160.2 um against
       180 um (the compact derivative: 140.6 um against 145 um).
     - floorplan log of F (160.2 um needed) and of the compact derivative (140.6 um); F's final
       DEF made again with the new count is byte-equal to run 25's
   * - F11
     - The plan gave the 512x64 macros about 5 mW more than D's 12.9 mW; sign-off gave F's four
       12.66 mW against D's eight at 12.91 mW. Reads are 1.06 a cycle in both, 7.00 mW in D and
       9.71 mW in F, and the rest is the same for each macro.
     - minor
     - The section gives the measured split. F has no power goal.
     - sign-off's workload power of run 25 against D's (runs records, Revision F)
   * - F12
     - The plan drew the lanes about 920 um wide over the band's height. In run 25 they stand
       1,262 x 431 um in the band's upper part, with the peak finder partly beside them.
     - minor
     - The section gives the measured shape. The loop's reach holds: the farthest lane cell is
       976 um from the arbiter.
     - ``make f-units`` on run 25; ``make f-classes``: loop +1.128 ns placed, +0.495 ns routed
   * - F13
     - The write data to the far bank has 5.31 ns at sign-off, not about 3 ns.
     - minor
     - The section gives the measured figure.
     - ``make f-classes`` on run 25: SRAM inputs +5.088 ns after the ECO (flow)
   * - F14
     - The pin rule's track grid, stripe clearance and edge clearance stood only in the scripts.
       Without the clearance 385 tracks are free and bit 4 moves from 952.98 to 948.78 um.
     - minor
     - The section states the three values.
     - ``make f-pins``: 549 pins pass; positions recomputed from the text match the abstract for
       bits 0, 4, 37, 77, 99, 100, 128 and 146
