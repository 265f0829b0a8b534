# SCAN FLOPS
# Every flip-flop becomes the kit's scan twin, which adds SCD and SCE. SCE joins scan_en here and
# SCD is joined when the chains are stitched after global placement. The swap stays ahead of the
# power grid, after which OpenROAD's own scan replacement crashes on this kit.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue

    # The reset synchronizers stay plain: test_mode bypasses them, and a chain must not end on
    # a synchronizer's first stage.
    if {[string match "*reset_sync*" [$inst getName]]} {
        incr kept
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    $inst rename "${name}__plain"
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "SCAN swapped $swapped flip-flops to scan flops, kept $kept synchronizer stages"
