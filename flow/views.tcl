# TIMING MODEL AND ABSTRACT
source [file join [file dirname [info script]] load_corner.tcl]
write_timing_model -library_name bartin_lde_$corner $::env(VIEW_DIR)/bartin_lde_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/bartin_lde.lef
}
