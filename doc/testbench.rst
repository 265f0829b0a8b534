Bartin-LDE testbench
====================

The testbench (``tb/lde_tb.sv``) drives the block only at its ports and judges only what the
interface note (Bartin-LDE interface) makes visible there. Every result beat is compared with the
reference model (``model/lde_model.sv``), which scores, picks and refines the image that the bench
saw accepted, with the settings committed at its first beat. Hand values, worked out from the
interface note's rules, are checked against the beats that the design sent as well as against the
model, so that a mistake shared by the two still fails.

This note describes revision C's testbench, which is the one in ``tb/`` with the patch of
``eco/revision_c.patch`` applied (Revision C below). Revision D's testbench is revision C's with
its ``ID`` value and one more run (Revision D below), and revision E's is D's with its own ``ID``
value (Revision E below). Revisions A and B and the 150 MHz grade are signed off with the
testbench as it stands in ``tb/``: the ten runs of ``design.json``, without the peaks run and the
header flags. The sign-off runs the twelve runs of revisions D and E (``eco/revision_d.json``,
``eco/revision_e.json``), the eleven of revision C (``eco/revision_c.json``) and the ten of
release 1.0 in Verilator, and ``make bench`` runs the ten of ``design.json`` in the project's
simulator, four-state (Tools, Steps). A run passes when its last line is ``BENCH PASS``.

Checks in every run
-------------------

These checks run at every clk or fs_clk edge, whatever the test:

* every accepted result beat against the model, all 64 bits of it (so the header's peak-overflow
  bits 22 and 23 as well), ``res_last`` against the header's count, and ``res_data`` and
  ``res_last`` held until the beat is accepted
* ``img_ready`` low while an image's results are due, and low while ``ENABLE`` is 0 and no image
  loads
* ``img_ready``, ``res_valid`` and the AXI ready and valid outputs at 0 in reset and for two clk
  cycles after it, and ``scan_out`` at 0 in functional mode
* AXI outputs change only on AXI edges and never with an input between edges, one response per
  request in order, responses held until taken, and a write or read answered within 3 AXI cycles
  when ``BREADY`` and ``RREADY`` are high
* every register read against the bench's copy of the register file, with bits whose source
  changed within 8 clk cycles left out
* a watchdog on every image, of 760,000 cycles with the bench's own stalls taken out, or of the
  specification's limit plus 1,000 cycles in the workload run, and a cycle limit on the whole run
* with frame-store checks on, beats in order and unchanged, none lost or repeated, at least two
  edges of latency, at most four held, and ``fs_in_ready`` registered and high while the east side
  takes every beat

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles
     - what it checks
   * - ``+test=workload``
     - 378,104
     - the workload image (four markings, two dashed, two curved, with noise) straight after reset,
       with no input gaps and ``res_ready`` high, and the frame-store bus at full rate with random
       data and its checks on; ``STATUS`` and ``CYCLES`` during the sweep, ``CYCLES`` against the
       bench's image time after it, and the image time against the specification's limit of
       738,888 cycles; prints the image time as a figure and the beats that crossed the bus
   * - ``+test=random +seed=1``
     - 377,658
     - one random image with random settings (a third of the time any bit pattern under random
       ``WSTRB``), left uncommitted one time in five, after up to three short frames and a quarter
       of the time with extra beats; random input gaps, ``res_ready`` and frame-store traffic;
       register reads during the sweep
   * - ``+test=regs +seed=2``
     - 9,404
     - reset values at all 256 addresses, ``SLVERR`` at the 243 unmapped ones, every RW field with
       all ones, all zeros and random data under random ``WSTRB``, read-only registers and unmapped
       writes, ``AWVALID`` and ``WVALID`` 1 and 3 AXI cycles apart in both orders, ``BREADY`` and
       ``RREADY`` held low, a read and a write on one edge, ``STATUS`` W1C per bit,
       ``CLEAR_IMAGE_COUNT``, ``BUSY``, ``ENABLE``, and ``CLEAR_IMAGE_COUNT`` and W1C against their
       events at 10 and 12 offsets
   * - ``+test=resets +seed=3``
     - 391,696
     - ``rst_n`` during a load, a sweep and a result transfer, ``fs_rst_n`` alone during a sweep, an
       AXI write open at ``rst_n``, both resets together in both AXI phases, inputs offered in the
       first cycle after release, and ``test_mode`` shortening each release by two edges
   * - ``+test=frames``
     - 1,875,762
     - short frames ending on beats 0, 1, 15, 16, 1000 and 2046, a long frame, settings written
       around a first beat without ``COMMIT``, ``COMMIT`` during a sweep and on the edge of a first
       beat, and hand values for the wide marking, the centre marking, column 127, the shoulder of
       a marking, ties in bit 0 of a score and a ``MIN_SEPARATION`` above the old 6-bit field
   * - ``+test=fs +seed=4``
     - 7,214
     - 300 streamed beats at one a cycle with exactly two edges of latency, four beats held with the
       east side stopped, random stalls on both sides, and ``fs_rst_n`` at its minimum length under
       traffic
   * - ``+test=directed``
     - 743,492
     - the model against hand scores, then directed image 1 (a plateau, a dashed marking, a
       one-pixel marking and a curved marking) with hand values, its image time, and a blank image
   * - ``+test=phase``
     - 1,484
     - ``rst_n`` released in each AXI phase with AXI accesses from the first edge,
       ``CLEAR_IMAGE_COUNT``, and ``IMAGE_DONE`` and ``FRAME_ERROR`` events in both core phases
   * - ``+test=start +seed=6``
     - 4,150
     - random values on every input for 50 to 3,000 cycles before the first reset, then short
       frames, random settings and frame-store traffic
   * - ``+test=engine``
     - 755,898
     - refinement members at both ends of the offset range (2^23 and -16,384), ``CURVE_STEP`` 255
       with lanes losing a bank in their last rows, and a marking in word 8 of bank 0 with word 0
       dark
   * - ``+test=peaks``
     - 1,710,030
     - images with exactly 16 and 17 local peaks in each half under vertical slopes, with hand
       counts and hand values of header bits 22 and 23 (Revision C), as a long frame, under
       result backpressure, before a short frame and after ``rst_n`` in a sweep

