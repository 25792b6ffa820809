# Chip-level runs for the fault cases of the host port and the test logic,
# beside the sign-off bench, whose file is locked and whose run count the
# specification's limits cap. The chip bench is the sign-off bench with the
# runs of chip_runs.patch added; the patch must apply to the bench as it
# stands, or the build fails. Sign-off runs it as its extra bench (coverage
# and mutants); these targets run it alone, with the functional models of
# the kit cells and pads in tests/power/cells.v, and with CHIP_CHAIN_ENDS
# defined, so that scan_trst drives the chain ends that the RTL ties low.
# CI runs scan_trst here, since sign-off's build leaves the ends low.
# Usage: make [bench | all | NAME ...], NAME one of $(RUNS)

REPO    ?= $(abspath ../..)
BUILD   ?= $(REPO)/build/chip
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RUNS    := frame_reset host_starve status_halted mbist_rst bist_cut scan_exit scan_trst mbist_scan

DESIGN  := $(shell python3 -c 'import json; print(" ".join("$(REPO)/" + f for f in json.load(open("$(REPO)/design.json"))["files"]))')
BENCH   := $(REPO)/tb/wg_tb_pkg.sv $(REPO)/tb/wg_tb_adc.sv $(BUILD)/chip_tb.sv
MODELS  := $(REPO)/tests/power/cells.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VFLAGS  := --binary --timing -j 4 -DCHIP_CHAIN_ENDS -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
           -Wno-TIMESCALEMOD -Wno-ZERODLY --output-groups 4 --output-split-cfuncs 1000 --timescale 1ns/1ps --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY=

.PHONY: all bench $(RUNS)

all: $(RUNS)

# The chip bench alone, for sign-off's extra bench.
bench: $(BUILD)/chip_tb.sv

$(BUILD)/chip_tb.sv: $(REPO)/tb/wigeon_tb.sv chip_runs.patch
	mkdir -p $(BUILD)
	patch --quiet --output=$@ $(REPO)/tb/wigeon_tb.sv chip_runs.patch

$(BUILD)/Vwigeon_chip_tb: $(DESIGN) $(BENCH) $(REPO)/tests/power/cells.v
	verilator $(VFLAGS) --top-module wigeon_chip_tb -Mdir $(BUILD) -I$(REPO)/tb -I$(REPO)/rtl $(MODELS) $(DESIGN) $(BENCH) \
	  > $(BUILD)/build.log 2>&1 || { tail -20 $(BUILD)/build.log; exit 1; }

# Each run must end with BENCH PASS. The bench reads its vectors from the
# repository's root.
$(RUNS): $(BUILD)/Vwigeon_chip_tb
	cd $(REPO) && $(BUILD)/Vwigeon_chip_tb +verilator+seed+1 +test=$@ +period_ns=8.695 > $(BUILD)/$@.log 2>&1; \
	  grep -E '^BENCH (PASS|FAIL)|ERROR|FAIL' $(BUILD)/$@.log | head -8; grep -q '^BENCH PASS' $(BUILD)/$@.log
