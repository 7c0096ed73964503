//==============================================================================
// symbol_tracker.sv
// OFDMA symbol trackers and descriptor crossings
//==============================================================================

module symbol_tracker (
  input  logic                              clk,
  input  logic                              rst,

  input  logic [47:0]                       master_count,

  input  logic [3:0]                        enable,
  input  logic [3:0][12:0]                  nco_m,
  input  logic [3:0][44:0]                  anchor,
  input  logic [3:0][7:0]                   prefix,
  input  logic [3:0][5:0]                   rolloff,
  input  logic [3:0][9:0]                   bin_start,
  input  logic [3:0][10:0]                  bin_count,
  input  logic [3:0][31:0]                  change_symbol,
  input  logic [3:0][7:0]                   change_prefix,
  input  logic [3:0]                        change_request,

  output logic [3:0]                        running,
  output logic [3:0]                        change_pending,
  output logic [3:0]                        change_refused,
  output logic [3:0][31:0]                  symbol_now,
  output logic [3:0][15:0]                  descriptors_dropped,

  input  logic                              clk_sample,
  input  logic                              rst_sample,
  output logic [3:0]                        desc_valid,
  input  logic [3:0]                        desc_ready,
  output ashcroft_pkg::symbol_desc_t [3:0]  desc_data
);

  import ashcroft_pkg::*;

  logic [44:0] master_q;

  assign master_q = master_count[47:3];

  // ---- Channel state --------------------------------------------------------

  logic [3:0]       request;
  logic [3:0]       take;
  logic [3:0][31:0] publish_symbol;
  logic [3:0][44:0] publish_start;
  logic [3:0][7:0]  publish_ncp;
  logic [3:0]       fifo_open;
  logic [3:0]       fifo_ready;
  logic [3:0]       fifo_write;
  symbol_desc_t     fifo_data;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    symbol_tracker_channel channel (
      .clk            (clk),
      .rst            (rst),
      .master_q       (master_q),
      .enable         (enable[c]),
      .anchor         (anchor[c]),
      .prefix         (prefix[c]),
      .change_symbol  (change_symbol[c]),
      .change_prefix  (change_prefix[c]),
      .change_request (change_request[c]),
      .fifo_open      (fifo_open[c]),
      .take           (take[c]),
      .request        (request[c]),
      .publish_symbol (publish_symbol[c]),
      .publish_start  (publish_start[c]),
      .publish_ncp    (publish_ncp[c]),
      .running        (running[c]),
      .change_pending (change_pending[c]),
      .change_refused (change_refused[c]),
      .symbol_now     (symbol_now[c])
    );
  end

  // ---- Descriptor builder ---------------------------------------------------

  symbol_tracker_engine engine (
    .clk            (clk),
    .rst            (rst),
    .master_q       (master_q),
    .request        (request),
    .take           (take),
    .publish_symbol (publish_symbol),
    .publish_start  (publish_start),
    .publish_ncp    (publish_ncp),
    .running        (running),
    .nco_m          (nco_m),
    .rolloff        (rolloff),
    .bin_start      (bin_start),
    .bin_count      (bin_count),
    .fifo_open      (fifo_open),
    .fifo_ready     (fifo_ready),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .dropped        (descriptors_dropped)
  );

  // ---- Crossings to the sample domain ---------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_crossing
    logic [$bits(symbol_desc_t)-1:0] read_data;

    cdc_async_fifo #(.WIDTH($bits(symbol_desc_t)), .DEPTH(4)) descriptors (
      .wr_clk   (clk),
      .wr_rst   (rst),
      .wr_valid (fifo_write[c]),
      .wr_ready (fifo_ready[c]),
      .wr_data  (fifo_data),
      .wr_open  (fifo_open[c]),
      .wr_level (),
      .rd_clk   (clk_sample),
      .rd_rst   (rst_sample),
      .rd_valid (desc_valid[c]),
      .rd_ready (desc_ready[c]),
      .rd_data  (read_data),
      .rd_open  (),
      .rd_level (),
      .rd_hold  (1'b0)
    );

    assign desc_data[c] = symbol_desc_t'(read_data);
  end

endmodule