After its short frames the frames run holds ``res_ready`` low behind two frames of one beat and
reads ``IMAGE_COUNT`` while each header waits, when it must already give the next header's number,
and again once the header is taken. A ``CLEAR_IMAGE_COUNT`` written while the second header waits
must leave that header its number, and ``IMAGE_COUNT`` then reads 0 until the next header, which
carries 0.

Pinned figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - checked by
   * - image time of directed image 1, straight after reset, no gaps, ``res_ready`` high
     - 376,417 cycles
     - ``+test=directed``, by the bench and in ``CYCLES``
   * - image time of the workload image
     - 377,846 cycles
     - ``+test=workload`` prints it as ``FIGURE image_cycles``; sign-off takes it as the goal figure

The interface note only bounds the image time, so the directed figure is pinned to show any change
of arbitration or pipeline timing. It also depends on the number of cycles between the reset and
the first beat, which sets the phase of the rotating lane priority. The project's simulator gives
the same 376,417 cycles, and 377,720 for the workload image.

Clocks and run time
-------------------

The bench runs ``clk`` at the period that ``+period_ns`` gives, 7.518 ns by default and in the
design files of revisions A to D, and 6.666 ns in the grade's. Every delay of ``clk`` is a
constant. The clock process waits each half period in a task that gives 3,333 ps and 3,759 ps a
delay of their own, and steps any other half period in constant delays of 1 ns, 0.1 ns, 0.01 ns
and 1 ps. A period with an odd number of picoseconds has its extra picosecond in the high phase.
The bench takes periods from 2 to 40 ns. Outside that range no clock starts, and the run fails at
its first cycle (``ERROR 1000 cycle 0: clk period of 1.500 ns asked for, the bench runs from 2.0 to
40.0 ns``). ``fs_clk`` keeps its own 10 ns at every ``+period_ns``, because it is asynchronous to
``clk`` and its checks count its own edges. The frames, directed, engine and peaks runs stop ``fs_clk``
once both resets have been applied, because they neither drive nor check the frame-store bus.
The runs with frame-store traffic (random, resets, fs and start) keep it running, and so does the
workload run, whose activity gives the power figure and which streams the bus at full rate
(284,066 beats in and 284,064 out), so that the power includes both stages and the bus wires.

Up to release 1.3 the bench ran ``clk`` at a constant 7.518 ns and failed a run asked for any
other period, so the grade's workload could not run at 6.666 ns for its power. The clock process
is the only change since then, with the period check at the start of a run. A delay computed at
run time would have cost every run: once one delay is not a constant, Verilator allows for a zero
delay and evaluates much of the design in its active region. The workload run, built as sign-off
builds it (Verilator 5.046, one thread, ``-O1``), on the same machine and core:

.. list-table::
   :header-rows: 1

   * - ``clk`` process
     - ``+period_ns``
     - instructions (billion, callgrind)
     - wall time (s, median of 5)
   * - constant 7.518 ns (release 1.3)
     - 7.518
     - 13.07
     - 1.72
   * - half period in a ``real`` variable (not taken)
     - 7.518
     - 15.92
     - 2.26 (own series)
   * - table and steps (release 1.3.1)
     - 7.518
     - 13.08
     - 1.68
   * - table and steps (release 1.3.1)
     - 6.666
     - 12.72
     - 1.66
   * - table and steps (release 1.3.1), 8 steps a half period
     - 7.0
     - 36.78
     - 4.53 (one run)

The wall times of the two benches at 7.518 ns were taken in turn on one idle core. The ``real``
variable was timed in a series of its own, against 1.53 s for release 1.3's bench. A period off
the table costs each extra time step about as much as a ``clk`` edge, so a new grade's half period
should get a delay of its own. Every run of ``design.json`` prints the same lines at 7.518 ns with
both benches, apart from the wall time and the source line of ``$finish``, and every run passes at
6.666 ns.

The bench's runs took 30.5 s in the sign-off on a quiet machine, and 42 s under the load of the
last whole sign-off, against the 40 s that the sign-off asks for, since gate simulation and the
mutants repeat every run many times. The workload run was profiled with callgrind and perf. The
reference model took 2% of it and printing nothing measurable, and the bench's own processes were
small. The time went into the design's logic, which Verilator evaluated more often than it had to:

* The core clock's half period was computed from ``+period_ns``. Verilator takes such a delay for
  one that may be zero, adds an inactive region, and then evaluates much of the design in its
  active region as well. A constant half period cut the workload run from 16.1 to 13.4 billion
  instructions.
