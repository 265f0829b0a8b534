# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# SPARE CELLS
# Islands of spare gates and flops for a later metal-only fix are placed after the chains are
# stitched, so that no chain takes a spare flop. Each island stands at the median position of the
# cells that it serves, one of them beside the register file's read-data registers. Their inputs
# are tied low, their outputs are open, and dont_touch keeps them out of repair and timing.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_kinds {
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
    sg13g2_inv_4 sg13g2_inv_4 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1
    sg13g2_and2_2 sg13g2_or2_2 sg13g2_buf_4 sg13g2_buf_4
}
set islands {
    read_data    {^u_regs\.axi_rdata\[}
    registers    {^u_regs\.}
    lanes_low    {^u_lane\[[0-5]\]}
    lanes_high   {^u_lane\[([6-9]|1[01])\]}
    arbiter      {^u_arbiter\.}
    peaks        {^u_peaks\.}
    sequencer    {^u_sequencer\.}
    sender       {^u_sender\.}
}

proc place_spare {inst slot x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {$x + ($slot % 4) * 6 * $dbu}] [expr {$y + ($slot / 4) * 4 * $dbu}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}

set spares 0
foreach {island pattern} $islands {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} { error "spare island $island finds no cell of $pattern" }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]

    # One tie cell drives at most eight inputs, the kit's fanout limit.
    set ties 0
    set tie_nets {}
    set loads 8
    set index 0
    foreach kind $spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $kind] spare_${island}_[incr index]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$loads == 8} {
                set low [odb::dbNet_create $block spare_${island}_low_$ties]
                set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${island}_tie_$ties]
                [$tie findITerm L_LO] connect $low
                lappend tie_nets $low
                place_spare $tie [expr {17 + $ties}] $x $y
                incr ties
                set loads 0
            }
            $iterm connect $low
            incr loads
        }
        place_spare $inst $index $x $y
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    incr spares $index
    puts "SPARES $island: $index cells and $ties tie cells at [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] um"
}
puts "SPARES $spares spare cells in [expr {[llength $islands] / 2}] islands"
global_connect
