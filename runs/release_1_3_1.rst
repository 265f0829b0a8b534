Release 1.3.1
=============

Release 1.3.1 signs off the 150 MHz speed grade of release 1.3. The testbench's core clock now
follows ``+period_ns``, the grade's design file runs the bench at the grade's 6.666 ns, so sign-off
measures the grade's workload power and static drop, and the grade's timing ECO repairs hold with
the 0.02 ns margin that the flow's correlation with sign-off gives (specification, 150 MHz speed
grade). The grade's final layout is run 17, which is run 16's routed database with that ECO.
Revisions A to D are built from their own unchanged inputs.

``make signoff`` ran from a clean checkout of commit 74772cf with an empty home folder: synthesis
of the frozen RTL, of both patched copies and of the frozen RTL against the grade's constraints,
the base layout, the three ECOs, the grade's layout and its timing ECO, the five view sets with
their checks, the sign-off command with ``--release`` on each, the grade's pin comparison with A,
the power of A and the grade by group, the own checks on each, and the strict antenna deck on D's
and the grade's GDS. It took 111 minutes (five sign-off jobs at 14 threads, layouts at 8)
and ended with::

    SIGNOFF RUN PASS

A first start of the same run stopped in synthesis at once, because the environment that it was
given had no ``FLOW_HOME`` (``can't read "::env(FLOW_HOME)"``). It was started again with the
machine's tool paths (``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``) and an empty home folder, as
CI has them. CI (``make ci``) passed from a clean clone of commit 89c53a3, whose commits
after 74772cf change only documents, with an empty home folder in 675 s.

Testbench
---------

The only change to ``tb/lde_tb.sv`` is its clock process and the period check at the start of a
run (testbench note, Clocks and run time). The diff against release 1.3, whole::

    diff --git a/tb/lde_tb.sv b/tb/lde_tb.sv
    index a65b6e3..f1fe672 100644
    --- a/tb/lde_tb.sv
    +++ b/tb/lde_tb.sv
    @@ -56,18 +56,45 @@ module lde_tb;
       localparam int R_CHAOS = 5;
     
       // CLOCKS
    -  // The core clock's half period is a constant. Verilator takes a delay computed at run time for
    -  // one that may be zero, and then evaluates much of the design in its active region as well,
    -  // which cost a sixth of every run. A run asked for another period fails at its start.
    +  // Every clk delay is a constant. Once one delay is computed at run time, Verilator allows for a
    +  // zero delay and evaluates much of the design in its active region, which makes the workload
    +  // run half again as long. The half periods of 6.666 and 7.518 ns have a delay each, and any
    +  // other period in the range is stepped in constant delays down to 1 ps, exact but slower.
       localparam real CLK_PERIOD_NS = 7.518;
    +  localparam real CLK_PERIOD_MIN_NS = 2.0;
    +  localparam real CLK_PERIOD_MAX_NS = 40.0;
     
       real  period_ns = CLK_PERIOD_NS;
    +  int   clk_low_ps;
    +  int   clk_high_ps;
       logic clk;
       logic fs_clk;
     
    +  task automatic clk_wait(int ps);
    +    case (ps)
    +      3333: #3.333;
    +      3759: #3.759;
    +      default: begin
    +        repeat (ps / 1000) #1.0;
    +        repeat (ps / 100 % 10) #0.1;
    +        repeat (ps / 10 % 10) #0.01;
    +        repeat (ps % 10) #0.001;
    +      end
    +    endcase
    +  endtask
    +
       initial begin
    +    void'($value$plusargs("period_ns=%f", period_ns));
    +    clk_low_ps = int'(period_ns * 1000.0) / 2;
    +    clk_high_ps = int'(period_ns * 1000.0) - clk_low_ps;
         clk = 1'b0;
    -    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    +    if (period_ns >= CLK_PERIOD_MIN_NS && period_ns <= CLK_PERIOD_MAX_NS)
    +      forever begin
    +        clk_wait(clk_low_ps);
    +        clk = 1'b1;
    +        clk_wait(clk_high_ps);
    +        clk = 1'b0;
    +      end
       end
     
       // The frame-store clock starts off any core edge and drifts against it. Every fs_clk edge costs
    @@ -2127,8 +2154,8 @@ module lde_tb;
         end
         #0.5;
         $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    -    if (period_ns < 0.999 * CLK_PERIOD_NS || period_ns > 1.001 * CLK_PERIOD_NS) begin
    -      fail($sformatf("clk period of %0.3f ns asked for, the bench runs at %0.3f ns", period_ns, CLK_PERIOD_NS));
    +    if (period_ns < CLK_PERIOD_MIN_NS || period_ns > CLK_PERIOD_MAX_NS) begin
    +      fail($sformatf("clk period of %0.3f ns asked for, the bench runs from %0.1f to %0.1f ns", period_ns, CLK_PERIOD_MIN_NS, CLK_PERIOD_MAX_NS));
           finish_bench();
         end
         case (test_name)

At 7.518 ns every result is release 1.3's:

* Every run of revisions A, C and D prints the same lines as in release 1.3's ``make signoff``,
  apart from the wall time and the source line of ``$finish`` (10, 11 and 12 runs, compared
  line by line).
* A's workload gives 377,846 image cycles.
* Coverage is 99.74% of lines and 98.82% of branches on A (99.74% and 98.83% on C and D).
* 26 of 30 mutants are caught on A, C and D, with the same four survivors (9, 14, 17 and 25) and
  the reasons in the testbench note, and 20 of 20 in control logic.
* Every planted fault of C and D is caught (eight each).

A run that asks for a period outside 2 to 40 ns fails at its first cycle::

    test workload, seed 1, clk period 1.500 ns
    ERROR 1000 cycle 0: clk period of 1.500 ns asked for, the bench runs from 2.0 to 40.0 ns
    BENCH FAIL

The workload run at 7.518 ns, built as sign-off builds it and run five times in turn with release
1.3's bench on one idle core, took a median of 1.72 s with release 1.3's bench and 1.68 s with
this one (13.07 and 13.08 billion instructions, callgrind). At 6.666 ns it took 1.66 s.

``eco/revision_c.patch`` no longer touches the clock, since the bench in ``tb/`` now carries one
that follows ``+period_ns``, and ``eco/revision_d.patch`` is the same change as before on the
new lines. The patched RTL is unchanged, so the netlists of C and D are too.

Revisions A to D
----------------

The synthesized netlists of A, C and D and the final DEFs and netlists of all four are byte for
byte those of release 1.2 (and 1.3)::

    cmp rel131/.../base/6_final.def  rel12/.../base/6_final.def     (equal)
    cmp rel131/.../eco/6_final.def   rel12/.../eco/6_final.def      (equal)
    cmp rel131/.../eco_c/6_final.def rel12/.../eco_c/6_final.def    (equal)
    cmp rel131/.../eco_d/6_final.def rel12/.../eco_d/6_final.def    (equal)

The grade's synthesized netlist and its routed DEF before the ECO equal release 1.3's, and its
final DEF equals the one from which run 17's figures were recorded (``--record``).

Verdicts
--------

Every level passed at the release bars, where nothing may be open::

    SIGNOFF PASS bartin_lde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_c: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bartin_lde_d: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bartin_lde_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The grade at 150 MHz:

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
   * - setup, ``func``, slow
     - +0.383 ns, ``u_lane[3].u_unit.tag[46]`` to ``u_lane[3].u_unit.pixel_second[0]``
   * - hold, ``func``, fast (60 ps)
     - +0.112 ns, ``img_data[37]`` to ``u_writer.beat_data[37]``
   * - hold, ``func``, slow
     - +0.366 ns
   * - worst signal transition, slow
     - 0.676 ns at ``fs_bus_repeater_95/A`` (limit 0.9 ns)
   * - workload power, typical, clk at 6.666 ns
     - 71.51 mW (release 1.3's estimate: at most 70.8 mW)
   * - static IR drop
     - 0.127% VDD at ``rebuffer8995``, 0.143% VSS at ``clkbuf_4_0__f_fs_clk`` (limit 2%;
       estimate about 0.12%)

The grade's timing ECO, in the release run, before and after (flow's timer, extracted wires)::

    TIMING ECO routed       worst slack max 0.333  worst slack min 0.088
    TIMING ECO repaired     worst slack max 0.333  worst slack min 0.092
    TIMING ECO 4 cells new, resized or moved, 0 removed
    TIMING ECO 8 nets routed again

So the routed layout already met setup and hold at 150 MHz in the flow, and sign-off read
+0.383 ns and +0.112 ns on the final layout. The ECO stage stays in ``make g150-eco`` for runs
that land on the wrong side, as run 15 did.

Power of A and the grade by group (``make power-groups``, from the release run's sign-off power
tables)::

    POWER GROUPS A (build/signoff/bartin_lde/power/instances.tsv)
      sequential        7848 cells    27.91 mW  46.7%
      macros               8 cells    12.91 mW  21.6%
      clock             1393 cells    11.18 mW  18.7%
      combinational    46728 cells     7.78 mW  13.0%
      fill            119730 cells     0.00 mW   0.0%
      total           175707 cells    59.79 mW
    POWER GROUPS grade (build/signoff/bartin_lde_150/power/instances.tsv)
      sequential        7864 cells    31.58 mW  44.2%
      macros               8 cells    14.56 mW  20.4%
      clock             1592 cells    15.86 mW  22.2%
      combinational    49360 cells     9.51 mW  13.3%
      fill            118597 cells     0.00 mW   0.0%
      total           177421 cells    71.51 mW

The groups are sorted by cell name and by the tree builder's instance names (integration notes,
150 MHz speed grade). The script fails on a missing table and on a table whose header or fields
it can't read, which was seen once on each::

    POWER GROUPS FAIL /nonexistent: [Errno 2] No such file or directory: '/nonexistent'
    POWER GROUPS FAIL /tmp/bad.tsv: header [..., 'total'], expected [..., 'total_w']

