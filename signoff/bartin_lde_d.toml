include = "signoff/bartin_lde.limits.toml"
design = "eco/revision_d.json"

# The locked planned size (62,000 cells) is twice the specification's 31,000, so the size bar is
# tightened here to 1.5 times 31,000 (46,500 cells).
[limits]
size_ratio = 0.75

# Revision D is the metal-only ECO on revision C's routed layout. Its RTL is revision C's with the
# patch of eco/ applied, and its synthesized netlist is that RTL's.
[files]
synth = "build/flow/synth_d/bartin_lde.v"
def = "build/flow/results/ihp-sg13g2/bartin_lde/eco_d/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bartin_lde/eco_d/6_final.gds"

# MODES
# The locked limits file sets the transition limit and binds each clock's uncertainty first, so
# no key here can tighten them. The revision's 60 ps of hold uncertainty and 0.9 ns transition
# limit stand in its own SDC files, which slack and electrical time against, and make eco checks
# that these differ from the base's in nothing else.
[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

# FROZEN
# Revision D changes metal only. Every cell of revision C keeps its master and place, spare and
# fill cells included, so every base layer is C's. The grid's straps and their vias on TopMetal1
# and TopVia1 are held too, and the clock tree keeps its cells, places and sinks.
[frozen]
start = "build/flow/results/ihp-sg13g2/bartin_lde/eco_c/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]

# At most 4% of revision C's instances may be added, resized or moved, spare cells included.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4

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
# Mutants of the stepping code and of the read-data bit that carries it, planted in the patched RTL
# that make builds in build/revision_d. Each must fail the testbench.
[[fault]]
patch = "tests/cases/fault_d_stepping_02.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_d_old_code.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_d_bit_8_low.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_d_bit_8_every_read.patch"
fails = "bench"

# Only the id run's held reads, with ARADDR parked at ID, show this one.
[[fault]]
patch = "tests/cases/fault_d_decode_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_d_bit_8_held.patch"
fails = "bench"

# Only the id run's writes under every strobe pattern show this one.
[[fault]]
patch = "tests/cases/fault_d_writable_byte_1.patch"
fails = "bench"

# C's write response, not new logic, planted because the id run judges it on every ID write
[[fault]]
patch = "tests/cases/fault_d_write_slverr.patch"
fails = "bench"
