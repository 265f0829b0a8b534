source [file join [file dirname [info script]] load_layout.tcl]

# CORE
# The core is CORE_AREA where the settings give it. Otherwise it is the die less BLOCK_MARGIN,
# rounded up to whole sites and rows, as the outline step draws it. The rows do not show it,
# because they are cut around macros at its edge.
set config [read [open $::env(CHECK_CONFIG)]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
if {![llength $rows]} {
    puts "FIGURES FAIL: no rows in $::env(CHECK_DEF)"
    exit 1
}
set site [[lindex $rows 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set die [$block getDieArea]
if {[regexp -line {^export\s+CORE_AREA\s*[:?]?=\s*([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $config \
        -> core_left core_bottom core_right core_top]} {
} elseif {[regexp -line {^export\s+BLOCK_MARGIN\s*[:?]?=\s*([0-9.]+)\s*$} $config -> margin]} {
    set margin_x [expr {ceil($margin / $site_width - 1e-9) * $site_width}]
    set margin_y [expr {ceil($margin / $row_height - 1e-9) * $row_height}]
    set core_left [expr {[$die xMin] / double($dbu) + $margin_x}]
    set core_bottom [expr {[$die yMin] / double($dbu) + $margin_y}]
    set core_right [expr {[$die xMax] / double($dbu) - $margin_x}]
    set core_top [expr {[$die yMax] / double($dbu) - $margin_y}]
} else {
    puts "FIGURES FAIL: neither CORE_AREA nor BLOCK_MARGIN in $::env(CHECK_CONFIG)"
    exit 1
}
foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] < round($core_left * $dbu) || [$box yMin] < round($core_bottom * $dbu) ||
        [$box xMax] > round($core_right * $dbu) || [$box yMax] > round($core_top * $dbu)} {
        puts "FIGURES FAIL: row [$row getName] lies outside the core $core_left $core_bottom $core_right $core_top"
        exit 1
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# UTILIZATION
# Fill and decap cells are spacers in the kit's LEF, and the kit has no tap cells.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0 || $macro_area == 0.0} {
    puts "FIGURES FAIL: $cells cells and $macro_area um2 of macros in $::env(CHECK_DEF)"
    exit 1
}
puts [format "FIGURES core %.2f x %.2f um, %d cells %.0f um2, macros %.0f um2" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cells $cell_area $macro_area]

# CLOCK ARRIVAL
# The late rising arrival at every register and SRAM clock pin of core_clk, derates included.
set arrivals {}
set kinds {registers {} SRAMs {}}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "FIGURES FAIL: no clock arrival at [get_full_name $pin] ($arrival)"
        exit 1
    }
    lappend arrivals $arrival
    dict lappend kinds [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram ? "SRAMs" : "registers"}] $arrival
}
if {[llength $arrivals] < 2} {
    puts "FIGURES FAIL: [llength $arrivals] clock pins of core_clk"
    exit 1
}
set sorted [lsort -real $arrivals]
set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
dict for {kind values} $kinds {
    if {![llength $values]} continue
    set values [lsort -real $values]
    puts [format "FIGURES %s %s: %d %s on core_clk, arrival %.3f to %.3f ns" $corner $::env(CHECK_MODE) \
        [llength $values] $kind [lindex $values 0] [lindex $values end]]
}

puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "FIGURE core_clk_skew_ns %.3f" $skew]
puts [format "FIGURE core_clk_insertion_ns %.3f" $insertion]
