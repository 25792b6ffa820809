// Vector testbench for wg_trig with behavioural tables loaded over the host port.
module tb_trig;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_op = '0;
  logic [31:0] in_a = '0;
  logic [4:0]  in_rd = '0;
  logic        out_valid;
  logic [31:0] out_result;
  logic [4:0]  out_flags;
  logic [4:0]  out_rd;
  logic        sin_clk_en, sin_men, sin_wen, atan_clk_en, atan_men, atan_wen;
  logic [7:0]  sin_addr, atan_addr;
  logic [47:0] sin_din, atan_din, sin_q, atan_q;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic        host_sel_atan = 1'b0;
  logic [7:0]  host_index = '0;
  logic [47:0] host_wdata = '0;
  logic        host_rvalid;
  logic [47:0] host_rdata;

  always #5 clk = ~clk;

  wg_trig u_dut (.*);

  tb_table u_sintab (.clk(clk), .clk_en(sin_clk_en), .men(sin_men), .wen(sin_wen),
                     .addr(sin_addr), .din(sin_din), .q(sin_q));
  tb_table u_atantab (.clk(clk), .clk_en(atan_clk_en), .men(atan_men), .wen(atan_wen),
                      .addr(atan_addr), .din(atan_din), .q(atan_q));

  // EXPECTATIONS
  logic        expect_valid [16];
  logic [31:0] expect_result [16];
  logic [4:0]  expect_flags [16];
  logic [4:0]  expect_rd [16];
  logic [31:0] expect_a [16];
  logic [1:0]  expect_op [16];
  logic        expect_host [16];
  logic [47:0] expect_data [16];

  logic [47:0] sin_image [256];
  logic [47:0] atan_image [256];
  int          cycle = 0;
  int          errors = 0;
  int          checked = 0;
  int          host_checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CHECKER
  always @(negedge clk) begin
    int slot;
    slot = cycle % 16;
    if (out_valid !== expect_valid[slot]) begin
      errors++;
      if (errors < 20) $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid[slot]);
    end else if (out_valid) begin
      checked++;
      if (out_result !== expect_result[slot] || out_flags !== expect_flags[slot] || out_rd !== expect_rd[slot]) begin
        errors++;
        if (errors < 20) begin
          $display("cycle %0d: op %0d a %08x: got %08x/%02x rd %0d, expected %08x/%02x rd %0d", cycle,
                   expect_op[slot], expect_a[slot], out_result, out_flags, out_rd,
                   expect_result[slot], expect_flags[slot], expect_rd[slot]);
        end
      end
    end
    if (host_rvalid !== expect_host[slot]) begin
      errors++;
      if (errors < 20) $display("cycle %0d: host_rvalid %b, expected %b", cycle, host_rvalid, expect_host[slot]);
    end else if (host_rvalid) begin
      host_checked++;
      if (host_rdata !== expect_data[slot]) begin
        errors++;
        if (errors < 20) $display("cycle %0d: host_rdata %012x, expected %012x", cycle, host_rdata, expect_data[slot]);
      end
    end
    expect_valid[slot] = 1'b0;
    expect_host[slot] = 1'b0;
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      #1;
      in_valid = 1'b0;
      host_req = 1'b0;
    end
  endtask

  task automatic host_access(input logic write, input logic atan, input int index, input logic [47:0] data);
    @(negedge clk);
    #1;
    in_valid = 1'b0;
    host_req = 1'b1;
    host_we = write;
    host_sel_atan = atan;
    host_index = 8'(index);
    host_wdata = write ? data : 48'({$urandom, $urandom});
    if (!write) begin
      expect_host[(cycle + 2) % 16] = 1'b1;
      expect_data[(cycle + 2) % 16] = data;
    end
  endtask

  initial begin
    string       directory;
    int          file;
    int          total;
    int          op;
    logic [31:0] a;
    logic [31:0] result;
    logic [4:0]  flags;

    for (int i = 0; i < 16; i++) begin
      expect_valid[i] = 1'b0;
      expect_host[i] = 1'b0;
    end
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    $readmemh({directory, "/sin.hex"}, sin_image);
    $readmemh({directory, "/atan.hex"}, atan_image);

    idle(4);
    rst_n = 1'b1;
    idle(2);

    // HOST LOAD AND READBACK
    for (int i = 0; i < 256; i++) begin
      host_access(1'b1, 1'b0, i, sin_image[i]);
      host_access(1'b1, 1'b1, i, atan_image[i]);
      if ($urandom_range(3) == 0) idle(1);
    end
    for (int i = 0; i < 256; i++) begin
      host_access(1'b0, i[0], i, i[0] ? atan_image[i] : sin_image[i]);
      host_access(1'b0, ~i[0], i, i[0] ? sin_image[i] : atan_image[i]);
      if ($urandom_range(3) == 0) idle($urandom_range(2));
    end
    idle(4);

    // VECTORS
    file = $fopen({directory, "/vectors.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open vectors");
    void'($fscanf(file, "%d", total));
    for (int n = 0; n < total; n++) begin
      int slot;
      void'($fscanf(file, "%h %h %h %h", op, a, result, flags));
      while ($urandom_range(9) == 0) idle(1);
      @(negedge clk);
      #1;
      host_req = 1'b0;
      in_valid = 1'b1;
      in_op = 2'(op);
      in_a = a;
      in_rd = 5'($urandom);
      slot = (cycle + 7) % 16;
      expect_valid[slot] = 1'b1;
      expect_result[slot] = result;
      expect_flags[slot] = flags;
      expect_rd[slot] = in_rd;
      expect_a[slot] = a;
      expect_op[slot] = 2'(op);
    end
    idle(12);

    $display("trig: %0d results and %0d host reads checked, %0d errors", checked, host_checked, errors);
    if (errors != 0 || checked != total) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
