// Han-Carlson prefix adder giving both a + b and a + b + 1.
module wg_fma_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;

  assign propagate = a ^ b;

  // PREFIX TREE
  for (genvar level = 0; level <= LEVELS + 1; level++) begin : g_level
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    if (level == 0) begin : g_leaf
      assign group_generate  = a & b;
      assign group_propagate = propagate;
    end else begin : g_node
      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        localparam int SPAN    = (level == 1 || level == LEVELS + 1) ? 1 : (1 << (level - 1));
        localparam bit COMBINE = (level == LEVELS + 1) ? (i % 2 == 0 && i >= 2) : (i % 2 == 1 && i >= SPAN);

        if (COMBINE) begin : g_combine
          assign group_generate[i]  = g_level[level-1].group_generate[i] |
                                      (g_level[level-1].group_propagate[i] & g_level[level-1].group_generate[i-SPAN]);
          assign group_propagate[i] = g_level[level-1].group_propagate[i] & g_level[level-1].group_propagate[i-SPAN];
        end else begin : g_pass
          assign group_generate[i]  = g_level[level-1].group_generate[i];
          assign group_propagate[i] = g_level[level-1].group_propagate[i];
        end
      end
    end
  end

  // SUMS
  logic [WIDTH-1:0] carry, carry_plus_one;

  assign carry          = {g_level[LEVELS+1].group_generate[WIDTH-2:0], 1'b0};
  assign carry_plus_one = {g_level[LEVELS+1].group_generate[WIDTH-2:0] | g_level[LEVELS+1].group_propagate[WIDTH-2:0], 1'b1};
  assign sum            = propagate ^ carry;
  assign sum_plus_one   = propagate ^ carry_plus_one;

endmodule
