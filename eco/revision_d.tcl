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

# Of the nets that carry one signal, a tap must have room for one more load under the fanout
# limit of 8. A net driven by a buffer or an inverter is preferred, because the new wire to the
# island is long and a single stage drives it with the least slew, and of those the net with a
# pin nearest to the spare is taken.
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc nearest_tap {block names point} {
    set best NULL
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "tap net $name is not in the layout" }
        if {[load_count $net] >= 8} {
            puts "ECO tap $name left out, [load_count $net] loads"
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
        }
        set rank [expr {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $driver] ? 0 : 1}]
        foreach iterm [$net getITerms] {
            set gap [distance [center [$iterm getInst]] $point]
            if {$best eq "NULL" || $rank < $best_rank || ($rank == $best_rank && $gap < $best_distance)} {
                set best $net
                set best_rank $rank
                set best_distance $gap
            }
        }
    }
    if {$best eq "NULL"} { error "no net of $names has room for another load" }
    puts [format "ECO tap %s, %.0f um from the spare" [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    return $best
}

# A net that loses a pin loses its wires and is routed again. A net that only gains one keeps
# its wires, and the router adds the branch.
proc move_pin {iterm net} {
    global cut_nets joined_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set cut_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set joined_nets [$net getName] $net
}

# ID READ
# One nand2 of the island gives the ID read, low in the read fire of a read of address 0. It
# serves every STEPPING bit of this and any later stepping.
global_route -start_incremental
set cut_nets {}
set joined_nets {}
set island registers
set registers [lmap name $stepping_registers { $block findInst $name }]
set nand_gate [free_spare $block $island sg13g2_nand2_2 [center [lindex $registers 0]]]
$nand_gate setDoNotTouch 0
set point [center $nand_gate]
set id_read [odb::dbNet_create $block stepping_id_read_n]
move_pin [$nand_gate findITerm A] [nearest_tap $block $stepping_taps(id_decode) $point]
move_pin [$nand_gate findITerm B] [nearest_tap $block $stepping_taps(read_fire) $point]
move_pin [$nand_gate findITerm Y] $id_read
set used [list [$nand_gate getName]]

# STEPPING BITS
# The cell that drives a stepping register's D pin has an input that sets its output to 1 when
# low, B1 of an o21ai or either input of a nand2. That input is taken through an and2 of the
# island with the ID read, so the register loads 1 on a read of ID and its old input otherwise.
# The register's own input cell stays beside it, because a one-stage o21ai_1 drives the 450 um
# to the island at 1.2 ns of slew, against the 0.9 ns limit.
set forcing_pins {sg13g2_o21ai_1 B1 sg13g2_o21ai_2 B1 sg13g2_nand2_1 A sg13g2_nand2_2 A}
foreach register $registers {
    set driver ""
    foreach iterm [[[$register findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set master [[$driver getMaster] getName]
    if {![dict exists $forcing_pins $master]} { error "[$register getName] is driven by $master, which has no input that forces 1" }
    set forced [$driver findITerm [dict get $forcing_pins $master]]
    set and_gate [free_spare $block $island sg13g2_and2_2 [center $driver]]
    $and_gate setDoNotTouch 0
    regexp {\[([0-9]+)\\?\]} [$register getName] -> index
    set bit [odb::dbNet_create $block stepping_rdata_$index]
    move_pin [$and_gate findITerm A] [$forced getNet]
    move_pin [$and_gate findITerm B] $id_read
    move_pin [$and_gate findITerm X] $bit
    move_pin $forced $bit
    lappend used [$and_gate getName]
    puts "ECO [$register getName]: [$driver getName] ($master) pin [[$forced getMTerm] getName] through [$and_gate getName]"
}
puts "ECO spares used: $used"
puts "ECO spares by island: [spares_left $block]"

# ROUTING
# Only the nets that lost a pin lose their wires: the forced input and the tie net of the island.
# The new wires are kept to Metal2 and Metal3, because left to itself the router takes the long
# ones up to Metal4 and Metal5. The island's tie net keeps its short Metal4 jump.
dict for {name net} $cut_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set touched [dict merge $cut_nets $joined_nets]
puts "ECO [dict size $cut_nets] nets routed again: [dict keys $cut_nets]"
puts "ECO [dict size $joined_nets] nets joined: [dict keys $joined_nets]"
source $::env(NET_LAYERS_TCL)
set taps [lmap name [dict keys $joined_nets] { expr {[dict exists $cut_nets $name] || [string match stepping_* $name] ? [continue] : $name} }]
keep_net_layers Metal2-Metal3 [dict values [dict remove $touched spare_${island}_low {*}$taps]]
keep_net_layers Metal2-Metal4 [dict get $touched spare_${island}_low]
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
