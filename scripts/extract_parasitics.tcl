set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def $::env(CHECK_DEF)
if {![file readable $def] || [file size $def] == 0} {
    puts "EXTRACT FAIL: $def is missing or empty"
    exit 1
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM)]} { set sram $::env(SRAM) }
read_lef $platform/lef/$sram.lef
read_def $def

# EXTRACTION
# The platform's rules are nominal. The slow corner takes 11% more resistance and capacitance and
# the fast corner 11% less, the spread of the kit's RC corners.
set scale [dict get {slow 1.11 fast 0.89} $::env(CHECK_CORNER)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $::env(CHECK_SPEF)
puts "EXTRACT $::env(CHECK_CORNER): RC scaled by $scale, [file size $::env(CHECK_SPEF)] bytes"
