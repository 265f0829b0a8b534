include = "signoff/bartin_lde_f.limits.toml"
design = "eco/revision_f.json"

# Revision F's cells count against the same planned size as A's. The locked planned size
# (62,000 cells) is twice the specification's 31,000, so the size bar is tightened here to 1.5
# times 31,000 (46,500 cells), as for A.
[limits]
size_ratio = 0.75

# Revision F is revision D's RTL with the four-bank patch, made by make in build/revision_f,
# synthesized against revision B's constraints and laid out anew in its own slot. Its final layout
# is that of its timing ECO on the routed database.
[files]
synth = "build/flow/synth_f/bartin_lde.v"
def = "build/flow/results/ihp-sg13g2/bartin_lde/f_eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bartin_lde/f_eco/6_final.gds"

# MODES
# Revision F ships on the B stepping's targets, so it is timed with revision B's constraints,
# which state the same 60 ps of hold uncertainty and 0.9 ns transition limit as the locked limits.
[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

# FAULTS OF REVISION F
# Mutants of the four-bank logic, planted in the patched RTL that make builds in build/revision_f.
# Each must fail the testbench.
[[fault]]
patch = "tests/cases/fault_f_writer_word_9_bank_0.patch"
fails = "bench"

# Only samples whose second pixel lies at column 32, 64, 96 or 0 of a row read the wrapped word.
[[fault]]
patch = "tests/cases/fault_f_lane_wrap_step_lost.patch"
fails = "bench"

# Sign-off's two-state build truncates the out-of-range bank index to bank 0, the right one, so
# no run of it can show this fault. The project's four-state simulator reads X there.
[[fault]]
patch = "tests/cases/fault_f_lane_following_bank_4.patch"
command = "make bench-f"
says = "FAIL +test=engine"

# Only lanes 32 pixels apart on one row ask one bank for two quarters, as in the engine run's
# wide refinement waves.
[[fault]]
patch = "tests/cases/fault_f_arbiter_quarter_unchecked.patch"
fails = "bench"

# The lane waits for a grant of its own instead of taking the broadcast, so only the pinned image
# time of directed image 1 shows it.
[[fault]]
patch = "tests/cases/fault_f_arbiter_broadcast_misses_lane_11.patch"
fails = "bench"

# Only a lane whose two words are split between lanes advances with one of them lost, as in the
# engine run's wide refinement waves.
[[fault]]
patch = "tests/cases/fault_f_arbiter_advance_one_word.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_sram_address_bit_8.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_top_quarters_mirrored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_pkg_quarter_one_bit.patch"
fails = "bench"

# FAULTS OF REVISION D
# D's faults of the stepping code and of the read-data bit that carries it, made again on
# build/revision_f. The two ID faults read E's code and the code of A to C against stepping 3.
[[fault]]
patch = "tests/cases/fault_f_d_stepping_02.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_d_old_code.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_d_bit_8_low.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_d_bit_8_every_read.patch"
fails = "bench"

# Only the id run's held reads, with ARADDR parked at ID, show this one.
[[fault]]
patch = "tests/cases/fault_f_d_decode_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_d_bit_8_held.patch"
fails = "bench"

# Only the id run's writes under every strobe pattern show this one.
[[fault]]
patch = "tests/cases/fault_f_d_writable_byte_1.patch"
fails = "bench"

# C's write response, not new logic, planted because the id run judges it on every ID write
[[fault]]
patch = "tests/cases/fault_f_d_write_slverr.patch"
fails = "bench"

# FAULTS OF REVISION C
# C's faults of the header flags, made again on build/revision_f, whose peak finder and result
# sender are C's files unchanged.
[[fault]]
patch = "tests/cases/fault_f_c_overflow_at_16.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_c_halves_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_c_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_c_bits_24_23.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_c_bits_swapped_with_long.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_c_every_peak.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_c_kept_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_f_c_dropped_only.patch"
fails = "bench"
