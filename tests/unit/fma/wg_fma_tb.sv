module wg_fma_tb;

  localparam int LATENCY = 3;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [4:0]  in_op;
  logic [2:0]  in_rm;
  logic [31:0] in_a, in_b, in_c;
  logic        out_valid;
  logic [31:0] out_result;
  logic [4:0]  out_flags;

  wg_fma dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_op      (in_op),
    .in_rm      (in_rm),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c       (in_c),
    .out_valid  (out_valid),
    .out_result (out_result),
    .out_flags  (out_flags)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // EXPECTED VALUES IN FLIGHT
  logic        expect_valid  [LATENCY];
  logic [31:0] expect_result [LATENCY];
  logic [4:0]  expect_flags  [LATENCY];
  string       expect_text   [LATENCY];

  int    vectors;
  int    checked;
  int    failures;
  int    bubbles;
  int    stream;
  string path;

  task automatic check_output();
    if (out_valid !== expect_valid[LATENCY-1]) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL out_valid %b expected %b", out_valid, expect_valid[LATENCY-1]);
      end
    end else if (expect_valid[LATENCY-1]) begin
      checked++;
      if (out_result !== expect_result[LATENCY-1] || out_flags !== expect_flags[LATENCY-1]) begin
        failures++;
        if (failures <= 20) begin
          $display("FAIL %s got %08x %02x", expect_text[LATENCY-1], out_result, out_flags);
        end
      end
    end
  endtask

  task automatic shift_expect(input logic valid, input logic [31:0] result,
                              input logic [4:0] flags, input string text);
    for (int i = LATENCY - 1; i > 0; i--) begin
      expect_valid[i]  = expect_valid[i-1];
      expect_result[i] = expect_result[i-1];
      expect_flags[i]  = expect_flags[i-1];
      expect_text[i]   = expect_text[i-1];
    end
    expect_valid[0]  = valid;
    expect_result[0] = result;
    expect_flags[0]  = flags;
    expect_text[0]   = text;
  endtask

  initial begin
    int          fields;
    logic [7:0]  op;
    logic [3:0]  rm;
    logic [31:0] a, b, c, result;
    logic [7:0]  flags;
    int          seed;
    bit          finished;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=<file>");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    stream = $fopen(path, "r");
    if (stream == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    for (int i = 0; i < LATENCY; i++) begin
      expect_valid[i] = 1'b0;
    end
    vectors  = 0;
    checked  = 0;
    failures = 0;
    bubbles  = 0;
    finished = 0;

    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_op    = '0;
    in_rm    = '0;
    in_a     = '0;
    in_b     = '0;
    in_c     = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // One operation or bubble per cycle, checked three cycles later
    while (!finished || expect_valid[0] || expect_valid[1] || expect_valid[2]) begin
      @(negedge clk);
      check_output();
      fields = 0;
      if (!finished && ($urandom() % 8 != 0)) begin
        fields = $fscanf(stream, "%h %h %h %h %h %h %h\n", op, rm, a, b, c, result, flags);
        if (fields != 7) begin
          finished = 1;
        end
      end
      if (fields == 7) begin
        vectors++;
        in_valid = 1'b1;
        in_op    = op[4:0];
        in_rm    = rm[2:0];
        in_a     = a;
        in_b     = b;
        in_c     = c;
        shift_expect(1'b1, result, flags[4:0],
                     $sformatf("op %0d rm %0d a %08x b %08x c %08x expected %08x %02x",
                               op, rm, a, b, c, result, flags));
      end else begin
        bubbles++;
        in_valid = 1'b0;
        in_op    = 5'($urandom());
        in_rm    = 3'($urandom());
        in_a     = $urandom();
        in_b     = $urandom();
        in_c     = $urandom();
        shift_expect(1'b0, '0, '0, "");
      end
    end

    $display("wg_fma_tb: %0d vectors, %0d checked, %0d bubbles, %0d failures", vectors, checked, bubbles, failures);
    if (failures != 0 || checked != vectors || vectors == 0) begin
      $fatal(1, "wg_fma_tb FAILED");
    end
    $display("wg_fma_tb PASSED");
    $finish;
  end

endmodule
