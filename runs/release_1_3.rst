Release 1.3
===========

Release 1.3 adds the 150 MHz speed grade (run 16) to the four revisions of release 1.2 (runs 12,
12b, 13 and 14). The grade is revision A's frozen RTL synthesized against its own constraints and
laid out anew at 6.666 ns in A's outline, with every pin where A has it (specification, 150 MHz
speed grade). The revisions of release 1.2 are built from their own unchanged inputs.

``make signoff`` ran from a clean checkout of commit 6944237 with an empty home folder: synthesis
of the frozen RTL, of both patched copies and of the frozen RTL against the grade's constraints,
the base layout, the three ECOs, the grade's layout and its timing ECO, the five view sets with
their checks, the sign-off command with ``--release`` on each, the grade's pin comparison with A,
the own checks on each, and the strict antenna deck on D's and the grade's GDS. It took 124
minutes (five sign-off jobs at 14 threads, layouts at 8) and ended with exit status 2 and this
line, because the grade's power and IR drop are open (below)::

    SIGNOFF RUN FAIL: signoff-150

Every other step passed. CI (``make ci``) passed on the same commit from a clean clone with an
empty home folder in 759 s.

Revisions A to D
----------------

The clean run rebuilt A, B, C and D from their own inputs. The synthesized netlists of A, C and D
and the final DEFs of all four are byte for byte those of release 1.2's ``make signoff`` (commit
69108c0). Synthesis now takes the constraints as an argument, and A's default is its own
``func.sdc``, so this shared script changed nothing for them::

    cmp rel13/.../base/6_final.def  rel12/.../base/6_final.def     (equal)
    cmp rel13/.../eco/6_final.def   rel12/.../eco/6_final.def      (equal)
    cmp rel13/.../eco_c/6_final.def rel12/.../eco_c/6_final.def    (equal)
    cmp rel13/.../eco_d/6_final.def rel12/.../eco_d/6_final.def    (equal)

The grade's final DEF is byte for byte the one from which the record of its figures was written
(run 16, ``--record``).

Verdicts
--------

Revisions A to D passed every check at the release bars, where nothing may be open, and the record
check found every main figure within 2% of ``runs/signoff.csv``::

    SIGNOFF PASS bartin_lde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_c: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bartin_lde_d: 32 passed; not applicable: rebuilt, levels

The grade passed 28 checks and failed power and IR drop, the two rows of ``signoff/pending``,
which ``--release`` counts as failures::

    FAIL  power        3 of 4 items passed, 362 s
          fail period/clk: the workload test=workload runs clk at 7.518 ns, and the mode func
          signs it off at 6.666 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 362 s
          error run: the workload's power is not known (period/clk: ...)
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_image_cycles=3.7785e+05 synth_cells=39070 cell_area_um2=9.703e+05
             period_ns=6.666 setup_slack_ns=0.38327 hold_slack_ns=0.11282
    SIGNOFF FAIL bartin_lde_150 (not signed off): 28 passed; failed: power, ir; not applicable:
             frozen, rebuilt, levels, faults

The locked testbench runs ``clk`` at a constant 7.518 ns and fails a run asked for another period
at its first cycle, and sign-off's power check asks for the workload at the grade's 6.666 ns. The
grade's design file therefore runs the bench at 7.518 ns (bench, coverage, mutants and gate
simulation pass on the grade's netlists), and the grade's workload power and static drop are
estimates: at most 70.8 mW at the typical corner at 150 MHz, and about 0.12% a rail (integration
notes, 150 MHz speed grade). The grade is not signed off.

The five view sets passed their checks. The grade's abstract equals A's pin for pin::

    PINS PASS: 551 pins with 608 shapes equal (east 147, inside 2, north 67, south 186, west 149),
    outline 2120.64 x 1534.68 um; antenna figures are not compared

``make g150-pin-probe`` was run once on run 16, outside the release run, and failed as it must::

    MOVED res_ready from x 1092.86 to 1093.82 um
    PINS DIFFER pin res_ready shapes: [('Metal2', (1093.82, 0.0, 1094.02, 0.72))], released
    [('Metal2', (1092.86, 0.0, 1093.06, 0.72))]
    PINS FAIL: 1 differences against build/flow/views/bartin_lde_a.lef
    PIN PROBE PASS: the comparison failed on the moved pin

Own checks
----------

The own checks passed on all five layouts, and the strict antenna deck on D's and the grade's GDS
(0 markers each). The grade's:

.. list-table::
   :header-rows: 1

   * - check
     - 150 MHz grade, run 16
   * - scan shift
     - 8 chains (1,037 or 1,038 registers on chains 0 to 6, 584 on chain 7), 0 mismatches; the
       16 spare flops left out
   * - reset X, RTL and netlist
     - 14 control outputs known in 1,136 samples, both
   * - clock-path slew, every corner and mode, with the grade's constraints
     - 11,044 pins at or under 0.6 ns, worst 0.355 ns at slow, SRAM clock pins 0.113 ns
   * - TopMetal2
     - no shape, no TM2.bR violation
   * - figures
     - utilization 55.38%, ``core_clk`` insertion 1.839 ns
   * - strict antenna deck (``make antenna-strict``)
     - 0 markers, 0 over 1.1 times their limit

Extra DRC rules
---------------

The grade has new base layers, so the kit's extra rules, which a release leaves out above 10,000
cells, were run once on its GDS of run 16, from a copy of its configuration with ``extra_rules``
set (``--only drc``), beside the release run. The deck ran its 862 rules and found no marker::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 4571.5 seconds
    PASS  drc          3 of 3 items passed, 4734 s

Not run
-------

* The grade's workload power and static drop at 6.666 ns, for the locked testbench's reason
  above. Both are estimates.
* The density rules, which fail on the block alone because the flow inserts no fill (run 9).
* The strict antenna deck with a chip wire on every input was not run on the grade. Its inputs
  carry the same diodes as A's, where that run found 0 markers.
* No test patterns for the grade: its chain order differs from A's, and the integration notes say
  that its patterns must come from its own netlist.
