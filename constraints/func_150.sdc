# CORE CLOCK
# The speed grade keeps the B stepping's 60 ps of hold uncertainty on every clock.
create_clock -name core_clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.060 [get_clocks core_clk]

# AXI CLOCK
# The AXI clock is core_clk passed by the axi_phase clock gate every other cycle, so it is a
# generated clock on the gate cell's output, with the rising edges of core_clk cycles 0, 2, 4.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -hierarchical u_axi_clock_gate*/GCLK]
set_clock_uncertainty -setup 0.4 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.060 [get_clocks axi_clk]

# FRAME-STORE CLOCK
# fs_clk is asynchronous to core_clk and shares no path with it, as the frame-store stages take
# no signal from the engine, so no clock groups or false paths are needed between them.
create_clock -name fs_clk -period 10.0 [get_ports fs_clk]
set_clock_uncertainty -setup 0.300 [get_clocks fs_clk]
set_clock_uncertainty -hold 0.060 [get_clocks fs_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The flow leaves test_mode and scan_en free, so that timing repair also sees the shift paths
# and pads their hold. Sign-off holds both at 0 in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode: the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every scan flop takes its D input.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# DESIGN RULES
# The speed grade keeps the B stepping's 0.9 ns limit on signal transitions.
set_max_transition 0.9 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# IMAGE INPUT
set core_ports [at_mean_arrival core_clk]
set image_inputs [get_ports {img_data[*] img_valid img_last}]
set_input_delay {*}$core_ports -max 3.0 $image_inputs
set_input_delay {*}$core_ports -min 0.0 $image_inputs
set_output_delay {*}$core_ports -max 3.0 [get_ports img_ready]
set_output_delay {*}$core_ports -min 0.0 [get_ports img_ready]

# RESULT OUTPUT
set result_outputs [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$core_ports -max 3.8 $result_outputs
set_output_delay {*}$core_ports -min 0.0 $result_outputs
set_input_delay {*}$core_ports -max 3.8 [get_ports res_ready]
set_input_delay {*}$core_ports -min 0.0 [get_ports res_ready]

# AXI CLOCK PHASE
set_input_delay {*}$core_ports -max 3.0 [get_ports axi_phase]
set_input_delay {*}$core_ports -min 0.0 [get_ports axi_phase]

# REGISTER FILE
set axi_ports [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
    axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
    axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$axi_ports -max 7.5 $axi_inputs
set_input_delay {*}$axi_ports -min 0.0 $axi_inputs
set_output_delay {*}$axi_ports -max 7.5 $axi_outputs
set_output_delay {*}$axi_ports -min 0.0 $axi_outputs

# FRAME-STORE BUS
set fs_ports [at_mean_arrival fs_clk]
set fs_inputs [get_ports {fs_in_data[*] fs_in_be[*] fs_in_valid fs_in_last fs_out_ready}]
set fs_outputs [get_ports {fs_out_data[*] fs_out_be[*] fs_out_valid fs_out_last fs_in_ready}]
set_input_delay {*}$fs_ports -max 4.5 $fs_inputs
set_input_delay {*}$fs_ports -min 0.0 $fs_inputs
set_output_delay {*}$fs_ports -max 4.5 $fs_outputs
set_output_delay {*}$fs_ports -min 0.0 $fs_outputs

# SCAN PORTS
# Chains 0 to 6 hold core_clk registers and chain 7 the fs_clk registers.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_ports -max 3.0 $core_scan_inputs
set_input_delay {*}$core_ports -min 0.0 $core_scan_inputs
set_output_delay {*}$core_ports -max 3.0 $core_scan_outputs
set_output_delay {*}$core_ports -min 0.0 $core_scan_outputs
set_input_delay {*}$fs_ports -max 3.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fs_ports -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fs_ports -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fs_ports -min 0.0 [get_ports {scan_out[7]}]

# TEST CONTROLS IN THE FLOW
# test_mode and scan_en are static between tester cycles and reach registers of both clocks, so
# the flow bounds their delay to one core period, as for the resets.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set test_controls [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_ports 0.0 $test_controls
    set_max_delay 6.666 -ignore_clock_latency -from $test_controls
    # Hold from a static test control has no meaning; the shift mode holds both constant.
    set_false_path -hold -from $test_controls
}

# RESETS
# rst_n and fs_rst_n are asserted asynchronously and released through a two-stage synchronizer
# of their own clock, so only their delay into the design is bounded, to one period of the clock.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_n]
# Removal against a clock edge has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# The frame-store reset takes the same bound at the fs_clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fs_rst_n]
# Removal against a clock edge has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports fs_rst_n]
