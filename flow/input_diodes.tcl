# INPUT DIODES
# A chip's wire to an input pin can be long, and the chip's checks need not see the gates behind
# the pin, so every input port, clocks, resets and test controls included, gets a diode on its
# net in the row nearest its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]

proc clamp {value low high} {
    expr {$value < $low ? $low : ($value > $high ? $high : $value)}
}

# A diode that touches a placement region joins the region's group, or legalization moves it out
# of the region, which for the image and frame-store pins is far from the pin.
proc region_group {block x y width height} {
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return ""
}

# FIXED CELLS AND BLOCKAGES NEAR THE NORTH AND SOUTH EDGES
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {8 * $diode_height}]
set fixed {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}
            && ([$box yMin] < [$core yMin] + $reach || [$box yMax] > [$core yMax] - $reach)} {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A place is free if it overlaps no fixed cell, blockage or diode, and lies wholly inside or
# outside each region.
proc free {taken regions x y width height} {
    foreach box $taken {
        lassign $box x1 y1 x2 y2
        if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} { return 0 }
    }
    foreach box $regions {
        lassign $box x1 y1 x2 y2
        set overlaps [expr {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1}]
        set inside [expr {$x >= $x1 && $x + $width <= $x2 && $y >= $y1 && $y + $height <= $y2}]
        if {$overlaps && !$inside} { return 0 }
    }
    return 1
}

# A pin on the north or south edge is on Metal2, which runs upright, and its port buffer often
# stands right in front of it. The diode is fixed in the nearest free row with its input under
# the pin's track, ahead of any gate, and legalization moves the other cells aside, so that the
# router joins it to the pin on Metal2. A diode joined only through Metal3 would leave a gate
# that joins on Metal2 unguarded while the chip's Metal2 is etched.
set diodes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "input port [$bterm getName] has no net"
    }
    set pin [$bterm getBBox]
    set x [clamp [expr {([$pin xMin] + [$pin xMax] - $diode_width) / 2}] [$core xMin] [expr {[$core xMax] - $diode_width}]]
    set y [clamp [expr {([$pin yMin] + [$pin yMax] - $diode_height) / 2}] [$core yMin] [expr {[$core yMax] - $diode_height}]]
    set status PLACED
    if {[$pin yMin] <= [$die yMin] || [$pin yMax] >= [$die yMax]} {
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $site_width}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        set step [expr {[$pin yMin] <= [$die yMin] ? $diode_height : -$diode_height}]
        for {set row 0} {$row < 8} {incr row} {
            if {[free $fixed $region_boxes $x $y $diode_width $diode_height]} {
                set status FIRM
                lappend fixed [list $x $y [expr {$x + $diode_width}] [expr {$y + $diode_height}]]
                break
            }
            set y [expr {$y + $step}]
        }
    }
    set diode [odb::dbInst_create $block $diode_master ANTENNA_input_[llength $diodes]]
    if {$status eq "FIRM"} { $diode setOrient [dict get $row_orients $y] }
    $diode setLocation $x $y
    $diode setPlacementStatus $status
    [$diode findITerm A] connect $net

    # The port's net is kept from the repairs as well. A buffer put on it would leave the diode
    # behind the buffer, off the port's net, as happened on fs_rst_n.
    $diode setDoNotTouch 1
    $net setDoNotTouch 1
    set group [region_group $block $x $y $diode_width $diode_height]
    if {$group ne ""} { $group addInst $diode }
    lappend diodes [list $diode [$bterm getName] $x $y]
}

global_connect
detailed_placement
check_placement -verbose
foreach entry $diodes { [lindex $entry 0] setPlacementStatus PLACED }

# DISTANCE MOVED BY LEGALIZATION
set farthest 0
foreach entry $diodes {
    lassign $entry diode port x y
    lassign [$diode getLocation] placed_x placed_y
    set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    if {$moved > $farthest} {
        set farthest $moved
        set farthest_port $port
    }
}
puts [format "DIODES %d input ports, a diode moved at most %.1f um (%s)" \
    [llength $diodes] $farthest $farthest_port]
