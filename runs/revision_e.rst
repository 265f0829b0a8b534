Revision E
==========

Runs 18 and 19 lay out revision E, D's function with 80 clock gates for power (specification,
Revision E), anew in A's outline with A's pins, against revision B's constraints. Each run is
``make e-final`` and ``make e-eco`` from a clean variant, about two minutes at 8 threads, then the
whole sign-off of ``signoff/bartin_lde_e.toml``.

Load rates
----------

``make load-rates`` ran the workload on D's RTL with ``scripts/load_rates.sv`` bound into the
testbench, 377,967 core cycles from the first reset, and gave the shares of the specification's
table (Revision E). It fails unless the workload ends with ``BENCH PASS`` and the monitor prints
its lines, as on a design file that does not exist::

    LOAD RATES FAIL: simulator exit 1, log /tmp/lr_probe/run.log

First bench run
---------------

The first patch passed all twelve bench runs in the project's four-state simulator, but the
sign-off's bench, in Verilator, failed every run at the first read of a setting after reset::

    ERROR 496000 cycle 66: read 20: got 00000000 resp 00, expected 000f0000 (mask ffffffff) resp 00

The settings, committed settings and shadows have an asynchronous reset, and their new gates were
closed during the reset. A two-state simulation starts the synchronized reset at 0, so it sees no
falling edge, and a register behind a closed gate never takes its reset value. In silicon the
reset is a level and the registers clear. The gates of the register file's settings, commit and
shadows and of the result sender's three groups therefore also open while the core reset is low,
which costs nothing after the reset (specification, Revision E). All twelve runs then passed in
both simulators, and the workload gave 377,846 cycles, as D.

Run 18
------

