# PARASITICS OF EACH CORNER
# One extraction of the final database at the kit's via resistances, written three times with
# the capacitance unit of each corner, as sign-off scales its own.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(LAYOUT_ODB)
source $platform/setRC.tcl
source [file join [file dirname [info script]] via_rc.tcl]

set nominal $::env(LAYOUT_SPEF_STEM).spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $nominal

set file [open $nominal]
set text [read $file]
close $file
foreach {corner scale} [list slow $::env(WIRE_CAP_SLOW) typ 1.0 fast $::env(WIRE_CAP_FAST)] {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $nominal"
    }
    set copy [open $::env(LAYOUT_SPEF_STEM)_$corner.spef w]
    puts -nonewline $copy $scaled
    close $copy
    puts "EXTRACT $corner: wire capacitance scaled by $scale"
}
