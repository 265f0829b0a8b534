Release 1.5
===========

Release 1.5 adds the compact derivative, revision D's function laid out anew in the camera
processor's smaller slot of 2,060.00 x 1,360.00 um at the B stepping's targets (specification,
Compact derivative). Its final layout is run 23. Revisions A to E and the 150 MHz grade are built
from their own inputs, unchanged but for the comment above the ``ID`` constants in E's testbench.

``make signoff`` ran from a clean checkout of commit 13cdd72 with an empty home folder and the
machine's tool paths (``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``): synthesis of the frozen RTL,
of the patched copies of C, D and E, of the frozen RTL against the grade's constraints and of D's
RTL against B's, the base layout, the three ECOs, the layouts of the grade, E and the derivative
with their timing ECOs, the seven view sets with their checks, the sign-off command with
``--release`` on each level, the pin comparisons of the grade and E with A, the derivative's pin
table check and its probe, the power of A, the grade, D, E and the derivative by group and unit,
the own checks on each, and the strict antenna deck on the GDS of D, the grade, E and the
derivative. It took 156 minutes (seven sign-off jobs at 14 threads, layouts at 8), ran every
step, and ended with::

    SIGNOFF RUN FAIL: signoff-e

Every other step passed: the pin comparisons of the grade and E, the derivative's pin table check
and probe, the power groups, the own checks on all seven layouts, and the strict antenna deck on
D, the grade, E and the derivative (0 markers each).

CI (``make ci``) passed from a clean clone of commit 13cdd72 with an empty home folder in 764 s,
beside the release run, and again from commit b415851, whose inputs are the release's, in 731 s.

Verdicts
--------

