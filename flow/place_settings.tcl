# PLACEMENT REGIONS
# Groups of cells are held in regions near their pins. Global placement keeps every other cell out
# of a region, so only buffers that the later repairs add stand in them besides their members.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO_X) * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set banks $index $inst
    }
}
proc bank_box {banks index} { [dict get $banks $index] getBBox }

# The north rows' spans, lowest first: A's inner and outer rows, or a single row.
set north_rows {}
dict for {index macro} $banks {
    if {[$macro getOrient] eq "R0"} { lappend north_rows [list [[$macro getBBox] yMin] [[$macro getBBox] yMax]] }
}
set north_rows [lsort -unique -integer -index 0 $north_rows]

# FRAME-STORE STAGES
# Stage 1 stands at the west end of the north band and stage 2 at its east end, beside the
# frame-store pins, so that the bus between them runs straight over the north outer row.
set reach [expr {round($::env(FS_STAGE_REACH) * $dbu)}]
set bottom [expr {[lindex $north_rows 0 0] - $reach}]
set regions [list \
    fs_stage1 {^u_fs_stage1\.} \
    [list [$core xMin] $bottom [expr {[[bank_box $banks 0] xMin] - $halo}] [$core yMax]] \
    fs_stage2 {^u_fs_stage2\.} \
    [list [expr {[[bank_box $banks 1] xMax] + $halo}] $bottom [$core xMax] [$core yMax]]]

# BANK REGISTERS
# Each bank's registers and tie cells stand in a strip in front of its pins, so that the read
# data is captured right at the macro, whose outputs may drive almost no load.
set depth [expr {round($::env(BANK_REGION_DEPTH) * $dbu)}]
dict for {index macro} $banks {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } else {
        set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    lappend regions bank$index "^u_bank\\\\?\\\[$index\\\\?\\\]\\." $strip
}

# FRAME-STORE PORT BUFFERS
# The stages' port buffers are made here, so that they join the stage regions beside their
# pins. The flow's own port buffers come after this step and would stand outside the regions,
# in the channel mouths. These stay dont_touch (see the bus repeaters below), and the flow's
# port buffering then passes their ports by, with a warning for each output.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![regexp {^fs_(in|out)_} [$bterm getName]]} continue
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $port_buffer_master fs_port_buffer_$port_buffers]
    set inner [odb::dbNet_create $block fs_port_inner_$port_buffers]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    $buffer setDoNotTouch 1
    incr port_buffers
}
puts "PLACE frame-store ports: $port_buffers buffers"

# STAGE GATES
source [file join $::env(FLOW_DIR) stage_cells.tcl]

# BUS REPEATERS
# The bus between the stages is about 1.8 mm long, and its repeaters can stand only in the gaps.
# Each bit gets one ahead of placement, held in the middle gap level with the north rows, so
# that both halves run straight over the macros. The repeaters must stay dont_touch: the removal
# of buffers ahead of timing-driven placement would take them all, and the repair after the
# clock tree took 93 of them and buffered those bits through the north channel again.
set repeater_cell sg13g2_buf_4
if {[info exists ::env(FS_BUS_REPEATER)]} { set repeater_cell $::env(FS_BUS_REPEATER) }
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set repeaters {}
foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^u_fs_stage([12])\.} [[$iterm getInst] getName] -> stage]} {
            set driver fs_stage$stage
        }
    }
    if {$driver eq ""} continue
    set far {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[info exists owner($name)] && $owner($name) ne $driver} { lappend far $iterm }
    }
    if {![llength $far] || [llength [$net getITerms]] > 32} continue
    set index [llength $repeaters]
    set repeater [odb::dbInst_create $block $repeater_master fs_bus_repeater_$index]
    set far_net [odb::dbNet_create $block fs_bus_far_$index]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $far_net
    $repeater setDoNotTouch 1
    lappend repeaters $repeater
}

set middle_left [expr {[[bank_box $banks 0] xMax] + $halo}]
set middle_right [expr {[[bank_box $banks 1] xMin] - $halo}]
if {![info exists ::env(FS_STAGE_LEVELS)] || !$::env(FS_STAGE_LEVELS)} {
    set region [odb::dbRegion_create $block fs_bus]
    $region setRegionType INCLUSIVE
    foreach index {0 2} {
        odb::dbBox_create $region $middle_left [[bank_box $banks $index] yMin] $middle_right [[bank_box $banks $index] yMax]
    }
    set group [odb::dbGroup_create $region fs_bus]
    foreach repeater $repeaters { $group addInst $repeater }
    puts "PLACE fs_bus: [llength $repeaters] repeaters in the middle gap from [expr {$middle_left / double($dbu)}]\
        to [expr {$middle_right / double($dbu)}] um"
} else {
    source [file join $::env(FLOW_DIR) stage_levels.tcl]
}

foreach {name members box} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getName]
        if {[regexp $members $cell] || ([info exists owner($cell)] && $owner($cell) eq $name)} {
            $group addInst $inst
            incr count
        }
    }
    puts "PLACE $name: $count cells in [lmap value $box {expr {$value / double($dbu)}}]"
}
