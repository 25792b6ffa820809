kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[timing]
max_delay_ns = 8.695

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["adc_sclk"]
modes = ["func", "bist"]
period_ns = 69.56
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["pwm*", "drv_en", "fault_n", "irq"]
modes = ["func", "bist"]
output_ns = [0.0, -3.305]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n", "spi_miso"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 20.0]
load_ff = 8000

[[timing.port]]
name = ["adc_sdo*"]
modes = ["func", "bist"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = ["tdi", "tms", "tdo"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
load_ff = 8000

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_loop_cycles"
max = 2300

[[goal]]
figure = "die_area_um2"
max = 4840000

[[goal]]
figure = "core_area_um2"
min = 1780000
max = 1791000
