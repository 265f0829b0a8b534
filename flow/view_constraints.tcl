# CORNERS
# Every corner is loaded, so that each port budget's reference register is the one nearest the
# mean clock arrival at all three and one file serves them all. The file is written by OpenSTA
# from the hand-off netlist and parasitics, as the chip's timer reads them. The router's copy of
# the port-budget procedures picked another register next to the mean arrival of axi_clk on
# revision C, so its file no longer matched OpenSTA's reading of the mode's constraints.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SRAM)]} { set sram $::env(SRAM) }
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}[dict keys $views]
dict for {corner names} $views {
    lassign $names cells macro
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${sram}_$macro.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design bartin_lde
foreach corner [dict keys $views] {
    read_spef -corner $corner $::env(LAYOUT_SPEF_STEM)_$corner.spef
}

# MODE
# The mode is named as sign-off names it, which sets its case analysis. The tree is built, so
# the port budgets count from the registers' mean clock arrival.
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC).written

# HAND-OFF FILE
# The driving cell names the library of the first corner, which the top may not have loaded, so
# the library is left to the reader. The list of this session's Liberty files goes as well.
set file [open $::env(VIEW_SDC).written]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
regsub -all -line {^# libraries:.*\n} $text {} text
set file [open $::env(VIEW_SDC) w]
puts -nonewline $file $text
close $file
file delete $::env(VIEW_SDC).written
