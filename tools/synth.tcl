# Synthesis of bartin_lde with gatesyn: [SRAM=MASTER] gatesyn tools/synth.tcl OUT_DIR LANES [THREADS [RTL_DIR [SDC]]]
lassign $argv out_dir lanes threads rtl_dir sdc
if {$rtl_dir eq ""} { set rtl_dir rtl }
if {$sdc eq ""} { set sdc constraints/func.sdc }
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM)] && $::env(SRAM) ne ""} { set sram $::env(SRAM) }
file mkdir $out_dir

set_thread_count [expr {$threads eq "" ? 8 : $threads}]

# LIBRARIES
# The first Liberty file sets the units, so the SRAM's comes last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/$sram.lef
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2}

# SOURCES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set sources [concat $rtl_dir/lde_pkg.sv [lsearch -all -inline -not [lsort [glob $rtl_dir/*.sv]] $rtl_dir/lde_pkg.sv]]
read_rtl -top bartin_lde -parameter LANES=$lanes {*}$sources
link_design bartin_lde
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/bartin_lde.v

# REPORTS
report_results
report_cell_usage -flat
report_checks -path_count 5
