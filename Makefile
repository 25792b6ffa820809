include flow/config.mk

DESIGN_JSON ?= design.json
export DESIGN_JSON
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

OPENROAD := openroad -no_init -threads $(THREADS) -exit
STAMP    := flow/stamp.sh
B        := $(BUILD_DIR)

# Settings that each stage reads, for its redo stamp
SYNTH_VARS     := DESIGN_NAME NUM_BANKS SYNTH_LIB SYNTH_BLACKBOX_LIBS SYNTH_KEEP_NETS ABC_SCRIPT ABC_DELAY_PS \
                  ABC_DRIVER_CELL ABC_LOAD_FF DONT_USE_CELLS CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS SYNTH_TEST_ENABLE_NET TIEHI_CELL TIELO_CELL
FLOORPLAN_VARS := NUM_BANKS TECH_LEF LEF_FILES SLOW_LIBS CORE_WIDTH CORE_HEIGHT DIE_SIZE PLACE_SITE PAD_GAP_MIN PAD_LENGTH PAD_WIDTH \
                  PAD_SPACING_MIN BONDPAD_SIZE BONDPAD_CELL SEALRING_OFFSET IO_FILLER_CELLS MACRO_HALO MACRO_CHANNEL CAPTURE_ROWS DIODE_ROWS DIODE_ROW_GAP \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SCAN_VARS      := SCAN_ENABLE_NET
PDN_VARS       := SRAM_MACROS
PLACE_VARS     := SPARE_REACH SPARE_BAND_ROWS ENTRY_ROOM ENTRY_ROOM_PADS MACRO_HALO TIEHI_CELL TIELO_CELL RESET_LEAF_SPAN REPAIR_DONT_USE CAPTURE_HPWL_LIMIT CAPTURE_CAP_LIMIT PLACE_DENSITY PIN_DIODE_CELL CAPTURE_BUFFER_CELL PAD_BUFFER_CELL TNS_END_PERCENT SETUP_SLACK_MARGIN DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: all synth floorplan place image vectors ci-flow check-flow check-held check-spare-fault check-spare-grid check-sdc-outside check-floorplan signoff-early clean-flow FORCE
.DELETE_ON_ERROR:

all: place

$(B) $(LOG_DIR) $(REPORT_DIR):
	mkdir -p $@

# SYNTHESIS
synth: $(B)/synth.v

$(B)/synth.stamp: FORCE | $(B)
	@$(STAMP) $@ "$(SYNTH_VARS)" $(RTL_FILES) flow/synth.tcl

$(B)/synth.v: $(B)/synth.stamp | $(LOG_DIR) $(REPORT_DIR)
	yosys -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -A3 'logic cells' $(REPORT_DIR)/synth_count.txt

# FLOORPLAN, SCAN AND POWER GRID
floorplan: $(B)/2_floorplan.odb

$(B)/2_1_floorplan.stamp: $(B)/synth.v FORCE
	@$(STAMP) $@ "$(FLOORPLAN_VARS)" $(B)/synth.v flow/common.tcl flow/floorplan.tcl

