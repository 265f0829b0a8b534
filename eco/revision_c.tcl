# REVISION B LAYOUT
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Revision C keeps revision B's targets.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/via_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/layers.tcl

# CELLS OF REVISION B
proc placed_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set base [placed_cells $block]

proc changes {base final} {
    set found [dict create added {} resized {} moved {} removed {}]
    dict for {name cell} $final {
        if {![dict exists $base $name]} {
            dict lappend found added $name
            continue
        }
        set before [dict get $base $name]
        if {[lindex $before 0] ne [lindex $cell 0]} { dict lappend found resized $name }
        if {[lrange $before 1 end] ne [lrange $cell 1 end]} { dict lappend found moved $name }
    }
    foreach name [dict keys $base] {
        if {![dict exists $final $name]} { dict lappend found removed $name }
    }
    return $found
}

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
remove_fillers

# FUNCTIONAL PATCH
# The patch lists the cells that compute the changed registers' next state, copied from the new
# netlist, and names each of their inputs by a pin or port of this database.
source $::env(ECO_PATCH)
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# An input port's loads hang behind its buffer, so the patch takes the buffered net.
proc port_net {block name} {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}

# The database keeps the brackets of synthesis' register names escaped.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc pin_net {block name pin} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "patch names $name, which the layout does not have" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "patch names $name/$pin, which is not connected" }
    return $net
}

foreach entry $patch_cells {
    lassign $entry name master
    odb::dbInst_create $block [$db findMaster $master] $name
}
foreach entry $patch_registers {
    lassign $entry name master
    odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [db_name $name]
}
foreach name $patch_nets {
    odb::dbNet_create $block $name
}

set released {}
set clock_pins {}
set reused {}
foreach entry $patch_connections {
    lassign $entry name pin kind reference detail
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
    if {$pin eq "CLK"} {
        lappend clock_pins $iterm
        continue
    }
    if {$kind in {pin port}} { lappend reused $iterm }
    switch $kind {
        new { set net [$block findNet $reference] }
        pin { set net [pin_net $block $reference $detail] }
        port { set net [port_net $block $reference] }
        current { set net [pin_net $block $reference $detail] }
        default { error "patch connection $entry of an unknown kind" }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend released $old
        $iterm disconnect
    }
    $iterm connect $net
}
puts "ECO [llength $patch_cells] cells and [llength $patch_registers] registers of the new netlist added"

