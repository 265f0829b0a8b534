Release 1.6
===========

Release 1.6 adds revision F, revision D's function on four 512x64 SRAM macros, laid out anew in
a slot of 2,060.00 x 1,160.00 um at the B stepping's targets (specification, Revision F). Its
final layout is run 25. Revisions A to E, the 150 MHz grade and the compact derivative are built
from their own inputs, unchanged. The compact derivative's pin table now gives every frame-store
pin's height, and its check holds every pin to 5 nm.

``make signoff`` ran from a clean checkout of commit 4067e50 with an empty home folder and the
machine's tool paths (``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``): synthesis of every level, the
base layout, the three ECOs, the layouts of the grade, E, the compact derivative and F with their
timing ECOs, the eight view sets with their checks, the sign-off command with ``--release`` on
each level, the pin comparisons of the grade and E with A, the pin table checks of the compact
derivative and F with their probes, the power of A, the grade, D, E, the derivative and F by
group and unit, the own checks on each, and the strict antenna deck on the GDS of D, the grade,
E, the derivative and F. It took 218 minutes (eight sign-off jobs at 14 threads, layouts
at 8), ran every step, and ended with::

    SIGNOFF RUN FAIL: signoff-e

Every other step passed. CI (``make ci``) passed from a clean clone of commit ca89055 with an
empty home folder in 943 s, and again from commit a88d0f8 in 1004 s.

Verdicts
--------

