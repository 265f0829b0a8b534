# Bartin-LDE

Bartin-LDE is the slope-sweep lane detection engine of the lane-departure camera processor. It
takes a 128 x 128 bird's-eye image of 8-bit marking response on a 64-bit stream, scores all 32,768
straight candidate paths through it with 12 gather lanes reading eight interleaved 256x64 SRAMs,
picks up to two separated local peaks in each image half, refines each with 225 parabolas, and
sends a header and up to four lane boundaries per image. It is one flat block in IHP SG13G2 at
133 MHz, with a 150 MHz speed grade of the same function and a low-power stepping (revision E) in
the same outline, a compact derivative of revision D in a smaller slot, and revision F, D's
function on four 512x64 SRAMs in a slot smaller again. It also carries the chip's frame-store write
bus from west to east through two register stages.

![Layout of the base database, run 26, with its cells coloured by unit](doc/layout.png)

This is **release 1.7** of the block. In every level `IMAGE_COUNT` now reads the next header's
number while a header waits, as the interface note gives it, and every level was laid out again
from the patched sources (runs 26 to 32). The workload run that gives the power streams the
frame-store bus at full rate, so every power figure includes the bus's two stages and wires (7.53
mW of A's 67.19 mW). The figures come from `make signoff` from a clean checkout of commit 968567c
with an empty home folder (268 minutes), and from a second clean run of commit 65f55df
for revisions C and D, whose ECO was mended after the first run ([release record](runs/release_1_7.rst)).
Revisions A and B, the 150 MHz grade and revision F gave SIGNOFF PASS with `--release` in the
first run, and revisions C and D in the second, and the project's own checks passed on each:
they are **signed off**, C and D by a run of their own steps rather than by the one run of every
level. Revision E, the low-power stepping, is **not signed off**, as in releases 1.4 to 1.6: its
mutants stand at 25 of 30 against the bar of 26, where its draw holds five mutants that change no
port. The compact derivative is **not signed off**: sign-off passes every check on it but
`parasitics`, where the command's extraction from the DEF splits one spare tie net that LVS and
the flow's own extraction find whole. Both items stand open in `signoff/pending`, the
derivative's as a fault of the command, with an own check in its place. E's workload power is
45.27 mW against the goal of 50.0 mW.

* Revision A (the base, run 26) and revision B, the ECO on A's routed database for 60 ps of hold
  uncertainty and a 0.9 ns transition limit (run 26b), date from release 1.0. Revision C (run 27),
  a functional ECO on B's routed database that flags an image half with more than 16 local peaks
  in header bits 22 and 23 and carries 112 spare cells, dates from release 1.1. Revision D (run
  28), a metal-only ECO on C's routed database that makes `ID` read 0x4C44_0101 with the stepping
  in bits 15:8, dates from release 1.2. A is laid out in its released die with every pin where it
  was, and the three ECOs are made again on it.
* The 150 MHz grade (release 1.3, run 29) is A's RTL synthesized against
  its own constraints and laid out anew at 6.666 ns, with 60 ps of hold uncertainty and a 0.9 ns
  transition limit, in A's die with every pin where A has it. It carries 128 spare cells in eight
  islands, one beside the register file's read-data registers, and ends with a timing ECO on its
  routed database, whose hold margin of 0.02 ns comes from the flow's correlation with sign-off.
  `ID` reads A's value, and its RTL is A's ([record](runs/speed_grade_150.rst)).
* Release 1.3.1 changes only the testbench's clock, which now follows `+period_ns` (2 to 40 ns,
  constant delays, as fast as before at 7.518 ns), the grade's design file, which runs the bench
  at 6.666 ns, and the grade's ECO hold margin. Sign-off then measures the grade's workload power
  and IR drop.
* Revision E (release 1.4, run 30) is D's function with 80 clock gates on the registers that hold
  their value in most cycles, among them the image writer's data, so that the macros' data inputs
  hold still while the image is swept. It is laid out anew in A's die with every pin where A has
  it, against revision B's targets, and carries the grade's spare-cell islands and a timing ECO.
  `ID` reads 0x4C44_0201. Its workload power is 45.27 mW, 33% under D's 67.21 mW
  ([record](runs/revision_e.rst)).