# The nets of a buffer tree carry one signal. A clock tree also passes inverters, in pairs.
proc tree_nets {root pattern} {
    set nets [list $root]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp $pattern $master] && [[$iterm getMTerm] getName] eq "A"} {
                set output [[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

proc loads {net} {
    lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] {}
}

# Each new cell starts at the middle of the cells that it connects to, and legalization then
# finds it a row. Cells that only join other new cells follow in later rounds, and nets as wide
# as the reset's say nothing about a place.
set patch_names [concat [lmap entry $patch_cells { lindex $entry 0 }] [lmap entry $patch_registers { db_name [lindex $entry 0] }]]
set unplaced $patch_names
for {set round 0} {$round < 10 && [llength $unplaced]} {incr round} {
    set waiting {}
    foreach name $unplaced {
        set inst [$block findInst $name]
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 20} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                if {[[$neighbour getMaster] isBlock]} continue
                lappend points [center $neighbour]
            }
        }
        if {![llength $points]} {
            lappend waiting $name
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} { error "patch cells without a placed neighbour: $unplaced" }

# A reused signal is taken from the nearest net of its buffer tree that stays within the fanout
# limit of 8, rather than from its driver.
foreach iterm $reused {
    set point [center [$iterm getInst]]
    set best [$iterm getNet]
    set best_distance ""
    foreach net [tree_nets $best {^sg13g2_buf_[0-9]+$}] {
        if {[llength [loads $net]] >= 8 && $net ne [$iterm getNet]} continue
        foreach other [$net getITerms] {
            set gap [distance [center [$other getInst]] $point]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    if {$best ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $best
    }
}

# NEW REGISTERS
# A new register joins the nearest leaf net of its clock's tree that has room under the fanout
# limit of 8, and becomes a scan flop on the nearest chain, between a chain register and the one
# before it. Its scan enable comes from the nearest net of the scan_en tree even when that net is
# full, because the timer still holds the base's extraction for a net that the patch lengthens,
# and a far net with room would leave its new wire unseen by the repair. The repair below splits
# a net that the new load takes over the fanout limit.
proc sinks {net pin} {
    llength [lsearch -all -inline [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] $pin]
}

proc nearest_net {nets point pin limit} {
    set best NULL
    set best_distance 0
    foreach net $nets {
        set loads [loads $net]
        if {[sinks $net $pin] == 0 || [llength $loads] >= $limit} continue
        foreach iterm $loads {
            set gap [distance [center [$iterm getInst]] $point]
            if {$best eq "NULL" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    if {$best eq "NULL"} { error "no net with a free $pin load near $point" }
    return $best
}

set clock_leaves [tree_nets [[$block findBTerm clk] getNet] {^sg13g2_(buf|inv)_[0-9]+$}]
set enable_nets [tree_nets [[$block findBTerm scan_en] getNet] {^sg13g2_buf_[0-9]+$}]
set chain_registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match u_fs_stage* [$inst getName]]} continue
    if {[lsearch -exact $patch_names [$inst getName]] >= 0} continue
    lappend chain_registers $inst
}

foreach iterm $clock_pins {
    set inst [$iterm getInst]
    set point [center $inst]
    set leaf [nearest_net $clock_leaves $point CLK 8]
    $iterm connect $leaf
    [$inst findITerm SCE] connect [nearest_net $enable_nets $point SCE 1000]

    set next NULL
    foreach candidate $chain_registers {
        set gap [distance [center $candidate] $point]
        if {$next eq "NULL" || $gap < $next_distance} {
            set next $candidate
            set next_distance $gap
        }
    }
    set previous [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    puts "ECO [$inst getName]: clock leaf [$leaf getName], scan chain before [$next getName]"
}

# DEAD GATES
# The old next-state logic of a changed register loses its load. Cells whose outputs drive
# nothing are taken out, back to the first cell that still drives something.
set swept {}
set work [lsort -unique $released]
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$driver findITerm SCD] ne "NULL"} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    lappend work {*}$inputs
}
puts "ECO [llength $swept] dead cells removed: $swept"

# Every cell of revision B that is left is locked and held by dont_touch, so that placement and
# repair move none of it.
foreach name [dict keys $base] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set held($name) [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}

# SPARE CELLS
# Islands of spare gates and flops for a later metal-only fix stand beside the units that such a
# fix would most likely touch. Their inputs are tied low through one tie cell an island, their
# outputs are open, and dont_touch keeps them out of repair.
set spare_kinds {
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
    sg13g2_inv_4 sg13g2_inv_4 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1
    sg13g2_and2_2 sg13g2_or2_2 sg13g2_buf_4 sg13g2_buf_4
}
set islands {
    lanes_low    {^u_lane\[[0-5]\]}
    lanes_high   {^u_lane\[([6-9]|1[01])\]}
    arbiter      {^u_arbiter}
    peaks        {^u_peaks}
    sequencer    {^u_sequencer}
    registers    {^u_regs}
    sender       {^u_sender}
}
set spares 0
foreach {island pattern} $islands {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "spare island $island finds no cell of $pattern" }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${island}_tie]
    set low [odb::dbNet_create $block spare_${island}_low]
    [$tie findITerm L_LO] connect $low
    set index 0
    foreach kind [concat sg13g2_tielo $spare_kinds] {
        if {$index == 0} {
            set inst $tie
        } else {
            set inst [odb::dbInst_create $block [$db findMaster $kind] spare_${island}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
        }
        $inst setLocation [expr {$x + ($index % 4) * 6 * $dbu}] [expr {$y + ($index / 4) * 4 * $dbu}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr index
    }
    incr spares [expr {$index - 1}]
}
puts "ECO $spares spare cells in [expr {[llength $islands] / 2}] islands"
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
report_state patched

# REPAIR
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
foreach {name value} [array get held] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus [lindex $value 0]
    $inst setDoNotTouch [lindex $value 1]
}
check_placement -verbose
report_state repaired

# NETS ROUTED AGAIN
# Each net that reaches a new, resized or moved cell, or lost a pin, loses its wires.
set changed [changes $base [placed_cells $block]]
set nets {}
foreach name [lsort -unique [concat {*}[dict values [dict remove $changed removed]]]] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net $released {
    if {![catch {$net getName} name] && [$block findNet $name] ne "NULL"} {
        dict set nets $name $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
source $::env(FLOW_DIR)/antenna.tcl

# FILL
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/fill.tcl
global_connect
check_placement

# SUMMARY
set area(all) 0.0
set area(hold) 0.0
set count(hold) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area(all) [expr {$area(all) + $size}]
    if {[string match hold* [$inst getName]]} {
        incr count(hold)
        set area(hold) [expr {$area(hold) + $size}]
    }
}
set changed [changes $base [placed_cells $block]]
set count(changed) [llength [lsort -unique [concat {*}[dict values $changed]]]]
puts [format "ECO cells added %d, resized %d, moved %d, removed %d" {*}[lmap kind {added resized moved removed} {
    llength [dict get $changed $kind]
}]]
puts "ECO removed: [dict get $changed removed]"
puts [format "ECO %d of %d revision B cells changed or added (%.2f%%)" \
    $count(changed) [dict size $base] [expr {100.0 * $count(changed) / [dict size $base]}]]
puts [format "ECO %d hold cells, %.0f um2, %.2f%% of the cell area" \
    $count(hold) $area(hold) [expr {100.0 * $area(hold) / $area(all)}]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
