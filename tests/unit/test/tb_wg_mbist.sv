// Testbench for wg_mbist on the kit's macro models behind the SRAM wrappers.
`timescale 1ns/1ps
module tb_wg_mbist #(
  parameter int NUM_BANKS = 4
);

  localparam int NUM_MACROS = NUM_BANKS + 4;
  localparam int MAX_CYCLES = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic active;
  logic [15:0] status;

  logic [NUM_MACROS-1:0]       bist_en;
  logic [NUM_MACROS-1:0]       bist_men;
  logic [NUM_MACROS-1:0]       bist_wen;
  logic [NUM_MACROS*9-1:0]     bist_addr;
  logic [NUM_MACROS*48-1:0]    bist_din;
  logic [NUM_MACROS*48-1:0]    bist_q;

  // Functional side, idle unless a run disturbs it on purpose
  logic func_clk_en = 1'b0;
  logic func_men = 1'b0;

  int errors = 0;

  always #4.3475 clk = ~clk;

  wg_mbist #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .active    (active),
    .status    (status),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_q    (bist_q)
  );

  // MACROS
  wg_sram_512x32 u_imem0 (
    .clk (clk), .rst_n (rst_n), .clk_en (func_clk_en), .test_enable (1'b0),
    .men (func_men), .wen (1'b0), .addr (9'd0), .din (32'd0), .q (bist_q[0*48 +: 32]),
    .bist_en (bist_en[0]), .bist_men (bist_men[0]), .bist_wen (bist_wen[0]),
    .bist_addr (bist_addr[0*9 +: 9]), .bist_din (bist_din[0*48 +: 32]));
  wg_sram_512x32 u_imem1 (
    .clk (clk), .rst_n (rst_n), .clk_en (1'b0), .test_enable (1'b0),
    .men (1'b0), .wen (1'b0), .addr (9'd0), .din (32'd0), .q (bist_q[1*48 +: 32]),
    .bist_en (bist_en[1]), .bist_men (bist_men[1]), .bist_wen (bist_wen[1]),
    .bist_addr (bist_addr[1*9 +: 9]), .bist_din (bist_din[1*48 +: 32]));
  wg_sram_256x48 u_sintab (
    .clk (clk), .rst_n (rst_n), .clk_en (1'b0), .test_enable (1'b0),
    .men (1'b0), .wen (1'b0), .addr (8'd0), .din (48'd0), .q (bist_q[2*48 +: 48]),
    .bist_en (bist_en[2]), .bist_men (bist_men[2]), .bist_wen (bist_wen[2]),
    .bist_addr (bist_addr[2*9 +: 8]), .bist_din (bist_din[2*48 +: 48]));
  wg_sram_256x48 u_atantab (
    .clk (clk), .rst_n (rst_n), .clk_en (1'b0), .test_enable (1'b0),
    .men (1'b0), .wen (1'b0), .addr (8'd0), .din (48'd0), .q (bist_q[3*48 +: 48]),
    .bist_en (bist_en[3]), .bist_men (bist_men[3]), .bist_wen (bist_wen[3]),
    .bist_addr (bist_addr[3*9 +: 8]), .bist_din (bist_din[3*48 +: 48]));

  assign bist_q[0*48 + 32 +: 16] = '0;
  assign bist_q[1*48 + 32 +: 16] = '0;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_dmem
    wg_sram_256x32 u_dmem (
      .clk (clk), .rst_n (rst_n), .clk_en (1'b0), .test_enable (1'b0),
      .men (1'b0), .wen (1'b0), .addr (8'd0), .din (32'd0), .be (4'hF), .q (bist_q[(4+b)*48 +: 32]),
      .bist_en (bist_en[4+b]), .bist_men (bist_men[4+b]), .bist_wen (bist_wen[4+b]),
      .bist_addr (bist_addr[(4+b)*9 +: 8]), .bist_din (bist_din[(4+b)*48 +: 32]));
    assign bist_q[(4+b)*48 + 32 +: 16] = '0;
  end

  // QUIET-CYCLE ASSERTION
  // Sampled at each edge: what the macros saw in the cycle that edge ends. A
  // change of bist_en between two samples needs both cycles free of accesses.
  logic [NUM_MACROS-1:0] access;
  logic [NUM_MACROS-1:0] access_prev = '0;
  logic [NUM_MACROS-1:0] bist_en_prev = '0;
  int quiet_violations = 0;
  int bist_en_changes = 0;

  always_comb begin
    access    = bist_men;
    access[0] = bist_men[0] | func_men;
  end

  always @(posedge clk) begin
    for (int m = 0; m < NUM_MACROS; m++) begin
      if (bist_en[m] != bist_en_prev[m]) begin
        if (m == 0) bist_en_changes++;
        assert (!access[m] && !access_prev[m])
        else begin
          quiet_violations++;
          $display("ERROR %0t: macro %0d accessed next to a change of bist_en", $time, m);
        end
      end
    end
    bist_en_prev <= bist_en;
    access_prev  <= access;
  end

  // BIST_EN IS ONE SIGNAL FOR ALL
  always @(posedge clk) begin
    if (bist_en != '0 && bist_en != '1) begin
      errors++;
      $display("ERROR %0t: bist_en differs between macros", $time);
    end
  end

  // DONE AHEAD OF BUSY
  // The TAP captures the status in TCK without a synchronizer, so a poll of
  // busy must never find done and busy low together. done rises at least one
  // clk cycle before busy falls, and reads 0 while the run still uses the
  // macros.
  bit run_seen_bist = 1'b0;
  int done_lead = 0;                        // samples with done and busy both high
  int runs_ended = 0;
  logic busy_last = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (status[1] && !busy_last) begin
        run_seen_bist = 1'b0;
        done_lead = 0;
      end
      if (status[1]) begin
        if (bist_en[0]) run_seen_bist = 1'b1;
        if (status[0]) begin
          if (!run_seen_bist || bist_en[0])
            check(1'b0, "done high while the run still uses the macros");
          done_lead++;
        end else if (done_lead > 0)
          check(1'b0, "done fell again before busy");
      end
      if (!status[1] && busy_last) begin
        runs_ended++;
        check(done_lead >= 1 && status[0],
              $sformatf("done rose %0d clk cycles before busy fell, at least 1 wanted (status %04h)", done_lead, status));
      end
    end
    busy_last = status[1];
  end

  // FAIL BITS FINAL BEFORE DONE
  // A capture that reads done must also read the run's final fail bits, so
  // no fail bit may change at the clk edge where done rises, nor while done
  // stays high.
  logic [NUM_MACROS-1:0] fail_last = '0;
  logic done_last = 1'b0;
  int done_rises = 0;

  always @(negedge clk) begin
    if (rst_n && status[0]) begin
      if (!done_last) done_rises++;
      if (status[2 +: NUM_MACROS] != fail_last)
        check(1'b0, $sformatf("fail bits %b with done high, %b one clk edge before (done %b then)",
                              status[2 +: NUM_MACROS], fail_last, done_last));
    end
    done_last = status[0];
    fail_last = status[2 +: NUM_MACROS];
  end

  // ONE RUN
  task automatic run(input string name, input logic [15:0] expected, output int cycles);
    int active_cycles;
    int bist_en_cycles;
    bit left_active;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(active && status[1] && !status[0], {name, ": busy after start"});
    cycles = 1;
    active_cycles = 0;
    bist_en_cycles = 0;
    while (active && cycles < MAX_CYCLES) begin
      @(negedge clk);
      cycles++;
      if (bist_en[0]) bist_en_cycles++;
      if (!active) begin
        check(!bist_en[0], {name, ": bist_en still high when active falls"});
      end
    end
    check(cycles < MAX_CYCLES, {name, ": did not finish"});
    check(status == expected, $sformatf("%s: status %04h, expected %04h", name, status, expected));
    $display("%s: %0d cycles busy, bist_en high %0d cycles, status %04h", name, cycles, bist_en_cycles, status);
  endtask

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  int cycles;
  logic [15:0] done_status;

  initial begin
    done_status = 16'h0001;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(status == 16'h0000 && !active && bist_en == '0, "idle after reset");

    // CLEAN RUN
    run("clean", done_status, cycles);
    check(cycles > 5100 && cycles < 5300, $sformatf("clean run took %0d cycles", cycles));
    repeat (20) @(negedge clk);
    check(status == done_status, "status held after done");

    // STUCK-AT-0 IN ONE DATA BANK
    force g_dmem[1].u_dmem.q[5] = 1'b0;
    run("dmem1 q[5] stuck at 0", done_status | 16'h0001 << (2 + 4 + 1), cycles);
    release g_dmem[1].u_dmem.q[5];

    // STUCK-AT-1 IN A TABLE, TOP BIT
    force u_atantab.q[47] = 1'b1;
    run("atantab q[47] stuck at 1", done_status | 16'h0001 << (2 + 3), cycles);
    release u_atantab.q[47];

    // STUCK CELL IN THE UPPER HALF OF A PROGRAM MACRO
    // Forced only while the read of word 300 is captured, so only imem1 can fail.
    fork
      run("imem1 word 300 bit 17", done_status | 16'h0001 << (2 + 1), cycles);
      begin
        forever begin
          @(posedge clk);
          if (bist_men[1] && !bist_wen[1] && bist_addr[1*9 +: 9] == 9'd300 && dut.element == 3'd2) begin
            @(posedge clk);
            #1;
            force u_imem1.q[17] = 1'b0;
            @(posedge clk);
            #1;
            release u_imem1.q[17];
            break;
          end
        end
      end
    join

    // FAULT IN THE LAST READ
    // A 1 is forced into the capture registers of imem0 and the last data
    // bank while they hold the run's last read, down r0 at address 0, so
    // that the last compare of the run sets both fail bits.
    fork
      run("last read, imem0 and last dmem", done_status | 16'h0001 << 2 | 16'h0001 << (2 + 4 + NUM_BANKS - 1), cycles);
      begin
        @(negedge clk iff (bist_men[0] && !bist_wen[0] && bist_addr[0 +: 9] == 9'd0 && dut.element == 3'd5));
        @(posedge clk);
        @(posedge clk);
        #1;
        force u_imem0.q[0] = 1'b1;
        force g_dmem[NUM_BANKS-1].u_dmem.q[31] = 1'b1;
        @(posedge clk);
        #1;
        release u_imem0.q[0];
        release g_dmem[NUM_BANKS-1].u_dmem.q[31];
      end
    join

    // CLEAN AGAIN, FAIL BITS CLEARED BY START
    run("clean again", done_status, cycles);

    // FUNCTIONAL ACCESS ACROSS THE ENTRY, MUST TRIP THE ASSERTION
    if ($test$plusargs("disturb")) begin
      func_clk_en = 1'b1;
      func_men    = 1'b1;
      run("disturbed", done_status, cycles);
      func_clk_en = 1'b0;
      func_men    = 1'b0;
    end

    @(negedge clk);
    check(bist_en_changes == ($test$plusargs("disturb") ? 14 : 12), $sformatf("%0d bist_en changes", bist_en_changes));
    check(runs_ended == ($test$plusargs("disturb") ? 7 : 6), $sformatf("%0d runs ended", runs_ended));
    check(done_rises == runs_ended, $sformatf("done rose in %0d of %0d runs", done_rises, runs_ended));
    errors += quiet_violations;
    $display("tb_wg_mbist NUM_BANKS=%0d: %0d quiet-cycle violations, %0d errors", NUM_BANKS, quiet_violations, errors);
    if (errors == 0) $display("PASS tb_wg_mbist");
    else $display("FAIL tb_wg_mbist");
    $finish;
  end

endmodule
