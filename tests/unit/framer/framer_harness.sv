//==============================================================================
// framer_harness.sv
// Registered harness for out-of-context framer timing
//==============================================================================

module framer_harness
  import ashcroft_pkg::*;
(
  input  logic clk_link,
  input  logic clk_sample,
  input  logic rst_link,
  input  logic rst_sample,
  input  logic link_in,
  input  logic sample_in,
  output logic link_out
);

  // Every framer input comes from a register and every output ends in one, as
  // it will next to the output buffer and the link transmitter.
  localparam int INPUTS = 1 + 32 + 3 + 5 + 4 + 16 + 1 + 1 + 48 + 3 + 48 + 2;

  logic [INPUTS-1:0] link_chain;
  logic              slip_chain;

  always_ff @(posedge clk_link) begin
    link_chain <= {link_chain[INPUTS-2:0], link_in};
  end

  always_ff @(posedge clk_sample) begin
    slip_chain <= sample_in;
  end

  logic        ob_ready;
  logic        atdma_rd_en;
  logic [31:0] atdma_rd_tick;
  logic [3:0]  atdma_rd_channel;
  logic [47:0] link_word;
  logic [2:0]  link_type;
  logic        sf_aligned;
  logic [15:0] frame_crc;
  logic [15:0] atdma_missed_count;
  logic [15:0] sf_realign_count;

  framer u_framer (
    .clk_link,
    .rst_link,
    .clk_sample,
    .rst_sample,
    .sf_toggle          (link_chain[0]),
    .sf_tick            (link_chain[32:1]),
    .cfg_num_ofdma      (link_chain[35:33]),
    .cfg_num_atdma      (link_chain[40:36]),
    .ofdma_enable       (link_chain[44:41]),
    .atdma_enable       (link_chain[60:45]),
    .adc_clock_lost     (link_chain[61]),
    .slip_pulse         (slip_chain),
    .ob_valid           (link_chain[62]),
    .ob_ready,
    .ob_data            (link_chain[110:63]),
    .ob_type            (link_chain[113:111]),
    .atdma_rd_en,
    .atdma_rd_tick,
    .atdma_rd_channel,
    .atdma_rd_data      (link_chain[161:114]),
    .atdma_rd_missing   (link_chain[163:162]),
    .link_word,
    .link_type,
    .sf_aligned,
    .frame_crc,
    .atdma_missed_count,
    .sf_realign_count
  );

  // ---- Output reduction ----------------------------------------------------------

  logic [143:0] outputs;
  logic [143:0] outputs_q;
  logic [11:0]  partial;

  assign outputs = {6'd0, ob_ready, atdma_rd_en, atdma_rd_tick, atdma_rd_channel, link_word,
                    link_type, sf_aligned, frame_crc, atdma_missed_count, sf_realign_count};

  always_ff @(posedge clk_link) begin
    outputs_q <= outputs;
    for (int i = 0; i < 12; i++) begin
      partial[i] <= ^outputs_q[i*12 +: 12];
    end
    link_out <= ^partial;
  end

endmodule
