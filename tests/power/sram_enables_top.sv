`timescale 1ns/1ps
module sram_enables_top #(
  parameter int NUM_BANKS = 2               // must match the chip's own value
);

  wigeon_tb bench ();

  // CORE STATE
  wire clk            = bench.clk;
  wire core_halt      = bench.dut.u_core.halt;
  wire core_rst_n     = bench.dut.u_core.core_rst_n;
  wire core_asleep    = bench.dut.u_core.sleeping;
  wire scan_mode      = bench.dut.u_core.scan_mode;
  wire host_imem_req  = bench.dut.u_core.host_imem_req;
  wire host_imem_high = bench.dut.u_core.host_imem_addr[9];

  // MACRO PINS
  `define WG_PINS(prefix, path) \
    wire prefix``_men      = path.A_MEN; \
    wire prefix``_clk      = path.A_CLK; \
    wire prefix``_bist_en  = path.A_BIST_EN; \
    wire prefix``_bist_men = path.A_BIST_MEN; \
    wire prefix``_bist_wen = path.A_BIST_WEN; \
    wire prefix``_bist_ren = path.A_BIST_REN;

  `WG_PINS(u_imem0, bench.dut.u_core.u_imem0.u_macro)
  `WG_PINS(u_imem1, bench.dut.u_core.u_imem1.u_macro)
  `WG_PINS(u_sintab, bench.dut.u_core.u_sintab.u_macro)
  `WG_PINS(u_atantab, bench.dut.u_core.u_atantab.u_macro)

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_dmem
    `WG_PINS(u_dmem, bench.dut.u_core.g_dmem[bank].u_dmem.u_macro)
  end

  `undef WG_PINS

  // DUMP
  string dump_file;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, sram_enables_top);
    end
  end

endmodule
