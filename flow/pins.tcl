# DIE AND BANKS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_left [expr {double([$die xMin]) / $dbu}]
set ::die_right [expr {double([$die xMax]) / $dbu}]
set ::die_bottom [expr {double([$die yMin]) / $dbu}]
set ::die_top [expr {double([$die yMax]) / $dbu}]

proc bank_box {block index} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> found]
                && $found == $index} {
            return [$inst getBBox]
        }
    }
    error "bank $index not found"
}

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc place_row {names layer edge start step} {
    set position $start
    foreach name $names {
        switch $edge {
            north { set location [list $position $::die_top] }
            south { set location [list $position $::die_bottom] }
            west { set location [list $::die_left $position] }
            east { set location [list $::die_right $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc centred_start {low high count step grid} {
    set start [expr {($low + $high) / 2 - ($count - 1) * $step / 2}]
    expr {round($start / $grid) * $grid}
}

set track_x 0.48
set pin_step 0.96
set bank0 [bank_box $block 0]
set bank1 [bank_box $block 1]
set middle_left [expr {double([$bank0 xMax]) / $dbu}]
set middle_right [expr {double([$bank1 xMin]) / $dbu}]

# IMAGE INPUT OVER THE MIDDLE GAP
set image_pins [concat [bits img_data 0 63] img_valid img_last img_ready]
set start [centred_start $middle_left $middle_right [llength $image_pins] $pin_step $track_x]
place_row $image_pins Metal2 north $start $pin_step

# RESULTS, CLOCK AND RESET UNDER THE MIDDLE GAP
set result_pins [concat [bits res_data 0 31] clk rst_n [bits res_data 32 63] res_valid res_last res_ready]
set start [centred_start $middle_left $middle_right [llength $result_pins] $pin_step $track_x]
place_row $result_pins Metal2 south $start $pin_step

# REGISTER FILE AND TEST PORTS UNDER THE WEST SIDE GAP
set register_pins [concat [bits axi_awaddr 0 7] axi_awvalid axi_awready [bits axi_wdata 0 31] \
    [bits axi_wstrb 0 3] axi_wvalid axi_wready [bits axi_bresp 0 1] axi_bvalid axi_bready \
    [bits axi_araddr 0 7] axi_arvalid axi_arready [bits axi_rdata 0 31] [bits axi_rresp 0 1] \
    axi_rvalid axi_rready axi_phase test_mode scan_en [bits scan_in 0 7] [bits scan_out 0 7]]
set west_gap_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set west_gap_right $::die_right
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set west_gap_right [expr {min($west_gap_right, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set start [centred_start $west_gap_left $west_gap_right [llength $register_pins] $pin_step $track_x]
place_row $register_pins Metal2 south $start $pin_step

# FRAME-STORE BUS
# Both ends of the bus stand at the same heights, bit 0 southmost, on Metal5 tracks over the
# north outer row that the SRAM supply stripes leave free, so each bit runs straight across.
set bus_in [concat [bits fs_in_data 0 127] [bits fs_in_be 0 15] fs_in_valid fs_in_last fs_in_ready]
set bus_out [concat [bits fs_out_data 0 127] [bits fs_out_be 0 15] fs_out_valid fs_out_last fs_out_ready]
set row_bottom [expr {double([$bank0 yMin]) / $dbu}]
set row_top [expr {double([$bank0 yMax]) / $dbu}]
set clearance 0.63
set blocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal5"} continue
            if {[$box xMax] < [$bank0 xMin] || [$box xMin] > [$bank0 xMax]} continue
            lappend blocked [list [expr {double([$box yMin]) / $dbu - $clearance}] \
                [expr {double([$box yMax]) / $dbu + $clearance}]]
        }
    }
}
set free {}
set track_y 0.42
for {set y [expr {ceil(($row_bottom + 1.0) / $track_y) * $track_y}]} {$y < $row_top - 1.0} \
        {set y [expr {$y + $track_y}]} {
    set clear 1
    foreach span $blocked {
        if {$y > [lindex $span 0] && $y < [lindex $span 1]} { set clear 0 }
    }
    if {$clear} { lappend free $y }
}
set count [llength $bus_in]
if {[llength $free] < $count} {
    error "[llength $free] free Metal5 tracks over the north outer row for $count bus bits"
}
puts "PINS frame-store bus: $count bits on [llength $free] free Metal5 tracks"
for {set bit 0} {$bit < $count} {incr bit} {
    set y [lindex $free [expr {int($bit * double([llength $free]) / $count)}]]
    place_pin -pin_name [lindex $bus_in $bit] -layer Metal5 -location [list $::die_left $y] -force_to_die_boundary
    place_pin -pin_name [lindex $bus_out $bit] -layer Metal5 -location [list $::die_right $y] -force_to_die_boundary
}

# FRAME-STORE CLOCK AND RESET
set start [expr {round(($row_bottom - 10.0) / $track_y) * $track_y}]
place_row {fs_clk fs_rst_n} Metal5 west $start [expr {-2 * $track_y}]
