# Bartin-LDE

Bartin-LDE is the slope-sweep lane detection engine of the lane-departure camera processor. It
takes a 128 x 128 bird's-eye image of 8-bit marking response on a 64-bit stream, scores all 32,768
straight candidate paths through it with 12 gather lanes reading eight interleaved 256x64 SRAMs,
picks up to two separated local peaks in each image half, refines each with 225 parabolas, and
sends a header and up to four lane boundaries per image. It is one flat block in IHP SG13G2 at
133 MHz, and it also carries the chip's frame-store write bus from west to east through two
register stages.

![Layout of the base database, run 9](doc/layout.png)

Both revisions are **signed off** on run 9. The base revision (A stepping) gave SIGNOFF PASS at the
specification's base targets, and revision B, the ECO on that routed database for 60 ps of hold
uncertainty and a 0.9 ns transition limit, gave SIGNOFF PASS with its own configuration
(`signoff/bartin_lde_b.toml`). The project's own checks passed on both layouts.

| target | limit | base, run 9 | revision B, run 9b |
|---|---|---|---|
| image time, workload run | at most 738,888 cycles | 377,846 cycles | same RTL |
| setup, slow corner, 5% OCV, 3% uncertainty | slack at least 0 | +0.544 ns | +0.544 ns |
| hold, slow and fast | slack at least 0 | 40 ps uncertainty: +0.253 ns slow, +0.033 ns fast | 60 ps uncertainty: +0.013 ns fast |
| maximum transition, signals | 1.2 ns (base), 0.9 ns (B) | met; none at 0.9 ns or more in the flow's histogram | worst 0.809 ns |
| maximum transition, clock paths | 0.6 ns | 0.361 ns, 0.057 ns at the SRAM clock pins (own check) | same tree |
| static IR drop | 2% a rail | 0.11% | 0.11% |
| DRC, LVS | no marker | 0, clean | 0, clean |
| cells | about 31,000 | 39,023 synthesized at 12 lanes | same netlist plus 25 cells |
| instances changed by the ECO | at most 4% | | 25 added, none resized or moved (0.05%) |
| hold buffers | under 8% of cell area (B) | 0.31% | 0.31% |

Coverage is 99.7% of lines and 98.8% of branches, and 26 of 30 mutants (20 of 20 in control
logic) are caught. The block is 26% above the specification's 31,000 cells, because the peak
finder that the second design review asked for is larger than the plan's. The locked planned size
of 62,000 cells is twice the specification's 31,000, so the configuration tightens the size bar
to 1.5 times 31,000. The sign-off command cannot tighten the locked hold uncertainty or
transition limit, so revision B's targets stand in its own constraint files
(`constraints/func_b.sdc`, `shift_b.sdc`), which sign-off times against, and `make eco` checks
that they differ from the base's in nothing else and that the ECO keeps to the 4% and 8% budgets.
The flow inserts no metal or active fill, so the kit's density rules, which sign-off leaves out,
fail on run 9 (13 rules; every other extra rule of the kit passes).

Since run 9 the flow also places an antenna diode beside every input pin, which guards the gate
behind the pin against a long wire of the chip. Run 11, the layout of the current flow, and its
revision B pass the sign-off's slack and electrical checks (setup +0.491 ns, hold +0.023 ns, and
+0.003 ns with 60 ps of uncertainty) and the strict antenna deck, but have not had a whole sign-off
([input diodes](runs/input_diodes.rst)).

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst),
[testbench](doc/testbench.rst), and the [runs](runs/runs.rst).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants), synthesis and
the flow through global placement with its checks, the equivalence of the placed netlist with the
RTL, and the early sign-off of the constraints on the placed DEF. Other targets:

| target | result |
|---|---|
| `make bench` | every testbench run in the project's simulator, four-state |
| `make place`, `make cts`, `make route`, `make final` | the layout up to that stage, in `build/flow` |
| `make views` | the base's GDS, LEF, netlist, SPEF, an SDC for each mode and a Liberty model for each mode and corner in `build/flow/views`, then their check |
| `make eco`, `make eco-views` | revision B on the base's routed database, and its views and their check in `build/flow/views_eco` |
| `make doc-picture` | the layout picture above, from the base's final DEF |
| `make own-checks` | scan shift through every chain, reset X check, clock-path slew, TopMetal2 spacing, figures |
| `make antenna-strict` | the kit's antenna deck, counting a diode only from the metal that joins it, on a layout's GDS (about 14 minutes) |
| `make signoff` | both revisions from a clean checkout, the sign-off command and the own checks on each |

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis,
layout, simulation and equivalence tools and which step each runs are listed in
[tools/README.rst](tools/README.rst). `build/` is a scratch folder and may be a link.
