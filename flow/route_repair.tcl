# PARASITICS OF EACH CORNER
# Detailed routing lengthens wires in the crowded channels beyond what global routing foresaw, so
# slew and hold are repaired once more on extracted wires. Sign-off reads the slow corner with
# 12% more and the fast corner with 12% less wire capacitance than nominal, and so does this
# repair, from copies of one extraction with the SPEF's capacitance unit scaled.
source [file join $::env(FLOW_DIR) via_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set parasitics $::env(RESULTS_DIR)/5_2_route_repair
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics.spef

set nominal [open $parasitics.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} [list slow $::env(WIRE_CAP_SLOW) fast $::env(WIRE_CAP_FAST)] {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $parasitics.spef"
    }
    set copy [open ${parasitics}_$corner.spef w]
    puts -nonewline $copy $scaled
    close $copy
    read_spef -corner $corner ${parasitics}_$corner.spef
}
unset text scaled

# REPAIR
# Hold gets the flow's margin here on extracted wires, where it last got it on global routes.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
file delete $parasitics.spef ${parasitics}_slow.spef ${parasitics}_fast.spef

source [file join $::env(FLOW_DIR) antenna.tcl]
