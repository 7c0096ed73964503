//==============================================================================
// fft_queue.sv
// Symbol requests in completion order
//==============================================================================

module fft_queue
  import ashcroft_pkg::*;
#(
  parameter int NUM_CH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [19:0]              now,

  input  logic [NUM_CH-1:0]        sym_done,
  input  symbol_info_t [NUM_CH-1:0] sym_info,

  output logic                     req_valid,
  output logic [1:0]               req_channel,
  output symbol_info_t             req_info,
  output logic [19:0]              req_stamp,
  input  logic                     req_take
);

  localparam int ORDER_DEPTH = 16;
  localparam int INFO_WIDTH  = $bits(symbol_info_t) + 20;

  // ---- Input register -------------------------------------------------------

  logic [NUM_CH-1:0]         done_q;
  symbol_info_t [NUM_CH-1:0] info_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      done_q <= '0;
    else
      done_q <= sym_done;
  end

  always_ff @(posedge clk)
    info_q <= sym_info;

  // ---- Per-channel request FIFOs --------------------------------------------

  // A channel has at most four symbols in its buffer, so four entries suffice.
  logic [NUM_CH-1:0][INFO_WIDTH-1:0] head_entry;
  logic [NUM_CH-1:0]                 channel_take;

  for (genvar channel = 0; channel < NUM_CH; channel++) begin : g_store
    logic [INFO_WIDTH-1:0] store [4];
    logic [1:0]            wr_ptr, rd_ptr;

    always_ff @(posedge clk) begin
      if (done_q[channel])
        store[wr_ptr] <= {info_q[channel], now};
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
      end else begin
        wr_ptr <= wr_ptr + 2'(done_q[channel]);
        rd_ptr <= rd_ptr + 2'(channel_take[channel]);
      end
    end

    assign head_entry[channel] = store[rd_ptr];
  end

  // ---- Completion groups ----------------------------------------------------

  // Every cycle with a completion stores one group, the set of channels that
  // completed in it. Groups are served in arrival order and the channels of a
  // group in channel order, so nothing ever pushes more than once a cycle.
  logic [NUM_CH-1:0] group [ORDER_DEPTH];
  logic [3:0]        group_wr, group_rd;
  logic [4:0]        group_count;
  logic [NUM_CH-1:0] head_group;
  logic [NUM_CH-1:0] head_lowest;
  logic [NUM_CH-1:0] head_after;
  logic              head_empty;
  logic              arrival;
  logic              group_push;
  logic              group_pop;

  assign head_lowest  = head_group & (~head_group + NUM_CH'(1));
  assign channel_take = req_take ? head_lowest : '0;
  assign head_after   = req_take ? (head_group & ~head_lowest) : head_group;
  assign head_empty   = (head_after == '0);
  assign arrival      = |done_q;
  assign group_pop    = head_empty && (group_count != 5'd0);
  assign group_push   = arrival && !(head_empty && group_count == 5'd0);

  always_ff @(posedge clk) begin
    if (group_push)
      group[group_wr] <= done_q;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_wr    <= '0;
      group_rd    <= '0;
      group_count <= '0;
      head_group  <= '0;
    end else begin
      group_wr    <= group_wr + 4'(group_push);
      group_rd    <= group_rd + 4'(group_pop);
      group_count <= group_count + 5'(group_push) - 5'(group_pop);
      if (!head_empty)
        head_group <= head_after;
      else if (group_pop)
        head_group <= group[group_rd];
      else
        head_group <= done_q;
    end
  end

  // ---- Head -----------------------------------------------------------------

  logic [INFO_WIDTH-1:0] head;

  always_comb begin
    req_channel = '0;
    for (int channel = NUM_CH - 1; channel >= 0; channel--)
      if (head_group[channel])
        req_channel = 2'(channel);
  end

  assign req_valid = (head_group != '0);
  assign head      = head_entry[(int'(req_channel) < NUM_CH) ? req_channel : 2'd0];
  assign req_info  = head[INFO_WIDTH-1:20];
  assign req_stamp = head[19:0];

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst) begin
    if (!rst)
      assert (!(group_push && group_count == 5'(ORDER_DEPTH)))
        else $error("fft_queue: completion group FIFO overflow");
  end
`endif

endmodule
