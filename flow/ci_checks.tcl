# LAYOUT AND CONSTRAINT CHECKS
# Run on a global placement. Each check writes its faults to a report, and any fault fails the run.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM)]} { set sram $::env(SRAM) }
set reports $::env(CHECK_REPORTS)
file mkdir $reports
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(LAYOUT_ODB)
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# Object queries are counted while the constraints are read, and every empty one that is not
# marked -quiet is a fault.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::counted_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::counted_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::counted_$command ::$command
}
foreach query $::unmatched {
    lappend faults "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS AND CLOCKS
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt] > 0} {
    lappend faults "check_setup reports gaps, see $reports/check_setup.rpt"
}

# MACROS
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
            || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 8} {
    lappend faults "[llength $macros] macros placed, 8 expected"
}

# SUPPLIES
# The cells are not on their rows yet, so the grid is checked as a floorplan's.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt} message]} {
        lappend faults "supply net $net is not connected: $message"
    }
}

# VERDICT
foreach fault $faults { puts "CHECK FAIL $fault" }
if {[llength $faults]} {
    puts "CHECK FAIL [llength $faults] faults"
    exit 1
}
puts "CHECK PASS constraints, endpoints, macros and supplies"
