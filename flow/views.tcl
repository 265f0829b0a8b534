# TIMING MODEL
source [file join [file dirname [info script]] load_corner.tcl]
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name bartin_lde $::env(VIEW_LIB)

# RAW ABSTRACT
if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
}
