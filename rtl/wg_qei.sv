// Quadrature decoder of one axis: synchronizer, glitch filter, x4 counter.
module wg_qei (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enc_a,
  input  logic        enc_b,
  input  logic        inputs_valid,   // the synchronizers hold pin levels
  input  logic [3:0]  set_lanes,      // byte lanes of a position write
  input  logic [31:0] set_value,
  input  logic        error_clear,
  output logic [31:0] position,
  output logic [7:0]  errors
);

  // SYNCHRONIZE AND FILTER
  logic [1:0] sync_level;   // {a, b}
  logic [1:0] last_level;
  logic [1:0] filtered;
  logic [1:0] accept;
  logic [1:0] next_level;

  wg_sync #(.WIDTH(2)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({enc_a, enc_b}),
    .q     (sync_level)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_level <= 2'b00;
    end else if (last_level != sync_level) begin
      last_level <= sync_level;
    end

  // Until the synchronizers hold real pin levels, the filter follows them
  // without counting, so the level at reset release is not seen as a step.
  assign accept = (sync_level ~^ last_level) & (sync_level ^ filtered);
  assign next_level = (filtered & ~accept) | (sync_level & accept);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      filtered <= 2'b00;
    end else if (!inputs_valid) begin
      filtered <= sync_level;
    end else if (accept != 2'b00) begin
      filtered <= next_level;
    end

  // DECODE
  logic step;
  logic up;
  logic illegal;

  assign step = inputs_valid & (accept == 2'b10 | accept == 2'b01);
  assign illegal = inputs_valid & (accept == 2'b11);

  // A leading B: a change of A counts up when new A differs from B, a change
  // of B counts up when new B equals A.
  assign up = accept[1] ? (next_level[1] ^ filtered[0]) : (next_level[0] ~^ filtered[1]);

  // POSITION
  logic [31:0] stepped;

  assign stepped = up ? position + 32'd1 : position - 32'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position <= 32'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (set_lanes[lane]) begin
          position[8*lane +: 8] <= set_value[8*lane +: 8];
        end else if (step & (set_lanes == 4'b0000)) begin
          position[8*lane +: 8] <= stepped[8*lane +: 8];
        end
      end
    end

  // ERRORS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      errors <= 8'd0;
    end else if (error_clear) begin
      errors <= 8'd0;
    end else if (illegal & (errors != 8'hFF)) begin
      errors <= errors + 8'd1;
    end

endmodule
