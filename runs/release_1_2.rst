Release 1.2
===========

Release 1.2 adds revision D (run 14) to the three revisions of release 1.1 (runs 12, 12b and 13).
Revision D is a metal-only ECO on revision C's routed database: ``ID`` reads 0x4C44_0101, with
the stepping in bits 15:8, where A, B and C read 0x4C44_0001 (specification, Revision D). The
RTL, model and testbench changes are a patch on revision C's patched copy, so revisions A, B and
C are built from their own unchanged inputs.

``make signoff`` ran from a clean checkout of commit 69108c0 with an empty home folder:
synthesis of the frozen RTL and of both patched copies, the base layout, the three ECOs, the four
view sets with their checks, the sign-off command with ``--release`` on each revision, the own
checks on each, and the strict antenna deck on revision D's GDS. It took 83 minutes (14
sign-off jobs, layouts at 8 threads) and ended with exit status 0.

The first such run, from commit 913ef6a, failed at its end. All four revisions passed the sign-off
command at the release bars, and the own checks passed on A, B and C, but the own reset check of
D stopped on its first register read::

    RESET X read of 0x00: 4c440101, response 00 after 3 AXI cycles, expected 4c440001, 00
    RESET X FAIL: simulator exit 1, log build/checks_d/reset_x/rtl/sim.log
    OWN CHECKS FAIL: reset-x

The check's testbench expected A's ``ID``. It now takes the stepping's value from make
(``CHECK_ID``, 0x4C44_0101 for D), and it still fails on D without it. Between the two runs only
that check and documents changed, and the layouts of both runs are the same to the byte.

Revisions A, B and C
--------------------

The clean run rebuilt A, B and C from their own inputs. The synthesized netlists of A and C and
the final DEFs of all three are byte for byte those of release 1.1's own ``make signoff`` (commit
ec8acc7)::

    cmp rel12/.../base/6_final.def  rel11/.../base/6_final.def     (equal)
    cmp rel12/.../eco/6_final.def   rel11/.../eco/6_final.def      (equal)
    cmp rel12/.../eco_c/6_final.def rel11/.../eco_c/6_final.def    (equal)

Revision D's final DEF is byte for byte the one from which the record of its figures was written
by a whole ``--record`` run before.

Revision D
----------

``scripts/stepping_taps.py`` found one changed register and the taps for the fix::

    changed register \u_regs.axi_rdata[8]$_DFFE_PP_: old next state OR the ID read
    id_decode: _04699_ net12452
    read_fire: _04669_ net15760

and ``eco/revision_d.tcl`` chose and wired them::

    ECO tap net12452, 131 um from the spare
    ECO tap _04669_ left out, 8 loads
    ECO tap net15760, 561 um from the spare
    ECO u_regs.axi_rdata\[8\]$_DFFE_PP_: _35918_ (sg13g2_o21ai_1) pin B1 through spare_registers_13
    ECO spares used: spare_registers_4 spare_registers_13
    ECO 2 nets routed again: spare_registers_low _04798_
    ECO 5 nets joined: net12452 net15760 stepping_id_read_n _04798_ stepping_rdata_8
    ECO cells added 0, resized 0, moved 0, removed 0

Sign-off's frozen table found 0 changes to the base layers, pins, pin order, outline, clock tree,
TopMetal1 and TopVia1, with 6 nets routed again, and the mask comparison of D's GDS with C's gave
eight changed masks and no base layer::

    MASKS changed: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    MASKS PASS: no base layer differs

