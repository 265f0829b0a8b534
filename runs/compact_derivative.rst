Compact derivative
==================

Runs 20 to 24 lay out revision D's RTL, synthesized against revision B's constraints (39,125
cells by sign-off's count), anew in the slot of 2,060.00 x 1,360.00 um (specification, Compact
derivative). Each run is ``make compact-place`` and ``make compact-route`` from a clean variant,
judged at global route with ``scripts/congestion_regions.py`` on the router's congestion report
after its repairs, then ``make compact-views`` and the whole sign-off of
``signoff/bartin_lde_compact.toml``. A run takes about ten minutes to the views at 8 threads.

Run 20
------

The floorplan script gave a middle gap of 160 um, side gaps of 145.0 and 145.3 um, channels of
70.22 um and a centre band of 693.92 um::

    FLOORPLAN side gaps      145.0 um west, 145.3 um east, 141.5 um needed
    FLOORPLAN centre band    693.92 um high, 1401274 um2

Placed with ideal clocks, setup met at the slow corner (+0.33 ns), and the arbitration loop read
+1.104 ns. The lanes took the band's west two thirds and the peak finder its east end and the
south-east side gap, not the band's south part as the plan drew it. Global route used 29.4% of the
resources (Metal2 35%, Metal3 38%, Metal4 27%, Metal5 25%) and 4.58 m of wire. After its
repairs 135 gcell edges carried 182 tracks over the adjusted capacity, none short of tracks, 91 of
them in the north channel at the middle gap's mouth beside bank 1 (A's run 12: none there).
Detailed routing ended with no violation, and the ECO at 0.02 ns changed nothing.

Sign-off passed every check but ``record`` (no row of the level in ``runs/signoff.csv`` yet):
setup +0.570 ns, hold +0.094 ns at the fast corner, 62.38 mW of workload power.

The review of the specification's section (design review, K8) traced the north channel's
overflow to the frame-store bus. In 33 bits the stage 1 register and the repeater stood beside
the outer row and the stage 2 register beside the inner row, and 48 bits' route guides ran 100 um
or more along the channel. A had one such bit, by chance, since nothing in the scripts placed a
bit's registers at one level.

Run 21
------

Each bit, with its stage 1 and stage 2 registers, gates and port buffers and its repeater, now
stands at one level, bits 0 to 95 beside the inner row and the rest beside the outer row
(``FS_STAGE_LEVELS``)::

    PLACE fs_bus: bits 0 to 95 at the inner level, 96 repeaters inner and 49 outer in the middle gap from 959.6 to 1099.76 um
    PLACE fs_stage1_outer: 358 cells in 20.16 1213.38 155.12 1334.34
    PLACE fs_stage1_inner: 672 cells in 20.16 904.38 155.12 1143.16

The north channel became worse, 384 tracks over capacity, 588 in all. Its overflowed edges stood
at the channel's west end beside bank 1, and 61 of the far halves' 145 nets had a cell in the
channel. Timing-driven placement had buffered 121 of the far halves, a buffer-4 repeater driving
about 900 um, against the 0.675 ns that B's 0.9 ns limit leaves at a 25% margin. It buffered them
while the repeaters still moved, and the legalizer put those buffers, which join no region, into
the free rows of the channel below bank 1. A's far halves, at its 1.2 ns limit, had no such
buffer.

Run 22
------

The repeaters are buffer-8 cells (``FS_BUS_REPEATER``), which drive the far half at 0.31 to
0.38 ns at the slow corner once placed, on the four bits read. The cells of the far halves in the
channel fell from 61 to 15, and the channel from 384 tracks to 82, 241 in all. The rest were 12 inverter pairs that
the repair had still inserted early in placement, and 18 buffers on the near halves, driven by
the stage 1 registers themselves.

Run 23
------

Each bit also leaves stage 1 through a buffer-8 driver at its level, and both long halves are kept
from the repair (``flow/stage_levels.tcl``)::

    PLACE fs_bus: 145 drivers at their stages, the bus nets kept from the repair

No cell of a bus net stands in the channel, and the channel has 1 track over capacity. The band
took the load instead: the far halves of the inner bits whose stage 2 registers stand in the
120 um of band below bank 3 run along the band's top beside the middle gap, where the crossbar's
wires already are.

.. list-table:: Global route after its repairs, tracks over the adjusted capacity (gcell edges)
   :header-rows: 1

   * - region
     - run 20
     - run 21
     - run 22
     - run 23
   * - north channel
     - 91 (60)
     - 384 (153)
     - 82 (45)
     - 1 (1)
   * - middle gap
     - 10 (9)
     - 72 (49)
     - 26 (23)
     - 9 (9)
   * - side gaps
     - 1 (1)
     - 1 (1)
     - 0
     - 0
   * - south channel
     - 1 (1)
     - 2 (1)
     - 0
     - 0
   * - centre band and over the macros
     - 79 (64)
     - 129 (105)
     - 133 (102)
     - 200 (154)
   * - all, none short of tracks
     - 182 (135)
     - 588 (309)
     - 241 (170)
     - 210 (164)
   * - bits with 100 um or more of route guide along the north channel
     - 48
     - not counted
     - 17
     - 2

Detailed routing of run 23 ended with no violation, and the timing ECO at 0.02 ns changed no cell
(``TIMING ECO 0 cells new, resized or moved, 0 removed``). Equivalence with D's RTL passed. The
whole sign-off passed every check but ``record``, which a run with ``--record`` then wrote. That
run's ``drc`` and ``lvs`` failed, because run 24 had cleared the variant's GDS while they ran; its
figures had been read before. The sign-off of run 23 made again then passed with ``--release``
(Release 1.5).

