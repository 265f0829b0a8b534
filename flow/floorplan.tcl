# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set row_height 3.78
set site_width 0.48

proc snap {value grid origin} {
    expr {$origin + round(($value - $origin) / $grid) * $grid}
}

# BANKS BY QUERY
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set banks $index $inst
    }
}
set bank_count 8
if {[info exists ::env(BANK_COUNT)]} { set bank_count $::env(BANK_COUNT) }
if {[dict size $banks] != $bank_count} {
    error "expected $bank_count banks, found [dict size $banks]"
}
set sram_master [[dict get $banks 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# MIDDLE GAP
# No vertical signal layer crosses a macro, so the gaps carry every upright wire. At worst every signal of both outer banks of a band (read data, write data, address and two
# controls) and the image input run upright through the middle gap. Metal2 and Metal4 give
# 2 / 0.48 tracks per um, of which the global router keeps 35% and 85% for wires.
set outer_bank_wires [expr {64 + 64 + 8 + 2}]
set image_wires 67
set middle_wires [expr {2 * $outer_bank_wires + $image_wires}]
set tracks_per_um [expr {((1 - 0.65) + (1 - 0.15)) / 0.48}]
set side_halo $::env(MACRO_HALO_X)
set middle_gap [expr {ceil(($middle_wires / $tracks_per_um + 2 * $side_halo) / 10.0) * 10.0}]
set middle_reason "$middle_wires wires"

# With one row of macros on each side, the gap's upright wires are only its pins' and the bus
# repeaters', and the widest pin group over it at one pin per 0.96 um sets its width instead.
if {[info exists ::env(MIDDLE_GAP_FROM_PINS)] && $::env(MIDDLE_GAP_FROM_PINS)} {
    set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
    set image_pins [llength [lsearch -all -regexp $port_names {^img_}]]
    set result_pins [llength [lsearch -all -regexp $port_names {^(res_|clk$|rst_n$)}]]
    set widest [expr {max($image_pins, $result_pins)}]
    set middle_gap [expr {ceil((($widest - 1) * 0.96 + 2 * $side_halo) / 10.0) * 10.0}]
    set middle_reason "a group of $widest pins"
}

# ROWS OF MACROS
set channel $::env(MACRO_CHANNEL)
set north_outer_y [expr {$core_bottom + floor(($core_top - $sram_height - $core_bottom) / $row_height) * $row_height}]
set north_inner_y [snap [expr {$north_outer_y - $channel - $sram_height}] $row_height $core_bottom]
set south_outer_y $core_bottom
set south_inner_y [snap [expr {$south_outer_y + $sram_height + $channel}] $row_height $core_bottom]

# The rows in use come from the bank places, A's two bands of four unless the settings give others.
set places {
    0 west north_outer R0   1 east north_outer R0
    2 west north_inner R0   3 east north_inner R0
    6 west south_inner MX   7 east south_inner MX
    4 west south_outer MX   5 east south_outer MX
}
if {[info exists ::env(BANK_PLACES)]} { set places $::env(BANK_PLACES) }
set rows [lsort -unique [lmap {index side row orientation} $places {set row}]]
set north_low_y [expr {"north_inner" in $rows ? $north_inner_y : $north_outer_y}]
set south_high_y [expr {"south_inner" in $rows ? $south_inner_y : $south_outer_y}]
set centre_band [expr {$north_low_y - ($south_high_y + $sram_height)}]

# SIDE GAPS
# The side gaps take what the middle gap leaves. Each must hold a frame-store stage beside the
# north rows and the band's top, at the placement density, over the height left once the side
# gap level with the north channel is kept free of cells. The stage's cells are its registers at
# the size of the kit's scan flop, its gates as placement finds them, and a buffer at each of its
# ports. The outer bank's escape wires cross the stage on Metal2 and Metal4 (run 20: the stage's
# region 60.5% full, no overflow in the side gaps).
source [file join $::env(FLOW_DIR) stage_cells.tcl]
set stage_area 0.0
foreach inst [$block getInsts] {
    if {![info exists owner([$inst getName])] || $owner([$inst getName]) ne "fs_stage1"} continue
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match "sg13g2_dfrbp*" [$master getName]]} { set area [expr {$area * 1.3}] }
    set stage_area [expr {$stage_area + $area}]
}
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^fs_in_}]]
set stage_area [expr {$stage_area + $ports * double([$port_buffer getWidth]) * [$port_buffer getHeight] / $dbu / $dbu}]

# With the bus bits at their levels, each of the 145 bits also leaves the stage through a driver of
# the repeater's size, which placement adds later (revision F, run 25: 3,420 um2 a stage).
if {[info exists ::env(FS_STAGE_LEVELS)] && $::env(FS_STAGE_LEVELS)} {
    set driver [[ord::get_db] findMaster $::env(FS_BUS_REPEATER)]
    set stage_area [expr {$stage_area + 145 * double([$driver getWidth]) * [$driver getHeight] / $dbu / $dbu}]
}
set north_channel [expr {"north_inner" in $rows ? $north_outer_y - $north_inner_y - $sram_height : 0.0}]
set north_band [expr {$core_top - $north_low_y + $::env(FS_STAGE_REACH) - $north_channel}]
set side_needed [expr {$stage_area / $::env(PLACE_DENSITY) / $north_band + $side_halo}]
set side_gap [expr {($core_width - 2 * $sram_width - $middle_gap) / 2}]
if {$side_gap < $side_needed} {
    error "side gaps of [format %.1f $side_gap] um, [format %.1f $side_needed] um needed"
}
set west_x [snap [expr {$core_left + $side_gap}] $site_width 0.0]
set east_x [snap [expr {$west_x + $sram_width + $middle_gap}] $site_width 0.0]

puts "FLOORPLAN middle gap     [format %.1f $middle_gap] um for $middle_reason"
puts "FLOORPLAN side gaps      [format %.1f [expr {$west_x - $core_left}]] um west,\
    [format %.1f [expr {$core_right - $east_x - $sram_width}]] um east, [format %.1f $side_needed] um needed"
if {"north_inner" in $rows} {
    puts "FLOORPLAN channels       [format %.2f [expr {$north_outer_y - $north_inner_y - $sram_height}]] um north,\
        [format %.2f [expr {$south_inner_y - $south_outer_y - $sram_height}]] um south"
}
puts "FLOORPLAN centre band    [format %.2f $centre_band] um high,\
    [format %.0f [expr {$centre_band * $core_width}]] um2"

# PLACEMENT
# Every bank's pins face the centre band: the north banks keep R0, with their pins on the lower
# edge, and the south banks are mirrored (MX).
foreach {index side row orientation} $places {
    set x [set ${side}_x]
    set y [set ${row}_y]
    set inst [dict get $banks $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "FLOORPLAN bank $index  [format %8.2f $x] [format %8.2f $y] $orientation"
}