How the wiring came to this, and why it changes Metal4 and Metal5, is in the record of the
metal-only ECO (`Metal-only ECO of revision D <metal_eco_revision_d.rst>`_). The equivalence run
at the end of ``make eco-d`` proved the routed netlist equal to D's patched RTL, with ``scan_en``
held at 0 (the run's log excerpt is in the tools note). Sign-off's equivalence compared it with
the synthesized netlist of D's RTL (``files.synth``), and its ``rtl`` check with D's RTL.

Spare cells used and left, by island:

.. list-table::
   :header-rows: 1

   * - island
     - used
     - left
   * - register file (``spare_registers_*``)
     - ``spare_registers_4`` (``nand2_2``), ``spare_registers_13`` (``and2_2``)
     - 14
   * - lanes 0 to 5, lanes 6 to 11, bank arbiter, peak finder, sweep sequencer, result sender
     - none
     - 16 each

Verdicts
--------

All four revisions passed every check at the release bars, where nothing may be open, and the
record check found every main figure within 2% of runs/signoff.csv::

    signoff run signoff/bartin_lde.toml --release -j 14
    SIGNOFF PASS bartin_lde: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/bartin_lde_b.toml --release -j 14
    SIGNOFF PASS bartin_lde_b: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/bartin_lde_c.toml --release -j 14
    SIGNOFF PASS bartin_lde_c: 32 passed; not applicable: rebuilt, levels

    signoff run signoff/bartin_lde_d.toml --release -j 14
    PASS  bench        16 of 16 items passed, 31 s
    PASS  electrical   19 of 19 items passed, 96 s
    PASS  slack        39 of 39 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  frozen       7 of 7 items passed, 197 s
    PASS  rtl          7 of 7 items passed, 327 s
    PASS  gatesim      24 of 24 items passed, 354 s
    PASS  ir           2 of 2 items passed, 380 s
    PASS  mutants      2 of 2 items passed, 425 s
    PASS  lvs          10 of 10 items passed, 498 s
    PASS  drc          3 of 3 items passed, 526 s
    PASS  faults       8 of 8 items passed, 113 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=39125 cell_area_um2=9.3036e+05 power_mw=59.816 setup_slack_ns=0.80201
             hold_slack_ns=0.076563 eco_changed_pct=0
    SIGNOFF PASS bartin_lde_d: 32 passed; not applicable: rebuilt, levels

Revision D's frozen items are its base layers, pins, pin order, outline and clock tree, and the
layers TopMetal1 and TopVia1, with no exception. Its worst signal transition is 0.836 ns
(``res_data[32]``, as in C), and its IR drop 0.10% on each rail. The drawn mutants have the same
four survivors as release 1.0 (9, 14, 17, 25), none in the new logic, and the eight planted faults
of D's new logic were all caught. The four view sets passed their checks, revision D's models
within 3.5 ps of its block::

    VIEWS D bartin_lde_d_func_slow.lib: 1042 port times, worst difference -2.7 ps at res_data[54] min
    VIEWS D bartin_lde_d_shift_slow.lib: 1058 port times, worst difference -3.5 ps at scan_out[6] min
    VIEWS D PASS

Worst paths of revision D
-------------------------

From the release run's timing reports (``python3 scripts/worst_paths.py build/signoff/bartin_lde_d``),
setup at slow and hold at fast, in ``func``. Shift has the same hold paths.

.. list-table::
   :header-rows: 1

   * - check, clock
     - slack (ns)
     - path
   * - setup, ``core_clk``
     - +0.802
     - ``res_ready`` to ``u_sender.res_data[22]``, 20 cells, revision C's worst
   * - setup, ``axi_clk``
     - +2.369
     - ``axi_araddr[6]`` to ``u_regs.axi_rdata[10]``, 23 cells (C: +2.376)
   * - setup, ``fs_clk``
     - +1.820
     - ``fs_in_valid`` to ``u_fs_stage1.out_data[95]``
   * - hold, ``core_clk``
     - +0.110
     - ``u_writer.write_data[1]`` to the SRAM of bank 0
   * - hold, ``axi_clk``
     - +0.133
     - ``u_bank[6].u_unit.read_data[26]`` to ``u_regs.threshold_committed[8]``
   * - hold, ``fs_clk``
     - +0.077
     - ``fs_in_data[63]`` to ``u_fs_stage1.skid_data[63]``

Every worst path is revision C's, and the ``axi_clk`` setup end reads 7 ps below C's. The new path from ``axi_arvalid`` through the read fire, the two spare gates and
``B1`` of read-data bit 8's input cell is not the worst of ``axi_clk``. Its latest allowed
arrival at ``axi_arvalid`` came 0.836 ns earlier than in C at slow and stays 12.501 ns after the
AXI clock edge, against the input budget of 7.5 ns (integration notes, Revision D).

Own checks
----------

The own checks (``make own-checks``) passed on all four layouts in the same run, and the strict
antenna deck on revision D's GDS. Revision D's:

.. list-table::
   :header-rows: 1

   * - check
     - revision D, run 14
   * - scan shift
     - 8 chains, chain 2 with 1,039 registers, 0 mismatches; 14 spare flops left out
   * - reset X, RTL and netlist, with D's ``ID`` expected
     - 14 control outputs known in 1,136 samples, both
   * - clock-path slew, every corner and mode
     - 10,648 pins at or under 0.6 ns, worst 0.344 ns at slow, SRAM clock pins 0.057 ns
   * - TopMetal2
     - no shape, no TM2.bR violation
   * - figures
     - utilization 54.09%, ``core_clk`` insertion 2.111 ns
   * - strict antenna deck (``make antenna-strict``)
     - 0 markers, 0 over 1.1 times their limit

The strict deck was not run with a chip wire on every input, since revision D changes no pin and
no net at a port.

Extra DRC rules
---------------

The kit's extra rules are outside the release configuration, because sign-off leaves them out of
a release of over 10,000 cells. They were run once on revision D's GDS of run 14, from a copy of D's
configuration with ``extra_rules`` set (``--only drc``), while the other work went on. The deck ran
its 862 rules with the extra ones and found no marker::

    Rule LBE.f: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 4126.23 seconds
    PASS  drc          3 of 3 items passed, 4256 s

The whole run took 71 minutes, 69 of them in the extra rules on one core. They last ran on run 9.

Not run
-------

* The density rules, which fail on the block alone because the flow inserts no fill (run 9),
  were not run again.
* The strict antenna deck was run on revision D's GDS only. A, B and C have not changed since
  release 1.1, where it found 0 markers on each.
* No gate-level simulation of D's capture patterns: test patterns are the chip's, and the
  integration notes say that D's must come from D's netlist.
