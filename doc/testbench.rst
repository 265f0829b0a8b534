Bartin-LDE testbench
====================

The testbench (``tb/lde_tb.sv``) drives the block only at its ports and judges only what the
interface note (Bartin-LDE interface) makes visible there. Every result beat is compared with the
reference model (``model/lde_model.sv``), which scores, picks and refines the image that the bench
saw accepted, with the settings committed at its first beat. Hand values, worked out from the
interface note's rules, are checked against the beats that the design sent as well as against the
model, so that a mistake shared by the two still fails.

The sign-off runs the ten runs of ``design.json`` in Verilator, and ``make bench`` runs the same
ten in our own simulator, four-state (Tools, Steps). A run passes when its last line is
``BENCH PASS``.

Checks in every run
-------------------

These checks run at every clk or fs_clk edge, whatever the test:

* every accepted result beat against the model, ``res_last`` against the header's count, and
  ``res_data`` and ``res_last`` held until the beat is accepted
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
     - 378,102
     - the workload image (four markings, two dashed, two curved, with noise) straight after reset,
       with no input gaps and ``res_ready`` high; ``STATUS`` and ``CYCLES`` during the sweep,
       ``CYCLES`` against the bench's image time after it, and the image time against the
       specification's limit of 738,888 cycles; prints the image time as a figure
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
     - 1,875,496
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
the first beat, which sets the phase of the rotating lane priority. Our own simulator gives the
same 376,417 cycles, and 377,720 for the workload image.

Clocks and run time
-------------------

The bench runs ``clk`` at 7.518 ns, the period of ``design.json``, and a run that is asked for
another ``+period_ns`` fails at its start. The frames, directed and engine runs stop ``fs_clk``
once both resets have been applied, because they neither drive nor check the frame-store bus.
The runs with frame-store traffic (random, resets, fs and start) and the workload run, whose
activity gives the power figure, keep it running.

The bench's runs took 30.5 s in the sign-off on a quiet machine, and 42 s under the load of the
last whole sign-off, against the 40 s that the sign-off asks for, since gate simulation and the
mutants repeat every run many times. We profiled the workload run with callgrind and perf. The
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
     - ``rtl/lde_peak_finder.sv:476``, a pick slot is written at the end of every pick turn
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
No input sequence reaches the difference. We checked the extremes of every field, ``kp`` 511,
``mp`` 63 and the member steps at both ends.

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

* ``rtl/lde_peak_finder.sv:434`` and ``rtl/lde_sweep_sequencer.sv:261``, the default items of the
  state machines, which no state code reaches.
* ``rtl/lde_sweep_sequencer.sv:204``, the arm for a pick that found no peak. The run with the
  highest offset winner of an image is always a local peak, and the first pick always takes it.
* ``rtl/lde_peak_finder.sv:467``, the arm that places a new peak in the last entry of a scan when it
  is the only free entry. That needs 31 kept peaks with the free entry at the end of the turn,
  which no image of the bench gives.
