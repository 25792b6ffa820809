REPO ?= $(abspath ../../..)
RTL ?= $(REPO)/rtl
WRAPPERS ?= $(RTL)
BUILD ?= $(REPO)/build/periph/motor

SOURCES = $(RTL)/wg_motor_io.sv $(RTL)/wg_pwm.sv $(RTL)/wg_qei.sv $(RTL)/wg_adc.sv $(WRAPPERS)/wg_sync.sv

.PHONY: run clean

run: $(BUILD)/Vtb_wg_motor_io
	$(BUILD)/Vtb_wg_motor_io +verilator+seed+$(or $(SEED),1)

$(BUILD)/Vtb_wg_motor_io: tb_wg_motor_io.sv $(SOURCES)
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_wg_motor_io \
	  -Mdir $(BUILD) tb_wg_motor_io.sv $(SOURCES)

clean:
	rm -rf $(BUILD)
