# Bartin-LDE

Bartin-LDE is the slope-sweep lane detection engine of the lane-departure camera processor. It
takes a 128 x 128 bird's-eye image of 8-bit marking response on a 64-bit stream, scores all 32,768
straight candidate paths through it with 12 gather lanes reading eight interleaved 256x64 SRAMs,
keeps the best two separated candidates of each image half, refines each with 225 parabolas, and
sends a header and up to four lane boundaries per image. It is one flat block in IHP SG13G2 at
133 MHz, and it also carries the chip's frame-store write bus from west to east through two
register stages.

![Layout of the base database](doc/layout.png)

The base revision (A stepping) is **signed off**: the whole sign-off run on run 8 gave SIGNOFF PASS
at the specification's base targets, and the project's own checks passed on the same layout. The
revision B ECO (60 ps hold uncertainty, 0.9 ns slew) is not written yet, so the hand-off of both
databases is not complete. The figures come from run 8.

| target | limit | measured (run 8) |
|---|---|---|
| image time, workload run | at most 738,888 cycles | 373,775 cycles |
| setup, slow corner, 5% OCV, 3% uncertainty | slack at least 0 | +0.671 ns |
| hold, slow and fast, 40 ps uncertainty | slack at least 0 | +0.266 ns slow, +0.074 ns fast |
| maximum transition, signals | 1.2 ns | met; no pin at 0.9 ns or more (flow histogram) |
| maximum transition, clock paths | 0.6 ns | 0.34 ns at the slow corner, 0.11 ns at the SRAM clock pins (own check) |
| static IR drop | 2% a rail | 0.19% |
| DRC, LVS | no marker | 0, clean |
| cells | about 31,000 | 35,545 synthesized at 12 lanes |
| hold buffers, revision B | under 8% of cell area | ECO not written; 0.50% in the base |

Coverage is 99.8% of lines and 99.3% of branches, and 26 of 30 mutants (20 of 20 in control
logic) are caught. The locked planned size of 62,000 cells is twice the specification's 31,000,
so the configuration tightens the size bar to 1.5 times 31,000.

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst), and the
[runs](runs/runs.rst).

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
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/flow/views` |
| `make own-checks` | scan shift through every chain, reset X check, clock-path slew, TopMetal2 spacing, figures |
| `make signoff` | the whole layout from a clean checkout, the sign-off command and the own checks |

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The synthesis,
layout, simulation and equivalence tools and which step each runs are listed in
[tools/README.rst](tools/README.rst). `build/` is a scratch folder and may be a link.
