# TIMING ON GLOBAL ROUTES
# Detailed routing is worth starting only once these are met or nearly so.
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout
