# CHANNEL MOUTHS
# No cell stands in the side gaps level with the north channel. The frame-store stages' wires then
# cross the north rows over the macros on Metal5, and leave the channel's mouths to the banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO_X) * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set banks $index [$inst getBBox]
    }
}
set bottom [[dict get $banks 2] yMax]
set top [[dict get $banks 0] yMin]
set west [expr {[[dict get $banks 0] xMin] - $halo}]
set east [expr {[[dict get $banks 1] xMax] + $halo}]
odb::dbBlockage_create $block [$core xMin] $bottom $west $top
odb::dbBlockage_create $block $east $bottom [$core xMax] $top
puts "PLACE no cells in the side gaps from [expr {$bottom / double($dbu)}] to [expr {$top / double($dbu)}] um"

# MIDDLE GAP
# The middle gap is sized for its upright wires alone. Level with the south inner row it is kept
# free of cells, which would otherwise crowd in from the centre band and take its tracks. The
# outer row's part holds the result port buffers and registers, and the north part holds the
# frame-store bus repeaters in a region of its own.
set bottom [[dict get $banks 6] yMin]
set top [[dict get $banks 6] yMax]
set west [[dict get $banks 6] xMax]
set east [[dict get $banks 7] xMin]
odb::dbBlockage_create $block $west $bottom $east $top
puts "PLACE no cells in the middle gap from [expr {$bottom / double($dbu)}] to [expr {$top / double($dbu)}] um"
