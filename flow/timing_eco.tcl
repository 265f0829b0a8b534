# ROUTED LAYOUT
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/via_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/layers.tcl

# CELLS BEFORE THE REPAIR
# Fill is left out, since it is taken away and placed again.
proc placed_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set before [placed_cells $block]

proc changed_cells {before after} {
    set names {}
    dict for {name cell} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $cell} { lappend names $name }
    }
    return $names
}

# EXTRACTED TIMING
# Each corner reads the routed layout's extraction at that corner's wire capacitance.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_BASE_SPEF_STEM)_$corner.spef
}
proc report_state {stage} {
    puts "TIMING ECO $stage"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    foreach corner {slow fast} {
        report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -digits 3
    }
}
report_state routed

# REPAIR
# Setup is repaired on extracted wires with a margin for the wires that the repair itself
# reroutes, then slew and hold. Spare cells stay out of it.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set repaired [changed_cells $before [placed_cells $block]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[$inst getName] in $repaired} continue
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {name value} [array get status] {
    [$block findInst $name] setPlacementStatus $value
}
check_placement -verbose
report_state repaired

# NETS ROUTED AGAIN
# Each signal net that reaches a new, resized or moved cell loses its wires.
set after [placed_cells $block]
set nets {}
foreach name [changed_cells $before $after] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set removed 0
foreach name [dict keys $before] {
    if {![dict exists $after $name]} { incr removed }
}
puts "TIMING ECO [llength [changed_cells $before $after]] cells new, resized or moved, $removed removed"
puts "TIMING ECO [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
source $::env(FLOW_DIR)/antenna.tcl

# FILL
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/fill.tcl
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
