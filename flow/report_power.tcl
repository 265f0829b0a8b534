# POWER OF ONE STAGE
if {[info exists ::env(LAYOUT_DEF)]} {
    source [file join [file dirname [info script]] load_def_corner.tcl]
} else {
    source [file join [file dirname [info script]] load_corner.tcl]
}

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

# PINS FROM THE NETLIST'S OWN SIMULATION
# Every pin gets the activity of its net, clock pins included. A pin that the simulation left out
# keeps the timer's propagated figure and is listed.
if {[array exists pin_activity]} {
    set per_second [expr {1e9 / $activity_period}]
    foreach port [get_ports -quiet *] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {[info exists port_activity($name)]} {
            lassign $port_activity($name) activity duty
            set_power_activity -input_ports $port -activity [expr {$activity / $per_second}] -duty $duty
        }
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_cells *]] {
        if {[get_property $pin direction] ni {input output} || [llength [get_nets -quiet -of_objects $pin]] == 0} {
            continue
        }
        lappend pins $pin
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[info exists pin_activity($name)]} {
            lassign $pin_activity($name) activity duty
            set_power_activity -pins $pin -activity [expr {$activity / $per_second}] -duty $duty
        }
    }
    # The timer keeps its own activity on the pins of an ungated clock. Such a pin counts as
    # annotated only where that activity is the simulated one.
    set left [open $::env(POWER_UNANNOTATED) w]
    set annotated 0
    set clock_pins 0
    foreach pin $pins {
        lassign [get_property $pin activity] activity duty origin
        set name [string map {\\ {}} [get_full_name $pin]]
        if {$origin eq "user"} {
            incr annotated
        } elseif {$origin eq "clock" && [info exists pin_activity($name)]
                  && abs($activity - [lindex $pin_activity($name) 0]) <= 0.01 * $activity
                  && abs($duty - [lindex $pin_activity($name) 1]) <= 0.01} {
            incr annotated
            incr clock_pins
        } else {
            puts $left "$name\t$origin"
        }
    }
    close $left
    set share [expr {100.0 * $annotated / max(1, [llength $pins])}]
    puts [format "POWER PINS %d of %d annotated from the simulation (%.2f%%), %d of them clock pins whose ideal activity equals the simulated one" \
        $annotated [llength $pins] $share $clock_pins]
    if {$share < 95.0} {
        puts "POWER FAIL fewer than 95% of the pins annotated, see $::env(POWER_UNANNOTATED)"
        exit 1
    }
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
    [file rootname [file tail [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : $::env(LAYOUT_ODB)}]]] [expr {1e3 * $total}] [expr {1e3 * $internal}] \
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
