{
  "top": "wigeon",
  "files": [
    "rtl/wg_sync.sv",
    "rtl/wg_reset_sync.sv",
    "rtl/wg_clock_gate.sv",
    "rtl/wg_clock_mux.sv",
    "rtl/wg_sram_512x32.sv",
    "rtl/wg_sram_256x32.sv",
    "rtl/wg_sram_256x48.sv",
    "rtl/wg_regfile.sv",
    "rtl/wg_fma_lzc.sv",
    "rtl/wg_fma_adder.sv",
    "rtl/wg_fma_mul.sv",
    "rtl/wg_fma_add.sv",
    "rtl/wg_fma_round.sv",
    "rtl/wg_fma_misc.sv",
    "rtl/wg_fma.sv",
    "rtl/wg_trig.sv",
    "rtl/wg_div.sv",
    "rtl/wg_cpu_fetch.sv",
    "rtl/wg_cpu_decode.sv",
    "rtl/wg_cpu_hazard.sv",
    "rtl/wg_cpu_execute.sv",
    "rtl/wg_cpu_csr.sv",
    "rtl/wg_cpu_writeback.sv",
    "rtl/wg_cpu.sv",
    "rtl/wg_bank_arb.sv",
    "rtl/wg_pwm.sv",
    "rtl/wg_qei.sv",
    "rtl/wg_adc.sv",
    "rtl/wg_motor_io.sv",
    "rtl/wg_spi_target.sv",
    "rtl/wg_host_port.sv",
    "rtl/wg_tap.sv",
    "rtl/wg_mbist.sv",
    "rtl/wigeon_core.sv",
    "rtl/wigeon.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "spi_sck", "period_ns": 50, "target_ns": 50},
    {"port": "tck", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trst_n", "active": "low", "sync": false},
    {"port": "spi_cs_n", "active": "high", "sync": false}
  ],
  "bench": {
    "top": "wigeon_tb",
    "files": ["tb/wg_tb_pkg.sv", "tb/wg_tb_adc.sv", "tb/wigeon_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=isa",
      "+test=fp",
      "+test=trigdiv",
      "+test=hazard",
      "+test=host",
      "+test=resets +seed=7",
      "+test=motor",
      "+test=tap_bist",
      "+test=tap_reset_mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iss.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_loop_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
