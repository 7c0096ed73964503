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

  // ---- Per-channel request store --------------------------------------------

  // A channel has at most four symbols in its buffer, so the store is indexed
  // by slot and needs one write port per channel.
  logic [NUM_CH-1:0][INFO_WIDTH-1:0] head_entry;
  logic [ORDER_DEPTH-1:0][3:0]       order;
  logic [4:0]                        order_count;

  for (genvar channel = 0; channel < NUM_CH; channel++) begin : g_store
    logic [INFO_WIDTH-1:0] store [4];

    always_ff @(posedge clk) begin
      if (done_q[channel])
        store[info_q[channel].slot] <= {info_q[channel], now};
    end

    assign head_entry[channel] = store[order[0][1:0]];
  end

  // ---- Completion order -----------------------------------------------------

  // Entries are {channel, slot}. The list shifts on a take so the head is always
  // entry 0, and simultaneous completions enter in channel order. Both outcomes
  // of a take are prepared so that the take only selects between them.
  logic [NUM_CH-1:0][4:0]        position;
  logic [ORDER_DEPTH-1:0][3:0]   order_kept, order_shifted;

  always_comb begin
    for (int channel = 0; channel < NUM_CH; channel++) begin
      position[channel] = order_count;
      for (int lower = 0; lower < channel; lower++)
        position[channel] = position[channel] + 5'(done_q[lower]);
    end
    for (int entry = 0; entry < ORDER_DEPTH; entry++) begin
      order_kept[entry]    = order[entry];
      order_shifted[entry] = (entry == ORDER_DEPTH - 1) ? 4'd0 : order[entry + 1];
      for (int channel = 0; channel < NUM_CH; channel++) begin
        if (done_q[channel] && position[channel] == 5'(entry))
          order_kept[entry] = {2'(channel), info_q[channel].slot};
        if (done_q[channel] && position[channel] == 5'(entry + 1))
          order_shifted[entry] = {2'(channel), info_q[channel].slot};
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      order       <= '0;
      order_count <= '0;
    end else begin
      order       <= req_take ? order_shifted : order_kept;
      order_count <= order_count + 5'($countones(done_q)) - 5'(req_take);
    end
  end

  // ---- Head -----------------------------------------------------------------

  logic [INFO_WIDTH-1:0] head;

  assign req_valid   = (order_count != 5'd0);
  assign req_channel = order[0][3:2];
  assign head        = head_entry[(int'(order[0][3:2]) < NUM_CH) ? order[0][3:2] : 2'd0];
  assign req_info    = head[INFO_WIDTH-1:20];
  assign req_stamp   = head[19:0];

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst) begin
    if (!rst)
      assert (order_count <= 5'(4 * NUM_CH))
        else $error("fft_queue: more than four symbols waiting on a channel");
  end
`endif

endmodule
