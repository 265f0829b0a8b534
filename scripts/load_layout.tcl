# LAYOUT AND ONE CORNER
# Each session loads one corner, because with several loaded a generated clock mixes their
# latencies.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM)]} { set sram $::env(SRAM) }
set corner $::env(CHECK_CORNER)
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
    puts "CHECK FAIL: no corner named $corner"
    exit 1
}
lassign [dict get $views $corner] cells macro

foreach path [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file readable $path] || [file size $path] == 0} {
        puts "CHECK FAIL: $path is missing or empty"
        exit 1
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/${sram}_$macro.lib
read_def $::env(CHECK_DEF)

# CONSTRAINTS AND PARASITICS
# The mode's SDC is read as sign-off reads it, with the tree built and the mode named.
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
