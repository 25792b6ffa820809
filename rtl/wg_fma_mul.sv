// Radix-4 Booth multiplier for 24-bit significands, reduced to two rows.
module wg_fma_mul (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] sum_row,
  output logic [47:0] carry_row
);

  localparam int PARTIALS = 13;
  localparam int ROWS     = PARTIALS;
  localparam int LEVELS   = 5;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  // BOOTH RECODING
  logic [26:0]          digits;
  logic [PARTIALS-1:0]  negate;
  logic [24:0]          selected [PARTIALS];

  assign digits = {2'b00, multiplier, 1'b0};

  for (genvar i = 0; i < PARTIALS; i++) begin : g_booth
    logic [2:0] triple;
    logic       one;
    logic       two;

    assign triple    = digits[2*i+2 -: 3];
    assign one       = triple[1] ^ triple[0];
    assign two       = (triple == 3'b011) | (triple == 3'b100);
    assign negate[i] = triple[2];

    assign selected[i] = (({25{one}} & {1'b0, multiplicand}) |
                          ({25{two}} & {multiplicand, 1'b0})) ^ {25{negate[i]}};
  end

  // PARTIAL PRODUCT ROWS
  logic [47:0] partial [ROWS];

  // Sign extension is folded into constant ones, and the +1 of a negated row sits in the next row.
  // The top digit never negates, because the multiplier is zero-extended.
  for (genvar i = 0; i < PARTIALS; i++) begin : g_rows
    if (i == 0) begin : g_first
      assign partial[i] = {20'd0, ~negate[i], negate[i], negate[i], selected[i]};
    end else begin : g_next
      assign partial[i] = 48'(({49'd0, 1'b1, ~negate[i], selected[i]} << (2 * i)) |
                              (76'(negate[i-1]) << (2 * i - 2)));
    end
  end

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [47:0] rows [COUNT];

    if (level == 0) begin : g_load
      for (genvar k = 0; k < COUNT; k++) begin : g_row
        assign rows[k] = partial[k];
      end
    end else begin : g_reduce
      localparam int ABOVE  = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_csa
        logic [47:0] x;
        logic [47:0] y;
        logic [47:0] z;

        assign x = g_level[level-1].rows[3*g];
        assign y = g_level[level-1].rows[3*g+1];
        assign z = g_level[level-1].rows[3*g+2];

        assign rows[2*g]   = x ^ y ^ z;
        assign rows[2*g+1] = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
      end

      for (genvar k = 0; k < ABOVE % 3; k++) begin : g_pass
        assign rows[2*GROUPS+k] = g_level[level-1].rows[3*GROUPS+k];
      end
    end
  end

  assign sum_row   = g_level[LEVELS].rows[0];
  assign carry_row = g_level[LEVELS].rows[1];

endmodule
