// Testbench for wg_bank_arb on real data-bank wrappers.
`timescale 1ns/1ps
module tb_wg_bank_arb #(
  parameter int NUM_BANKS = 4
);

  localparam int WORDS     = NUM_BANKS * 256;
  localparam int BANK_BITS = $clog2(NUM_BANKS);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // DUT PORTS
  logic        lsu_req = 1'b0;
  logic        lsu_we = 1'b0;
  logic [3:0]  lsu_be = 4'h0;
  logic [31:0] lsu_addr = 32'h0;
  logic [31:0] lsu_wdata = 32'h0;
  logic [31:0] lsu_rdata;
  logic        lsu_next = 1'b0;
  logic        adc_req = 1'b0;
  logic [10:0] adc_index = 11'h0;
  logic [31:0] adc_wdata = 32'h0;
  logic        adc_ack;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [10:0] host_index = 11'h0;
  logic [31:0] host_wdata = 32'h0;
  logic        host_ack;
  logic        host_rvalid;
  logic [31:0] host_rdata;
  logic        bist_active = 1'b0;
  logic        hold_req;

  logic [NUM_BANKS-1:0]    bank_clk_en;
  logic [NUM_BANKS-1:0]    bank_men;
  logic [NUM_BANKS-1:0]    bank_wen;
  logic [NUM_BANKS*4-1:0]  bank_be;
  logic [NUM_BANKS*8-1:0]  bank_addr;
  logic [NUM_BANKS*32-1:0] bank_din;
  logic [NUM_BANKS*32-1:0] bank_q;

  wg_bank_arb #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lsu_req     (lsu_req),
    .lsu_we      (lsu_we),
    .lsu_be      (lsu_be),
    .lsu_addr    (lsu_addr),
    .lsu_wdata   (lsu_wdata),
    .lsu_rdata   (lsu_rdata),
    .lsu_next    (lsu_next),
    .adc_req     (adc_req),
    .adc_index   (adc_index),
    .adc_wdata   (adc_wdata),
    .adc_ack     (adc_ack),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_index  (host_index),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rvalid (host_rvalid),
    .host_rdata  (host_rdata),
    .bist_active (bist_active),
    .periph_hold (1'b0),
    .hold_req    (hold_req),
    .bank_clk_en (bank_clk_en),
    .bank_men    (bank_men),
    .bank_wen    (bank_wen),
    .bank_be     (bank_be),
    .bank_addr   (bank_addr),
    .bank_din    (bank_din),
    .bank_q      (bank_q)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    wg_sram_256x32 u_dmem (
      .clk (clk), .rst_n (rst_n), .clk_en (bank_clk_en[b]), .test_enable (1'b0),
      .men (bank_men[b]), .wen (bank_wen[b]), .addr (bank_addr[b*8 +: 8]), .din (bank_din[b*32 +: 32]),
      .be (bank_be[b*4 +: 4]), .q (bank_q[b*32 +: 32]),
      .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_addr (8'd0), .bist_din (32'd0));
  end

  // REFERENCE STATE
  logic [31:0] memory [WORDS];
  bit          known [WORDS];

  typedef struct {
    bit          valid;
    bit          we;
    logic [3:0]  be;
    int          index;
    logic [31:0] wdata;
  } lsu_op_t;

  lsu_op_t d_op;                                    // load/store in D
  lsu_op_t e_op;                                    // load/store in E

  int  errors = 0;
  int  cycle = 0;
  bit  ignore_hold = 1'b0;

  // traffic knobs
  int  lsu_percent = 50;
  int  adc_percent = 20;
  int  host_percent = 20;
  int  hammer_bank = -1;                            // >= 0: every request goes to this bank

  // pipeline of expected read data
  bit          load_check [2];
  logic [31:0] load_expect [2];
  bit          load_known [2];
  bit          host_check [2];
  logic [31:0] host_expect [2];
  bit          host_known [2];

  // requests for the next cycle, applied after the falling edge
  bit          adc_want = 1'b0;
  logic [10:0] adc_want_index = '0;
  logic [31:0] adc_want_data = '0;
  bit          host_want = 1'b0;
  bit          host_want_we = 1'b0;
  logic [10:0] host_want_index = '0;
  logic [31:0] host_want_data = '0;
  bit          bist_want = 1'b0;

  // starvation model
  int  adc_refusals = 0;
  int  host_refusals = 0;
  bit  hold_expect = 1'b0;
  int  adc_age = 0;
  int  host_age = 0;
  int  adc_worst = 0;
  int  host_worst = 0;
  int  holds_seen = 0;
  int  adc_acks = 0;
  int  host_acks = 0;
  int  lsu_accesses = 0;

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int bank_of(int index);
    return index % NUM_BANKS;
  endfunction

  function automatic int random_index();
    int index = $urandom_range(WORDS - 1);
    if (hammer_bank >= 0) index = index - bank_of(index) + hammer_bank;
    return index;
  endfunction

  function automatic lsu_op_t random_op();
    lsu_op_t op;
    op.valid = ($urandom_range(99) < lsu_percent);
    op.we    = $urandom_range(1);
    op.be    = 4'($urandom_range(1, 15));
    op.index = random_index();
    op.wdata = $urandom;
    return op;
  endfunction

  // ONE CYCLE
  // Inputs are applied after the falling edge; outputs are checked 1 ns later,
  // and the reference state then moves on for the next cycle.
  task automatic one_cycle;
    int lsu_bank;
    bit lsu_on_adc_bank;
    bit lsu_on_host_bank;
    bit adc_on_host_bank;
    logic [31:0] merged;
    logic [31:0] mask;

    @(negedge clk);
    cycle++;
    lsu_next  = d_op.valid;
    lsu_req   = e_op.valid && (ignore_hold || !hold_req);
    lsu_we    = e_op.we;
    lsu_be    = e_op.be;
    lsu_addr  = 32'h1000_0000 + 32'(e_op.index) * 4;
    lsu_wdata = e_op.wdata;
    adc_req    = adc_want;
    adc_index  = adc_want_index;
    adc_wdata  = adc_want_data;
    host_req   = host_want;
    host_we    = host_want_we;
    host_index = host_want_index;
    host_wdata = host_want_data;
    bist_active = bist_want;
    #1;

    // hold timing
    check(hold_req == hold_expect, $sformatf("hold_req %0b, expected %0b", hold_req, hold_expect));
    if (hold_req) holds_seen++;

    // read data of earlier cycles
    if (load_check[1] && load_known[1]) begin
      check(lsu_rdata == load_expect[1], $sformatf("lsu_rdata %08h, expected %08h", lsu_rdata, load_expect[1]));
    end
    check(host_rvalid == host_check[1], $sformatf("host_rvalid %0b, expected %0b", host_rvalid, host_check[1]));
    if (host_check[1] && host_known[1]) begin
      check(host_rdata == host_expect[1], $sformatf("host_rdata %08h, expected %08h", host_rdata, host_expect[1]));
    end

    // grants
    lsu_bank         = bank_of(e_op.index);
    lsu_on_adc_bank  = lsu_req && lsu_bank == bank_of(int'(adc_index));
    lsu_on_host_bank = lsu_req && lsu_bank == bank_of(int'(host_index));
    adc_on_host_bank = adc_req && bank_of(int'(adc_index)) == bank_of(int'(host_index));
    check(!(adc_ack && !adc_req) && !(host_ack && !host_req), "ack without request");
    if (bist_active) check(!adc_ack && !host_ack, "ack during BIST");
    if (lsu_on_adc_bank) check(!adc_ack, "ADC taken on the load/store bank");
    if (lsu_on_host_bank) check(!host_ack, "host taken on the load/store bank");
    if (adc_ack && adc_on_host_bank) check(!host_ack, "host taken on the ADC bank");
    if (adc_req && adc_age > 0 && !bist_active && !lsu_on_adc_bank) check(adc_ack, "ADC refused on a free bank");
    if (host_req && host_age > 0 && !bist_active && !lsu_on_host_bank && !(adc_ack && adc_on_host_bank)) begin
      check(host_ack, "host refused on a free bank");
    end

    // bank pins against the grants
    for (int b = 0; b < NUM_BANKS; b++) begin
      bit lsu_here  = lsu_req && lsu_bank == b;
      bit adc_here  = adc_ack && bank_of(int'(adc_index)) == b;
      bit host_here = host_ack && bank_of(int'(host_index)) == b;
      check(bank_men[b] == (lsu_here || adc_here || host_here), $sformatf("bank %0d men %0b", b, bank_men[b]));
      if (bank_men[b]) check(bank_clk_en[b], $sformatf("bank %0d accessed with its clock off", b));
      if (lsu_here) begin
        check(bank_addr[b*8 +: 8] == 8'(e_op.index / NUM_BANKS) && bank_wen[b] == e_op.we
              && (!e_op.we || (bank_din[b*32 +: 32] == e_op.wdata && bank_be[b*4 +: 4] == e_op.be)),
              $sformatf("bank %0d load/store pins", b));
      end
    end

    // reference memory
    load_check[1]  = load_check[0];
    load_expect[1] = load_expect[0];
    load_known[1]  = load_known[0];
    host_check[1]  = host_check[0];
    host_expect[1] = host_expect[0];
    host_known[1]  = host_known[0];
    load_check[0] = lsu_req && !e_op.we;
    load_expect[0] = memory[e_op.index];
    load_known[0] = known[e_op.index];
    host_check[0] = host_ack && !host_we;
    host_expect[0] = memory[host_index];
    host_known[0] = known[host_index];
    if (lsu_req) begin
      lsu_accesses++;
      if (e_op.we) begin
        mask = {{8{e_op.be[3]}}, {8{e_op.be[2]}}, {8{e_op.be[1]}}, {8{e_op.be[0]}}};
        merged = (memory[e_op.index] & ~mask) | (e_op.wdata & mask);
        memory[e_op.index] = merged;
        if (e_op.be == 4'hF) known[e_op.index] = 1'b1;
      end
    end
    if (adc_ack) begin
      memory[adc_index] = adc_wdata;
      known[adc_index] = 1'b1;
    end
    if (host_ack && host_we) begin
      memory[host_index] = host_wdata;
      known[host_index] = 1'b1;
    end

    // starvation model
    if (adc_req && !adc_ack && !bist_active) adc_refusals++;
    else adc_refusals = 0;
    if (host_req && !host_ack && !bist_active) host_refusals++;
    else host_refusals = 0;
    hold_expect = (adc_refusals == 8) || (host_refusals == 8);
    if (hold_expect) begin
      adc_refusals = 0;
      host_refusals = 0;
    end

    // requesters move on
    if (adc_ack) begin
      adc_acks++;
      if (adc_age > adc_worst && !bist_active) adc_worst = adc_age;
    end
    if (host_ack) begin
      host_acks++;
      if (host_age > host_worst) host_worst = host_age;
    end
    if (!bist_active) check(adc_age < 9 || !adc_req, $sformatf("ADC waiting for %0d cycles", adc_age + 1));
    if (adc_req && !adc_ack && !bist_active) adc_age++;
    else adc_age = 0;
    if (host_req && !host_ack && !bist_active) host_age++;
    else host_age = 0;

    if (adc_ack || !adc_req) begin
      adc_want       = ($urandom_range(99) < adc_percent);
      adc_want_index = 11'(random_index());
      adc_want_data  = $urandom;
    end
    if (host_ack || !host_req) begin
      host_want       = ($urandom_range(99) < host_percent);
      host_want_we    = 1'($urandom_range(1));
      host_want_index = 11'(random_index());
      host_want_data  = $urandom;
    end

    if (ignore_hold || !hold_req) begin
      e_op = d_op;
      d_op = random_op();
    end
  endtask

  task automatic idle_requests;
    lsu_percent  = 0;
    adc_percent  = 0;
    host_percent = 0;
    while (adc_want || host_want || d_op.valid || e_op.valid) one_cycle();
    repeat (4) one_cycle();
  endtask

  int holds_before;
  int adc_acks_before;
  int wait_cycles;

  initial begin
    if ($test$plusargs("ignore_hold")) ignore_hold = 1'b1;
    for (int i = 0; i < WORDS; i++) known[i] = 1'b0;
    for (int s = 0; s < 2; s++) begin
      load_check[s] = 1'b0;
      host_check[s] = 1'b0;
    end
    d_op.valid = 1'b0;
    e_op.valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // FILL THROUGH THE HOST
    lsu_percent = 0;
    adc_percent = 0;
    host_percent = 0;
    for (int i = 0; i < WORDS; i++) begin
      host_want       = 1'b1;
      host_want_we    = 1'b1;
      host_want_index = 11'(i);
      host_want_data  = $urandom;
      do one_cycle(); while (!host_ack);
    end
    idle_requests();

    // SINGLE HOST READ
    host_want       = 1'b1;
    host_want_we    = 1'b0;
    host_want_index = 11'(WORDS - 3);
    wait_cycles = 0;
    do begin
      one_cycle();
      wait_cycles++;
    end while (!host_ack);
    check(wait_cycles == 2, $sformatf("idle host read acked after %0d cycles", wait_cycles));
    repeat (3) one_cycle();
    idle_requests();

    // RANDOM TRAFFIC
    lsu_percent  = 60;
    adc_percent  = 25;
    host_percent = 25;
    repeat (20000) one_cycle();
    $display("random: %0d load/store, %0d ADC, %0d host, %0d holds, worst wait ADC %0d host %0d",
             lsu_accesses, adc_acks, host_acks, holds_seen, adc_worst, host_worst);

    // HEAVY LOAD/STORE TRAFFIC
    lsu_percent = 95;
    repeat (20000) one_cycle();
    $display("heavy: %0d load/store, %0d ADC, %0d host, %0d holds, worst wait ADC %0d host %0d",
             lsu_accesses, adc_acks, host_acks, holds_seen, adc_worst, host_worst);
    idle_requests();

    // STARVATION ON ONE BANK
    // Load/store hammers bank 0 every cycle, so the ADC is served only in the
    // hold cycle, the ninth after its request.
    hammer_bank = 0;
    lsu_percent = 100;
    repeat (4) one_cycle();
    holds_before = holds_seen;
    adc_acks_before = adc_acks;
    adc_want       = 1'b1;
    adc_want_index = 11'(NUM_BANKS * 17);
    wait_cycles = 0;
    adc_percent = 0;
    do begin
      one_cycle();
      wait_cycles++;
    end while (!adc_ack && wait_cycles < 40);
    check(wait_cycles == 9, $sformatf("starved ADC acked after %0d cycles", wait_cycles));
    check(holds_seen == holds_before + 1, $sformatf("%0d holds for one starved request", holds_seen - holds_before));
    adc_percent  = 100;
    host_percent = 100;
    repeat (2000) one_cycle();
    $display("hammer: worst wait ADC %0d host %0d, %0d holds", adc_worst, host_worst, holds_seen);
    hammer_bank = -1;
    idle_requests();

    // REFUSAL DURING BIST
    lsu_percent  = 30;
    adc_percent  = 100;
    host_percent = 100;
    repeat (10) one_cycle();
    bist_want = 1'b1;
    lsu_percent = 0;
    holds_before = holds_seen;
    adc_acks_before = adc_acks;
    repeat (200) one_cycle();
    check(holds_seen <= holds_before + 1, "hold requested during BIST");
    check(adc_acks == adc_acks_before, "ADC acked during BIST");
    bist_want = 1'b0;
    repeat (200) one_cycle();
    check(adc_acks > adc_acks_before + 50, "ADC not served after BIST");
    idle_requests();

    $display("tb_wg_bank_arb NUM_BANKS=%0d: %0d cycles, %0d errors", NUM_BANKS, cycle, errors);
    if (errors == 0) $display("PASS tb_wg_bank_arb");
    else $display("FAIL tb_wg_bank_arb");
    $finish;
  end

endmodule
