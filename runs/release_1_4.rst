Release 1.4
===========

Release 1.4 adds revision E, D's function with 80 clock gates for workload power, laid out anew
in A's outline with A's pins at the B stepping's targets (specification, Revision E). Its final
layout is run 19. Revisions A to D and the 150 MHz grade are built from their own unchanged
inputs.

``make signoff`` ran from a clean checkout of commit 6120254 with an empty home folder and the
machine's tool paths (``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``): synthesis of the frozen RTL,
of the patched copies of C, D and E and of the frozen RTL against the grade's constraints, the
base layout, the three ECOs, the grade's and E's layouts with their timing ECOs, the six view sets
with their checks, the sign-off command with ``--release`` on each level, the pin comparisons of
the grade and E with A, the power of A, the grade, D and E by group and unit, the own checks on
each, and the strict antenna deck on the GDS of D, the grade and E. It took 144 minutes (six
sign-off jobs at 14 threads, layouts at 8), ran every step, and ended with::

    SIGNOFF RUN FAIL: signoff-e

Every other step passed: the pin comparisons of the grade and E (551 pins, 608 shapes each), the
power groups, the own checks on all six layouts and the strict antenna deck on D, the grade and E
(0 markers each).

The commits after 6120254 change only documents, records and the flow's power report, which
``make signoff`` does not run. CI (``make ci``) passed from a clean clone of commit ed87ebc, whose
inputs are the release's, with an empty home folder in 842 s, and again from commit d2d3b5d in
695 s.

Verdicts
--------

