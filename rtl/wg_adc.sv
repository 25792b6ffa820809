// Serial ADC master: clk / 8 serial clock, five-lane frame, result write-back.
module wg_adc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,        // ignored while busy
  input  logic        quiet,        // the core reset follows in one cycle
  input  logic [10:0] dest,
  output logic        adc_sclk,
  output logic        adc_cs_n,
  input  logic [4:0]  adc_sdo,
  output logic        adc_req,
  output logic [10:0] adc_index,
  output logic [31:0] adc_wdata,
  input  logic        adc_ack,
  output logic        busy,
  output logic        done,         // pulse: the last word of a frame is written
  output logic [15:0] frames
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] FRAME = 2'd2;
  localparam logic [1:0] WRITE = 2'd3;

  // SERIAL CLOCK

  // The divider is held in reset with the core, so adc_sclk is low during a
  // reset and every output is known once it ends.
  logic [2:0] phase;
  logic       sclk_q;
  logic       falling;      // adc_sclk falls at the end of this cycle
  logic       sample;       // one cycle before a falling edge

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sclk_q <= 1'b0;
    end else begin
      sclk_q <= ~phase[2] & ~quiet;
    end

  assign falling = phase == 3'd4;
  assign sample = phase == 3'd3;
  assign adc_sclk = sclk_q;

  // FRAME
  logic [1:0] state;
  logic [5:0] bits;
  logic [2:0] lane;
  logic       frame_end;
  logic       last_lane;

  assign frame_end = (state == FRAME) & falling & (bits == 6'd32);
  assign last_lane = lane == 3'd4;
  assign done = (state == WRITE) & adc_ack & last_lane;
  assign busy = state != IDLE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (start) state <= ARMED;
        ARMED:   if (falling & ~quiet) state <= FRAME;
        FRAME:   if (frame_end) state <= WRITE;
        default: if (done) state <= IDLE;
      endcase
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      adc_cs_n <= 1'b1;
    end else if ((state == ARMED & falling & ~quiet) | frame_end) begin
      adc_cs_n <= frame_end;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bits <= 6'd0;
    end else if (state == ARMED) begin
      bits <= 6'd0;
    end else if ((state == FRAME) & sample) begin
      bits <= bits + 6'd1;
    end

  // LANES
  logic [31:0] lane_data [5];

  for (genvar n = 0; n < 5; n++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        lane_data[n] <= 32'd0;
      end else if ((state == FRAME) & sample & (bits != 6'd32)) begin
        lane_data[n] <= {lane_data[n][30:0], adc_sdo[n]};
      end
  end

  // WRITE-BACK
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane <= 3'd0;
    end else if (frame_end | (adc_req & adc_ack)) begin
      lane <= frame_end ? 3'd0 : lane + 3'd1;
    end

  logic [31:0] lane_word;

  always_comb begin
    case (lane)
      3'd0:    lane_word = lane_data[0];
      3'd1:    lane_word = lane_data[1];
      3'd2:    lane_word = lane_data[2];
      3'd3:    lane_word = lane_data[3];
      default: lane_word = lane_data[4];
    endcase
  end

  assign adc_req = state == WRITE;
  assign adc_index = dest + {8'd0, lane};
  assign adc_wdata = {lane_word[15:0], lane_word[31:16]};

  // MULTICYCLE TIMING
  // The constraints take each lane seven clk cycles after a falling edge of
  // adc_sclk, and let adc_cs_n change only where adc_sclk falls.
  assert property (@(posedge clk) disable iff (!rst_n) $changed(adc_cs_n) |-> $fell(sclk_q));
  assert property (@(posedge clk) disable iff (!rst_n) (state == FRAME) & sample |-> $past(falling, 7));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frames <= 16'd0;
    end else if (done) begin
      frames <= frames + 16'd1;
    end

endmodule
