# COMMON
export DESIGN_NAME  := wigeon
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export BUILD_DIR    := build/wigeon
export LOG_DIR      := build/wigeon/logs
export REPORT_DIR   := build/wigeon/reports
export THREADS      := 4

export STDCELL_DIR := $(KIT)/sg13g2_stdcell
export IO_DIR      := $(KIT)/sg13g2_io
export SRAM_DIR    := $(KIT)/sg13g2_sram
export SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# LIBRARIES BY CORNER
# The SRAM views are characterised at -55 C for the fast corner; they stand in for -40 C.
export SLOW_LIBS := $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                    $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export TYP_LIBS  := $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                    $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export FAST_LIBS := $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                    $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# PHYSICAL VIEWS
export TECH_LEF    := $(STDCELL_DIR)/lef/sg13g2_tech.lef
export LEF_FILES   := $(STDCELL_DIR)/lef/sg13g2_stdcell.lef \
                      $(IO_DIR)/lef/sg13g2_io.lef \
                      $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                      $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

# SYNTHESIS
# Data banks; the RTL default must match for the bench and sign-off.
export NUM_BANKS       ?= 2
export SYNTH_LIB       := $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SYNTH_BLACKBOX_LIBS := $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                      $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ABC_SCRIPT      := $(FLOW_HOME)/scripts/abc_area.script
export ABC_DELAY_PS    := 8695
export ABC_DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF     := 6.0
export DONT_USE_CELLS  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*
# The placement, tree, route and ECO repairs leave out the weakest buffer. In
# r22 their fan-out repair strung sg13g2_buf_1 in series on the core reset
# (1.57 ns of slew) and on the fetch address (four stages, 1.23 ns), and the
# ECO's setup repair put one on imem0's A_ADDR[8], 139 fF at 0.88 ns of slew.
export REPAIR_DONT_USE := sg13g2_buf_1
export CLOCK_GATE_CELL := sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS := 4
# Inferred gates take the core side of the scan_en pad as their test enable.
export SYNTH_TEST_ENABLE_NET := core_scan_en
export SYNTH_KEEP_NETS := u_core.u_tap.scan_mode u_core.u_tap.mbist_mode u_core.scan_select u_core.scan_bypass u_core.scan_request
export TIEHI_CELL      := sg13g2_tiehi L_HI
export TIELO_CELL      := sg13g2_tielo L_LO

# FLOORPLAN
# Frozen outline: 354 rows of 3.78 um and 2788 sites of 0.48 um, in a die
# set by the pad rows.
export CORE_WIDTH       := 1338.24
export CORE_HEIGHT      := 1338.12
export DIE_SIZE         := 2200
export PLACE_SITE       := CoreSite
export PAD_GAP_MIN      := 60
export PAD_LENGTH       := 180
export PAD_WIDTH        := 80
export BONDPAD_SIZE     := 70
export SEALRING_OFFSET  := 70
export PAD_SPACING_MIN  := 2
export BONDPAD_CELL     := bondpad_70x70
export IO_FILLER_CELLS  := sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
export MACRO_HALO       := 40
export MACRO_CHANNEL    := 80
export CAPTURE_ROWS     := 4
# Rows beside each macro's pin edge, this far from it in um, for the diodes
# of its input pins.
export DIODE_ROWS       := 2
export DIODE_ROW_GAP    := 1.0
export PIN_DIODE_CELL   := sg13g2_antennanp
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# SCAN
export SCAN_ENABLE_NET_PORT := scan_en

# PLACEMENT
export PLACE_DENSITY     := 0.55
export CAPTURE_BUFFER_CELL := sg13g2_buf_4
export CAPTURE_HPWL_LIMIT  := 60
export CAPTURE_CAP_LIMIT   := 40
export PAD_BUFFER_CELL     := sg13g2_buf_4
export RESET_LEAF_SPAN     := 150
# Spare modules: every logic cell within SPARE_REACH um of a module's centre,
# and so within SPARE_KIND_REACH um of each kind of spare in it, and none in
# the band of SPARE_BAND_ROWS rows beyond each macro's halo and inside the
# core's edge.
export SPARE_REACH         := 100
export SPARE_KIND_REACH    := 120
export SPARE_BAND_ROWS     := 6
# Free rows kept this far each way from the entry point of each of these
# pads, the input pads whose nets the ECO gives an entry buffer, until the
# ECO puts their buffers there (up to five sg13g2_buf_8, 31 um of row, where
# pads share a point).
export ENTRY_ROOM          := 15
export ENTRY_ROOM_PADS     := u_pad_adc_sdo_0 u_pad_adc_sdo_1 u_pad_adc_sdo_2 u_pad_adc_sdo_3 u_pad_adc_sdo_4 \
                              u_pad_enc0_a u_pad_enc0_b u_pad_enc1_a u_pad_enc1_b u_pad_enc2_a u_pad_enc2_b \
                              u_pad_enc3_a u_pad_enc3_b u_pad_tdi u_pad_tms
export SETUP_UNCERTAINTY := 0.25
export HOLD_UNCERTAINTY  := 0.05
export OCV_DERATE        := 0.05
export SETUP_SLACK_MARGIN := 0.0
export TNS_END_PERCENT   := 100

# SIGN-OFF
export SIGNOFF_CONFIG := signoff/wigeon.toml
