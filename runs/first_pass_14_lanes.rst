First pass at 14 lanes
======================

The first pass took the 14-lane netlist (39,250 cells) from the placement to a GDS. The tree was
built for ``core_clk`` and ``fs_clk`` with leaves of at most 8 pins, a skew bound of 0.2 ns, and
the eight SRAM clock pins 0.8 ns ahead of the registers. The constraints were read again once the
tree stood, so that the port budgets count from its mean arrival. Repair then ran at the slow and
fast corners with a hold margin of 0.1 ns and a slew margin of 25 %, before and after global
routing. Detailed routing, antenna repair, plain fill cells and the GDS merge followed.

At placement, with ideal clocks, 147 of the 608 SRAM inputs failed hold at the slow corner by up
to 0.39 ns. After the tree, repair put in 154 hold cells, and 307 more on global routes. The
routed tree read as follows (slow corner, extracted)::

    TREE slow core_clk registers 7432, insertion min 1.711 mean 1.829 max 2.039, skew 0.328 ns
    TREE slow core_clk SRAM clock pins 8, insertion min 1.068 mean 1.106 max 1.137
    TREE slow clock input pins 9667, largest slew 0.265 ns at clkbuf_4_3__f_clk/A, 0 over 0.6 ns
    TREE slow SRAM clock pin slew min 0.040 mean 0.079 max 0.104
    TREE slow largest fanout on the clock network 8

The sign-off's timing and layout groups passed, but for power and IR drop, which need the
testbench that the design did not yet name::

    setup_slack_ns=0.429 hold_slack_ns=0.065 clock_slew_ps=101.7 port_skew_ns=0.211
    router_violations=0 utilisation_pct=54.7

.. list-table::
   :header-rows: 1

   * - figure
     - placement, ideal clocks
     - routed, extracted
   * - setup WNS, slow
     - +0.53 ns
     - +0.429 ns
   * - SRAM inputs failing hold, slow
     - 147 of 608
     - 0; the least slack 200 ps or more
   * - hold WNS at the SRAM inputs
     - -0.39 ns (slow)
     - +0.2 ns or more (slow), +0.04 ns or more (fast)
   * - hold cells
     - 0
     - 461 (4,752 um2)

The global route overflowed in the north channel, and detailed routing was started all the same,
since it took under a minute; it ended with no violation. `North channel congestion
<north_channel_congestion.rst>`_ follows that up. DRC and LVS decks were not run.