* Inputs written by processes with timing controls (the AXI master, the tests and the inputs at
  time 0) also pulled the logic behind them into the active region. Static processes now pass
  those values on, which gave 13.1 billion. The commit check reads the master's own valids, so it
  no longer depends on the order of two processes at one edge.
* Every ``fs_clk`` edge cost about half as much as a ``clk`` edge with the bus idle (9.9 billion
  instructions for the workload run without it). This is why the three engine runs stop it.

Waiting with ``wait`` or ``@(negedge clk iff ...)`` instead of a loop around ``@(negedge clk)``
was tried and was slower in Verilator (13.5 and 22.0 billion), so the waits stay as they were.

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - ``+test=frames``
     - 11.2
     - 5.8
   * - ``+test=engine``
     - 4.6
     - 2.3
   * - ``+test=directed``
     - 4.4
     - 2.2
   * - ``+test=resets +seed=3``
     - 2.4
     - 1.6
   * - ``+test=random +seed=1``
     - 2.4
     - 1.5
   * - ``+test=workload``
     - 2.3
     - 1.5
   * - other four runs
     - 0.2
     - 0.1
   * - all runs, sign-off's figure ``rtl_simulation_s``
     - 27.4
     - 15.1

Both columns were measured one after the other on the same machine with the sign-off's bench
step. In a run of the sign-off's function checks, with coverage building beside the bench, the
figure was 23.5 s. Every run prints the same lines and cycle counts as before, except for the
number of ``fs_clk`` cycles in the three runs that stop it.

Mutants
-------

The bench catches 26 of the 30 mutants of the sign-off's draw and 20 of the 20 in control logic
(the bars are 26 and 14). Each of the four survivors changes a value that no port or register of
the interface note can show, for the reasons below.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - in short
   * - 9
     - ``rtl/lde_bank.sv:28``, bank 7's ``memory_enable`` loses its reset
     - reads of word 0 during a reset, which no sample uses
   * - 14
     - ``rtl/lde_gather_lane.sv:114``, lane 1's inside test ignores position bit 27
     - no position reaches 2^27
   * - 17
     - ``rtl/lde_peak_finder.sv:477``, a pick slot is written at the end of every pick turn
     - the extra write goes to the slot at the peak count, which nothing reads
   * - 25
     - ``rtl/lde_gather_lane.sv:169``, lane 7's sample clock gate is always open
     - idle registers take values that no valid sample uses

Bank enable (9)
~~~~~~~~~~~~~~~

A core reset that arrives while bank 7 is read or written leaves the macro enabled, with write and
address cleared, so the macro reads word 0 at every clk edge of the reset. At the first edge after
the release the read flag takes that enable once, and bank 7's capture and source registers load
word 0 in the next two cycles. A read changes no memory word. A lane takes bank data only for a
sample whose tag is valid, and the reset clears every lane and tag, so the first sample after the
reset that uses bank 7 finds the register already replaced by its own read. The rule that this
breaks, no macro access in reset, is stated in the specification (Bartin-LDE specification, Data
flow). It shows only at the macro's pins, which the bench may not reach.

Position range (14)
~~~~~~~~~~~~~~~~~~~

Lane 1 then takes a pixel for inside the image when bits 28 and 26 to 23 of its position are 0,
whatever bit 27 holds. The two tests differ only for positions from 2^27 to 2^27 + 2^23 - 1. The
largest position that any register value gives is 127,446,712, held after the last row of a path
with every setting at its end, against 2^27 = 134,217,728 (Bartin-LDE specification, Data flow).
No input sequence reaches the difference. The check covered the extremes of every field
(``kp`` 511, ``mp`` 63 and the member steps at both ends).

Pick slots (17)
~~~~~~~~~~~~~~~

The mutant writes the last found peak into the slot at the peak count at the end of the turn that
finds no eligible peak. The count does not change, and every reader of the slots (eligibility, the
refinement families and the result sender) reads only the slots below the count. The next image
clears the count, and each slot is written again before the count passes it. The rule, no write at
or above the count, is stated in the specification (Bartin-LDE specification, Candidate order and
peaks).

Sample gate (25)
~~~~~~~~~~~~~~~~

Lane 7's tag, pixel and weight registers then take new values in idle cycles as well. Their valid
bits shift with them, the sum and the result take a value only with a valid pixel, and the restart
flag runs on the free clock. Only the lane's power differs. The rule, a lane's gates closed while
it has nothing to do, is stated in the specification (Bartin-LDE specification, Clock tree).

Coverage misses
---------------

Coverage is 99.7% of lines and 98.8% of branches. The four branch arms that no run reaches have no
input that reaches them:

* ``rtl/lde_peak_finder.sv:435`` and ``rtl/lde_sweep_sequencer.sv:261``, the default items of the
  state machines, which no state code reaches.
* ``rtl/lde_sweep_sequencer.sv:204``, the arm for a pick that found no peak. The run with the
  highest offset winner of an image is always a local peak, and the first pick always takes it.
* ``rtl/lde_peak_finder.sv:468``, the arm that places a new peak in the last entry of a scan when it
  is the only free entry. That needs 31 kept peaks with the free entry at the end of the turn,
  which no image of the bench gives.

Revision C
----------

Revision C sets header bit 22 when the left half (``kp`` 0 to 255) had more than 16 local peaks in
the image's coarse sweep, and bit 23 for the right half. The model counts the local peaks of each
half as it finds them, before it keeps the best 16, and sets the bits from the counts. Both are 0
for a short frame, and a long frame takes them from its first 2048 beats like its boundaries.
Because every result beat is compared with the model as a whole, every run that compares headers
judges the two bits. The images of the older runs already give every value:

.. list-table::
   :header-rows: 1

   * - run
     - image (local peaks left and right)
     - bits 23:22
   * - ``+test=workload``, ``+test=resets``
     - workload image (37, 34)
     - 11
   * - ``+test=random +seed=1``
     - random image 0
     - 11
   * - ``+test=directed``
     - directed image 1 (16, 26), blank image (0, 1)
     - 10, 00
   * - ``+test=frames``
     - wide marking (23, 45), columns (31, 25), shoulder (28, 0), wide marking under the new set
       (12, 1), bit 0 peaks (32, 31)
     - 11, 11, 01, 00, 11
   * - ``+test=engine``
     - edge members (50, 46), curved members (29, 25)
     - 11, 11

Under the reset slopes the slanted paths through a marking give the offsets beside it scores of
their own, and those form local peaks too, so these counts come from the model alone.

Peak count images
~~~~~~~~~~~~~~~~~

The peaks run sets ``SLOPE_START`` and ``SLOPE_STEP`` to 0, so all 64 slopes are vertical and
``S(k)`` is the score of the vertical path. For an image of full-height columns that is
2048 p(x) at k = 4x, and between two columns it runs linearly with the weight 4 (k mod 4). A run
of equal ``S`` is then a run of equal columns, and a local peak is a run of equal columns with
darker columns, or the image end, on both sides. A single column x is a peak at ``kp`` 4x, and the
count of each half can be read off the columns.

.. list-table::
   :header-rows: 1

   * - image
     - left half
     - right half
     - bits 23:22
   * - 17 and 16, as a long frame of 2053 beats
     - columns 0, 3 .. 48 at 230 falling by 5, column 0 a peak by the image end and the 17th the
       weakest
     - columns 66, 70 .. 126
     - 01
   * - 16 and 17, header held
     - columns 1, 5 .. 61
     - columns 65, 68 .. 110 and the strongest, column 113, as the 17th
     - 10
   * - 17 and 17
     - columns 2, 5 .. 47 and a plateau over 52..55 (``kp`` 214), all at 180
     - columns 64, 67 .. 112, the first (``kp`` 256) and the 17th at 90 and the others above, so
       the 17th ties with the weakest
     - 11
   * - 16 and 16
     - columns 0, 2 .. 24, column 26 with a falling shoulder at 27, a plateau over 29..31
       (``kp`` 120), a rising shoulder over 33..34, and a plateau over 35..37 (``kp`` 144) as
       the 16th
     - the run over columns 40..80 (k 160 to 320), columns 82, 84 .. 108 and a plateau over
       111..114 (``kp`` 450) as the 16th
     - 00

The run over k 160 to 320 has its middle at 240, in the left half, but its ``kp`` is 320 - 63 =
257, so it counts on the right. A design that took the middle would count 17 on the left. The
17-peak halves cover a 17th peak that is dropped (weakest, or tied and at the higher ``kp``) and
one that replaces the weakest, since the flag must rise either way.

The run takes the images in the order of the table. The header of the second is held for 3,000
cycles with ``res_ready`` low and then taken under a random ``res_ready``. A short frame follows
the third and must send 00. The third is then sent again, and ``rst_n`` falls 200,000 cycles into
its sweep, after its 17th left peak (``kp`` 214, group 17 of 43, about 157,000 cycles), before
the fourth. Each image's counts are checked against the model's, and bits 23:22 against the
design's header and the model, so that neither a model error nor a shared one passes. A model
without the image-end rule fails the first image's counts (16 left), and a model that takes the
middle of the long run fails the last (17 left, no peak at 257). A reset 400,000 cycles into the
sweep fails the check that the sweep was still running.

Verilator 5.046 carried a value that the model wrote to its flags before ``find_local_peaks()``
across that call, as if the call left it unchanged. The model therefore clears the flags only for
a short frame.

Clock period
~~~~~~~~~~~~

Up to release 1.3 revision C's patch carried a clock process of its own that followed
``+period_ns``, with a delay for 3,759 ps and one constant delay for each other digit of the half
period. The bench in ``tb/`` now follows ``+period_ns`` itself (Clocks and run time), so the patch
no longer touches the clock or the period check, and revision C's runs at 7.518 ns take the same
3,759 ps delay as before.

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's draw on revision C has no mutant in the new logic (the flags in the peak finder and
the header bits in the result sender), and the bench still catches 26 of its 30 and 20 of the 20 in
control logic, with the same four survivors as above. Mutants of the new logic were therefore
written as patches of the copy of the RTL that make builds in ``build/revision_c``
(``tests/cases/fault_c_*.patch``), each listed as a fault in revision C's sign-off configuration, so
that every whole sign-off plants it and needs the bench to fail. The first failing run is the one
that the sign-off reported on the RTL of the release:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - first failing run
   * - ``overflow_at_16``
     - flag at the 16th local peak of a half
     - directed
   * - ``halves_swapped``
     - each half raises the other half's flag
     - frames
   * - ``not_cleared``
     - flags not cleared between images
     - frames
   * - ``bits_24_23``
     - flags placed at bits 24:23
     - workload
   * - ``bits_swapped_with_long``
     - flags at bits 22:21, long-frame flag at 23
     - workload
   * - ``every_peak``
     - flag raised by every local peak
     - frames
   * - ``kept_only``
     - flag raised only by a kept 17th peak
     - random
   * - ``dropped_only``
     - flag raised only by a dropped 17th peak
     - frames

