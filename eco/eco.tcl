# BASE LAYOUT
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REVISION B CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/via_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/layers.tcl

# CELLS OF THE BASE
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
set base [placed_cells $block]

# CHANGES AGAINST THE BASE
proc changes {base final} {
    set found [dict create added {} resized {} moved {} removed {}]
    dict for {name cell} $final {
        if {![dict exists $base $name]} {
            dict lappend found added $name
            continue
        }
        set before [dict get $base $name]
        if {[lindex $before 0] ne [lindex $cell 0]} { dict lappend found resized $name }
        if {[lrange $before 1 end] ne [lrange $cell 1 end]} { dict lappend found moved $name }
    }
    foreach name [dict keys $base] {
        if {![dict exists $final $name]} { dict lappend found removed $name }
    }
    return $found
}

# TIMING OF THE BASE
# Each corner reads the base's extraction at that corner's wire capacitance.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_BASE_SPEF_STEM)_$corner.spef
}
proc report_state {stage} {
    puts "ECO $stage"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    foreach corner {slow fast} {
        report_check_types -corner $corner -max_delay -min_delay -max_slew -max_capacitance -max_fanout -digits 3
    }
}
report_state base

# REPAIR
# Every base cell is locked in its place and held by dont_touch, so the repair can only add
# cells. Hold repair would otherwise shift base cells aside to make room for its own.
remove_fillers
foreach inst [$block getInsts] {
    set held([$inst getName]) [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# LEGALIZATION
# Only the new cells move.
detailed_placement
foreach {name value} [array get held] {
    set inst [$block findInst $name]
    $inst setPlacementStatus [lindex $value 0]
    $inst setDoNotTouch [lindex $value 1]
}
check_placement -verbose
report_state repaired

# NETS ROUTED AGAIN
# Each signal net that reaches a new, resized or moved cell loses its wires.
set changed [changes $base [placed_cells $block]]
set nets {}
foreach name [lsort -unique [concat {*}[dict values [dict remove $changed removed]]]] {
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
puts "ECO [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
source $::env(FLOW_DIR)/antenna.tcl

# FILL
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/fill.tcl
global_connect
check_placement

# SUMMARY
# Hold cells are counted by the repair's own name for them, as in the base's final report.
set area(all) 0.0
set area(hold) 0.0
set count(hold) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area(all) [expr {$area(all) + $size}]
    if {[string match hold* [$inst getName]]} {
        incr count(hold)
        set area(hold) [expr {$area(hold) + $size}]
    }
}
set changed [changes $base [placed_cells $block]]
set count(changed) [llength [lsort -unique [concat {*}[dict values $changed]]]]
puts [format "ECO cells added %d, resized %d, moved %d, removed %d" {*}[lmap kind {added resized moved removed} {
    llength [dict get $changed $kind]
}]]
puts [format "ECO %d of %d base cells changed or added (%.2f%%)" \
    $count(changed) [dict size $base] [expr {100.0 * $count(changed) / [dict size $base]}]]
puts [format "ECO %d hold cells, %.0f um2, %.2f%% of the cell area" \
    $count(hold) $area(hold) [expr {100.0 * $area(hold) / $area(all)}]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
