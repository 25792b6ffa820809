source [file join [file dirname [info script]] common.tcl]

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST MODES
# Shift mode holds SCAN_MODE, its stages on clk (scan-out select, reset bypass
# and request) and scan_en high. The SPI flops then run from clk through the
# test clock mux, every clock gate is open and rst_n drives both resets.
set_case_analysis 1 [register_output u_core.u_tap.scan_mode]
set_case_analysis 1 [register_output u_core.scan_select]
set_case_analysis 1 [register_output u_core.scan_bypass]
set_case_analysis 1 [register_output u_core.scan_request]
set_case_analysis 0 [register_output u_core.u_tap.mbist_mode]
set_case_analysis 1 [get_ports scan_en]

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

# CORE CLOCK PORTS
# Every port sits on a pad, so its budget counts from the clock's own pad and
# no -reference_pin is used. The scan chains enter on the encoder pins and
# leave on the PWM pins, at 40% of the shift period.
set clk_inputs [get_ports {enc*_a enc*_b adc_sdo*}]
set clk_outputs [get_ports {pwm?_* drv_en fault_n irq adc_sclk adc_cs_n}]
set_input_delay -clock clk -max 16.0 $clk_inputs
set_input_delay -clock clk -min 0.0 $clk_inputs
set_output_delay -clock clk -max 16.0 $clk_outputs
set_output_delay -clock clk -min 0.0 $clk_outputs

# SPI TARGET
# The SPI flops shift on clk here, so the SPI pins are timed against clk.
set_input_delay -clock clk -max 22.0 $spi_inputs
set_input_delay -clock clk -min 0.0 $spi_inputs
set_output_delay -clock clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]

# The MISO pad's enable follows spi_cs_n through gates alone. The host is idle
# in SCAN_MODE, and the same path is timed against spi_sck in the other modes.
set_false_path -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# TEST ACCESS PORT
set_input_delay -clock tck -max 40.0 $tap_inputs
set_input_delay -clock tck -min 0.0 $tap_inputs
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# ASYNCHRONOUS INPUTS
set async_inputs [get_ports {rst_n trst_n trip*_n pwm_sync}]

# These pins have no clock and change at any time. The trips and pwm_sync
# enter through two-flop synchronizers, rst_n drives the asynchronous resets
# directly in SCAN_MODE, and trst_n resets the TAP while tck is stopped. Their
# paths are bounded to one core period and have no hold check.
set_max_delay -ignore_clock_latency 8.695 -from $async_inputs
set_false_path -hold -from $async_inputs

# CLOCK CROSSINGS
# tck and clk are unrelated. The crossings go through wg_sync pairs, or read
# registers held stable until the other side has taken them, so the paths are
# bounded to one core period and have no hold check.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
