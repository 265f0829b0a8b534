# OUTLINE FROM THE SYNTHESIZED AREA
# The core is sized so that cells and macros fill BLOCK_UTILIZATION of it, with the width
# BLOCK_ASPECT times the height. The floorplan step then takes DIE_AREA and CORE_AREA from here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization $::env(BLOCK_UTILIZATION)
set aspect $::env(BLOCK_ASPECT)
set target_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($target_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]

# The margin holds the supply ring. It is a whole number of sites and rows, so that the core's
# corner lies on the site, row and track grids.
set margin_x [expr {ceil($::env(BLOCK_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(BLOCK_MARGIN) / $row_height) * $row_height}]
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_right $core_top]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]

puts "OUTLINE cells            [format %10.0f $cell_area] um2"
puts "OUTLINE macros           [format %10.0f $macro_area] um2"
puts "OUTLINE target core      [format %10.0f $target_area] um2 at [expr {$utilization * 100}]%"
puts "OUTLINE core             [format %.2f $core_width] x [format %.2f $core_height] um\
    ([format %.0f [expr {$core_width * $core_height}]] um2)"
puts "OUTLINE utilization      [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"
puts "OUTLINE aspect ratio     [format %.4f [expr {$core_width / $core_height}]]"
puts "OUTLINE die              $::env(DIE_AREA)"
