# CLOCK TREE
source [file join [file dirname [info script]] load_corner.tcl]

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    format "min %.3f mean %.3f max %.3f" [lindex $sorted 0] $mean [lindex $sorted end]
}

# INSERTION AND SKEW
# Latency is the rising arrival at each clock pin, early and late derates included. Clock gates
# and macros are shown apart from the registers.
foreach clock {core_clk axi_clk fs_clk} {
    set registers {}
    set macros {}
    set gates {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property $cell ref_name] eq $sram} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
        set pin [get_pins -of_objects $cell -filter "name == CLK"]
        if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
            lappend gates [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $registers]} {
        set sorted [lsort -real $registers]
        puts [format "TREE %s %s registers %d, insertion %s, skew %.3f ns" $corner $clock \
            [llength $registers] [summary $registers] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
    if {[llength $macros]} {
        puts [format "TREE %s %s SRAM clock pins %d, insertion %s" $corner $clock [llength $macros] [summary $macros]]
    }
    if {[llength $gates]} {
        puts [format "TREE %s %s clock gates %d, insertion %s" $corner $clock [llength $gates] [summary $gates]]
    }
}

# SLEW AND FANOUT ON THE CLOCK NETWORK
set worst 0.0
set worst_pin ""
set over 0
set count 0
set sram_slews {}
set fanout 0
set buffers 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    foreach pin [get_pins -of_objects $cell] {
        if {![llength [get_property $pin clocks]]} continue
        if {[get_property $pin direction] eq "output"} {
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            set fanout [expr {max($fanout, [llength $loads])}]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                incr buffers
                set area [expr {$area + [get_property [get_lib_cells */$master] area]}]
            }
            continue
        }
        set slew [get_property $pin slew_max]
        incr count
        if {$slew > 0.6} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$master eq $sram} { lappend sram_slews $slew }
    }
}
puts [format "TREE %s clock input pins %d, largest slew %.3f ns at %s, %d over 0.6 ns" \
    $corner $count $worst $worst_pin $over]
puts [format "TREE %s SRAM clock pin slew %s" $corner [summary $sram_slews]]
puts "TREE $corner largest fanout on the clock network $fanout"
puts [format "TREE %s buffers and inverters %d, %.0f um2" $corner $buffers $area]

report_clock_skew

# SCAN ENABLE TREE
# Buffers and inverters from the scan_en port down to the scan flops' SCE pins.
set level 0
set frontier [get_nets -of_objects [get_ports scan_en]]
set buffers 0
set depth 0
set fanout 0
set ends {}
while {[llength $frontier] && $level < 64} {
    set next {}
    foreach net $frontier {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set fanout [expr {max($fanout, [llength $loads])}]
        foreach pin $loads {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
                incr buffers
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend ends $pin
            }
        }
    }
    set frontier $next
    incr level
}
set slews [lmap pin $ends { get_property $pin slew_max }]
puts [format "TREE %s scan_en: %d buffers and inverters in %d levels, fanout at most %d, %d loads, slew %s" \
    $corner $buffers [expr {$level - 1}] $fanout [llength $ends] [summary $slews]]
