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

# SCAN PORTS
# The chains join the scan ports after the flow has buffered the other ports, so each scan port
# gets a buffer here, at the port's side of the core, which the legalizer then moves to a row.
# scan_out must stay 0 in functional operation, so each chain's end passes an AND gate with the
# buffered test_mode first. New names carry no brackets, which parasitics and netlists would
# escape differently.
set core [$block getCoreArea]
set db [ord::get_db]
set ::scan_test_mode NULL
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set ::scan_test_mode [[$inst findITerm X] getNet]
    }
}
if {$::scan_test_mode eq "NULL"} {
    error "test_mode has no input buffer to gate the scan outputs with"
}

proc place_near {inst port core} {
    set box [[lindex [$port getBPins] 0] getBBox]
    $inst setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}] \
        [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
    $inst setPlacementStatus PLACED
}

proc buffer_port {block core name label direction} {
    set db [ord::get_db]
    set port [$block findBTerm $name]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "${label}_buffer"]
    if {$direction eq "input"} {
        set port_net [$port getNet]
        set loads [odb::dbNet_create $block "${label}_buffered"]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $loads
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $loads
    } else {
        set driver [$port getNet]
        $port disconnect
        set port_net [odb::dbNet_create $block $name]
        if {$port_net eq "NULL"} { set port_net [odb::dbNet_create $block "${label}_port"] }
        $port connect $port_net
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "${label}_gate"]
        set gated [odb::dbNet_create $block "${label}_gated"]
        [$gate findITerm A] connect $driver
        [$gate findITerm B] connect $::scan_test_mode
        [$gate findITerm X] connect $gated
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $port_net
        place_near $gate $port $core
    }
    place_near $buffer $port $core
}

for {set index 0} {$index <= $core_chains} {incr index} {
    buffer_port $block $core "scan_in\[$index\]" scan_in_$index input
    buffer_port $block $core "scan_out\[$index\]" scan_out_$index output
}
global_connect
puts "SCAN [expr {2 * ($core_chains + 1)}] scan ports buffered, scan outputs gated by test_mode"