* The compact derivative (release 1.5, run 31) is revision D's RTL synthesized against B's
  constraints and laid out anew in the camera processor's next slot, a die of 2,060.00 x
  1,360.00 um, 13.9% under A's. Its pins keep A's sides and order at new positions, given by the
  pin table in the integration notes. Its function and `ID` (0x4C44_0101) are D's, it ships on the
  B stepping's targets, and it carries the grade's spare-cell islands and a timing ECO. Each
  frame-store bit stands at one level in both stages, so the bus runs over the macros and not along
  the north channel ([record](runs/compact_derivative.rst)).
* Revision F (release 1.6, run 32) is D's function on four 512x64 SRAM macros in place of the
  eight 256x64, synthesized against B's constraints and laid out anew in a slot of 2,060.00 x
  1,160.00 um, 26.6% under A's die, with one macro row along each of the north and south edges and
  no channel. `ID` reads 0x4C44_0301, and its ports and reports are D's. The image time is D's at
  the reset settings, and four lanes' words can meet in one bank under wide refinement settings
  (the testbench's engine run takes 436 cycles more). Its pins keep A's sides and order at the
  positions of its own pin table. It ships on the B stepping's targets with the compact
  derivative's frame-store levels, spare-cell islands and a timing ECO
  ([record](runs/revision_f.rst)).

The layout pictures of the grade, revision E, the compact derivative and revision F, coloured by
unit, are [doc/layout_150.png](doc/layout_150.png), [doc/layout_e.png](doc/layout_e.png),
[doc/layout_compact.png](doc/layout_compact.png) and [doc/layout_f.png](doc/layout_f.png).

The repository keeps each revision's inputs apart. `rtl/`, `model/` and `tb/` are the frozen
sources, and every level is built from a copy with patches applied. A's sources, in
`build/revision_a`, are the frozen ones with `eco/image_count_a.patch`, the image count's patch,
which also adds its test to the testbench. `constraints/func.sdc` and `shift.sdc`,
`flow/config.mk` with its hooks in `flow/`, `design.json` and `signoff/bartin_lde.toml` are
revision A's. `flow/config.mk` gives A's released die and core, which `flow/outline.tcl` sized at
RTL freeze from the synthesized area. That script is no longer run, and it last ran at commit
4909266. Revision
B adds `eco/eco.tcl`, its own constraints (`constraints/func_b.sdc`, `shift_b.sdc`) and
`signoff/bartin_lde_b.toml`. Revision C adds the patch `eco/revision_c.patch`, which make applies
to a copy of the frozen RTL, model and testbench in `build/revision_c` before
`eco/image_count_c.patch`, the script `eco/revision_c.tcl` and `signoff/bartin_lde_c.toml`.
Revision D adds `eco/revision_d.patch`, applied to a copy of C's files in `build/revision_d`,
`eco/revision_d.tcl` and `signoff/bartin_lde_d.toml`. Each ECO starts from the routed database of
the revision before it. A revision's own patch is applied with the image count's patch taken back,
so that it meets the text it was made on, and that patch is applied again after it
(`eco/image_count_e.patch` for E, C's for the others).
The 150 MHz grade adds its constraints (`constraints/func_150.sdc`, `shift_150.sdc`), its flow
settings (`flow/config_150.mk`, which takes A's and changes the clock, the outline's source and the
spare-cell hook), `flow/spares.tcl`, `flow/timing_eco.tcl`, `design_150.json` and
`signoff/bartin_lde_150.toml`. Revision E adds `eco/revision_e.patch`, applied to a copy of D's
patched files in `build/revision_e`, its design file `eco/revision_e.json`, its flow settings
(`flow/config_e.mk`, which takes A's and changes the constraints to B's, the outline's source, the
spare-cell hook and the port-buffer hook `flow/port_buffers.tcl`) and `signoff/bartin_lde_e.toml`.
The compact derivative adds its flow settings (`flow/config_compact.mk`, which takes A's and
changes the constraints to B's, the outline to the slot, the spare-cell and port-buffer hooks and
the frame-store bus's levels and drivers, `flow/stage_levels.tcl`), its pin table
`doc/pins_compact.csv` and `signoff/bartin_lde_compact.toml`, and uses D's RTL and design file.
Revision F adds `eco/revision_f.patch`, applied to a copy of D's patched files in
`build/revision_f`, its design file `eco/revision_f.json`, its flow settings (`flow/config_f.mk`,
which takes the compact derivative's and changes the macro master, bank count and bank places and
the slot), its pin table `doc/pins_f.csv`, its faults in `tests/cases/fault_f_*.patch` and
`signoff/bartin_lde_f.toml`. The scripts that name the macro master or the banks take them as
settings, with A's as the default.

| target (specification) | limit | A, run 26 | B, run 26b | C, run 27 | D, run 28 | 150 MHz grade, run 29 | E, run 30 | compact, run 31 | F, run 32 |
|---|---|---|---|---|---|---|---|---|---|
| core clock | 133 MHz (A to D, E, compact, F), 150 MHz (grade) | 7.518 ns | 7.518 ns | 7.518 ns | 7.518 ns | 6.666 ns | 7.518 ns | 7.518 ns | 7.518 ns |
| image time, workload run | at most 738,888 cycles | 377,846 cycles | same RTL | 377,846 cycles | 377,846 cycles | 377,846 cycles (bench at 6.666 ns) | 377,846 cycles | 377,846 cycles | 377,846 cycles (engine run 756,334, D 755,898) |
| setup, slow corner, 5% OCV, 3% uncertainty, every clock and mode | slack at least 0 | +0.659 ns | +0.668 ns | +0.652 ns | +0.652 ns | +0.277 ns at 6.666 ns | +0.526 ns | +0.697 ns | +0.666 ns |
| hold, slow and fast corners | slack at least 0 at 40 ps (A), 60 ps (B, C, D, grade, E, compact, F) | +0.286 ns slow, +0.100 ns fast | +0.265 ns slow, +0.080 ns fast | +0.266 ns slow, +0.080 ns fast | +0.266 ns slow, +0.080 ns fast | +0.305 ns slow, +0.094 ns fast (60 ps) | +0.340 ns slow, +0.106 ns fast (60 ps) | +0.304 ns slow, +0.099 ns fast (60 ps) | +0.345 ns slow, +0.104 ns fast (60 ps) |
| port budgets: image 3.0, results 3.8, AXI4-Lite 7.5, frame-store 4.5 ns | budgets in the SDC | every port path meets setup and hold | same | same | same | same budgets at 6.666 ns; every port path meets setup and hold | same; every port path meets setup and hold | same; every port path meets setup and hold | same; every port path meets setup and hold |
| maximum transition, signals | 1.2 ns (A), 0.9 ns (B, C, D, grade, E, compact, F) | worst 0.878 ns | worst 0.726 ns | worst 0.726 ns | worst 0.726 ns | worst 0.685 ns | worst 0.660 ns | worst 0.663 ns | worst 0.686 ns |
| maximum transition, clock paths | 0.6 ns | 0.426 ns, 0.108 ns at the SRAM clock pins (own check) | same tree | 0.425 ns, 0.108 ns (own check) | 0.425 ns, 0.108 ns (own check) | 0.343 ns, 0.106 ns at the SRAM clock pins (own check) | 0.219 ns, 0.051 ns at the SRAM clock pins (own check) | 0.323 ns, 0.095 ns at the SRAM clock pins (own check) | 0.223 ns, 0.149 ns at the SRAM clock pins (own check) |
| static IR drop | 2% a rail | 0.31% VDD, 0.20% VSS | 0.31%, 0.20% | 0.31%, 0.20% | 0.31%, 0.20% | 0.25% VDD, 0.16% VSS at 150 MHz | 0.25% VDD, 0.15% VSS | 0.21% VDD, 0.23% VSS | 0.21% VDD, 0.20% VSS |
| DRC, LVS, antennas | no marker | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0; strict deck 0 markers | 0, clean, 0; strict deck 0 markers | 0, clean, 0; strict deck 0 markers | 0, clean, 0; strict deck 0 markers | 0, clean, 0; strict deck 0 markers |
| hold buffers | under 8% of cell area (B, C, D, E, compact, F) | 1.35% | 1.35% | 1.35% | 1.35% | 2.01% | 1.95% | 1.89% | 1.71% |
| instances changed by the ECO | at most 4% | | 66 added (0.12% of A's) | 140 added, none resized, moved or removed (0.25% of B's), spares included | none added, resized, moved or removed; 2 spare cells wired in, 7 nets with new wires | (its own timing ECO: 1 cell new, resized or moved) | (its own timing ECO: no cell changed) | (its own timing ECO: no cell changed) | (its own timing ECO: no cell changed) |
| base layers | unchanged by a metal-only ECO (D) | | | | unchanged: frozen base_layers, and no base layer in the GDS comparison | |  |  |  |
| ECO netlist | equivalent to its RTL | | equivalent to A's RTL | equivalent to the patched RTL | equivalent to the patched RTL | equivalent to A's RTL | equivalent to its patched RTL | equivalent to D's patched RTL | equivalent to its patched RTL |
| cells | about 39,000 at 12 lanes (planned size) | 39,123 synthesized | same netlist plus 66 cells | 39,087 synthesized from the patched RTL; B plus 140 cells | 39,077 synthesized from the patched RTL; C's cells | 39,146 synthesized against its own constraints | 36,483 synthesized from its patched RTL | 39,077 synthesized from D's patched RTL against B's constraints | 33,855 synthesized from its patched RTL against B's constraints |
| outline | aspect 1.4, 46% starting utilization (A to E, grade); the 2,060 x 1,360 um slot (compact), the 2,060 x 1,160 um slot (F) | 2120.64 x 1534.68 um die (3,254,504 um2), 45.90% starting utilization | same outline | same outline | same outline | A's die, every pin equal to A's (551 pins, 608 shapes) | A's die, every pin equal to A's (551 pins, 608 shapes) | the slot: 2060.00 x 1360.00 um die (2,801,600 um2), 53.7% starting utilization; 549 signal pins as the pin table gives them | the slot: 2060.00 x 1160.00 um die (2,389,600 um2), 53.4% starting utilization; four 512x64 macros in two rows; 549 signal pins as the pin table gives them |
| scan | full scan, shift at 25 MHz | 8 chains, shift simulation passes | same chains | chain 2 has 1,039 registers; shift simulation passes | C's chains; shift simulation passes | 8 chains, shift simulation passes | 8 chains, shift simulation passes | 8 chains, shift simulation passes | 8 chains, shift simulation passes with the 512x64 model |
| TopMetal2 | empty, TM2.bR spacing kept | empty; spacing check passes | same | same | same | empty; spacing check passes | empty; spacing check passes | empty; spacing check passes | empty; spacing check passes |
| power, workload with the frame-store bus at full rate, typical corner | at most 50.0 mW (E) | 67.19 mW (59.65 mW with the bus idle) | 67.20 mW | 67.21 mW | 67.21 mW | 78.14 mW at 150 MHz | 45.27 mW (goal at most 50.0 mW) | 69.50 mW (no goal; D 67.21 mW) | 65.84 mW (no goal; D 67.21 mW, compact 69.50 mW) |

What is closed: every target above in revisions A to D, in the 150 MHz grade and in revision F,
the grade's power and IR drop and F's slot and pin table included; every target above in revision
E, its power goal of 50.0 mW, pins and image time included, and in the compact derivative, its
slot and pin table included; the image count in every level, with its test; F's memory set, bank
conflicts and faults (25 of 25); the hand-off views of each level and their checks; the grade's
and E's pins against A's, and the pins of the derivative and F against their tables, every pin to
5 nm; the stricter antenna deck of the sign-off command's closing notes on the GDS of D, the
grade, E, the derivative and F (0 markers each). The kit's extra DRC rules, which the release
runs leave out above 10,000 cells, ran beside them on A's GDS (run 26, 110 minutes) and on F's
(run 32, 55 minutes) and found no marker.

What is open:

* Revision E is not signed off. Sign-off passes every check on run 30 but the mutants: 25 of the
  30 drawn are caught, against the bar of 26, and all 20 in control logic. The random run takes
  seed 121, which catches one survivor, and the other five change no port (testbench note,
  Revision E), one more than the bar allows. The item stands in `signoff/pending`. Two of E's 14
  planted gate faults are also missed by the bench, whose only change in E is its expected `ID`,
  and they stay out of the sign-off configuration as listed misses.
* The block carries no metal or active fill, so the kit's density rules fail on the block alone
  (13 minimum-density rules, measured on run 26). Sign-off leaves density out, and the chip's fill
  must supply it.
* The block is 26% above the requirements' 31,000 cells, because the peak finder that the second
  design review asked for is larger than the plan's.
* Four drawn mutants survive in A to D, in the compact derivative and in F (26 of 30 caught, the
  bar), each with its reason in the testbench note. The draw has no mutant in the new logic of
  revisions C and D, so their faults are planted by sign-off in every whole run (eight each, all
  sixteen in the derivative's), and all are caught, as are E's twelve and F's twenty-five.
* One of F's faults, a following bank beyond 3, is invisible to sign-off's two-state simulator,
  which cuts the index to the array's width, and is caught only by F's four-state runs (`make
  bench-f`), which sign-off runs for it. Two of F's arbiter faults are caught by the engine run
  alone, the only sign-off run in which F meets bank conflicts.
* The review of revision C found that most images with a marking set the new flags (design
  review, C1), which is what the requested definition gives. Software can't tell C from A and B,
  nor the grade from A, by `ID` (integration notes).
* The review of the grade's plan came after its first layout run (design review, S1 to S5), and
  those of the compact derivative's and F's sections after their first layout runs (K8 to K13,
  F9 to F14).
* The compact derivative is not signed off. Sign-off passes every check on run 31 but
  `parasitics`: its extraction, made from the DEF read into a new database, splits the tie net
  `spare_registers_low_0` of one spare-cell island in two RC trees, where the net's short Metal3
  jog ends on another of its Metal3 wires. LVS, the routing check and the flow's own extraction
  find the net whole. The item stands in `signoff/pending` as a fault of the command (`tool:`),
  and `make checks-compact` holds every loaded net of the flow's extraction to a whole RC network
  at each corner in its place.
* The compact derivative draws 69.50 mW, 2.29 mW over D, in the clock tree and the repair and hold
  cells that its layout at the B stepping's targets and its denser band add (runs records, Compact
  derivative). Its global route leaves 46 tracks over the router's adjusted capacity after the
  repairs (run 31), and routing ends with no violation.
* In F, 57 of the 100 frame-store bits at the inner level run along the band's top on Metal5 to the
  middle gap (64.1 mm of the bus's wire), as in the compact derivative, and its side gaps keep
  about 2 um of the stage's need once the stage is repaired (design review, F9 and F10), both
  measured on run 25. Neither overflowed in run 32.
* Every power figure is the workload's with the frame-store bus at full rate, 284,066 beats in
  the image's 377,846 cycles, which takes 7.53 mW of A's 67.19 mW (59.65 mW with the bus idle,
  run 26). A chip that writes the frame store less can take a share of it off (integration notes,
  Power). The static drop's worst point on every level is now among the bus repeaters in the
  north middle gap (at most 0.31%).
* In A to D, `axi_araddr[7]` is joined to its antenna diode only on Metal4 while its gate is
  listed on Metal3, so the chip's router must treat that pin as unguarded on Metal3 (integration
  notes, Antennas). The strict antenna deck finds no marker, with or without 500 um of chip wire
  on every input.
* The timing ECOs keep their hold margin of 0.02 ns from the flow's correlation with sign-off on
  runs 16, 19, 23 and 25, which was not measured again on the new layouts. The kit's extra DRC
  rules ran only on A's and F's new GDS, and the gcell edges short of real tracks after global
  route were not counted on the new layouts.

The locked planned size of 62,000 cells, in the limits of revision E, of the compact derivative and of revision F too, is twice the requirements'
31,000, so each configuration tightens the size bar to 1.5 times 31,000. The cells row gives
sign-off's count of the synthesized netlist, standard cells only, for every column. The sign-off command cannot tighten the locked hold
uncertainty or transition limit, so the targets of revisions B, C and D stand in their own
constraint files (`constraints/func_b.sdc`, `shift_b.sdc`), which sign-off times against, and
`make eco` checks that they differ from the base's in nothing else. The grade's limits file states
its own 60 ps and 0.9 ns, and its constraint files give the same figures, as do revision E's, the
compact derivative's and revision F's, which are B's files. `make eco` and `make eco-c`
check the 4% and 8% budgets.

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst),
[testbench](doc/testbench.rst), and the [runs](runs/runs.rst).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants) on the
sources of revisions A and B (the frozen RTL with the image count's patch) and on the patched RTL
of revisions C and D, the design files and
bench runs of the grade and of revision E, the lock and design checks of the compact derivative,
synthesis and the flow through global placement with its checks, the equivalence of the placed
netlist with the RTL, the early sign-off of the constraints on the placed DEF, and the placements
of the grade, of E and of the compact derivative with the early sign-off of their constraints and,
for the derivative, its floorplan check, and revision F's function checks (with coverage and
mutants), placement, floorplan check and its probe, and early sign-off. Other targets:

| target | result |
|---|---|---|---|
| `make revision-a` | A's RTL, model and testbench (the image count's patch applied to a copy of the frozen ones) in `build/revision_a` |
| `make bench` | every testbench run of A in the project's simulator, four-state |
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
| `make g150-place`, `make g150-final` | the 150 MHz grade up to placement, or routed, in its own flow variant (`make g150-clean` first after a change of its settings) |
| `make g150-eco`, `make g150-views` | the grade's timing ECO on its routed database with its equivalence run, and its views and their check in `build/flow/views_150` |
| `make g150-classes` | the worst setup path of each class at every stage of the grade |
| `make g150-pins`, `make g150-pin-probe` | the grade's abstract against A's, pin by pin, and the same comparison on a copy with one pin moved, which must fail |
| `make g150-picture` | the grade's layout picture, with its cells coloured by unit |
| `make revision-e`, `make e-place`, `make e-final` | revision E's RTL, model and testbench (its patch applied to a copy of D's), and its layout up to placement, or routed, in its own flow variant (`make e-clean` first after a change of its settings) |
| `make e-eco`, `make e-views` | E's timing ECO on its routed database with its equivalence run, and its views and their check in `build/flow/views_e` |
| `make e-pins`, `make e-pin-probe`, `make e-picture`, `make e-classes` | E's abstract against A's and the probe with a moved pin, its layout picture, and the worst setup path of each class at every stage |
| `make load-rates` | the share of the workload's cycles in which each register group of D loads, and in which its planned gate would be open |
| `make power-report`, `make power-steps` | the flow's own power report of a stage with the workload's activity, and that report after the tree for D and for each change of revision E in turn |
| `make compact-place`, `make compact-route`, `make compact-eco`, `make compact-views` | the compact derivative placed, routed, with its timing ECO and equivalence run, and its views and their check in `build/flow/views_compact`, in its own flow variant (`make compact-clean` first after a change of its settings) |
| `make compact-units`, `make compact-classes`, `make compact-hold-correlation` | the derivative's cell area, span and density by unit, the worst setup path of each class at every stage, and the flow's hold slack against sign-off's, end by end |
| `make compact-pins`, `make compact-pin-probe`, `make compact-floorplan-probe`, `make compact-picture` | the derivative's abstract against its pin table and the probe with a moved pin, the floorplan check on a placed copy with a pin on the wrong side, and its layout picture |
| `make compact-pin-table` | the frame-store heights in the derivative's pin table, from its north row and stripe settings |
| `make revision-f`, `make f-place`, `make f-global-route`, `make f-final` | revision F's RTL, model and testbench (its patch applied to a copy of D's), and its layout up to placement, global route or routed, in its own flow variant (`make f-clean` first after a change of its settings) |
| `make f-eco`, `make f-views` | F's timing ECO on its routed database with its equivalence run, and its views and their check in `build/flow/views_f` |
| `make f-units`, `make f-classes`, `make f-hold-correlation` | F's cell area, span and density by unit, the worst setup path of each class (the SRAM read path among them) at every stage, and the flow's hold slack against sign-off's, end by end |
| `make f-pin-table`, `make f-pins`, `make f-pin-probe`, `make f-floorplan-probe`, `make f-picture` | the frame-store heights in F's pin table, F's abstract against it and the probes with a moved pin and a moved frame-store bit, the floorplan check on a placed copy with a macro turned over, and its layout picture |
| `make bench-f`, `make bank-conflicts` | F's testbench runs in the project's simulator, four-state, and the bank conflicts of D and F in the workload, engine and random runs |
| `make signoff` | all five revisions, the grade, the compact derivative and revision F with their views from a clean checkout, the sign-off command at the release bars on each, the pin comparisons of the grade, E, the derivative and F, the power of A, the grade, D, E, the derivative and F by group and unit, the own checks on each, and the strict antenna deck on the GDS of D, the grade, E, the derivative and F; every step runs, and those that failed are listed at the end |
| `make power-groups` | the workload power of A, the grade, D, E, the compact derivative and F by group (sequential, macros, clock, combinational) and by unit, from their sign-off runs' power tables |

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, OpenSTA, Verilator, KLayout, `patch` and the IHP SG13G2 kit in
`$PDK_ROOT`. The synthesis,
layout, simulation and equivalence tools and which step each runs are listed in
[tools/README.rst](tools/README.rst). `build/` is a scratch folder and may be a link.