$(B)/2_1_floorplan.odb: $(B)/2_1_floorplan.stamp $(B)/synth.v
	$(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/2_1_floorplan.log 2>&1 || { tail -30 $(LOG_DIR)/2_1_floorplan.log; exit 1; }

$(B)/2_2_scan.stamp: $(B)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ "$(SCAN_VARS)" $(B)/2_1_floorplan.odb flow/common.tcl flow/scan.tcl $(wildcard constraints/*)

$(B)/2_2_scan.odb: $(B)/2_2_scan.stamp $(B)/2_1_floorplan.odb
	$(OPENROAD) flow/scan.tcl > $(LOG_DIR)/2_2_scan.log 2>&1 || { tail -30 $(LOG_DIR)/2_2_scan.log; exit 1; }

$(B)/2_3_pdn.stamp: $(B)/2_2_scan.odb FORCE
	@$(STAMP) $@ "$(PDN_VARS)" $(B)/2_2_scan.odb flow/common.tcl flow/pdn.tcl

$(B)/2_floorplan.odb: $(B)/2_3_pdn.stamp $(B)/2_2_scan.odb
	$(OPENROAD) flow/pdn.tcl > $(LOG_DIR)/2_3_pdn.log 2>&1 || { tail -30 $(LOG_DIR)/2_3_pdn.log; exit 1; }

# PLACEMENT
place: $(B)/3_place.odb

$(B)/3_place.stamp: $(B)/2_floorplan.odb FORCE
	@$(STAMP) $@ "$(PLACE_VARS)" $(B)/2_floorplan.odb flow/common.tcl flow/rc.tcl flow/backend.tcl flow/place.tcl flow/spares.tcl flow/stitch.tcl $(wildcard constraints/*)

$(B)/3_place.odb: $(B)/3_place.stamp $(B)/2_floorplan.odb
	$(OPENROAD) flow/place.tcl > $(LOG_DIR)/3_place.log 2>&1 || { tail -30 $(LOG_DIR)/3_place.log; exit 1; }
	@cat $(REPORT_DIR)/place_summary.txt

# CHECKS
MODES := func shift bist

check-flow: $(B)/3_place.odb
	@status=0; for mode in $(MODES); do \
	  MODE=$$mode $(OPENROAD) flow/checks.tcl > $(LOG_DIR)/checks_$$mode.log 2>&1 || status=1; \
	  cat $(REPORT_DIR)/checks_$$mode.txt 2>/dev/null || { tail -5 $(LOG_DIR)/checks_$$mode.log; status=1; }; \
	done; exit $$status

# The held check must fail on a capture register that is released, and on one
# moved 212 um from its pin edge.
check-held: $(B)/3_place.odb
	$(OPENROAD) tests/flow/held_fault.tcl > $(LOG_DIR)/check_held.log 2>&1 || { tail -20 $(LOG_DIR)/check_held.log; exit 1; }
	@grep -E '^(released|moved|held check)' $(LOG_DIR)/check_held.log

# The constraint check must fail on a tied spare flop that is not marked.
check-spare-fault: $(B)/3_place.odb
	$(OPENROAD) tests/flow/spare_unmarked.tcl > $(LOG_DIR)/spare_unmarked.log 2>&1 || { tail -20 $(LOG_DIR)/spare_unmarked.log; exit 1; }
	@grep '^unmarked' $(LOG_DIR)/spare_unmarked.log
	@if MODE=func CHECK_DB=$(B)/spare_unmarked.odb CHECK_TAG=spare_fault $(OPENROAD) flow/checks.tcl > $(LOG_DIR)/checks_spare_fault.log 2>&1; then \
	  echo "the constraint check passed an unmarked tied spare flop"; exit 1; fi
	@grep -E '^FAIL|set aside' $(REPORT_DIR)/checks_func_spare_fault.txt

# The spare grid check must fail on the placement with one module removed.
check-spare-grid: $(B)/3_place.odb
	python3 tests/flow/spare_fault.py $(B)/3_place.odb

# Each mode's SDC must read alone, with common.tcl, outside the project.
check-sdc-outside: $(B)/3_place.odb
	$(OPENROAD) tests/flow/sdc_outside.tcl > $(LOG_DIR)/sdc_outside.log 2>&1 || { tail -20 $(LOG_DIR)/sdc_outside.log; exit 1; }
	@grep '^delivered' $(LOG_DIR)/sdc_outside.log

check-floorplan: $(B)/3_place.odb
	python3 scripts/check_floorplan.py

ci-flow: synth floorplan place check-flow check-held check-spare-fault check-spare-grid check-sdc-outside

signoff-early: $(B)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(B)/3_place.odb

# PICTURES
image: doc/placement.png doc/layout.png doc/spares.png

# save_image draws offscreen. pngquant (Debian package pngquant) brings the
# picture under 300 KB.
doc/placement.png: $(B)/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=placement DB=$< $(OPENROAD) flow/image.tcl > $(LOG_DIR)/image.log 2>&1 || { tail -20 $(LOG_DIR)/image.log; exit 1; }
	pngquant --force --quality 40-80 --output $@ $(B)/placement.png

doc/layout.png: $(B)/6_final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=layout DB=$< $(OPENROAD) flow/image.tcl > $(LOG_DIR)/image.log 2>&1 || { tail -20 $(LOG_DIR)/image.log; exit 1; }
	pngquant --force --quality 40-80 --output $@ $(B)/layout.png

doc/spares.png: $(B)/6_final.odb flow/spares_image.tcl
	QT_QPA_PLATFORM=offscreen DB=$< $(OPENROAD) flow/spares_image.tcl > $(LOG_DIR)/spares_image.log 2>&1 || { tail -20 $(LOG_DIR)/spares_image.log; exit 1; }
	pngquant --force --quality 40-80 --output $@ $(B)/spares.png

# PROJECT CHECKS
# The targets that sign-off does not measure, each on the latest netlist or
# database of the flow.
.PHONY: checks reset-xcheck gated-share sram-idle sram-enables scan-shift pwm-matching tm2-spacing power-ratios workload-ir
checks: reset-xcheck gated-share sram-idle sram-enables scan-shift

reset-xcheck: $(B)/synth.v
	python3 scripts/reset_xcheck.py $(B)/synth.v

gated-share: $(B)/synth.v
	python3 scripts/clock_gate_share.py $(B)/synth.v

sram-idle:
	python3 scripts/sram_idle.py

# Each macro's enables and each bank's clock held to the program's accesses
# and to March C-, on the RTL.
sram-enables:
	python3 scripts/sram_enables.py

scan-shift: $(B)/6_final.odb
	python3 scripts/scan_shift.py --odb $(B)/6_final.odb

pwm-matching: $(B)/6_final.odb
	ODB=$(B)/6_final.odb $(OPENROAD) scripts/pwm_matching.tcl

tm2-spacing: $(B)/6_final.gds
	$(PYTHON_EXE) scripts/tm2_spacing.py $(B)/6_final.gds

power-ratios: $(B)/6_final.odb
	$(PYTHON_EXE) scripts/power_ratios.py --odb $(B)/6_final.odb

# The instance tables are those that power-ratios leaves in build/pv/power.
workload-ir: $(B)/6_final.odb
	$(PYTHON_EXE) scripts/workload_ir.py --odb $(B)/6_final.odb \
	  --power $(foreach workload,fullload partial idle,$(workload)=build/pv/power/instances_$(workload).tsv)

# SPARES, DECAP AND ENTRY BUFFERS
# The final database's spares against the placement's list and on their grid,
# its decap against the route stage's count, and the entry-buffer check seen
# to fail on a buffer moved 100 um.
.PHONY: spares entry-fault
spares: $(B)/6_final.odb
	ODB=$(B)/6_final.odb $(OPENROAD) scripts/spare_list.tcl > $(LOG_DIR)/spare_list.log 2>&1 || { tail -20 $(LOG_DIR)/spare_list.log; exit 1; }
	@tail -3 $(LOG_DIR)/spare_list.log
	python3 scripts/check_floorplan.py --spares $(B)/6_final.odb

entry-fault: $(B)/6_final.odb
	$(OPENROAD) tests/flow/entry_fault.tcl > $(LOG_DIR)/entry_fault.log 2>&1 || { tail -20 $(LOG_DIR)/entry_fault.log; exit 1; }
	@grep -E '^(entry buffer check|moved)' $(LOG_DIR)/entry_fault.log

# TIMING RECORDS
# The worst paths of each mode at slow and fast, and the endpoints that each
# timing exception covers, for the run records.
.PHONY: path-records
path-records: $(REPORT_DIR)/path_records.txt $(REPORT_DIR)/exception_counts.txt

$(REPORT_DIR)/path_records.txt: $(B)/6_final.odb scripts/path_records.tcl $(wildcard constraints/*) | $(LOG_DIR) $(REPORT_DIR)
	ODB=$(B)/6_final.odb SPEF_DIR=$(B) OUT=$@ $(OPENROAD) scripts/path_records.tcl > $(LOG_DIR)/path_records.log 2>&1 || { tail -20 $(LOG_DIR)/path_records.log; exit 1; }

$(REPORT_DIR)/exception_counts.txt: $(B)/6_final.odb scripts/exception_counts.tcl $(wildcard constraints/*) | $(LOG_DIR) $(REPORT_DIR)
	ODB=$(B)/6_final.odb OUT=$@ $(OPENROAD) scripts/exception_counts.tcl > $(LOG_DIR)/exception_counts.log 2>&1 || { tail -20 $(LOG_DIR)/exception_counts.log; exit 1; }

# SIGN-OFF
# The whole chip from a clean build to GDS, then the sign-off command and
# every project check; each miss is listed in signoff/pending. The run's main
# figures are recorded in runs/signoff.csv, which is committed with the run.
# The clock report runs in a make of its own, which picks the routed database
# once it exists (a clean build measured the tree's placement estimate), and a
# miss there leaves sign-off and the checks to run. Sign-off (8 threads), the
# power ratios followed by the IR drop of each workload (4, the longest of the
# checks: two netlist builds and three simulations), and the other project
# checks (4) run side by side.
.PHONY: signoff chip-bench
signoff: gds chip-bench
	@status=0; \
	$(MAKE) clock-report || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --record > $(LOG_DIR)/signoff_run.log 2>&1 & run=$$!; \
	( $(MAKE) power-ratios && $(MAKE) workload-ir ) & power=$$!; \
	$(MAKE) -k checks pwm-matching tm2-spacing path-records spares entry-fault || status=1; \
	wait $$power || status=1; \
	wait $$run || status=1; \
	cat $(LOG_DIR)/signoff_run.log; \
	exit $$status

# CHIP BENCH
# The sign-off bench with the chip-level runs added, which sign-off reads as
# its extra bench (build/chip/chip_tb.sv).
chip-bench:
	$(MAKE) -C tests/chip bench REPO=$(CURDIR) BUILD=$(CURDIR)/build/chip

# TEST VECTORS
vectors:
	python3 -m model.vectors tb/vectors

clean-flow:
	rm -rf $(B)

# BACK END
include flow/backend.mk

# HANDOFF
# Every call writes the integrator's views afresh into build/handoff from the
# final database and GDS, and reads each one back. The flow is not started,
# so run gds first.
.PHONY: handoff
handoff:
	HANDOFF_DIR=build/handoff flow/handoff.sh