The peaks run also fails on each of the eight, on its own hand values as well as on the model
comparison, which was seen when the same changes were run outside sign-off on an earlier form of the RTL,
whose set condition still carried a redundant end-of-turn term.

One more mutant survives: flags that ``rst_n`` does not clear. It changes nothing at the ports.
The sequencer raises the finder's ``clear`` at the start of every image, a short frame included,
and the result sender takes the flags only at the end of that image's sweep, so a flag left from
before a reset never reaches a header.

Run time
~~~~~~~~

The sign-off's bench step (``--only design,bench -j 4``) with the machine at a load of about 5 of
its 15 cores:

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles
     - seconds
   * - ``+test=frames``
     - 1,875,496
     - 6.0
   * - ``+test=peaks``
     - 1,710,030
     - 5.2
   * - ``+test=directed``
     - 743,492
     - 2.8
   * - ``+test=workload``
     - 378,102
     - 2.5
   * - ``+test=engine``
     - 755,898
     - 2.4
   * - ``+test=resets +seed=3``
     - 391,696
     - 1.7
   * - ``+test=random +seed=1``
     - 377,658
     - 1.6
   * - other four runs
     - 22,252
     - 0.1
   * - all runs, ``rtl_simulation_s``
     - 6,254,624
     - 22.4

In the run of the bench, coverage and mutants together the figure was 20.3 s. The older runs keep
their cycle counts, and the project's simulator passes the peaks run in 1,710,031 cycles.

Revision D
----------

Revision D reads 0x4C44_0101 from ``ID``, where A, B and C read 0x4C44_0001 (interface note,
Register file). The bench's register copy builds ``ID`` from the block code, ``STEPPING`` and the
map version, so every run that reads ``ID`` expects revision D's value, and every other register
and response is judged as in revision C. The reference model has no register file and is
unchanged. Revision C's bench fails all eleven runs on revision D's RTL, each at its first read
of ``ID``.

The id run
~~~~~~~~~~

``+test=id`` reads ``ID`` at these points, each read judged against the register copy and against
the hand value 32'h4C44_0101 written in the test:

* after reset
* after every write to ``ID`` of its complement, all ones and all zeros under each of the 16
  ``WSTRB`` patterns, each write answering ``OKAY``, and then every other register
* in the sweep of an image, and after writes of the complement under the 16 patterns in that sweep
* after the image's results were all accepted

The run also reads ``CONTROL``, ``STATUS`` and ``SLOPE_STEP`` with ``RREADY`` held low for 3 AXI
cycles and ``ARADDR`` parked at 0 while ``ARVALID`` is low. The metal fix sets bit 8 of the
read-data register on a read of ``ID`` (Bartin-LDE specification, Revision D), so an ID read made
from the decode without the read fire changes the held beat. The other runs drive a random
``ARADDR`` between requests, and only the regs run holds a read (once), so they would see that
fault by chance alone. Like the frames, directed, engine and peaks runs, the id run stops
``fs_clk`` after the resets.

The bench step of the sign-off (``signoff run signoff/bartin_lde_d.toml --only lock,design,bench
-j 4``) with the machine at a load of about 2 to 5 of its 15 cores, and the older benches run
unchanged in the same way:

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - clk cycles
     - ``rtl_simulation_s``
   * - revision D, ``+test=id`` alone
     - 1
     - 378,598
     - 1.1
   * - revision D
     - 12
     - 6,633,222
     - 21.5
   * - revision C (``signoff/bartin_lde_c.toml --only bench -j 4``)
     - 11
     - 6,254,624
     - 23.8
   * - release 1.0 (``signoff/bartin_lde.toml --only bench -j 4``)
     - 10
     - 4,544,594
     - 18.5

All three passed. Each older run keeps its cycle count in every bench. The project's simulator
passes the id run in 378,599 cycles, and the regs and phase runs of revision D.

Faults of the new logic
~~~~~~~~~~~~~~~~~~~~~~~

