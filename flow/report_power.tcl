# POWER OF ONE STAGE
source [file join [file dirname [info script]] load_corner.tcl]

# CLOCKS
# A database from before the tree has the bare clock nets, whose slew of several nanoseconds would
# inflate every register's internal power, so its clocks are made ideal with the leaf slew of a
# built tree. The tree's buffers and the switching of the nets that the clock ports drive are then
# missing, and are stated below.
set tree_cells [llength [get_cells -quiet clkbuf_*]]
if {$tree_cells == 0} {
    unset_propagated_clock [all_clocks]
    set_clock_transition $::env(POWER_CLOCK_SLEW) [all_clocks]
}

# ACTIVITY
source $::env(POWER_ACTIVITY)
set shortest [lindex [lsort -real [lmap clock [all_clocks] {get_property $clock period}]] 0]
if {abs($shortest - $activity_period) > 0.001} {
    puts "POWER FAIL activity counted per $activity_period ns, shortest clock period $shortest ns"
    exit 1
}
report_activity_annotation
report_power

# INSTANCES
set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
foreach inst [get_cells *] {
    set figures [sta::instance_power $inst $scene]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$figures] "\t"]
    set sums [lmap sum $sums figure $figures {expr {$sum + $figure}}]
}
close $table

lassign $sums internal switching leakage total
puts [format "POWER %s %.2f mW (internal %.2f, switching %.2f, leakage %.3f mW) at %s, %s" \
    [file rootname [file tail $::env(LAYOUT_ODB)]] [expr {1e3 * $total}] [expr {1e3 * $internal}] \
    [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $corner \
    [expr {[info exists ::env(LAYOUT_SPEF)] ? "extracted wires" : "estimated wires"}]]

# MISSING CLOCK POWER
if {$tree_cells == 0} {
    set volts [dict get {slow 1.08 fast 1.32 typ 1.20} $corner]
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[llength $sources] == 0 || [get_property [lindex $sources 0] direction] ne "input"} {
            continue
        }
        set port [get_full_name [lindex $sources 0]]
        with_output_to_variable net_report { report_net -digits 4 $port }
        regexp {Total capacitance: [0-9.]+-([0-9.]+)} $net_report -> picofarads
        set milliwatts [expr {$picofarads * 1e-12 * $volts * $volts / ([get_property $clock period] * 1e-9) * 1e3}]
        puts [format "POWER NOTE ideal clock %s: %s drives %d pins and %.2f pF, about %.2f mW of switching left out" \
            [get_name $clock] $port [llength [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]] \
            $picofarads $milliwatts]
    }
    puts [format "POWER NOTE no clock tree: clocks ideal at %s ns, the tree's buffers and the clock port nets are not counted" \
        $::env(POWER_CLOCK_SLEW)]
}
