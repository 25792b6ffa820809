`timescale 1ns/1ps
module sram_idle_top #(
  parameter int NUM_BANKS = 2               // must match the chip's own value
);

  wigeon_tb bench ();

  // MACRO PINS
  wire clk          = bench.clk;
  wire u_imem0_men   = bench.dut.u_core.u_imem0.u_macro.A_MEN;
  wire u_imem0_clk   = bench.dut.u_core.u_imem0.u_macro.A_CLK;
  wire u_imem1_men   = bench.dut.u_core.u_imem1.u_macro.A_MEN;
  wire u_imem1_clk   = bench.dut.u_core.u_imem1.u_macro.A_CLK;
  wire u_sintab_men  = bench.dut.u_core.u_sintab.u_macro.A_MEN;
  wire u_sintab_clk  = bench.dut.u_core.u_sintab.u_macro.A_CLK;
  wire u_atantab_men = bench.dut.u_core.u_atantab.u_macro.A_MEN;
  wire u_atantab_clk = bench.dut.u_core.u_atantab.u_macro.A_CLK;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_dmem
    wire u_dmem_men = bench.dut.u_core.g_dmem[bank].u_dmem.u_macro.A_MEN;
    wire u_dmem_clk = bench.dut.u_core.g_dmem[bank].u_dmem.u_macro.A_CLK;
  end

  // DUMP
  string dump_file;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, sram_idle_top);
    end
  end

endmodule
