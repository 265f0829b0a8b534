include = "signoff/bartin_lde_e.limits.toml"
design = "eco/revision_e.json"

# Revision E's cells count against the same planned size as A's. The locked planned size (62,000
# cells) is twice the specification's 31,000, so the size bar is tightened here to 1.5 times
# 31,000 (46,500 cells), as for A.
[limits]
size_ratio = 0.75

# Revision E is D's RTL with its power patch, made by make in build/revision_e, synthesized
# against revision B's constraints and laid out anew. Its final layout is that of its timing ECO on
# the routed database.
[files]
synth = "build/flow/synth_e/bartin_lde.v"
def = "build/flow/results/ihp-sg13g2/bartin_lde/e_eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bartin_lde/e_eco/6_final.gds"

# MODES
# Revision E keeps the B stepping's targets, so it is timed with revision B's constraints, which
# state the same 60 ps of hold uncertainty and 0.9 ns transition limit as the locked limits.
[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS OF THE SCAN PORTS AND OF THE SHIFT MODE
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "img_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "axi_phase"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "fs_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# SRAM READ DATA
[[timing.macro_pin]]
name = ["u_bank*u_macro/A_DOUT*"]
reason = "The kit's SRAM Liberty limits A_DOUT to 6.4e-14 pF, below the pin of any cell, while its delay tables reach 0.064 pF. Each read-data bit drives one register at the macro's pins, and the SDC's slew limit holds the net."

# The kit's extra rules run on one core and take over an hour at this size; a release leaves
# them out above 10,000 cells as well.
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no register field reaches above bit 19, so the top write-data bits and their byte strobe are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset is released through its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["fs_rst_n"]
to = ["u_fs_reset_sync.first_stage", "u_fs_reset_sync.second_stage"]
modes = ["func"]
reason = "the frame-store reset is released through its two-stage synchronizer on fs_clk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL and the synthesized netlist have the scan ports unconnected"

# FAULTS OF THE NEW LOGIC
# Gate enables that miss a load that the function needs, or open on the wrong edge, planted in the
# patched RTL that make builds in build/revision_e. Each must fail the testbench.

# Only the engine run shows it: a result taken before its lane reloads carries the lane's previous
# index.
[[fault]]
patch = "tests/cases/fault_e_candidate_on_load.patch"
fails = "bench"

# The winners never see slope 0 and stay X, so the sweep stops in the refine slope count and the
# watchdog fails it.
[[fault]]
patch = "tests/cases/fault_e_candidate_every_row.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_e_score_every_sample.patch"
fails = "bench"

# Only refine members with a curve bend, so the frames, peaks and directed runs pass.
[[fault]]
patch = "tests/cases/fault_e_velocity_load_only.patch"
fails = "bench"

# Shows only where an accept does not follow the beat, so the workload passes and the gapped runs
# fail.
[[fault]]
patch = "tests/cases/fault_e_write_data_on_accept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_e_winner_any_lane.patch"
fails = "bench"

# The families are never cleared and hold X from the reset, so res_last turns X.
[[fault]]
patch = "tests/cases/fault_e_family_no_clear.patch"
fails = "bench"

# Only a local peak whose run ends at offset 511, in the directed and engine runs.
[[fault]]
patch = "tests/cases/fault_e_scratch_no_final_step.patch"
fails = "bench"

# Read back of CURVE_STEP in the regs, random, resets and start runs.
[[fault]]
patch = "tests/cases/fault_e_setting_wrong_address.patch"
fails = "bench"

# Only the frames run's COMMIT taken on the edge of a first beat.
[[fault]]
patch = "tests/cases/fault_e_shadow_late.patch"
fails = "bench"

# CLEAR_IMAGE_COUNT in the regs and phase runs.
[[fault]]
patch = "tests/cases/fault_e_count_no_clear.patch"
fails = "bench"

# CYCLES reads one more, because elapsed still counts on the edge of image_done.
[[fault]]
patch = "tests/cases/fault_e_time_late.patch"
fails = "bench"

# Two more faults of the set are not caught by the testbench, whose only change in revision E is
# the expected ID, so they are not planted here and stand as misses in the testbench note:
# - tests/cases/fault_e_commit_any_command.patch, because no run writes COMMAND without the commit
#   bit while a setting is pending and then sweeps a full image;
# - tests/cases/fault_e_time_every_accept.patch, because no run reads CYCLES between a header's
#   acceptance and the last boundary's.
