// Timing harness: wg_cpu with the bank arbiter, so that the load/store path reaches the bank pins.
module wg_cpu_timing_top #(
  parameter int NUM_BANKS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  output logic                    imem_clk_en,
  output logic                    imem0_men,
  output logic                    imem1_men,
  output logic                    imem_wen,
  output logic [8:0]              imem_addr,
  output logic [31:0]             imem_din,
  input  logic [31:0]             imem0_q,
  input  logic [31:0]             imem1_q,
  output logic                    periph_req,
  output logic                    periph_we,
  output logic [3:0]              periph_be,
  output logic [11:0]             periph_addr,
  output logic [31:0]             periph_wdata,
  input  logic [31:0]             periph_rdata,
  input  logic                    irq,
  input  logic                    halt,
  output logic                    halted,
  output logic                    sleeping,
  output logic [31:0]             pc,
  input  logic                    host_imem_req,
  input  logic                    host_imem_we,
  input  logic [9:0]              host_imem_addr,
  input  logic [31:0]             host_imem_wdata,
  output logic                    host_imem_rvalid,
  output logic [31:0]             host_imem_rdata,
  input  logic                    host_req,
  input  logic                    host_we,
  input  logic [10:0]             host_index,
  input  logic [31:0]             host_wdata,
  output logic                    host_ack,
  output logic                    host_rvalid,
  output logic [31:0]             host_rdata,
  output logic [NUM_BANKS-1:0]    bank_clk_en,
  output logic [NUM_BANKS-1:0]    bank_men,
  output logic [NUM_BANKS-1:0]    bank_wen,
  output logic [NUM_BANKS*4-1:0]  bank_be,
  output logic [NUM_BANKS*8-1:0]  bank_addr,
  output logic [NUM_BANKS*32-1:0] bank_din,
  input  logic [NUM_BANKS*32-1:0] bank_q,
  output logic                    sin_clk_en,
  output logic                    sin_men,
  output logic                    sin_wen,
  output logic [7:0]              sin_addr,
  output logic [47:0]             sin_din,
  input  logic [47:0]             sin_q,
  output logic                    atan_clk_en,
  output logic                    atan_men,
  output logic                    atan_wen,
  output logic [7:0]              atan_addr,
  output logic [47:0]             atan_din,
  input  logic [47:0]             atan_q
);

  logic        dmem_req;
  logic        dmem_we;
  logic [3:0]  dmem_be;
  logic [31:0] dmem_addr;
  logic [31:0] dmem_wdata;
  logic [31:0] dmem_rdata;
  logic        dmem_next;
  logic        hold_req;
  logic        adc_ack;
  logic        host_tab_rvalid;
  logic [47:0] host_tab_rdata;

  wg_cpu #(.NUM_BANKS(NUM_BANKS)) u_cpu (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .imem_clk_en (imem_clk_en), .imem0_men (imem0_men), .imem1_men (imem1_men), .imem_wen (imem_wen),
    .imem_addr (imem_addr), .imem_din (imem_din), .imem0_q (imem0_q), .imem1_q (imem1_q),
    .dmem_req (dmem_req), .dmem_we (dmem_we), .dmem_be (dmem_be), .dmem_addr (dmem_addr),
    .dmem_wdata (dmem_wdata), .dmem_rdata (dmem_rdata), .dmem_next (dmem_next),
    .periph_req (periph_req), .periph_we (periph_we), .periph_be (periph_be), .periph_addr (periph_addr),
    .periph_wdata (periph_wdata), .periph_rdata (periph_rdata),
    .irq (irq), .hold_req (hold_req), .halt (halt), .halted (halted), .sleeping (sleeping), .pc (pc),
    .host_imem_req (host_imem_req), .host_imem_we (host_imem_we), .host_imem_addr (host_imem_addr),
    .host_imem_wdata (host_imem_wdata), .host_imem_rvalid (host_imem_rvalid), .host_imem_rdata (host_imem_rdata),
    .host_tab_req (1'b0), .host_tab_we (1'b0), .host_tab_sel_atan (1'b0), .host_tab_index (8'd0),
    .host_tab_wdata (48'd0), .host_tab_rvalid (host_tab_rvalid), .host_tab_rdata (host_tab_rdata),
    .sin_clk_en (sin_clk_en), .sin_men (sin_men), .sin_wen (sin_wen), .sin_addr (sin_addr), .sin_din (sin_din),
    .sin_q (sin_q), .atan_clk_en (atan_clk_en), .atan_men (atan_men), .atan_wen (atan_wen),
    .atan_addr (atan_addr), .atan_din (atan_din), .atan_q (atan_q)
  );

  wg_bank_arb #(.NUM_BANKS(NUM_BANKS)) u_arb (
    .clk (clk), .rst_n (rst_n),
    .lsu_req (dmem_req), .lsu_we (dmem_we), .lsu_be (dmem_be), .lsu_addr (dmem_addr), .lsu_wdata (dmem_wdata),
    .lsu_rdata (dmem_rdata), .lsu_next (dmem_next),
    .adc_req (1'b0), .adc_index (11'd0), .adc_wdata (32'd0), .adc_ack (adc_ack),
    .host_req (host_req), .host_we (host_we), .host_index (host_index), .host_wdata (host_wdata),
    .host_ack (host_ack), .host_rvalid (host_rvalid), .host_rdata (host_rdata),
    .bist_active (1'b0), .hold_req (hold_req),
    .bank_clk_en (bank_clk_en), .bank_men (bank_men), .bank_wen (bank_wen), .bank_be (bank_be),
    .bank_addr (bank_addr), .bank_din (bank_din), .bank_q (bank_q)
  );

endmodule
