Revision F
==========

Run 25 lays out revision F, revision D's function on four 512x64 macros, synthesized against
revision B's constraints (33,845 cells by sign-off's count, 33,849 by synthesis's), in the slot
of 2,060.00 x 1,160.00 um (specification, Revision F). The run is ``make f-place``, ``make
f-global-route``, judged there, then ``make f-final``, ``make f-views`` and the whole sign-off of
``signoff/bartin_lde_f.toml``. It takes about five minutes to the views at 8 threads.

Run 25
------

The floorplan script put the four macros in one row north and one south and derived the gaps
from the die::

    FLOORPLAN middle gap     90.0 um for a group of 69 pins
    FLOORPLAN side gaps      180.0 um west, 180.3 um east, 142.0 um needed
    FLOORPLAN centre band    727.20 um high, 1468479 um2
    FLOORPLAN bank 0    200.16   941.22 R0
    FLOORPLAN bank 2    200.16    22.68 MX

The frame-store bits took their levels within the north row's height, with the stage regions
split at its middle::

    PLACE fs_bus: bits 0 to 99 at the inner level, 100 repeaters inner and 45 outer in the middle gap from 994.64 to 1064.72 um
    PLACE fs_stage1_outer: 374 cells in 20.16 1036.89 190.16 1134.0
    PLACE fs_stage1_inner: 800 cells in 20.16 821.22 190.16 1036.89

The side-gap need of 142.0 um counted the stage without its 145 bus drivers (design review,
F10). The script now counts them, and gives 160.2 um for the same floorplan. F's layout made again
with it is byte-equal to run 25's final DEF.

The floorplan check passed on the placed DEF (53.40% starting utilization against F's 53.4%,
four banks in their rows and orientations, no channel, eight chains). The lanes took the band's
upper part from the west side gap to x = 1,464 um, 69.4% dense within their span at global
placement, and the peak finder the band's south-east, 36.1% (``make f-units``). The band held
49.2% of its area in cells.

Placed with ideal clocks, the read path from ``A_DOUT`` had +0.203 ns at the slow corner, where
the plan gave about 0.2 ns without the SRAM clock lead, and the arbitration loop +1.128 ns. Once
the tree was built the macros' clocks arrived 0.87 ns ahead of the registers' at the slow corner
(insertion 0.794 ns against 1.663 ns), and the read path had +0.906 ns.

Global route used 25.1% of the resources (Metal2 31.9%, Metal3 31.7%, Metal4 22.9%, Metal5
21.5%), against the compact derivative's 29.4%, and no gcell edge carried more than its adjusted
capacity after the repairs. Setup at global route was +0.58 ns and hold +0.10 ns in the flow, so
the run went on to detailed routing, which ended with no violation after four passes and no
antenna left. The ECO at the 0.02 ns hold margin added three cells and resized one, and routed 8
nets again.

.. list-table:: Worst setup path of each class at the slow corner (``make f-classes``)
   :header-rows: 1

   * - class
     - placed, ideal clocks
     - tree
     - global route
     - routed, extracted
     - after the ECO
   * - core_clk, all
     - +0.203
     - +0.584
     - +0.561
     - +0.439
     - +0.439
   * - arbitration loop
     - +1.128
     - +0.701
     - +0.717
     - +0.495
     - +0.495
   * - SRAM read data
     - +0.203
     - +0.906
     - +0.903
     - +0.936
     - +0.936
   * - SRAM inputs
     - +5.994
     - +5.012
     - +5.175
     - +5.088
     - +5.088

The worst core path after the tree runs from ``res_ready`` through the sender's image counter,
as synthesis found it. The loop ends at +0.495 ns, as the compact derivative's did (+0.494 ns).

Sign-off
--------

The whole sign-off of the ECO's layout passed every check but ``faults`` and ``record``. The
faults check failed on ``fault_f_lane_following_bank_4``, which sign-off's two-state simulator
can't show (testbench note, Revision F), and whose entry was then changed to F's four-state runs
(``make bench-f``). ``record`` failed because the level had no row yet. A run with ``--record``
then gave::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bartin_lde_f: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - D (release 1.5)
     - compact derivative (run 23)
     - F (run 25)
   * - setup, slow corner
     - +0.802 ns
     - +0.494 ns
     - +0.534 ns
   * - hold, fast corner (60 ps uncertainty)
     - +0.077 ns
     - +0.112 ns
     - +0.085 ns
   * - worst signal transition, slow corner
     - 0.836 ns
     - 0.707 ns
     - 0.696 ns
   * - static IR drop, VDD and VSS
     - 0.099% and 0.104%
     - 0.100% and 0.099%
     - 0.102% and 0.110%
   * - cell area
     - 930,355 um2
     - 959,431 um2
     - 833,976 um2
   * - wire length
     - 3.67 m
     - 3.67 m
     - 2.58 m
   * - workload power, typical corner
     - 59.82 mW
     - 60.60 mW
     - 57.69 mW

D's figures are those of its sign-off in the release 1.5 run, on its metal-only ECO of A's
layout. The ECO's hold margin comes from F's own correlation of the
flow with sign-off at the fast corner (``make f-hold-correlation``)::

    CORRELATION from registers: 8608 ends, flow minus sign-off at most +10.8 ps, median +0.7 ps
    CORRELATION from ports: 352 ends, flow minus sign-off at most -3.5 ps, median -8.4 ps

so the flow is at most 10.8 ps optimistic, within the 0.02 ns margin. The own checks passed
(``make checks-f``): scan shift through the eight chains with the 512x64 model, reset X on the
RTL and the synthesized netlist, clock-path slew at both corners and modes (worst 0.296 ns, the
four SRAM clock pins 0.085 ns), TopMetal2 spacing, 63.92% final utilization, and hold cells at
1.75% of the cell area with the ECO changing 4 of 48,879 instances.

Power
-----

F draws 2.13 mW less than D with the workload. By group (``make power-groups``):

.. list-table::
   :header-rows: 1

   * - group
     - D
     - compact derivative
     - F
   * - sequential
     - 27.92 mW
     - 27.90 mW
     - 27.04 mW
   * - macros
     - 12.91 mW
     - 12.91 mW
     - 12.66 mW
   * - clock
     - 11.19 mW
     - 11.32 mW
     - 12.52 mW
   * - combinational
     - 7.79 mW
     - 8.48 mW
     - 5.46 mW
   * - total
     - 59.82 mW
     - 60.60 mW
     - 57.69 mW

The plan expected the macros to draw about 5 mW more, from the kit's read energy of 68.9 pJ
against 49.6 pJ. Sign-off's power read 12.66 mW for the four macros against 12.91 mW for D's
eight. The review of F's section (design review, F11) split it: the banks' enables give 1.06 reads
a cycle in both revisions, so reads take 7.00 mW in D and 9.71 mW in F, and the rest of each
macro's power is the same, 5.91 mW over D's eight and 2.95 mW over F's four. The sequential group falls with 665 fewer registers, most of them the read-data
registers of the four banks that F doesn't have, the combinational group with the shorter wires
of a smaller die and a crossbar of four banks, and the clock group
rises by 1.3 mW with the tree, whose 1,445 cells cover a lower and wider band.
