REPO ?= $(abspath ../../..)
RTL ?= $(REPO)/rtl
WRAPPERS ?= $(RTL)
BUILD ?= $(REPO)/build/periph/host

SOURCES = $(RTL)/wg_spi_target.sv $(RTL)/wg_host_port.sv $(WRAPPERS)/wg_sync.sv $(WRAPPERS)/wg_reset_sync.sv \
          $(REPO)/tests/power/cells.v

.PHONY: run clean

run: $(BUILD)/Vtb_wg_host_port
	$(BUILD)/Vtb_wg_host_port +verilator+seed+$(or $(SEED),1)

$(BUILD)/Vtb_wg_host_port: tb_wg_host_port.sv $(SOURCES)
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_wg_host_port \
	  -Mdir $(BUILD) tb_wg_host_port.sv $(SOURCES)

clean:
	rm -rf $(BUILD)
