# DESIGN
# The block is read from its routed database and timed as the flow times it, one corner a
# session. The model is read as the top will read it, in a wrapper that holds one instance.
if {[info exists ::env(LAYOUT_ODB)]} {
    source [file join [file dirname [info script]] .. flow load_corner.tcl]
} else {
    foreach lib $::env(VIEW_LIBERTY) {
        read_liberty $lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design bartin_lde_wrapper
    read_sdc $::env(VIEW_SDC)
}

# PESSIMISM REMOVAL
# An input's budget counts from a reference register inside the block, whose clock path shares
# the tree with the capturing registers. That common path does not exist at the top, where the
# driver is outside the block, so neither side takes credit for it.
set sta_crpr_enabled 0

# PORT TIMES
# For an input, the latest and earliest arrival at the port that its setup and hold checks allow,
# against each clock that captures it. For an output, the latest and earliest arrival at the port
# from each clock that launches it. All count from the clock edge at the block's clock pin, in ns,
# and "any" gives the worst over every clock and path delay.
proc worst_end {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side {*}$args] {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

proc port_time {end side direction} {
    if {$direction eq "input"} {
        set start [[[$end path] start_path] arrival]
        set time [expr {$side eq "max" ? $start + [$end slack] : $start - [$end slack]}]
    } else {
        set time [$end data_arrival_time]
    }
    format %.6f [expr {$time * 1e9}]
}

set times [open $::env(VIEW_TIMES) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
        set end [worst_end $side {*}[expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]]
        puts $times "$name $direction $side any [expr {$end eq "" ? "-" : [port_time $end $side $direction]}]"
        if {$end eq ""} continue
        foreach clock [all_clocks] {
            if {$direction eq "input"} {
                set end [worst_end $side -from $port -to $clock]
            } else {
                set end [worst_end $side -from $clock -to $port]
            }
            if {$end ne ""} {
                puts $times "$name $direction $side [get_name $clock] [port_time $end $side $direction]"
            }
        }
    }
}
close $times
puts "VIEW TIMES DONE"
