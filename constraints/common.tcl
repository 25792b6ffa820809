# The output pin of the register behind a named net of the flattened netlist.
proc register_output {net} {
  set pins [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "expected one driver on $net, found [llength $pins]"
  }
  return $pins
}

set board_driver sg13g2_buf_4
set board_load_pf 10.0

set core_outputs [get_ports {pwm?_* drv_en fault_n irq}]
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set tap_inputs [get_ports {tdi tms}]
