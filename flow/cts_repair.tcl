# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which the tree has just set.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source [file join $::env(FLOW_DIR) via_rc.tcl]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
