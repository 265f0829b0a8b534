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

![Layout of the base database, run 12, with its cells coloured by unit](doc/layout.png)

This is **release 1.6** of the block. Its figures come from runs 12 to 14, 17, 19, 23 and 25,
built by `make signoff` from a clean checkout of commit 4067e50 with an empty home folder in
218 minutes ([release record](runs/release_1_6.rst)). Revisions A, B, C and D, the 150 MHz
speed grade, the compact derivative and revision F are **signed off**: each gave SIGNOFF PASS with
`--release`, the final DEFs of A to D, the grade and the compact derivative equal release 1.5's,
and the project's own checks passed on each. Revision E, the low-power stepping, is **not signed
off**, as in releases 1.4 and 1.5: sign-off passes every check on it but the mutants, 25 of 30
caught against the bar of 26, where its draw holds five mutants that change no port, one more
than the bar allows. The item stands open in `signoff/pending`, and the release run ended with
`SIGNOFF RUN FAIL: signoff-e`. E's final DEF equals release 1.5's, and its workload power is
37.56 mW against the goal of 50.0 mW.

* Revision A (the base) and revision B, the ECO on A's routed database for 60 ps of hold
  uncertainty and a 0.9 ns transition limit, are release 1.0's. Revision C, a functional ECO on
  B's routed database that flags an image half with more than 16 local peaks in header bits 22
  and 23 and carries 112 spare cells, is release 1.1's. Revision D, a metal-only ECO on C's routed
  database that makes `ID` read 0x4C44_0101 with the stepping in bits 15:8, is release 1.2's. All
  four are rebuilt from their own inputs, and their final DEFs equal release 1.2's.
* The 150 MHz grade (release 1.3, run 16; run 17 in 1.3.1) is A's frozen RTL synthesized against
  its own constraints and laid out anew at 6.666 ns, with 60 ps of hold uncertainty and a 0.9 ns
  transition limit, in A's die with every pin where A has it. It carries 128 spare cells in eight
  islands, one beside the register file's read-data registers, and ends with a timing ECO on its
  routed database, whose hold margin of 0.02 ns comes from the flow's correlation with sign-off.
  `ID` reads A's value. No RTL change was needed ([record](runs/speed_grade_150.rst)).
* Release 1.3.1 changes only the testbench's clock, which now follows `+period_ns` (2 to 40 ns,
  constant delays, as fast as before at 7.518 ns), the grade's design file, which runs the bench
  at 6.666 ns, and the grade's ECO hold margin. Sign-off then measures the grade's workload power
  and IR drop, and the grade's ECO adds 4 cells where run 16's added 603.
* Revision E (release 1.4, run 19) is D's function with 80 clock gates on the registers that hold
  their value in most cycles, among them the image writer's data, so that the macros' data inputs
  hold still while the image is swept. It is laid out anew in A's die with every pin where A has
  it, against revision B's targets, and carries the grade's spare-cell islands and a timing ECO.
  `ID` reads 0x4C44_0201. Its workload power is 37.56 mW, 37% under D's 59.82 mW
  ([record](runs/revision_e.rst)).
* The compact derivative (release 1.5, run 23) is revision D's RTL synthesized against B's
  constraints and laid out anew in the camera processor's next slot, a die of 2,060.00 x
  1,360.00 um, 13.9% under A's. Its pins keep A's sides and order at new positions, given by the
  pin table in the integration notes. Its function and `ID` (0x4C44_0101) are D's, it ships on the
  B stepping's targets, and it carries the grade's spare-cell islands and a timing ECO. Each
  frame-store bit stands at one level in both stages, so the bus runs over the macros and not along
  the north channel ([record](runs/compact_derivative.rst)).
* Revision F (release 1.6, run 25) is D's function on four 512x64 SRAM macros in place of the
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

The repository keeps each revision's inputs apart. `rtl/`, `model/`, `tb/`, `constraints/func.sdc`
and `shift.sdc`, `flow/config.mk` with its hooks in `flow/` and `signoff/bartin_lde.toml` are
revision A's and stay frozen (the testbench's clock process changed in release 1.3.1, and its runs
print the same lines at 7.518 ns), and a shared script that changes must leave A's final DEF as it was,
which the release run compares. Revision
B adds `eco/eco.tcl`, its own constraints (`constraints/func_b.sdc`, `shift_b.sdc`) and
`signoff/bartin_lde_b.toml`. Revision C adds the patch `eco/revision_c.patch`, which make applies
to a copy of the frozen RTL, model and testbench in `build/revision_c`, the script
`eco/revision_c.tcl` and `signoff/bartin_lde_c.toml`. Revision D adds `eco/revision_d.patch`,
applied to a copy of C's patched files in `build/revision_d`, `eco/revision_d.tcl` and
`signoff/bartin_lde_d.toml`. Each ECO starts from the routed database of the revision before it.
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

