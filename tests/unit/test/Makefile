# Unit testbenches for the TAP, the memory BIST and the bank arbiter.
# Usage: make [all | tap | mbist | arb | negative]

BUILD   ?= /var/cache/wigeon-build/test
RTL     := ../../../rtl
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VFLAGS  := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

SRAM_MODELS := \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

WRAPPERS := $(RTL)/wg_sram_512x32.sv $(RTL)/wg_sram_256x32.sv $(RTL)/wg_sram_256x48.sv $(RTL)/wg_clock_gate.sv

BANKS := 2 4 8

.PHONY: all tap mbist arb negative

all: tap mbist arb

# TAP
$(BUILD)/tap/Vtb_wg_tap: tb_wg_tap.sv $(RTL)/wg_tap.sv
	verilator $(VFLAGS) --top-module tb_wg_tap -Mdir $(BUILD)/tap $^

tap: $(BUILD)/tap/Vtb_wg_tap
	$< | tee $(BUILD)/tap/run.log
	grep -q "^PASS" $(BUILD)/tap/run.log

# MBIST
$(BUILD)/mbist%/Vtb_wg_mbist: tb_wg_mbist.sv $(RTL)/wg_mbist.sv $(WRAPPERS)
	verilator $(VFLAGS) --top-module tb_wg_mbist -GNUM_BANKS=$* -Mdir $(BUILD)/mbist$* $^ $(SRAM_MODELS)

mbist: $(foreach n,$(BANKS),$(BUILD)/mbist$(n)/Vtb_wg_mbist)
	@for n in $(BANKS); do \
	  $(BUILD)/mbist$$n/Vtb_wg_mbist | tee $(BUILD)/mbist$$n/run.log; \
	  grep -q "^PASS" $(BUILD)/mbist$$n/run.log || exit 1; \
	done

# BANK ARBITER
$(BUILD)/arb%/Vtb_wg_bank_arb: tb_wg_bank_arb.sv $(RTL)/wg_bank_arb.sv $(RTL)/wg_sram_256x32.sv $(RTL)/wg_clock_gate.sv
	verilator $(VFLAGS) --top-module tb_wg_bank_arb -GNUM_BANKS=$* -Mdir $(BUILD)/arb$* $^ $(SRAM_MODELS)

arb: $(foreach n,$(BANKS),$(BUILD)/arb$(n)/Vtb_wg_bank_arb)
	@for n in $(BANKS); do \
	  $(BUILD)/arb$$n/Vtb_wg_bank_arb | tee $(BUILD)/arb$$n/run.log; \
	  grep -q "^PASS" $(BUILD)/arb$$n/run.log || exit 1; \
	done

# CHECKS SEEN TO FAIL
# Each run feeds a bad input and must report FAIL.
negative: $(BUILD)/tap/Vtb_wg_tap $(BUILD)/mbist4/Vtb_wg_mbist $(BUILD)/arb4/Vtb_wg_bank_arb
	$(BUILD)/tap/Vtb_wg_tap +bad_idcode | tee $(BUILD)/tap/negative.log
	grep -q "^FAIL" $(BUILD)/tap/negative.log
	-$(BUILD)/mbist4/Vtb_wg_mbist +disturb 2>&1 | tee $(BUILD)/mbist4/negative.log
	grep -q "Assertion failed in tb_wg_mbist\|^FAIL" $(BUILD)/mbist4/negative.log
	$(BUILD)/arb4/Vtb_wg_bank_arb +ignore_hold | tail -5 | tee $(BUILD)/arb4/negative.log
	grep -q "^FAIL" $(BUILD)/arb4/negative.log
