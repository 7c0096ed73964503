//==============================================================================
// halfband_tree.sv
// Pipelined adder tree, one register per level
//==============================================================================

module halfband_tree #(
  parameter int COUNT  = 2,
  parameter int WIDTH  = 32,
  parameter int LEVELS = 1
) (
  input  logic                               clk,
  input  logic signed [COUNT-1:0][WIDTH-1:0] terms,
  output logic signed [WIDTH-1:0]            total
);

  function automatic int nodes_at(input int level);
    int nodes = COUNT;
    for (int l = 0; l < level; l++) nodes = (nodes + 1) / 2;
    return nodes;
  endfunction

  if (nodes_at(LEVELS) != 1) begin : g_check
    $error("halfband_tree: LEVELS too small for COUNT");
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic signed [nodes_at(level)-1:0][WIDTH-1:0] node;

    if (level == 0) begin : g_leaf
      assign node = terms;
    end else begin : g_sum
      for (genvar k = 0; k < nodes_at(level); k++) begin : g_node
        if (2 * k + 1 < nodes_at(level - 1)) begin : g_add
          always_ff @(posedge clk)
            node[k] <= g_level[level-1].node[2*k] + g_level[level-1].node[2*k+1];
        end else begin : g_pass
          always_ff @(posedge clk)
            node[k] <= g_level[level-1].node[2*k];
        end
      end
    end
  end

  assign total = g_level[LEVELS].node[0];

endmodule
