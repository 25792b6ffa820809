// Pipelined single-precision FP unit: fused multiply-add, compare, sign injection, class and convert.
module wg_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [4:0]  in_op,
  input  logic [2:0]  in_rm,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result,
  output logic [4:0]  out_flags
);

  localparam logic [4:0] OP_FADD      = 5'd0;
  localparam logic [4:0] OP_FSUB      = 5'd1;
  localparam logic [4:0] OP_FMUL      = 5'd2;
  localparam logic [4:0] OP_FMSUB     = 5'd4;
  localparam logic [4:0] OP_FNMSUB    = 5'd5;
  localparam logic [4:0] OP_FNMADD    = 5'd6;
  localparam logic [4:0] OP_FMIN      = 5'd8;
  localparam logic [4:0] OP_FCLASS    = 5'd16;
  localparam logic [4:0] OP_FCVT_W_S  = 5'd17;
  localparam logic [4:0] OP_FCVT_WU_S = 5'd18;
  localparam logic [4:0] OP_FCVT_S_W  = 5'd19;
  localparam logic [4:0] OP_FCVT_S_WU = 5'd20;

  localparam logic [2:0]  RDN           = 3'd2;
  localparam logic [31:0] ONE           = 32'h3F80_0000;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // STAGE E
  // ==========================================================================

  // DECODE
  logic e_fused, e_add, e_mul, e_misc, e_to_int, e_to_float, e_unsigned;
  logic e_negate_product, e_negate_addend;

  assign e_fused          = in_op < 5'd7;
  assign e_add            = (in_op == OP_FADD) | (in_op == OP_FSUB);
  assign e_mul            = in_op == OP_FMUL;
  assign e_misc           = (in_op >= OP_FMIN) & (in_op <= OP_FCLASS);
  assign e_to_int         = (in_op == OP_FCVT_W_S) | (in_op == OP_FCVT_WU_S);
  assign e_to_float       = (in_op == OP_FCVT_S_W) | (in_op == OP_FCVT_S_WU);
  assign e_unsigned       = in_op == OP_FCVT_WU_S;
  assign e_negate_product = (in_op == OP_FNMSUB) | (in_op == OP_FNMADD);
  assign e_negate_addend  = (in_op == OP_FSUB) | (in_op == OP_FMSUB) | (in_op == OP_FNMADD);

  // OPERAND SELECT
  logic [31:0] e_x, e_y, e_z;

  assign e_x = in_a;
  assign e_y = e_add ? ONE : in_b;
  assign e_z = e_to_int ? in_a : (e_add ? in_b : in_c);

  // UNPACK
  logic       x_exp_zero, x_exp_ones, x_frac_zero;
  logic       y_exp_zero, y_exp_ones, y_frac_zero;
  logic       z_exp_zero, z_exp_ones, z_frac_zero;
  logic       x_nan, x_snan, x_inf, x_zero;
  logic       y_nan, y_snan, y_inf, y_zero;
  logic       z_nan, z_snan, z_inf, z_zero;
  logic [7:0] x_exp, y_exp, z_exp;

  assign x_exp_zero  = e_x[30:23] == 8'h00;
  assign x_exp_ones  = e_x[30:23] == 8'hFF;
  assign x_frac_zero = e_x[22:0] == 23'd0;
  assign y_exp_zero  = e_y[30:23] == 8'h00;
  assign y_exp_ones  = e_y[30:23] == 8'hFF;
  assign y_frac_zero = e_y[22:0] == 23'd0;
  assign z_exp_zero  = e_z[30:23] == 8'h00;
  assign z_exp_ones  = e_z[30:23] == 8'hFF;
  assign z_frac_zero = e_z[22:0] == 23'd0;

  assign x_nan  = x_exp_ones & ~x_frac_zero;
  assign x_snan = x_nan & ~e_x[22];
  assign x_inf  = x_exp_ones & x_frac_zero;
  assign x_zero = x_exp_zero & x_frac_zero;
  assign y_nan  = y_exp_ones & ~y_frac_zero;
  assign y_snan = y_nan & ~e_y[22];
  assign y_inf  = y_exp_ones & y_frac_zero;
  assign y_zero = y_exp_zero & y_frac_zero;
  assign z_nan  = z_exp_ones & ~z_frac_zero;
  assign z_snan = z_nan & ~e_z[22];
  assign z_inf  = z_exp_ones & z_frac_zero;
  assign z_zero = z_exp_zero & z_frac_zero;

  // Subnormals take exponent 1 with a zero hidden bit
  assign x_exp = x_exp_zero ? 8'd1 : e_x[30:23];
  assign y_exp = y_exp_zero ? 8'd1 : e_y[30:23];
  assign z_exp = z_exp_zero ? 8'd1 : e_z[30:23];

  // MISCELLANEOUS OPERATIONS
  logic [31:0] misc_result, int_magnitude;
  logic        misc_invalid, int_negative;

  wg_fma_misc u_misc (
    .op            (in_op),
    .a             (in_a),
    .b             (in_b),
    .result        (misc_result),
    .invalid       (misc_invalid),
    .int_magnitude (int_magnitude),
    .int_negative  (int_negative)
  );

  // SIGNS
  logic e_use_addend, e_product_sign, e_addend_sign, e_subtract;

  assign e_use_addend   = e_fused & ~e_mul;
  assign e_product_sign = e_to_float ? int_negative : (e_x[31] ^ e_y[31] ^ e_negate_product);
  // FMUL and FCVT.S.W take a zero addend of the product sign, which keeps a zero product exact in RDN.
  assign e_addend_sign  = e_use_addend ? (e_z[31] ^ e_negate_addend) : e_product_sign;
  assign e_subtract     = e_to_int ? (e_z[31] & ~z_nan) : (e_product_sign ^ e_addend_sign);

  // MULTIPLIER
  logic [47:0] tree_sum, tree_carry;

  wg_fma_mul u_mul (
    .multiplicand ({~x_exp_zero, e_x[22:0]}),
    .multiplier   ({~y_exp_zero, e_y[22:0]}),
    .sum_row      (tree_sum),
    .carry_row    (tree_carry)
  );

  // EXPONENTS AND ALIGNMENT
  logic               e_product_zero, e_tiny, e_addend_above;
  logic [8:0]         e_exp_sum;
  logic signed [10:0] e_align, e_align_convert;
  logic [6:0]         e_shift;
  logic [8:0]         e_exponent;

  // The product exponent is e_exp_sum - 127, and magnitude bit 75 carries that exponent plus 27.
  assign e_product_zero  = x_zero | y_zero;
  assign e_exp_sum       = {1'b0, x_exp} + {1'b0, y_exp};
  assign e_tiny          = e_fused & ~e_product_zero & (e_exp_sum < 9'd101);
  assign e_align         = 11'(e_exp_sum) - 11'(z_exp) - 11'sd100;
  assign e_align_convert = 11'sd158 - 11'(z_exp);

  // An addend far above the product is held at the top, and then it sets the exponent.
  assign e_addend_above = e_use_addend & ~z_zero & (e_align < 0);

  always_comb begin
    if (e_to_int) begin
      e_shift    = (e_align_convert < 0) ? 7'd0 : ((e_align_convert > 11'sd76) ? 7'd76 : e_align_convert[6:0]);
      e_exponent = 9'd0;
    end else if (e_to_float) begin
      e_shift    = 7'd0;
      e_exponent = 9'd184;
    end else if (e_product_zero) begin
      e_shift    = 7'd27;
      e_exponent = 9'(z_exp) + 9'd27;
    end else if (e_tiny) begin
      e_shift    = 7'd0;
      e_exponent = (e_use_addend & ~z_zero) ? 9'(z_exp) : 9'd1;
    end else begin
      e_shift    = (e_align < 0) ? 7'd0 : ((e_align > 11'sd76) ? 7'd76 : e_align[6:0]);
      e_exponent = e_addend_above ? 9'(z_exp) : (e_exp_sum - 9'd100);
    end
  end

  // SPECIAL OPERANDS
  logic e_any_nan, e_any_snan, e_mul_invalid, e_product_inf, e_add_invalid;
  logic e_special_nan, e_special_inf, e_special_sign, e_invalid;

  assign e_any_nan      = x_nan | y_nan | (e_use_addend & z_nan);
  assign e_any_snan     = x_snan | y_snan | (e_use_addend & z_snan);
  assign e_mul_invalid  = (x_inf & y_zero) | (x_zero & y_inf);
  assign e_product_inf  = x_inf | y_inf;
  assign e_add_invalid  = e_product_inf & ~x_nan & ~y_nan & e_use_addend & z_inf & e_subtract;
  assign e_special_nan  = e_fused & (e_any_nan | e_mul_invalid | e_add_invalid);
  assign e_special_inf  = e_fused & (e_product_inf | (e_use_addend & z_inf));
  assign e_special_sign = e_product_inf ? e_product_sign : e_addend_sign;

  assign e_invalid = e_misc ? misc_invalid : (e_fused & (e_any_snan | e_mul_invalid | e_add_invalid));

  // FLOAT-TO-INTEGER LIMITS
  logic e_saturate;

  always_comb begin
    if (z_nan) begin
      e_saturate = 1'b1;
    end else if (e_unsigned) begin
      e_saturate = e_z[31] ? (e_z[30:23] >= 8'd127) : (e_z[30:23] >= 8'd159);
    end else begin
      e_saturate = (e_z[30:23] >= 8'd158) & ~(e_z[31] & (e_z[30:0] == 31'h4F00_0000));
    end
  end

  // ROW SOURCES
  logic [47:0] e_rows_sum, e_rows_carry;

  // Non-fused operations ride through the product rows, so the adders pass them unchanged.
  always_comb begin
    if (e_fused) begin
      e_rows_sum   = tree_sum;
      e_rows_carry = tree_carry;
    end else if (e_to_float) begin
      e_rows_sum   = {int_magnitude, 16'd0};
      e_rows_carry = 48'd0;
    end else if (e_misc) begin
      e_rows_sum   = {16'd0, misc_result};
      e_rows_carry = 48'd0;
    end else begin
      e_rows_sum   = 48'd0;
      e_rows_carry = 48'd0;
    end
  end

  // ==========================================================================
  // STAGE S2
  // ==========================================================================

  logic        s2_valid;
  logic [47:0] s2_rows_sum, s2_rows_carry;
  logic [23:0] s2_addend;
  logic [6:0]  s2_shift;
  logic [8:0]  s2_exponent;
  logic        s2_tiny, s2_misc, s2_to_int, s2_unsigned, s2_saturate;
  logic [2:0]  s2_rm;
  logic        s2_product_sign, s2_subtract;
  logic        s2_special_nan, s2_special_inf, s2_special_sign, s2_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s2_rows_sum     <= e_rows_sum;
      s2_rows_carry   <= e_rows_carry;
      s2_addend       <= (e_use_addend | e_to_int) ? {~z_exp_zero, e_z[22:0]} : 24'd0;
      s2_shift        <= e_shift;
      s2_exponent     <= e_exponent;
      s2_tiny         <= e_tiny;
      s2_misc         <= e_misc;
      s2_to_int       <= e_to_int;
      s2_unsigned     <= e_unsigned;
      s2_saturate     <= e_saturate;
      s2_rm           <= in_rm;
      s2_product_sign <= e_product_sign;
      s2_subtract     <= (e_fused | e_to_int | e_to_float) & e_subtract;
      s2_special_nan  <= e_special_nan;
      s2_special_inf  <= e_special_inf;
      s2_special_sign <= e_special_sign;
      s2_invalid      <= e_invalid;
    end
  end

  // PRODUCT
  logic [47:0] s2_row_total, s2_product;

  wg_fma_adder #(.WIDTH(48)) u_product_adder (
    .a            (s2_rows_sum),
    .b            (s2_rows_carry),
    .sum          (s2_row_total),
    .sum_plus_one ()
  );

  assign s2_product = s2_tiny ? 48'd1 : s2_row_total;

  // ALIGN ADDEND
  logic [75:0] s2_aligned;
  logic [23:0] s2_lost_mask;
  logic        s2_sticky;

  assign s2_aligned = {s2_addend, 52'd0} >> s2_shift;

  // Addend bits that fall below the field only reach the sticky bit.
  assign s2_lost_mask = (s2_shift > 7'd52) ? ~(24'hFF_FFFF << (s2_shift - 7'd52)) : 24'd0;
  assign s2_sticky    = |(s2_addend & s2_lost_mask);

  // ==========================================================================
  // STAGE S3
  // ==========================================================================

  logic        s3_valid;
  logic [47:0] s3_product;
  logic [75:0] s3_addend;
  logic        s3_sticky;
  logic [8:0]  s3_exponent;
  logic        s3_misc, s3_to_int, s3_unsigned, s3_saturate;
  logic [2:0]  s3_rm;
  logic        s3_product_sign, s3_subtract;
  logic        s3_special_nan, s3_special_inf, s3_special_sign, s3_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_product      <= s2_product;
      s3_addend       <= s2_aligned;
      s3_sticky       <= s2_sticky;
      s3_exponent     <= s2_exponent;
      s3_misc         <= s2_misc;
      s3_to_int       <= s2_to_int;
      s3_unsigned     <= s2_unsigned;
      s3_saturate     <= s2_saturate;
      s3_rm           <= s2_rm;
      s3_product_sign <= s2_product_sign;
      s3_subtract     <= s2_subtract;
      s3_special_nan  <= s2_special_nan;
      s3_special_inf  <= s2_special_inf;
      s3_special_sign <= s2_special_sign;
      s3_invalid      <= s2_invalid;
    end
  end

  // ADD AND COUNT
  logic [75:0] s3_magnitude;
  logic        s3_negative, s3_zero, s3_convert_increment, s3_convert_inexact;
  logic [6:0]  s3_shift;

  wg_fma_add u_add (
    .product           (s3_product),
    .addend            (s3_addend),
    .addend_sticky     (s3_sticky),
    .subtract          (s3_subtract),
    .convert           (s3_to_int),
    .rounding_mode     (s3_rm),
    .exponent          (s3_exponent),
    .magnitude         (s3_magnitude),
    .negative          (s3_negative),
    .zero              (s3_zero),
    .shift             (s3_shift),
    .convert_increment (s3_convert_increment),
    .convert_inexact   (s3_convert_inexact)
  );

  // ==========================================================================
  // STAGE S4
  // ==========================================================================

  logic        s4_valid;
  logic [75:0] s4_magnitude;
  logic [6:0]  s4_shift;
  logic [8:0]  s4_exponent;
  logic        s4_sticky, s4_zero, s4_sign, s4_zero_sign;
  logic        s4_misc, s4_to_int, s4_unsigned, s4_saturate, s4_subtract;
  logic [2:0]  s4_rm;
  logic        s4_special_nan, s4_special_inf, s4_special_sign, s4_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_magnitude    <= s3_magnitude;
      s4_shift        <= s3_shift;
      s4_exponent     <= s3_exponent;
      s4_sticky       <= s3_to_int ? s3_convert_inexact : s3_sticky;
      s4_zero         <= s3_zero;
      s4_sign         <= s3_product_sign ^ s3_negative;
      s4_zero_sign    <= s3_subtract ? (s3_rm == RDN) : s3_product_sign;
      s4_misc         <= s3_misc;
      s4_to_int       <= s3_to_int;
      s4_unsigned     <= s3_unsigned;
      s4_saturate     <= s3_saturate | (s3_unsigned & s3_subtract & s3_convert_increment);
      s4_subtract     <= s3_subtract;
      s4_rm           <= s3_rm;
      s4_special_nan  <= s3_special_nan;
      s4_special_inf  <= s3_special_inf;
      s4_special_sign <= s3_special_sign;
      s4_invalid      <= s3_invalid;
    end
  end

  // NORMALIZE AND ROUND
  logic [31:0] s4_rounded;
  logic        s4_overflow, s4_underflow, s4_inexact;

  wg_fma_round u_round (
    .magnitude     (s4_magnitude),
    .shift         (s4_shift),
    .exponent      (s4_exponent),
    .sticky        (s4_sticky),
    .sign          (s4_sign),
    .rounding_mode (s4_rm),
    .result        (s4_rounded),
    .overflow      (s4_overflow),
    .underflow     (s4_underflow),
    .inexact       (s4_inexact)
  );

  // RESULT SELECT
  logic [31:0] s4_limit;

  assign s4_limit = s4_subtract ? {~s4_unsigned, 31'd0} : {s4_unsigned, 31'h7FFF_FFFF};

  always_comb begin
    if (s4_misc) begin
      out_result = s4_magnitude[33:2];
      out_flags  = {s4_invalid, 4'd0};
    end else if (s4_to_int) begin
      out_result = s4_saturate ? s4_limit : s4_magnitude[75:44];
      out_flags  = {s4_saturate, 3'd0, s4_sticky & ~s4_saturate};
    end else if (s4_special_nan) begin
      out_result = CANONICAL_NAN;
      out_flags  = {s4_invalid, 4'd0};
    end else if (s4_special_inf) begin
      out_result = {s4_special_sign, 8'hFF, 23'd0};
      out_flags  = 5'd0;
    end else if (s4_zero) begin
      out_result = {s4_zero_sign, 31'd0};
      out_flags  = 5'd0;
    end else begin
      out_result = s4_rounded;
      out_flags  = {2'd0, s4_overflow, s4_underflow, s4_inexact | s4_overflow};
    end
  end

  assign out_valid = s4_valid;

endmodule
