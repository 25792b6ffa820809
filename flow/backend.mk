# CLOCK TREE, ROUTING AND GDS
export CTS_BUF_DISTANCE  := 150
# Slow-corner slew at the loads of the always-running clock buffers, against
# sign-off's 150 ps at typical on clock pins.
export ALWAYS_SLEW       := 0.15
export ALWAYS_BAND_STAGES := 2
export TRUNK_LEAF_SPAN   := 300
export TRUNK_REPEAT      := 600
# Root-level gates with less setup slack than this on their enables, at
# ideal clocks after placement, get a trunk of their own behind at most
# LATE_GATE_STAGES delay stages. r36's worst enables had 1.45 ns less than a
# flop-to-flop path.
export LATE_GATE_SLACK   := 1.0
export LATE_GATE_STAGES  := 6
export HOLD_SLACK_MARGIN := 0.05
# New nets in the ECO are only estimated until the router has them, and every
# net that reaches a macro or I/O cell is routed again in each pass and each
# antenna round (DRT-1010). On a clean run at 8eb8583 the ECO repaired to
# +0.150 ns and extracted +0.023 ns, and a touch-up that changed 16 cells but
# rerouted 1,100 such nets read -0.373 ns, so the setup margin covers both.
# The hold margin is the route stage's: at 0.1 ns, r13's ECO put in 919 hold
# buffers for 995 endpoints (mostly scan inputs in shift at fast), and after
# its antenna repair the router stopped on congested guides (DRT-0352).
export ECO_SETUP_MARGIN  := 0.4
export ECO_HOLD_MARGIN   := 0.05
export ECO_HOLD_CELL     := sg13g2_dlygate4sd3_1
# The ECO's repairs leave out sg13g2_buf_2 as well: on r22's route the
# touch-up's setup repair put one on imem0's A_ADDR[8], where the routed
# wire came to 188 fF at 0.60 ns of slew.
export ECO_DONT_USE      := sg13g2_buf_2
# Macro inputs are buffered above this slew, against their 0.595 ns limit at
# slow, so that the routed nets keep some margin: on the same run dmem1's
# A_BIST_ADDR[2], under 0.5 ns when buffered, read 0.649 ns once rerouted.
export ECO_MACRO_SLEW    := 0.4
# Slow-corner slews at a clock pin above which the ECO mends its net: near
# the driver, where sign-off's 150 ps at typical is about 0.23 ns at slow, and
# farther than ECO_CLOCK_REACH (um), where a wire-dominated leaf gives about
# 0.19 ns (r48: 1.29 times the typical slew, 800 um away); each less margin.
# Balancing leaves span up to about 360 um (r48's MBIST registers at 0.22 to
# 0.25 ns behind sg13g2_buf_4), which a larger driver mends.
export ECO_CLOCK_SLEW     := 0.21
export ECO_CLOCK_FAR_SLEW := 0.19
export ECO_CLOCK_REACH    := 500
# Slow-corner slew at the loads of the always-running clock buffers up to
# which the ECO takes them a size down on the routed extraction: under
# ECO_CLOCK_FAR_SLEW and ECO_CLOCK_SLEW, so that the clock-pin step after it
# has nothing to undo, and about 0.12 ns at typical near a driver.
export ECO_ALWAYS_SLEW    := 0.18
# An input pad's entry buffer stands at most this far from its entry point,
# the point of the core nearest the pad's pin outside every macro halo.
export ENTRY_BUFFER_REACH := 30
# Sign-off's capacitance scale at the slow and fast corners (the kit's RC
# spread, about 11% from nominal); the ECO extracts with it.
export SLOW_C_FACTOR     := 1.12
export TYP_C_FACTOR      := 1.0
export FAST_C_FACTOR     := 0.88
export ROUTE_THREADS     := 8
export FILL_CELLS        := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ANTENNA_CELL      := sg13g2_antennanp
# Decap: the target and its shares are derived in the specification's power
# grid section; each cell's capacitance is the kit's typical figure from
# scripts/decap_capacitance.py. The shares go to the runs near the tree's
# large buffers and root gates (1), behind the band beside the macros (2) and
# around the datapath's registers (3).
export DECAP_TARGET_PF   := 250
export DECAP_CELLS       := sg13g2_decap_8 35.47 sg13g2_decap_4 17.92
export DECAP_SHARES      := 1 0.5 2 0.25 3 0.25
export DECAP_CLOCK_RADIUS := 30
export DECAP_MACRO_STRIP := 60
export DECAP_DATAPATH_RADIUS := 25
export DECAP_DATAPATH    := ^u_core\.u_cpu\.u_(fma|trig|div|execute)\.
export RCX_RULES         := $(PLATFORM_DIR)/rcx_patterns.rules
export CLOCK_INSERTION_LIMIT := 3.5
export CLOCK_SKEW_LIMIT      := 0.7
export GDS_FILES         := $(STDCELL_DIR)/gds/sg13g2_stdcell.gds $(IO_DIR)/gds/sg13g2_io.gds \
                            $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                            $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

