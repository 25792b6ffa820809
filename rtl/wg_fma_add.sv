// Significand adder with end-around select and leading-zero count for the FP unit.
module wg_fma_add (
  input  logic [47:0] product,
  input  logic [75:0] addend,
  input  logic        addend_sticky,
  input  logic        subtract,          // also the operand sign in a float-to-integer convert
  input  logic        convert,           // float-to-integer convert, integer part in addend[75:44]
  input  logic [2:0]  rounding_mode,
  input  logic [8:0]  exponent,          // biased exponent of magnitude bit 75 before shifting
  output logic [75:0] magnitude,
  output logic        negative,
  output logic        zero,
  output logic [6:0]  shift,
  output logic        convert_increment,
  output logic        convert_inexact
);

  localparam logic [2:0] RNE = 3'd0;
  localparam logic [2:0] RTZ = 3'd1;
  localparam logic [2:0] RDN = 3'd2;
  localparam logic [2:0] RUP = 3'd3;
  localparam logic [2:0] RMM = 3'd4;

  // CONVERT ROUNDING
  logic convert_guard, convert_sticky;

  assign convert_guard   = addend[43];
  assign convert_sticky  = (|addend[42:0]) | addend_sticky;
  assign convert_inexact = convert_guard | convert_sticky;

  always_comb begin
    unique case (rounding_mode)
      RTZ:     convert_increment = 1'b0;
      RDN:     convert_increment = subtract & convert_inexact;
      RUP:     convert_increment = ~subtract & convert_inexact;
      RMM:     convert_increment = convert_guard;
      RNE:     convert_increment = convert_guard & (convert_sticky | addend[44]);
      default: convert_increment = convert_guard & (convert_sticky | addend[44]);
    endcase
  end

  // OPERANDS
  logic [76:0] left, right;

  assign left = {27'd0, product, 2'b00};

  // In a convert the low 44 bits are forced to ones, so a carry-in lands on bit 44.
  always_comb begin
    right = {1'b0, addend} ^ {77{subtract}};
    if (convert) begin
      right[43:0] = '1;
    end
  end

  // COMPOUND ADDER
  logic [76:0] sum_plain, sum_plus_one, sum;
  logic        use_plus_one;

  wg_fma_adder #(.WIDTH(77)) u_adder (
    .a            (left),
    .b            (right),
    .sum          (sum_plain),
    .sum_plus_one (sum_plus_one)
  );

  // A negative difference never comes with sticky addend bits, so ~sum_plain is then the exact magnitude.
  assign use_plus_one = convert ? (subtract ^ convert_increment) : (subtract & ~addend_sticky);
  assign sum          = use_plus_one ? sum_plus_one : sum_plain;
  assign negative     = ~convert & subtract & sum[76];
  assign magnitude    = negative ? ~sum_plain[75:0] : sum[75:0];
  assign zero         = magnitude == 76'd0;

  // LEADING ZEROS
  logic [75:0] limited;
  logic [75:0] marker;

  // A marker bit stops the count where the exponent would reach the subnormal range.
  assign marker  = (exponent <= 9'd76) ? (76'd1 << (7'd76 - exponent[6:0])) : 76'd0;
  assign limited = magnitude | marker;

  wg_fma_lzc #(.WIDTH(76)) u_lzc (
    .value (limited),
    .count (shift)
  );

endmodule
