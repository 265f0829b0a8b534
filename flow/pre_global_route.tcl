source [file join $::env(FLOW_DIR) input_diodes.tcl]
source [file join $::env(FLOW_DIR) via_rc.tcl]
