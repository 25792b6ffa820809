`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real TCK_PERIOD = 100.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES = 50;
  localparam int  SETTLE_CYCLES = 4;       // reset release takes 3 cycles at the pins

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  wire         spi_miso;
  wire         tdo;
  wire         adc_sclk;
  wire         adc_cs_n;
  wire         irq;
  wire         fault_n;
  wire         drv_en;
  wire  [23:0] pwm;                        // axis n: bits 6n+0..5 = uh, ul, vh, vl, wh, wl

  wigeon dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .spi_sck  (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso),
    .adc_sclk (adc_sclk),
    .adc_cs_n (adc_cs_n),
    .adc_sdo  (5'b00000),
    .tck      (tck),
    .tms      (1'b1),
    .tdi      (1'b0),
    .tdo      (tdo),
    .trst_n   (trst_n),
    .scan_en  (1'b0),
    .pwm_sync (1'b0),
    .irq      (irq),
    .fault_n  (fault_n),
    .drv_en   (drv_en),
    .enc0_a   (1'b0),
    .enc0_b   (1'b0),
    .enc1_a   (1'b0),
    .enc1_b   (1'b0),
    .enc2_a   (1'b0),
    .enc2_b   (1'b0),
    .enc3_a   (1'b0),
    .enc3_b   (1'b0),
    .trip0_n  (1'b1),
    .trip1_n  (1'b1),
    .trip2_n  (1'b1),
    .trip3_n  (1'b1),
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

  // CLOCKS
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // OUTPUTS UNDER TEST
  localparam int CONTROLS = 29;
  localparam int SAMPLES = RUN_CYCLES + 1;
  logic [CONTROLS-1:0] controls;
  logic [CONTROLS-1:0] controls_in_reset;
  logic        miso_in_reset;
  logic        tdo_in_reset;
  string       names [CONTROLS];
  int          x_samples [CONTROLS];
  int          miso_driven = 0;
  int          tdo_driven = 0;

  assign controls = {adc_sclk, adc_cs_n, irq, fault_n, drv_en, pwm};

  initial begin
    foreach (x_samples[i]) x_samples[i] = 0;
    for (int axis = 0; axis < 4; axis++) begin
      names[6 * axis + 0] = $sformatf("pwm%0d_uh", axis);
      names[6 * axis + 1] = $sformatf("pwm%0d_ul", axis);
      names[6 * axis + 2] = $sformatf("pwm%0d_vh", axis);
      names[6 * axis + 3] = $sformatf("pwm%0d_vl", axis);
      names[6 * axis + 4] = $sformatf("pwm%0d_wh", axis);
      names[6 * axis + 5] = $sformatf("pwm%0d_wl", axis);
    end
    names[24] = "drv_en";
    names[25] = "fault_n";
    names[26] = "irq";
    names[27] = "adc_cs_n";
    names[28] = "adc_sclk";
  end

  task automatic sample();
    foreach (x_samples[i])
      if ($isunknown(controls[i])) x_samples[i]++;
    if (spi_miso !== 1'bz) miso_driven++;
    if (tdo !== 1'bz) tdo_driven++;
  endtask

  function automatic string verdict(int count, string what);
    if (count == 0) return "ok";
    return $sformatf("%s in %0d of %0d samples", what, count, SAMPLES);
  endfunction

  // RESET SEQUENCE
  // The first sample comes before the first clk edge, so the resets alone must
  // set the outputs. trst_n is held for two tck periods, which covers the 16 clk
  // periods of rst_n.
  int failures = 0;

  initial begin
    #1.0;
    controls_in_reset = controls;
    miso_in_reset = spi_miso;
    tdo_in_reset = tdo;
    sample();
    #(RESET_CYCLES * CLK_PERIOD - $realtime);
    @(negedge clk) rst_n = 1'b1;
    #(2.0 * TCK_PERIOD - $realtime);
    @(negedge tck) trst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      sample();
    end

    // REPORT
    $display("XCHECK output    reset run  verdict");
    foreach (x_samples[i]) begin
      $display("XCHECK %-9s  %b     %b    %s", names[i], controls_in_reset[i], controls[i], verdict(x_samples[i], "X"));
      if (x_samples[i] != 0) failures++;
    end
    $display("XCHECK %-9s  %b     %b    %s", "spi_miso", miso_in_reset, spi_miso, verdict(miso_driven, "not Z"));
    $display("XCHECK %-9s  %b     %b    %s", "tdo", tdo_in_reset, tdo, verdict(tdo_driven, "not Z"));
    if (miso_driven != 0) failures++;
    if (tdo_driven != 0) failures++;
    $display("XCHECK failures %0d at %0.1f ns", failures, $realtime);
    $finish;
  end

endmodule
