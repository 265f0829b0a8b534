# REVISION C LAYOUT
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Revision D keeps revision B's targets.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/via_rc.tcl
source $::env(FLOW_DIR)/layers.tcl

foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_BASE_SPEF_STEM)_$corner.spef
}
proc report_state {stage} {
    puts "ECO $stage"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    foreach corner {slow fast} {
        report_check_types -corner $corner -max_delay -min_delay -max_slew -max_capacitance -max_fanout -digits 3
    }
}
report_state base

# CELLS OF REVISION C
# Every cell, fill included, must keep its master and place.
proc placed_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set base [placed_cells $block]

# The stepping's registers and the nets that carry the ID decode and the read fire, as found by
# simulation of revision C's routed netlist.
source $::env(ECO_TAPS)

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# SPARE CELLS
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# A spare is free while its output is open. Spares of the register file's island are used, and
# the gate of a kind that stands nearest to the given point is taken.
proc free_spare {block island master point} {
    set best NULL
    foreach inst [$block getInsts] {
        if {![string match spare_${island}_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master} continue
        if {[[output_of $inst] getNet] ne "NULL"} continue
        if {$best eq "NULL" || [distance [center $inst] $point] < [distance [center $best] $point]} {
            set best $inst
        }
    }
    if {$best eq "NULL"} { error "no free $master in the spare island $island" }
    return $best
}

proc spares_left {block} {
    set left {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\w+)_[0-9]+$} [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_tielo"} continue
        regexp {^spare_(\w+)_[0-9]+$} [$inst getName] -> island
        dict incr left "$island [expr {[[output_of $inst] getNet] ne "NULL" ? "used" : "free"}]"
    }
    return $left
}

# Of the nets that carry one signal, one whose wires all lie on the ECO's layers is tapped, so
# that no other mask changes, and of those the one with a pin nearest to the spare.
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $layers }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        dict set layers [[$decoder getLayer] getName] 1
    }
    return [dict keys $layers]
}

proc nearest_tap {block names point layers} {
    set best NULL
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "tap net $name is not in the layout" }
        set high [lmap layer [wire_layers $net] { expr {$layer in $layers ? [continue] : $layer} }]
        if {[llength $high]} {
            puts "ECO tap $name left out, wired on [join $high {, }]"
            continue
        }
        foreach iterm [$net getITerms] {
            set gap [distance [center [$iterm getInst]] $point]
            if {$best eq "NULL" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    if {$best eq "NULL"} { error "no net of $names lies on $layers alone" }
    puts [format "ECO tap %s, %.0f um from the spare" [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    return $best
}

proc move_pin {iterm net touched_name} {
    upvar $touched_name touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# ECO LAYERS
# The change is routed on Metal2 and Metal3 alone, the layers of its taps' old wires, so that it
# changes the masks from Metal1 to Metal3 and their vias and no higher one. The global router
# takes the range for the touched nets, and the detailed router follows their guides but needs
# the whole range for the pins of other nets.
set eco_layers {Metal1 Metal2 Metal3}

# ID READ
# One and2 of the island gives the ID read, the read fire of a read of address 0. It serves every
# STEPPING bit of this and any later stepping.
global_route -start_incremental
set touched {}
set island registers
set registers [lmap name $stepping_registers { $block findInst $name }]
set first_register [lindex $registers 0]
set and_gate [free_spare $block $island sg13g2_and2_2 [center $first_register]]
$and_gate setDoNotTouch 0
set point [center $and_gate]
set id_read [odb::dbNet_create $block stepping_id_read]
move_pin [$and_gate findITerm A] [nearest_tap $block $stepping_taps(id_decode) $point $eco_layers] touched
move_pin [$and_gate findITerm B] [nearest_tap $block $stepping_taps(read_fire) $point $eco_layers] touched
move_pin [$and_gate findITerm X] $id_read touched
set used [list [$and_gate getName]]

# STEPPING BITS
# Each register whose bit of STEPPING turns to 1 takes an or2 between its old input and its D pin.
foreach register $registers {
    set or_gate [free_spare $block $island sg13g2_or2_2 [center $register]]
    $or_gate setDoNotTouch 0
    set data [$register findITerm D]
    regexp {\[([0-9]+)\\?\]} [$register getName] -> index
    set bit [odb::dbNet_create $block stepping_rdata_$index]
    move_pin [$or_gate findITerm A] [$data getNet] touched
    move_pin [$or_gate findITerm B] $id_read touched
    move_pin [$or_gate findITerm X] $bit touched
    move_pin $data $bit touched
    lappend used [$or_gate getName]
    puts "ECO [$register getName]: D through [$or_gate getName]"
}
puts "ECO spares used: $used"
puts "ECO spares by island: [spares_left $block]"

# ROUTING
# Only the touched nets lose their wires: the taps, the old inputs, the tie net of the island and
# the new nets.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO [dict size $touched] nets routed again: [dict keys $touched]"
set_net_routing -layers Metal2-Metal3 [dict values [dict remove $touched spare_${island}_low]]
set_net_routing -layers Metal2-Metal4 [dict get $touched spare_${island}_low]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
source $::env(FLOW_DIR)/antenna.tcl

# FROZEN CELLS
# The change must leave every cell as it was.
set final [placed_cells $block]
set changed {}
dict for {name cell} $final {
    if {![dict exists $base $name] || [dict get $base $name] ne $cell} { lappend changed $name }
}
foreach name [dict keys $base] {
    if {![dict exists $final $name]} { lappend changed $name }
}
if {[llength $changed]} { error "[llength $changed] cells added, removed, moved or resized: [lrange $changed 0 9]" }
puts "ECO cells added 0, resized 0, moved 0, removed 0"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
