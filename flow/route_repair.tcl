# SLEW ON EXTRACTED WIRES
# Detailed routing lengthens wires in the crowded channels beyond what global routing foresaw, so
# slew is repaired once more on extracted parasitics, with the same margin, and the changed nets
# are routed again.
set_dont_use $::env(DONT_USE_CELLS)
set parasitics $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
read_spef $parasitics

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
file delete $parasitics

source [file join $::env(FLOW_DIR) antenna.tcl]
