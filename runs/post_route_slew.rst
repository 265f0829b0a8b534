Slew after detailed routing
===========================

Run 4 passed every sign-off group of timing and layout but one::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_fs_stage2.out_data[76]$_DFFE_PP_/D
         1.235 ns (at most 1.2), rebuffer19229/X 1.226 ns (at most 1.2)

Both pins lie in the east frame-store region, beside the congested mouth of the north channel.
Repair had held every slew under 0.9 ns (the 25 % margin) on the global routes, but the detailed
router's detours there lengthened these nets, and the sign-off reads the slow corner with 12 %
more wire capacitance than the flow's extraction. On the flow's own extraction 12 pins were over
0.9 ns after routing.

``flow/route_repair.tcl`` now runs after detailed routing: it extracts the routed wires, repairs
slew with the same margin, legalizes, and routes the changed nets again. In run 5 it resized 7
cells and added 2 buffers, and the router closed with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - pins at 0.9 ns or over, slow, flow extraction
     - 12
     - 0
   * - pins over 1.2 ns, sign-off
     - 2
     - 0
   * - setup / hold WNS, sign-off
     - +0.518 / +0.059 ns
     - +0.518 / +0.059 ns
   * - detailed routing stage
     - 47 s
     - 91 s
