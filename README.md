# Bartin-LDE

Bartin-LDE is the slope-sweep lane detection engine of the lane-departure camera processor. It
takes a 128 x 128 bird's-eye image of 8-bit marking response on a 64-bit stream, scores all 32,768
straight candidate paths through it with 12 gather lanes reading eight interleaved 256x64 SRAMs,
picks up to two separated local peaks in each image half, refines each with 225 parabolas, and
sends a header and up to four lane boundaries per image. It is one flat block in IHP SG13G2 at
133 MHz, and it also carries the chip's frame-store write bus from west to east through two
register stages.

![Layout of the base database, run 12, with its cells coloured by unit](doc/layout.png)

This is **release 1.2** of the block. Its figures come from runs 12 to 14, built by `make signoff`
from a clean checkout of commit 69108c0 (the layout's inputs) with an empty home folder. All four
revisions are **signed off**: each gave SIGNOFF PASS with `--release`, where nothing may be open,
and the project's own checks passed on each ([release record](runs/release_1_2.rst)).

* Revision A (the base) and revision B, the ECO on A's routed database for 60 ps of hold
  uncertainty and a 0.9 ns transition limit, are release 1.0's. Revision C, a functional ECO on
  B's routed database that flags an image half with more than 16 local peaks in header bits 22
  and 23 and carries 112 spare cells, is release 1.1's. All three are rebuilt from their own
  inputs, and their final DEFs equal release 1.1's.
* Revision D is a metal-only ECO on revision C's routed database. `ID` reads 0x4C44_0101, with
  the stepping in bits 15:8, where A, B and C read 0x4C44_0001. Two of C's spare cells are wired
  in, six nets are routed again, and eight masks change (Via1 to Via4, Metal2 to Metal5). No cell
  is added, removed, moved or resized, and every base layer is C's, which sign-off's frozen table
  and a layer-by-layer comparison of the GDS both check.

The repository keeps each revision's inputs apart. `rtl/`, `model/`, `tb/`, `constraints/func.sdc`
and `shift.sdc`, `flow/` and `signoff/bartin_lde.toml` are revision A's and stay frozen. Revision
B adds `eco/eco.tcl`, its own constraints (`constraints/func_b.sdc`, `shift_b.sdc`) and
`signoff/bartin_lde_b.toml`. Revision C adds the patch `eco/revision_c.patch`, which make applies
to a copy of the frozen RTL, model and testbench in `build/revision_c`, the script
`eco/revision_c.tcl` and `signoff/bartin_lde_c.toml`. Revision D adds `eco/revision_d.patch`,
applied to a copy of C's patched files in `build/revision_d`, `eco/revision_d.tcl` and
`signoff/bartin_lde_d.toml`. Each ECO starts from the routed database of the revision before it.

| target (specification) | limit | A, run 12 | B, run 12b | C, run 13 | D, run 14 |
|---|---|---|---|---|---|
| image time, workload run | at most 738,888 cycles | 377,846 cycles | same RTL | 377,846 cycles | 377,846 cycles |
| setup, slow corner, 5% OCV, 3% uncertainty, every clock and mode | slack at least 0 | +0.808 ns (`core_clk`) | +0.808 ns | +0.802 ns | +0.802 ns |
| hold, slow and fast corners | slack at least 0 at 40 ps (A), 60 ps (B, C, D) | +0.277 ns slow, +0.097 ns fast | +0.257 ns slow, +0.077 ns fast | +0.257 ns slow, +0.077 ns fast | +0.257 ns slow, +0.077 ns fast |
| port budgets: image 3.0, results 3.8, AXI4-Lite 7.5, frame-store 4.5 ns | budgets in the SDC | every port path meets setup and hold | same | same | same |
| maximum transition, signals | 1.2 ns (A), 0.9 ns (B, C, D) | worst 0.903 ns | worst 0.843 ns | worst 0.836 ns | worst 0.836 ns |
| maximum transition, clock paths | 0.6 ns | 0.344 ns, 0.057 ns at the SRAM clock pins (own check) | same tree | 0.344 ns, 0.057 ns (own check) | 0.344 ns, 0.057 ns (own check) |
| static IR drop | 2% a rail | 0.10% VDD, 0.10% VSS | 0.10%, 0.10% | 0.10%, 0.10% | 0.10%, 0.10% |
| DRC, LVS, antennas | no marker | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0; strict deck 0 markers |
| hold buffers | under 8% of cell area (B, C, D) | 0.99% | 0.99% | 0.99% | 0.99% |
| instances changed by the ECO | at most 4% | | 38 added (0.07% of A's) | 137 added, none resized, moved or removed (0.24% of B's), spares included | none added, resized, moved or removed; 2 spare cells wired in, 6 nets routed again |
| base layers | unchanged by a metal-only ECO (D) | | | | unchanged: frozen base_layers, and no base layer in the GDS comparison |
| ECO netlist | equivalent to its RTL | | equivalent to the frozen RTL | equivalent to the patched RTL | equivalent to the patched RTL |
| cells | about 39,000 at 12 lanes (planned size) | 39,023 synthesized | same netlist plus 38 cells | 39,213 synthesized from the patched RTL; B plus 137 cells | 39,125 synthesized from the patched RTL; C's cells |
| outline | aspect 1.4, 46% starting utilization | 2120.64 x 1534.68 um die (3,254,504 um2) | same outline | same outline | same outline |
| scan | full scan, shift at 25 MHz | 8 chains, shift simulation passes | same chains | chain 2 has 1,039 registers; shift simulation passes | C's chains; shift simulation passes |
| TopMetal2 | empty, TM2.bR spacing kept | empty; spacing check passes | same | same | same |
| power, workload at the typical corner | | 59.8 mW | 59.8 mW | 59.8 mW | 59.8 mW |

What is closed: every target above, in all four revisions; the hand-off views of each revision
and their checks; the stricter antenna deck of the sign-off command's closing notes on the GDS of
all four (0 markers). The kit's extra DRC rules ran once on revision D's GDS, with no marker (71 minutes). What is
open: the block carries no metal or active fill, so the kit's density rules fail on the block alone
(13 minimum-density rules, measured on run 9). Sign-off leaves density out, and the chip's fill
must supply it. The block is 26% above the requirements' 31,000 cells, because the peak finder
that the second design review asked for is larger than the plan's. Four drawn mutants survive (26
of 30 caught, the bar), each with its reason in the testbench note. The draw has no mutant in the
new logic of revisions C and D, so their faults are planted by sign-off in every whole run (eight
each), and all are caught. The review of revision C found that most images with a marking set the
new flags (design review, C1), which is what the requested definition gives. Software can't tell C
from A and B by `ID` (integration notes, Revision D).

