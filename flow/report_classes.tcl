# WORST SETUP PATH OF EACH CLASS
source [file join [file dirname [info script]] load_corner.tcl]
# Before the tree the clock nets are unbuffered, so the placed stage is timed with ideal clocks.
if {[info exists ::env(LAYOUT_IDEAL_CLOCKS)]} {
    unset_propagated_clock [all_clocks]
}

proc worst {class args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        puts [format "CLASS %-22s no path" $class]
        return
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "CLASS %-22s %7.3f  %s -> %s" $class [get_property $path slack] $start $end]
}

set requests [get_cells -quiet {u_lane*u_unit.request*}]
set step_gates [get_pins -quiet -hierarchical {u_lane*u_step_gate.u_gate/GATE}]
set macros [get_cells -quiet -filter "ref_name == $sram" *]
set sram_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
set sram_outputs [get_pins -quiet -of_objects $macros -filter "direction == output"]

puts "CLASSES $corner"
worst "core_clk, all" -path_group core_clk
worst "arbitration loop" -from $requests -to $step_gates
worst "loop, lane registers" -from $requests -to [get_cells -quiet {u_lane*}]
worst "res_ready" -from [get_ports res_ready]
worst "results out" -to [get_ports {res_data[*] res_valid res_last}]
worst "image in" -from [get_ports {img_data[*] img_valid img_last}]
worst "img_ready" -to [get_ports img_ready]
worst "axi_phase" -from [get_ports axi_phase]
worst "axi_clk, all" -path_group axi_clk
worst "AXI read" -from [get_ports {axi_araddr[*] axi_arvalid}]
worst "frame-store, all" -path_group fs_clk
worst "SRAM inputs" -to $sram_inputs
worst "SRAM read data" -through $sram_outputs
