// Leading-zero counter built as a tree of two-way merges.
module wg_fma_lzc #(
  parameter int WIDTH = 76
) (
  input  logic [WIDTH-1:0]           value,
  output logic [$clog2(WIDTH+1)-1:0] count       // WIDTH when value is zero
);

  localparam int DEPTH = $clog2(WIDTH + 1);
  localparam int SIZE  = 1 << DEPTH;

  // A one just below the value caps the count at WIDTH.
  logic [SIZE-1:0] padded;

  assign padded = {value, 1'b1, {(SIZE - WIDTH - 1){1'b0}}};

  for (genvar level = 1; level <= DEPTH; level++) begin : g_level
    localparam int NODES = SIZE >> level;

    logic [NODES-1:0] zero;
    logic [level-1:0] counts [NODES];

    for (genvar i = 0; i < NODES; i++) begin : g_node
      if (level == 1) begin : g_pair
        logic upper, lower;

        assign upper     = padded[SIZE-1-2*i];
        assign lower     = padded[SIZE-2-2*i];
        assign zero[i]   = ~upper & ~lower;
        assign counts[i] = ~upper;
      end else begin : g_merge
        logic upper_zero;

        assign upper_zero = g_level[level-1].zero[2*i];
        assign zero[i]    = upper_zero & g_level[level-1].zero[2*i+1];
        assign counts[i]  = upper_zero ? {1'b1, g_level[level-1].counts[2*i+1]}
                                       : {1'b0, g_level[level-1].counts[2*i]};
      end
    end
  end

  assign count = g_level[DEPTH].counts[0];

endmodule
