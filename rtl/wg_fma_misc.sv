// Compare, min/max, sign injection, classify and integer unpack for the FP unit.
module wg_fma_misc (
  input  logic [4:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result,
  output logic        invalid,
  output logic [31:0] int_magnitude,
  output logic        int_negative
);

  localparam logic [4:0] OP_FMIN     = 5'd8;
  localparam logic [4:0] OP_FMAX     = 5'd9;
  localparam logic [4:0] OP_FEQ      = 5'd10;
  localparam logic [4:0] OP_FLT      = 5'd11;
  localparam logic [4:0] OP_FLE      = 5'd12;
  localparam logic [4:0] OP_FSGNJ    = 5'd13;
  localparam logic [4:0] OP_FSGNJN   = 5'd14;
  localparam logic [4:0] OP_FSGNJX   = 5'd15;
  localparam logic [4:0] OP_FCLASS   = 5'd16;
  localparam logic [4:0] OP_FCVT_S_W = 5'd19;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // OPERAND CLASSES
  logic a_exp_zero, a_exp_ones, a_frac_zero;
  logic b_exp_zero, b_exp_ones, b_frac_zero;
  logic a_nan, a_snan, a_inf, a_zero, a_subnormal;
  logic b_nan, b_snan, b_zero;

  assign a_exp_zero  = a[30:23] == 8'h00;
  assign a_exp_ones  = a[30:23] == 8'hFF;
  assign a_frac_zero = a[22:0] == 23'd0;
  assign b_exp_zero  = b[30:23] == 8'h00;
  assign b_exp_ones  = b[30:23] == 8'hFF;
  assign b_frac_zero = b[22:0] == 23'd0;

  assign a_nan       = a_exp_ones & ~a_frac_zero;
  assign a_snan      = a_nan & ~a[22];
  assign a_inf       = a_exp_ones & a_frac_zero;
  assign a_zero      = a_exp_zero & a_frac_zero;
  assign a_subnormal = a_exp_zero & ~a_frac_zero;
  assign b_nan       = b_exp_ones & ~b_frac_zero;
  assign b_snan      = b_nan & ~b[22];
  assign b_zero      = b_exp_zero & b_frac_zero;

  // ORDERING
  logic magnitude_less, magnitude_equal;
  logic both_zero, either_nan, either_snan;
  logic less_total, less, equal;

  logic [31:0] difference;

  // Bit 31 of |a| - |b| modulo 2^32 is set exactly when |a| < |b|
  wg_fma_adder #(.WIDTH(32)) u_compare (
    .a            ({1'b0, a[30:0]}),
    .b            ({1'b1, ~b[30:0]}),
    .sum          (),
    .sum_plus_one (difference)
  );

  assign magnitude_less  = difference[31];
  assign magnitude_equal = a[30:0] == b[30:0];
  assign both_zero       = a_zero & b_zero;
  assign either_nan      = a_nan | b_nan;
  assign either_snan     = a_snan | b_snan;

  // Total order with -0 below +0, as min/max need it
  assign less_total = (a[31] & ~b[31]) |
                      (~a[31] & ~b[31] & magnitude_less) |
                      (a[31] & b[31] & ~magnitude_less & ~magnitude_equal);

  assign less  = less_total & ~both_zero;
  assign equal = (a == b) | both_zero;

  // CLASSIFY
  logic [9:0] class_mask;

  assign class_mask[0] = a[31] & a_inf;
  assign class_mask[1] = a[31] & ~a_exp_zero & ~a_exp_ones;
  assign class_mask[2] = a[31] & a_subnormal;
  assign class_mask[3] = a[31] & a_zero;
  assign class_mask[4] = ~a[31] & a_zero;
  assign class_mask[5] = ~a[31] & a_subnormal;
  assign class_mask[6] = ~a[31] & ~a_exp_zero & ~a_exp_ones;
  assign class_mask[7] = ~a[31] & a_inf;
  assign class_mask[8] = a_snan;
  assign class_mask[9] = a_nan & a[22];

  // RESULT SELECT
  always_comb begin
    result  = 32'd0;
    invalid = 1'b0;
    unique case (op)
      OP_FMIN, OP_FMAX: begin
        invalid = either_snan;
        if (a_nan & b_nan) begin
          result = CANONICAL_NAN;
        end else if (a_nan) begin
          result = b;
        end else if (b_nan) begin
          result = a;
        end else begin
          result = (less_total ^ (op == OP_FMAX)) ? a : b;
        end
      end
      OP_FEQ: begin
        invalid = either_snan;
        result  = {31'd0, equal & ~either_nan};
      end
      OP_FLT: begin
        invalid = either_nan;
        result  = {31'd0, less & ~either_nan};
      end
      OP_FLE: begin
        invalid = either_nan;
        result  = {31'd0, (less | equal) & ~either_nan};
      end
      OP_FSGNJ:  result = {b[31], a[30:0]};
      OP_FSGNJN: result = {~b[31], a[30:0]};
      OP_FSGNJX: result = {a[31] ^ b[31], a[30:0]};
      OP_FCLASS: result = {22'd0, class_mask};
      default:   result = 32'd0;
    endcase
  end

  // INTEGER SOURCE FOR FCVT.S.W AND FCVT.S.WU
  assign int_negative  = (op == OP_FCVT_S_W) & a[31];
  assign int_magnitude = int_negative ? -a : a;

endmodule