A to D, the grade and the compact derivative passed at the release bars, where nothing may be
open, and E failed on its mutants alone, as in release 1.4::

    SIGNOFF PASS bartin_lde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_c: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bartin_lde_d: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bartin_lde_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL bartin_lde_e (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bartin_lde_compact: 31 passed; not applicable: frozen, rebuilt, levels

E's line for the mutants is release 1.4's::

    FAIL  mutants      1 of 2 items passed, 557 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The derivative passed every check, among them ``faults`` (16 of 16, C's and D's), ``mutants``
(26 of 30, D's draw), ``goals`` (the die of 2,801,600 um2 within 2,800,600 to 2,802,600 um2, and
the image time) and ``record`` (16 of 16 figures within 2% of run 23's). The pin comparisons of the
grade and E with A passed (551 pins, 608 shapes each), and so did the derivative's pin table check
(549 signal pins) and its probe, which failed on the copy with ``res_ready`` moved::

    PIN TABLE PASS: 549 signal pins, 0 failures
    PIN PROBE PASS: the pin table check failed on the moved pin

Revision E stands open on its mutants, as in release 1.4 (runs records, Revision E, Mutants), and
is not signed off.

Unchanged levels
----------------

The synthesized netlists of A, C, D, the grade and E and the final DEFs of A, B, C, D, the grade
and E are byte for byte those of release 1.4::

    cmp rel15/.../base/6_final.def      rel14/.../base/6_final.def      (equal)
    cmp rel15/.../eco/6_final.def       rel14/.../eco/6_final.def       (equal)
    cmp rel15/.../eco_c/6_final.def     rel14/.../eco_c/6_final.def     (equal)
    cmp rel15/.../eco_d/6_final.def     rel14/.../eco_d/6_final.def     (equal)
    cmp rel15/.../g150_eco/6_final.def  rel14/.../g150_eco/6_final.def  (equal)
    cmp rel15/.../e_eco/6_final.def     rel14/.../e_eco/6_final.def     (equal)
    cmp rel15/.../synth_e/bartin_lde.v  rel14/.../synth_e/bartin_lde.v  (equal)

E's patch changes one comment line of its testbench, which now names revision E::

    -  // ID of revision D
    +  // ID of revision E

The shared placement and floorplan scripts changed for the derivative (the stage gates' search in
a file of its own, the side-gap need, the bus's repeater cell as a setting). The DEFs above show
that A to E and the grade are laid out as before.

The derivative's final DEF and synthesized netlist are those of run 23 in the project's own build,
from which its figures were recorded (``--record``).

The derivative against revision D
---------------------------------

.. list-table:: Sign-off figures, release run
   :header-rows: 1

   * - figure
     - D (run 14)
     - compact derivative (run 23)
   * - die, core
     - 2120.64 x 1534.68 um (3,254,504 um2), core 3.098 mm2
     - 2060.00 x 1360.00 um (2,801,600 um2), core 2.649 mm2
   * - setup, slow corner
     - +0.802 ns
     - +0.494 ns, on the arbitration loop
   * - hold, fast and slow corners (60 ps uncertainty)
     - +0.077, +0.257 ns
     - +0.112, +0.319 ns
   * - worst signal transition (limit 0.9 ns)
     - 0.836 ns
     - 0.707 ns
   * - clock-path transition, slow corner (own check, limit 0.6 ns)
     - 0.344 ns
     - 0.327 ns, 0.062 ns at the SRAM clock pins
   * - static IR drop, VDD and VSS (limit 2%)
     - 0.10%, 0.10%
     - 0.100%, 0.099%
   * - cells of the synthesized netlist (sign-off's count, macros apart)
     - 39,125
     - 39,125
   * - cell area, and utilization of the core with the macros
     - 930,355 um2
     - 959,431 um2, 64.37%
   * - hold buffers, share of cell area (limit 8%)
     - 0.99%
     - 1.91%
   * - workload power, typical corner
     - 59.82 mW
     - 60.60 mW
   * - sequential, macros, clock, combinational
     - 27.92, 12.91, 11.19, 7.79 mW
     - 27.90, 12.91, 11.32, 8.48 mW
   * - global route overflow after the repairs, over the adjusted capacity
     - D's is A's run 12: 29 tracks
     - 210 tracks on 164 gcell edges, none short of tracks
   * - image time of the workload
     - 377,846 cycles
     - 377,846 cycles

The derivative draws 0.78 mW more than D, in hold, repair and clock cells that its layout at the B
stepping's targets from the first placement and its denser band add (runs records, Compact
derivative, Power against D).

Power by unit (``make power-groups`` in the release run, mW):

.. list-table::
   :header-rows: 1

   * - unit
     - D
     - compact derivative
   * - gather lanes
     - 17.78
     - 17.74
   * - banks, with the macros
     - 14.68
     - 14.68
   * - clock tree
     - 10.97
     - 11.10
   * - buffers, repair and hold cells and ties at the top level
     - 7.79
     - 8.47
   * - peak finder
     - 4.01
     - 4.01
   * - image writer
     - 1.39
     - 1.40
   * - register file
     - 1.25
     - 1.25
   * - result sender
     - 0.86
     - 0.86
   * - sweep sequencer
     - 0.66
     - 0.66
   * - the rest
     - 0.44
     - 0.44

Own checks of the derivative
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - compact derivative, run 23
   * - scan shift
     - 8 chains (1,037 or 1,038 registers on chains 0 to 6, 584 on chain 7), 0 mismatches; the
       16 spare flops left out
   * - reset X, RTL and netlist
     - 14 control outputs known in 1,136 samples, both
   * - clock-path slew, every corner and mode, with B's constraints
     - 10,778 pins at or under 0.6 ns, worst 0.327 ns at slow and 0.194 ns at fast, SRAM clock
       pins 0.062 ns
   * - TopMetal2
     - no shape, no TM2.bR violation
   * - hold buffers
     - 2,300 cells, 18,371 of 959,431 um2 (1.91%, under 8%)
   * - equivalence of the final netlist with D's RTL
     - equivalent, in ``make compact-eco``, and sign-off's ``equiv`` and ``rtl``
   * - floorplan check on the placement
     - passes: die is the slot, core 4,207 sites by 347 rows, 53.72% starting utilization, pin
       sides, keep-outs, orientations, chains, layers
   * - pin table
     - 549 signal pins pass; the probe with ``res_ready`` moved by a pitch fails
   * - strict antenna deck
     - 0 markers

Extra DRC rules
---------------

The kit's extra rules, which a release leaves out above 10,000 cells, ran once on run 23's GDS,
from a copy of the derivative's configuration with ``extra_rules`` set (``--only drc``), beside
the release run, and found no marker::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 1416.36 seconds
    PASS  drc          3 of 3 items passed, 1533 s

Not run
-------

* The kit's extra DRC rules ran only on the derivative's GDS in this release. Those of A to E and
  the grade are byte-equal to the GDS on which they ran before (runs records, Release 1.4).
* Density rules: the block carries no fill, and sign-off leaves density out.
* The derivative's runs 21, 22 and 24 were judged at global route only, and their detailed routes
  were not read.
* The commits after 13cdd72 change only documents and records, which ``make signoff`` does not
  run.