CTS_VARS   := SLOW_LIBS FAST_LIBS DONT_USE_CELLS REPAIR_DONT_USE CAPTURE_HPWL_LIMIT CAPTURE_CAP_LIMIT SLOW_C_FACTOR FAST_C_FACTOR MIN_ROUTING_LAYER MAX_ROUTING_LAYER TNS_END_PERCENT \
              SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CTS_BUF_DISTANCE ALWAYS_SLEW ALWAYS_BAND_STAGES TRUNK_LEAF_SPAN TRUNK_REPEAT LATE_GATE_SLACK LATE_GATE_STAGES CLOCK_GATE_CELL
ROUTE_VARS := SLOW_LIBS FAST_LIBS DONT_USE_CELLS REPAIR_DONT_USE CAPTURE_HPWL_LIMIT CAPTURE_CAP_LIMIT MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_THREADS FILL_CELLS \
              ANTENNA_CELL DECAP_TARGET_PF DECAP_CELLS DECAP_SHARES DECAP_CLOCK_RADIUS DECAP_MACRO_STRIP DECAP_DATAPATH_RADIUS DECAP_DATAPATH \
              SPARE_BAND_ROWS MACRO_HALO CLOCK_GATE_CELL TNS_END_PERCENT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN RCX_RULES SLOW_C_FACTOR FAST_C_FACTOR
ECO_VARS   := $(ROUTE_VARS) ENTRY_BUFFER_REACH ECO_DONT_USE ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_MACRO_SLEW ECO_CLOCK_SLEW ECO_CLOCK_FAR_SLEW ECO_CLOCK_REACH ECO_ALWAYS_SLEW
GDS_VARS   := GDS_FILES TECH_LEF LEF_FILES
CLOCK_VARS := SLOW_LIBS TYP_LIBS FAST_LIBS SLOW_C_FACTOR TYP_C_FACTOR FAST_C_FACTOR RCX_RULES CLOCK_GATE_CELL CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT

.PHONY: cts route eco touchup gds clock-report

# CLOCK TREE
cts: $(B)/4_cts.odb

