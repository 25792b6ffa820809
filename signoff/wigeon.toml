include = "signoff/wigeon.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wigeon/synth.v"
odb = "build/wigeon/6_final.odb"
gds = "build/wigeon/6_final.gds"

[power]
workload = "test=workload"
from_ns = "fullload_start_ns"
to_ns = "fullload_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# CORNERS
# Sign-off reads the standard cells' Liberty that the flow builds with: the
# kit's own release in libs.ref (revision 0.1.4), which gives each input pin a
# range of capacitance by state. The copy that sign-off would read by default
# is revision 0.1.3, with one value a pin. On r20's routed database the two
# differed by 0.19 ns of setup at slow (+0.223 ns with 0.1.3, +0.028 ns with
# 0.1.4) and 0.044 ns of hold at fast (-0.018 against -0.062 ns), and the
# ECO's own timing matched sign-off only with 0.1.4. The newer release is the
# stricter of the two in both directions.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PADS
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the output pads' Liberty caps the load at 0.7 to 2.6 pF, below the 10 pF board load that their tables cover"

# ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_scan_select_sync.*", "u_core.scan_select*", "u_core.u_scan_bypass", "u_core.u_scan_request", "u_core.g_scan_out*.u_stage"]
modes = ["func", "bist"]
reason = "SCAN_MODE's wg_sync pair on clk, its two later stages and the scan-out stages are cleared where rst_n and trst_n are low together (an OR gate), which the boot sequence gives at power-up; rst_n alone leaves them. Released by the later of the two pins, each flop then holds 0 at its input (SCAN_MODE is cleared with the TAP, and a scan-out stage takes its chain only while the reset bypass is on), so the release changes no flop"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "an outside pin; asserted at once and released through wg_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in SCAN_MODE the pin drives every asynchronous reset directly, as the test plan requires"

[[crossing]]
scheme = "synchroniser"
from = ["trip0_n", "trip1_n", "trip2_n", "trip3_n", "pwm_sync"]
reason = "outside pins, each through a wg_sync pair"

[[crossing]]
scheme = "synchroniser"
from = ["enc0_a", "enc0_b", "enc1_a", "enc1_b", "enc2_a", "enc2_b", "enc3_a", "enc3_b"]
modes = ["func", "bist"]
reason = "outside pins, each through a wg_sync pair and the two-cycle filter"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func", "bist"]
reason = "scan_en changes only while the chip is idle under test, and switches the scan muxes alone"

# CLOCK CROSSINGS
# HALTED leaves the status byte at the second SCK edge, so it is sampled once,
# at the first.
[[crossing]]
scheme = "other"
from = ["u_core.host_status"]
to = ["u_core.u_spi_target.halted_sample"]
reason = "HALTED is sampled by one flop at the frame's first SCK edge and launched on MISO at the second, a whole SCK period (50 ns) later, so the flop has that period to settle; a two-stage synchronizer would still hold the previous frame's sample"

[[crossing]]
scheme = "other"
from = ["u_core.core_rst_sync_n"]
to = ["u_core.u_spi_target.u_up_pending", "u_core.u_spi_target.u_frame_struck"]
reason = "the core reset drives only the set and reset pins of the SPI target's two frame flops, whose D is their own Q, so a release close to an SCK edge leaves each flop as it is; what they hold is tested at the pins by the chip bench's frame_reset run"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.req_toggle", "u_core.ack_toggle", "u_core.mbist_start_toggle", "u_core.host_status"]
reason = "the host request and acknowledge toggles, the TAP's BIST start toggle and the registered status levels, each from one flop into a wg_sync pair"

[[crossing]]
scheme = "reset"
from = ["u_core.core_rst_sync_n"]
reason = "the complete core reset clears the SPI-side request registers at once and is released through a wg_reset_sync on the SPI clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.req_addr", "u_core.req_wdata", "u_core.req_we"]
reason = "the SPI side holds address, data and direction until its request is acknowledged, and the core side takes them only in the cycle in which its synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.atan_din", "u_core.host_dmem_wdata"]
reason = "the core side's read-data register (merged by synthesis with equal write-data registers) is held until the next request, and the SPI side loads it only after the acknowledge toggle has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_core.mbist_status", "u_core.u_mbist.done", "u_core.mbist_active"]
to = ["u_core.u_tap.dr_shift"]
reason = "MBIST_STATUS is captured in Capture-DR without a synchronizer. the fail bits are final one clk cycle before done rises, and done rises one clk cycle before busy falls, so a capture that meets either edge reads busy or done set, and a capture that reads done reads the run's final fail bits"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 TAP reset acts on the TAP flops directly; it is asserted and released while TCK is stopped. On clk it clears the MBIST level and start-toggle pair with its two detection flops, the pending-start flop and the MBIST hold flop, whose inputs the same reset holds at 0, so their release changes no flop; a late MBIST hold only holds the core reset a cycle longer while a run ends. SCAN_MODE's wg_sync pair on clk, its two later stages and the scan-out stages take trst_n only together with rst_n (the entry above), so that trst_n ends SCAN_MODE through the TAP and the pins follow at clk edges"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_core.g_scan_out*.u_scan_out/A" = 0 }
ports = []
stage = "layout"
reason = "the chains are stitched after placement: with scan_en low every flop takes D, and the scan-out buffers, whose inputs the RTL ties low, reach the PWM pins through their output stages only while the reset bypass and the scan-out select, SCAN_MODE synchronized to clk, are set"

# CHIP-LEVEL RUNS
# The fault cases of the host port and the test logic, at the pins: the
# sign-off bench with the runs of tests/chip/chip_runs.patch added, which
# `make chip-bench` writes to build/chip/chip_tb.sv. Sign-off counts it in
# coverage and mutants, but not at a release.
[[extra_bench]]
top = "wigeon_chip_tb"
files = ["tb/wg_tb_pkg.sv", "tb/wg_tb_adc.sv", "build/chip/chip_tb.sv"]
plusargs = ["+test=frame_reset", "+test=host_starve", "+test=status_halted", "+test=mbist_rst", "+test=bist_cut", "+test=scan_exit", "+test=scan_trst", "+test=mbist_scan"]