.. list-table:: Sign-off of runs 20 and 23, and D (run 14)
   :header-rows: 1

   * - figure
     - D
     - run 20
     - run 23
   * - setup, slow corner
     - +0.802 ns
     - +0.570 ns
     - +0.494 ns, on the arbitration loop
   * - hold, fast and slow corners
     - +0.077, +0.257 ns
     - +0.094 ns fast
     - +0.112, +0.319 ns
   * - worst signal transition
     - 0.836 ns
     - not read
     - 0.707 ns
   * - static IR drop
     - 0.10%, 0.10%
     - not read
     - 0.100% VDD, 0.099% VSS
   * - cell area
     - 927,572 um2 in a 3.098 mm2 core
     - 953,620 um2
     - 959,430 um2 in a 2.649 mm2 core
   * - workload power, typical corner
     - 59.82 mW
     - 62.38 mW
     - 60.60 mW

Run 24
------

Run 24 tried to take the band's load off the far halves. The inner bits' cells that meet the bus
(stage 1's output registers and drivers, and the far halves' loads in stage 2) stood beside the
inner row, and the rest of the inner bits in the band's top below it::

    PLACE fs_stage2_inner: 192 cells in 1904.24 1024.38 2039.52 1143.16
    PLACE fs_stage2_reach: 480 cells in 1904.24 904.38 2039.52 1024.38

It was worse, 996 tracks over capacity after the repairs on 559 edges, none short. Stage 2's
output registers of the inner bits, now in the band's top, run up the east side gap to their pins
beside the outer row, and the gap took 317 tracks of upright overflow beside bank 1's escape
wires. The placement of the peak finder's family registers also moved, and the south middle gap
took 232. The change was taken back, and run 23 was made again from the restored settings, with a
final DEF byte-equal to run 23's.

Arbitration loop
----------------

``make compact-classes`` on run 23 at the slow corner::

    place          1.035  u_lane[6].u_unit.request[2]$_DFF_PN0_/Q -> u_lane[1].u_unit.u_step_gate.u_gate/GATE
    cts            0.814  u_lane[7].u_unit.request[4]$_DFF_PN0_/Q -> u_lane[10].u_unit.u_step_gate.u_gate/GATE
    global route   0.778  u_lane[7].u_unit.request[7]$_DFF_PN0_/Q -> u_lane[0].u_unit.u_step_gate.u_gate/GATE
    final          0.622  u_lane[10].u_unit.request[5]$_DFF_PN0_/Q -> u_lane[9].u_unit.u_step_gate.u_gate/GATE

Sign-off reads the loop at +0.494 ns, from ``u_arbiter.upper[0]`` to lane 4's step gate, against
A's +0.808 ns. The lane array is 1,362 um wide (A's 1,203 um), and the arbiter stands at its west
third, about 1,030 um from the far lane (A: 889 um).

Hold margin of the ECO
----------------------

``make compact-hold-correlation`` compares the flow's hold slack at the fast corner, end by end,
with sign-off's on run 23::

    CORRELATION 9244 ends under 0.2 ns in sign-off; worst flow +0.0968, worst sign-off +0.1117 ns
    CORRELATION from registers: 8929 ends, flow minus sign-off at most +13.3 ps, median +0.7 ps
    CORRELATION from ports: 315 ends, flow minus sign-off at most -9.4 ps, median -14.4 ps

The flow reads at most 13.3 ps better than sign-off, so E's margin of 0.02 ns covers it, and the
ECO keeps it. On E the ports were the optimistic side (18.3 ps) and here they are pessimistic,
because the frame-store inputs now meet their stage registers at the derivative's own reference
register. On run 20 the same comparison gave at most 6.9 ps from registers and 14.2 ps from
ports.

Power against D
---------------

The derivative draws 60.60 mW against D's 59.82 mW. The flops (27.90 mW), macros (12.91 mW) and
units' own cells are D's within 0.03 mW, and the difference lies in cells that the flow adds:

.. list-table::
   :header-rows: 1

   * - cells
     - D
     - run 23
   * - clock tree and gates
     - 1,393 cells, 11.19 mW
     - 1,458 cells, 11.32 mW
   * - placement and timing repair (``rebuffer*``)
     - 7,509 cells, 3.37 mW
     - 7,915 cells, 3.83 mW
   * - hold cells
     - 1,113 cells, 0.27 mW
     - 2,300 cells, 0.48 mW
   * - slew repair (``load_slew*``)
     - 386 cells, 0.63 mW
     - 400 cells, 0.69 mW

The derivative is laid out at the B stepping's 60 ps of hold uncertainty and 0.9 ns transition
limit from its first placement, where D carries A's repair at 40 ps and 1.2 ns with B's 38 hold
buffers. The denser band also needs more repair on its longer and more crowded wires. Run 20
drew 62.38 mW, 1.8 mW more than run 23, almost all in its clock tree (13.37 mW, 1,557 cells).
The tree builder made that tree of 1,512 buffers and inverters with 25,748 um2 and 0.115 ns of
skew, and run 23's of 1,413 with 20,015 um2 and 0.187 ns (A's: 1,348, 19,817 um2, 0.200 ns), from
the same settings.

Not run
-------

The kit's extra DRC rules, which sign-off leaves out above 10,000 cells, ran once on run 23's GDS
beside the release run and found no marker (Release 1.5). Runs 21, 22 and 24 were judged at global
route only, and their detailed routes were not read.
