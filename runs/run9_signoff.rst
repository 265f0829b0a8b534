Whole sign-off of run 9
=======================

Run 9 is the first layout of the RTL frozen after the second review of the plan (R13 to R16 in
the design review). The sequencer sweeps all slopes of each group of 12 offsets, the peak finder
keeps each offset's winner and picks from local peaks, ties go to the middle, and settings reach
an image only through ``COMMIT``. Synthesis grew from 35,553 to 39,031 cells, so the outline, which
follows the synthesized area, grew from 2048.64 x 1466.64 um to 2080.32 x 1489.32 um.

The unchanged flow of run 8 was first run on the new netlist (run 9a). Sign-off of its timing,
layout, logic and decks passed (setup +0.429 ns, hold +0.060 ns), but global routing again left
2,675 tracks of overflow in the north channel. The frame-store placement of `North channel
overflow <north_channel_overflow.rst>`_ then cut that to 47 tracks with no gcell edge over its
tracks after repair, and run 9 is that flow on 8 threads (floorplan to views in 2 minutes 16
seconds).

The whole sign-off (``signoff run signoff/bartin_lde.toml -j 14 --record``, 31 minutes) passed::

    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed, 1070 s
          note: survivor 9, 14, 17, 25 (all)
    PASS  bench        14 of 14 items passed, 42 s
          note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      20 of 20 items passed, 1554 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    figures: setup_slack_ns=0.54404 hold_slack_ns=0.032962 power_mw=59.672 ir_drop_pct=0.106
    SIGNOFF PASS bartin_lde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first whole run on the layout of run 9a had failed the mutant bar with 25 of 30 caught. Of
the five survivors, four change no port value: an unreachable position bit (14), a power-only
clock-gate enable (25), an SRAM enable without reset that only reads during reset (9), and a write
of a stale offset to a peak slot beyond the peak count (17, new with the peak finder). The fifth
(5) forces bank 1's priority mask in the arbiter, so that bank 1 grants nobody while every lane
that asks for it stands below the top of the rotating order. The results stay right, but every
image took about 100,000 cycles longer, and nothing checked the image time exactly. The directed
run now pins the first directed image's time at the design's measured 376,417 cycles, which
catches it. The bench runs took 42 s under the sign-off's load, against 31 s on a quiet machine.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - synthesized cells
     - 35,545
     - 39,023
   * - setup WNS, slow
     - +0.671 ns
     - +0.544 ns
   * - hold WNS, fast and slow
     - +0.074 ns, +0.266 ns
     - +0.033 ns, +0.253 ns
   * - global route overflow
     - 2,869 tracks
     - 47 tracks
   * - hold cells
     - 468 (0.50% of cell area)
     - 306 (0.31%)
   * - cell area
     - 875,448 um2
     - 923,352 um2
   * - power, IR drop
     - 58.4 mW, 0.19%
     - 59.7 mW, 0.11%
   * - image time, workload run
     - 373,775 cycles
     - 377,846 cycles
   * - coverage, lines and branches
     - 99.8%, 99.3%
     - 99.7%, 98.8%
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

Own checks on run 9 (``make own-checks``, 4 minutes) passed: scan shift through all eight chains
(1,037 registers on each ``core_clk`` chain), the four-state reset check (14 control outputs known
in 1,136 samples), clock-path slew at both corners and modes (10,644 pins, worst 0.361 ns at the
slow corner, 0.057 ns at the SRAM clock pins) and TopMetal2 spacing::

    FIGURE utilization_pct 53.86
    FIGURE core_clk_skew_ns 1.066
    FIGURE core_clk_insertion_ns 2.128

The skew figure of the own check is measured over every register of ``core_clk`` including the
SRAM clock pins, which lead by design; sign-off's clock skew is 0.232 ns.

Revision B on run 9
-------------------

``make eco-views`` ran the ECO of `Revision B ECO on run 8 <eco_revision_b.rst>`_ unchanged on
run 9's routed database (46 seconds). Run 9 already meets more of the revision's targets than
run 8 did, because the frame-store gates that gave run 8 its slowest slews now stand beside their
registers::

    ECO cells added 25, resized 0, moved 0, removed 0
    ECO BUDGET 25 of 55537 base instances changed or added (0.05%, at most 4%)
    ECO BUDGET 317 hold cells, 2899 of 923544 um2 (0.31%, under 8%)

The whole sign-off of revision B (``signoff run signoff/bartin_lde_b.toml -j 14 --record``,
25 minutes) passed::

    PASS  electrical   19 of 19 items passed
          slew/func/slow_1p08V_125C 0 pins over; worst fs_bus_repeater_105/A 0.8094 ns (at most 0.9)
    PASS  slack        39 of 39 items passed
    PASS  frozen       7 of 7 items passed
          placement, pins, pin_order, outline, clock_tree, TopMetal1, TopVia1: 0 changes
    figures: setup_slack_ns=0.54404 hold_slack_ns=0.012964 eco_changed_pct=0.045022
    SIGNOFF PASS bartin_lde_b: 30 passed; not applicable: rebuilt, levels, faults, record

Hold with 60 ps of uncertainty ends at +13 ps, on the same scan hop that ends at +33 ps in the
base. The own checks passed on the ECO's layout as well (``make own-checks
CHECKS=build/checks_b CHECK_LAYOUT=build/flow/results/ihp-sg13g2/bartin_lde/eco``, 3 minutes),
with the same chains, tree and figures as the base.

From a clean clone
------------------

``make signoff`` then ran as one command in a fresh clone of the same commit, with an empty home
folder (80 minutes on 8 jobs). It rebuilt both layouts from synthesis, and both sign-offs passed,
the base's record check too, so run 9 repeats within 2% of ``runs/signoff.csv``::

    SIGNOFF PASS bartin_lde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_b: 31 passed; not applicable: rebuilt, levels, faults
    OWN CHECKS PASS
    OWN CHECKS PASS

Density and extra rules
-----------------------

The sign-off configuration leaves out the kit's extra DRC rules and its density rules. Both were
run once on run 9's GDS, from a copy of the configuration with ``extra_rules`` and ``density``
set (``--only drc``, 85 minutes on one core). Every extra rule passed, and 13 density rules
failed, because the flow inserts no metal or active fill::

    FAIL  drc          3 of 16 items passed, 5110 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
          fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
          fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
               for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
          fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'

Fill is not part of the flow yet. Not run: the stricter antenna deck from the closing notes.
