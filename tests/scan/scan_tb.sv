`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real CLK_PERIOD = 40.0;
  localparam real TCK_PERIOD = 100.0;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_REPORTED = 8;

  // PINS
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        adc_sclk;
  wire        adc_cs_n;
  logic [4:0] adc_sdo = '0;
  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  wire        tdo;
  logic       trst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       pwm_sync = 1'b0;
  wire        irq;
  wire        fault_n;
  wire        drv_en;
  wire        enc0_a;
  wire        enc0_b;
  wire        enc1_a;
  wire        enc1_b;
  wire        enc2_a;
  wire        enc2_b;
  wire        enc3_a;
  wire        enc3_b;
  logic       trip0_n = 1'b1;
  logic       trip1_n = 1'b1;
  logic       trip2_n = 1'b1;
  logic       trip3_n = 1'b1;
  wire        pwm0_uh, pwm0_ul, pwm0_vh, pwm0_vl, pwm0_wh, pwm0_wl;
  wire        pwm1_uh, pwm1_ul, pwm1_vh, pwm1_vl, pwm1_wh, pwm1_wl;
  wire        pwm2_uh, pwm2_ul, pwm2_vh, pwm2_vl, pwm2_wh, pwm2_wl;
  wire        pwm3_uh, pwm3_ul, pwm3_vh, pwm3_vl, pwm3_wh, pwm3_wl;

  wigeon dut (.*);

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out = {pwm3_vh, pwm3_uh, pwm2_vh, pwm2_uh, pwm1_vh, pwm1_uh, pwm0_vh, pwm0_uh};
  wire  [16:0]       off = {pwm0_ul, pwm0_vl, pwm0_wh, pwm0_wl, pwm1_ul, pwm1_vl, pwm1_wh, pwm1_wl,
                              pwm2_ul, pwm2_vl, pwm2_wh, pwm2_wl, pwm3_ul, pwm3_vl, pwm3_wh, pwm3_wl, drv_en};

  assign {enc3_b, enc3_a, enc2_b, enc2_a, enc1_b, enc1_a, enc0_b, enc0_a} = scan_in;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // TAP
  task automatic tap_step(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 2) tck = 1'b1;
    #(TCK_PERIOD / 2) tck = 1'b0;
  endtask

  task automatic enter_scan_mode();
    logic [3:0] code;
    code = 4'b0100;
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);                 // Run-Test/Idle
    tap_step(1'b1, 1'b0);                 // Select-DR-Scan
    tap_step(1'b1, 1'b0);                 // Select-IR-Scan
    tap_step(1'b0, 1'b0);                 // Capture-IR
    tap_step(1'b0, 1'b0);                 // Shift-IR
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index]);
    end
    tap_step(1'b1, 1'b0);                 // Update-IR
    tap_step(1'b0, 1'b0);                 // Run-Test/Idle, SCAN_MODE current
  endtask

  // PATTERNS
  // Each chain gets a flush of zeros, a walking one, an alternating pair
  // pattern and a random one, each 16 bits longer than the longest chain, then
  // zeros until the random bits are out.
  int length [CHAINS];
  int segment;
  int total;
  logic [CHAINS-1:0] stream   [5 * (MAX_LENGTH + 16)];
  logic [CHAINS-1:0] captured [5 * (MAX_LENGTH + 16)];

  function automatic logic pattern_bit(int chain, int cycle, int random_value);
    int part;
    int offset;
    part = cycle / segment;
    offset = cycle % segment;
    case (part)
      0:       return 1'b0;
      1:       return offset == 0;
      2:       return ((offset + chain) / 2) % 2;
      3:       return random_value[0];
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    int longest;
    int seed;
    int seeds [CHAINS];
    logic [CHAINS-1:0] bits;
    int measured;
    int mismatches;
    int chain_mismatches;
    int off_cycles;
    int high_cycles [17];
    string off_names [17];
    string name;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, measured)) begin
        $display("SCAN error no +length%0d", chain);
        $finish;
      end
      length[chain] = measured;
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest > MAX_LENGTH) begin
      $display("SCAN error chain longer than %0d", MAX_LENGTH);
      $finish;
    end
    segment = longest + 16;
    total = 4 * segment + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seeds[chain] = 32'h5eed_0000 + chain;
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seed = seeds[chain];
        bits[chain] = pattern_bit(chain, cycle, $random(seed));
        seeds[chain] = seed;
      end
      stream[cycle] = bits;
    end
    scan_in = '0;

    // POWER-UP AND SCAN_MODE
    #(5 * TCK_PERIOD) trst_n = 1'b1;
    enter_scan_mode();
    spi_cs_n = 1'b0;
    #(4 * CLK_PERIOD) rst_n = 1'b1;
    @(negedge clk);
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);

    // SHIFT
    // Inputs change and outputs are read on the falling edge, half a period
    // away from the edge that shifts.
    off_names = '{"pwm0_ul", "pwm0_vl", "pwm0_wh", "pwm0_wl", "pwm1_ul", "pwm1_vl", "pwm1_wh", "pwm1_wl",
                  "pwm2_ul", "pwm2_vl", "pwm2_wh", "pwm2_wl", "pwm3_ul", "pwm3_vl", "pwm3_wh", "pwm3_wl", "drv_en"};
    for (int pin = 0; pin < 17; pin++) high_cycles[pin] = 0;
    off_cycles = 0;
    for (int cycle = 0; cycle < total; cycle++) begin
      captured[cycle] = scan_out;
      if (off !== '0) off_cycles++;
      for (int pin = 0; pin < 17; pin++) begin
        if (off[16 - pin] !== 1'b0) high_cycles[pin]++;
      end
      scan_in = stream[cycle];
      @(negedge clk);
    end

    // COMPARE
    mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int cycle = segment; cycle < 2 * segment; cycle++) begin
        if (measured < 0 && captured[cycle][chain] === 1'b1) measured = cycle - segment;
      end
      chain_mismatches = 0;
      for (int cycle = length[chain]; cycle < total; cycle++) begin
        if (captured[cycle][chain] !== stream[cycle - length[chain]][chain]) begin
          if (chain_mismatches < MAX_REPORTED) begin
            $display("SCAN mismatch chain %0d bit %0d: sent %b, read %b", chain, cycle - length[chain],
                     stream[cycle - length[chain]][chain], captured[cycle][chain]);
          end
          chain_mismatches++;
        end
      end
      $display("SCAN chain %0d expected %0d measured %0d mismatches %0d of %0d", chain, length[chain],
               measured, chain_mismatches, total - length[chain]);
      mismatches += chain_mismatches;
    end
    // The other PWM outputs and drv_en must stay low in SCAN_MODE.
    for (int pin = 0; pin < 17; pin++) begin
      if (high_cycles[pin] > 0) $display("SCAN output %s not low in %0d of %0d cycles", off_names[pin], high_cycles[pin], total);
    end
    $display("SCAN outputs not low in %0d cycles", off_cycles);
    $display("SCAN total mismatches %0d", mismatches);
    $finish;
  end

endmodule