The grade's abstract equals A's pin for pin::

    PINS PASS: 551 pins with 608 shapes equal (east 147, inside 2, north 67, south 186, west 149),
    outline 2120.64 x 1534.68 um; antenna figures are not compared

``make g150-pin-probe`` was run once on run 17 after the release run, in its checkout, and failed
as it must::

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
     - 150 MHz grade, run 17
   * - scan shift
     - 8 chains (1,037 or 1,038 registers on chains 0 to 6, 584 on chain 7), 0 mismatches; the
       16 spare flops left out
   * - reset X, RTL and netlist
     - 14 control outputs known in 1,136 samples, both
   * - clock-path slew, every corner and mode, with the grade's constraints
     - 11,044 pins at or under 0.6 ns, worst 0.355 ns at slow and 0.198 ns at fast, SRAM clock
       pins 0.113 ns
   * - TopMetal2
     - no shape, no TM2.bR violation
   * - figures
     - utilization 55.25%, ``core_clk`` registers' arrival 1.751 to 1.959 ns at slow

Extra DRC rules
---------------

The kit's extra rules, which a release leaves out above 10,000 cells, ran once on run 17's GDS,
from a copy of the grade's configuration with ``extra_rules`` set (``--only drc``), beside the
release run. The deck ran its 862 rules and found no marker::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 4215.03 seconds
    PASS  drc          3 of 3 items passed, 4352 s

Not run
-------

* The density rules, which fail on the block alone because the flow inserts no fill (run 9).
* The strict antenna deck with a chip wire on every input was not run on the grade. Its inputs
  carry the same diodes as A's, where that run found 0 markers.
* No test patterns for the grade: its chain order differs from A's, and the integration notes say
  that its patterns must come from its own netlist.
* The workload power is from a simulation without cell delays, so glitch power is left out.
