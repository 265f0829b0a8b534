First GDS at 12 lanes
=====================

Run 5 is the current base layout: the 12-lane netlist of 35,580 cells, with the flow of runs 1 to
4 and the slew repair after detailed routing. It reached the GDS and the hand-off views (LEF,
Liberty at the slow, fast and typical corners, each written in a session of its own, netlist,
SPEF and SDC) in about four minutes on 8 threads. The sign-off's timing and layout groups all
passed (placement, macros, grid, routing, antenna, power, IR, corners, parasitics, slack, clocks,
electrical, SDC, constrained, exceptions)::

    setup_slack_ns=0.518 hold_slack_ns=0.059 clock_skew_ns=0.227 port_skew_ns=0.133
    clock_slew_ps=109.9 router_violations=0 power_mw=58.2 ir_drop_pct=0.18
    cell_area_um2=873840 utilisation_pct=53.8

DRC and LVS were not run.

Timing
------

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - TNS
     - hold WNS
   * - slow, flow extraction
     - +0.76 ns
     - 0
     - +0.21 ns
   * - fast, flow extraction
     - +2.51 ns
     - 0
     - +0.07 ns
   * - slow, sign-off
     - +0.518 ns
     - 0
     - +0.223 ns
   * - fast, sign-off
     - +2.513 ns
     - 0
     - +0.059 ns

The flow's worst setup paths are the lane clock gates' enables and the lanes' position registers
(+0.76 to +0.86 ns). The sign-off's worst hold at the fast corner runs from ``scan_in[1]`` to the
``SCD`` pin of a bank register.

Clock tree
----------

::

    TREE slow core_clk registers 6990, insertion min 1.762 mean 1.836 max 1.975, skew 0.212 ns
    TREE slow core_clk SRAM clock pins 8, insertion min 0.996 mean 1.014 max 1.038
    TREE slow core_clk clock gates 42, insertion min 0.996 mean 1.230 max 1.305
    TREE slow axi_clk registers 137, insertion min 1.836 mean 1.843 max 1.847, skew 0.012 ns
    TREE slow fs_clk registers 586, insertion min 1.314 mean 1.381 max 1.483, skew 0.169 ns
    TREE slow clock input pins 8944, largest slew 0.292 ns at clkbuf_leaf_128_clk/A, 0 over 0.6 ns
    TREE slow SRAM clock pin slew min 0.062 mean 0.085 max 0.103
    TREE slow largest fanout on the clock network 8
    TREE fast core_clk registers 6990, insertion min 0.754 mean 0.804 max 0.848, skew 0.094 ns
    TREE fast SRAM clock pin slew min 0.031 mean 0.040 max 0.048
    TREE slow scan_en: 1453 buffers and inverters in 20 levels, fanout at most 8, 7616 loads,
         slew min 0.051 mean 0.270 max 0.513

The tree has 1,316 buffers and inverters (21,125 um2). The SRAM clocks arrive 0.82 ns ahead of
the registers' mean at the slow corner, and their slew stays at 0.1 ns or less, against the
macro's limit of 0.595 ns (slow) and 0.38 ns (fast).

Hold and slew histograms
------------------------

From the flow's extraction, one corner a session (``flow/histograms.tcl``). The sign-off reads
the fast corner with less wire capacitance, and its worst hold there was 59 ps, against 60 to 100
ps here. Later revisions raise the hold uncertainty by 20 ps and lower the slew limit to 0.9 ns.

.. list-table::
   :header-rows: 1

   * - hold slack
     - SRAM, slow
     - scan, slow
     - data, slow
     - SRAM, fast
     - scan, fast
     - data, fast
   * - below 60 ps
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 60 to 100 ps
     - 0
     - 0
     - 0
     - 0
     - 1
     - 22
   * - 100 to 200 ps
     - 0
     - 0
     - 0
     - 46
     - 3,901
     - 2,682
   * - 200 to 500 ps
     - 37
     - 1,241
     - 760
     - 257
     - 3,653
     - 4,246
   * - 500 ps and over
     - 571
     - 6,331
     - 7,829
     - 305
     - 17
     - 1,639

.. list-table::
   :header-rows: 1

   * - slew at cell inputs and outputs, slow
     - pins
   * - below 0.3 ns
     - 101,812
   * - 0.3 to 0.6 ns
     - 18,335
   * - 0.6 to 0.75 ns
     - 771
   * - 0.75 to 0.9 ns
     - 110
   * - 0.9 ns and over
     - 0

Cells
-----

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - all but macros and fill
     - 51,199
     - 873,840
   * - hold cells
     - 236
     - 2,210 (0.25 %)
   * - clock tree
     - 1,316
     - 21,125
   * - antenna diodes
     - 128
     - 697
   * - fill
     - 118,479
     - 1,318,136

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - global placement, resizing, detailed placement
     - 9
   * - clock tree and repair
     - 12
   * - global route and repair
     - 22
   * - detailed route, slew repair, antennas
     - 91
   * - fill, final report, GDS merge
     - 8
   * - whole ``make views`` from synthesis, with pictures and reports (run 4)
     - 236

Open: the global route still overflows in the north channel (`North channel congestion
<north_channel_congestion.rst>`_).
