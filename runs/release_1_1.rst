Release 1.1
===========

Release 1.1 adds revision C (run 13) to the two revisions of release 1.0 (runs 12 and 12b).
Revision C is a functional ECO on revision B's routed database: header bits 22 and 23 flag an
image half with more than 16 local peaks, and 112 spare cells stand in seven islands for a later
metal-only fix (specification, Revision C). The RTL, model and testbench changes are a patch that
make applies to a copy, so revisions A and B are built from release 1.0's files.

``make signoff`` ran once from a clean checkout of commit ec8acc7 with an empty home folder:
synthesis of the frozen and the patched RTL, the base layout, both ECOs, the three view sets with
their checks, the sign-off command with ``--release`` on each revision, and the own checks on
each. It took 48 minutes (14 sign-off jobs, layouts at 8 threads) and ended with exit status 0.
Revision C's final DEF is byte for byte the one from which the record of its figures was written
by a whole ``--record`` run before.

Revisions A and B
-----------------

The clean run rebuilt A and B from release 1.0's inputs. The synthesized netlist and the final DEF
of A, and the final DEF of B, are byte for byte those of release 1.0's own ``make signoff`` (commit
a1b3a14)::

    cmp rel11/.../base/6_final.def rel10/.../base/6_final.def    (equal)
    cmp rel11/.../eco/6_final.def  rel10/.../eco/6_final.def     (equal)

Two things changed around them. The hand-off SDC of every revision is now written by OpenSTA from
the hand-off netlist and parasitics, because the router's copy of the port-budget procedures chose
another ``axi_clk`` reference register than OpenSTA on revision C, and C's view check failed on
all 196 AXI port lines. A and B's SDCs read the same as before in their view checks. And the
README picture now colours the placed cells by unit.

Revision C
----------

``scripts/functional_patch.py`` compared the netlists of the frozen and the patched RTL by random
simulation, with registers and ports as free inputs, and found eight changed register inputs::

    PATCH u_sender.res_data[22]$_DFFE_PN0P_ D: multiplexer on state \u_sequencer.sweep_done$_DFF_PN0_ Q, old logic at 0
    PATCH u_sender.res_data[23]$_DFFE_PN0P_ D: multiplexer on state \u_sequencer.sweep_done$_DFF_PN0_ Q, old logic at 0
    PATCH 8 changed register inputs, 2 new registers, 2 multiplexers, 9 cells copied

The eight are the D, clock and reset pins of the two new flags and the D pins of header bits 22
and 23. A first version copied whole cones, with reuse only of nets whose structure matched. It
found 3,848 changed inputs, because synthesis restructures logic far from the change, and even the
frame-store stages came out different. Comparing next-state functions by simulation brought that
to the eight, and copying the header bits' cones then put about 30 new cells behind the boundary
selection, which missed setup by 0.34 ns at slow. The multiplexer on ``sweep_done`` leaves the old
logic in place and adds one cell to the path, and the same ECO then met setup at +0.75 ns in the
flow.

.. list-table:: Revision C against revision B
   :header-rows: 1

   * - figure
     - B, run 12b
     - C, first try (cone copies)
     - C, run 13
   * - cells added by the ECO
     - 38 (to A)
     - 168, 8 removed
     - 137, none removed
   * - setup, slow, flow's final report
     - +0.81 ns
     - -0.34 ns
     - +0.75 ns
   * - setup, slow, sign-off
     - +0.808 ns
     - not run
     - +0.802 ns
   * - hold, fast, sign-off (60 ps)
     - +0.077 ns
     - not run
     - +0.077 ns
   * - worst signal slew, sign-off
     - 0.843 ns
     - not run
     - 0.836 ns

The 137 added cells are the 9 copied cells, the 2 multiplexers and the 2 new flags, 112 spare
cells with their 7 tie cells, and 5 buffers of the repair. The budgets::

    ECO BUDGET cells added 137, resized 0, moved 0, removed 0
    ECO BUDGET 137 of 56015 base instances changed or added (0.24%, at most 4%)
    ECO BUDGET 1113 hold cells, 9201 of 930355 um2 (0.99%, under 8%)

