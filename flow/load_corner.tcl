# ONE CORNER
# Reports and views load one corner a session, as sign-off does, because with several corners
# loaded a generated clock mixes their latencies.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM)]} { set sram $::env(SRAM) }
set corner $::env(LAYOUT_CORNER)
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
lassign [dict get $views $corner] cells macro
read_liberty $platform/lib/$cells.lib
read_liberty $::env(SRAM_LIB_DIR)/${sram}_$macro.lib
read_db $::env(LAYOUT_ODB)
# Every layout read here has its clock tree, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source [file join [file dirname [info script]] via_rc.tcl]

# PARASITICS
if {[info exists ::env(LAYOUT_SPEF)]} {
    read_spef $::env(LAYOUT_SPEF)
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
