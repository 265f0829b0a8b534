# DESIGN
# VIEW_CORNERS is a list of corner names and Liberty files, one corner or several.
set corners [dict keys $::env(VIEW_CORNERS)]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
dict for {corner libs} $::env(VIEW_CORNERS) {
    foreach lib $libs {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}
read_verilog $::env(VIEW_NETLIST)
link_design bartin_lde
foreach corner $corners {
    if {[llength $corners] > 1} {
        read_spef -corner $corner $::env(VIEW_SPEF_STEM)_$corner.spef
    } else {
        read_spef $::env(VIEW_SPEF_STEM)_$corner.spef
    }
}

# CONSTRAINTS
# A mode's own constraint files are read as sign-off reads them, with the mode named and the tree
# built. A hand-off file is read as it stands.
if {[info exists ::env(VIEW_MODE)]} {
    set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
    set ::clock_tree_built 1
}
foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
}
write_sdc -no_timestamp $::env(VIEW_WRITTEN)
puts "VIEW CONSTRAINTS DONE"
