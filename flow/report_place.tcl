# PLACED TIMING
# Slow corner for setup and both corners for hold, with placement parasitics and ideal clocks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM)]} { set sram $::env(SRAM) }
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# SETUP BY CLOCK
foreach clock {core_clk axi_clk fs_clk} {
    puts "REPORT setup $clock slow"
    report_checks -path_delay max -path_group $clock -scenes slow -format end -group_path_count 1
}
puts "REPORT setup total negative slack"
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew}

# ARBITRATION LOOP
# From the lanes' request registers through the bank arbiter to the grant registers and back to
# the lanes' advance-or-hold decision.
set requests [get_cells -quiet {u_lane*u_unit.request*}]
puts "REPORT arbitration loop from [llength $requests] request registers"
report_checks -path_delay max -from $requests -scenes slow -group_path_count 1 -fields {fanout capacitance}
report_checks -path_delay max -from $requests -to [get_cells -quiet {u_lane*}] -scenes slow \
    -group_path_count 1 -format end

# SRAM INPUT HOLD
set sram_inputs {}
foreach inst [get_cells -quiet *] {
    if {[get_property $inst ref_name] eq $sram} {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {![string match "*BIST*" [get_full_name $pin]] && ![string match "*/A_BM*" [get_full_name $pin]]
                    && ![string match "*/A_DLY" [get_full_name $pin]]} {
                lappend sram_inputs $pin
            }
        }
    }
}
foreach corner {slow fast} {
    with_output_to_variable ends {
        report_checks -path_delay min -to $sram_inputs -scenes $corner -group_path_count 1000 \
            -endpoint_path_count 1 -format end
    }
    set failing [regexp -all {VIOLATED} $ends]
    puts "REPORT SRAM input hold $corner: $failing of [llength $sram_inputs] pins fail"
    report_checks -path_delay min -to $sram_inputs -scenes $corner -group_path_count 1 -fields {slew}
    report_checks -path_delay min -to $sram_inputs -scenes $corner -group_path_count 5 -format end
}
