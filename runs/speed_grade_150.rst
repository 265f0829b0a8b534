150 MHz speed grade
===================

Runs 15 and 16 lay out revision A's frozen RTL anew at 150 MHz in the released outline with the
released pins (specification, 150 MHz speed grade). Each run is ``make g150-final`` and ``make
g150-eco`` from a clean variant, about three minutes at 8 threads, judged first by the worst setup
path of each class at every stage (``make g150-classes``, slow corner) and then by the sign-off
command. Run 16a repeats run 16 with A's netlist, to see what the grade's own synthesis gains.

What limits A
-------------

Release 1.0's record names three paths at 133 MHz: the arbitration loop into a lane's step clock
gate (+0.808 ns, the gate's clock 0.85 ns ahead of the launching register's), ``res_ready`` into
the result sender (about 2.7 ns inside the block) and the register file's read multiplexer behind
the AXI budget (+2.249 ns). At 6.666 ns the core clock loses 0.852 ns and the AXI clock 1.704 ns,
while the uncertainty falls by 26 and 51 ps. Scaled, the loop ends at -0.019 ns, ``res_ready``
0.25 to 0.35 ns short (design review, S1), and the AXI read at +0.60 ns. The first run therefore
changed only the clock: the grade's own constraints, its netlist synthesized against them (39,078
cells, where A's has 39,031), A's outline given as it stands, and A's floorplan, tree, grid and
repair settings.

Run 15
------

Placed with ideal clocks, the worst path was ``res_ready`` into ``u_writer.beat[1]`` at -0.32 ns,
and the loop (into ``tag_valid``) had +0.41 ns. After the tree, global and detailed routing the
flow's final report read -0.06 ns at slow on extracted wires::

    u_sender.res_data[37]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.97    8.02   -0.06 (VIOLATED)
    u_lane[8].u_unit.position[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.06    8.07   -0.02 (VIOLATED)
    u_lane[9].u_unit.u_step_gate.u_gate/GATE (sg13g2_slgcp_1)    7.46    7.43    0.03 (MET)

The worst path ran 6.0 ns from the peak finder's ``pick_offset`` into the sender's result word,
and its capture clock came 0.2 ns before its launch clock. The repair at global route had left
+0.075 ns on estimated wires, so the routed wires took about 0.13 ns more than the estimate. The
sign-off command read the same routed layout at +0.044 ns setup and +0.092 ns hold. The timing ECO
stage (``flow/timing_eco.tcl``) then resized 38 cells on extracted wires and added 119 hold
buffers, after which the flow read +0.10 ns and a whole sign-off +0.172 ns setup and +0.096 ns
hold, with DRC, LVS, antennas and the other layout checks passing.

The same whole run failed every bench-based check: the locked testbench runs ``clk`` at 7.518 ns
only and stops at once when asked for 6.666 ns (``ERROR 1000 cycle 0: clk period of 6.666 ns asked
for, the bench runs at 7.518 ns``). The grade's design file now runs the bench at its own
7.518 ns, with the grade's 6.666 ns as the target, and bench, coverage, mutants and gate-level
simulation pass on the grade's netlists. Power and IR drop can't: the power check asks for the
workload at the SDC's 6.666 ns. Both stand open in ``signoff/pending``, with an estimate in the
integration notes (150 MHz speed grade).

The review of the plan (design review, S4) found that each island's one tie cell drove 37 inputs,
against the fanout limit of 8.

Run 16
------

Run 16 gives each island one tie cell for every eight spare inputs, five an island, and changes
nothing else. The worst setup path of each class at the slow corner, by stage:

.. list-table:: Worst setup slack by class, run 16, slow corner (ns)
   :header-rows: 1

   * - class
     - placed, ideal clocks
     - after the tree
     - global route
     - routed
     - after the ECO
   * - arbitration loop (to the step gates)
     - +0.793
     - +0.122
     - +0.552
     - +0.333
     - +0.333
   * - loop, lane registers
     - +0.416
     - +0.122
     - +0.552
     - +0.333
     - +0.333
   * - ``res_ready``
     - -0.343
     - +0.405
     - +0.621
     - +0.598
     - +0.598
   * - result outputs
     - +1.107
     - +1.036
     - +1.154
     - +1.096
     - +1.096
   * - image inputs
     - +0.475
     - +0.870
     - +0.865
     - +0.798
     - +0.798
   * - ``axi_phase``
     - +3.075
     - +2.051
     - +2.068
     - +2.086
     - +2.086
   * - AXI read (``axi_clk``)
     - +2.144
     - +1.843
     - +1.739
     - +1.593
     - +1.593
   * - frame-store bus (``fs_clk``)
     - +2.106
     - +1.738
     - +1.945
     - +1.904
     - +1.904
   * - SRAM inputs
     - +3.467
     - +2.885
     - +2.880
     - +2.532
     - +2.534
   * - SRAM read data
     - +0.649
     - +1.303
     - +1.164
     - +1.226
     - +1.226

Placement and global route are timed on estimated wires, and the placed stage has ideal clocks, so
the step gates' early clock shows only from the tree on. The repair after the tree closed
``res_ready`` and the image inputs, which were the worst before it, so no RTL change was needed
(design review, S1). From the tree on the loop is the worst class, as in A. The routed layout had
no setup path to repair, and the ECO added 520 hold buffers where the fast corner's hold read under
its 0.1 ns margin (worst +0.088 ns before, +0.109 ns after).

Run 16's routed worst slack is 0.39 ns better than run 15's, though the two differ only in 32 tie
cells. Placement moves that much between near-equal inputs, so one run's figure says little about
a setting. The ECO stage is there for the runs that land on the wrong side.

Run 16a
-------

Run 16a is run 16 with A's netlist, synthesized against A's 7.518 ns clock. Its flow reports at the
slow corner:

.. list-table:: Worst setup slack by class, run 16a (A's netlist), slow corner (ns)
   :header-rows: 1

   * - class
     - placed, ideal clocks
     - after the tree
     - global route
     - routed
   * - ``core_clk``, all
     - +0.153 (lane position adder)
     - +0.021
     - +0.101
     - -0.023
   * - arbitration loop
     - +1.019
     - +0.021
     - +0.126
     - -0.004
   * - ``res_ready``
     - +0.222
     - +0.300
     - +0.553
     - +0.332
   * - AXI read
     - +1.934
     - +1.425
     - +1.387
     - +1.242

With A's netlist the loop ends 4 ps short and the whole core clock 23 ps short after routing, where
the grade's own netlist gives +0.333 ns. Given run 15's spread, that gain is not all synthesis, but
the loop's cells are faster in the grade's netlist at every stage after the tree. Run 16a was not
taken through the ECO or sign-off.

Sign-off of run 16
------------------

The whole sign-off of run 16 (``signoff run signoff/bartin_lde_150.toml --record``) passed 27
checks and left power and IR drop open, as listed in ``signoff/pending``::

    OPEN  ir           0 of 1 items passed, 314 s
    OPEN  power        3 of 4 items passed, 314 s
          fail period/clk: the workload test=workload runs clk at 7.518 ns, and the mode func
          signs it off at 6.666 ns; pass the bench that period in power.workload
    figures: bench_image_cycles=3.7785e+05 synth_cells=39070 cell_area_um2=9.703e+05
             period_ns=6.666 setup_slack_ns=0.38327 hold_slack_ns=0.11282
    SIGNOFF OPEN bartin_lde_150 (not signed off): 27 passed; open: power, ir

.. list-table:: Sign-off figures, run 16
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func``, slow
     - +0.383 ns, ``u_lane[3].u_unit.tag[46]`` to ``u_lane[3].u_unit.pixel_second[0]``
   * - hold, ``func``, fast (60 ps)
     - +0.113 ns, ``fs_in_data[50]`` to ``u_fs_stage1.skid_data[50]``
   * - hold, ``func``, slow
     - +0.386 ns
   * - setup, ``shift``, slow
     - +27.614 ns
   * - worst signal transition, slow
     - 0.676 ns at ``fs_bus_repeater_95/A`` (limit 0.9 ns)
   * - clock-pin transition, typical
     - 88 ps (limit 150 ps)
   * - port register skew, slow
     - 0.101 ns ``core_clk``, 0.061 ns ``fs_clk``, 0.018 ns ``axi_clk``
   * - DRC, LVS, antennas
     - 0 markers, clean (177,823 instances), 0 nets
   * - coverage, mutants
     - 99.74% lines, 98.82% branches; 26 of 30 and 20 of 20 caught
   * - cells (size bar, buffers and ties aside)
     - 36,935 of at most 46,500
   * - workload power at 7.518 ns, typical (period check failed)
     - 62.79 mW

The own checks passed on run 16 (``make checks-150``): scan shift through all eight chains (7,844
registers on chains, the 16 spare flops off them), no unknown control output after reset in RTL
and netlist, clock-path transitions at most 0.355 ns at slow and 0.197 ns at fast in both modes
(SRAM clock pins 0.113 and 0.044 ns), no TopMetal2 shape, and utilization 55.4% after the tree
and repair. The strict antenna deck found 0 markers on the grade's GDS, and the pin comparison
found every pin and shape equal to A's (``make g150-pins``).

Run 17: hold margin of the timing ECO
-------------------------------------

Run 16's ECO repaired hold to 0.1 ns and added 520 hold buffers at the fast corner, where the
routed layout already read +0.088 ns over the 60 ps of uncertainty. That margin was the base
flow's, not revision B's. The margin that the ECO needs is the amount by which the flow's timer
can read a hold end better than sign-off. Run 16's final layout was timed at the fast corner in
the flow (the final report's loading, ``report_checks -path_delay min -format end``) and
compared end by end with sign-off's slack table of the same layout (run 16's ``--record`` run):

.. list-table:: Flow minus sign-off, hold at the fast corner, run 16, ends under 0.2 ns at sign-off
   :header-rows: 1

   * - ends
     - count
     - largest (flow better)
     - median
     - smallest
   * - from registers
     - 3,582
     - +5.9 ps
     - +0.6 ps
     - -63.6 ps
   * - from ports (all frame-store inputs)
     - 231
     - +19.1 ps
     - +16.4 ps
     - -56.0 ps

The port ends read better in the flow because their budgets count from a reference register that
the flow and sign-off pick apart (correlation between the flow and sign-off). On run 12 the same
cause went the other way, 13 ps. The hold margin is therefore 0.02 ns, the largest gap seen
(specification, 150 MHz speed grade). Run 17 is run 16's routed database with the ECO at that
margin and nothing else changed::

    TIMING ECO routed       worst slack max 0.333  worst slack min 0.088
    TIMING ECO repaired     worst slack max 0.333  worst slack min 0.092
    TIMING ECO 4 cells new, resized or moved, 0 removed
    TIMING ECO 8 nets routed again

.. list-table:: What the derived margin saved (sign-off, power and drop at 150 MHz, typical)
   :header-rows: 1

   * - figure
     - run 16 (0.1 ns)
     - run 17 (0.02 ns)
   * - cells added by the ECO
     - 603 (520 hold buffers)
     - 4
   * - hold cells, area
     - 2,779, 21,956 um2 (2.26% of cell area)
     - 2,262, 18,131 um2 (1.88%)
   * - cell area
     - 970,298 um2
     - 966,475 um2
   * - hold, ``func``, fast
     - +0.113 ns
     - +0.112 ns
   * - setup, ``func``, slow
     - +0.383 ns
     - +0.383 ns
   * - workload power at 6.666 ns
     - 71.63 mW
     - 71.51 mW
   * - static drop, VDD and VSS
     - 0.127%, 0.147%
     - 0.127%, 0.143%

The same comparison on run 17 gave at most +18.7 ps on ports and +5.9 ps on registers. Its worst
sign-off end, ``img_data[37]`` into ``u_writer.beat_data[37]`` at +0.112 ns, reads 19.5 ps worse
in the flow, since the image inputs' budgets count from a core register and move the other way.

The 520 buffers moved the worst hold end by under 1 ps and cost 0.38% of the cell area and
0.12 mW. Run 16's power and drop come from a sign-off run on its layout with the bench at
6.666 ns (``--only lock,design,bench,power,ir``). Run 17 passed the whole sign-off with
``--release`` at the first try except for the record, which had no power figure yet (the grade's
power had never been measured), and the ``--record`` run then wrote its figures.

What was not run
----------------

* Power and static IR drop at 6.666 ns on runs 15 and 16 as first signed off, for the locked
  testbench's reason above. Both were measured once the bench followed ``+period_ns`` (run 16
  and run 17 above).
* The review of the grade's plan came after run 15, not before the first layout.
* Gate cloning of the step gates, which the review proposed for the loop (S2), and a skid buffer
  behind ``res_ready`` (S1): neither was needed.
* The kit's extra DRC rules in the release runs, which leave them out above 10,000 cells as for A.
  They were run once outside the release run on run 16's GDS (0 markers in 79 minutes, release
  1.3 record) and once on run 17's (release 1.3.1 record).
