# SCAN CHAINS
# No chain mixes core_clk and fs_clk registers. The core registers are split into seven stripes
# from west to east, and each chain runs through its stripe in 40 um bands, turning at each band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set band [expr {40 * $dbu}]

proc scan_cells {block clock} {
    set cells {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] ne "NULL"} { lappend cells $inst }
    }
    return $cells
}

proc chain_order {cells band} {
    set keyed {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Joins SCD of each cell to Q of the one before, scan_in[index] to the first and the last
# cell's Q to scan_out[index], in place of the constant that the netlist gives that port.
proc stitch {block cells index} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $cells {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set constant [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$constant getITerms]] == 1} {
        set driver [[lindex [$constant getITerms] 0] getInst]
        odb::dbInst_destroy $driver
    }
    if {[llength [$constant getITerms]] == 0 && [llength [$constant getBTerms]] == 0} {
        odb::dbNet_destroy $constant
    }
    puts "SCAN chain $index: [llength $cells] registers"
}

# CORE CHAINS
set core_cells [lsort -unique [concat [scan_cells $block core_clk] [scan_cells $block axi_clk]]]
set by_x {}
foreach inst $core_cells {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
set total [llength $by_x]
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $total / $core_chains}]
    set last [expr {($index + 1) * $total / $core_chains - 1}]
    stitch $block [chain_order [lrange $by_x $first $last] $band] $index
}

# FRAME-STORE CHAIN
stitch $block [chain_order [scan_cells $block fs_clk] $band] $core_chains
