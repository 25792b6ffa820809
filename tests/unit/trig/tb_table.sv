// Behavioural 256x48 table with the wrapper's capture register.
module tb_table (
  input  logic        clk,
  input  logic        clk_en,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] q
);

  logic [47:0] memory [256];
  logic [47:0] dout;
  logic        enable_latch;

  // CLOCK GATE
  always_latch begin
    if (!clk) begin
      enable_latch = clk_en;
    end
  end

  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = 48'hDEAD_0000_0000 | 48'(i);
    end
    dout = '0;
    q    = '0;
  end

  // MACRO AND CAPTURE
  always @(posedge clk) begin
    if (men && !clk_en) begin
      $error("table access with clk_en low");
    end
    if (enable_latch) begin
      q <= dout;
      if (men && !wen) begin
        dout <= memory[addr];
      end
      if (men && wen) begin
        memory[addr] <= din;
      end
    end
  end

endmodule