A to D and the grade passed at the release bars, where nothing may be open, and E failed on its
mutants alone, which ``signoff/pending`` lists and the release bars do not excuse::

    SIGNOFF PASS bartin_lde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_c: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bartin_lde_d: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bartin_lde_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL bartin_lde_e (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

E's line for the mutants::

    FAIL  mutants      1 of 2 items passed, 565 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Every other check of E passed, among them ``faults`` (12 of 12), ``power`` (37.56 mW, the goal
at most 50.0) and ``record`` (16 of 16 figures within 2% of run 19's).

Revision E stands open on one item, its mutants (runs records, Revision E, Mutants), and is not
signed off.

Revisions A to D and the grade
------------------------------

The synthesized netlists of A, C, D and the grade and the final DEFs of A, B, C, D and the grade
are byte for byte those of release 1.3.1::

    cmp rel14/.../base/6_final.def      rel131/.../base/6_final.def      (equal)
    cmp rel14/.../eco/6_final.def       rel131/.../eco/6_final.def       (equal)
    cmp rel14/.../eco_c/6_final.def     rel131/.../eco_c/6_final.def     (equal)
    cmp rel14/.../eco_d/6_final.def     rel131/.../eco_d/6_final.def     (equal)
    cmp rel14/.../g150_eco/6_final.def  rel131/.../g150_eco/6_final.def  (equal)

Revision E's final DEF is run 19's, from which its figures were recorded (``--record``).

Testbench of revision E
-----------------------

E's testbench is D's with its expected ``ID`` changed and nothing else. The diff against D's
patched testbench, whole (``build/revision_d/tb`` against ``build/revision_e/tb``; the package and
the model are equal)::

    --- d/tb/lde_tb.sv
    +++ e/tb/lde_tb.sv
    @@ -21,7 +21,7 @@
     
       // ID of revision D
       localparam bit [15:0] ID_BLOCK_CODE  = 16'h4C44;
    -  localparam bit [7:0]  ID_STEPPING    = 8'h01;    // 0 before revision D
    +  localparam bit [7:0]  ID_STEPPING    = 8'h02;    // 0 before revision D, 1 in D
       localparam bit [7:0]  ID_MAP_VERSION = 8'h01;
       localparam bit [31:0] ID_VALUE       = {ID_BLOCK_CODE, ID_STEPPING, ID_MAP_VERSION};
     
    @@ -2130,8 +2130,8 @@
       task automatic id_read(string tag);
         bit [31:0] value;
         read_reg(A_ID, value);
    -    if (op_rresp !== OKAY || value !== 32'h4C44_0101)
    -      fail($sformatf("ID %s: got %h resp %b, by hand 4c440101 resp 00", tag, value, op_rresp));
    +    if (op_rresp !== OKAY || value !== ID_VALUE)
    +      fail($sformatf("ID %s: got %h resp %b, expected %h resp 00", tag, value, op_rresp, ID_VALUE));
       endtask
     
       task automatic id_writes(string tag, bit [31:0] data);
    @@ -2153,7 +2153,7 @@
     
         // after reset
         id_read("after reset");
    -    pass_check("ID reads 4C44_0101 after reset, OKAY");
    +    pass_check($sformatf("ID reads %h after reset, OKAY", ID_VALUE));
     
         // writes under every strobe pattern
         id_writes("after reset", ~ID_VALUE);
    @@ -2183,7 +2183,8 @@
         if (images_done != 1 || exp_beats.size() != 0) fail("image results not all accepted: weak test");
         id_read("after a sweep");
         check_all_regs();
    -    pass_check("ID reads 4C44_0101 during a sweep, after 16 writes in it, and once the image's results were all accepted");
    +    pass_check($sformatf("ID reads %h during a sweep, after 16 writes in it, and once the image's results were all accepted",
    +                         ID_VALUE));
       endtask

The comment above the ``ID`` constants still names revision D. E's design file runs the random
test with seed 121 in place of D's seed 1 (testbench note, Revision E).

Revision E against revision D
-----------------------------

.. list-table:: Sign-off figures, release run
   :header-rows: 1

   * - figure
     - D (run 14)
     - E (run 19)
   * - workload power, typical corner
     - 59.82 mW
     - 37.56 mW (goal at most 50.0 mW)
   * - sequential, macros, clock, combinational
     - 27.92, 12.91, 11.19, 7.79 mW
     - 16.85, 7.33, 8.08, 5.31 mW
   * - setup, slow corner
     - +0.802 ns
     - +0.762 ns
   * - hold, fast and slow corners (60 ps uncertainty)
     - +0.077, +0.257 ns
     - +0.109, +0.347 ns
   * - worst signal transition (limit 0.9 ns)
     - 0.836 ns
     - 0.681 ns
   * - clock-path transition, slow corner (own check, limit 0.6 ns)
     - 0.344 ns
     - 0.401 ns, 0.106 ns at the SRAM clock pins
   * - static IR drop, VDD and VSS (limit 2%)
     - 0.10%, 0.10%
     - 0.089%, 0.092%
   * - cells of the synthesized netlist (sign-off's count, macros apart)
     - 39,125
     - 36,548
   * - hold buffers, share of cell area (limit 8%)
     - 0.99%
     - 2.69%
   * - image time of the workload
     - 377,846 cycles
     - 377,846 cycles
   * - pins against A's abstract
     - A's
     - 551 pins and 608 shapes equal

Power by unit (``make power-groups`` in the release run, mW):

.. list-table::
   :header-rows: 1

   * - unit
     - D
     - E
   * - gather lanes
     - 17.78
     - 13.44
   * - banks, with the macros
     - 14.68
     - 9.02
   * - clock tree
     - 10.97
     - 7.71
   * - buffers and ties at the top level
     - 7.79
     - 5.31
   * - peak finder
     - 4.01
     - 0.35
   * - image writer
     - 1.39
     - 0.33
   * - register file
     - 1.25
     - 0.06
   * - result sender
     - 0.86
     - 0.24
   * - sweep sequencer
     - 0.66
     - 0.66
   * - the rest
     - 0.44
     - 0.43

E's timing ECO in the release run, before and after (flow's timer, extracted wires)::

    TIMING ECO routed       worst slack max 0.701  worst slack min 0.109
    TIMING ECO repaired     worst slack max 0.701  worst slack min 0.109
    TIMING ECO 2 cells new, resized or moved, 0 removed
    TIMING ECO 4 nets routed again

The routed layout met setup and hold in the flow. The two cells are resized by the design repair,
for two nets into or over the macros that need sharper edges.

Own checks of revision E
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - revision E, run 19
   * - scan shift
     - 8 chains (1,037 or 1,038 registers on chains 0 to 6, 584 on chain 7), 0 mismatches; the
       16 spare flops left out
   * - reset X, RTL and netlist
     - 14 control outputs known in 1,136 samples, both
   * - clock-path slew, every corner and mode, with B's constraints
     - 11,652 pins at or under 0.6 ns, worst 0.401 ns at slow and 0.238 ns at fast, SRAM clock
       pins 0.106 ns
   * - TopMetal2
     - no shape, no TM2.bR violation
   * - figures
     - utilization 54.43%, ``core_clk`` insertion 1.840 ns at slow
   * - strict antenna deck
     - 0 markers

Extra DRC rules
---------------

The kit's extra rules, which a release leaves out above 10,000 cells, ran once on run 19's GDS,
from a copy of E's configuration with ``extra_rules`` set (``--only drc``), beside the release
run, and found no marker::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 4215.45 seconds
    PASS  drc          3 of 3 items passed, 4352 s

What each change saved
----------------------

Measured after the tree, before routing, with the flow's own power report (``make power-steps``;
runs records, Revision E):

.. list-table::
   :header-rows: 1

   * - change
     - saved (mW)
   * - lane gates: path constants, velocity, result index and score (48 gates)
     - 5.16
   * - peak finder gates: winner entries, staged result, families, pick, insertion, run (17)
     - 4.93
   * - image writer gates: beat on the accept, write data on the write select (2)
     - 10.39
   * - register file gates: seven settings, commit, read data, shadows (10)
     - 0.74
   * - result sender gates: beat, image time, image count (3)
     - 1.51
   * - bank reads skipped on a repeated address (not made: 19 of 398,787 reads repeat)
     - none
   * - bank address registers gated (not made: they drive the macros' address inputs)
     - not measured

From D's 60.48 mW to E's 37.75 mW after the tree, and 37.56 mW in sign-off on the routed layout.

Not run
-------

* Revision E's mutants stand open at 25 of 30 (bar 26), so E is not signed off.
* Two planted faults of E, ``commit_any_command`` and ``time_every_accept``, are missed by the
  bench and are not planted by sign-off (testbench note, Revision E).
* The density rules, which fail on the block alone because the flow inserts no fill.
* No test patterns for E: its chain order is its own, and the integration notes say that its
  patterns must come from its own netlist.
* The workload power is from a simulation without cell delays, so glitch power is left out.
