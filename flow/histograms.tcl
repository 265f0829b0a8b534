# HOLD SLACK AND SLEW HISTOGRAMS
# The later revision raises the hold uncertainty by 20 ps and lowers the slew limit to 0.9 ns,
# so the ends and pins near those figures are counted here.
source [file join [file dirname [info script]] load_corner.tcl]

proc bin_of {value edges} {
    set index 0
    foreach edge $edges {
        if {$value < $edge} { return $index }
        incr index
    }
    return $index
}

proc print_bins {title edges counts unit} {
    puts "HISTOGRAM $title"
    set low "below"
    for {set index 0} {$index <= [llength $edges]} {incr index} {
        if {$index < [llength $edges]} {
            set high [lindex $edges $index]
            set label [expr {$index == 0 ? "below $high" : "$low to $high"}]
        } else {
            set label "$low and over"
        }
        puts [format "  %-22s %8d" "$label $unit" [lindex $counts $index]]
        if {$index < [llength $edges]} { set low [lindex $edges $index] }
    }
}

# HOLD ENDS
# Data and asynchronous pins of the registers, SRAM inputs and output ports, by kind of end.
set hold_edges {0 20 40 60 100 200 500}
set kinds {sram scan data}
foreach kind $kinds { set hold($kind) [lrepeat [expr {[llength $hold_edges] + 1}] 0] }
set ends [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]]
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $sram} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] { lappend ends $pin }
    }
}
set timed 0
foreach end [lsort -unique $ends] {
    set slack [get_property $end slack_min]
    if {![string is double -strict $slack] || $slack > 1e10} continue
    incr timed
    set name [get_full_name $end]
    if {[get_property $end is_port]} {
        set kind data
    } elseif {[get_property [get_cells -of_objects $end] ref_name] eq $sram} {
        set kind sram
    } elseif {[string match */SCD $name]} {
        set kind scan
    } else {
        set kind data
    }
    set index [bin_of [expr {$slack * 1000.0}] $hold_edges]
    lset hold($kind) $index [expr {[lindex $hold($kind) $index] + 1}]
}
puts "HISTOGRAM $corner hold slack of $timed timed ends"
foreach kind $kinds {
    print_bins "$corner hold slack, $kind ends" $hold_edges $hold($kind) ps
}

# SLEW AT CELL INPUTS AND OUTPUT PORTS
set slew_edges {0.3 0.6 0.75 0.9 1.0 1.1 1.2}
set slews [lrepeat [expr {[llength $slew_edges] + 1}] 0]
set nets_over {}
set pins 0
foreach pin [concat [get_pins -of_objects [get_cells *] -filter "direction == input"] [all_outputs]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    incr pins
    set index [bin_of $slew $slew_edges]
    lset slews $index [expr {[lindex $slews $index] + 1}]
    if {$slew >= 0.9} { lappend nets_over [get_full_name [get_nets -of_objects $pin]] }
}
print_bins "$corner slew at $pins pins" $slew_edges $slews ns
puts "HISTOGRAM $corner nets with a pin at 0.9 ns or over: [llength [lsort -unique $nets_over]]"