| target (specification) | limit | A, run 12 | B, run 12b | C, run 13 | D, run 14 | 150 MHz grade, run 17 | E, run 19 | compact, run 23 | F, run 25 |
|---|---|---|---|---|---|---|---|---|---|
| core clock | 133 MHz (A to D, E, compact, F), 150 MHz (grade) | 7.518 ns | 7.518 ns | 7.518 ns | 7.518 ns | 6.666 ns | 7.518 ns | 7.518 ns | 7.518 ns |
| image time, workload run | at most 738,888 cycles | 377,846 cycles | same RTL | 377,846 cycles | 377,846 cycles | 377,846 cycles (bench at 6.666 ns) | 377,846 cycles | 377,846 cycles | 377,846 cycles (engine run 756,334, D 755,898) |
| setup, slow corner, 5% OCV, 3% uncertainty, every clock and mode | slack at least 0 | +0.808 ns (`core_clk`) | +0.808 ns | +0.802 ns | +0.802 ns | +0.383 ns at 6.666 ns | +0.762 ns | +0.494 ns (the arbitration loop) | +0.534 ns (`res_ready` to the sender's image count); arbitration loop +0.564 ns, read path +0.929 ns |
| hold, slow and fast corners | slack at least 0 at 40 ps (A), 60 ps (B, C, D, grade, E, compact, F) | +0.277 ns slow, +0.097 ns fast | +0.257 ns slow, +0.077 ns fast | +0.257 ns slow, +0.077 ns fast | +0.257 ns slow, +0.077 ns fast | +0.366 ns slow, +0.112 ns fast (60 ps) | +0.347 ns slow, +0.109 ns fast (60 ps) | +0.319 ns slow, +0.112 ns fast (60 ps) | +0.310 ns slow, +0.085 ns fast (60 ps) |
| port budgets: image 3.0, results 3.8, AXI4-Lite 7.5, frame-store 4.5 ns | budgets in the SDC | every port path meets setup and hold | same | same | same | same budgets at 6.666 ns; every port path meets setup and hold | same; every port path meets setup and hold | same; every port path meets setup and hold | same; every port path meets setup and hold |
| maximum transition, signals | 1.2 ns (A), 0.9 ns (B, C, D, grade, E, compact, F) | worst 0.903 ns | worst 0.843 ns | worst 0.836 ns | worst 0.836 ns | worst 0.676 ns (limit 0.9 ns) | worst 0.681 ns (limit 0.9 ns) | worst 0.707 ns (limit 0.9 ns) | worst 0.696 ns (limit 0.9 ns) |
| maximum transition, clock paths | 0.6 ns | 0.344 ns, 0.057 ns at the SRAM clock pins (own check) | same tree | 0.344 ns, 0.057 ns (own check) | 0.344 ns, 0.057 ns (own check) | 0.355 ns, 0.113 ns at the SRAM clock pins (own check) | 0.401 ns, 0.106 ns at the SRAM clock pins (own check) | 0.327 ns, 0.062 ns at the SRAM clock pins (own check) | 0.296 ns, 0.085 ns at the SRAM clock pins (own check) |
| static IR drop | 2% a rail | 0.10% VDD, 0.10% VSS | 0.10%, 0.10% | 0.10%, 0.10% | 0.10%, 0.10% | 0.127% VDD, 0.143% VSS at 150 MHz | 0.089% VDD, 0.092% VSS | 0.100% VDD, 0.099% VSS | 0.102% VDD, 0.110% VSS |
| DRC, LVS, antennas | no marker | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0; strict deck 0 markers | 0, clean, 0; strict deck 0 markers | 0, clean, 0; strict deck 0 markers | 0, clean, 0; strict deck 0 markers | 0, clean, 0; strict deck 0 markers |
| hold buffers | under 8% of cell area (B, C, D, E, compact, F) | 0.99% | 0.99% | 0.99% | 0.99% | 1.88% | 2.69% | 1.91% | 1.75% |
| instances changed by the ECO | at most 4% | | 38 added (0.07% of A's) | 137 added, none resized, moved or removed (0.24% of B's), spares included | none added, resized, moved or removed; 2 spare cells wired in, 6 nets routed again | (its own timing ECO: 4 cells new, resized or moved) | (its own timing ECO: 2 cells new, resized or moved) | (its own timing ECO: no cell changed) | (its own timing ECO: 4 cells new, resized or moved) |
| base layers | unchanged by a metal-only ECO (D) | | | | unchanged: frozen base_layers, and no base layer in the GDS comparison | |  |  |  |
| ECO netlist | equivalent to its RTL | | equivalent to the frozen RTL | equivalent to the patched RTL | equivalent to the patched RTL | equivalent to the frozen RTL | equivalent to its patched RTL | equivalent to D's patched RTL | equivalent to its patched RTL |
| cells | about 39,000 at 12 lanes (planned size) | 39,023 synthesized | same netlist plus 38 cells | 39,213 synthesized from the patched RTL; B plus 137 cells | 39,125 synthesized from the patched RTL; C's cells | 39,070 synthesized against its own constraints | 36,548 synthesized from its patched RTL | 39,125 synthesized from D's patched RTL against B's constraints | 33,845 synthesized from its patched RTL against B's constraints |
| outline | aspect 1.4, 46% starting utilization (A to E, grade); the 2,060 x 1,360 um slot (compact), the 2,060 x 1,160 um slot (F) | 2120.64 x 1534.68 um die (3,254,504 um2) | same outline | same outline | same outline | A's die, every pin equal to A's (551 pins, 608 shapes) | A's die, every pin equal to A's (551 pins, 608 shapes) | the slot: 2060.00 x 1360.00 um die (2,801,600 um2), 53.7% starting utilization; 549 signal pins as the pin table gives them | the slot: 2060.00 x 1160.00 um die (2,389,600 um2), 53.4% starting utilization; four 512x64 macros in two rows; 549 signal pins as the pin table gives them |
| scan | full scan, shift at 25 MHz | 8 chains, shift simulation passes | same chains | chain 2 has 1,039 registers; shift simulation passes | C's chains; shift simulation passes | 8 chains, shift simulation passes | 8 chains, shift simulation passes | 8 chains, shift simulation passes | 8 chains, shift simulation passes with the 512x64 model |
| TopMetal2 | empty, TM2.bR spacing kept | empty; spacing check passes | same | same | same | empty; spacing check passes | empty; spacing check passes | empty; spacing check passes | empty; spacing check passes |
| power, workload at the typical corner | at most 50.0 mW (E) | 59.8 mW | 59.8 mW | 59.8 mW | 59.8 mW | 71.5 mW at 150 MHz (the release 1.3 estimate was at most 70.8 mW) | 37.56 mW (goal at most 50.0 mW) | 60.60 mW (no goal; D 59.82 mW) | 57.69 mW (no goal; D 59.82 mW, compact 60.60 mW) |

What is closed: every target above in revisions A to D, in the 150 MHz grade, in the compact
derivative and in revision F, the grade's power and IR drop and the slots and pin tables of the
derivative and F included; every target above in revision E, its power goal of 50.0 mW, pins and
image time included; F's memory set, bank conflicts and faults (25 of 25); the hand-off views of
each level and their checks; the grade's and E's pins against A's, and the pins of the derivative
and F against their tables, every pin to 5 nm; the stricter antenna deck of the sign-off
command's closing notes on the GDS of all four revisions, the grade, E, the derivative and F
(0 markers each). The kit's extra DRC rules ran once on revision D's GDS (run 14), on the grade's
(runs 16 and 17), on E's (run 19), on the compact derivative's (run 23) and on F's (run 25),
outside the release runs, which leave them out above 10,000 cells, and found no marker (71
minutes on D, 79 on run 16, 73 on run 17, 73 on run 19, 26 on run 23 and 71 on run 25).

What is open:

* Revision E is not signed off. Sign-off passes every check on run 19 but the mutants: 25 of the
  30 drawn are caught, against the bar of 26, and all 20 in control logic. The random run takes
  seed 121, which catches one survivor, and the other five change no port (testbench note,
  Revision E), one more than the bar allows. The item stands in `signoff/pending`. Two of E's 14
  planted gate faults are also missed by the bench, whose only change in E is its expected `ID`,
  and they stay out of the sign-off configuration as listed misses.
* The block carries no metal or active fill, so the kit's density rules fail on the block alone
  (13 minimum-density rules, measured on run 9). Sign-off leaves density out, and the chip's fill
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
* The compact derivative draws 60.60 mW, 0.78 mW over D, in hold, repair and clock cells that its
  layout at the B stepping's targets and its denser band add (runs records, Compact derivative).
  Its global route leaves 210 tracks over the router's adjusted capacity after the repairs, none
  short of tracks, most at the band's top beside the middle gap, where the frame-store bits that
  the band holds in stage 2 and the crossbar meet. Routing ends with no violation.
* In F, 57 of the 100 frame-store bits at the inner level run along the band's top on Metal5 to the
  middle gap (64.1 mm of the bus's wire), as in the compact derivative, and its side gaps keep
  about 2 um of the stage's need once the stage is repaired (design review, F9 and F10). Neither
  overflowed in run 25.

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
frozen RTL of revisions A and B and on the patched RTL of revisions C and D, the design files and
bench runs of the grade and of revision E, the lock and design checks of the compact derivative,
synthesis and the flow through global placement with its checks, the equivalence of the placed
netlist with the RTL, the early sign-off of the constraints on the placed DEF, and the placements
of the grade, of E and of the compact derivative with the early sign-off of their constraints and,
for the derivative, its floorplan check, and revision F's function checks (with coverage and
mutants), placement, floorplan check and its probe, and early sign-off. Other targets:

| target | result |
|---|---|---|---|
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
