Whole sign-off of run 8
=======================

Run 8 is the first layout whose RTL has the 25-bit refinement offset. The testbench's engine run
had found that a peak at k = 511 with the reset offset step needs a member offset of exactly 2^23,
which wrapped in the old 24 signed bits and scored the i = +2 members at -128 px. The widened
register changed 28 cells in synthesis (35,517 to 35,545), and the layout was rebuilt from
synthesis to the hand-off views with the flow of run 7 in 3 minutes 12 seconds on 8 threads.

The whole sign-off then ran on it (24 minutes, 12 cores). Every group passed but one::

    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      19 of 20 items passed
          fail final/test=resets,seed=3: ... ERROR ... scan_out 20 in functional mode
    setup_slack_ns=0.671 hold_slack_ns=0.074 clock_skew_ns=0.255 port_skew_ns=0.146
    clock_slew_ps=106.7 power_mw=58.4 ir_drop_pct=0.19 utilisation_pct=53.9

The gate-level failure was the testbench's. Its reset run had gained a section with ``test_mode``
high, and in the routed netlist each chain reaches ``scan_out`` through a gate that ``test_mode``
opens, so the chains' contents showed there. The specification asks for ``scan_out`` to be 0 in
functional operation only, so the bench now judges it only while ``test_mode`` is low. The gate
level runs were then repeated on their own (``--only gatesim,bench``, 15 minutes)::

    PASS  bench        14 of 14 items passed, 23 s
    PASS  gatesim      20 of 20 items passed, 910 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - setup WNS, slow
     - +0.484 ns
     - +0.671 ns
   * - hold WNS, fast
     - +0.087 ns
     - +0.074 ns
   * - hold cells
     - 745 (9,689 um2)
     - 468 (4,338 um2, 0.50% of cell area)
   * - clock tree, slow
     - skew 0.366 ns
     - skew 0.255 ns, SRAM clocks 0.79 ns ahead
   * - power, IR drop
     - 61.2 mW, 0.20%
     - 58.4 mW, 0.19%

Own checks on run 8 (``make own-checks``, 3 minutes): the scan shift through all eight chains
(991 to 992 registers on the seven ``core_clk`` chains, 584 on ``fs_clk``), the four-state reset
check (14 control outputs known in 1,136 samples), clock-path slew at both corners and modes
(10,371 pins, none over 0.6 ns) and TopMetal2 spacing (no TopMetal2 shape) passed::

    FIGURE utilization_pct 53.95
    FIGURE core_clk_skew_ns 1.021
    FIGURE core_clk_insertion_ns 1.684

The project's skew counts the SRAM clock pins with the registers, so it holds the intended 0.8 ns
SRAM lead. Hold and slew histograms (flow extraction, one corner a session) give 28 ends between
20 and 60 ps of hold slack at the fast corner and no signal pin at 0.9 ns or more at the slow one,
so the revision B figures of 60 ps and 0.9 ns would reopen about 28 ends. The ECO is not written.

Not run: the kit's extra DRC rules and its density rules (left out as a release does at this
size), and DRC of the stricter antenna deck from the closing notes.

A second whole run on the same layout, after the bench fix, gave the verdict (20 minutes, 14
cores)::

    PASS  gatesim      20 of 20 items passed, 1186 s
    SIGNOFF PASS bartin_lde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
