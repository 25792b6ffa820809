BUILD   ?= /var/cache/wigeon-build/fma
RTL     ?= ../../../rtl
VECTORS ?= $(BUILD)/vectors.txt
RANDOM  ?= 200000
SEED    ?= 1
PYTHON  ?= python3

SOURCES = $(wildcard $(RTL)/wg_fma*.sv)

.PHONY: all test clean

all: test

$(VECTORS): gen_vectors.py
	mkdir -p $(BUILD)
	$(PYTHON) gen_vectors.py --output $@ --random $(RANDOM) --seed $(SEED)

$(BUILD)/obj/Vwg_fma_tb: wg_fma_tb.sv $(SOURCES)
	verilator --binary --timing -j 4 -Wno-fatal --top-module wg_fma_tb \
	  -Mdir $(BUILD)/obj -o Vwg_fma_tb wg_fma_tb.sv $(SOURCES)

test: $(BUILD)/obj/Vwg_fma_tb $(VECTORS)
	$(BUILD)/obj/Vwg_fma_tb +vectors=$(VECTORS) +seed=$(SEED) | tee $(BUILD)/test.log
	grep -q "wg_fma_tb PASSED" $(BUILD)/test.log

clean:
	rm -rf $(BUILD)/obj $(VECTORS) $(BUILD)/test.log
