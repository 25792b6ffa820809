// Testbench of wg_spi_target and wg_host_port with behavioural core-side models.
`timescale 1ns / 1ps

module tb_wg_host_port;

  localparam int NUM_BANKS = 4;
  localparam real CLK_HALF = 4.3475;
  localparam real SCK_HALF = 25.0;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // SPI PINS
  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic mosi = 1'b0;
  logic miso;
  logic miso_en;

  // CROSSING
  logic        req_toggle;
  logic        req_we;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] rsp_rdata;
  logic [5:0]  status;

  // CORE SIDE
  logic        halt;
  logic        halted = 1'b0;
  logic        sleeping = 1'b0;
  logic [31:0] pc = 32'h0000_0124;
  logic        bist_active = 1'b0;
  logic        fault = 1'b0;
  logic        imem_req, imem_we;
  logic [9:0]  imem_addr;
  logic [31:0] imem_wdata;
  logic        imem_rvalid = 1'b0;
  logic [31:0] imem_rdata = 32'd0;
  logic        tab_req, tab_we, tab_sel_atan;
  logic [7:0]  tab_index;
  logic [47:0] tab_wdata;
  logic        tab_rvalid = 1'b0;
  logic [47:0] tab_rdata = 48'd0;
  logic        dmem_req, dmem_we;
  logic [10:0] dmem_index;
  logic [31:0] dmem_wdata;
  logic        dmem_ack = 1'b0;
  logic        dmem_rvalid = 1'b0;
  logic [31:0] dmem_rdata = 32'd0;
  logic        periph_req, periph_we;
  logic [9:0]  periph_word;
  logic [31:0] periph_wdata;
  logic        periph_ack = 1'b0;
  logic        periph_rvalid = 1'b0;
  logic [31:0] periph_rdata = 32'd0;
  logic [31:0] mailbox_in;
  logic        mailbox_event;
  logic [31:0] mailbox_out = 32'hCAFE_0042;

  assign status = {core_rst_n, 1'b0, bist_active, fault, sleeping, halted};

  wg_spi_target u_spi (
    .sck, .cs_n, .core_rst_n, .mosi, .miso, .miso_en,
    .req_toggle, .req_we, .req_addr, .req_wdata,
    .ack_toggle, .rsp_rdata, .status
  );

  wg_host_port #(.NUM_BANKS(NUM_BANKS)) u_host (
    .clk, .rst_n(core_rst_n), .*
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // CORE MODELS
  logic [31:0] imem [1024];
  logic [47:0] table_mem [512];
  logic [31:0] dmem [NUM_BANKS * 256];
  logic [31:0] periph [1024];
  int          requests = 0;
  int          mailbox_events = 0;

  // The core reports halted a few cycles after HALT, as when it drains.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      halted <= 1'b0;
    end else if (halt && !halted) begin
      repeat (5) @(posedge clk);
      if (halt && core_rst_n) halted <= 1'b1;
    end else if (!halt && halted) begin
      halted <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (imem_req) begin
      requests++;
      check(halted, "imem_req while the core runs");
      if (imem_we) imem[imem_addr] = imem_wdata;
      else fork
        begin
          automatic logic [31:0] word = imem[imem_addr];
          @(posedge clk);
          @(negedge clk);
          imem_rvalid = 1'b1;
          imem_rdata = word;
          @(negedge clk);
          imem_rvalid = 1'b0;
        end
      join_none
    end
    if (tab_req) begin
      requests++;
      check(halted, "tab_req while the core runs");
      if (tab_we) table_mem[{tab_sel_atan, tab_index}] = tab_wdata;
      else fork
        begin
          automatic logic [47:0] entry = table_mem[{tab_sel_atan, tab_index}];
          @(posedge clk);
          @(negedge clk);
          tab_rvalid = 1'b1;
          tab_rdata = entry;
          @(negedge clk);
          tab_rvalid = 1'b0;
        end
      join_none
    end
    if (mailbox_event) mailbox_events++;
  end

  // Bank arbiter: the host waits a random number of cycles for its turn.
  initial begin
    forever begin
      @(posedge clk);
      if (dmem_req) begin
        repeat ($urandom_range(0, 10)) @(posedge clk);
        @(negedge clk);
        check(dmem_req, "dmem_req dropped before ack");
        dmem_ack = 1'b1;
        @(posedge clk);
        requests++;
        if (dmem_we) begin
          dmem[dmem_index[9:0]] = dmem_wdata;
          #0.1 dmem_ack = 1'b0;
        end else begin
          automatic logic [31:0] word = dmem[dmem_index[9:0]];
          #0.1 dmem_ack = 1'b0;
          @(posedge clk);
          @(negedge clk);
          dmem_rvalid = 1'b1;
          dmem_rdata = word;
          @(negedge clk);
          dmem_rvalid = 1'b0;
        end
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (periph_req) begin
        repeat ($urandom_range(0, 3)) @(posedge clk);
        @(negedge clk);
        periph_ack = 1'b1;
        @(posedge clk);
        requests++;
        if (periph_we) begin
          periph[periph_word] = periph_wdata;
          #0.1 periph_ack = 1'b0;
        end else begin
          automatic logic [31:0] word = periph[periph_word];
          #0.1 periph_ack = 1'b0;
          @(posedge clk);
          @(negedge clk);
          periph_rvalid = 1'b1;
          periph_rdata = word;
          @(negedge clk);
          periph_rvalid = 1'b0;
        end
      end
    end
  end

  // Request to acknowledge in clk cycles. The SPI side allows 6 SCK periods
  // (34 cycles) from the read request to the acknowledge.
  int latency = 0;
  int latency_max = 0;

  always @(posedge clk) begin
    if (req_toggle != ack_toggle && core_rst_n) begin
      latency++;
      if (latency > latency_max) latency_max = latency;
    end else begin
      latency = 0;
    end
  end

  always @(posedge clk) begin
    if (dmem_req && !core_rst_n) check(1'b0, "dmem_req in reset");
  end

  // SPI HOST

  // Mode 0: MOSI changes after the falling edge, both sides sample on the
  // rising edge. MISO is sampled just before the edge that launches the next
  // bit, as the host does.
  logic [7:0]  status_byte;
  real         cs_hold = 25.0;
  int          stop_bits = 0;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address,
                           input int words, input logic [31:0] data_out [],
                           output logic [31:0] data_in []);
    logic [31:0] received;
    int          total;
    int          bit_count;
    logic        out_bit;
    total = 24 + (command == 8'h03 ? 8 : 0) + 32 * words;
    data_in = new[words];
    if (stop_bits > 0) total = stop_bits;
    cs_n = 1'b0;
    #(SCK_HALF);
    for (int k = 1; k <= total; k++) begin
      if (k <= 8) out_bit = command[8 - k];
      else if (k <= 24) out_bit = address[24 - k];
      else if (command == 8'h02) out_bit = data_out[(k - 25) / 32][31 - (k - 25) % 32];
      else out_bit = 1'b0;
      mosi = out_bit;
      #(SCK_HALF);
      check(miso_en, "miso_en low inside the frame");
      if (k <= 8) status_byte[8 - k] = miso;
      else if (command == 8'h03 && k > 32) begin
        bit_count = k - 33;
        received[31 - bit_count % 32] = miso;
        if (bit_count % 32 == 31) data_in[bit_count / 32] = received;
      end else begin
        check(miso == 1'b0, $sformatf("MISO bit %0d not 0", k));
      end
      sck = 1'b1;
      if (k < total) begin
        #(SCK_HALF);
        sck = 1'b0;
      end
    end

    // cs_hold after the last rising edge, SCK falling on the way if due
    if (cs_hold < SCK_HALF) begin
      #(cs_hold);
      cs_n = 1'b1;
      #(SCK_HALF - cs_hold);
      sck = 1'b0;
    end else begin
      #(SCK_HALF);
      sck = 1'b0;
      if (cs_hold > SCK_HALF) #(cs_hold - SCK_HALF);
      cs_n = 1'b1;
    end
    #1;
    check(!miso_en, "miso_en high outside the frame");
    #39;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data_out []);
    logic [31:0] unused [];
    spi_frame(8'h02, address, data_out.size(), data_out, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, input int words, output logic [31:0] data_in []);
    logic [31:0] none [];
    none = new[words];
    spi_frame(8'h03, address, words, none, data_in);
  endtask

  task automatic spi_status(output logic [7:0] byte_out);
    logic [31:0] none [];
    logic [31:0] unused [];
    spi_frame(8'h00, 16'h0000, 0, none, unused);
    byte_out = status_byte;
  endtask

  task automatic write1(input logic [15:0] address, input logic [31:0] word);
    logic [31:0] data [];
    data = new[1];
    data[0] = word;
    spi_write(address, data);
  endtask

  task automatic read1(input logic [15:0] address, output logic [31:0] word);
    logic [31:0] data [];
    spi_read(address, 1, data);
    word = data[0];
  endtask

  task automatic release_reset;
    @(posedge clk);
    #1 core_rst_n = 1'b1;
  endtask

  // TESTS
  logic [31:0] burst [];
  logic [31:0] back [];
  logic [31:0] value;
  logic [7:0]  status_now;
  int          requests_seen;
  int          events_before;

  initial begin
    for (int i = 0; i < 1024; i++) imem[i] = 32'hDEAD_0000 | i;
    for (int i = 0; i < 1024; i++) periph[i] = 32'h5000_0000 | i;
    for (int i = 0; i < NUM_BANKS * 256; i++) dmem[i] = 32'hD000_0000 | i;
    for (int i = 0; i < 512; i++) table_mem[i] = 48'h0;

    // A frame while the core is in reset
    #200;
    spi_status(status_now);
    check(status_now == 8'b0100_0000, $sformatf("status in reset %b", status_now));
    bist_active = 1'b1;
    spi_status(status_now);
    spi_status(status_now);
    check(status_now == 8'b0100_0100, $sformatf("status in reset during MBIST %b", status_now));
    bist_active = 1'b0;
    spi_status(status_now);
    write1(16'h1005, 32'h1234_5678);
    read1(16'h1006, value);
    check(value == 32'd0, "read in reset returns 0");
    release_reset;
    repeat (20) @(posedge clk);
    check(requests == 0 && dmem[5] == 32'hD000_0005, "no request from a frame in reset");

    // Status byte: first frame after a reset releases the SPI side
    spi_status(status_now);
    spi_status(status_now);
    check(status_now == 8'b0110_0001, $sformatf("status halted %b", status_now));
    sleeping = 1'b1;
    fault = 1'b1;
    spi_status(status_now);
    check(status_now == 8'b0111_1001, $sformatf("status WFI and FAULT %b", status_now));
    sleeping = 1'b0;
    fault = 1'b0;

    // Program memory burst, halted
    burst = new[4];
    foreach (burst[i]) burst[i] = $urandom;
    spi_write(16'h0010, burst);
    repeat (20) @(posedge clk);
    for (int i = 0; i < 4; i++) check(imem[16 + i] == burst[i], $sformatf("imem word %0d", i));
    spi_read(16'h000F, 6, back);
    check(back[0] == 32'hDEAD_000F, $sformatf("imem read word 15 %h", back[0]));
    for (int i = 0; i < 4; i++) check(back[i + 1] == burst[i], $sformatf("imem burst read %0d %h", i, back[i + 1]));
    check(back[5] == 32'hDEAD_0014, "imem read word 20");

    // Data memory burst against a slow arbiter
    burst = new[8];
    foreach (burst[i]) burst[i] = $urandom;
    spi_write(16'h13F8, burst);
    spi_read(16'h13F8, 8, back);
    for (int i = 0; i < 8; i++) check(back[i] == burst[i], $sformatf("dmem burst %0d %h %h", i, back[i], burst[i]));
    read1(16'h1400, value);
    check(value == 32'd0, "beyond the data memory reads 0");

    // Peripheral window
    write1(16'h4004, 32'hA5A5_0001);
    check(periph[4] == 32'hA5A5_0001, "peripheral write");
    spi_read(16'h4003, 3, back);
    check(back[0] == 32'h5000_0003 && back[1] == 32'hA5A5_0001 && back[2] == 32'h5000_0005, "peripheral burst read");

    // Tables: the low word waits for the high word
    write1(16'h2206, 32'h89AB_CDEF);
    check(table_mem[256 + 3] == 48'd0, "low table word alone writes nothing");
    write1(16'h2207, 32'hFFFF_4567);
    check(table_mem[256 + 3] == 48'h4567_89AB_CDEF, $sformatf("atan entry %h", table_mem[256 + 3]));
    spi_read(16'h2206, 2, back);
    check(back[0] == 32'h89AB_CDEF && back[1] == 32'h0000_4567, "table read");

    // Host registers and mailboxes
    events_before = mailbox_events;
    write1(16'h3003, 32'h0BAD_F00D);
    check(mailbox_in == 32'h0BAD_F00D && mailbox_events == events_before + 1, "MAILBOX_IN write and event");
    spi_read(16'h3000, 5, back);
    check(back[0] == 32'h1 && back[1] == 32'h1 && back[2] == 32'h124 && back[3] == 32'h0BAD_F00D
          && back[4] == 32'hCAFE_0042, "HOST_CTRL to MAILBOX_OUT");
    read1(16'h3005, value);
    check(value == 32'd0, "unlisted address reads 0");

    // Running core: program memory and tables are closed
    write1(16'h3000, 32'h0);
    repeat (5) @(posedge clk);
    check(!halted, "core runs after HALT is cleared");
    requests_seen = requests;
    write1(16'h0010, 32'h7777_7777);
    read1(16'h0011, value);
    check(value == 32'd0 && imem[16] != 32'h7777_7777, "program memory closed");
    write1(16'h2007, 32'h1);
    read1(16'h2006, value);
    check(value == 32'd0 && requests == requests_seen, "tables closed");
    write1(16'h3000, 32'h1);
    repeat (10) @(posedge clk);

    // MBIST refuses host data-memory accesses
    bist_active = 1'b1;
    requests_seen = requests;
    write1(16'h1001, 32'h1);
    read1(16'h1002, value);
    check(value == 32'd0 && requests == requests_seen && dmem[1] == 32'hD000_0001, "data memory closed during MBIST");
    bist_active = 1'b0;

    // spi_cs_n right after the last bit, then the next frame at once
    cs_hold = 5.0;
    write1(16'h4010, 32'h1111_0010);
    write1(16'h4011, 32'h1111_0011);
    cs_hold = 25.0;
    repeat (20) @(posedge clk);
    check(periph[16] == 32'h1111_0010 && periph[17] == 32'h1111_0011, "words kept after an early spi_cs_n");

    // spi_cs_n raised before the 32nd bit drops the partial word
    requests_seen = requests;
    stop_bits = 24 + 31;
    write1(16'h4020, 32'h2222_2222);
    stop_bits = 0;
    repeat (30) @(posedge clk);
    check(requests == requests_seen && periph[32] == 32'h5000_0020, "partial word dropped");

    // Core reset in mid-frame: the first word lands, the rest of the frame is dropped
    burst = new[4];
    foreach (burst[i]) burst[i] = 32'h3300_0000 | i;
    fork
      spi_write(16'h4030, burst);
      begin
        #((24 + 40) * 2 * SCK_HALF);
        core_rst_n = 1'b0;
        #200;
        release_reset;
      end
    join
    repeat (30) @(posedge clk);
    check(periph[48] == 32'h3300_0000, "word before the reset written");
    check(periph[49] == 32'h5000_0031 && periph[50] == 32'h5000_0032 && periph[51] == 32'h5000_0033,
          "words of a frame that spans a core reset dropped");
    check(halt, "HALT set again by the reset");
    spi_status(status_now);
    spi_read(16'h4030, 2, back);
    check(back[0] == 32'h3300_0000 && back[1] == 32'h5000_0031, "port works after a mid-frame reset");

    // Odd number of requests, then a core reset pulse (as MBIST or SCAN_MODE
    // give): no request may follow.
    write1(16'h4040, 32'h4444_0000);
    if (!u_spi.req_toggle) write1(16'h4041, 32'h4444_0001);
    repeat (20) @(posedge clk);
    check(u_spi.req_toggle && u_host.toggle_seen, "odd toggle count before the reset");
    @(negedge clk);
    core_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    release_reset;
    requests_seen = requests;
    repeat (200) @(posedge clk);
    check(requests == requests_seen, "no request after a core reset");
    events_before = mailbox_events;
    spi_status(status_now);
    repeat (50) @(posedge clk);
    check(requests == requests_seen && mailbox_events == events_before, "no request after the first frame edges");
    write1(16'h4043, 32'h4444_0003);
    repeat (20) @(posedge clk);
    check(requests == requests_seen + 1 && periph[67] == 32'h4444_0003, "exactly one request from the next write");

    $display("longest request to acknowledge: %0d cycles", latency_max);
    check(latency_max <= 30, "acknowledge within 30 cycles");
    if (errors != 0) $fatal(1, "FAIL tb_wg_host_port: %0d errors", errors);
    $display("PASS tb_wg_host_port");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_wg_host_port: timeout");
  end

endmodule
