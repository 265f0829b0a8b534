SRAM clock lead
===============

The kit's slow Liberty asks 0.85 to 1.36 ns of hold on ``A_ADDR`` and about 1.1 ns on ``A_DIN``,
while the address and data registers reach the pins about 0.4 ns after their clock. Either the
inputs get delay cells, or the SRAM clock arrives early on purpose. Both were built and
compared, first at 14 lanes up to global routing and to GDS, then at 12 lanes to GDS with the final
flow. The lead is ``SRAM_CLOCK_LEAD`` in ``flow/config.mk``, given to the tree as a negative
latency on the eight SRAM clock pins.

At 14 lanes the tree could bring the SRAM clocks only about 0.3 ns ahead of their natural
arrival, so it delayed the registers by 0.5 ns instead, with 156 more tree buffers. At 12 lanes
the registers moved by 0.1 ns and the tree's buffers grew in size rather than in number.

.. list-table::
   :header-rows: 1

   * - figure
     - lead 0
     - lead 0.4 ns
     - lead 0.8 ns
   * - 14 lanes: hold cells (global route)
     - 653, 7,933 um2
     - 598, 6,960 um2
     - 461, 4,752 um2
   * - 14 lanes: tree buffers
     - 1,437, 16,502 um2
     - 1,477, 22,136 um2
     - 1,593, 25,864 um2
   * - 14 lanes: register insertion, slow, mean (global route)
     - 1.49 ns
     - 1.84 ns
     - 1.98 ns
   * - 14 lanes: SRAM insertion, slow, mean (global route)
     - 1.55 ns
     - 1.47 ns
     - 1.28 ns
   * - 14 lanes: sign-off setup / hold
     - +0.484 / +0.012 ns
     - not routed
     - +0.429 / +0.065 ns
   * - 12 lanes: hold cells
     - 608, 7,361 um2
     - not run
     - 236, 2,210 um2
   * - 12 lanes: tree buffers
     - 1,321, 14,909 um2
     - not run
     - 1,316, 21,125 um2
   * - 12 lanes: register / SRAM insertion, slow, mean
     - 1.73 / 1.73 ns
     - not run
     - 1.84 / 1.01 ns
   * - 12 lanes: sign-off setup / hold
     - +0.551 / +0.055 ns
     - not run
     - +0.518 / +0.059 ns
   * - 12 lanes: worst hold end at the fast corner
     - SRAM ``A_DIN``
     - not run
     - a scan input

Without the lead the SRAM inputs hold the worst hold slack of the design at the fast corner (12
ps at 14 lanes), so they are the first ends that the later 60 ps uncertainty reopens. With it,
every SRAM input keeps at least 100 ps at the fast corner and 200 ps at the slow one, and the
hold cells fall to a third. The lead costs about as much tree area as it saves in hold cells, and
adds 0.1 to 0.5 ns of insertion delay. The flow keeps 0.8 ns, for the margin at the SRAM inputs and
the smaller count of hold cells, which the later revision caps. The 14-lane run without the lead
also failed the sign-off's slew limit at three pins behind hold delay cells (1.22 ns), which the
post-route slew repair of run 5 now covers.

About 1,000 delay cells had been expected at the SRAM inputs without the lead. The whole design
took 608 to 653 hold cells, since the wires to the pins already give part of the delay.
