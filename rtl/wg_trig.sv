// Sine, cosine and arctangent by table lookup and quadratic interpolation.
module wg_trig (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [31:0] in_a,
  input  logic [4:0]  in_rd,
  output logic        out_valid,
  output logic [31:0] out_result,
  output logic [4:0]  out_flags,
  output logic [4:0]  out_rd,
  output logic        sin_clk_en,
  output logic        sin_men,
  output logic        sin_wen,
  output logic [7:0]  sin_addr,
  output logic [47:0] sin_din,
  input  logic [47:0] sin_q,
  output logic        atan_clk_en,
  output logic        atan_men,
  output logic        atan_wen,
  output logic [7:0]  atan_addr,
  output logic [47:0] atan_din,
  input  logic [47:0] atan_q,
  input  logic        host_req,
  input  logic        host_we,
  input  logic        host_sel_atan,
  input  logic [7:0]  host_index,
  input  logic [47:0] host_wdata,
  output logic        host_rvalid,
  output logic [47:0] host_rdata
);

  // 2/pi to 31 bits (1367130551) in signed digits, bit position and sign
  localparam int DIGITS = 11;
  localparam int DIGIT_SHIFT [DIGITS] = '{0, 3, 6, 9, 14, 16, 18, 23, 25, 28, 30};
  localparam bit DIGIT_NEGATIVE [DIGITS] = '{1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0};
  localparam int NEGATIVE_DIGITS = 6;

  // CARRY-SAVE TREE

  localparam int TREE_WIDTH = 42;
  localparam int TREE_ROWS = 24;

  typedef logic [TREE_WIDTH-1:0] row_t;

  function automatic logic [2*TREE_WIDTH-1:0] compress(input row_t rows [TREE_ROWS], input int count);
    row_t level [TREE_ROWS];
    row_t next [TREE_ROWS];
    int   used;
    for (int i = 0; i < TREE_ROWS; i++) level[i] = rows[i];
    while (count > 2) begin
      used = 0;
      for (int i = 0; i < TREE_ROWS; i++) next[i] = '0;
      for (int i = 0; i + 2 < count; i += 3) begin
        next[used]     = level[i] ^ level[i+1] ^ level[i+2];
        next[used + 1] = ((level[i] & level[i+1]) | (level[i] & level[i+2]) | (level[i+1] & level[i+2])) << 1;
        used += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        next[used] = level[i];
        used += 1;
      end
      for (int i = 0; i < TREE_ROWS; i++) level[i] = next[i];
      count = used;
    end
    return {level[1], level[0]};
  endfunction

  // STAGE E: UNPACK AND REDUCE

  logic [7:0]  a_biased;
  logic [22:0] a_fraction;
  logic [23:0] a_significand;
  logic        a_nan;
  logic        a_inf;
  logic        is_atan;
  logic        is_cos;
  logic        saturate;
  logic [38:0] scaled;
  row_t        product_rows [TREE_ROWS];
  logic [2*TREE_WIDTH-1:0] product_sum;
  logic [7:0]  shift;
  logic        window_zero;

  assign a_biased      = in_a[30:23];
  assign a_fraction    = in_a[22:0];
  assign a_significand = {|a_biased, a_fraction};
  assign a_nan         = (&a_biased) & (|a_fraction);
  assign a_inf         = (&a_biased) & ~(|a_fraction);
  assign is_atan       = in_op[1];
  assign is_cos        = (in_op == 2'd1);

  // A ratio of magnitude 1 or more (infinity included) is replaced by exactly 1.0.
  assign saturate = is_atan & (a_biased >= 8'd127);

  // The product keeps bits 54:16 of significand x 2/pi. Each row drops its own
  // bits below 16, which costs at most one phase LSB for |x| < 2^11. The
  // two's complement ones of the negative rows sit in the free low bits of the
  // last row. For FATAN the tree passes the ratio through in row 0.
  always_comb begin
    scaled = '0;
    for (int i = 0; i < TREE_ROWS; i++) begin
      product_rows[i] = '0;
    end
    if (saturate) begin
      product_rows[0] = row_t'(1) << 38;
    end else if (is_atan) begin
      product_rows[0] = row_t'({a_significand, 15'd0});
    end else begin
      for (int i = 0; i < DIGITS; i++) begin
        scaled = 39'((55'(a_significand) << DIGIT_SHIFT[i]) >> 16);
        product_rows[i] = DIGIT_NEGATIVE[i] ? ~row_t'(scaled) : row_t'(scaled);
      end
      product_rows[DIGITS-1][13:0] = 14'(NEGATIVE_DIGITS);
    end
    product_sum = compress(product_rows, DIGITS);
  end

  assign shift       = saturate ? 8'd55 : 8'd182 - a_biased;
  assign window_zero = ~saturate & ((a_biased < 8'd103) | (a_biased > 8'd182));

  // The product's carry-propagate add is split over two stages at bit 20.
  logic [20:0] product_low;

  assign product_low = 21'(product_sum[19:0]) + 21'(product_sum[TREE_WIDTH+19:TREE_WIDTH]);

  logic        s1_valid;
  logic        s1_atan;
  logic        s1_cos;
  logic        s1_sign;
  logic [20:0] s1_low;
  logic [18:0] s1_sum;
  logic [18:0] s1_carry;
  logic [6:0]  s1_shift;
  logic        s1_window_zero;
  logic        s1_nan;
  logic        s1_invalid;
  logic [4:0]  s1_rd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_atan        <= is_atan;
    s1_cos         <= is_cos;
    s1_sign        <= in_a[31];
    s1_low         <= product_low;
    s1_sum         <= product_sum[38:20];
    s1_carry       <= product_sum[TREE_WIDTH+38:TREE_WIDTH+20];
    s1_shift       <= shift[6:0];
    s1_window_zero <= window_zero;
    s1_nan         <= a_nan | (a_inf & ~is_atan);
    s1_invalid     <= (a_nan & ~a_fraction[22]) | (a_inf & ~is_atan);
    s1_rd          <= in_rd;
  end

  // STAGE E+1: PRODUCT AND COARSE SHIFT

  logic [38:0] product;
  logic [79:0] extended;

  assign product  = {s1_sum + s1_carry + {18'd0, s1_low[20]}, s1_low[19:0]};
  assign extended = {product, 41'd0};

  logic        s2_valid;
  logic        s2_atan;
  logic        s2_cos;
  logic        s2_sign;
  logic [32:0] s2_coarse;
  logic [2:0]  s2_shift;
  logic        s2_nan;
  logic        s2_invalid;
  logic [4:0]  s2_rd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_atan    <= s1_atan;
    s2_cos     <= s1_cos;
    s2_sign    <= s1_sign;
    s2_coarse  <= s1_window_zero ? 33'd0 : 33'(extended >> {s1_shift[6:3], 3'd0});
    s2_shift   <= s1_shift[2:0];
    s2_nan     <= s1_nan;
    s2_invalid <= s1_invalid;
    s2_rd      <= s1_rd;
  end

  // STAGE E+2: QUADRANT AND TABLE ACCESS

  logic [25:0] window;
  logic [1:0]  quadrant;
  logic [24:0] position;
  logic        negative;
  logic [7:0]  index;
  logic [16:0] fraction;

  assign window   = 26'(s2_coarse >> s2_shift);
  assign quadrant = window[25:24] + {1'b0, s2_cos};

  always_comb begin
    if (s2_atan) begin
      position = window[24:0];
      negative = s2_sign;
    end else begin
      position = quadrant[0] ? (25'h1000000 - {1'b0, window[23:0]}) : {1'b0, window[23:0]};
      negative = s2_cos ? quadrant[1] : (s2_sign ^ quadrant[1]);
    end
  end

  // Exactly 1.0 selects the end of the last segment instead of wrapping to segment 0.
  assign index    = position[24] ? 8'hFF : position[23:16];
  assign fraction = position[24] ? 17'h10000 : {1'b0, position[15:0]};

  logic sin_enable_q;
  logic atan_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_enable_q  <= 1'b0;
      atan_enable_q <= 1'b0;
    end else begin
      sin_enable_q  <= (s1_valid & ~s1_atan) | (s2_valid & ~s2_atan) | host_req;
      atan_enable_q <= (s1_valid & s1_atan) | (s2_valid & s2_atan) | host_req;
    end
  end

  // A host access is made in its request cycle so that the data returns two cycles later.
  // host_req is a flop output of the host port, so the clock enables stay one gate from a flop.
  assign sin_clk_en  = sin_enable_q | host_req;
  assign atan_clk_en = atan_enable_q | host_req;
  assign sin_men     = (s2_valid & ~s2_atan) | (host_req & ~host_sel_atan);
  assign atan_men    = (s2_valid & s2_atan) | (host_req & host_sel_atan);
  assign sin_wen     = host_req & host_we & ~host_sel_atan;
  assign atan_wen    = host_req & host_we & host_sel_atan;
  assign sin_addr    = host_req ? host_index : index;
  assign atan_addr   = host_req ? host_index : index;
  assign sin_din     = host_wdata;
  assign atan_din    = host_wdata;

  logic host_read1;
  logic host_read2;
  logic host_sel1;
  logic host_sel2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read1 <= 1'b0;
      host_read2 <= 1'b0;
    end else begin
      host_read1 <= host_req & ~host_we;
      host_read2 <= host_read1;
    end
  end

  always_ff @(posedge clk) begin
    host_sel1 <= host_sel_atan;
    host_sel2 <= host_sel1;
  end

  assign host_rvalid = host_read2;
  assign host_rdata  = host_sel2 ? atan_q : sin_q;

  logic        s3_valid;
  logic        s3_atan;
  logic        s3_negative;
  logic [16:0] s3_fraction;
  logic        s3_nan;
  logic        s3_invalid;
  logic [4:0]  s3_rd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_atan     <= s2_atan;
    s3_negative <= negative;
    s3_fraction <= fraction;
    s3_nan      <= s2_nan;
    s3_invalid  <= s2_invalid;
    s3_rd       <= s2_rd;
  end

  // STAGE E+3: SQUARE OF THE FRACTION

  logic [11:0] coarse;
  logic [23:0] coarse_square;

  assign coarse        = s3_fraction[16:5];
  assign coarse_square = coarse * coarse;

  logic        s4_valid;
  logic        s4_atan;
  logic        s4_negative;
  logic [16:0] s4_fraction;
  logic [11:0] s4_square;
  logic        s4_nan;
  logic        s4_invalid;
  logic [4:0]  s4_rd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_atan     <= s3_atan;
    s4_negative <= s3_negative;
    s4_fraction <= s3_fraction;
    s4_square   <= coarse_square[22:11];
    s4_nan      <= s3_nan;
    s4_invalid  <= s3_invalid;
    s4_rd       <= s3_rd;
  end

  // STAGE E+4: POLYNOMIAL

  logic [47:0] entry;
  logic [24:0] c0;
  logic [16:0] c1;
  logic [5:0]  c2;
  row_t        value_rows [TREE_ROWS];
  logic [2*TREE_WIDTH-1:0] value_sum;

  assign entry = s4_atan ? atan_q : sin_q;
  assign c0    = entry[47:23];
  assign c1    = entry[22:6];
  assign c2    = entry[5:0];

  // The curvature rows are subtracted. Their six two's complement ones sit
  // below c0 in the last row.
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      value_rows[i] = s4_fraction[i] ? (row_t'(c1) << (i + 1)) : '0;
    end
    for (int j = 0; j < 6; j++) begin
      value_rows[17 + j] = ~(c2[j] ? (row_t'(s4_square) << (9 + j)) : '0);
    end
    value_rows[23] = {1'b0, c0, 16'd6};
    value_sum = compress(value_rows, 24);
  end

  // The sum's carry-propagate add is split over two stages at bit 28.
  logic [28:0] total_low;

  assign total_low = 29'(value_sum[27:0]) + 29'(value_sum[TREE_WIDTH+27:TREE_WIDTH]);

  logic        s5_valid;
  logic        s5_negative;
  logic [14:0] s5_low;
  logic [13:0] s5_sum;
  logic [13:0] s5_carry;
  logic        s5_nan;
  logic        s5_invalid;
  logic [4:0]  s5_rd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_negative <= s4_negative;
    s5_low      <= total_low[28:14];
    s5_sum      <= value_sum[41:28];
    s5_carry    <= value_sum[TREE_WIDTH+41:TREE_WIDTH+28];
    s5_nan      <= s4_nan;
    s5_invalid  <= s4_invalid;
    s5_rd       <= s4_rd;
  end

  // STAGE E+5: VALUE AND NORMALIZE

  logic [27:0] value;
  logic [27:0] normal16;
  logic [27:0] normal8;
  logic [27:0] normal4;
  logic [27:0] normal2;
  logic [27:0] normal;
  logic [4:0]  leading;

  logic [13:0] total_high;

  assign total_high = s5_sum + s5_carry + {13'd0, s5_low[14]};
  assign value      = total_high[13] ? 28'h8000000 : {total_high, s5_low[13:0]};

  assign leading[4] = (value[27:12] == 16'd0);
  assign normal16   = leading[4] ? {value[11:0], 16'd0} : value;
  assign leading[3] = (normal16[27:20] == 8'd0);
  assign normal8    = leading[3] ? {normal16[19:0], 8'd0} : normal16;
  assign leading[2] = (normal8[27:24] == 4'd0);
  assign normal4    = leading[2] ? {normal8[23:0], 4'd0} : normal8;
  assign leading[1] = (normal4[27:26] == 2'd0);
  assign normal2    = leading[1] ? {normal4[25:0], 2'd0} : normal4;
  assign leading[0] = ~normal2[27];
  assign normal     = leading[0] ? {normal2[26:0], 1'b0} : normal2;

  logic        s6_valid;
  logic        s6_negative;
  logic [27:0] s6_normal;
  logic [4:0]  s6_leading;
  logic        s6_nan;
  logic        s6_invalid;
  logic [4:0]  s6_rd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_negative <= s5_negative;
    s6_normal   <= normal;
    s6_leading  <= leading;
    s6_nan      <= s5_nan;
    s6_invalid  <= s5_invalid;
    s6_rd       <= s5_rd;
  end

  // STAGE E+6: ROUND AND PACK

  logic [23:0] keep;
  logic        round_up;
  logic [30:0] magnitude;
  logic [31:0] result;

  assign keep      = s6_normal[27:4];
  assign round_up  = s6_normal[3] & ((|s6_normal[2:0]) | keep[0]);
  assign magnitude = {8'd127 - {3'd0, s6_leading}, keep[22:0]} + {30'd0, round_up};

  always_comb begin
    if (s6_nan) begin
      result = 32'h7FC00000;
    end else if (!s6_normal[27]) begin
      result = {s6_negative, 31'd0};
    end else begin
      result = {s6_negative, magnitude};
    end
  end

  logic out_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_result  <= result;
    out_invalid <= s6_invalid;
    out_rd      <= s6_rd;
  end

  assign out_flags = {out_invalid, 4'd0};

endmodule
