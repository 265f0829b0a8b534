include = "signoff/bartin_lde.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/bartin_lde.v"
def = "build/flow/results/ihp-sg13g2/bartin_lde/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bartin_lde/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
