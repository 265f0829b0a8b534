Channel mouths
==============

The netlist of 35,525 cells, in which the frame-store output registers gained a reset, did not
route (run 6). Global routing left 245 gcell edges with more wires than tracks, against 50 in run
5, nearly all in the north channel and worst at its west mouth (148 % of what the router can
fill). Detailed routing fell from 4,619 violations to 907 in 221 s, rose again, and ended with
shorts on frame-store bus nets, on which the slew repair's extraction then stopped.

The cause is the one that `North channel congestion <north_channel_congestion.rst>`_ describes,
and the new reset net of the stage's output registers added to it. ``flow/place_blockages.tcl``
now keeps every cell out of the side gaps at the height of the north channel, before global
placement. The stage registers then stand above the channel, beside the north outer row, or
below it, and their wires cross the north rows over the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - global route overflow, tracks
     - 4,989
     - 3,754
   * - gcell edges over their tracks
     - 245
     - 57
   * - tightest area
     - 148 %, west mouth
     - 129 %, east mouth
   * - detailed routing
     - 907 violations after 221 s, failed
     - 0 violations, 61 s
   * - setup WNS, slow, flow extraction
     - not reached
     - +0.68 ns
   * - hold WNS, fast, flow extraction
     - not reached
     - +0.09 ns

The overflow is smaller but not gone: it sits in the middle of the north channel and at its east
mouth, where the bank registers' own wires meet. Run 7 is the base layout now. The sign-off's
timing and layout groups all passed on it::

    setup_slack_ns=0.484 hold_slack_ns=0.087 clock_skew_ns=0.366 port_skew_ns=0.237
    clock_slew_ps=106.7 router_violations=0 power_mw=61.2 ir_drop_pct=0.20
    cell_area_um2=888158 utilisation_pct=54.4

Its worst setup path at the slow corner runs from a lane's request register to another lane's
clock gate enable, and its worst hold at the fast corner (87 ps) is a scan hop. DRC and LVS were
not run.

Run 7
-----

Timing, from the flow's extraction one corner a session, with TNS 0 at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
   * - slow
     - +0.68 ns
     - +0.21 ns
   * - typical
     - +1.83 ns
     - +0.15 ns
   * - fast
     - +2.39 ns
     - +0.09 ns

The clock tree (slow corner unless named)::

    TREE slow core_clk registers 6942, insertion min 1.972 mean 2.058 max 2.295, skew 0.323 ns
    TREE slow core_clk SRAM clock pins 8, insertion min 1.216 mean 1.262 max 1.343
    TREE slow fs_clk registers 586, insertion min 1.577 mean 1.649 max 1.715, skew 0.139 ns
    TREE slow clock input pins 9106, largest slew 0.328 ns at clkbuf_3_1_0_clk/A, 0 over 0.6 ns
    TREE slow SRAM clock pin slew min 0.040 mean 0.064 max 0.098
    TREE slow largest fanout on the clock network 8
    TREE fast core_clk registers 6942, insertion min 0.826 mean 0.884 max 1.004, skew 0.179 ns
    TREE fast SRAM clock pin slew min 0.017 mean 0.027 max 0.042

Hold slack by kind of end (``flow/histograms.tcl``):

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
     - 2
     - 8
   * - 100 to 200 ps
     - 0
     - 0
     - 0
     - 75
     - 3,741
     - 2,646
   * - 200 to 500 ps
     - 77
     - 1,370
     - 848
     - 214
     - 3,727
     - 4,176
   * - 500 ps and over
     - 531
     - 6,154
     - 7,995
     - 319
     - 54
     - 2,013

Slew at the slow corner: 103,333 pins below 0.3 ns, 17,803 from 0.3 to 0.6 ns, 643 from 0.6
to 0.75 ns, 50 from 0.75 to 0.9 ns and none at 0.9 ns or over.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - all but macros and fill
     - 52,132
     - 888,158
   * - hold cells
     - 745
     - 9,689 (1.09 %)
   * - clock tree
     - 1,526
     - 27,376
   * - antenna diodes
     - 109
     - 593

Stage times: placement 8 s, tree and repair 12 s, global route 20 s, detailed route with slew
repair 71 s, fill, report and GDS 10 s; the whole ``make views`` from placement took 189 s.
