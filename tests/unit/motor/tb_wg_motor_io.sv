// Unit testbench of wg_motor_io with behavioural ADC and bank arbiter models.
`timescale 1ns / 1ps

module tb_wg_motor_io;

  localparam real CLK_HALF = 4.3475;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req = 1'b0;
  logic        we = 1'b0;
  logic [3:0]  be = 4'h0;
  logic [11:0] addr = 12'd0;
  logic [31:0] wdata = 32'd0;
  logic [31:0] rdata;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [9:0]  host_word = 10'd0;
  logic [31:0] host_wdata = 32'd0;
  logic        host_ack;
  logic        host_rvalid;
  logic [31:0] host_rdata;
  logic [31:0] mailbox_in = 32'h0;
  logic        mailbox_event = 1'b0;
  logic [31:0] mailbox_out;
  logic        irq_core;
  logic        irq_pin;
  logic        fault_n;
  logic        drv_en;
  logic        outputs_off = 1'b0;
  logic        quiet = 1'b0;
  logic        host_hold;
  logic [23:0] pwm;
  logic [3:0]  trip_n = 4'hF;
  logic [3:0]  enc_a = 4'h0;
  logic [3:0]  enc_b = 4'h0;
  logic        pwm_sync = 1'b0;
  logic        adc_sclk;
  logic        adc_cs_n;
  logic [4:0]  adc_sdo = 5'h0;
  logic        adc_req;
  logic [10:0] adc_index;
  logic [31:0] adc_wdata;
  logic        adc_ack = 1'b0;

  wg_motor_io dut (.*, .test_enable(1'b0));

  always #(CLK_HALF) clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // CORE AND HOST BUS

  task automatic core_write(input logic [11:0] a, input logic [31:0] d, input logic [3:0] lanes = 4'hF);
    @(negedge clk);
    req = 1'b1;
    we = 1'b1;
    be = lanes;
    addr = a;
    wdata = d;
    @(negedge clk);
    req = 1'b0;
    we = 1'b0;
  endtask

  task automatic core_read(input logic [11:0] a, output logic [31:0] d);
    @(negedge clk);
    req = 1'b1;
    we = 1'b0;
    be = 4'hF;
    addr = a;
    @(posedge clk);
    @(negedge clk);
    req = 1'b0;
    @(posedge clk);
    #0.1;
    d = rdata;
  endtask

  task automatic host_access(input bit write, input logic [9:0] word, input logic [31:0] d, output logic [31:0] q);
    @(negedge clk);
    host_req = 1'b1;
    host_we = write;
    host_word = word;
    host_wdata = d;
    forever begin
      @(posedge clk);
      if (host_ack) break;
    end
    @(negedge clk);
    host_req = 1'b0;
    q = 32'd0;
    if (!write) begin
      @(posedge clk);
      #0.1;
      check(host_rvalid, "host_rvalid two cycles after host_ack");
      q = host_rdata;
    end
  endtask

  // ADC MODEL

  // Bits launch on each falling edge of adc_sclk while adc_cs_n is low. The
  // lane shows the inverse bit until 30 ns after the edge, so an early sample
  // reads the wrong value.
  logic [31:0] adc_pattern [5];
  int          adc_bit = 0;

  always @(negedge adc_sclk) begin
    #0.5;
    if (!adc_cs_n && adc_bit < 32) begin
      automatic int bit_index = 31 - adc_bit;
      adc_bit++;
      #4.5;
      for (int n = 0; n < 5; n++) adc_sdo[n] = ~adc_pattern[n][bit_index];
      #25;
      for (int n = 0; n < 5; n++) adc_sdo[n] = adc_pattern[n][bit_index];
    end
  end

  always @(posedge adc_cs_n) adc_bit = 0;

  // ARBITER MODEL
  logic [31:0] dmem [2048];
  int          adc_words = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (adc_req) begin
        repeat ($urandom_range(0, 4)) @(posedge clk);
        @(negedge clk);
        adc_ack = 1'b1;
        @(posedge clk);
        dmem[adc_index] = adc_wdata;
        adc_words++;
        #0.1;
        adc_ack = 1'b0;
      end
    end
  end

  // PIN MONITORS

  // Shoot-through check on every phase, every cycle.
  always @(posedge clk) begin
    #0.2;
    for (int p = 0; p < 12; p++) begin
      if (pwm[2*p] && pwm[2*p+1]) begin
        errors++;
        $display("FAIL %0t: phase %0d high and low together", $time, p);
      end
    end
  end

  // adc_sclk shape: four cycles high, four low, always.
  int sclk_run = 0;
  logic sclk_last = 1'b0;
  bit sclk_checked = 1'b0;

  always @(posedge clk) begin
    #0.2;
    if (rst_n || sclk_checked) begin
      if (adc_sclk == sclk_last) begin
        sclk_run++;
      end else begin
        if (sclk_checked && sclk_run != 4) begin
          errors++;
          $display("FAIL %0t: adc_sclk level held %0d cycles", $time, sclk_run);
        end
        sclk_checked = 1'b1;
        sclk_run = 1;
      end
    end
    sclk_last = adc_sclk;
  end

  // HELPERS
  logic [31:0] value;

  function automatic int high_index(input int axis, input int phase);
    return 6 * axis + 2 * phase;
  endfunction

  // Measure one period of a phase starting at the wrap: high cycles, low
  // cycles and the smallest gap between the two outputs.
  task automatic measure_phase(input int axis, input int phase, input int cycles,
                               output int high_count, output int low_count, output int gap);
    int run;
    bit last_high;
    high_count = 0;
    low_count = 0;
    gap = 1000;
    run = 0;
    last_high = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      #0.2;
      if (pwm[high_index(axis, phase)]) high_count++;
      if (pwm[high_index(axis, phase) + 1]) low_count++;
      if (!pwm[high_index(axis, phase)] && !pwm[high_index(axis, phase) + 1]) begin
        run++;
      end else begin
        if (run > 0 && run < gap) gap = run;
        run = 0;
      end
    end
  endtask

  task automatic wait_wrap;
    forever begin
      @(posedge clk);
      if (dut.pwm_wrap) break;
    end
  endtask

  // Encoder steps in the A-leads-B order.
  logic [1:0] enc_state [4];

  task automatic encoder_step(input int axis, input bit up);
    logic [1:0] gray;
    case (enc_state[axis])
      2'b00: gray = up ? 2'b10 : 2'b01;
      2'b10: gray = up ? 2'b11 : 2'b00;
      2'b11: gray = up ? 2'b01 : 2'b10;
      default: gray = up ? 2'b00 : 2'b11;
    endcase
    #($urandom_range(1, 8000) / 1000.0);
    enc_state[axis] = gray;
    enc_a[axis] = gray[1];
    enc_b[axis] = gray[0];
    repeat (6) @(posedge clk);
  endtask

  // TESTS
  int high_count;
  int low_count;
  int gap;
  longint trip_time;

  initial begin
    for (int n = 0; n < 5; n++) adc_pattern[n] = $urandom;
    for (int n = 0; n < 4; n++) enc_state[n] = 2'b00;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Reset values
    core_read(12'h100, value);
    check(value == 32'd2874, $sformatf("PWM_PERIOD reset %0d", value));
    core_read(12'h108, value);
    check(value == 32'd23, $sformatf("PWM_DEADTIME reset %0d", value));
    check(pwm == 24'd0 && fault_n && !drv_en && adc_cs_n && !irq_pin, "pins after reset");

    // PWM duty, dead time and period
    core_write(12'h100, 32'd99);
    core_write(12'h108, 32'd5);
    core_write(12'h140, 32'd40);
    core_write(12'h144, 32'd0);
    core_write(12'h148, 32'd100);
    core_write(12'h104, 32'h1);
    core_write(12'h018, 32'h1);
    wait_wrap;
    wait_wrap;
    measure_phase(0, 0, 100, high_count, low_count, gap);
    check(high_count == 35 && low_count == 55 && gap == 5,
          $sformatf("phase U high %0d low %0d gap %0d", high_count, low_count, gap));
    measure_phase(0, 1, 100, high_count, low_count, gap);
    check(high_count == 0 && low_count == 100, $sformatf("phase V high %0d low %0d", high_count, low_count));
    measure_phase(0, 2, 100, high_count, low_count, gap);
    check(high_count == 100 && low_count == 0, $sformatf("phase W high %0d low %0d", high_count, low_count));
    check(pwm[23:6] == 18'd0, "disabled axes low");

    // Period and wrap interrupt
    core_write(12'h000, 32'hF);
    wait_wrap;
    trip_time = cycle;
    wait_wrap;
    check(cycle - trip_time == 100, $sformatf("period %0d cycles", cycle - trip_time));
    core_read(12'h000, value);
    check(value[0], "IRQ_PENDING bit 0 set by the wrap");

    // Shadow load: a new duty written mid-period takes effect at the wrap
    wait_wrap;
    repeat (50) @(posedge clk);
    core_write(12'h140, 32'd70);
    measure_phase(0, 0, 45, high_count, low_count, gap);
    check(high_count == 0, "no change before the wrap");
    wait_wrap;
    measure_phase(0, 0, 100, high_count, low_count, gap);
    check(high_count == 65 && low_count == 25, $sformatf("after shadow load high %0d low %0d", high_count, low_count));

    // drv_en low forces all outputs low
    core_write(12'h018, 32'h0);
    repeat (3) @(posedge clk);
    #0.2;
    check(!drv_en && pwm == 24'd0, "outputs low with DRV_CTRL clear");
    core_write(12'h018, 32'h1);
    core_write(12'h104, 32'hF);
    repeat (200) @(posedge clk);

    // Trip: outputs low within 4 cycles of the pin
    core_write(12'h000, 32'hF);
    @(posedge clk);
    #3.1;
    trip_n[2] = 1'b0;
    trip_time = cycle;
    forever begin
      @(posedge clk);
      #0.2;
      if (pwm[17:12] == 6'd0) break;
    end
    check(cycle - trip_time <= 4, $sformatf("axis 2 low %0d cycles after the trip pin", cycle - trip_time));
    repeat (3) @(posedge clk);
    #0.2;
    check(!fault_n && !drv_en && pwm == 24'd0, "fault_n and drv_en after trip");
    core_read(12'h014, value);
    check(value == 32'h4, $sformatf("FAULT_STATUS %h", value));
    core_read(12'h000, value);
    check(value[2], "IRQ_PENDING bit 2 set by the trip");
    core_read(12'h01C, value);
    check(value == 32'h40, $sformatf("INPUTS %h", value));

    // A clear while the pin is still low keeps the bit
    core_write(12'h014, 32'hF);
    core_read(12'h014, value);
    check(value == 32'h4, "FAULT_STATUS held while the trip pin is low");
    trip_n[2] = 1'b1;
    repeat (4) @(posedge clk);
    core_read(12'h014, value);
    check(value == 32'h4, "FAULT_STATUS latched after the pin returns");
    core_write(12'h014, 32'h4);
    core_read(12'h014, value);
    check(value == 32'h0, "FAULT_STATUS cleared");
    repeat (3) @(posedge clk);
    check(fault_n && drv_en, "fault_n and drv_en back");
    repeat (300) @(posedge clk);
    check(pwm[17:12] != 6'd0, "axis 2 outputs resume");

    // IRQ set and clear in one cycle: the set wins
    core_write(12'h000, 32'hF);
    core_write(12'h004, 32'h8);
    check(!irq_core, "irq_core low with nothing pending");
    @(negedge clk);
    req = 1'b1;
    we = 1'b1;
    be = 4'hF;
    addr = 12'h000;
    wdata = 32'h8;
    mailbox_event = 1'b1;
    @(negedge clk);
    req = 1'b0;
    mailbox_event = 1'b0;
    #0.1;
    check(irq_core, "irq_core with mailbox pending and enabled");
    core_read(12'h000, value);
    check(value[3], "pending bit 3 kept when set and cleared together");
    core_write(12'h000, 32'h8);
    core_read(12'h000, value);
    check(!value[3], "pending bit 3 cleared");

    // Host access waits for a cycle without a core access
    @(negedge clk);
    host_req = 1'b1;
    host_we = 1'b1;
    host_word = 10'h004;
    host_wdata = 32'h1111_1111;
    req = 1'b1;
    we = 1'b1;
    be = 4'hF;
    addr = 12'h010;
    wdata = 32'h2222_2222;
    @(posedge clk);
    check(!host_ack, "host_ack held off by a core access");
    @(negedge clk);
    req = 1'b0;
    @(posedge clk);
    check(host_ack, "host_ack in the next free cycle");
    @(negedge clk);
    host_req = 1'b0;
    check(mailbox_out == 32'h1111_1111, "later host write wins");
    host_access(1'b0, 10'h004, 32'h0, value);
    check(value == 32'h1111_1111, "host read of MAILBOX_OUT");
    core_write(12'h010, 32'h0000_AB00, 4'b0010);
    core_read(12'h010, value);
    check(value == 32'h1111_AB11, $sformatf("byte store merge %h", value));

    // Encoder counting, filter and errors
    for (int i = 0; i < 8; i++) encoder_step(1, 1'b1);
    for (int i = 0; i < 3; i++) encoder_step(1, 1'b0);
    core_read(12'h204, value);
    check(value == 32'd5, $sformatf("QEI_POS1 %0d", $signed(value)));
    for (int i = 0; i < 7; i++) encoder_step(3, 1'b0);
    core_read(12'h20C, value);
    check(value == -32'sd7, $sformatf("QEI_POS3 %0d", $signed(value)));
    @(negedge clk);
    enc_a[1] = ~enc_a[1];
    @(negedge clk);
    enc_a[1] = ~enc_a[1];
    repeat (6) @(posedge clk);
    core_read(12'h204, value);
    check(value == 32'd5, "one-cycle glitch filtered");
    @(negedge clk);
    enc_a[1] = ~enc_a[1];
    enc_b[1] = ~enc_b[1];
    enc_state[1] = {enc_a[1], enc_b[1]};
    repeat (6) @(posedge clk);
    core_read(12'h204, value);
    check(value == 32'd5, "illegal step leaves the position");
    core_read(12'h210, value);
    check(value == 32'h0000_0100, $sformatf("QEI_ERR %h", value));
    core_write(12'h204, 32'h1234_5678);
    encoder_step(1, 1'b1);
    core_read(12'h204, value);
    check(value == 32'h1234_5679, $sformatf("QEI_POS1 after write %h", value));
    core_write(12'h210, 32'h0);
    core_read(12'h210, value);
    check(value == 32'h0, "QEI_ERR cleared");
    core_read(12'h200, value);
    check(value == 32'd0, "QEI_POS0 untouched");

    // ADC frame at the pins and the words written
    core_write(12'h304, 32'h40);
    core_write(12'h300, 32'h2);
    core_write(12'h300, 32'h2);
    @(negedge adc_cs_n);
    trip_time = cycle;
    #0.1;
    check(!adc_sclk, "adc_cs_n falls with adc_sclk");
    @(posedge adc_cs_n);
    check(cycle - trip_time == 256, $sformatf("adc_cs_n low %0d cycles", cycle - trip_time));
    #0.1;
    check(!adc_sclk, "adc_cs_n rises with adc_sclk falling");
    forever begin
      @(posedge clk);
      if (adc_words == 5) break;
    end
    repeat (3) @(posedge clk);
    for (int n = 0; n < 5; n++) begin
      check(dmem[64 + n] == {adc_pattern[n][15:0], adc_pattern[n][31:16]},
            $sformatf("ADC lane %0d word %h expected %h", n, dmem[64 + n], {adc_pattern[n][15:0], adc_pattern[n][31:16]}));
    end
    core_read(12'h000, value);
    check(value[1], "IRQ_PENDING bit 1 after the frame");
    core_read(12'h308, value);
    check(value == 32'h0000_0001, $sformatf("ADC_STATUS %h (a start while busy is ignored)", value));

    // ADC frame at each wrap
    core_write(12'h300, 32'h1);
    repeat (2) @(negedge adc_cs_n);
    core_write(12'h300, 32'h0);
    repeat (800) @(posedge clk);
    core_read(12'h308, value);
    check(value[15:0] >= 16'd2 && !value[16], $sformatf("ADC_STATUS after auto frames %h", value));

    // Test mode forces the outputs low
    outputs_off = 1'b1;
    repeat (3) @(posedge clk);
    #0.2;
    check(pwm == 24'd0 && !drv_en, "outputs_off");
    outputs_off = 1'b0;

    if (errors != 0) $fatal(1, "FAIL tb_wg_motor_io: %0d errors", errors);
    $display("PASS tb_wg_motor_io");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_wg_motor_io: timeout");
  end

endmodule
