# SCAN SHIFT CLOCKS
# Both clocks run at 25 MHz from their pins. The AXI gate is held open by its test enable, so
# axi_clk follows core_clk on every edge.
create_clock -name core_clk -period 40.0 [get_ports clk]
create_clock -name fs_clk -period 40.0 [get_ports fs_clk]
# The AXI clock keeps its name in this mode, as a copy of core_clk at the open gate's output.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
    [get_pins -hierarchical u_axi_clock_gate*/GCLK]
set_clock_uncertainty -setup 1.2 [all_clocks]
# The speed grade keeps the B stepping's 60 ps of hold uncertainty on every clock.
set_clock_uncertainty -hold 0.060 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode: scan flops take SCD, the clock gates are open and the reset synchronizers are
# bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode selects the scan data input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
# Chains 0 to 6 hold core_clk registers and chain 7 the fs_clk registers. The tester's budget is
# a fifth of the shift period.
set core_ports [at_mean_arrival core_clk]
set fs_ports [at_mean_arrival fs_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_ports -max 8.0 $core_scan_inputs
set_input_delay {*}$core_ports -min 0.0 $core_scan_inputs
set_output_delay {*}$core_ports -max 8.0 $core_scan_outputs
set_output_delay {*}$core_ports -min 0.0 $core_scan_outputs
set_input_delay {*}$fs_ports -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fs_ports -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fs_ports -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fs_ports -min 0.0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# Inputs reach no register while scan_en selects SCD, but the outputs toggle as the chains shift
# and keep their functional budgets.
set image_inputs [get_ports {img_data[*] img_valid img_last}]
set_input_delay {*}$core_ports -max 3.0 $image_inputs
set_input_delay {*}$core_ports -min 0.0 $image_inputs
set_output_delay {*}$core_ports -max 3.0 [get_ports img_ready]
set_output_delay {*}$core_ports -min 0.0 [get_ports img_ready]
set result_outputs [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$core_ports -max 3.8 $result_outputs
set_output_delay {*}$core_ports -min 0.0 $result_outputs
set_input_delay {*}$core_ports -max 3.8 [get_ports res_ready]
set_input_delay {*}$core_ports -min 0.0 [get_ports res_ready]
set_input_delay {*}$core_ports -max 3.0 [get_ports axi_phase]
set_input_delay {*}$core_ports -min 0.0 [get_ports axi_phase]
set axi_ports [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
    axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
    axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$axi_ports -max 7.5 $axi_inputs
set_input_delay {*}$axi_ports -min 0.0 $axi_inputs
set_output_delay {*}$axi_ports -max 7.5 $axi_outputs
set_output_delay {*}$axi_ports -min 0.0 $axi_outputs
set fs_inputs [get_ports {fs_in_data[*] fs_in_be[*] fs_in_valid fs_in_last fs_out_ready}]
set fs_outputs [get_ports {fs_out_data[*] fs_out_be[*] fs_out_valid fs_out_last fs_in_ready}]
set_input_delay {*}$fs_ports -max 4.5 $fs_inputs
set_input_delay {*}$fs_ports -min 0.0 $fs_inputs
set_output_delay {*}$fs_ports -max 4.5 $fs_outputs
set_output_delay {*}$fs_ports -min 0.0 $fs_outputs

# RESETS
# With test_mode high both resets reach every register directly, asynchronously to the shift
# clocks, so only their delay is bounded, to the shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# Removal against a clock edge has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# The frame-store reset takes the same bound.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports fs_rst_n]
# Removal against a clock edge has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports fs_rst_n]