$(B)/4_cts.stamp: $(B)/3_place.odb FORCE
	@$(STAMP) $@ "$(CTS_VARS)" $(B)/3_place.odb flow/common.tcl flow/rc.tcl flow/backend.tcl flow/cts.tcl $(wildcard constraints/*)

$(B)/4_cts.odb: $(B)/4_cts.stamp $(B)/3_place.odb | $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) flow/cts.tcl > $(LOG_DIR)/4_cts.log 2>&1 || { tail -30 $(LOG_DIR)/4_cts.log; exit 1; }
	@cat $(REPORT_DIR)/cts_summary.txt

# ROUTING
route: $(B)/5_route.odb

$(B)/5_route.stamp: $(B)/4_cts.odb FORCE
	@$(STAMP) $@ "$(ROUTE_VARS)" $(B)/4_cts.odb flow/common.tcl flow/rc.tcl flow/backend.tcl flow/decap.tcl flow/route.tcl $(wildcard constraints/*)

$(B)/5_route.odb: $(B)/5_route.stamp $(B)/4_cts.odb
	$(OPENROAD) flow/route.tcl > $(LOG_DIR)/5_route.log 2>&1 || { tail -30 $(LOG_DIR)/5_route.log; exit 1; }
	@cat $(REPORT_DIR)/route_summary.txt

# ECO
# Repair on the extracted routing in every mode and corner, then the router
# connects what changed.
eco: $(B)/6_eco.odb

$(B)/6_eco.stamp: $(B)/5_route.odb FORCE
	@$(STAMP) $@ "$(ECO_VARS)" $(B)/5_route.odb flow/common.tcl flow/rc.tcl flow/backend.tcl flow/eco.tcl $(wildcard constraints/*)

$(B)/6_eco.odb: $(B)/6_eco.stamp $(B)/5_route.odb
	$(OPENROAD) flow/eco.tcl > $(LOG_DIR)/6_eco.log 2>&1 || { tail -30 $(LOG_DIR)/6_eco.log; exit 1; }
	@cat $(REPORT_DIR)/eco_summary.txt

# TOUCH-UP
# The ECO's result is final where its own extraction meets setup and hold in
# every scene and leaves no slew or capacitance miss. Otherwise a second pass
# of the ECO mends the misses on the routed database, with no margin on what
# already meets, and only the nets that change are routed again. A third
# pass runs on the second's result only where the second's final extraction
# still misses (a negative figure on a "final" line of its summary, or a
# count on its "final electrical" or "final clock nets" line).
touchup: $(B)/6_final.odb

# A pass's summary line that marks a miss
PASS_MISSES := '^final .*(setup|hold) +-[0-9]|^final (electrical|clock nets) .*misses [1-9]'

$(B)/6_touchup.stamp: $(B)/6_eco.odb FORCE
	@$(STAMP) $@ "$(ECO_VARS)" $(B)/6_eco.odb flow/common.tcl flow/rc.tcl flow/backend.tcl flow/eco.tcl flow/touchup.tcl $(wildcard constraints/*)

$(B)/6_final.odb: $(B)/6_touchup.stamp $(B)/6_eco.odb
	@rm -f $(B)/6_touchup.odb $(B)/6_touchup.def $(B)/6_touchup*.spef $(REPORT_DIR)/touchup_summary.txt
	@rm -f $(B)/6_touchup3.* $(REPORT_DIR)/touchup3_*
	@if ! grep -Eq $(PASS_MISSES) $(REPORT_DIR)/eco_summary.txt; then \
	  echo "the ECO meets setup, hold, slew and capacitance: its database is the final one"; \
	  for suffix in .odb .def .spef _slow.spef _fast.spef; do cp $(B)/6_eco$$suffix $(B)/6_final$$suffix || exit 1; done; \
	else \
	  echo "the ECO misses: touch-up pass"; \
	  $(OPENROAD) flow/touchup.tcl > $(LOG_DIR)/6_touchup.log 2>&1 || { tail -30 $(LOG_DIR)/6_touchup.log; exit 1; }; \
	  cat $(REPORT_DIR)/touchup_summary.txt; \
	  if grep -Eq $(PASS_MISSES) $(REPORT_DIR)/touchup_summary.txt; then \
	    echo "second pass misses: third touch-up pass"; \
	    TOUCHUP_PASS=3 $(OPENROAD) flow/touchup.tcl > $(LOG_DIR)/6_touchup3.log 2>&1 || { tail -30 $(LOG_DIR)/6_touchup3.log; exit 1; }; \
	    cat $(REPORT_DIR)/touchup3_summary.txt; \
	  fi; \
	fi

# GDS
gds: $(B)/6_final.gds

$(B)/6_final_gds.stamp: $(B)/6_final.odb FORCE
	@$(STAMP) $@ "$(GDS_VARS)" $(B)/6_final.odb flow/gds.py flow/fill.py

$(B)/6_final.gds: $(B)/6_final_gds.stamp $(B)/6_final.odb
	$(PYTHON_EXE) flow/gds.py > $(LOG_DIR)/6_gds.log 2>&1 || { tail -30 $(LOG_DIR)/6_gds.log; exit 1; }
	@tail -4 $(LOG_DIR)/6_gds.log

# CLOCK TREE REPORT
# The routed database is measured once it exists, the tree's before that.
CLOCK_DB := $(if $(wildcard $(B)/6_final.odb),$(B)/6_final.odb,$(B)/4_cts.odb)

clock-report: $(REPORT_DIR)/clock_tree.txt

$(B)/clock_tree.stamp: $(CLOCK_DB) FORCE
	@$(STAMP) $@ "$(CLOCK_VARS)" $(CLOCK_DB) scripts/clock_tree_report.py flow/rc.tcl $(wildcard constraints/*)

$(REPORT_DIR)/clock_tree.txt: $(B)/clock_tree.stamp $(CLOCK_DB)
	python3 scripts/clock_tree_report.py --db $(CLOCK_DB) --output $@
