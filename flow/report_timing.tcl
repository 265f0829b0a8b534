# TIMING OF ONE CORNER
source [file join [file dirname [info script]] load_corner.tcl]

puts "TIMING $corner"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min

# WORST PATHS
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end

# DESIGN RULES
report_check_types -max_slew -max_capacitance -max_fanout -violators
