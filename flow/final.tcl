# CELLS BY KIND
# Hold buffers are counted apart, since the later revision caps their area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {hold hold* clock clkbuf* diode ANTENNA* fill FILLER*}
foreach {kind pattern} $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
set count(all) 0
set area(all) 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$inst getName]
    foreach {kind pattern} $kinds {
        if {[string match $pattern $name]} {
            incr count($kind)
            set area($kind) [expr {$area($kind) + $size}]
        }
    }
    if {![string match FILLER* $name]} {
        incr count(all)
        set area(all) [expr {$area(all) + $size}]
    }
}
foreach kind {all hold clock diode fill} {
    puts [format "FINAL %-6s cells %7d, %10.0f um2" $kind $count($kind) $area($kind)]
}
puts [format "FINAL hold cells take %.2f%% of the cell area" [expr {100.0 * $area(hold) / $area(all)}]]
