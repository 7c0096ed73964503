//==============================================================================
// halfband_tree.sv
// Pipelined signed adder tree, one register per level
//==============================================================================

module halfband_tree #(
  parameter int                   COUNT      = 2,
  parameter int                   WIDTH      = 32,
  parameter int                   LEVELS     = 1,
  parameter logic [COUNT-1:0]     NEGATE     = '0,
  parameter logic [COUNT-1:0][7:0] LEAF_WIDTH = '0
) (
  input  logic                               clk,
  input  logic signed [COUNT-1:0][WIDTH-1:0] terms,
  output logic signed [WIDTH-1:0]            total
);

  localparam int MAX_NODES = 64;

  function automatic int nodes_at(input int level);
    int nodes = COUNT;
    for (int l = 0; l < level; l++) nodes = (nodes + 1) / 2;
    return nodes;
  endfunction

  // A node takes the sign of its leftmost leaf and is one bit wider than its
  // wider child, so every sum is built at the width it needs.
  function automatic int node_width(input int level, input int index);
    int width [MAX_NODES];
    int nodes = COUNT;
    for (int k = 0; k < COUNT; k++)
      width[k] = (LEAF_WIDTH[k] != 0 && int'(LEAF_WIDTH[k]) < WIDTH) ? int'(LEAF_WIDTH[k]) : WIDTH;
    for (int l = 0; l < level; l++) begin
      for (int k = 0; k < (nodes + 1) / 2; k++) begin
        if (2 * k + 1 < nodes)
          width[k] = ((width[2*k] > width[2*k+1]) ? width[2*k] : width[2*k+1]) + 1;
        else
          width[k] = width[2*k];
        if (width[k] > WIDTH) width[k] = WIDTH;
      end
      nodes = (nodes + 1) / 2;
    end
    return width[index];
  endfunction

  function automatic bit negative(input int level, input int index);
    return NEGATE[index << level];
  endfunction

  if (nodes_at(LEVELS) != 1 || COUNT > MAX_NODES) begin : g_check
    $error("halfband_tree: LEVELS too small for COUNT");
  end

  if (NEGATE[0]) begin : g_sign_check
    $error("halfband_tree: the first term must be added");
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic signed [nodes_at(level)-1:0][WIDTH-1:0] node;

    if (level == 0) begin : g_leaf
      assign node = terms;
    end else begin : g_sum
      for (genvar k = 0; k < nodes_at(level); k++) begin : g_node
        localparam int NODE = node_width(level, k);

        if (2 * k + 1 < nodes_at(level - 1)) begin : g_add
          logic signed [NODE-1:0] left, right;

          assign left  = NODE'(g_level[level-1].node[2*k]);
          assign right = NODE'(g_level[level-1].node[2*k+1]);

          if (negative(level - 1, 2 * k) == negative(level - 1, 2 * k + 1)) begin : g_plus
            always_ff @(posedge clk) node[k] <= WIDTH'(left + right);
          end else begin : g_minus
            always_ff @(posedge clk) node[k] <= WIDTH'(left - right);
          end
        end else begin : g_pass
          always_ff @(posedge clk)
            node[k] <= g_level[level-1].node[2*k];
        end
      end
    end
  end

  assign total = g_level[LEVELS].node[0];

endmodule
