North channel congestion
========================

Every run left the global route over the capacity that the flow leaves the router, by 1,846 to
4,989 tracks, and with 13 to 245 gcell edges carrying more wires than they have tracks. The
overflow is horizontal and lies in the north channel, between the north inner and outer banks,
most of it at the channel's west and east mouths beside the side gaps, and around the middle gap.
Detailed routing closed it with no violation up to run 5, but the detours it took there gave the
slowest slews of the design (`Slew after detailed routing <post_route_slew.rst>`_), and in run 6
it failed.

At 14 lanes, the route guides that cross the channel at x = 600 um (Metal3 and Metal5) belong to
these nets:

.. list-table::
   :header-rows: 1

   * - source of the net
     - guides
   * - frame-store stage 1, its bus towards stage 2 and its repeaters
     - 52
   * - bank 0 and bank 2 registers
     - 41
   * - image writer data towards the banks
     - 27
   * - scan enable, clock tree and others
     - about 30

The frame-store bus should pass over the north outer row on Metal5, where the pins stand, but the
stage registers are spread over the whole region that placement gives them, which reaches 120 um
below the north inner row. Of the 147 output registers of stage 1, 118 stood 1,100 to 1,200 um up
and only 27 level with the outer row. Their bus wires therefore run along the channel, or along
the top of the centre band, and their repeaters stand there too.

Two placement regions were tried for the output registers of both stages, level with the outer row
alone and level with both north rows. Detailed placement failed in both (624 cells unplaced in
the second), as the side gaps are too narrow for those registers at those heights. Lowering the
router's reserve on Metal3 to 0.3 or 0.2 still left 439 to 972 edges over capacity, and more
congestion rounds did not help either. Once the netlist of run 6 stopped routing, every cell was
kept out of the side gaps at the channel's height instead (`Channel mouths <channel_mouths.rst>`_),
which legalized and routed.

Not checked: a region that holds the stage registers to the heights of the macro rows, and the
placement of the bus repeaters.
