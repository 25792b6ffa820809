source [file join [file dirname [info script]] common.tcl]

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_generated_clock -name adc_sclk -source [get_ports clk] -divide_by 8 [get_ports adc_sclk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST MODES
# Functional mode holds both TAP mode registers and SCAN_MODE's stages on clk
# at zero, which keeps the SPI clock mux on spi_sck, every clock gate under
# its functional enable, both resets on their synchronizers and the PWM pins
# on their function.
set_case_analysis 0 [register_output u_core.u_tap.scan_mode]
set_case_analysis 0 [register_output u_core.scan_select]
set_case_analysis 0 [register_output u_core.scan_bypass]
set_case_analysis 0 [register_output u_core.scan_request]
set_case_analysis 0 [register_output u_core.u_tap.mbist_mode]

# BOARD
set_driving_cell -lib_cell $board_driver [all_inputs]
set_load $board_load_pf [all_outputs]
# spi_miso and tdo carry 8 pF of board load. The 10 pF above is the PWM
# requirement and the pads' characterized limit, so it overstates these two.
set_load 8.0 [get_ports {spi_miso tdo}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CORE CLOCK OUTPUTS
# Every port sits on a pad, so its budget counts from the clock's own pad and
# no -reference_pin is used. A PWM output must be valid 12 ns after the clk pad.
set_output_delay -clock clk -max -3.305 $core_outputs
set_output_delay -clock clk -min 0.0 $core_outputs

# SPI TARGET
set_input_delay -clock spi_sck -max 22.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# ADC
set_input_delay -clock adc_sclk -clock_fall -max 30.0 [get_ports adc_sdo*]
set_input_delay -clock adc_sclk -clock_fall -min 0.0 [get_ports adc_sdo*]
set_output_delay -clock adc_sclk -clock_fall -max 34.78 [get_ports adc_cs_n]
set_output_delay -clock adc_sclk -clock_fall -min 0.0 [get_ports adc_cs_n]

# The ADC launches each bit on a falling edge of adc_sclk, and the lanes load
# on the clk edge one cycle before the next falling edge, seven clk cycles
# later. Hold is checked at the launch edge itself, a cycle early.
set_multicycle_path -setup -end 7 -from [get_clocks adc_sclk] -to [get_clocks clk]
set_multicycle_path -hold -end 6 -from [get_clocks adc_sclk] -to [get_clocks clk]

# adc_cs_n changes only on the clk edge where adc_sclk falls, and the ADC
# takes it at the next falling edge, eight clk cycles later.
set_multicycle_path -setup -start 8 -from [get_clocks clk] -to [get_ports adc_cs_n]
set_multicycle_path -hold -start 7 -from [get_clocks clk] -to [get_ports adc_cs_n]

# TEST ACCESS PORT
set_input_delay -clock tck -max 40.0 $tap_inputs
set_input_delay -clock tck -min 0.0 $tap_inputs
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# ASYNCHRONOUS INPUTS
set async_inputs [get_ports {rst_n trst_n trip*_n enc*_a enc*_b pwm_sync scan_en}]

# These pins have no clock and change at any time. The trips, encoders and
# pwm_sync enter through two-flop synchronizers, rst_n is asserted at once and
# released through wg_reset_sync, trst_n resets the TAP while tck is stopped,
# and scan_en only steers the scan muxes. Their paths are bounded to one core
# period and have no hold check.
set_max_delay -ignore_clock_latency 8.695 -from $async_inputs
set_false_path -hold -from $async_inputs

# CLOCK CROSSINGS
# clk, spi_sck and tck are unrelated. Every crossing goes through a wg_sync
# pair on a toggle or level, with its data held in sending-side registers, so
# the paths are bounded to one core period and have no hold check.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks spi_sck]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
