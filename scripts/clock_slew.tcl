source [file join [file dirname [info script]] load_layout.tcl]
set mode $::env(CHECK_MODE)

# LIMIT FROM THE CONSTRAINTS
set sdc_text [read [open $::env(CHECK_SDC)]]
if {![regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} $sdc_text -> limit]} {
    puts "CLOCK SLEW FAIL: $::env(CHECK_SDC) sets no clock-path slew limit"
    exit 1
}

# CLOCK NETWORK PINS
# Every pin that a clock reaches as a clock: the ports, the tree's buffers, the gates and the
# clock pins of registers and SRAMs. A register clock pin that no clock reaches is a fault.
set tree_pins {}
set port_tree [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_ports -quiet [get_full_name $source]]
        if {[llength $port]} {
            lappend tree_pins $port
            dict set port_tree [get_full_name $port] [expr {[get_name $clock] eq "fs_clk" ? "fs_clk" : "clk"}]
        }
    }
}
foreach cell [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[llength [get_property $pin clocks]]} { lappend tree_pins $pin }
    }
}
# Spare flops have their clock tied low, like every other input.
set unclocked [lmap pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} continue
    set name [get_full_name $pin]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[string match spare_* $name] && [llength $driver]
        && [get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} continue
    set name
}]

# SLEW
set failures 0
set over {}
set worst [dict create]
set sram_worst 0.0
set sram_pin ""
set sram_count 0
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if {![string is double -strict $slew]} {
        puts "CLOCK SLEW FAIL: no slew at $name ($slew)"
        incr failures
        continue
    }
    if {[dict exists $port_tree $name]} {
        set tree [dict get $port_tree $name]
    } else {
        set tree [expr {"fs_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }] ? "fs_clk" : "clk"}]
    }
    if {![dict exists $worst $tree] || $slew > [lindex [dict get $worst $tree] 0]} {
        dict set worst $tree [list $slew $name]
    }
    dict incr count $tree
    if {$slew > $limit} { lappend over [list $slew $name] }
    if {![dict exists $port_tree $name] && [get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
        incr sram_count
        if {$slew > $sram_worst} {
            set sram_worst $slew
            set sram_pin $name
        }
    }
}

# REPORT
foreach tree {clk fs_clk} {
    if {![dict exists $worst $tree]} {
        puts "CLOCK SLEW FAIL: $corner $mode, no pin of the $tree tree found"
        incr failures
        continue
    }
    lassign [dict get $worst $tree] slew name
    puts [format "CLOCK SLEW %s %s %s tree: %d pins, worst %.3f ns at %s" $corner $mode $tree \
        [dict get $count $tree] $slew $name]
}
set banks 8
if {[info exists ::env(CHECK_BANKS)]} { set banks $::env(CHECK_BANKS) }
if {$sram_count != $banks} {
    puts "CLOCK SLEW FAIL: $corner $mode, $sram_count SRAM clock pins in the tree, expected $banks"
    incr failures
}
puts [format "CLOCK SLEW %s %s SRAM clock pins: worst %.3f ns at %s (target 0.2 ns)" $corner $mode \
    $sram_worst $sram_pin]
foreach name [lrange $unclocked 0 9] {
    puts "CLOCK SLEW FAIL: $corner $mode, no clock reaches $name"
}
incr failures [llength $unclocked]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "CLOCK SLEW FAIL: %s %s, %.3f ns at %s" $corner $mode {*}$entry]
}
incr failures [llength $over]

if {$failures} {
    puts [format "CLOCK SLEW %s %s FAIL: %d pins over %.3f ns, %d faults in all" $corner $mode \
        [llength $over] $limit $failures]
    exit 1
}
puts [format "CLOCK SLEW %s %s PASS: %d pins at or under %.3f ns" $corner $mode [llength $tree_pins] $limit]