The faults are patches of the copy in ``build/revision_d`` (``tests/cases/fault_d_*.patch``),
listed in revision D's sign-off configuration as revision C's are. They change the stepping code
and the read-data bit that carries it, in the ways that the metal fix can go wrong. Every fault
was caught by ``signoff run signoff/bartin_lde_d.toml --only lock,design,bench,faults -j 4``
(faults 8 of 8, 112 s). The table gives the runs that failed in each fault's copy:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - failing runs
   * - ``stepping_02``
     - ``STEPPING`` 0x02, the next stepping's code
     - all twelve
   * - ``old_code``
     - ``STEPPING`` 0, so ``ID`` reads 0x4C44_0001
     - all twelve
   * - ``bit_8_low``
     - read-data bit 8 stuck at 0 at every address
     - all twelve
   * - ``bit_8_every_read``
     - bit 8 set by every read, the ID read without its decode
     - all twelve
   * - ``decode_only``
     - bit 8 set at every AXI edge with ``ARADDR`` at 0, the ID read without the read fire
     - id
   * - ``bit_8_held``
     - bit 8 held once a read of ``ID`` set it, the OR taken from the register's output
     - all twelve
   * - ``writable_byte_1``
     - ``STEPPING`` takes the write data under ``WSTRB`` 4'b0010 alone
     - id
   * - ``write_slverr``
     - a write to ``ID`` answers ``SLVERR`` (revision C's logic)
     - regs, id

Seven of the faults stop the id run at the bench's limit of 20 errors before its sweep. Its
reads in and after the sweep were therefore seen to fail on two more mutants, run in the same way
and not listed: ``ID`` reading the old code while ``BUSY`` is high, which the phase run also
catches, and reading it once a header was sent, which every run catches and the id run first at
its read after the sweep.

The bench judges revision D's RTL, in which the fix is a constant. The two spare gates of the
metal fix exist only in the netlist, where the gate simulation and the equivalence checks of
revision D's whole sign-off judge them, and both passed on run 14. None of the faults is planted
in the netlist. A read and a write of ``ID`` taken on one AXI edge is not part of the id run.

Revision E
----------

Revision E reads 0x4C44_0201 from ``ID`` and is otherwise revision D at every port (interface
note). Its testbench is D's with two changes in the patch ``eco/revision_e.patch``: ``ID_STEPPING``
is 0x02, and the id run compares ``ID`` against ``ID_VALUE`` instead of D's literal 0x4C44_0101,
with the value in its messages. The reference model is unchanged. The id run then reads
``4c440201`` after reset, after the writes under every strobe pattern, in a sweep and after it.

E's design file (``eco/revision_e.json``) runs the twelve runs of D's, with the random run at seed
121 in place of seed 1. Seed 121 draws an image and settings in which a family's best member has
``curve2`` of 8, the one value that mutant 2 of the sign-off's draw turns off (Mutants below). The
design file allows twelve runs, so seed 1 gave way. All twelve pass in Verilator (run 30, bench
``16 of 16 items``, 36 s of simulation) and in the project's simulator, four-state, with the
workload at 377,846 cycles as in D. Coverage is 99.75% of lines and 98.81% of branches.

Faults of the new logic
~~~~~~~~~~~~~~~~~~~~~~~

The faults are patches of the copy in ``build/revision_e`` (``tests/cases/fault_e_*.patch``). Each
one is a gate enable that misses a load that the function needs, or opens on the wrong edge, with
at least one in every changed unit. Twelve are listed in E's sign-off configuration, and all
twelve were caught in run 30 (``faults 12 of 12``). The table gives the runs that failed in each
fault's copy in the project's simulator (seed 1 of the random run):

.. list-table::
   :header-rows: 1

   * - fault
     - unit
     - change
     - failing runs
   * - ``candidate_on_load``
     - lane
     - ``result_candidate``'s gate opens on the path's load, not its last row (design review, E1)
     - engine
   * - ``candidate_every_row``
     - lane
     - ``result_candidate``'s gate opens on every row
     - directed, engine, frames, id, peaks, random, resets, workload
   * - ``score_every_sample``
     - lane
     - ``result_score``'s gate opens on every sample, not only the last
     - directed, engine, frames, id, peaks, random, resets, workload
   * - ``velocity_load_only``
     - lane
     - the velocity gate loses its ``curve2`` term
     - engine, id, random, resets, workload
   * - ``write_data_on_accept``
     - writer
     - ``write_data``'s gate opens on the accept, not the write select (design review, E2)
     - frames, peaks, random, resets
   * - ``winner_any_lane``
     - peak finder
     - a winner entry's gate ignores ``staged_lane``
     - directed, engine, frames, id, peaks, random, resets, workload
   * - ``family_no_clear``
     - peak finder
     - the family gate loses ``clear``
     - directed, engine, frames, id, peaks, random, resets, workload
   * - ``scratch_no_final_step``
     - peak finder
     - the insertion gate loses the stream's final step
     - directed, engine
   * - ``setting_wrong_address``
     - register file
     - ``CURVE_STEP``'s gate opens on a write to 0x2C
     - engine, random, regs, resets, start
   * - ``shadow_late``
     - register file
     - the shadow gate opens a cycle after ``image_start``
     - frames
   * - ``count_no_clear``
     - sender
     - the image count's gate loses the count's clear
     - frames, phase, regs
   * - ``time_late``
     - sender
     - the image time's gate opens a cycle after ``image_done``
     - all twelve

Two more faults of the set are missed by every run, and they stay in ``tests/cases`` as misses,
out of the sign-off configuration, whose planted faults must all be caught:

* ``commit_any_command``, the commit gate opening on every ``COMMAND`` write: with it, a
  ``CLEAR_IMAGE_COUNT`` write also commits pending settings. The regs and phase runs write
  ``COMMAND`` that way while settings are pending, but then run only short frames, which never
  sweep, so the settings never reach a result.
* ``time_every_accept``, the image time's gate opening on every result accept: ``CYCLES`` then
  holds the elapsed count from the header's accept until the last boundary's, and ends right. No
  run reads ``CYCLES`` in that window.

Both show at a port, and a test that reads ``CYCLES`` between the beats of an image, or sweeps an
image after such a command write, would catch them. Revision E may change the bench only in its
expected ``ID``, so the tests are not written.

Mutants
~~~~~~~

The sign-off's draw over E's RTL holds 30 mutants, of which the twelve runs catch 25, against the
bar of 26, and all 20 of the control-logic draw (run 30). The five survivors change no port:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - in short
   * - 5
     - ``lde_peak_finder.sv:546``, ``take`` stuck at 1 in the pick slots' write condition
     - the end of a turn that finds no peak writes the slot at the peak count, which nothing reads
       (A's survivor 17)
   * - 10
     - ``lde_bank.sv:28``, bank 7's ``memory_enable`` loses its reset
     - as A's survivor 9
   * - 15
     - ``lde_gather_lane.sv:147``, lane 1's inside test ignores position bit 27
     - as A's survivor 14: no position reaches 2^27
   * - 20
     - ``lde_peak_finder.sv:546``, bit 3 of pick slot 1's slope (``peak_slope_index[9]``) inverted
       on its hold path
     - the bit flips at every edge of the pick clock that does not write slot 1. The pick clock
       runs only in the pick state, in turns of 32 edges, and slot 1 is written at the end of the
       second turn, so from then on it flips an even number of times before the picks end and is
       read
   * - 26
     - ``lde_gather_lane.sv:216``, lane 7's sample clock gate is always open
     - as A's survivor 25

Mutant 2, bit 3 of ``curve2`` inverted in the velocity gate's enable, keeps the gate closed on a
path whose ``curve2`` is 8. Only a family whose best member has that curvature shows it, and of the
random run's seeds 1 to 400 only seed 121 gives one, which the design file now runs. The
sign-off's own proof left 5, 10, 15 and 20 undecided at its bound of eight frames and read 26 as
not equivalent, so the five count as survivors, one more than the bar allows, and the item stands
open in ``signoff/pending``.

A one-off proof outside the repository, on the gather lane alone with a model of the kit's gate
cell (SBY, ``multiclock on``), found mutant 26 equivalent at the lane's ports by k-induction at
depth 6 and by abc pdr, with invariants of its own that were proved along with the outputs. The
same set-up found mutant 15 different at the lane's ports in five steps, because a refinement load
can write any position into a lane that stands alone. In the block the sequencer's loads keep every
position under 2^27, as for A's survivor 14. That proof is not part of the build and was not run
again.

Compact derivative
------------------

The compact derivative runs revision D's design file, RTL, model and testbench unchanged, so its
sign-off runs D's twelve bench runs, coverage and mutant draw on D's RTL. Its configuration
plants the faults of both revisions, which the configurations of C and D plant one revision each:

* D's eight faults, as patches on ``build/revision_d``;
* C's eight faults, as patches on ``build/revision_c``, with a build step that copies the patched
  peak finder and result sender into ``build/revision_d``, whose files they are unchanged.

In run 23's sign-off the bench caught all 16 faults, and the mutants stood at 26 of 30, with
survivors 9, 14, 17 and 25, as D's.

Revision F
----------

Revision F is revision D's function on four 512x64 banks and reads 0x4C44_0301 from ``ID``. Its
testbench is D's with the expected stepping set to 0x03 and the id run's hand value 4C44_0301, made
by the tb hunks of ``eco/revision_f.patch``. The reference model is unchanged, and F's design file
(``eco/revision_f.json``) runs D's twelve runs. No test was added, so every check of D's bench is
kept as it is.

Runs and image times
~~~~~~~~~~~~~~~~~~~~

All twelve runs pass (``signoff run signoff/bartin_lde_f.toml --only
lock,design,bench,coverage,mutants -j 6 --out build/signoff/f_mutants``, bench 16 of 16 items,
``rtl_simulation_s`` 18.0). Every run keeps D's cycle count except the engine run, whose image with
``CURVE_STEP`` 255 waits on bank conflicts that only four banks have:

.. list-table::
   :header-rows: 1

   * - figure
     - revision D
     - revision F
   * - workload image time (``FIGURE image_cycles``)
     - 377,846
     - 377,846
   * - directed image 1, pinned
     - 376,417
     - 376,417
   * - ``+test=engine``, clk cycles of the run
     - 755,898
     - 756,334
   * - ``+test=random +seed=1``, image time
     - 374,124
     - 374,124

The four-state runs of ``make bench-f`` (build/bench_runs_f) pass as well, in 2 minutes 9 seconds.

Bank conflicts
~~~~~~~~~~~~~~

A conflict cycle is a clk cycle in which at least one lane with a bank request is not advanced by
the arbiter. Lane stalls count each held lane in each such cycle. No request is lost in either
revision: a held lane offers the same banks until it is granted, which the monitor checks in every
run (0 lost requests). ``make bank-conflicts`` binds the monitor (``scripts/bank_conflicts.sv``)
into the bench in the project's simulator and writes ``build/bank_conflicts/d.txt`` and ``f.txt``.
That simulator draws other random images than sign-off's build, and gives 377,720 cycles for the
workload image. The coarse sweep had no conflict in any run. The refinement counts:

.. list-table::
   :header-rows: 1

   * - run and image
     - image time D
     - image time F
     - conflict cycles (lane stalls) D
     - conflict cycles (lane stalls) F
   * - ``+test=workload``
     - 377,720
     - 377,720
     - 0
     - 0
   * - ``+test=engine``, first image (edge members)
     - 378,650
     - 378,650
     - 0
     - 0
   * - ``+test=engine``, second image (``CURVE_STEP`` 255)
     - 376,985
     - 377,421
     - 30 (135)
     - 617 (3,291)
   * - ``+test=random +seed=1``
     - 368,487
     - 368,487
     - 0
     - 0
   * - ``+test=random +seed=2``
     - 379,238
     - 379,560
     - 0
     - 444 (2,015)
   * - ``+test=random +seed=3``
     - 376,794
     - 377,153
     - 0
     - 479 (2,552)
   * - ``+test=random +seed=6``
     - 371,836
     - 372,151
     - 0
     - 400 (2,726)

Seeds 4, 5, 7 and 8 gave no conflict in either revision and equal image times. F's engine image is
436 cycles longer than D's, as is the sign-off's engine run.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Coverage is 99.74% of lines and 98.83% of branches, with the same two lines and four branch arms
missed as in revision A (Coverage misses above). The bench catches 26 of the 30 mutants of F's
draw and 20 of the 20 in control logic (run ``build/signoff/f_mutants``). The four survivors
change no port, but no proof of that runs in the build, so they count as survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - in short
   * - 11
     - ``lde_bank.sv:58``, bank 2's ``read_issued`` set by writes as well as reads
     - the capture and source registers also load after each write of an image. Writes stop before
       the sweep starts, so every sample's own read replaces that value before its tag reaches the
       crossbar
   * - 14
     - ``lde_gather_lane.sv:114``, lane 1's inside test ignores position bit 27
     - as A's survivor 14: no position reaches 2^27
   * - 17
     - ``lde_peak_finder.sv:477``, ``take`` stuck at 1 in the pick slots' write condition
     - as A's survivor 17
   * - 24
     - ``lde_gather_lane.sv:171``, lane 7's sample gate enable held high by ``tag_valid[0]``
       stuck at 1
     - as A's survivor 25: the gate is always open, and only the lane's power differs

Faults
~~~~~~

The faults are patches of the copy in ``build/revision_f`` (``tests/cases/fault_f_*.patch``), all
25 listed in F's sign-off configuration and all caught (``signoff run signoff/bartin_lde_f.toml
--only faults -j 6 --out build/signoff/f_faults``, faults 25 of 25). C's eight and D's eight are
made again on ``build/revision_f`` under the names ``fault_f_c_*`` and ``fault_f_d_*``. The two
``ID`` faults now read 0x4C44_0201 (``stepping_02``) and 0x4C44_0001 (``old_code``) against F's
0x4C44_0301. F adds nine of its own, at least one in every unit that the patch changed:

.. list-table::
   :header-rows: 1

   * - fault
     - unit
     - change
     - failing runs
   * - ``writer_word_9_bank_0``
     - image writer
     - word 9 of every row is written to bank 0, over word 8
     - engine, frames, peaks, workload
   * - ``sram_address_bit_8``
     - 512x64 wrapper
     - macro address bit 8 tied low, so rows 64 to 127 fall on rows 0 to 63
     - directed, engine, frames, random, resets, workload
   * - ``arbiter_quarter_unchecked``
     - arbiter
     - a lane hits a granted bank on its row alone, so two lanes are granted one bank at different
       quarters
     - engine
   * - ``arbiter_broadcast_misses_lane_11``
     - arbiter
     - bank 2's word reaches lane 11 only when lane 11 won the bank
     - directed (pinned image time)
   * - ``arbiter_advance_one_word``
     - arbiter
     - a lane advances when either of its two words is granted
     - engine
   * - ``lane_wrap_step_lost``
     - gather lane
     - the second word keeps the first word's quarter when the bank wraps from 3 to 0
     - directed, engine, frames, peaks, random
   * - ``lane_following_bank_4``
     - gather lane
     - the crossbar's following bank is three bits wide and becomes 4 after bank 3
     - none in sign-off's build. Four-state (``make bench-f``): directed, engine, frames, id,
       random, resets, workload
   * - ``top_quarters_mirrored``
     - top
     - each lane's quarters are wired to the arbiter port of the mirror lane
     - directed, engine, frames, id, peaks, random
   * - ``pkg_quarter_one_bit``
     - package
     - the quarter field is one bit wide, as D's half
     - directed, engine, frames, id, peaks, random, resets, workload

Sign-off's two-state build truncates an index to the width of the array it selects, so bank 4 reads
bank 0, which is the right bank, and no run of that build can show ``lane_following_bank_4``. The
project's simulator reads X there and fails seven of the twelve runs, so the configuration plants
this fault with ``make bench-f`` as its test, which passes on the clean copy. The two arbiter faults that lose or mix words
are caught by the engine run alone, the only sign-off run whose image has conflicts in F.

D's faults fail the same runs as on revision D. ``stepping_02``, ``old_code``, ``bit_8_low``,
``bit_8_every_read`` and ``bit_8_held`` fail all twelve, ``decode_only`` and ``writable_byte_1``
the id run alone, and ``write_slverr`` the regs and id runs. C's faults fail two runs
(``overflow_at_16``, directed and peaks) to eight (``bits_24_23`` and ``bits_swapped_with_long``),
and the peaks run fails on every one of them.

Not run
~~~~~~~

Gate simulation, the netlist checks and a whole sign-off of F were not part of this work. No fault
is planted in a netlist. The monitor was not run in sign-off's build, so its random images are the
project's simulator's and not the sign-off's seed 1 image.
