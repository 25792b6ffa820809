// Unit testbench of wg_cpu with behavioural memories, the bank arbiter and a bench peripheral.
`timescale 1ns / 1ps

module wg_cpu_tb;

  localparam int NUM_BANKS = 4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CPU
  logic        imem_clk_en;
  logic        imem0_men;
  logic        imem1_men;
  logic        imem_wen;
  logic [8:0]  imem_addr;
  logic [31:0] imem_din;
  logic [31:0] imem0_q;
  logic [31:0] imem1_q;
  logic        dmem_req;
  logic        dmem_we;
  logic [3:0]  dmem_be;
  logic [31:0] dmem_addr;
  logic [31:0] dmem_wdata;
  logic [31:0] dmem_rdata;
  logic        dmem_next;
  logic        periph_req;
  logic        periph_we;
  logic [3:0]  periph_be;
  logic [11:0] periph_addr;
  logic [31:0] periph_wdata;
  logic [31:0] periph_rdata;
  logic        irq = 1'b0;
  logic        arb_hold;
  logic        extra_hold = 1'b0;
  logic        halt = 1'b1;
  logic        halted;
  logic        sleeping;
  logic [31:0] pc;
  logic        host_imem_req = 1'b0;
  logic        host_imem_we = 1'b0;
  logic [9:0]  host_imem_addr = '0;
  logic [31:0] host_imem_wdata = '0;
  logic        host_imem_rvalid;
  logic [31:0] host_imem_rdata;
  logic        host_tab_rvalid;
  logic [47:0] host_tab_rdata;
  logic        sin_clk_en;
  logic        sin_men;
  logic        sin_wen;
  logic [7:0]  sin_addr;
  logic [47:0] sin_din;
  logic        atan_clk_en;
  logic        atan_men;
  logic        atan_wen;
  logic [7:0]  atan_addr;
  logic [47:0] atan_din;

  wg_cpu #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .imem_clk_en       (imem_clk_en),
    .imem0_men         (imem0_men),
    .imem1_men         (imem1_men),
    .imem_wen          (imem_wen),
    .imem_addr         (imem_addr),
    .imem_din          (imem_din),
    .imem0_q           (imem0_q),
    .imem1_q           (imem1_q),
    .dmem_req          (dmem_req),
    .dmem_we           (dmem_we),
    .dmem_be           (dmem_be),
    .dmem_addr         (dmem_addr),
    .dmem_wdata        (dmem_wdata),
    .dmem_rdata        (dmem_rdata),
    .dmem_next         (dmem_next),
    .periph_req        (periph_req),
    .periph_we         (periph_we),
    .periph_be         (periph_be),
    .periph_addr       (periph_addr),
    .periph_wdata      (periph_wdata),
    .periph_rdata      (periph_rdata),
    .irq               (irq),
    .hold_req          (arb_hold | extra_hold),
    .halt              (halt),
    .halted            (halted),
    .sleeping          (sleeping),
    .pc                (pc),
    .host_imem_req     (host_imem_req),
    .host_imem_we      (host_imem_we),
    .host_imem_addr    (host_imem_addr),
    .host_imem_wdata   (host_imem_wdata),
    .host_imem_rvalid  (host_imem_rvalid),
    .host_imem_rdata   (host_imem_rdata),
    .host_tab_req      (1'b0),
    .host_tab_we       (1'b0),
    .host_tab_sel_atan (1'b0),
    .host_tab_index    (8'd0),
    .host_tab_wdata    (48'd0),
    .host_tab_rvalid   (host_tab_rvalid),
    .host_tab_rdata    (host_tab_rdata),
    .sin_clk_en        (sin_clk_en),
    .sin_men           (sin_men),
    .sin_wen           (sin_wen),
    .sin_addr          (sin_addr),
    .sin_din           (sin_din),
    .sin_q             (48'd0),
    .atan_clk_en       (atan_clk_en),
    .atan_men          (atan_men),
    .atan_wen          (atan_wen),
    .atan_addr         (atan_addr),
    .atan_din          (atan_din),
    .atan_q            (48'd0)
  );

  // PROGRAM MEMORY
  // Like the wrappers: the macro output changes at the access edge and the
  // capture register takes it one edge later. A macro that is not read shows
  // a junk word, so that nothing relies on the output holding.
  logic [31:0] imem [1024];
  logic [31:0] imem0_dout;
  logic [31:0] imem1_dout;
  int          imem_accesses = 0;

  always @(posedge clk) begin
    if (imem_clk_en) begin
      imem0_q <= imem0_dout;
      imem1_q <= imem1_dout;
      imem0_dout <= 32'hBAD0_0000 | cycle;
      imem1_dout <= 32'hBAD1_0000 | cycle;
      if (imem0_men) begin
        if (imem_wen) imem[{1'b0, imem_addr}] <= imem_din;
        else imem0_dout <= imem[{1'b0, imem_addr}];
      end
      if (imem1_men) begin
        if (imem_wen) imem[{1'b1, imem_addr}] <= imem_din;
        else imem1_dout <= imem[{1'b1, imem_addr}];
      end
    end
    if ((imem0_men | imem1_men) & !imem_clk_en & rst_n) begin
      $display("ERROR cycle %0d: program memory access with its clock off", cycle);
      errors++;
    end
    if (imem0_men | imem1_men) imem_accesses++;
  end

  // DATA MEMORY
  logic [NUM_BANKS-1:0]    bank_clk_en;
  logic [NUM_BANKS-1:0]    bank_men;
  logic [NUM_BANKS-1:0]    bank_wen;
  logic [NUM_BANKS*4-1:0]  bank_be;
  logic [NUM_BANKS*8-1:0]  bank_addr;
  logic [NUM_BANKS*32-1:0] bank_din;
  logic [NUM_BANKS*32-1:0] bank_q;
  logic [31:0]             bank_mem [NUM_BANKS][256];
  logic [31:0]             bank_dout [NUM_BANKS];
  logic                    host_req = 1'b0;
  logic                    host_we = 1'b0;
  logic [10:0]             host_index = '0;
  logic [31:0]             host_wdata = '0;
  logic                    host_ack;
  logic                    host_rvalid;
  logic [31:0]             host_rdata;
  logic                    adc_ack;

  wg_bank_arb #(
    .NUM_BANKS (NUM_BANKS)
  ) u_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .lsu_req     (dmem_req),
    .lsu_we      (dmem_we),
    .lsu_be      (dmem_be),
    .lsu_addr    (dmem_addr),
    .lsu_wdata   (dmem_wdata),
    .lsu_rdata   (dmem_rdata),
    .lsu_next    (dmem_next),
    .adc_req     (1'b0),
    .adc_index   (11'd0),
    .adc_wdata   (32'd0),
    .adc_ack     (adc_ack),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_index  (host_index),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rvalid (host_rvalid),
    .host_rdata  (host_rdata),
    .bist_active (1'b0),
    .hold_req    (arb_hold),
    .bank_clk_en (bank_clk_en),
    .bank_men    (bank_men),
    .bank_wen    (bank_wen),
    .bank_be     (bank_be),
    .bank_addr   (bank_addr),
    .bank_din    (bank_din),
    .bank_q      (bank_q)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    always @(posedge clk) begin
      if (bank_clk_en[b]) begin
        bank_q[b*32 +: 32] <= bank_dout[b];
        bank_dout[b] <= 32'hDA7A_0000 | cycle;
        if (bank_men[b]) begin
          if (bank_wen[b]) begin
            for (int i = 0; i < 4; i++) begin
              if (bank_be[b*4 + i]) bank_mem[b][bank_addr[b*8 +: 8]][i*8 +: 8] <= bank_din[b*32 + i*8 +: 8];
            end
          end else begin
            bank_dout[b] <= bank_mem[b][bank_addr[b*8 +: 8]];
          end
        end
      end
      if (bank_men[b] & !bank_clk_en[b] & rst_n) begin
        $display("ERROR cycle %0d: bank %0d access with its clock off", cycle, b);
        errors++;
      end
    end
  end

  // BENCH PERIPHERAL
  // 0xF00 end of test, 0xF04 irq level, 0xF08 irq after n cycles,
  // 0xF0C cycle count, 0xF10 flag set by the bench, other words scratch.
  logic [31:0] periph_mem [1024];
  logic [31:0] periph_s2;
  logic [31:0] periph_s3;
  logic        done = 1'b0;
  logic [31:0] done_code;
  int          irq_timer = -1;
  logic [31:0] flag = 32'd0;

  assign periph_rdata = periph_s3;

  always @(posedge clk) begin
    periph_s3 <= periph_s2;
    if (irq_timer > 0) irq_timer <= irq_timer - 1;
    if (irq_timer == 0) begin
      irq <= 1'b1;
      irq_timer <= -1;
    end
    if (periph_req) begin
      if (periph_we) begin
        case (periph_addr)
          12'hF00: begin done <= 1'b1; done_code <= periph_wdata; end
          12'hF04: irq <= periph_wdata[0];
          12'hF08: irq_timer <= periph_wdata;
          default: begin
            for (int i = 0; i < 4; i++) begin
              if (periph_be[i]) periph_mem[periph_addr[11:2]][i*8 +: 8] <= periph_wdata[i*8 +: 8];
            end
          end
        endcase
      end else begin
        case (periph_addr)
          12'hF0C: periph_s2 <= cycle;
          12'hF10: periph_s2 <= flag;
          default: periph_s2 <= periph_mem[periph_addr[11:2]];
        endcase
      end
    end else begin
      periph_s2 <= 32'hFEED_0000 | cycle;
    end
  end

  // RANDOM HOLDS AND HOST TRAFFIC
  int hold_percent = 0;
  int hammer = 0;
  int host_count = 0;
  int host_errors_seen = 0;
  logic [31:0] host_expect;

  always @(posedge clk) begin
    if (rst_n && hold_percent > 0) extra_hold <= ($urandom % 100) < hold_percent;
    else extra_hold <= 1'b0;
  end

  // The host alternately writes and reads word 0x3F1 (bank 1), which the
  // programs leave alone. Every read must return the last word written.
  logic [31:0] host_expect_d1;
  logic [31:0] host_expect_d2;

  always @(posedge clk) begin
    if (rst_n && hammer != 0 && !halt) begin
      host_req   <= 1'b1;
      host_index <= 11'h3F1;
      if (host_req & host_ack) begin
        host_count <= host_count + 1;
        host_we    <= !host_we;
        if (host_we) host_expect <= host_wdata;
        host_wdata <= 32'hC0DE_0000 + host_count;
      end
    end else begin
      host_req <= 1'b0;
    end
    host_expect_d1 <= host_expect;
    host_expect_d2 <= host_expect_d1;
    if (host_rvalid && host_rdata !== host_expect_d2) begin
      $display("ERROR cycle %0d: host read %08x, expected %08x", cycle, host_rdata, host_expect_d2);
      errors++;
    end
  end

  // STATISTICS
  int errors = 0;
  int sleep_cycles = 0;
  int hold_cycles = 0;
  int halted_cycles = 0;

  always @(posedge clk) begin
    if (sleeping) sleep_cycles++;
    if (arb_hold | extra_hold) hold_cycles++;
    if (halted) halted_cycles++;
  end

  // HOST HALT AND PATCH
  task automatic host_write_imem(input logic [9:0] word, input logic [31:0] data);
    @(negedge clk);
    host_imem_req   = 1'b1;
    host_imem_we    = 1'b1;
    host_imem_addr  = word;
    host_imem_wdata = data;
    @(negedge clk);
    host_imem_req = 1'b0;
    host_imem_we  = 1'b0;
  endtask

  task automatic host_read_imem(input logic [9:0] word, output logic [31:0] data);
    int wait_cycles;
    @(negedge clk);
    host_imem_req  = 1'b1;
    host_imem_we   = 1'b0;
    host_imem_addr = word;
    @(negedge clk);
    host_imem_req = 1'b0;
    if (host_imem_rvalid) begin
      $display("ERROR: host read data one cycle after the request");
      errors++;
    end
    @(negedge clk);
    if (!host_imem_rvalid) begin
      $display("ERROR: no host read data two cycles after the request");
      errors++;
    end
    data = host_imem_rdata;
  endtask

  // RESULT CHECK
  function automatic logic [31:0] register_value(int index);
    return (index == 0) ? 32'd0 : dut.u_regfile.regs[index];
  endfunction

  function automatic logic [31:0] dmem_word(logic [31:0] address);
    logic [31:0] word;
    word = (address - 32'h1000_0000) >> 2;
    return bank_mem[word % NUM_BANKS][word / NUM_BANKS];
  endfunction

  task automatic check_results(input string expect_file);
    int    fd;
    int    count;
    string kind;
    logic [31:0] key;
    logic [31:0] want;
    logic [31:0] got;
    fd = $fopen(expect_file, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", expect_file);
      errors++;
      return;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s %h %h\n", kind, key, want);
      if (count != 3) break;
      case (kind)
        "r":      got = register_value(key);
        "m":      got = dmem_word(key);
        "p":      got = periph_mem[key[11:2]];
        "sleep":  got = (sleep_cycles >= key) ? want : ~want;
        "awake":  got = (sleep_cycles <= key) ? want : ~want;
        "code":   got = done_code;
        default:  got = ~want;
      endcase
      if (got !== want) begin
        $display("ERROR: %s %08x = %08x, expected %08x", kind, key, got, want);
        errors++;
      end
    end
    $fclose(fd);
  endtask

  // SEQUENCE
  string program_file;
  string expect_file;
  int    max_cycles = 20000;
  int    halt_at = 0;
  int    patch_word = 0;
  logic [31:0] patch_data;
  logic [31:0] readback;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      imem[i] = 32'h0000_0013;
      periph_mem[i] = 32'd0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < 256; i++) bank_mem[b][i] = 32'd0;
    end
    if (!$value$plusargs("program=%s", program_file)) $fatal(1, "no +program");
    if (!$value$plusargs("expect=%s", expect_file)) $fatal(1, "no +expect");
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("hold_percent=%d", hold_percent));
    void'($value$plusargs("hammer=%d", hammer));
    void'($value$plusargs("halt_at=%d", halt_at));
    void'($value$plusargs("patch_word=%d", patch_word));
    void'($value$plusargs("patch_data=%h", patch_data));
    $readmemh(program_file, imem);

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    if (!halted) begin
      $display("ERROR: not halted after reset");
      errors++;
    end
    if (pc !== 32'd0) begin
      $display("ERROR: pc %08x after reset", pc);
      errors++;
    end
    @(negedge clk);
    halt = 1'b0;

    fork
      begin
        wait (done);
      end
      begin
        while (cycle < max_cycles) @(posedge clk);
        $display("ERROR: timeout at pc %08x", pc);
        errors++;
      end
      begin
        if (halt_at > 0) begin
          while (cycle < halt_at) @(posedge clk);
          @(negedge clk);
          halt = 1'b1;
          while (!halted) @(posedge clk);
          $display("halted at cycle %0d, pc %08x", cycle, pc);
          repeat (3) @(posedge clk);
          host_write_imem(10'(patch_word), patch_data);
          host_read_imem(10'(patch_word), readback);
          if (readback !== patch_data) begin
            $display("ERROR: program word %0d reads %08x after the patch", patch_word, readback);
            errors++;
          end
          flag = 32'd1;
          @(negedge clk);
          halt = 1'b0;
        end
        wait (0);
      end
    join_any
    disable fork;

    repeat (40) @(posedge clk);
    check_results(expect_file);
    $display("cycles %0d instret %0d sleep %0d hold %0d host %0d fetches %0d",
             cycle, dut.u_csr.minstret[31:0], sleep_cycles, hold_cycles, host_count, imem_accesses);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
