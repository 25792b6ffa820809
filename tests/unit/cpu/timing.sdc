# CLOCK
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks clk]

# MACRO INTERFACES
# Macro outputs come from capture registers beside the macro. Macro inputs need
# about 0.5 ns of setup and carry about 0.9 ns of hold delay cells.
set_input_delay 0.6 -clock clk [get_ports {imem0_q* imem1_q* bank_q* sin_q* atan_q*}]
set_output_delay 1.5 -clock clk [get_ports {imem_addr* imem0_men imem1_men imem_wen imem_din*}]
set_output_delay 1.5 -clock clk [get_ports {bank_men* bank_wen* bank_be* bank_addr* bank_din*}]
set_output_delay 1.5 -clock clk [get_ports {sin_men sin_wen sin_addr* sin_din* atan_men atan_wen atan_addr* atan_din*}]

# OTHER PORTS
set_input_delay 1.0 -clock clk [get_ports {irq halt host_* periph_rdata* test_enable rst_n}]
set_output_delay 1.0 -clock clk [get_ports {periph_* halted sleeping pc* host_imem_r* host_ack host_r* bank_clk_en* imem_clk_en sin_clk_en atan_clk_en}]
set_load 0.01 [all_outputs]
