# VIAS
# Repair after global routing estimates vias at the kit's resistance.
source [file join $::env(FLOW_DIR) via_rc.tcl]
