`verilator_config

// Only the netlist and its cells are traced, for the power tool's activity.
tracing_off -file "*/tb/*"
tracing_off -file "*/sg13g2_sram/*"
tracing_off -file "*/tests/power/power_top.sv"
