// 256x48 single-port SRAM with its clock gate and output capture register.
module wg_sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,       // system reset, for the assertion only
  input  logic        clk_en,
  input  logic        test_enable,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] q,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din
);

  logic              gclk;
  logic [47:0]       dout;
  logic [47:0]       bit_mask;

  // CLOCK GATE
  // The gate is also opened by bist_en so that BIST runs without help from the
  // functional enables. Both terms are flops, and bist_en has idle cycles around it.
  wg_clock_gate u_cg (
    .clk         (clk),
    .enable      (clk_en | bist_en),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  assign bit_mask = '1;

  // MACRO
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (gclk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (men & ~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (gclk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_men & ~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({48{1'b1}})
  );

  // CAPTURE REGISTER
  always_ff @(posedge gclk) begin
    q <= dout;
  end

  // QUIET CYCLES
  // The macro's datasheet wants no access on either port in the cycle on
  // either side of a change of A_BIST_EN. A reset that cuts a run breaks the
  // rule and leaves the contents undefined, so the check is off under reset.
  assert property (@(posedge clk) disable iff (!rst_n)
                   $changed(bist_en) |-> !(men | bist_men) && !$past(men | bist_men));

endmodule