The equivalence run at the end of ``make eco-c`` proved the routed netlist equal to the patched
RTL, with ``scan_en`` held at 0, and exited 0 (the run's log excerpt is in the tools note).

Verdicts
--------

All three revisions passed every check at the release bars, where nothing may be open, and the
record check found every main figure within 2% of runs/signoff.csv::

    signoff run signoff/bartin_lde.toml --release -j 14
    SIGNOFF PASS bartin_lde: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/bartin_lde_b.toml --release -j 14
    PASS  frozen       7 of 7 items passed, 149 s
    PASS  record       17 of 17 items passed, 0 s
    figures: setup_slack_ns=0.80759 hold_slack_ns=0.076563 eco_changed_pct=0.067895
    SIGNOFF PASS bartin_lde_b: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/bartin_lde_c.toml --release -j 14
    PASS  bench        15 of 15 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  frozen       8 of 8 items passed, 149 s
          note: clock_tree: frozen.except allows 16 changes
    PASS  rtl          7 of 7 items passed, 285 s
    PASS  mutants      2 of 2 items passed, 339 s
    PASS  gatesim      22 of 22 items passed, 348 s
    PASS  faults       8 of 8 items passed, 108 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=39213 cell_area_um2=9.3036e+05 power_mw=59.815 setup_slack_ns=0.80193
             hold_slack_ns=0.076563 eco_changed_pct=0.24461
    SIGNOFF PASS bartin_lde_c: 32 passed; not applicable: rebuilt, levels

The 16 clock-tree changes that revision C's frozen table excepts are the two new flags and the 14
spare flops. Sign-off's equivalence of C compares its final netlist with the patched RTL's
netlist (``files.synth``), and its ``rtl`` check with the patched RTL. The drawn mutants have the
same four survivors as release 1.0 (9, 14, 17, 25), none in the new logic. The three view sets
passed their checks, revision C's models within 3.5 ps of its block::

    VIEWS C bartin_lde_c_func_slow.lib: 1042 port times, worst difference -2.7 ps at res_data[54] min
    VIEWS C bartin_lde_c_shift_slow.lib: 1058 port times, worst difference -3.5 ps at scan_out[6] min
    VIEWS C PASS

Worst paths of revision C
-------------------------

From the release run's timing reports (``python3 scripts/worst_paths.py build/signoff/bartin_lde_c``),
setup at slow and hold at fast, in ``func``. Shift has the same hold paths.

.. list-table::
   :header-rows: 1

   * - check, clock
     - slack (ns)
     - path
   * - setup, ``core_clk``
     - +0.802
     - ``res_ready`` to ``u_sender.res_data[22]``, 20 cells, through the new multiplexer
   * - setup, ``axi_clk``
     - +2.376
     - ``axi_araddr[6]`` to ``u_regs.axi_rdata[10]``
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

The new multiplexer made header bit 22 the worst ``core_clk`` setup end, 6 ps below revision B's
worst. Every hold path is revision B's. If bit 22 ever limits, the multiplexer can move ahead of
the boundary selection, which the function allows, or a spare ``mux2`` can take over the select.

Own checks
----------

The own checks (``make own-checks``) passed on all three layouts in the same run. Revision C's:

.. list-table::
   :header-rows: 1

   * - check
     - revision C, run 13
   * - scan shift
     - 8 chains, chain 2 with 1,039 registers, 0 mismatches; 14 spare flops left out
   * - reset X, RTL and netlist
     - 14 control outputs known in 1,136 samples, both
   * - clock-path slew, every corner and mode
     - 10,648 pins at or under 0.6 ns, worst 0.344 ns at slow, SRAM clock pins 0.057 ns
   * - TopMetal2
     - no shape, no TM2.bR violation
   * - figures
     - utilization 54.09%, ``core_clk`` insertion 2.111 ns

The scan-chain and clock-slew checks leave out the spare flops, whose clock is tied low. Each still
fails on a flop of another name, or on a spare whose clock is not tied, which was seen once on an
edited netlist and DEF.

Antennas
--------

The stricter antenna deck of the sign-off command's closing notes (``make antenna-strict``) ran on
revision C's GDS of run 13 in 10 minutes on two threads::

    ANTENNA 0 markers, 0 over 1.1 times their limit
    ANTENNA PASS

It was not run again with a chip wire on every input, since revision C changes no pin and no net
at a port.

What was not run
----------------

* The kit's extra DRC rules and density rules, as in release 1.0: the block carries no fill.
* The sign-off command's drawn mutants reach none of the new logic. The eight faults of the
  new logic are planted instead (testbench note, Revision C), and one more, a flag that ``rst_n``
  does not clear, survives because no port can show it.
* Flat timing of the block inside a chip, since there is no chip netlist here.
