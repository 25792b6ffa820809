// Integer register file, 31 x 32 flops with three read and two write ports.
module wg_regfile (
  input  logic        clk,
  input  logic [4:0]  ra1,
  input  logic [4:0]  ra2,
  input  logic [4:0]  ra3,
  output logic [31:0] rd1,
  output logic [31:0] rd2,
  output logic [31:0] rd3,
  input  logic        we1,
  input  logic [4:0]  wa1,
  input  logic [31:0] wd1,
  input  logic        we2,
  input  logic [4:0]  wa2,
  input  logic [31:0] wd2
);

  logic [31:0] regs [32];

  assign regs[0] = 32'd0;

  // WRITE
  // The main port wins if both ports name one register.
  for (genvar i = 1; i < 32; i++) begin : g_reg
    logic write1;
    logic write2;

    assign write1 = we1 & (wa1 == 5'(i));
    assign write2 = we2 & (wa2 == 5'(i));

    always_ff @(posedge clk) begin
      if (write1 | write2) begin
        regs[i] <= write1 ? wd1 : wd2;
      end
    end
  end

  // READ
  assign rd1 = regs[ra1];
  assign rd2 = regs[ra2];
  assign rd3 = regs[ra3];

endmodule
