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
    set diode [odb::dbInst_create $block $diode_master ANTENNA_input_[llength $diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    $diode setDoNotTouch 1
    set group [region_group $block $x $y $diode_width $diode_height]
    if {$group ne ""} { $group addInst $diode }
    lappend diodes [list $diode [$bterm getName] $x $y]
}

global_connect
detailed_placement
check_placement -verbose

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