A to D, the grade, the compact derivative and F passed at the release bars, where nothing may be
open, and E failed on its mutants alone, as in releases 1.4 and 1.5::

    SIGNOFF PASS bartin_lde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_c: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bartin_lde_d: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS bartin_lde_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL bartin_lde_e (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS bartin_lde_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS bartin_lde_f: 30 passed; not applicable: lock, frozen, rebuilt, levels

The clean checkout has no locked limits beside it, so ``lock`` had nothing to compare there. The
project's own build compares them in every run, and its runs of F passed ``lock``. E's line for
the mutants is release 1.4's::

    FAIL  mutants      1 of 2 items passed, 618 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

F passed every check, among them ``faults`` (25 of 25: C's and D's made again on F's sources and
nine of F's own), ``mutants`` (26 of 30, the bar), ``goals`` (the die of 2,389,600 um2 within
2,388,600 to 2,390,600 um2, and the image time) and ``record`` (16 of 16 figures within 2% of run
25's). The pin comparisons of the grade and E with A passed (551 pins, 608 shapes each), and so did
the pin table checks of the compact derivative and F (549 signal pins each) and their probes::

    PIN TABLE PASS: 549 signal pins, 0 failures
    FAIL frame-store input: 1 faults, such as fs_in_data[77] at 1044.120 um, the table gives 1043.700 um
    PIN PROBE PASS: the pin table check failed on the moved pin and on the moved frame-store bit

Revision E stands open on its mutants (runs records, Revision E, Mutants), and is not signed off.

Unchanged levels
----------------

The synthesized netlists of A, C, D, the grade, E and the compact derivative and the final DEFs
of A, B, C, D, the grade, E and the compact derivative are byte for byte those of release 1.5::

    cmp rel16/.../base/6_final.def         rel15/.../base/6_final.def         (equal)
    cmp rel16/.../eco/6_final.def          rel15/.../eco/6_final.def          (equal)
    cmp rel16/.../eco_c/6_final.def        rel15/.../eco_c/6_final.def        (equal)
    cmp rel16/.../eco_d/6_final.def        rel15/.../eco_d/6_final.def        (equal)
    cmp rel16/.../g150_eco/6_final.def     rel15/.../g150_eco/6_final.def     (equal)
    cmp rel16/.../e_eco/6_final.def        rel15/.../e_eco/6_final.def        (equal)
    cmp rel16/.../compact_eco/6_final.def  rel15/.../compact_eco/6_final.def  (equal)

The scripts that name the macro master or the banks now take them as settings (specification,
Revision F), and the floorplan script counts the bus drivers in the side-gap need. The DEFs above
show that every earlier level is laid out as before. F's final DEF and synthesized netlist are
those of run 25 in the project's own build, from which its figures were recorded (``--record``).

Revision F against D and the compact derivative
------------------------------------------------

.. list-table:: Sign-off figures, release run
   :header-rows: 1

   * - figure
     - D (run 14)
     - compact derivative (run 23)
     - F (run 25)
   * - die, core
     - 2120.64 x 1534.68 um (3,254,504 um2), core 3.098 mm2
     - 2060.00 x 1360.00 um (2,801,600 um2), core 2.649 mm2
     - 2060.00 x 1160.00 um (2,389,600 um2), core 2.244 mm2
   * - macros
     - eight 256x64 in two bands of four
     - eight 256x64 in two bands of four
     - four 512x64 in a row north and a row south
   * - setup, slow corner
     - +0.802 ns
     - +0.494 ns, on the arbitration loop
     - +0.534 ns, from ``res_ready`` to the sender's image count
   * - arbitration loop, slow corner
     - not read here
     - +0.494 ns
     - +0.564 ns
   * - SRAM read path, slow corner
     - not read here
     - not read here
     - +0.929 ns (placed without the lead +0.203 ns, flow)
   * - hold, fast and slow corners (60 ps uncertainty)
     - +0.077, +0.257 ns
     - +0.112, +0.319 ns
     - +0.085, +0.310 ns
   * - worst signal transition (limit 0.9 ns)
     - 0.836 ns
     - 0.707 ns
     - 0.696 ns
   * - clock-path transition, slow corner (own check, limit 0.6 ns)
     - 0.344 ns
     - 0.327 ns, 0.062 ns at the SRAM clock pins
     - 0.296 ns, 0.085 ns at the SRAM clock pins
   * - static IR drop, VDD and VSS (limit 2%)
     - 0.10%, 0.10%
     - 0.100%, 0.099%
     - 0.102%, 0.110%
   * - cells of the synthesized netlist (sign-off's count, macros apart)
     - 39,125
     - 39,125
     - 33,845
   * - cell area, and utilization of the core with the macros
     - 930,355 um2
     - 959,431 um2, 64.37%
     - 833,976 um2, 63.92%
   * - hold buffers, share of cell area (limit 8%)
     - 0.99%
     - 1.91%
     - 1.75%
   * - workload power, typical corner
     - 59.82 mW
     - 60.60 mW
     - 57.69 mW
   * - sequential, macros, clock, combinational
     - 27.92, 12.91, 11.19, 7.79 mW
     - 27.90, 12.91, 11.32, 8.48 mW
     - 27.04, 12.66, 12.52, 5.46 mW
   * - global route overflow after the repairs, over the adjusted capacity
     - D's is A's run 12: 29 tracks
     - 210 tracks on 164 gcell edges, none short of tracks
     - none
   * - image time of the workload, directed image 1, engine run
     - 377,846, 376,417, 755,898 cycles
     - 377,846, 376,417, 755,898 cycles
     - 377,846, 376,417, 756,334 cycles

The loop and read-path figures are sign-off's worst setup path to those ends at the slow corner,
read from its timing table, and "not read here" marks figures that this release did not read.
F draws 2.13 mW less than D: the macros 0.25 mW less, since four macros take the idle clock
edges that eight took while the dearer reads are as many, the sequential cells 0.88 mW less with
665 fewer registers, and the combinational cells 2.33 mW less with a smaller die and a crossbar of
four banks. The clock tree draws 1.33 mW more (runs records, Revision F, Power).

Power by unit (``make power-groups`` in the release run, mW):

.. list-table::
   :header-rows: 1

   * - unit
     - D
     - compact derivative
     - F
   * - gather lanes
     - 17.78
     - 17.74
     - 17.22
   * - banks, with the macros
     - 14.68
     - 14.68
     - 14.12
   * - clock tree
     - 10.97
     - 11.10
     - 12.33
   * - buffers, repair and hold cells and ties at the top level
     - 7.79
     - 8.47
     - 5.46
   * - peak finder
     - 4.01
     - 4.01
     - 4.01
   * - image writer
     - 1.39
     - 1.40
     - 1.34
   * - register file
     - 1.25
     - 1.25
     - 1.25
   * - result sender
     - 0.86
     - 0.86
     - 0.86
   * - sweep sequencer
     - 0.66
     - 0.66
     - 0.66
   * - the rest
     - 0.44
     - 0.44
     - 0.44

Own checks of F
---------------

.. list-table::
   :header-rows: 1

   * - check
     - F, run 25
   * - scan shift, with the 512x64 model
     - 8 chains (942 or 943 registers on chains 0 to 6, 584 on chain 7), 0 mismatches; the 16
       spare flops left out
   * - reset X, RTL and netlist
     - 14 control outputs known in 1,136 samples, both
   * - clock-path slew, every corner and mode, with B's constraints
     - 10,081 pins at or under 0.6 ns, worst 0.296 ns at slow and 0.134 ns at fast, the four SRAM
       clock pins 0.085 ns
   * - TopMetal2
     - no shape, no TM2.bR violation
   * - hold buffers and the ECO's changes
     - 1,792 cells, 14,590 of 833,976 um2 (1.75%, under 8%); 4 of 48,879 instances
   * - equivalence of the final netlist with F's RTL
     - equivalent, in ``make f-eco``, and sign-off's ``equiv`` and ``rtl``
   * - floorplan check on the placement
     - passes: die is the slot, core 4,207 sites by 294 rows, 53.40% starting utilization, four
       512x64 banks in their rows and orientations, pin sides, keep-outs, chains, layers; the probe
       with bank 2 turned to R0 fails (``make f-floorplan-probe``, in CI)
   * - pin table
     - 549 signal pins pass, every pin to 5 nm; the probes with ``res_ready`` moved by a pitch and
       with bit 77 moved a track fail
   * - strict antenna deck
     - 0 markers

Extra DRC rules
---------------

The kit's extra rules, which a release leaves out above 10,000 cells, ran once on run 25's GDS,
from a copy of F's configuration with ``extra_rules`` set (``--only drc``), beside the release
run, and found no marker::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 3454.39 seconds
    PASS  drc          3 of 3 items passed, 4256 s

Not run
-------

* The kit's extra DRC rules ran only on F's GDS in this release. Those of A to E, the grade and the
  compact derivative are byte-equal to the GDS on which they ran before (runs records, Release
  1.4 and Release 1.5).
* Density rules: the block carries no fill, and sign-off leaves density out.
* ``make bank-conflicts`` and ``make bench-f`` run in the project's simulator outside
  ``make signoff``; sign-off runs ``make bench-f`` for the one fault that needs it.
* The commits after 4067e50 change only documents and records, which ``make signoff`` does not
  run.
