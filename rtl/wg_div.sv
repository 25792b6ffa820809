// FP32 divide and square root by radix-4 digit recurrence.
module wg_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sqrt,
  input  logic [2:0]  in_rm,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [4:0]  in_rd,
  output logic        busy,
  output logic [4:0]  write_in,
  output logic        out_valid,
  output logic [31:0] out_result,
  output logic [4:0]  out_flags,
  output logic [4:0]  out_rd
);

  localparam logic [2:0] RNE = 3'd0;
  localparam logic [2:0] RTZ = 3'd1;
  localparam logic [2:0] RDN = 3'd2;
  localparam logic [2:0] RUP = 3'd3;
  localparam logic [2:0] RMM = 3'd4;

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_NAN  = 2'd1;
  localparam logic [1:0] SPECIAL_INF  = 2'd2;
  localparam logic [1:0] SPECIAL_ZERO = 2'd3;

  // write_in during each step, counted down from 17 in the cycle after E.
  // The operands are only registered in E, because they arrive late through
  // the pipeline's forwarding mux; classes and normalization follow in step 17.
  localparam logic [4:0] STEP_CLASSIFY  = 5'd17;
  localparam logic [4:0] STEP_NORMALIZE = 5'd16;
  localparam logic [4:0] STEP_INIT      = 5'd15;
  localparam logic [4:0] STEP_LAST_ITER = 5'd3;
  localparam logic [4:0] STEP_DENORMAL  = 5'd2;
  localparam logic [4:0] STEP_ROUND     = 5'd1;
  localparam logic [4:0] IDLE           = 5'd31;

  logic [25:0] remainder;        // partial remainder, never negative
  logic [24:0] quotient;         // quotient or root digits, leading 1
  logic [23:0] divisor;          // divisor, or the radicand bits still to come
  logic [9:0]  exponent;         // signed, unbiased
  logic        sign;
  logic [2:0]  rm;
  logic        sqrt;
  // Synthesis would recode special as a one-hot state machine, whose bits the
  // comparison of the netlist with the RTL cannot pair, so it is kept binary.
  (* fsm_encoding = "none" *)
  logic [1:0]  special;
  logic        invalid;
  logic        divide_by_zero;
  logic        tiny;
  logic [4:0]  rd;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  logic accept;

  assign accept = in_valid & ~busy;

  // SEQUENCE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      write_in <= IDLE;
    end else if (accept) begin
      busy     <= 1'b1;
      write_in <= STEP_CLASSIFY;
    end else if (busy && write_in == 5'd0) begin
      busy     <= 1'b0;
      write_in <= IDLE;
    end else if (busy) begin
      write_in <= write_in - 5'd1;
    end
  end

  assign out_valid = busy & (write_in == 5'd0);
  assign out_rd    = rd;

  // OPERAND CLASSES

  logic [7:0]  a_biased;
  logic [7:0]  b_biased;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic        a_signalling;
  logic        b_signalling;
  logic        quotient_sign;

  assign a_biased      = operand_a[30:23];
  assign b_biased      = operand_b[30:23];
  assign a_zero        = (a_biased == 8'd0) & (operand_a[22:0] == 23'd0);
  assign b_zero        = (b_biased == 8'd0) & (operand_b[22:0] == 23'd0);
  assign a_inf         = (&a_biased) & (operand_a[22:0] == 23'd0);
  assign b_inf         = (&b_biased) & (operand_b[22:0] == 23'd0);
  assign a_nan         = (&a_biased) & (operand_a[22:0] != 23'd0);
  assign b_nan         = (&b_biased) & (operand_b[22:0] != 23'd0);
  assign a_signalling  = a_nan & ~operand_a[22];
  assign b_signalling  = b_nan & ~operand_b[22];
  assign quotient_sign = operand_a[31] ^ operand_b[31];

  logic [1:0] load_special;
  logic       load_invalid;
  logic       load_divide_by_zero;
  logic       load_sign;

  always_comb begin
    load_special        = SPECIAL_NONE;
    load_invalid        = 1'b0;
    load_divide_by_zero = 1'b0;
    load_sign           = sqrt ? operand_a[31] : quotient_sign;
    if (sqrt) begin
      if (a_nan) begin
        load_special = SPECIAL_NAN;
        load_invalid = a_signalling;
      end else if (operand_a[31] && !a_zero) begin
        load_special = SPECIAL_NAN;
        load_invalid = 1'b1;
      end else if (a_inf) begin
        load_special = SPECIAL_INF;
      end else if (a_zero) begin
        load_special = SPECIAL_ZERO;
      end
    end else begin
      if (a_nan || b_nan) begin
        load_special = SPECIAL_NAN;
        load_invalid = a_signalling | b_signalling;
      end else if ((a_inf && b_inf) || (a_zero && b_zero)) begin
        load_special = SPECIAL_NAN;
        load_invalid = 1'b1;
      end else if (a_inf || b_zero) begin
        load_special        = SPECIAL_INF;
        load_divide_by_zero = b_zero & ~a_inf;
      end else if (a_zero || b_inf) begin
        load_special = SPECIAL_ZERO;
      end
    end
  end

  // NORMALIZER

  // One normalizer serves the dividend in step 17 and the divisor in step 16.
  logic [23:0] normalize_in;
  logic [23:0] normalize_out;
  logic [23:0] shift16;
  logic [23:0] shift8;
  logic [23:0] shift4;
  logic [23:0] shift2;
  logic [4:0]  leading;

  assign normalize_in = (write_in == STEP_CLASSIFY) ? {a_biased != 8'd0, operand_a[22:0]} : divisor;

  assign leading[4]    = (normalize_in[23:8] == 16'd0);
  assign shift16       = leading[4] ? {normalize_in[7:0], 16'd0} : normalize_in;
  assign leading[3]    = (shift16[23:16] == 8'd0);
  assign shift8        = leading[3] ? {shift16[15:0], 8'd0} : shift16;
  assign leading[2]    = (shift8[23:20] == 4'd0);
  assign shift4        = leading[2] ? {shift8[19:0], 4'd0} : shift8;
  assign leading[1]    = (shift4[23:22] == 2'd0);
  assign shift2        = leading[1] ? {shift4[21:0], 2'd0} : shift4;
  assign leading[0]    = ~shift2[23];
  assign normalize_out = leading[0] ? {shift2[22:0], 1'b0} : shift2;

  logic [9:0] a_exponent;
  logic [9:0] b_biased_field;

  // Subnormals take exponent field 1 before normalization.
  assign a_exponent     = {2'd0, a_biased | {7'd0, a_biased == 8'd0}} - 10'd127 - {5'd0, leading};
  assign b_biased_field = {2'd0, b_biased | {7'd0, b_biased == 8'd0}};

  // RECURRENCE

  logic [29:0] partial;
  logic [29:0] subtrahend_one;
  logic [29:0] subtrahend_two;
  logic [29:0] subtrahend_three;
  logic [30:0] trial_one;
  logic [30:0] trial_two;
  logic [30:0] trial_three;
  logic [1:0]  digit;
  logic [25:0] next_remainder;

  // Square root subtracts 8S+1, 16S+4 and 24S+9 from 16R plus the next four
  // radicand bits. 24S+9 is formed as (8S+1) + (16S+8).
  always_comb begin
    if (sqrt) begin
      partial          = {remainder, divisor[23:20]};
      subtrahend_one   = {2'd0, quotient, 3'b001};
      subtrahend_two   = {1'd0, quotient, 4'b0100};
      subtrahend_three = {1'd0, quotient, 4'b1000};
    end else if (write_in == STEP_INIT) begin
      partial          = {3'd0, remainder, 1'b0};
      subtrahend_one   = {6'd0, divisor};
      subtrahend_two   = {5'd0, divisor, 1'b0};
      subtrahend_three = {5'd0, divisor, 1'b0};
    end else begin
      partial          = {2'd0, remainder, 2'd0};
      subtrahend_one   = {6'd0, divisor};
      subtrahend_two   = {5'd0, divisor, 1'b0};
      subtrahend_three = {5'd0, divisor, 1'b0};
    end
  end

  // Carry-select halves keep the three trial subtractions inside one cycle.
  function automatic logic [30:0] add_select(input logic [30:0] x, input logic [30:0] y, input logic carry_in);
    logic [15:0] low;
    logic [15:0] high_zero;
    logic [15:0] high_one;
    low       = {1'b0, x[14:0]} + {1'b0, y[14:0]} + {15'd0, carry_in};
    high_zero = x[30:15] + y[30:15];
    high_one  = x[30:15] + y[30:15] + 16'd1;
    return {low[15] ? high_one : high_zero, low[14:0]};
  endfunction

  logic [30:0] three_sum;
  logic [30:0] three_carry;
  logic [30:0] partial_wide;
  logic [30:0] minus_one;
  logic [30:0] minus_two;
  logic [30:0] minus_three;

  assign partial_wide = {1'b0, partial};
  assign minus_one    = ~{1'b0, subtrahend_one};
  assign minus_two    = ~{1'b0, subtrahend_two};
  assign minus_three  = ~{1'b0, subtrahend_three};
  assign three_sum    = partial_wide ^ minus_one ^ minus_three;
  assign three_carry  = {(partial_wide[29:0] & minus_one[29:0]) | (partial_wide[29:0] & minus_three[29:0]) | (minus_one[29:0] & minus_three[29:0]), 1'b1};

  assign trial_one   = add_select(partial_wide, minus_one, 1'b1);
  assign trial_two   = add_select(partial_wide, minus_two, 1'b1);
  assign trial_three = add_select(three_sum, three_carry, 1'b1);

  always_comb begin
    if (!trial_three[30]) begin
      digit          = 2'd3;
      next_remainder = trial_three[25:0];
    end else if (!trial_two[30]) begin
      digit          = 2'd2;
      next_remainder = trial_two[25:0];
    end else if (!trial_one[30]) begin
      digit          = 2'd1;
      next_remainder = trial_one[25:0];
    end else begin
      digit          = 2'd0;
      next_remainder = partial[25:0];
    end
  end

  // DENORMALIZE

  logic [9:0]  biased;
  logic [4:0]  denormal_shift;
  logic [24:0] shifted;
  logic [24:0] lost_mask;
  logic        sticky;
  logic        unbounded_up;
  logic        unbounded_carry;

  assign biased = exponent + 10'd127;

  always_comb begin
    if (!biased[9] && biased != 10'd0) begin
      denormal_shift = 5'd0;
    end else if ($signed(biased) < -10'sd29) begin
      denormal_shift = 5'd31;
    end else begin
      denormal_shift = 5'(10'd1 - biased);
    end
  end

  assign shifted   = quotient >> denormal_shift;
  assign lost_mask = ~(25'h1FFFFFF << denormal_shift);
  assign sticky    = remainder != 26'd0;

  // Tininess is detected after rounding, so an exponent of 0 is not tiny when
  // rounding the full significand carries into 2^-126.
  always_comb begin
    case (rm)
      RNE:     unbounded_up = quotient[0] & (sticky | quotient[1]);
      RDN:     unbounded_up = (quotient[0] | sticky) & sign;
      RUP:     unbounded_up = (quotient[0] | sticky) & ~sign;
      RMM:     unbounded_up = quotient[0];
      default: unbounded_up = 1'b0;
    endcase
  end

  assign unbounded_carry = (&quotient[24:1]) & unbounded_up;

  // ROUND AND PACK

  logic [23:0] mantissa;
  logic        guard;
  logic        inexact;
  logic        round_up;
  logic [30:0] packed_magnitude;
  logic        overflow;
  logic        overflow_to_max;
  logic [31:0] result;
  logic [4:0]  flags;

  assign mantissa = quotient[24:1];
  assign guard    = quotient[0];
  assign inexact  = guard | remainder[0];

  always_comb begin
    case (rm)
      RNE:     round_up = guard & (remainder[0] | mantissa[0]);
      RDN:     round_up = inexact & sign;
      RUP:     round_up = inexact & ~sign;
      RMM:     round_up = guard;
      default: round_up = 1'b0;
    endcase
  end

  assign packed_magnitude = {exponent[7:0], 23'd0} + {7'd0, mantissa} + {30'd0, round_up};
  assign overflow         = (exponent >= 10'd254) | (&packed_magnitude[30:23]);
  assign overflow_to_max  = (rm == RTZ) | (rm == RDN & ~sign) | (rm == RUP & sign);

  always_comb begin
    flags = {invalid, divide_by_zero, 3'd0};
    case (special)
      SPECIAL_NAN:  result = 32'h7FC00000;
      SPECIAL_INF:  result = {sign, 31'h7F800000};
      SPECIAL_ZERO: result = {sign, 31'd0};
      default: begin
        if (overflow) begin
          result = overflow_to_max ? {sign, 31'h7F7FFFFF} : {sign, 31'h7F800000};
          flags  = 5'b00101;
        end else begin
          result = {sign, packed_magnitude};
          flags  = {3'd0, tiny & inexact, inexact};
        end
      end
    endcase
  end

  // DATAPATH REGISTERS

  always_ff @(posedge clk) begin
    if (accept) begin
      operand_a <= in_a;
      operand_b <= in_b;
      rm        <= in_rm;
      sqrt      <= in_sqrt;
      rd        <= in_rd;
    end else if (busy) begin
      if (write_in == STEP_CLASSIFY) begin
        remainder      <= {2'd0, normalize_out};
        divisor        <= {b_biased != 8'd0, operand_b[22:0]};
        exponent       <= sqrt ? a_exponent : a_exponent - b_biased_field + 10'd127;
        sign           <= load_sign;
        special        <= load_special;
        invalid        <= load_invalid;
        divide_by_zero <= load_divide_by_zero;
      end else if (write_in == STEP_NORMALIZE) begin
        if (!sqrt) begin
          divisor  <= normalize_out;
          exponent <= exponent + {5'd0, leading};
        end
      end else if (write_in == STEP_INIT) begin
        quotient <= 25'd1;
        if (sqrt) begin
          // An odd exponent moves one bit into the radicand's integer part.
          exponent <= {exponent[9], exponent[9:1]};
          if (exponent[0]) begin
            remainder <= {25'd0, 1'b1} + {25'd0, remainder[22]};
            divisor   <= {remainder[21:0], 2'd0};
          end else begin
            remainder <= 26'd0;
            divisor   <= {remainder[22:0], 1'b0};
          end
        end else if (!trial_two[30]) begin
          remainder <= trial_two[26:1];
        end else begin
          remainder <= trial_one[25:0];
          exponent  <= exponent - 10'd1;
        end
      end else if (write_in >= STEP_LAST_ITER) begin
        remainder <= next_remainder;
        quotient  <= {quotient[22:0], digit};
        if (sqrt) begin
          divisor <= {divisor[19:0], 4'd0};
        end
      end else if (write_in == STEP_DENORMAL) begin
        quotient  <= shifted;
        remainder <= {25'd0, sticky | ((quotient & lost_mask) != 25'd0)};
        exponent  <= (!biased[9] && biased != 10'd0) ? biased - 10'd1 : 10'd0;
        tiny      <= biased[9] | ((biased == 10'd0) & ~unbounded_carry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && write_in == STEP_ROUND) begin
      out_result <= result;
      out_flags  <= flags;
    end
  end

endmodule
