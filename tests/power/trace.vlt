`verilator_config

// Only the wrapper's copies of the macro pins are traced. A tracing_on after a
// catch-all tracing_off does not bring signals back, so the sources are listed.
tracing_off -file "*/rtl/*"
tracing_off -file "*/tb/*"
tracing_off -file "*/sg13g2_sram/*"
tracing_off -file "*/tests/power/cells.v"
