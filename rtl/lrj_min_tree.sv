module lrj_min_tree
  import lrj_pkg::*;
(
  input  logic                          clk,
  input  logic [CANDIDATES-1:0][15:0]   leaves,
  output logic [15:0]                   minimum,
  output logic [POSITION_BITS-1:0]      position
);

  localparam int LEVELS = POSITION_BITS;

  // registers after levels 2 and 5 and at the root
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = (CANDIDATES + (1 << level) - 1) >> level;
    localparam int INPUTS = (CANDIDATES + (1 << (level - 1)) - 1) >> (level - 1);
    localparam bit REGISTERED = (level == 2) || (level == 5) || (level == LEVELS);

    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic [15:0]      left;
      logic [15:0]      next_value;
      logic [level-1:0] next_index;
      logic [15:0]      value;
      logic [level-1:0] index;

      if (level == 1) begin : g_leaf
        assign left = leaves[2 * node];
      end else begin : g_inner
        assign left = g_level[level-1].g_node[2 * node].value;
      end

      // the lower position wins a tie
      if (2 * node + 1 < INPUTS) begin : g_pair
        logic [15:0] right;
        logic        right_wins;

        if (level == 1) begin : g_leaf
          assign right = leaves[2 * node + 1];
          assign next_index = right_wins;
        end else begin : g_inner
          assign right = g_level[level-1].g_node[2 * node + 1].value;
          assign next_index = right_wins ? {1'b1, g_level[level-1].g_node[2 * node + 1].index} : {1'b0, g_level[level-1].g_node[2 * node].index};
        end

        assign right_wins = right < left;
        assign next_value = right_wins ? right : left;
      end else begin : g_single
        if (level == 1) begin : g_leaf
          assign next_index = 1'b0;
        end else begin : g_inner
          assign next_index = {1'b0, g_level[level-1].g_node[2 * node].index};
        end

        assign next_value = left;
      end

      if (REGISTERED) begin : g_register
        always_ff @(posedge clk) begin
          value <= next_value;
          index <= next_index;
        end
      end else begin : g_wire
        assign value = next_value;
        assign index = next_index;
      end
    end
  end

  assign minimum = g_level[LEVELS].g_node[0].value;
  assign position = g_level[LEVELS].g_node[0].index;

endmodule
