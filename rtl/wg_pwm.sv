// Four-axis PWM: shared period counter, shadowed compares and dead time.
module wg_pwm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [11:0]  period,
  input  logic [7:0]   deadtime,
  input  logic [143:0] duty,       // phase 3n+p of axis n at bits 12(3n+p)
  input  logic         restart,    // external sync edge, already qualified
  input  logic [3:0]   allow,      // axis may drive its outputs
  output logic [23:0]  pwm,        // axis n: bits 6n+0..5 = uh, ul, vh, vl, wh, wl
  output logic [11:0]  count,
  output logic         wrap        // the counter restarts at this edge
);

  // COUNTER
  assign wrap = (count >= period) | restart;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count <= 12'd0;
    end else if (wrap) begin
      count <= 12'd0;
    end else begin
      count <= count + 12'd1;
    end

  // PHASES
  for (genvar phase = 0; phase < 12; phase++) begin : g_phase
    logic [11:0] shadow;
    logic        raw;
    logic [7:0]  held;         // cycles raw has kept its level, saturating at deadtime
    logic        settled;
    logic        high_next;
    logic        low_next;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        shadow <= 12'd0;
      end else if (wrap) begin
        shadow <= duty[12*phase +: 12];
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        raw <= 1'b0;
      end else if (raw != (count < shadow)) begin
        raw <= count < shadow;
      end

    assign settled = held >= deadtime;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        held <= 8'd0;
      end else if (raw != (count < shadow)) begin
        held <= 8'd0;
      end else if (!settled) begin
        held <= held + 8'd1;
      end

    // Each output is the D of its own pad flop, nothing follows it.
    assign high_next = allow[phase / 3] & settled & raw;
    assign low_next = allow[phase / 3] & settled & ~raw;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pwm[2*phase] <= 1'b0;
        pwm[2*phase + 1] <= 1'b0;
      end else begin
        pwm[2*phase] <= high_next;
        pwm[2*phase + 1] <= low_next;
      end
  end

endmodule
