//==============================================================================
// outbuf_harness.sv
// Registered harness for out-of-context output buffer timing
//==============================================================================

module outbuf_harness
  import ashcroft_pkg::*;
(
  input  logic clk_link,
  input  logic clk_sample,
  input  logic rst_link,
  input  logic rst_sample,
  input  logic link_in,
  input  logic sample_in,
  output logic link_out,
  output logic sample_out
);

  // The bin stream comes from registers, as out of the FFT unload, and every
  // output ends in a register.
  localparam int INPUTS = 3 + 64 + $bits(symbol_hdr_t);

  logic [INPUTS-1:0] sample_chain;
  logic              word_ready;

  always_ff @(posedge clk_sample) begin
    sample_chain <= {sample_chain[INPUTS-2:0], sample_in};
  end

  always_ff @(posedge clk_link) begin
    word_ready <= link_in;
  end

  logic        bin_ready;
  logic [15:0] stall_count;
  logic [15:0] drop_count;
  logic        word_valid;
  logic [47:0] word_data;
  logic [2:0]  word_type;

  outbuf u_outbuf (
    .clk_sample,
    .rst_sample,
    .bin_valid   (sample_chain[0]),
    .bin_ready,
    .bin_first   (sample_chain[1]),
    .bin_last    (sample_chain[2]),
    .bin_data    (sample_chain[66:3]),
    .bin_header  (sample_chain[INPUTS-1:67]),
    .stall_count,
    .drop_count,
    .clk_link,
    .rst_link,
    .word_valid,
    .word_ready,
    .word_data,
    .word_type
  );

  // ---- Output reduction ----------------------------------------------------------

  logic [51:0] link_outputs;
  logic [3:0]  link_partial;
  logic [32:0] sample_outputs;
  logic [2:0]  sample_partial;

  always_ff @(posedge clk_link) begin
    link_outputs <= {word_valid, word_data, word_type};
    for (int i = 0; i < 4; i++) begin
      link_partial[i] <= ^link_outputs[i*13 +: 13];
    end
    link_out <= ^link_partial;
  end

  always_ff @(posedge clk_sample) begin
    sample_outputs <= {bin_ready, stall_count, drop_count};
    for (int i = 0; i < 3; i++) begin
      sample_partial[i] <= ^sample_outputs[i*11 +: 11];
    end
    sample_out <= ^sample_partial;
  end

endmodule