The locked planned size of 62,000 cells is twice the requirements' 31,000, so the configuration
tightens the size bar to 1.5 times 31,000. The sign-off command cannot tighten the locked hold
uncertainty or transition limit, so the targets of revisions B, C and D stand in their own
constraint files (`constraints/func_b.sdc`, `shift_b.sdc`), which sign-off times against, and
`make eco` checks that they differ from the base's in nothing else. `make eco` and `make eco-c`
check the 4% and 8% budgets.

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst),
[testbench](doc/testbench.rst), and the [runs](runs/runs.rst).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants) on the
frozen RTL of revisions A and B and on the patched RTL of revisions C and D, synthesis and the flow through
global placement with its checks, the equivalence of the placed netlist with the RTL, and the
early sign-off of the constraints on the placed DEF. Other targets:

| target | result |
|---|---|
| `make bench` | every testbench run in the project's simulator, four-state |
| `make place`, `make cts`, `make route`, `make final` | the layout up to that stage, in `build/flow` |
| `make views` | the base's GDS, LEF, netlist, SPEF, an SDC for each mode and a Liberty model for each mode and corner in `build/flow/views`, then their check |
| `make eco`, `make eco-views` | revision B on the base's routed database, and its views and their check in `build/flow/views_eco` |
| `make revision-c`, `make synth-c` | revision C's RTL, model and testbench (the patch applied to a copy), and its synthesis |
| `make eco-c`, `make eco-c-views` | revision C on revision B's routed database with its equivalence run, and its views and their check in `build/flow/views_eco_c` |
| `make revision-d`, `make synth-d` | revision D's RTL, model and testbench (its patch applied to a copy of C's), and its synthesis |
| `make eco-d`, `make eco-d-views` | revision D, the metal-only ECO on revision C's routed database, with its equivalence run and the comparison of its GDS with C's, layer by layer; its views and their check in `build/flow/views_eco_d` |
| `make mask-probe` | the GDS comparison on a copy of D's GDS with one cell moved, which must fail |
| `make doc-picture` | the layout picture above, with its cells coloured by unit, from the base's final DEF |
| `make own-checks` | scan shift through every chain, reset X check, clock-path slew, TopMetal2 spacing, figures |
| `make antenna-strict` | the kit's antenna deck, counting a diode only from the metal that joins it, on a layout's GDS (about 14 minutes) |
| `make layer-density` | the covered fraction of the die on each layer of the kit's density rules, every revision |
| `make signoff` | all four revisions and their views from a clean checkout, the sign-off command at the release bars and the own checks on each, and the strict antenna deck on D's GDS |

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, OpenSTA, Verilator, KLayout, `patch` and the IHP SG13G2 kit in
`$PDK_ROOT`. The synthesis,
layout, simulation and equivalence tools and which step each runs are listed in
[tools/README.rst](tools/README.rst). `build/` is a scratch folder and may be a link.
