`verilator_config
tracing_off -file "*cells.v"
tracing_off -file "*clock_gate_model.v"
tracing_off -file "*RM_IHPSG13_1P_*.v"
tracing_off -file "*lde_model.sv"
