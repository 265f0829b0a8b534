# HOLD SLACK OF EVERY END
# One line an end, worst path only, for the comparison with sign-off's slack items.
source [file join [file dirname [info script]] load_corner.tcl]

report_worst_slack -min -digits 4
report_checks -path_delay min -format end -group_path_count 20000 -endpoint_path_count 1 -digits 4
