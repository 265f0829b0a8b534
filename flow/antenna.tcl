# ANTENNAS AFTER DETAILED ROUTING
set violations [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_left.log]
if {$violations > 0} {
    error "$violations antenna violations left after detailed routing"
}

# DIODES AT THE INPUTS
set unguarded {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set guarded 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { set guarded 1 }
    }
    if {!$guarded} { lappend unguarded [$bterm getName] }
}
if {[llength $unguarded]} {
    error "[llength $unguarded] input ports without a diode: [lrange $unguarded 0 9]"
}
