# ANTENNAS AFTER DETAILED ROUTING
set violations [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_left.log]
if {$violations > 0} {
    error "$violations antenna violations left after detailed routing"
}