Placed, the flow's timing met at the slow corner, and the tree had 1,789 buffers and inverters
(A's had 1,348), 125 gates and a largest clock-pin slew of 0.261 ns. Global route left 122
tracks of overflow on 120 gcell edges, none of them short after the repairs (A's run 12: 35), with
the tightest area inside the lane array at 109% of what detailed routing can fill. Detailed
routing finished with no violation. The timing ECO at a hold margin of 0.02 ns changed 2 cells,
and equivalence with E's RTL passed.

The whole sign-off passed every layout, timing and power check, with a workload power of
37.56 mW against the goal of 50.0 mW, and failed three:

* ``electrical``: ``port_buffers: 1 ports meet logic with no buffer or pad between: fs_rst_n``.
  Timing-driven global placement had split the port's net, so that a buffer took the reset
  synchronizer's bypass and second stage and the port kept the first stage's reset pin. The port
  buffers are inserted later only for a port with no buffer at all, so that pin stayed on the port.
* ``mutants``: 24 of 30 caught, against the bar of 26 (Mutants below).
* ``record``: no row of revision E in ``runs/signoff.csv`` yet.

Run 19
------

Run 19 adds ``flow/port_buffers.tcl`` to E's flow, before the input diodes freeze the ports' nets.
It moves every load that an input port drives beside its buffer to the buffer's output, and fails
if such a port has no non-inverting buffer. In run 19 it moved one pin::

    PORT BUFFERS fs_rst_n: u_fs_reset_sync.first_stage$_DFF_PN0_/RESET_B moved behind rebuffer16014
    PORT BUFFERS 1 pins moved

Its first version took only ``buf`` cells for buffers and stopped on ``fs_in_be[0]``, whose load is
a hold delay cell, and then on ``scan_in[5]``, which drives an inverter. Both are buffers to the
sign-off check, and the hook now accepts them. The hook is E's alone (``flow/config_e.mk``), so A
to D and the grade are laid out as before.

The layout is run 18's up to the tree. The ECO changed 2 cells again and equivalence passed. The
whole sign-off (``signoff run signoff/bartin_lde_e.toml -j 10 --record``) passed every check but
``mutants``, which stands open in ``signoff/pending``::

    OPEN  mutants      1 of 2 items passed, 804 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  faults       12 of 12 items passed, 272 s
    figures: ... power_mw=37.559 period_ns=7.518 setup_slack_ns=0.76156 hold_slack_ns=0.10926 ...
    SIGNOFF OPEN bartin_lde_e (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

.. list-table:: Revision E (run 19) against revision D (run 14), sign-off figures
   :header-rows: 1

   * - figure
     - D, run 14
     - E, run 19
   * - workload power, typical corner
     - 59.82 mW
     - 37.56 mW
   * - sequential, macros, clock, combinational
     - 27.92, 12.91, 11.19, 7.79 mW
     - 16.85, 7.33, 8.08, 5.31 mW
   * - setup, slow corner
     - +0.802 ns
     - +0.762 ns
   * - hold, fast and slow corners (60 ps uncertainty)
     - +0.077, +0.257 ns
     - +0.109, +0.347 ns
   * - worst signal transition (limit 0.9 ns)
     - 0.836 ns
     - 0.681 ns
   * - static IR drop, VDD and VSS
     - 0.10%, 0.10%
     - 0.089%, 0.092%
   * - cells of the synthesized netlist (sign-off's count, macros apart)
     - 39,125
     - 36,548
   * - cell area, macros and fill apart
     - 930,355 um2
     - 940,973 um2
   * - hold buffers, share of cell area
     - 0.99%
     - 2.69%
   * - clock tree buffers and inverters, clock gates
     - 1,348, 45
     - 1,770, 125
   * - image time of the workload
     - 377,846 cycles
     - 377,846 cycles

The power by unit, from the same two sign-off tables (``make power-groups``):

.. list-table:: Workload power by unit (mW)
   :header-rows: 1

   * - unit
     - D, run 14
     - E, run 19
   * - gather lanes
     - 17.78
     - 13.44
   * - banks, with the macros
     - 14.68
     - 9.02
   * - clock tree
     - 10.97
     - 7.71
   * - buffers and ties at the top level
     - 7.79
     - 5.31
   * - peak finder
     - 4.01
     - 0.35
   * - image writer
     - 1.39
     - 0.33
   * - register file
     - 1.25
     - 0.06
   * - result sender
     - 0.86
     - 0.24
   * - sweep sequencer
     - 0.66
     - 0.66
   * - frame-store stages, arbiter, synchronizers, AXI gate
     - 0.44
     - 0.43

The banks lose 5.66 mW, almost all of it in the macros' data inputs, which now hold still while
the image is swept. The estimate of the plan was about 5.7 mW. The lanes keep 13.4 mW in the
registers that carry the sweep (``position``, ``sum``, the tags and pixels), which change in 72 to
96% of the cycles. The register file and the result sender now draw almost nothing.

Timing ECO and its hold margin
------------------------------

The ECO's hold margin is derived as the grade's was (specification, 150 MHz speed grade). Run 19's
routed layout before the ECO was timed at the fast corner in the flow and in sign-off
(``signoff run`` of a copy of E's configuration on the pre-ECO DEF, ``--only slack``), and the 3,992
ends that sign-off read under 0.2 ns and the flow also reported were compared. Ends from
registers read at most 7.3 ps better in the flow, and ends from ports at most 18.3 ps better, all
of them frame-store inputs (run 18 gave 7.6 and 18.1 ps). The margin of 0.02 ns covers both.
Sign-off read +0.109 ns of hold before the ECO and after it.

Mutants
-------

The sign-off's draw over E's RTL has six mutants that the twelve runs of D's bench missed. The
bench may change only in its expected ``ID`` in revision E, so the better test was sought among
the bench's own runs: the random run with seeds 1 to 400 against survivors 2 and 15. Seed 121
catches survivor 2, and E's design file runs the random test with seed 121 in place of D's seed
1 (the design file allows twelve runs). Seed 121 gives an image whose family best member has
``curve2`` of 8, the only value that the mutant, bit 3 of ``curve2`` inverted in the velocity
gate's enable, turns off::

    ERROR 2885412000 cycle 383801: result mismatch: got boundary(score 343806, kp 366, mp 17, i -2, j 2, c -1, ...)
        expected boundary(score 343820, kp 366, mp 17, i -1, j 0, c 1, ...)

The other five change no port, for the reasons in the testbench note (Revision E), and no test
can catch them. That leaves 25 of 30 against the bar of 26, with all 20 of the control-logic draw
caught. The sign-off's own proof left 5, 10, 15 and 19 undecided at its bound of eight frames and
read 26 as not equivalent.

Two more attempts were made on the five. A run of the mutants alone from a copy of E's
configuration with ``patience = 8`` gave the same 25 of 30: the analysis that sets aside a
mutant whose only effect is at a RAM's pins ran with its limit of 16 s of CPU as before and
stopped on all five, so the setting was not kept. A one-off proof on the gather lane alone found
mutant 26 equivalent at the lane's ports by k-induction and by pdr, and mutant 15 different only
for positions above 2^27, which the block's loads never write (testbench note, Revision E). The
item stays open with 25 of 30 in ``signoff/pending``, and E is not signed off.

Power of each change
--------------------

Each change was judged after the clock tree, before routing, with the flow's own power report
(``make power-steps``). The steps start from D's sources and take one more unit's gates at a time,
up to E. Each is synthesized, laid out through the tree in E's flow, and simulated with the
workload on its own netlist, and OpenROAD prices every pin with that activity at the typical
corner on estimated wires. On A the same report reads 60.46 mW after the tree and 59.88 mW on the
routed layout, against sign-off's 59.79 mW. Its first version took only the registers' activity
from the RTL and let the timer propagate the rest, which read 66.18 mW on A and charged the lane
change with adder toggles at the result registers' inputs, so that the lanes seemed to save
0.2 mW. It was replaced before the steps below were run.

.. list-table:: Power after the tree, workload at the typical corner (mW)
   :header-rows: 1

   * - step
     - total
     - sequential
     - macros
     - clock
     - combinational
     - saved by the step
     - planned
   * - D's sources
     - 60.48
     - 27.88
     - 12.90
     - 11.94
     - 7.76
     -
     -
   * - lane gates (48)
     - 55.32
     - 23.36
     - 12.90
     - 11.07
     - 7.99
     - 5.16
     - 4.5
   * - peak finder gates (17)
     - 50.39
     - 19.73
     - 12.90
     - 10.00
     - 7.76
     - 4.93
     - 3.7
   * - image writer gates (2)
     - 40.00
     - 18.57
     - 7.31
     - 9.36
     - 4.76
     - 10.39
     - 6.9
   * - register file gates (10)
     - 39.26
     - 17.41
     - 7.31
     - 9.69
     - 4.85
     - 0.74
     - 1.2
   * - result sender gates (3), revision E
     - 37.75
     - 16.81
     - 7.31
     - 8.70
     - 4.92
     - 1.51
     - 0.7

Every change saved power, and all stay in. The image writer's two gates saved the most: the
macros' data inputs hold still (5.59 mW), and the combinational group, which holds the buffers of
the write data to the eight banks, fell by 3.0 mW. The lanes' registers that stay on
their step and sample clocks (``position``, ``sum``, the tags and pixels) keep 13.5 mW. The
register file's step saved less than planned, because the tree moved: its clock group rose by
0.33 mW while its flops lost 1.16 mW. The clock tree was not a change of its own. The tree builder
gives each gate a subtree, and the tree's buffers and inverters fell from 11.73 mW to 8.34 mW over
the steps, although they grew in number from 1,408 to 1,770.

Two changes of the plan saved nothing and were not made. In the workload 19 of 398,787 bank reads
repeat the bank's last address, so skipping them would save nothing measurable. The bank address
registers (0.38 mW in D) keep their free clock, because they drive the macros' address inputs,
whose hold closes at the slow corner by the early SRAM clock (specification, Revision E).

After routing, sign-off reads 37.56 mW (run 19), 0.19 mW under the last step's figure.

What was not run
----------------

* The kit's extra DRC rules are left out of E's sign-off above 10,000 cells. They ran once on run
  19's GDS beside the release run, with 0 markers in 4,352 s (release 1.4 record).
* Scan test patterns: the shift simulation passes through every chain, and capture is not simulated.
