`timescale 1ns/1ps
module wigeon_tb;
  import wg_tb_pkg::*;

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         adc_sclk;
  wire         adc_cs_n;
  wire  [4:0]  adc_sdo;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        trst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        pwm_sync = 1'b0;
  wire         irq;
  wire         fault_n;
  wire         drv_en;
  logic [3:0]  enc_a = 4'h0;
  logic [3:0]  enc_b = 4'h0;
  logic [3:0]  trip_n = 4'hF;
  wire  [23:0] pwm;             // axis n: bits 6n+0..5 = uh, ul, vh, vl, wh, wl

  wigeon dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .adc_sclk (adc_sclk),
    .adc_cs_n (adc_cs_n),
    .adc_sdo  (adc_sdo),
    .tck      (tck),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .trst_n   (trst_n),
    .scan_en  (scan_en),
    .pwm_sync (pwm_sync),
    .irq      (irq),
    .fault_n  (fault_n),
    .drv_en   (drv_en),
    .enc0_a   (enc_a[0]),
    .enc0_b   (enc_b[0]),
    .enc1_a   (enc_a[1]),
    .enc1_b   (enc_b[1]),
    .enc2_a   (enc_a[2]),
    .enc2_b   (enc_b[2]),
    .enc3_a   (enc_a[3]),
    .enc3_b   (enc_b[3]),
    .trip0_n  (trip_n[0]),
    .trip1_n  (trip_n[1]),
    .trip2_n  (trip_n[2]),
    .trip3_n  (trip_n[3]),
    .pwm0_uh  (pwm[0]),
    .pwm0_ul  (pwm[1]),
    .pwm0_vh  (pwm[2]),
    .pwm0_vl  (pwm[3]),
    .pwm0_wh  (pwm[4]),
    .pwm0_wl  (pwm[5]),
    .pwm1_uh  (pwm[6]),
    .pwm1_ul  (pwm[7]),
    .pwm1_vh  (pwm[8]),
    .pwm1_vl  (pwm[9]),
    .pwm1_wh  (pwm[10]),
    .pwm1_wl  (pwm[11]),
    .pwm2_uh  (pwm[12]),
    .pwm2_ul  (pwm[13]),
    .pwm2_vh  (pwm[14]),
    .pwm2_vl  (pwm[15]),
    .pwm2_wh  (pwm[16]),
    .pwm2_wl  (pwm[17]),
    .pwm3_uh  (pwm[18]),
    .pwm3_ul  (pwm[19]),
    .pwm3_vh  (pwm[20]),
    .pwm3_vl  (pwm[21]),
    .pwm3_wh  (pwm[22]),
    .pwm3_wl  (pwm[23])
  );

  // CLOCK
  real period_ns = 8.695;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      cycle++;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // ACCOUNTING
  string test_name = "none";
  int    failures = 0;
  int    checks = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 60)
        $display("BENCH FAIL [%0t] %s: %s", $time, test_name, what);
    end
  endfunction

  function automatic void check_eq(logic [31:0] got, logic [31:0] expected, string what);
    check(got === expected, $sformatf("%s: read %08h, expected %08h", what, got, expected));
  endfunction

  function automatic void check_range(longint got, longint low, longint high, string what);
    check(got >= low && got <= high, $sformatf("%s: %0d, expected %0d to %0d", what, got, low, high));
  endfunction

  task automatic finish_run();
    check(tdo_driven == 0, $sformatf("tdo driven outside a shift state in %0d TCK periods", tdo_driven));
    check(sclk_bad == 0, $sformatf("adc_sclk errors: %0d", sclk_bad));
    check(glitches == 0, $sformatf("glitches on the control outputs: %0d", glitches));
    if (failures == 0 && checks == 0) begin
      failures = 1;
      $display("BENCH FAIL %s: no check was made", test_name);
    end
    if (failures != 0) begin
      $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, failures, checks);
      $error("%s failed", test_name);
    end else begin
      $display("%s: %0d checks passed", test_name, checks);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Watchdog on simulated time; each test sets its own limit.
  realtime watchdog_ns = 2.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ns) #((watchdog_ns - $realtime) + 1.0);
    failures++;
    $display("BENCH FAIL %s: watchdog after %0t", test_name, $time);
    $error("watchdog");
    $finish;
  end

  // RANDOM TIMING
  int  seed = 1;
  int  frames_seen = 0;                      // adc_cs_n falls since power-up
  bit  reset_applied = 1'b0;                 // rst_n has been driven low once
  bit  jitter = 1'b0;

  function automatic real random_ns(real low, real high);
    if (!jitter) return low;
    return low + (high - low) * ($urandom_range(0, 1000) / 1000.0);
  endfunction

  // SPI HOST
  localparam real SCK_HALF = 25.0;
  localparam real CS_GAP = 35.0;             // 4 clk periods
  realtime     cs_high_since = 0.0;
  int          sck_edges = 0;                // rising edges in the current frame
  logic [31:0] spi_buffer [4096];

  task automatic spi_select();
    realtime idle;
    idle = $realtime - cs_high_since;
    if (idle < CS_GAP) #(CS_GAP - idle);
    #(random_ns(0.0, 30.0));
    sck_edges = 0;
    spi_cs_n = 1'b0;
  endtask

  task automatic spi_deselect();
    #(random_ns(0.0, 5.0));
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  always @(posedge spi_cs_n) cs_high_since = $realtime;

  // Inside a task a comparison with z is folded to a constant by the
  // simulator, so the drive state of the tri-state pins is resolved here.
  wire miso_active = (spi_miso !== 1'bz);
  wire tdo_active = (tdo !== 1'bz);

  // MISO bit k is launched at rising edge k-1 and sampled just before edge k.
  task automatic spi_bits(input int count, input logic [31:0] out_bits, output logic [31:0] in_bits);
    in_bits = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = out_bits[i];
      #(SCK_HALF - 1.0);
      if (!miso_active)
        check(1'b0, $sformatf("spi_miso floats while spi_cs_n is low (frame bit %0d)", sck_edges + 1));
      in_bits[i] = (spi_miso === 1'b1);
      #1.0 spi_sck = 1'b1;
      sck_edges++;
      #(SCK_HALF) spi_sck = 1'b0;
    end
  endtask

  task automatic spi_header(input logic [7:0] command, input logic [15:0] address);
    logic [31:0] miso_bits;
    spi_bits(8, {24'd0, command}, miso_bits);
    check(!miso_bits[7] && miso_bits[ST_ONE], $sformatf("status byte %02h: bit 1 must be 0 and bit 2 must be 1", miso_bits[7:0]));
    spi_bits(16, {16'd0, address}, miso_bits);
    check(miso_bits[15:0] == 16'd0, "MISO bits 9 to 24 must be 0");
  endtask

  task automatic spi_status(output logic [7:0] status);
    logic [31:0] miso_bits;
    spi_select();
    spi_bits(8, 32'h05, miso_bits);
    spi_deselect();
    status = miso_bits[7:0];
    check(!status[7] && status[ST_ONE], $sformatf("status byte %02h: bit 1 must be 0 and bit 2 must be 1", status));
  endtask

  task automatic spi_write_burst(input logic [15:0] address, input int count);
    logic [31:0] unused;
    spi_select();
    spi_header(8'h02, address);
    for (int w = 0; w < count; w++)
      spi_bits(32, spi_buffer[w], unused);
    spi_deselect();
  endtask

  task automatic spi_read_burst(input logic [15:0] address, input int count);
    logic [31:0] turnaround;
    spi_select();
    spi_header(8'h03, address);
    spi_bits(8, 32'd0, turnaround);
    check(turnaround[7:0] == 8'd0, "MISO turnaround bits 25 to 32 must be 0");
    for (int w = 0; w < count; w++)
      spi_bits(32, 32'd0, spi_buffer[w]);
    spi_deselect();
  endtask

  // SCAN_MODE clocks the target from clk, so MISO is not judged here.
  task automatic spi_write_blind(input logic [15:0] address, input logic [31:0] data);
    logic [55:0] frame;
    frame = {8'h02, address, data};
    spi_select();
    for (int i = 55; i >= 0; i--) begin
      spi_mosi = frame[i];
      #(SCK_HALF) spi_sck = 1'b1;
      sck_edges++;
      #(SCK_HALF) spi_sck = 1'b0;
    end
    spi_deselect();
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    spi_buffer[0] = data;
    spi_write_burst(address, 1);
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data);
    spi_read_burst(address, 1);
    data = spi_buffer[0];
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    host_read(address, data);
    check_eq(data, expected, $sformatf("%s (host %04h)", what, address));
  endtask

  // A write frame cut after 'bits' bits of its data word.
  task automatic spi_write_cut(input logic [15:0] address, input logic [31:0] data, input int bits);
    logic [31:0] unused;
    spi_select();
    spi_header(8'h02, address);
    spi_bits(bits, data >> (32 - bits), unused);
    spi_deselect();
  endtask

  task automatic wait_ready(input real timeout_us, input string what);
    logic [7:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    do begin
      spi_status(status);
    end while (!status[ST_READY] && $realtime < limit);
    check(status[ST_READY], $sformatf("status READY after %s", what));
  endtask

  task automatic wait_done(input real timeout_us, input string what, output logic [31:0] word);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    do begin
      #(2000.0);
      host_read(HA_MBOUT, word);
    end while (word[31:16] != DONE_TAG && $realtime < limit);
    check(word[31:16] == DONE_TAG, $sformatf("%s: no completion in MAILBOX_OUT (last %08h)", what, word));
    check(word[15:0] == 16'd0, $sformatf("%s: program reports %0d errors", what, word[15:0]));
  endtask

  // JTAG HOST
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  int         tdo_driven = 0;                // TCK periods with tdo driven outside a shift state

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR:      return mode ? TLR : RTI;
      RTI:      return mode ? SEL_DR : RTI;
      SEL_DR:   return mode ? SEL_IR : CAP_DR;
      CAP_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPD_DR : SHIFT_DR;
      UPD_DR:   return mode ? SEL_DR : RTI;
      SEL_IR:   return mode ? TLR : CAP_IR;
      CAP_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPD_IR : SHIFT_IR;
      default:  return mode ? SEL_DR : RTI;
    endcase
  endfunction

  // One TCK period. TDO is sampled at the end of the low phase, and must
  // float unless the state entered at the last rising edge is a shift state.
  task automatic tap_clock(input logic mode, input logic data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    #(49.0);
    data_out = (tdo === 1'b1);
    if (tap_state == SHIFT_DR || tap_state == SHIFT_IR)
      check(tdo_active, "tdo floats in a shift state");
    else if (tdo_active) begin
      tdo_driven++;
      if (tdo_driven <= 3)
        check(1'b0, $sformatf("tdo driven (%b) outside Shift-DR and Shift-IR (state %s)", tdo, tap_state.name()));
    end
    #(1.0) tck_edge_ns = $realtime;
    tck = 1'b1;
    tap_state = trst_n ? tap_next(tap_state, mode) : TLR;
    #(50.0) tck_edge_ns = $realtime;
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_dr(input int width, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < width; i++) begin
      tap_clock(i == width - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  task automatic expect_idcode(input string what);
    logic [63:0] value;
    tap_dr(32, 64'd0, value);
    check_eq(value[31:0], IDCODE_VALUE, $sformatf("IDCODE %s", what));
  endtask

  // ADC MODEL
  logic [159:0] adc_frame;
  int           adc_frames;
  int           adc_short;
  int           adc_launch_ps = 20000;
  int           adc_vector_frames = 0;
  logic [32:0]  adc_vector [5 * 512];       // bit 32 marks an unread line

  wg_tb_adc u_adc (
    .sclk         (adc_sclk),
    .cs_n         (adc_cs_n),
    .armed        (reset_applied),
    .frame        (adc_frame),
    .launch_ps    (adc_launch_ps),
    .sdo          (adc_sdo),
    .frames       (adc_frames),
    .short_frames (adc_short)
  );

  function automatic logic [31:0] adc_pattern(int frame, int lane);
    return {4'hB, 4'(lane), 8'(frame), 4'hA, 4'(lane), 8'(frame * 3 + 1)};
  endfunction

  bit adc_hold = 1'b0;                      // repeat the last vector frame after the vectors

  function automatic logic [31:0] adc_word(int frame, int lane);
    if (frame < adc_vector_frames)
      return adc_vector[5 * frame + lane][31:0];
    if (adc_hold && adc_vector_frames > 0)
      return adc_vector[5 * (adc_vector_frames - 1) + lane][31:0];
    return adc_pattern(frame, lane);
  endfunction

  always @(adc_frames or adc_vector_frames or adc_hold)
    for (int n = 0; n < 5; n++)
      adc_frame[32*n +: 32] = adc_word(adc_frames, n);

  // ADC PIN TIMING
  // A half period of adc_sclk that overlaps the core reset is not measured.
  // The reset lasts while rst_n is low and up to the third clk edge after it
  // rises.
  longint sclk_rise_cycle = 0;
  longint sclk_fall_cycle = 0;
  realtime sclk_fall_time = 0.0;
  longint cs_fall_cycle = 0;
  longint cs_rise_cycle = 0;
  longint reset_cycle = 0;                   // last clk cycle of the core reset
  int     reset_edges = 3;                   // clk edges since rst_n rose, up to 3
  int     sclk_bad = 0;
  int     sclk_rises = 0;                    // rising edges of adc_sclk since time 0
  bit     sclk_watch = 1'b0;                 // off in test modes, whose reset may restart the divider

  function automatic bit core_in_reset();
    return !rst_n || reset_edges < 3;
  endfunction

  always @(negedge rst_n) begin
    reset_edges = 0;
    reset_cycle = cycle;
  end

  always @(posedge clk) begin
    if (core_in_reset()) reset_cycle = cycle;
    if (rst_n && reset_edges < 3) reset_edges++;
  end

  function automatic void sclk_fail(string what);
    sclk_bad++;
    if (sclk_bad <= 3)
      check(1'b0, $sformatf("%s (rst_n %b, cycle %0d)", what, rst_n, cycle));
  endfunction

  function automatic void sclk_check(longint started, string level);
    if (sclk_watch && started != 0 && started >= reset_cycle && !core_in_reset() && cycle - started != 4)
      sclk_fail($sformatf("adc_sclk %s for %0d clk cycles", level, cycle - started));
  endfunction

  always @(posedge adc_sclk) begin
    sclk_check(sclk_fall_cycle, "low");
    sclk_rise_cycle = cycle;
    sclk_rises++;
  end

  always @(negedge adc_sclk) begin
    sclk_check(sclk_rise_cycle, "high");
    sclk_fall_cycle = cycle;
    sclk_fall_time = $realtime;
  end

  // adc_sclk is low in reset and never holds a level for more than 4 cycles
  // outside it.
  always @(negedge clk) begin
    longint last_edge;
    last_edge = sclk_rise_cycle > sclk_fall_cycle ? sclk_rise_cycle : sclk_fall_cycle;
    if (reset_cycle > last_edge) last_edge = reset_cycle;
    if (sclk_watch && core_in_reset() && adc_sclk !== 1'b0)
      sclk_fail("adc_sclk high while the core is in reset");
    if (sclk_watch && !core_in_reset() && cycle - last_edge > 4)
      sclk_fail($sformatf("adc_sclk stopped for %0d clk cycles out of reset", cycle - last_edge));
  end

  always @(negedge adc_cs_n) begin
    cs_fall_cycle = cycle;
    #0.5;
    check($realtime - sclk_fall_time < 1.0, "adc_cs_n falls away from a falling edge of adc_sclk");
  end

  always @(posedge adc_cs_n) begin
    cs_rise_cycle = cycle;
    if (rst_n && sclk_watch && cs_fall_cycle != 0)
      check(cycle - cs_fall_cycle == 256, $sformatf("adc_cs_n low for %0d clk cycles (32 adc_sclk periods wanted)", cycle - cs_fall_cycle));
  end

  // RESET STATE AT THE PINS
  always @(negedge clk) begin
    if (sclk_watch && core_in_reset()) begin
      check(pwm === 24'd0 && drv_en === 1'b0, "PWM outputs and drv_en low in reset");
      check(fault_n === 1'b1 && irq === 1'b0, "fault_n high and irq low in reset");
      check(adc_cs_n === 1'b1, "adc_cs_n high in reset");
    end
  end

  // TRI-STATE PINS
  always @(negedge clk) begin
    if (spi_cs_n && $realtime - cs_high_since > 20.0)
      check(spi_miso === 1'bz, "spi_miso driven while spi_cs_n is high");
    if (!trst_n)
      check(tdo === 1'bz, "tdo driven while trst_n is low");
  end

  // GLITCH MONITOR
  // Every control output changes only at a rising clk edge, except where a
  // TCK edge switches the mode or rst_n or trst_n is low, and no level lasts
  // less than one clk period. A level cut short while rst_n is low is left
  // alone because the pin reset acts at once by design. The MISO
  // enable follows spi_cs_n, so it fails only when it parts from that pin.
  localparam int CONTROL_PINS = 30;
  wire [CONTROL_PINS-1:0] control_pins = {miso_active, fault_n, irq, drv_en, adc_sclk, adc_cs_n, pwm};
  logic [CONTROL_PINS-1:0] control_last;
  realtime control_since [CONTROL_PINS];
  bit      glitch_watch = 1'b0;
  int      glitches = 0;
  realtime clk_rise_ns = -1.0;
  realtime tck_edge_ns = -1.0;               // set by tap_clock before it moves tck

  function automatic string control_name(int pin);
    case (pin)
      24: return "adc_cs_n";
      25: return "adc_sclk";
      26: return "drv_en";
      27: return "irq";
      28: return "fault_n";
      29: return "spi_miso enable";
      default: return $sformatf("pwm%0d pin %0d", pin / 6, pin % 6);
    endcase
  endfunction

  always @(posedge clk) clk_rise_ns = $realtime;

  // A level already there when the watch starts has no known start.
  initial begin
    wait (rst_n === 1'b0);
    #(1.0);
    control_last = control_pins;
    for (int pin = 0; pin < CONTROL_PINS; pin++) control_since[pin] = -1.0e9;
    glitch_watch = 1'b1;
  end

  always @(control_pins) begin
    if (glitch_watch) begin
      for (int pin = 0; pin < CONTROL_PINS; pin++) begin
        if (control_pins[pin] !== control_last[pin]) begin
          bit aligned;
          bit short_level;
          aligned = $realtime - clk_rise_ns < 0.001 || $realtime - tck_edge_ns < 0.001 || !rst_n || !trst_n;
          short_level = $realtime - control_since[pin] < period_ns - 0.01 && rst_n;
          if (pin == 29) short_level = short_level && control_pins[pin] !== !spi_cs_n;
          if (!$isunknown(control_last[pin]) && ((pin < 29 && !aligned) || short_level)) begin
            glitches++;
            if (glitches <= 5)
              check(1'b0, $sformatf("glitch on %s: %b to %b after %0.3f ns, %0.3f ns from the last clk edge",
                                    control_name(pin), control_last[pin], control_pins[pin],
                                    $realtime - control_since[pin], $realtime - clk_rise_ns));
          end
          control_since[pin] = $realtime;
        end
      end
      control_last = control_pins;
    end
  end

  // PWM MONITOR
  localparam int PULSES = 256;
  logic [23:0] pwm_last = '0;
  longint      pwm_rise_at [24];
  longint      pulse_rise [24][PULSES];
  longint      pulse_fall [24][PULSES];
  int          pulse_count [24];
  int          overlaps = 0;

  always @(negedge clk) begin
    for (int p = 0; p < 24; p++) begin
      if (pwm[p] && !pwm_last[p])
        pwm_rise_at[p] = cycle;
      if (!pwm[p] && pwm_last[p]) begin
        pulse_rise[p][pulse_count[p] % PULSES] = pwm_rise_at[p];
        pulse_fall[p][pulse_count[p] % PULSES] = cycle;
        pulse_count[p]++;
      end
    end
    for (int h = 0; h < 12; h++)
      if (pwm[2*h] && pwm[2*h+1]) begin
        overlaps++;
        if (overlaps < 5)
          check(1'b0, $sformatf("both outputs of half-bridge %0d high", h));
      end
    pwm_last = pwm;
  end

  function automatic void pwm_clear();
    for (int p = 0; p < 24; p++)
      pulse_count[p] = 0;
  endfunction

  // ENCODERS
  localparam logic [1:0] GRAY [4] = '{2'b00, 2'b10, 2'b11, 2'b01};   // {A, B}, A leads B counting up
  int enc_phase [4];
  int enc_position [4];

  task automatic enc_step(input int axis, input int direction);
    enc_phase[axis] = (enc_phase[axis] + direction) & 3;
    {enc_a[axis], enc_b[axis]} = GRAY[enc_phase[axis]];
    enc_position[axis] += direction;
  endtask

  // Move every axis to its target position, one step at a time.
  task automatic enc_move(input int target [4], input int spacing);
    bit moving;
    do begin
      moving = 1'b0;
      for (int axis = 0; axis < 4; axis++)
        if (enc_position[axis] != target[axis]) begin
          enc_step(axis, enc_position[axis] < target[axis] ? 1 : -1);
          moving = 1'b1;
        end
      if (moving) repeat (spacing) @(posedge clk);
    end while (moving);
  endtask

  // VECTORS
  logic [31:0] vector_words [8193];
  logic [47:0] table_words [256];

  function automatic bit vector_exists(string file);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string vector_file(string name, string kind);
    return {"tb/vectors/", name, ".", kind, ".hex"};
  endfunction

  task automatic load_program(input string name);
    int count;
    for (int i = 0; i < 1025; i++) vector_words[i] = 32'd0;
    $readmemh(vector_file(name, "prog"), vector_words);
    count = vector_words[0];
    check(count > 0 && count <= 1024, $sformatf("%s program length %0d", name, count));
    for (int w = 0; w < count && w < 1024; w++)
      spi_buffer[w] = vector_words[w + 1];
    spi_write_burst(HA_PROG, count);
  endtask

  // Writes pairs of (index, value), one burst per run of consecutive indices.
  task automatic write_pairs(input logic [15:0] base, input string file, input string what);
    int count;
    int start;
    int length;
    for (int i = 0; i < 8193; i++) vector_words[i] = 32'd0;
    $readmemh(file, vector_words);
    count = vector_words[0];
    start = 0;
    length = 0;
    for (int p = 0; p <= count; p++) begin
      if (length > 0 && (p == count || length == 4096 ||
          vector_words[2*p + 1] != vector_words[2*start + 1] + 32'(length))) begin
        for (int w = 0; w < length; w++)
          spi_buffer[w] = vector_words[2*(start + w) + 2];
        spi_write_burst(base + 16'(vector_words[2*start + 1]), length);
        length = 0;
      end
      if (p < count) begin
        if (length == 0) start = p;
        length++;
      end
    end
  endtask

  task automatic load_data(input string name);
    if (vector_exists(vector_file(name, "data")))
      write_pairs(HA_DMEM, vector_file(name, "data"), name);
  endtask

  task automatic load_table(input logic [15:0] base, input string file);
    for (int i = 0; i < 256; i++) table_words[i] = 48'd0;
    $readmemh(file, table_words);
    for (int i = 0; i < 256; i++) begin
      spi_buffer[2*i] = table_words[i][31:0];
      spi_buffer[2*i + 1] = {16'd0, table_words[i][47:32]};
    end
    spi_write_burst(base, 512);
  endtask

  task automatic load_tables();
    load_table(HA_SIN, "tb/vectors/sin_table.hex");
    load_table(HA_ATAN, "tb/vectors/atan_table.hex");
  endtask

  // Reads back every (host address, value) pair, in bursts.
  task automatic check_expect(input string name);
    int count;
    int start;
    int length;
    logic [31:0] pairs [8193];
    if (!vector_exists(vector_file(name, "expect"))) return;
    for (int i = 0; i < 8193; i++) pairs[i] = 32'd0;
    $readmemh(vector_file(name, "expect"), pairs);
    count = pairs[0];
    start = 0;
    length = 0;
    for (int p = 0; p <= count; p++) begin
      if (length > 0 && (p == count || length == 4096 || pairs[2*p + 1] != pairs[2*start + 1] + 32'(length))) begin
        spi_read_burst(16'(pairs[2*start + 1]), length);
        for (int w = 0; w < length; w++)
          check_eq(spi_buffer[w], pairs[2*(start + w) + 2], $sformatf("%s expect %0d (host %04h)", name, start + w, pairs[2*(start + w) + 1]));
        length = 0;
      end
      if (p < count) begin
        if (length == 0) start = p;
        length++;
      end
    end
    $display("%s: %0d expected words read back", name, count);
  endtask

  // BOOT
  // Both resets start high so that their first fall is an edge.
  task automatic power_up();
    spi_cs_n = 1'b1;
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    reset_applied = 1'b1;
    tap_state = TLR;
    repeat (30) @(posedge clk);
    #1 trst_n = 1'b1;
    #1 rst_n = 1'b1;
    wait_ready(20.0, "power-up");
    sclk_watch = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  task automatic release_halt();
    host_write(HA_CTRL, 32'd0);
  endtask

  task automatic halt_core(input string what);
    logic [31:0] word;
    realtime limit;
    host_write(HA_CTRL, 32'd1);
    limit = $realtime + 20000.0;
    do host_read(HA_STATUS, word); while (!word[0] && $realtime < limit);
    check(word[0], $sformatf("HOST_STATUS halted after %s", what));
  endtask

  task automatic run_vector_program(input string name, input bit tables, input real timeout_us);
    logic [31:0] word;
    if (tables) load_tables();
    load_program(name);
    load_data(name);
    release_halt();
    wait_done(timeout_us, name, word);
    check_expect(name);
  endtask

  task automatic run_tiny(input string what);
    logic [31:0] word;
    load_program("bench_tiny");
    release_halt();
    wait_done(100.0, what, word);
  endtask

  task automatic expect_reset_state(input string what);
    logic [7:0] status;
    logic [31:0] word;
    spi_status(status);
    check(status[ST_READY] && status[ST_HALTED], $sformatf("status %02h after %s: READY and HALTED wanted", status, what));
    expect_read(HA_CTRL, 32'd1, {"HALT after ", what});
    expect_read(HA_PC, 32'd0, {"PC after ", what});
    expect_read(HA_MBIN, 32'd0, {"MAILBOX_IN after ", what});
    expect_read(HA_MBOUT, 32'd0, {"MAILBOX_OUT after ", what});
  endtask

  // WORKLOAD
  localparam int MAX_FRAMES = 512;
  int     loop_cycles [MAX_FRAMES];
  longint frame_start [MAX_FRAMES];
  longint loop_end [MAX_FRAMES];
  int     loops_done = 0;
  bit     loop_watch = 1'b0;
  int     enc_vector [4 * MAX_FRAMES];
  int     enc_frames = 0;

  always @(negedge irq) begin
    if (loop_watch && loops_done < MAX_FRAMES && frames_seen > loops_done) begin
      loop_end[loops_done] = cycle;
      loop_cycles[loops_done] = int'(cycle - cs_rise_cycle);
      loops_done++;
    end
  end

  realtime frame_time [MAX_FRAMES];

  // Full-load passes, one irq pulse each
  localparam int MAX_PASSES = 64;
  bit      full_watch = 1'b0;
  int      passes_seen = 0;
  longint  pass_rise [MAX_PASSES];
  longint  pass_fall [MAX_PASSES];
  realtime full_start_ns = 0.0;
  realtime full_end_ns = 0.0;

  always @(posedge irq) begin
    if (full_watch && passes_seen < MAX_PASSES) begin
      if (passes_seen == 0) full_start_ns = $realtime;
      pass_rise[passes_seen] = cycle;
    end
  end

  always @(negedge irq) begin
    if (full_watch && passes_seen < MAX_PASSES) begin
      pass_fall[passes_seen] = cycle;
      full_end_ns = $realtime;
      passes_seen++;
    end
  end

  // Counted here, because the ADC model counts in the same time step. The
  // pins are undefined until the first reset, so earlier edges are not frames.
  always @(negedge adc_cs_n) begin
    if (reset_applied) begin
      if (frames_seen < MAX_FRAMES) begin
        frame_start[frames_seen] = cycle;
        frame_time[frames_seen] = $realtime;
      end
      frames_seen++;
    end
  end

  task automatic read_vectors(input string name);
    logic [32:0] lines [4 * MAX_FRAMES];
    for (int i = 0; i < 5 * 512; i++) adc_vector[i] = 33'h1_0000_0000;
    adc_vector_frames = 0;
    if (vector_exists(vector_file(name, "adc"))) begin
      $readmemh(vector_file(name, "adc"), adc_vector);
      while (adc_vector_frames < 512 && !adc_vector[5 * adc_vector_frames + 4][32])
        adc_vector_frames++;
    end
    enc_frames = 0;
    if (vector_exists(vector_file(name, "enc"))) begin
      for (int i = 0; i < 4 * MAX_FRAMES; i++) lines[i] = 33'h1_0000_0000;
      $readmemh(vector_file(name, "enc"), lines);
      while (enc_frames < MAX_FRAMES && !lines[4 * enc_frames + 3][32]) begin
        for (int a = 0; a < 4; a++) enc_vector[4 * enc_frames + a] = int'(lines[4 * enc_frames + a][31:0]);
        enc_frames++;
      end
    end
  endtask

  function automatic void enc_target(int frame, output int target [4]);
    for (int a = 0; a < 4; a++)
      target[a] = (frame < enc_frames) ? enc_vector[4 * frame + a] : enc_position[a];
  endfunction

  // Pulse widths of period 'frame' against the duties computed from frame - 1.
  task automatic check_pwm_period(input string name, input int frame, input logic [31:0] duty [12],
                                  input int period, input int deadtime, inout int compared);
    longint window_low;
    longint window_high;
    window_low = frame_start[frame] - 16;
    window_high = frame_start[frame + 1] - 16;
    for (int phase = 0; phase < 12; phase++) begin
      int high_pin;
      int duty_value;
      high_pin = 6 * (phase / 3) + 2 * (phase % 3);
      duty_value = int'(duty[phase]);
      for (int side = 0; side < 2; side++) begin
        int pin;
        int expected;
        bit found;
        pin = high_pin + side;
        expected = side == 0 ? duty_value - deadtime : period + 1 - duty_value - deadtime;
        found = 1'b0;
        for (int n = pulse_count[pin] - 1; n >= 0 && n >= pulse_count[pin] - PULSES; n--) begin
          longint rise;
          rise = pulse_rise[pin][n % PULSES];
          if (rise >= window_low && rise < window_high) begin
            found = 1'b1;
            compared++;
            check(pulse_fall[pin][n % PULSES] - rise == longint'(expected),
                  $sformatf("%s frame %0d pin %0d pulse %0d cycles, duty %0d wants %0d", name, frame, pin,
                            pulse_fall[pin][n % PULSES] - rise, duty_value, expected));
          end
        end
        if (expected > 0 && expected < period + 1 - 2 * deadtime)
          check(found, $sformatf("%s frame %0d pin %0d: no pulse for duty %0d", name, frame, pin, duty_value));
      end
    end
  endtask

  // Back-to-back passes after the last period. The first starts on the next
  // frame, the others at most a few instructions after the one before.
  task automatic check_full_load(input string name, input int frame, input int passes);
    int pulses_before [4];
    int pulses_after [4];
    int frames_before;
    int longest;
    int widest_gap;
    realtime limit;

    frames_before = frames_seen;
    for (int axis = 0; axis < 4; axis++) begin
      pulses_before[axis] = 0;
      for (int pin = 6 * axis; pin < 6 * axis + 6; pin++) pulses_before[axis] += pulse_count[pin];
    end
    limit = $realtime + passes * 2300.0 * period_ns + 30000.0;
    while (passes_seen < passes && $realtime < limit) #(1000.0);
    full_watch = 1'b0;
    check(passes_seen == passes, $sformatf("%s: %0d of %0d full-load passes", name, passes_seen, passes));
    if (passes_seen != passes) return;

    for (int axis = 0; axis < 4; axis++) begin
      pulses_after[axis] = 0;
      for (int pin = 6 * axis; pin < 6 * axis + 6; pin++) pulses_after[axis] += pulse_count[pin];
      check(pulses_after[axis] - pulses_before[axis] >= 6,
            $sformatf("%s axis %0d: %0d PWM pulses in the full-load window", name, axis, pulses_after[axis] - pulses_before[axis]));
    end
    check(frames_seen > frames_before, $sformatf("%s: no ADC frame in the full-load window", name));
    check_range(pass_rise[0] - frame_start[frame], 256, 320, $sformatf("%s first full-load pass start, cycles after adc_cs_n falls", name));

    longest = 0;
    widest_gap = 0;
    for (int p = 0; p < passes; p++) begin
      if (pass_fall[p] - pass_rise[p] > longest) longest = int'(pass_fall[p] - pass_rise[p]);
      if (p > 0 && pass_rise[p] - pass_fall[p - 1] > widest_gap) widest_gap = int'(pass_rise[p] - pass_fall[p - 1]);
    end
    check_range(longest, 300, 2300, $sformatf("%s longest full-load pass", name));
    check_range(widest_gap, 1, 40, $sformatf("%s widest gap between full-load passes", name));
    $display("%s: %0d full-load passes, longest %0d cycles, gaps up to %0d cycles", name, passes, longest, widest_gap);
    $display("FIGURE fullload_start_ns %0d", longint'(full_start_ns));
    $display("FIGURE fullload_end_ns %0d", longint'(full_end_ns));
  endtask

  task automatic run_loop(input string name, input int axes);
    logic [31:0] word;
    logic [31:0] duty [12];
    logic [31:0] duties [12 * MAX_FRAMES];
    int target [4];
    int frames;
    int longest;
    int period;
    int deadtime;
    int compared;
    realtime start_ns;
    realtime end_ns;
    int passes;
    int records;
    logic [31:0] pass_count [1];

    read_vectors(name);
    frames = adc_vector_frames;
    check(frames >= 3, $sformatf("%s has %0d ADC frames", name, frames));
    pass_count[0] = 32'd0;
    if (vector_exists(vector_file(name, "full")))
      $readmemh(vector_file(name, "full"), pass_count);
    passes = int'(pass_count[0]);
    check(passes >= 0 && passes < MAX_PASSES, $sformatf("%s asks for %0d full-load passes", name, passes));
    watchdog_ns = $realtime + 3.0e6 + frames * 30.0e3 + passes * 10.0e3;
    load_tables();
    load_program(name);
    load_data(name);
    enc_target(0, target);
    enc_move(target, 6);
    pwm_clear();
    adc_hold = passes > 0;
    loop_watch = 1'b1;
    release_halt();

    // Encoder steps go in right after each loop ends, for the next frame.
    for (int k = 0; k < frames; k++) begin
      wait (loops_done > k);
      enc_target(k + 1, target);
      enc_move(target, 5);
    end
    loop_watch = 1'b0;
    passes_seen = 0;
    full_watch = passes > 0;
    wait (frames_seen > frames);
    if (passes > 0) check_full_load(name, frames, passes);
    wait_done(100.0, name, word);
    check_expect(name);

    longest = 0;
    for (int k = 0; k < frames; k++)
      if (loop_cycles[k] > longest) longest = loop_cycles[k];
    $display("FIGURE loop_cycles %0d", longest);
    start_ns = frame_time[0];
    end_ns = frame_time[frames];
    $display("FIGURE %s_start_ns %0d", name, longint'(start_ns));
    $display("FIGURE %s_end_ns %0d", name, longint'(end_ns));
    check(longest > 0 && longest <= 2300, $sformatf("%s longest loop %0d cycles, limit 2300", name, longest));

    // Duty registers against the vectors
    host_read(periph(PWM_PERIOD), word);
    period = int'(word);
    host_read(periph(PWM_DEADTIME), word);
    deadtime = int'(word);
    if (vector_exists(vector_file(name, "duty"))) begin
      for (int i = 0; i < 12 * MAX_FRAMES; i++) duties[i] = 32'd0;
      $readmemh(vector_file(name, "duty"), duties);
      records = passes > 0 ? frames + 1 : frames;
      spi_read_burst(periph(DUTY_BASE), 16'h3C / 4 + 1);
      for (int phase = 0; phase < 12; phase++)
        check_eq(spi_buffer[4 * (phase / 3) + phase % 3], duties[12 * (records - 1) + phase],
                 $sformatf("%s last duty register %0d", name, phase));
      compared = 0;
      for (int k = 1; k < frames; k++) begin
        for (int phase = 0; phase < 12; phase++) duty[phase] = duties[12 * (k - 1) + phase];
        check_pwm_period(name, k, duty, period, deadtime, compared);
      end
      $display("%s: %0d PWM pulses compared with the duties", name, compared);
    end
  endtask

  // TESTS
  task automatic test_vector(input string name, input bit tables);
    $display("%s: program and expect list %s from the vectors", test_name, name);
    power_up();
    run_vector_program(name, tables, 4000.0);
  endtask

  task automatic test_trigdiv();
    logic [31:0] word;
    realtime limit;
    test_vector("trigdiv", 1'b1);

    // FDIV.S and then WFI: the quotient must land although the clocks stop
    $display("trigdiv: FDIV.S before WFI, woken by the mailbox");
    core_reset(16);
    wait_ready(20.0, "reset before the WFI program");
    load_program("wfi");
    load_data("wfi");
    release_halt();
    limit = $realtime + 200000.0;
    do host_read(HA_STATUS, word); while (!word[1] && $realtime < limit);
    check(word[1], "HOST_STATUS WFI with the divide in flight");
    host_write(HA_MBIN, 32'h1);
    wait_done(100.0, "wfi", word);
    check_expect("wfi");
  endtask

  task automatic test_workload();
    $display("workload: four-axis loop over the vector frames, loop time, duties and PWM pulses");
    power_up();
    run_loop("workload", 4);
  endtask

  task automatic test_partial();
    $display("partial: one-axis loop over the vector frames");
    power_up();
    run_loop("partial", 1);
  endtask

  localparam int SLEEP_CYCLES = 2000;
  localparam int SLEEP_AWAKE = 100;

  task automatic test_idle();
    logic [31:0] word;
    logic [31:0] dest;
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    int pulses_before;
    int pulses_after;
    $display("idle: WFI with PWM and ADC capture running");
    power_up();
    read_vectors("idle");
    load_tables();
    load_program("idle");
    load_data("idle");
    release_halt();
    wait_done(200.0, "idle setup", word);
    #(20000.0);
    host_read(HA_STATUS, word);
    check(word[1], "HOST_STATUS WFI set in idle");
    host_read(periph(ADC_STATUS), frames_before);
    host_read(periph(ADC_DEST), dest);
    pulses_before = pulse_count[0] + pulse_count[1];
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #(200000.0);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    pulses_after = pulse_count[0] + pulse_count[1];
    host_read(periph(ADC_STATUS), frames_after);
    check(frames_after[15:0] - frames_before[15:0] >= 16'd7,
          $sformatf("ADC frames in idle: %0d in 200 us", frames_after[15:0] - frames_before[15:0]));
    check(pulses_after - pulses_before >= 14, $sformatf("PWM pulses on axis 0 phase U in idle: %0d in 200 us", pulses_after - pulses_before));
    // Words of the last frame must be in data memory, so read them between frames.
    wait (adc_cs_n == 1'b0);
    wait (adc_cs_n == 1'b1);
    #(300.0);
    spi_read_burst(HA_DMEM + 16'(dest), 5);
    for (int n = 0; n < 5; n++)
      check_eq(spi_buffer[n], adc_word(adc_frames - 1, n), $sformatf("idle ADC lane %0d in data memory", n));
    host_read(HA_STATUS, word);
    check(word[1], "HOST_STATUS WFI still set after host reads");

    // Wake the program, which then reports its own checks
    host_write(HA_MBIN, 32'h1);
    #(5000.0);
    wait_done(100.0, "idle", word);
    check_expect("idle");

    // Pipeline clock in WFI
    // mcycle is clocked by the pipeline gate, so it must stand still while
    // the core sleeps. The program reads it on both sides of WFI.
    core_reset(16);
    wait_ready(20.0, "reset before the sleep program");
    load_program("bench_sleep");
    release_halt();
    wait_sleep(200.0, "the sleep program");
    repeat (SLEEP_CYCLES) @(posedge clk);
    host_write(HA_MBIN, 32'h1);
    wait_done(100.0, "sleep", word);
    spi_read_burst(HA_DMEM, 2);
    $display("idle: mcycle advanced %0d cycles over WFI", spi_buffer[1] - spi_buffer[0]);
    check_range(longint'(spi_buffer[1] - spi_buffer[0]), 1, SLEEP_AWAKE,
                $sformatf("mcycle over WFI with %0d clk cycles of sleep", SLEEP_CYCLES));
  endtask

  task automatic wait_sleep(input real timeout_us, input string what);
    logic [31:0] word;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    do host_read(HA_STATUS, word); while (!word[1] && $realtime < limit);
    check(word[1], $sformatf("HOST_STATUS WFI in %s", what));
  endtask

  task automatic test_hazard();
    logic [31:0] word;
    logic [31:0] result [44];
    $display("hazard: late trig and divide writers, busy divider, fflags in flight, mixed latencies, FDIV before WFI, FATAN at 1.0");
    power_up();
    load_tables();
    load_program("bench_hazard");
    release_halt();
    wait_done(400.0, "hazard", word);
    spi_read_burst(HA_DMEM + 16'd64, 44);
    for (int i = 0; i < 44; i++) result[i] = spi_buffer[i];
    check_eq(result[0], 32'd5, "R1 younger ALU write after FDIV.S, read at once");
    check_eq(result[1], 32'd5, "R1 younger ALU write after FDIV.S, read after the divide");
    check_eq(result[2], result[3], "R1 FSIN then FCOS to one register: reader takes the FCOS result");
    check(result[3][31:20] == 12'h3F7 || result[3][31:20] == 12'h3F8, $sformatf("FCOS 0.0 = %08h, near 1.0 wanted", result[3]));
    check_eq(result[4], 32'h3F000000, "R2 first of two back-to-back FDIV.S");
    check_eq(result[5], 32'h3FC00000, "R2 second FDIV.S");
    check_eq(result[6], 32'h40000000, "R2 FSQRT.S after FDIV.S");
    check_eq(result[7], 32'h40400000, "R2 back-to-back FSQRT.S");
    check_eq(result[8], 32'h40400000, "R2 FDIV.S after FSQRT.S");
    check_eq(result[9], 32'h00000008, "R3 fflags read right after FDIV.S by zero");
    check_eq(result[10], 32'h7F800000, "FDIV.S 1/0");
    check_eq(result[11], 32'h00000000, "R3 fflags cleared right after an inexact FADD.S");
    check_eq(result[12], 32'h00000001, "R3 NX read right after FADD.S");
    check_eq(result[13], 32'h3F800000, "FADD.S 1 + 2^-30 in RNE");
    check_eq(result[14], 32'h3F800001, "FADD.S 1 + 2^-30 after a write to frm (RUP)");
    check_eq(result[15], 32'd9, "R5 FMA, load and ALU writes to one register in order");
    check_eq(result[16], 32'h40400000, "R5 FMA result to the next instruction");
    check_eq(result[17], 32'd5, "R5 load result to the next instruction");
    check_eq(result[18], 32'h41400000, "R5 FMUL.S result at distance 4");
    check_eq(result[19], 32'h41500000, "R5 FMADD.S result at distance 2");
    check_range(result[20], 32'h3F490FDB - 64, 32'h3F490FDB + 64, "R11 FATAN(1.0) near pi/4");
    check_range(result[21], 32'hBF490FDB - 64, 32'hBF490FDB + 64, "R11 FATAN(-1.0) near -pi/4");
    check_range(result[22], 32'h3F490FDB - 64, 32'h3F490FDB + 64, "R11 FATAN(1.0 - ulp) near pi/4");
    check_range(result[23], 32'hBF490FDB - 64, 32'hBF490FDB + 64, "R11 FATAN(-1.0 + ulp) near -pi/4");
    check_eq(result[24], 32'h40000000, "FDIV.S quotient after WFI");
    check(result[26] < 200, $sformatf("WFI woke at the PWM wrap (PWM_COUNT %0d after, %0d before)", result[26], result[25]));
    check(result[28] >= result[27] && result[28] - result[27] < 100,
          $sformatf("WFI with an interrupt pending must not sleep (PWM_COUNT %0d to %0d)", result[27], result[28]));
    check_eq(result[29], 32'h00000800, "mip.MEIP with the wrap pending and enabled");
    check_eq(result[30], 32'h00000000, "mip after IRQ_ENABLE is cleared");
    check(result[32] == 32'd6 && result[31] > 0 && result[31] < 200,
          $sformatf("mcycle carry: mcycleh %0d, mcycle %0d after writing 5 and -16", result[32], result[31]));
    check(result[34] == 32'd10 && result[33] > 0 && result[33] < 16,
          $sformatf("minstret carry: minstreth %0d, minstret %0d after writing 9 and -4", result[34], result[33]));
    check_eq(result[35], 32'h8000000B, "mcause written and read back");
    check_eq(result[36], 32'h7FC00000, "FMIN.S of two NaNs gives the canonical NaN");
    check_eq(result[37], 32'd2, "traps taken by SRET and FMV.W.X");
    check_eq(result[38], 32'd2, "mcause of an illegal SYSTEM or FMV encoding");
    check_eq(result[39], 32'd0, "mvendorid, marchid, mimpid and mhartid read 0 without a trap");
    check_eq(result[40], 32'h40000000, "FDIV.S result written to x2");
    check_eq(result[43], 32'h00000124, "ALU result written to x2");
    check(result[41] == result[42] && result[42] > 0 && result[42] < 20,
          $sformatf("four ALU operations take %0d cycles behind a write to frm and %0d behind one to mscratch", result[41], result[42]));
  endtask

  task automatic test_host();
    logic [31:0] word;
    logic [31:0] pattern [64];
    logic [7:0]  status;
    int words;
    int rounds_before;
    $display("host: every region, bursts, status byte, bank 1 hammer under loads, halt and patch");
    power_up();

    // Control after reset
    spi_status(status);
    check_eq(32'(status), 32'h61, "status byte after reset (READY, HALTED)");
    expect_read(HA_CTRL, 32'd1, "HOST_CTRL after reset");
    expect_read(HA_STATUS, 32'd1, "HOST_STATUS after reset");
    expect_read(HA_PC, 32'd0, "HOST_PC after reset");
    expect_read(HA_MBOUT, 32'd0, "MAILBOX_OUT after reset");
    expect_read(16'h3005, 32'd0, "unlisted address 0x3005");
    expect_read(16'h0800, 32'd0, "unlisted address 0x0800");
    expect_read(16'h5000, 32'd0, "unlisted address 0x5000");

    // Program memory while halted, both macros
    for (int i = 0; i < 16; i++) spi_buffer[i] = 32'h13570000 + 32'(i * 32'h01010101);
    spi_write_burst(16'h01F8, 16);
    spi_read_burst(16'h01F8, 16);
    for (int i = 0; i < 16; i++)
      check_eq(spi_buffer[i], 32'h13570000 + 32'(i * 32'h01010101), $sformatf("program word %03h", 16'h1F8 + i));
    host_write(16'h03FF, 32'h89ABCDEF);
    expect_read(16'h03FF, 32'h89ABCDEF, "last program word");

    // Tables: the low word waits until the high word is written
    host_write(HA_SIN + 16'd10, 32'h11223344);
    host_write(HA_SIN + 16'd11, 32'h00005566);
    host_write(HA_SIN + 16'd10, 32'hFFFFFFFF);
    expect_read(HA_SIN + 16'd10, 32'h11223344, "sine entry 5 low before its high word");
    host_write(HA_SIN + 16'd11, 32'h0000ABCD);
    expect_read(HA_SIN + 16'd10, 32'hFFFFFFFF, "sine entry 5 low");
    expect_read(HA_SIN + 16'd11, 32'h0000ABCD, "sine entry 5 high");
    for (int i = 0; i < 8; i++) spi_buffer[i] = (i % 2) ? 32'(i * 32'h1111) : 32'hC0DE0000 + 32'(i);
    spi_write_burst(HA_ATAN + 16'h1F8, 8);
    spi_read_burst(HA_ATAN + 16'h1F8, 8);
    for (int i = 0; i < 8; i++)
      check_eq(spi_buffer[i], (i % 2) ? 32'(i * 32'h1111) : 32'hC0DE0000 + 32'(i), $sformatf("atan table word %0d", 16'h1F8 + i));

    // Data memory size from the last word that holds data
    words = 0;
    for (int banks = 2; banks <= 8; banks *= 2) begin
      host_write(HA_DMEM + 16'(banks * 256 - 1), 32'h5A000000 + 32'(banks));
      host_read(HA_DMEM + 16'(banks * 256 - 1), word);
      if (word == 32'h5A000000 + 32'(banks)) words = banks * 256;
    end
    check(words >= 512, $sformatf("data memory size %0d words", words));
    $display("host: data memory holds %0d words", words);
    if (words < 2048) expect_read(HA_DMEM + 16'(words), 32'd0, "word past the end of data memory");
    for (int i = 0; i < 64; i++) spi_buffer[i] = 32'h600DF00D ^ 32'(i * 32'h00030005);
    spi_write_burst(HA_DMEM + 16'(words - 64), 64);
    spi_read_burst(HA_DMEM + 16'(words - 64), 64);
    for (int i = 0; i < 64; i++)
      check_eq(spi_buffer[i], 32'h600DF00D ^ 32'(i * 32'h00030005), $sformatf("data word %0d", words - 64 + i));

    // Peripheral window
    expect_read(periph(PWM_PERIOD), 32'd2874, "PWM_PERIOD reset value");
    expect_read(periph(PWM_DEADTIME), 32'd23, "PWM_DEADTIME reset value");
    host_write(periph(ADC_DEST), 32'h0000_0123);
    expect_read(periph(ADC_DEST), 32'h0000_0123, "ADC_DEST");
    host_write(periph(ADC_DEST), 32'd0);
    host_write(HA_MBIN, 32'h0BADCAFE);
    expect_read(HA_MBIN, 32'h0BADCAFE, "MAILBOX_IN");
    expect_read(periph(MAILBOX_IN), 32'h0BADCAFE, "MAILBOX_IN register");
    host_read(periph(IRQ_PENDING), word);
    check(word[3], "IRQ_PENDING bit 3 after a host mailbox write");
    host_write(periph(IRQ_PENDING), 32'h8);
    host_read(periph(IRQ_PENDING), word);
    check(!word[3], "IRQ_PENDING bit 3 clears on write 1");

    // Hammer data for the host program, bank 1
    for (int j = 0; j < 64; j++) begin
      spi_buffer[0] = hammer_word(j);
      spi_write_burst(HA_DMEM + 16'(1 + 8 * j), 1);
    end
    load_program("bench_host");
    host_write(16'h0100, 32'h00000013);
    release_halt();

    // The status byte passes a synchronizer clocked by SCK, so it lags one frame.
    spi_status(status);
    spi_status(status);
    check(status[ST_READY] && !status[ST_HALTED], $sformatf("status %02h while running", status));

    // Refused while running
    host_write(16'h0100, 32'hDEADBEEF);
    expect_read(16'h0100, 32'd0, "program read while running");
    host_write(HA_SIN + 16'd10, 32'h12121212);
    host_write(HA_SIN + 16'd11, 32'h00003434);
    expect_read(HA_SIN + 16'd11, 32'd0, "table read while running");

    // Mailbox echo by the program
    host_write(HA_MBIN, 32'h00C0FFEE);
    #(5000.0);
    expect_read(HA_MBOUT, 32'h00C0FFEF, "MAILBOX_OUT echo");

    // R4: host traffic on bank 1 while the program loads from it
    host_read(HA_DMEM + 16'd2, word);
    rounds_before = int'(word);
    for (int pass = 0; pass < 2; pass++) begin
      for (int j = 16; j < 24; j++) begin
        spi_buffer[0] = 32'h7E000000 + 32'(pass << 16) + 32'(j);
        spi_write_burst(HA_DMEM + 16'(1 + 8 * j), 1);
      end
      for (int j = 0; j < 16; j++) begin
        spi_buffer[0] = hammer_word(j);
        spi_write_burst(HA_DMEM + 16'(1 + 8 * j), 1);
      end
      spi_read_burst(HA_DMEM, 8 * 24);
      for (int j = 0; j < 24; j++)
        if (j < 16) check_eq(spi_buffer[8 * j + 1], hammer_word(j), $sformatf("hammer word %0d read under loads", j));
        else check_eq(spi_buffer[8 * j + 1], 32'h7E000000 + 32'(pass << 16) + 32'(j), $sformatf("bank 1 word %0d read under loads", j));
    end
    host_read(HA_DMEM + 16'd3, word);
    check_eq(word, 32'd0, "R4 load errors seen by the program under host traffic");
    host_read(HA_DMEM + 16'd2, word);
    check(int'(word) > rounds_before + 20, $sformatf("program rounds under host traffic: %0d to %0d", rounds_before, word));

    // Halt, patch the next instruction, resume
    halt_core("a host halt");
    host_read(HA_PC, word);
    check(word >= HOST_ROUND && word < HOST_MARKER && word[1:0] == 2'b00, $sformatf("HOST_PC %08h inside the loop", word));
    host_read(HA_DMEM + 16'd2, pattern[0]);
    #(2000.0);
    host_read(HA_DMEM + 16'd2, pattern[1]);
    check_eq(pattern[1], pattern[0], "no progress while halted");
    expect_read(16'h0100, 32'h00000013, "program word written while halted survives writes while running");
    host_write(HA_PROG + 16'(word >> 2), jump_word(int'(word), HOST_MARKER));
    release_halt();
    #(3000.0);
    expect_read(HA_MBOUT, MARKER, "patched instruction runs after release");

    // Host traffic on bank 1 against the program's six-load bursts
    // The host words arrive at every phase of the program's round, so some
    // requests are refused for exactly seven cycles. A hold that comes a
    // refusal early, or after the request is taken, lengthens a round.
    host_read(HA_DMEM + 16'd10, word);
    rounds_before = int'(word);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 64; i++) spi_buffer[i] = 32'h3C000000 + 32'(pass << 8) + 32'(i);
      spi_write_burst(HA_DMEM + 16'd128, 64);
      spi_read_burst(HA_DMEM + 16'd128, 64);
      for (int i = 0; i < 64; i++)
        check_eq(spi_buffer[i], 32'h3C000000 + 32'(pass << 8) + 32'(i), $sformatf("data word %0d beside six-load bursts", 128 + i));
    end
    host_write(HA_MBIN, 32'h0000B057);
    wait_done(20.0, "six-load bursts", word);
    spi_read_burst(HA_DMEM + 16'd6, 5);
    check(int'(spi_buffer[4]) > rounds_before + 100,
          $sformatf("rounds of six-load bursts under host traffic: %0d to %0d", rounds_before, spi_buffer[4]));
    check(spi_buffer[2] == spi_buffer[0] && spi_buffer[0] > 0 && spi_buffer[0] < 400,
          $sformatf("round of six-load bursts %0d to %0d cycles under host traffic, no hold wanted", spi_buffer[0], spi_buffer[2]));
    $display("host: six-load bursts take %0d cycles a round, %0d rounds", spi_buffer[0], spi_buffer[4]);

    // Vector program: loads hammer bank 1 while the host works on words 385 + 8k
    core_reset(16);
    wait_ready(20.0, "reset before the hammer program");
    load_program("hammer");
    load_data("hammer");
    for (int k = 0; k < 16; k++) host_write(HA_DMEM + 16'(385 + 8 * k), 32'h0);
    release_halt();
    for (int pass = 0; pass < 4; pass++) begin
      for (int k = 0; k < 16; k++) spi_buffer[k] = 32'h4A000000 + 32'(pass << 12) + 32'(k);
      for (int k = 0; k < 16; k++) begin
        spi_buffer[0] = 32'h4A000000 + 32'(pass << 12) + 32'(k);
        spi_write_burst(HA_DMEM + 16'(385 + 8 * k), 1);
      end
      for (int k = 0; k < 16; k++)
        expect_read(HA_DMEM + 16'(385 + 8 * k), 32'h4A000000 + 32'(pass << 12) + 32'(k), $sformatf("hammer host word %0d", k));
    end
    host_write(HA_MBIN, 32'h1);
    wait_done(100.0, "hammer", word);
    check_expect("hammer");

    // Vector program: a loop that only a patch ends
    core_reset(16);
    wait_ready(20.0, "reset before the patch program");
    load_program("patch");
    load_data("patch");
    release_halt();
    #(3000.0);
    halt_core("the patch program");
    write_pairs(HA_PROG, "tb/vectors/patch.patch.hex", "patch");
    release_halt();
    wait_done(100.0, "patch", word);
    check_expect("patch");
  endtask

  task automatic test_resets();
    logic [31:0] word;
    logic [31:0] unused;
    logic [7:0] status;
    logic [63:0] value;
    logic [3:0] captured;
    $display("resets: each reset alone mid-traffic at its minimum length, all together, random start, sweep over the crossing");
    jitter = 1'b1;

    // Random start: power up, then garbage on every input
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (30) @(posedge clk);
    #1 trst_n = 1'b1;
    rst_n = 1'b1;
    for (int i = 0; i < 60; i++) begin
      enc_a = 4'($urandom);
      enc_b = 4'($urandom);
      pwm_sync = 1'($urandom);
      tap_clock(1'($urandom), 1'($urandom), captured[0]);
      spi_cs_n = 1'($urandom);
      spi_mosi = 1'($urandom);
      spi_sck = 1'b1;
      #(random_ns(10.0, 40.0)) spi_sck = 1'b0;
    end
    pwm_sync = 1'b0;
    enc_a = 4'h0;
    enc_b = 4'h0;

    // All together at their minimum lengths, with a frame and a TAP shift open
    spi_cs_n = 1'b1;
    tap_reset();
    tap_clock(1'b1, 1'b0, captured[0]);
    tap_clock(1'b0, 1'b0, captured[0]);
    tap_clock(1'b0, 1'b0, captured[0]);
    tap_clock(1'b0, 1'b1, captured[0]);
    spi_select();
    spi_header(8'h02, HA_MBIN);
    spi_bits(10, 32'h3FF, unused);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    spi_cs_n = 1'b1;
    fork
      begin
        repeat (16) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      #(200.0) trst_n = 1'b1;
    join
    tap_state = TLR;
    for (int i = 0; i < 4; i++) enc_phase[i] = 0;
    for (int i = 0; i < 4; i++) enc_position[i] = 0;
    wait_ready(20.0, "all resets together");
    sclk_watch = 1'b1;
    expect_reset_state("all resets together");
    tap_idle(1);
    expect_idcode("after trst_n");

    // rst_n during a write frame: the frame is dropped from that word on
    fork
      begin
        spi_select();
        spi_header(8'h02, periph(DUTY_BASE));
        for (int w = 0; w < 6; w++) spi_bits(32, 32'h100 + 32'(w), unused);
        spi_deselect();
      end
      begin
        wait (sck_edges == 40);
        core_reset(16);
      end
    join
    wait_ready(20.0, "rst_n in mid-frame");
    spi_read_burst(periph(DUTY_BASE), 6);
    for (int w = 0; w < 6; w++) check_eq(spi_buffer[w], 32'd0, $sformatf("duty word %0d of a frame cut by rst_n", w));
    expect_reset_state("rst_n in mid-frame");

    // rst_n long enough to hold a whole frame: not ready, reads 0, writes dropped
    host_write(periph(PWM_DEADTIME), 32'd40);
    fork
      core_reset(1000);
      begin
        #(300.0);
        spi_status(status);
        spi_status(status);
        check(!status[ST_READY], $sformatf("status %02h during rst_n: READY must be 0", status));
        host_read(periph(PWM_DEADTIME), word);
        check_eq(word, 32'd0, "read during rst_n");
        host_write(periph(PWM_DEADTIME), 32'd50);
      end
    join
    wait_ready(20.0, "long rst_n");
    expect_read(periph(PWM_DEADTIME), 32'd23, "PWM_DEADTIME after a write during rst_n");

    // An access in the first cycle after rst_n ends
    fork
      core_reset(16);
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        spi_select();
        spi_header(8'h02, HA_MBIN);
        spi_bits(32, 32'h0F1257A1, unused);
        spi_deselect();
      end
    join
    expect_read(HA_MBIN, 32'h0F1257A1, "write starting as rst_n ends");

    // rst_n while the program runs, then a clean restart
    run_tiny("first run");
    #(3000.0);
    host_read(HA_DMEM + 16'd4, word);
    check(word > 0, "program spins before the reset");
    core_reset(16);
    wait_ready(20.0, "rst_n while running");
    expect_reset_state("rst_n while running");
    run_tiny("run after rst_n");

    // Odd and even request counts, the last write clearing HALT (stale toggle)
    for (int parity = 0; parity < 2; parity++) begin
      core_reset(16);
      wait_ready(20.0, "reset before the toggle case");
      load_program("bench_tiny");
      if (parity) host_write(HA_MBIN, 32'h22);
      release_halt();
      #(1000.0);
      core_reset(16);
      wait_ready(20.0, $sformatf("rst_n after %s request count", parity ? "an even" : "an odd"));
      expect_reset_state($sformatf("rst_n after %s request count", parity ? "an even" : "an odd"));
    end

    // spi_cs_n right after the last bit, minimum gap, many words
    for (int i = 0; i < 24; i++) begin
      spi_select();
      spi_header(8'h02, HA_DMEM + 16'(100 + i));
      spi_bits(32, 32'hC5000000 + 32'(i * 7), unused);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
    end
    spi_read_burst(HA_DMEM + 16'd100, 24);
    for (int i = 0; i < 24; i++) check_eq(spi_buffer[i], 32'hC5000000 + 32'(i * 7), $sformatf("word %0d with spi_cs_n raised at once", i));

    // spi_cs_n mid-word: only the partial word is dropped
    host_write(HA_DMEM + 16'd130, 32'h11111111);
    host_write(HA_DMEM + 16'd131, 32'h22222222);
    spi_write_cut(HA_DMEM + 16'd130, 32'hEEEEEEEE, 31);
    spi_select();
    spi_header(8'h02, HA_DMEM + 16'd130);
    spi_bits(32, 32'h33333333, unused);
    spi_bits(16, 32'h4444, unused);
    spi_deselect();
    expect_read(HA_DMEM + 16'd130, 32'h33333333, "whole word before a cut");
    expect_read(HA_DMEM + 16'd131, 32'h22222222, "word cut by spi_cs_n");
    spi_select();
    spi_header(8'h03, HA_DMEM + 16'd130);
    spi_bits(20, 32'd0, unused);
    spi_deselect();
    expect_read(HA_DMEM + 16'd130, 32'h33333333, "read after a cut read frame");

    // trst_n during a TAP shift
    tap_ir(IR_BYPASS, captured);
    check(captured[1:0] == 2'b01, $sformatf("IR capture %b", captured));
    begin
      logic bit_out;
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      for (int i = 0; i < 6; i++) tap_clock(1'b0, 1'b1, bit_out);
    end
    #(10.0) trst_n = 1'b0;
    #(200.0) trst_n = 1'b1;
    tap_state = TLR;
    tap_idle(1);
    expect_idcode("after trst_n in Shift-DR");
    expect_read(HA_DMEM + 16'd130, 32'h33333333, "host port across trst_n");

    // Sweep spi_cs_n over the clk cycles after the last SCK edge of a word
    for (int delay = 0; delay < 14; delay++) begin
      spi_select();
      spi_header(8'h02, HA_MBIN);
      spi_bits(32, 32'hC5C50000 + 32'(delay), unused);
      repeat (delay) @(posedge clk);
      #(random_ns(0.5, 8.0)) spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      expect_read(HA_MBIN, 32'hC5C50000 + 32'(delay), $sformatf("word with spi_cs_n %0d cycles after its last SCK edge", delay));
    end

    // Sweep rst_n over the clk cycles after the 32nd SCK edge of a word
    for (int parity = 0; parity < 2; parity++)
      for (int delay = 0; delay < 14; delay++) begin
        core_reset(16);
        wait_ready(20.0, "sweep reset");
        if (parity) host_write(HA_DMEM + 16'd5, 32'd0);
        fork
          begin
            spi_select();
            spi_header(8'h02, HA_CTRL);
            spi_bits(32, 32'd0, unused);
            spi_deselect();
          end
          begin
            wait (sck_edges == 56);
            repeat (delay) @(posedge clk);
            #(random_ns(0.5, 8.0)) rst_n = 1'b0;
            repeat (16) @(posedge clk);
            #1 rst_n = 1'b1;
          end
        join
        wait_ready(20.0, $sformatf("sweep reset %0d", delay));
        host_read(HA_CTRL, word);
        check_eq(word, 32'd1, $sformatf("HALT after rst_n %0d cycles past the last SCK edge (%s count)", delay, parity ? "even" : "odd"));
        host_write(HA_MBIN, 32'h5EED0000 + 32'(delay));
        expect_read(HA_MBIN, 32'h5EED0000 + 32'(delay), $sformatf("first access after sweep reset %0d", delay));
      end
    jitter = 1'b0;
    run_tiny("run after the reset tests");
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Pulse widths on pins of axis 'axis' for the last full period.
  task automatic check_pulses(input int axis, input int duty [3], input int period, input int deadtime, input string what);
    for (int phase = 0; phase < 3; phase++) begin
      int high_pin;
      int n;
      high_pin = 6 * axis + 2 * phase;
      check(pulse_count[high_pin] >= 2 && pulse_count[high_pin + 1] >= 2,
            $sformatf("%s axis %0d phase %0d: no pulses", what, axis, phase));
      if (pulse_count[high_pin] >= 2 && pulse_count[high_pin + 1] >= 2) begin
        n = (pulse_count[high_pin] - 1) % PULSES;
        check_eq(32'(pulse_fall[high_pin][n] - pulse_rise[high_pin][n]), 32'(duty[phase] - deadtime),
                 $sformatf("%s axis %0d phase %0d high pulse", what, axis, phase));
        check_eq(32'(pulse_rise[high_pin][n] - pulse_rise[high_pin][(n + PULSES - 1) % PULSES]), 32'(period + 1),
                 $sformatf("%s axis %0d phase %0d period", what, axis, phase));
        n = (pulse_count[high_pin + 1] - 1) % PULSES;
        check_eq(32'(pulse_fall[high_pin + 1][n] - pulse_rise[high_pin + 1][n]), 32'(period + 1 - duty[phase] - deadtime),
                 $sformatf("%s axis %0d phase %0d low pulse", what, axis, phase));
        // Gap from the high output's fall to the low output's next rise
        begin
          int m;
          m = (pulse_count[high_pin] - 1) % PULSES;
          if (pulse_fall[high_pin][m] > pulse_rise[high_pin + 1][n]) m = (m + PULSES - 1) % PULSES;
          check_eq(32'(pulse_rise[high_pin + 1][n] - pulse_fall[high_pin][m]), 32'(deadtime),
                   $sformatf("%s axis %0d phase %0d dead time", what, axis, phase));
        end
      end
    end
  endtask

  task automatic set_duties(input int axis, input int duty [3]);
    for (int phase = 0; phase < 3; phase++) spi_buffer[phase] = 32'(duty[phase]);
    spi_write_burst(periph(DUTY_BASE + 16 * axis), 3);
  endtask

  task automatic test_motor();
    logic [31:0] word;
    int duty [3];
    int period;
    int deadtime;
    int target [4];
    longint edge_cycle;
    realtime trip_time;
    realtime trip_latency;
    $display("motor: PWM at the pins, shadow load, sync, trips, encoders, ADC frames, irq");
    power_up();

    // PWM at the pins
    period = 399;
    deadtime = 11;
    host_write(periph(PWM_PERIOD), 32'(period));
    host_write(periph(PWM_DEADTIME), 32'(deadtime));
    for (int axis = 0; axis < 4; axis++) begin
      duty = '{100 + 20 * axis, 200 + 10 * axis, 300 - 30 * axis};
      set_duties(axis, duty);
    end
    host_write(periph(DRV_CTRL), 32'd1);
    #(100.0);
    check(drv_en === 1'b1, "drv_en with DRV_CTRL set");
    check(pwm === 24'd0, "PWM outputs low while axes are disabled");
    host_write(periph(PWM_CTRL), 32'hF);
    pwm_clear();
    wait_cycles(4 * (period + 1));
    for (int axis = 0; axis < 4; axis++) begin
      duty = '{100 + 20 * axis, 200 + 10 * axis, 300 - 30 * axis};
      check_pulses(axis, duty, period, deadtime, "PWM");
    end
    host_read(periph(PWM_COUNT), word);
    check(word <= 32'(period), $sformatf("PWM_COUNT %0d within the period", word));

    // Duty shadows load at the wrap
    period = 1999;
    host_write(periph(PWM_PERIOD), 32'(period));
    duty = '{1500, 1500, 1500};
    set_duties(0, duty);
    wait_cycles(2 * (period + 1));
    @(posedge pwm[0]);
    pwm_clear();
    duty = '{800, 800, 800};
    set_duties(0, duty);
    wait (pulse_count[0] == 2);
    check_eq(32'(pulse_fall[0][0] - pulse_rise[0][0]), 32'(1500 - deadtime), "pulse in the period of a duty write keeps the old duty");
    check_eq(32'(pulse_fall[0][1] - pulse_rise[0][1]), 32'(800 - deadtime), "pulse after the wrap takes the new duty");
    host_write(periph(IRQ_PENDING), 32'h1);
    wait_cycles(period + 10);
    host_read(periph(IRQ_PENDING), word);
    check(word[0], "IRQ_PENDING bit 0 set by the wrap");

    // pwm_sync restarts the counter when enabled
    host_write(periph(PWM_CTRL), 32'h10F);
    @(posedge pwm[1]);
    wait_cycles(300);
    #(2.0) pwm_sync = 1'b1;
    edge_cycle = cycle;
    wait (pwm[0] == 1'b1);
    check_range(cycle - edge_cycle, deadtime + 1, deadtime + 6, "uh rise after pwm_sync");
    host_read(periph(INPUTS), word);
    check(word[0], "INPUTS bit 0 follows pwm_sync");
    pwm_sync = 1'b0;
    host_write(periph(PWM_CTRL), 32'h00F);
    @(posedge pwm[1]);
    wait_cycles(100);
    pwm_clear();
    pwm_sync = 1'b1;
    wait_cycles(20);
    pwm_sync = 1'b0;
    wait (pulse_count[1] == 1);
    check_eq(32'(pulse_fall[1][0] - pulse_rise[1][0]), 32'(period + 1 - 800 - deadtime), "pwm_sync ignored while disabled");

    // Trip: the axis is low from the fifth clk edge after the pin falls
    period = 399;
    host_write(periph(PWM_PERIOD), 32'(period));
    wait_cycles(2 * (period + 1));
    wait (pwm[17:12] !== 6'd0);
    @(posedge clk);
    #(0.5) trip_n[2] = 1'b0;
    trip_time = $realtime;
    repeat (5) @(posedge clk);
    trip_latency = $realtime - trip_time;
    #(0.1);
    check(pwm[17:12] === 6'd0 && trip_latency <= 43.5,
          $sformatf("axis 2 outputs %b at the fifth clk edge after its trip (%0.1f ns, limit 43.5 ns)", pwm[17:12], trip_latency));
    @(posedge clk);
    #(0.1);
    check(pwm === 24'd0 && fault_n === 1'b0 && drv_en === 1'b0,
          $sformatf("outputs %06h, fault_n %b, drv_en %b at the sixth clk edge after a trip", pwm, fault_n, drv_en));
    wait_cycles(2);
    host_read(periph(FAULT_STATUS), word);
    check_eq(word, 32'h4, "FAULT_STATUS after a trip of axis 2");
    host_read(periph(INPUTS), word);
    check_eq(word & 32'hF0, 32'h40, "INPUTS trip bits");
    host_read(periph(IRQ_PENDING), word);
    check(word[2], "IRQ_PENDING bit 2 after a trip");
    spi_status(word[7:0]);
    check(word[ST_FAULT], "status FAULT bit after a trip");

    // Duty update during the trip is kept for after the clear
    duty = '{150, 250, 350};
    set_duties(1, duty);
    host_write(periph(FAULT_STATUS), 32'h4);
    host_read(periph(FAULT_STATUS), word);
    check_eq(word, 32'h4, "FAULT_STATUS stays while the trip input is low");
    trip_n[2] = 1'b1;
    wait_cycles(2 * (period + 1));
    check(pwm === 24'd0 && fault_n === 1'b0, "outputs stay low after the trip input returns");
    host_write(periph(FAULT_STATUS), 32'h4);
    host_read(periph(FAULT_STATUS), word);
    check_eq(word, 32'h0, "FAULT_STATUS cleared");
    check(fault_n === 1'b1 && drv_en === 1'b1, "fault_n and drv_en after the clear");
    pwm_clear();
    wait_cycles(3 * (period + 1));
    check_pulses(1, duty, period, deadtime, "after a trip");

    // Trip during a duty write frame
    fork
      begin
        duty = '{120, 220, 320};
        set_duties(3, duty);
      end
      begin
        wait (sck_edges == 60);
        trip_n[3] = 1'b0;
        trip_time = $realtime;
        repeat (5) @(posedge clk);
        trip_latency = $realtime - trip_time;
        #(0.1);
        check(pwm[23:18] === 6'd0 && trip_latency <= 43.5,
              $sformatf("axis 3 outputs %b at the fifth clk edge after a trip during a duty write (%0.1f ns)", pwm[23:18], trip_latency));
        wait_cycles(1);
        check(pwm === 24'd0, "outputs low with a trip during a duty write");
        trip_n[3] = 1'b1;
      end
    join
    wait_cycles(period + 1);
    host_write(periph(FAULT_STATUS), 32'h8);
    pwm_clear();
    wait_cycles(3 * (period + 1));
    check_pulses(3, duty, period, deadtime, "duties written across a trip");
    host_write(periph(PWM_CTRL), 32'h0);
    host_write(periph(DRV_CTRL), 32'h0);
    #(500.0);
    check(pwm === 24'd0 && drv_en === 1'b0, "outputs off after PWM_CTRL and DRV_CTRL clear");

    // Encoders
    host_write(periph(QEI_POS + 8), 32'd1000);
    enc_position[2] = 1000;
    target = '{37, -21, 1013, -1};
    enc_move(target, 6);
    wait_cycles(8);
    spi_read_burst(periph(QEI_POS), 5);
    for (int axis = 0; axis < 4; axis++)
      check_eq(spi_buffer[axis], 32'(target[axis]), $sformatf("QEI_POS%0d", axis));
    check_eq(spi_buffer[4], 32'd0, "QEI_ERR before errors");
    enc_a[1] = 1'b1;
    wait_cycles(1);
    enc_a[1] = 1'b0;
    wait_cycles(8);
    expect_read(periph(QEI_POS + 4), 32'(-21), "QEI_POS1 after a one-cycle glitch");
    for (int i = 0; i < 3; i++) begin
      enc_a[0] = ~enc_a[0];
      enc_b[0] = ~enc_b[0];
      enc_phase[0] = (enc_phase[0] + 2) & 3;
      wait_cycles(8);
    end
    expect_read(periph(QEI_POS), 32'd37, "QEI_POS0 after illegal transitions");
    expect_read(periph(QEI_ERR), 32'h3, "QEI_ERR byte 0 counts illegal transitions");
    for (int i = 0; i < 260; i++) begin
      enc_a[3] = ~enc_a[3];
      enc_b[3] = ~enc_b[3];
      enc_phase[3] = (enc_phase[3] + 2) & 3;
      wait_cycles(6);
    end
    expect_read(periph(QEI_ERR), 32'hFF000003, "QEI_ERR saturates");
    host_write(periph(QEI_ERR), 32'd0);
    expect_read(periph(QEI_ERR), 32'h0, "QEI_ERR cleared");

    // ADC frames at the pins and in data memory
    host_write(periph(ADC_DEST), 32'd200);
    host_write(periph(IRQ_PENDING), 32'h2);
    host_write(periph(ADC_CTRL), 32'h2);
    #(300.0);
    check(adc_cs_n === 1'b0, "adc_cs_n low after a start");
    host_read(periph(ADC_STATUS), word);
    check(word[16] || word[15:0] == 16'd1, $sformatf("ADC_STATUS %08h after a start", word));
    wait (adc_cs_n == 1'b1);
    #(500.0);
    spi_read_burst(HA_DMEM + 16'd200, 5);
    for (int n = 0; n < 5; n++)
      check_eq(spi_buffer[n], adc_pattern(0, n), $sformatf("ADC lane %0d in data memory", n));
    host_read(periph(IRQ_PENDING), word);
    check(word[1], "IRQ_PENDING bit 1 after a frame");
    expect_read(periph(ADC_STATUS), 32'd1, "ADC_STATUS after one frame");
    expect_read(periph(ADC_CTRL), 32'd0, "ADC_CTRL start bit reads 0");
    host_write(periph(ADC_DEST), 32'd300);
    host_write(periph(PWM_PERIOD), 32'd299);
    host_write(periph(ADC_CTRL), 32'h1);
    adc_launch_ps = 28000;
    wait (adc_frames == 4);
    host_write(periph(ADC_CTRL), 32'h0);
    wait (adc_cs_n == 1'b1);
    #(500.0);
    check(adc_short == 0, "every ADC frame ran 32 bits");
    spi_read_burst(HA_DMEM + 16'd300, 5);
    for (int n = 0; n < 5; n++)
      check_eq(spi_buffer[n], adc_pattern(adc_frames - 1, n), $sformatf("ADC lane %0d of frame %0d at each wrap", n, adc_frames - 1));

    // irq pin
    check(irq === 1'b0, "irq low");
    host_write(periph(HOST_IRQ), 32'h1);
    #(100.0);
    check(irq === 1'b1, "irq follows HOST_IRQ");
    host_write(periph(HOST_IRQ), 32'h0);
    #(100.0);
    check(irq === 1'b0, "irq clears with HOST_IRQ");
  endtask

  // Every control output active before a mode change. The short PWM period
  // keeps adc_cs_n low for 256 of every 300 cycles, so a mode change is
  // likely to land inside a frame.
  task automatic outputs_busy(input string what);
    int duty [3];
    int frames_before;
    duty = '{100, 150, 200};
    host_write(periph(PWM_PERIOD), 32'd299);
    for (int axis = 0; axis < 4; axis++) set_duties(axis, duty);
    host_write(periph(ADC_DEST), 32'd400);
    host_write(periph(DRV_CTRL), 32'd1);
    host_write(periph(PWM_CTRL), 32'hF);
    host_write(periph(ADC_CTRL), 32'h1);
    host_write(periph(HOST_IRQ), 32'h1);
    frames_before = adc_frames;
    #(6000.0);
    check(drv_en === 1'b1 && irq === 1'b1 && adc_frames > frames_before,
          $sformatf("drv_en %b, irq %b, %0d ADC frames before %s", drv_en, irq, adc_frames - frames_before, what));
  endtask

  task automatic test_tap_bist();
    logic [31:0] word;
    logic [63:0] value;
    logic [3:0] captured;
    logic [7:0] status;
    realtime busy_start;
    realtime busy_end;
    int rises_before;
    $display("tap_bist: IDCODE, BYPASS, IR capture, SCAN_MODE, MBIST, no stale host request after a test mode");
    power_up();

    // IDCODE, IR capture, BYPASS
    tap_reset();
    expect_idcode("from Test-Logic-Reset");
    tap_ir(IR_BYPASS, captured);
    check(captured[1:0] == 2'b01, $sformatf("IR capture %b", captured));
    tap_dr(16, 64'hB00C, value);
    check_eq(32'(value[15:0]), 32'h6018, "BYPASS delays TDI by one bit");
    tap_ir(IR_IDCODE, captured);
    expect_idcode("after an IR load");
    begin
      logic bit_out;
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      for (int i = 0; i < 32; i++) begin
        tap_clock(i == 15 || i == 31, 1'b0, bit_out);
        value[i] = bit_out;
        if (i == 15) begin
          tap_clock(1'b0, 1'b0, bit_out);
          tap_clock(1'b0, 1'b0, bit_out);
          tap_clock(1'b1, 1'b0, bit_out);
          tap_clock(1'b0, 1'b0, bit_out);
        end
      end
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
      check_eq(value[31:0], IDCODE_VALUE, "IDCODE shifted in two halves through Pause-DR");
    end
    tap_ir(4'b0011, captured);
    tap_dr(9, 64'h155, value);
    check_eq(32'(value[8:0]), 32'h0AA, "unused code 0011 acts as BYPASS");

    // Drive the pins, then enter SCAN_MODE
    load_program("bench_tiny");
    outputs_busy("SCAN_MODE with scan shift");
    host_write(HA_MBIN, 32'h1);
    release_halt();
    #(5000.0);
    check(drv_en === 1'b1 && pulse_count[1] > 0 && adc_frames > 0, "PWM and ADC frames running before SCAN_MODE");
    sclk_watch = 1'b0;
    tap_ir(IR_SCAN_MODE, captured);
    wait_cycles(4);
    check(drv_en === 1'b0, "drv_en low in SCAN_MODE");
    check((pwm & 24'hAAAAAA) === 24'd0 && (pwm & 24'h410410) === 24'd0, "non-scan PWM outputs low in SCAN_MODE");
    // The core runs in SCAN_MODE while scan_en is low, and adc_sclk, clk / 8,
    // runs except in reset: about 40 periods in the 320 cycles of this frame.
    rises_before = sclk_rises;
    spi_write_blind(HA_MBIN, 32'h5CA7_0001);
    check(sclk_rises - rises_before >= 30,
          $sformatf("adc_sclk runs in SCAN_MODE with scan_en low: %0d periods in one host frame", sclk_rises - rises_before));
    scan_en = 1'b1;
    for (int i = 0; i < 40; i++) begin
      enc_a = 4'($urandom);
      enc_b = 4'($urandom);
      wait_cycles(1);
      check(drv_en === 1'b0 && (pwm & 24'hAAAAAA) === 24'd0 && (pwm & 24'h410410) === 24'd0, "outputs stay low during scan shift");
    end
    scan_en = 1'b0;
    enc_a = 4'h0;
    enc_b = 4'h0;
    for (int i = 0; i < 4; i++) enc_phase[i] = 0;
    tap_ir(IR_BYPASS, captured);
    wait_ready(20.0, "leaving SCAN_MODE");
    expect_reset_state("leaving SCAN_MODE");
    check(drv_en === 1'b0 && pwm === 24'd0, "outputs low after SCAN_MODE");
    sclk_watch = 1'b1;
    run_tiny("run after SCAN_MODE");

    // SCAN_MODE left by trst_n
    outputs_busy("SCAN_MODE left by trst_n");
    sclk_watch = 1'b0;
    tap_ir(IR_SCAN_MODE, captured);
    wait_cycles(10);
    #(10.0) trst_n = 1'b0;
    check(drv_en === 1'b0, "drv_en low while trst_n ends SCAN_MODE");
    #(200.0) trst_n = 1'b1;
    tap_state = TLR;
    tap_idle(1);
    wait_ready(20.0, "trst_n in SCAN_MODE");
    expect_reset_state("trst_n in SCAN_MODE");
    run_tiny("run after trst_n");

    // A request count of each parity ending with a HALT clear, then MBIST
    for (int parity = 0; parity < 2; parity++) begin
      load_program("bench_tiny");
      if (parity != 0) host_write(HA_MBIN, 32'h3);
      release_halt();
      outputs_busy("MBIST");
      sclk_watch = 1'b0;
      tap_ir(IR_MBIST, captured);
      busy_start = $realtime;
      spi_status(status);
      spi_status(status);
      check(status[ST_MBIST] && status[ST_TEST] && !status[ST_READY], $sformatf("status %02h at MBIST start", status));
      host_write(HA_MBIN, 32'h44);
      host_read(HA_DMEM + 16'd4, word);
      check_eq(word, 32'd0, "host read during MBIST");
      do begin
        spi_status(status);
        if (status[ST_MBIST])
          check(adc_sclk === 1'b0, "adc_sclk low while MBIST holds the core in reset");
      end while (status[ST_MBIST] && $realtime - busy_start < 100000.0);
      busy_end = $realtime;
      check(!status[ST_MBIST], "MBIST ends");
      check_range(longint'((busy_end - busy_start) / period_ns), 4000, 7000, "MBIST busy cycles");
      tap_ir(IR_MBIST_STATUS, captured);
      tap_dr(16, 64'd0, value);
      check_eq(32'(value[15:0]), 32'h0001, "MBIST_STATUS done with no fail");
      wait_ready(20.0, "MBIST");
      expect_reset_state($sformatf("MBIST, request parity %0d", parity));
      #(5000.0);
      expect_read(HA_MBOUT, 32'd0, "core stays halted after MBIST");
      tap_dr(16, 64'd0, value);
      check_eq(32'(value[15:0]), 32'h0001, "MBIST_STATUS stays readable");
    end

    // The same for SCAN_MODE
    for (int parity = 0; parity < 2; parity++) begin
      load_program("bench_tiny");
      if (parity != 0) host_write(HA_MBIN, 32'h3);
      release_halt();
      outputs_busy("SCAN_MODE");
      sclk_watch = 1'b0;
      tap_ir(IR_SCAN_MODE, captured);
      wait_cycles(20 + 37 * parity);
      tap_ir(IR_IDCODE, captured);
      wait_ready(20.0, "SCAN_MODE");
      expect_reset_state($sformatf("SCAN_MODE, request parity %0d", parity));
    end

    // The BIST sequencer's flops are on the scan chains, so leaving SCAN_MODE
    // must reset them and the status of the last run is gone.
    tap_ir(IR_MBIST_STATUS, captured);
    tap_dr(16, 64'd0, value);
    check_eq(32'(value[15:0]), 32'h0000, "MBIST_STATUS cleared by SCAN_MODE");

    // rst_n with every output active
    // The adc_sclk checks restart here, as after a reset, because the test
    // modes above stopped the divider.
    outputs_busy("rst_n");
    reset_cycle = cycle;
    sclk_watch = 1'b1;
    core_reset(16);
    wait_ready(20.0, "rst_n with the outputs active");
    expect_reset_state("rst_n with the outputs active");
    check(pwm === 24'd0 && drv_en === 1'b0 && irq === 1'b0 && adc_cs_n === 1'b1, "outputs idle after rst_n");
    run_tiny("run after MBIST and SCAN_MODE");
    tap_reset();
    tap_dr(16, 64'd0, value);
    expect_idcode("after the tests");
  endtask

  // MBIST AND TAP RESET
  // Both data banks, both program macros and both tables, each at its ends
  localparam int KEEP_WORDS = 16;
  localparam logic [15:0] KEEP_ADDRESS [KEEP_WORDS] = '{
    HA_DMEM, HA_DMEM + 16'h001, HA_DMEM + 16'h1FE, HA_DMEM + 16'h1FF,
    HA_PROG, HA_PROG + 16'h1FF, HA_PROG + 16'h200, HA_PROG + 16'h3FF,
    HA_SIN, HA_SIN + 16'h001, HA_SIN + 16'h1FE, HA_SIN + 16'h1FF,
    HA_ATAN, HA_ATAN + 16'h001, HA_ATAN + 16'h1FE, HA_ATAN + 16'h1FF
  };

  // Neither all zeros nor all ones, and new in every step
  function automatic logic [31:0] keep_word(int step, int i);
    logic [31:0] word;
    word = 32'h6B2D4E00 ^ {8'(step), 8'(i), 16'(i * 'h0F1F)};
    if (KEEP_ADDRESS[i] >= HA_SIN && KEEP_ADDRESS[i][0]) word[31:16] = 16'd0;
    return word;
  endfunction

  task automatic keep_write(input int step, input string what);
    for (int i = 0; i < KEEP_WORDS; i++)
      host_write(KEEP_ADDRESS[i], keep_word(step, i));
    for (int i = 0; i < KEEP_WORDS; i++)
      expect_read(KEEP_ADDRESS[i], keep_word(step, i), {"pattern written before the ", what});
  endtask

  task automatic keep_check(input int step, input string what);
    for (int i = 0; i < KEEP_WORDS; i++)
      expect_read(KEEP_ADDRESS[i], keep_word(step, i), {"pattern kept over the ", what});
  endtask

  // Leaves MBIST_STATUS as the current instruction.
  task automatic expect_mbist_status(input logic [15:0] expected, input string what);
    logic [3:0] captured;
    logic [63:0] value;
    tap_ir(IR_MBIST_STATUS, captured);
    tap_dr(16, 64'd0, value);
    check_eq(32'(value[15:0]), 32'(expected), {"MBIST_STATUS ", what});
  endtask

  // Returns when the status byte no longer shows MBIST busy; the instruction stays MBIST.
  task automatic run_mbist(input string what);
    logic [3:0] captured;
    logic [7:0] status;
    realtime busy_start;
    sclk_watch = 1'b0;
    tap_ir(IR_MBIST, captured);
    busy_start = $realtime;
    spi_status(status);
    spi_status(status);
    check(status[ST_MBIST] && status[ST_TEST] && !status[ST_READY], $sformatf("status %02h at the start of MBIST %s", status, what));
    do spi_status(status);
    while (status[ST_MBIST] && $realtime - busy_start < 100000.0);
    check(!status[ST_MBIST], {"MBIST ends ", what});
    check_range(longint'(($realtime - busy_start) / period_ns), 4000, 7000, {"MBIST busy cycles ", what});
  endtask

  // One MBIST, so the TAP's start toggle is set, then one TAP reset that clears it.
  task automatic tap_reset_step(input int step, input bit by_pin, input bit in_mbist);
    string what;
    realtime reset_time;
    logic [7:0] status;
    int stray = 0;
    what = by_pin ? string'("trst_n reset") : string'("TMS reset");
    what = {what, in_mbist ? string'(" with MBIST current") : string'(" after leaving MBIST")};
    run_mbist({"before the ", what});

    // Leave test mode, then load the pattern
    if (!in_mbist) begin
      expect_mbist_status(16'h0001, {"done before the ", what});
      wait_ready(20.0, "leaving MBIST");
      expect_reset_state({"leaving MBIST before the ", what});
      sclk_watch = 1'b1;
      keep_write(step, what);
    end

    // TAP reset
    reset_time = $realtime;
    if (by_pin) begin
      #(10.0) trst_n = 1'b0;
      #(200.0) trst_n = 1'b1;
      tap_state = TLR;
      tap_idle(1);
    end else
      tap_reset();
    expect_idcode({"after the ", what});
    expect_mbist_status(16'h0001, {"done, not busy, just after the ", what});

    // The reset left test mode, so the pattern goes in now
    if (in_mbist) begin
      wait_ready(20.0, what);
      expect_reset_state(what);
      sclk_watch = 1'b1;
      keep_write(step, what);
    end

    // Watch for longer than one run
    do begin
      spi_status(status);
      if (status[ST_MBIST] || status[ST_TEST] || !status[ST_READY]) begin
        stray++;
        if (stray <= 3)
          check(1'b0, $sformatf("status %02h %0d cycles after the %s", status, longint'(($realtime - reset_time) / period_ns), what));
      end
    end while ($realtime - reset_time < 8000 * period_ns);
    check(stray == 0, $sformatf("%0d status bytes with MBIST, TEST or not READY after the %s", stray, what));

    // Nothing ran
    expect_mbist_status(16'h0001, {"still done, not busy, 8000 cycles after the ", what});
    keep_check(step, what);
    expect_read(HA_CTRL, 32'd1, {"HALT after the ", what});
  endtask

  task automatic test_tap_reset_mbist();
    $display("tap_reset_mbist: a TAP reset after an odd number of MBIST runs starts no run");
    power_up();
    tap_reset();
    expect_idcode("after power-up");

    // trst_n, then TMS; out of test mode, then with MBIST current
    for (int step = 1; step <= 4; step++)
      tap_reset_step(step, step % 2 == 1, step > 2);

    // Normal operation
    run_tiny("run after the TAP resets");
    tap_reset();
    expect_idcode("after the tests");
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    watchdog_ns = 6.0e6;
    case (test_name)
      "workload": test_workload();
      "partial":  test_partial();
      "idle":     test_idle();
      "isa":      test_vector("isa", 1'b0);
      "fp":       test_vector("fp", 1'b0);
      "trigdiv":  test_trigdiv();
      "hazard":   test_hazard();
      "host":     test_host();
      "resets":   test_resets();
      "motor":    test_motor();
      "tap_bist": test_tap_bist();
      "tap_reset_mbist": test_tap_reset_mbist();
      default:    check(1'b0, {"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
