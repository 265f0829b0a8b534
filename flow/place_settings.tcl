# PLACEMENT REGIONS
# Groups of cells are held in regions near their pins. Other cells may use the same area.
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

# FRAME-STORE STAGES
# Stage 1 stands at the west end of the north band and stage 2 at its east end, beside the
# frame-store pins, so that the bus between them runs straight over the north outer row.
set reach [expr {round($::env(FS_STAGE_REACH) * $dbu)}]
set bottom [expr {[[bank_box $banks 2] yMin] - $reach}]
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

foreach {name members box} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [regexp $members [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "PLACE $name: $count cells in [lmap value $box {expr {$value / double($dbu)}}]"
}
