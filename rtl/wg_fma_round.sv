// Normalize, round and pack stage of the FP unit.
module wg_fma_round (
  input  logic [75:0] magnitude,
  input  logic [6:0]  shift,
  input  logic [8:0]  exponent,          // biased exponent of magnitude bit 75 before shifting
  input  logic        sticky,
  input  logic        sign,
  input  logic [2:0]  rounding_mode,
  output logic [31:0] result,
  output logic        overflow,
  output logic        underflow,
  output logic        inexact
);

  localparam logic [2:0] RNE = 3'd0;
  localparam logic [2:0] RTZ = 3'd1;
  localparam logic [2:0] RDN = 3'd2;
  localparam logic [2:0] RUP = 3'd3;
  localparam logic [2:0] RMM = 3'd4;

  function automatic logic round_up(input logic [2:0] mode, input logic negative,
                                    input logic lsb, input logic guard, input logic rest);
    unique case (mode)
      RTZ:     return 1'b0;
      RDN:     return negative & (guard | rest);
      RUP:     return ~negative & (guard | rest);
      RMM:     return guard;
      RNE:     return guard & (rest | lsb);
      default: return guard & (rest | lsb);
    endcase
  endfunction

  // NORMALIZE
  logic [75:0] normal;

  assign normal = magnitude << shift;

  // Sticky bits are taken before the shift, through a mask of the bits that land below the guard.
  logic [50:0] below_guard;
  logic        rest, rest_fine;

  assign below_guard = {51{1'b1}} >> shift;
  assign rest        = (|(magnitude[50:0] & below_guard)) | sticky;
  assign rest_fine   = (|(magnitude[49:0] & below_guard[50:1])) | sticky;

  // ROUND
  logic [23:0] significand, carries;
  logic        guard, increment;
  logic [24:0] rounded;

  assign significand = normal[75:52];
  assign guard       = normal[51];
  assign increment   = round_up(rounding_mode, sign, significand[0], guard, rest);
  assign inexact     = guard | rest;

  // Kogge-Stone prefix AND, written out so that mapping keeps it shallow
  for (genvar level = 0; level <= 5; level++) begin : g_carry
    logic [23:0] ones;

    if (level == 0) begin : g_leaf
      assign ones = significand;
    end else begin : g_node
      localparam int SPAN = 1 << (level - 1);

      assign ones = g_carry[level-1].ones & {g_carry[level-1].ones[23-SPAN:0], {SPAN{1'b1}}};
    end
  end

  assign carries = g_carry[5].ones;

  assign rounded = increment ? {carries[23], significand ^ {carries[22:0], 1'b1}} : {1'b0, significand};

  // EXPONENT
  logic [8:0] biased;
  logic [9:0] field_low, field_mid, field_high, field;

  // The hidden bit and a rounding carry both add into the exponent field.
  assign biased     = exponent - 9'(shift);
  assign field_low  = {1'b0, biased} - 10'd1;
  assign field_mid  = {1'b0, biased};
  assign field_high = {1'b0, biased} + 10'd1;
  assign field      = rounded[24] ? field_high : (rounded[23] ? field_mid : field_low);
  assign overflow   = (biased >= 9'd255) | ((biased == 9'd254) & rounded[24]);

  // Tininess is judged after rounding, by rounding a subnormal value again at full precision.
  logic tiny;

  assign tiny      = ~normal[75] &
                     ~((&normal[74:51]) & round_up(rounding_mode, sign, normal[51], normal[50], rest_fine));
  assign underflow = tiny & inexact;

  // PACK
  logic to_infinity;

  always_comb begin
    unique case (rounding_mode)
      RTZ:     to_infinity = 1'b0;
      RDN:     to_infinity = sign;
      RUP:     to_infinity = ~sign;
      default: to_infinity = 1'b1;
    endcase
  end

  always_comb begin
    if (overflow) begin
      result = to_infinity ? {sign, 8'hFF, 23'd0} : {sign, 8'hFE, 23'h7F_FFFF};
    end else begin
      result = {sign, field[7:0], rounded[22:0]};
    end
  end

endmodule
