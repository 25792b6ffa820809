// Vector testbench for wg_div, checking results, flags and the busy and write_in timing.
module tb_div;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_sqrt = 1'b0;
  logic [2:0]  in_rm = '0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic [4:0]  in_rd = '0;
  logic        busy;
  logic [4:0]  write_in;
  logic        out_valid;
  logic [31:0] out_result;
  logic [4:0]  out_flags;
  logic [4:0]  out_rd;

  always #5 clk = ~clk;

  wg_div u_dut (.*);

  int          cycle = 0;
  int          issue_cycle = -1000;
  int          errors = 0;
  int          checked = 0;
  logic        pending = 1'b0;
  logic [31:0] expect_result;
  logic [4:0]  expect_flags;
  logic [4:0]  expect_rd;
  logic [31:0] expect_a;
  logic [31:0] expect_b;
  logic [2:0]  expect_rm;
  logic        expect_sqrt;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CHECKER
  always @(negedge clk) begin
    int   age;
    logic want_busy;
    int   want_write_in;
    age = cycle - issue_cycle;
    want_busy = rst_n && age >= 1 && age <= 18;
    want_write_in = want_busy ? 18 - age : 31;
    if (busy !== want_busy || write_in !== 5'(want_write_in) || out_valid !== (rst_n && age == 18)) begin
      errors++;
      if (errors < 20) begin
        $display("cycle %0d age %0d: busy %b write_in %0d out_valid %b", cycle, age, busy, write_in, out_valid);
      end
    end
    if (out_valid && age == 18) begin
      checked++;
      pending = 1'b0;
      if (out_result !== expect_result || out_flags !== expect_flags || out_rd !== expect_rd) begin
        errors++;
        if (errors < 20) begin
          $display("%s rm %0d a %08x b %08x: got %08x/%02x rd %0d, expected %08x/%02x rd %0d",
                   expect_sqrt ? "sqrt" : "div", expect_rm, expect_a, expect_b, out_result, out_flags,
                   out_rd, expect_result, expect_flags, expect_rd);
        end
      end
    end
  end

  initial begin
    string       directory;
    int          file;
    int          total;
    int          sqrt;
    int          rm;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] result;
    logic [4:0]  flags;

    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    file = $fopen({directory, "/vectors.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open vectors");
    void'($fscanf(file, "%d", total));
    for (int n = 0; n < total; n++) begin
      void'($fscanf(file, "%h %h %h %h %h %h", sqrt, rm, a, b, result, flags));
      @(negedge clk);
      while (busy || $urandom_range(3) == 0) @(negedge clk);
      #1;
      in_valid = 1'b1;
      in_sqrt = sqrt[0];
      in_rm = 3'(rm);
      in_a = a;
      in_b = b;
      in_rd = 5'($urandom);
      issue_cycle = cycle;
      pending = 1'b1;
      expect_result = result;
      expect_flags = flags;
      expect_rd = in_rd;
      expect_a = a;
      expect_b = b;
      expect_rm = 3'(rm);
      expect_sqrt = sqrt[0];
      @(negedge clk);
      #1;
      in_valid = 1'b0;
      in_a = $urandom;
      in_b = $urandom;
      in_rm = 3'($urandom);
      in_sqrt = 1'($urandom);
    end
    repeat (24) @(negedge clk);

    $display("div: %0d results checked, %0d errors", checked, errors);
    if (errors != 0 || checked != total) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
