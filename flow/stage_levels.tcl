# STAGE LEVELS
# Each bit of the bus stands at one level in both stages and in the middle gap: beside the outer
# row, or beside the inner row and the band's top below it. A bit whose registers stand at
# different levels in the two stages crosses between them along the north channel, whose tracks
# belong to banks 0 and 1. The southmost bits take the inner level, in the share of its area.
# Gates and port buffers take the level of the bits on their nets, and the stage's handshake
# stays at the outer level beside the valid, last and ready pins.
set bus_width 145
set inner_row [lindex $north_rows 0]
set outer_row [lindex $north_rows end]

# With a single north row, its upper half is the outer level and its lower half the inner level.
if {[llength $north_rows] == 1} {
    set row_middle [expr {([lindex $inner_row 0] + [lindex $inner_row 1]) / 2}]
    set inner_row [list [lindex $inner_row 0] $row_middle]
    set outer_row [list $row_middle [lindex $outer_row 1]]
}
set outer_bottom [lindex $outer_row 0]
set inner_top [lindex $inner_row 1]
set outer_height [expr {[$core yMax] - $outer_bottom}]
set inner_height [expr {$inner_top - $bottom}]
set split [expr {round($bus_width * double($inner_height) / ($inner_height + $outer_height))}]

proc stage_bit {inst} {
    set name [$inst getName]
    if {[regexp {^u_fs_stage[12]\.(skid_data|out_data)\\?\[(\d+)\\?\]} $name -> register bit]} { return $bit }
    if {![string match fs_port_buffer_* $name]} { return -1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
            if {[regexp {^fs_(in|out)_data\[(\d+)\]$} $port -> side bit]} { return $bit }
            if {[regexp {^fs_(in|out)_be\[(\d+)\]$} $port -> side bit]} { return [expr {128 + $bit}] }
            if {[regexp {^fs_(in|out)_last$} $port]} { return 144 }
        }
    }
    return -1
}

proc stage_level {bit split} {
    expr {$bit >= 0 && $bit < $split ? "inner" : "outer"}
}

array set level {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists owner($name)]} continue
    set bit [stage_bit $inst]
    if {$bit >= 0} { set level($name) [stage_level $bit $split] }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists owner($name)] || [info exists level($name)]} continue
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![followed $net]} continue
        foreach other [$net getITerms] {
            set neighbour [[$other getInst] getName]
            if {[info exists level($neighbour)] && [stage_bit [$other getInst]] >= 0} { lappend found $level($neighbour) }
        }
    }
    set found [lsort -unique $found]
    set level($name) [expr {[llength $found] == 1 ? [lindex $found 0] : "outer"}]
}
foreach name [array names level] {
    set owner($name) $owner($name)_$level($name)
}

# STAGE REGIONS BY LEVEL
set stage_regions {}
foreach {stage left right} [list \
        fs_stage1 [$core xMin] [expr {[[bank_box $banks 0] xMin] - $halo}] \
        fs_stage2 [expr {[[bank_box $banks 1] xMax] + $halo}] [$core xMax]] {
    lappend stage_regions ${stage}_outer {^$} [list $left $outer_bottom $right [$core yMax]]
    lappend stage_regions ${stage}_inner {^$} [list $left $bottom $right $inner_top]
}
set kept {}
foreach {name members box} $regions {
    if {$name ni {fs_stage1 fs_stage2}} { lappend kept $name $members $box }
}
set regions [concat $stage_regions $kept]

# REPEATERS BY LEVEL
foreach {name row} [list outer $outer_row inner $inner_row] {
    set region [odb::dbRegion_create $block fs_bus_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $middle_left [lindex $row 0] $middle_right [lindex $row 1]
    set level_group($name) [odb::dbGroup_create $region fs_bus_$name]
    set level_count($name) 0
}
foreach repeater $repeaters {
    set bit -1
    foreach iterm [[[$repeater findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set bit [stage_bit [$iterm getInst]] }
    }
    set name [stage_level $bit $split]
    $level_group($name) addInst $repeater
    incr level_count($name)
}
puts "PLACE fs_bus: bits 0 to [expr {$split - 1}] at the inner level, $level_count(inner) repeaters inner and\
    $level_count(outer) outer in the middle gap from [expr {$middle_left / double($dbu)}] to\
    [expr {$middle_right / double($dbu)}] um"

# BUS DRIVERS
# Each bit leaves its stage through a driver of the repeater's size, at the bit's level, and both
# long halves of the bit are kept from the repair. Timing-driven placement otherwise buffers them
# while the repeaters still move, and the legalizer puts those buffers, which join no region, into
# the north channel beside bank 1 (run 22: 12 bits).
set driver_master [[ord::get_db] findMaster $repeater_cell]
foreach repeater $repeaters {
    regexp {(\d+)$} [$repeater getName] -> index
    set near [[$repeater findITerm A] getNet]
    set far [[$repeater findITerm X] getNet]
    set source ""
    foreach iterm [$near getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    set driver [odb::dbInst_create $block $driver_master fs_bus_driver_$index]
    set bus [odb::dbNet_create $block fs_bus_near_$index]
    $repeater setDoNotTouch 0
    [$repeater findITerm A] disconnect
    [$repeater findITerm A] connect $bus
    $repeater setDoNotTouch 1
    [$driver findITerm A] connect $near
    [$driver findITerm X] connect $bus
    $driver setDoNotTouch 1
    $bus setDoNotTouch 1
    $far setDoNotTouch 1
    set owner(fs_bus_driver_$index) $owner([$source getName])
}
puts "PLACE fs_bus: [llength $repeaters] drivers at their stages, the bus nets kept from the repair"
