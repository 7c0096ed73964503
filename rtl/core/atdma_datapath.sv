//==============================================================================
// atdma_datapath.sv
// ATDMA NCO, mixer, CIC and matched filter of one channel
//==============================================================================

`ifndef NCO_COS_HEX
`define NCO_COS_HEX "rtl/generated/nco_cos.hex"
`endif
`ifndef NCO_SIN_HEX
`define NCO_SIN_HEX "rtl/generated/nco_sin.hex"
`endif

module atdma_datapath
  import ashcroft_coeffs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    enable,
  input  logic [31:0]             nco_step,

  input  logic signed [11:0]      mix_sample0,
  input  logic signed [11:0]      mix_sample1,
  input  logic [1:0]              phase_step_in,
  input  logic                    reload_slot_in,
  input  logic                    reload_all_in,
  input  logic [15:0]             reload_operand,

  input  logic [3:0]              integrate_in,
  input  logic                    history_write_in,
  input  logic [4:0]              history_write_address_in,
  input  logic [4:0]              history_read_address_in,
  input  logic                    history_load_in,
  input  logic                    history_zero_in,
  input  logic                    comb_first_half_in,
  input  logic                    comb_second_half_in,
  input  logic                    comb_result_in,

  input  logic [1:0]              newer_write_in,
  input  logic [3:0]              newer_write_address_in,
  input  logic [1:0][3:0]         newer_read_address_in,
  input  logic [1:0][3:0]         older_read_address_in,
  input  logic [1:0]              older_write_in,
  input  logic [1:0][3:0]         older_write_address_in,
  input  logic [1:0][17:0]        tap_value,
  input  logic                    accumulate_in,
  input  logic                    accumulate_first_in,
  input  logic                    output_load_in,

  output logic [23:0]        out_data,
  output logic               overflow
);

  localparam logic signed [17:0] D45 = 18'sd92681;

  // ---- Control register -----------------------------------------------------

  // Every control from the shared timebase is registered here, so that each
  // channel drives its own enables and store addresses. The timebase delays
  // the samples, taps and strobe by the same cycle. The keep attribute stops
  // synthesis from merging these registers across channels, which have the
  // same inputs.
  logic [1:0]        phase_step;
  logic              reload_slot;
  logic              reload_all;
  logic [3:0]        integrate;
  logic              history_write;
  logic [4:0]        history_write_address;
  logic [4:0]        history_read_address;
  logic              history_load;
  logic              history_zero;
  logic              comb_first_half;
  logic              comb_second_half;
  logic              comb_result;
  logic [1:0]        newer_write;
  logic [3:0]        newer_write_address;
  logic [1:0][3:0]   newer_read_address;
  logic [1:0][3:0]   older_read_address;
  logic [1:0]        older_write;
  logic [1:0][3:0]   older_write_address;
  logic              accumulate;
  logic              accumulate_first;
  logic              output_load;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase_step <= '0;
      reload_slot <= '0;
      reload_all <= '0;
      integrate <= '0;
      history_write <= '0;
      history_write_address <= '0;
      history_read_address <= '0;
      history_load <= '0;
      history_zero <= '0;
      comb_first_half <= '0;
      comb_second_half <= '0;
      comb_result <= '0;
      newer_write <= '0;
      newer_write_address <= '0;
      newer_read_address <= '0;
      older_read_address <= '0;
      older_write <= '0;
      older_write_address <= '0;
      accumulate <= '0;
      accumulate_first <= '0;
      output_load <= '0;
    end else begin
      phase_step             <= phase_step_in;
      reload_slot            <= reload_slot_in;
      reload_all             <= reload_all_in;
      integrate              <= integrate_in;
      history_write          <= history_write_in;
      history_write_address  <= history_write_address_in;
      history_read_address   <= history_read_address_in;
      history_load           <= history_load_in;
      history_zero           <= history_zero_in;
      comb_first_half        <= comb_first_half_in;
      comb_second_half       <= comb_second_half_in;
      comb_result            <= comb_result_in;
      newer_write            <= newer_write_in;
      newer_write_address    <= newer_write_address_in;
      newer_read_address     <= newer_read_address_in;
      older_read_address     <= older_read_address_in;
      older_write            <= older_write_in;
      older_write_address    <= older_write_address_in;
      accumulate             <= accumulate_in;
      accumulate_first       <= accumulate_first_in;
      output_load            <= output_load_in;
    end
  end

  // ---- Step register and reload ---------------------------------------------

  // A new step, or a count jump, reloads the phase with step * count from the
  // next slot. The three partial products borrow the first mixer multiplier,
  // so the mixer output is invalid for three cycles of a running channel.
  logic [31:0] step;
  logic        step_pending;
  logic        launch;
  logic [6:1]  reload_stage;

  assign launch = reload_slot && (reload_all || step_pending);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step         <= '0;
      step_pending <= 1'b0;
      reload_stage <= '0;
    end else begin
      step         <= nco_step;
      reload_stage <= {reload_stage[5:1], launch};
      if (nco_step != step) step_pending <= 1'b1;
      else if (launch)      step_pending <= 1'b0;
    end
  end

  logic        reload_operands;
  logic [15:0] reload_low, reload_high;

  assign reload_operands = launch || reload_stage[1] || reload_stage[2];

  // ---- Phase accumulator ----------------------------------------------------

  logic [31:0] phase, phase_increment;

  always_comb begin
    case (phase_step)
      2'd1:    phase_increment = step << 1;
      2'd2:    phase_increment = step << 2;
      default: phase_increment = '0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                  phase <= '0;
    else if (reload_stage[6]) phase <= {reload_high, reload_low};
    else                      phase <= phase + phase_increment;
  end

  logic [12:0] table_phase0, table_phase1;
  logic [31:0] phase_next_sample;

  assign phase_next_sample = phase + step;

  always_ff @(posedge clk) begin
    table_phase0 <= phase[31:19];
    table_phase1 <= phase_next_sample[31:19];
  end

  // ---- Octant lookup --------------------------------------------------------

  logic [9:0] address0, address1;
  logic [2:0] octant0_a, octant1_a, octant0_b, octant1_b, octant0_c, octant1_c;
  logic       diagonal0_a, diagonal1_a, diagonal0_b, diagonal1_b, diagonal0_c, diagonal1_c;

  always_ff @(posedge clk) begin
    octant0_a   <= table_phase0[12:10];
    octant1_a   <= table_phase1[12:10];
    address0    <= table_phase0[10] ? 10'(-table_phase0[9:0]) : table_phase0[9:0];
    address1    <= table_phase1[10] ? 10'(-table_phase1[9:0]) : table_phase1[9:0];
    diagonal0_a <= table_phase0[10] && table_phase0[9:0] == 10'd0;
    diagonal1_a <= table_phase1[10] && table_phase1[9:0] == 10'd0;

    {octant0_b, octant1_b, diagonal0_b, diagonal1_b} <= {octant0_a, octant1_a, diagonal0_a, diagonal1_a};
    {octant0_c, octant1_c, diagonal0_c, diagonal1_c} <= {octant0_b, octant1_b, diagonal0_b, diagonal1_b};
  end

  logic [17:0] cos_table [1024];
  logic [17:0] sin_table [1024];

  initial begin
    $readmemh(`NCO_COS_HEX, cos_table);
    $readmemh(`NCO_SIN_HEX, sin_table);
  end

  // The second register keeps the block RAM clock-to-output off the fold.
  logic [17:0] cos_read0, cos_read1, sin_read0, sin_read1;
  logic [17:0] cos_word0, cos_word1, sin_word0, sin_word1;

  always_ff @(posedge clk) begin
    cos_read0 <= cos_table[address0];
    cos_read1 <= cos_table[address1];
    sin_read0 <= sin_table[address0];
    sin_read1 <= sin_table[address1];
    cos_word0 <= cos_read0;
    cos_word1 <= cos_read1;
    sin_word0 <= sin_read0;
    sin_word1 <= sin_read1;
  end

  // ---- Mixer operands -------------------------------------------------------

  // The table words are never negative, so the octant signs are applied to
  // the 12-bit sample instead of the 18-bit cosine and sine.
  function automatic logic signed [17:0] table_value(input logic swap, input logic diagonal,
                                                     input logic [17:0] direct,
                                                     input logic [17:0] swapped);
    if (diagonal) return D45;
    return swap ? $signed(swapped) : $signed(direct);
  endfunction

  function automatic logic signed [17:0] signed_sample(input logic negate,
                                                       input logic signed [11:0] sample);
    return negate ? -18'(sample) : 18'(sample);
  endfunction

  // The samples are registered per channel, so that the shared timebase
  // drives ten registers rather than ten sets of negators and multiplexers.
  logic signed [11:0] sample0, sample1;

  (* keep *)
  always_ff @(posedge clk) begin
    sample0 <= mix_sample0;
    sample1 <= mix_sample1;
  end

  logic signed [17:0] operand_a_i0, operand_a_q0, operand_a_i1, operand_a_q1;
  logic signed [17:0] operand_b_i0, operand_b_q0, operand_b_i1, operand_b_q1;

  // The reload operands enter here rather than at the register by the
  // multiplier, which then has a single source. The step input is the step
  // register's next value.
  always_ff @(posedge clk) begin
    if (reload_operands) begin
      operand_a_i0 <= {2'b00, reload_operand};
      operand_b_i0 <= {2'b00, reload_stage[1] ? nco_step[31:16] : nco_step[15:0]};
    end else begin
      operand_a_i0 <= signed_sample(octant0_c[2] ^ octant0_c[1], sample0);
      operand_b_i0 <= table_value(octant0_c[0] ^ octant0_c[1], diagonal0_c, cos_word0, sin_word0);
    end
    operand_a_q0 <= signed_sample(!octant0_c[2], sample0);
    operand_b_q0 <= table_value(octant0_c[0] ^ octant0_c[1], diagonal0_c, sin_word0, cos_word0);
    operand_a_i1 <= signed_sample(octant1_c[2] ^ octant1_c[1], sample1);
    operand_b_i1 <= table_value(octant1_c[0] ^ octant1_c[1], diagonal1_c, cos_word1, sin_word1);
    operand_a_q1 <= signed_sample(!octant1_c[2], sample1);
    operand_b_q1 <= table_value(octant1_c[0] ^ octant1_c[1], diagonal1_c, sin_word1, cos_word1);
  end

  // ---- Mixer products -------------------------------------------------------

  // Operands and products are registered twice, because the multiplier sites
  // are far from the tables and the integrators. The second operand and the
  // first product register are those of the DSP block. The second product
  // register stays in the fabric, because the route from a DSP output to the
  // integrator adders alone took 4.3 ns.
  logic signed [31:0] near_i0, near_q0, near_i1, near_q1;
  logic signed [31:0] product_i0, product_q0, product_i1, product_q1;

  dsp_multiply #(.P_WIDTH (32)) u_mult_i0 (
    .clk (clk), .enable_input (1'b1), .enable_pipeline (1'b1), .enable_output (1'b1),
    .a (operand_a_i0), .b (operand_b_i0), .p (near_i0)
  );

  dsp_multiply #(.P_WIDTH (32)) u_mult_q0 (
    .clk (clk), .enable_input (1'b1), .enable_pipeline (1'b1), .enable_output (1'b1),
    .a (operand_a_q0), .b (operand_b_q0), .p (near_q0)
  );

  dsp_multiply #(.P_WIDTH (32)) u_mult_i1 (
    .clk (clk), .enable_input (1'b1), .enable_pipeline (1'b1), .enable_output (1'b1),
    .a (operand_a_i1), .b (operand_b_i1), .p (near_i1)
  );

  dsp_multiply #(.P_WIDTH (32)) u_mult_q1 (
    .clk (clk), .enable_input (1'b1), .enable_pipeline (1'b1), .enable_output (1'b1),
    .a (operand_a_q1), .b (operand_b_q1), .p (near_q1)
  );

  always_ff @(posedge clk) begin
    product_i0 <= near_i0;
    product_q0 <= near_q0;
    product_i1 <= near_i1;
    product_q1 <= near_q1;
  end

  always_ff @(posedge clk) begin
    if (reload_stage[3]) begin
      reload_low  <= near_i0[15:0];
      reload_high <= near_i0[31:16];
    end else if (reload_stage[4] || reload_stage[5]) begin
      reload_high <= reload_high + near_i0[15:0];
    end
  end

  // ---- CIC integrators ------------------------------------------------------

  // Rounding by 11 is folded into the first integrator: the mixer output is
  // (p >>> 11) + p[10], and p[10] enters as the carry of the adder. The 18-bit
  // saturation of the mixer output is left out, because 2048 * 131071 rounds
  // to 131071 and never reaches it.
  function automatic logic [31:0] add_rounded(input logic [31:0] base,
                                              input logic signed [31:0] product);
    logic [32:0] sum;
    sum = {base, 1'b1} + {32'($signed(product[31:11])), product[10]};
    return sum[32:1];
  endfunction

  logic [31:0] sum1_i, sum1_q, sum2_i, sum2_q, sum3_i, sum3_q, sum4_i, sum4_q;
  logic [31:0] even1_i, even1_q, even2_i, even2_q, even3_i, even3_q, even4_i, even4_q;
  logic [31:0] stage1_even_i, stage1_even_q;

  assign stage1_even_i = add_rounded(sum1_i, product_i0);
  assign stage1_even_q = add_rounded(sum1_q, product_q0);

  logic [31:0] partial2_i, partial2_q, partial3_i, partial3_q, partial4_i, partial4_q;

  assign partial2_i = sum2_i + even1_i;
  assign partial2_q = sum2_q + even1_q;
  assign partial3_i = sum3_i + even2_i;
  assign partial3_q = sum3_q + even2_q;
  assign partial4_i = sum4_i + even3_i;
  assign partial4_q = sum4_q + even3_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      {sum1_i, sum1_q, sum2_i, sum2_q, sum3_i, sum3_q, sum4_i, sum4_q} <= '0;
    end else begin
      if (integrate[0]) begin
        sum1_i <= add_rounded(stage1_even_i, product_i1);
        sum1_q <= add_rounded(stage1_even_q, product_q1);
      end
      if (integrate[1]) {sum2_i, sum2_q} <= {partial2_i + sum1_i, partial2_q + sum1_q};
      if (integrate[2]) {sum3_i, sum3_q} <= {partial3_i + sum2_i, partial3_q + sum2_q};
      if (integrate[3]) {sum4_i, sum4_q} <= {partial4_i + sum3_i, partial4_q + sum3_q};
    end
  end

  always_ff @(posedge clk) begin
    if (integrate[0]) {even1_i, even1_q} <= {stage1_even_i, stage1_even_q};
    if (integrate[1]) {even2_i, even2_q} <= {partial2_i, partial2_q};
    if (integrate[2]) {even3_i, even3_q} <= {partial3_i, partial3_q};
    if (integrate[3]) {even4_i, even4_q} <= {partial4_i, partial4_q};
  end

  // ---- CIC comb -------------------------------------------------------------

  // The history is block RAM. Entries from before a reset are masked at the
  // register behind it.
  (* ram_style = "block", no_rw_check *) logic [63:0] history [32];
  logic [63:0] history_read, history_word;

  always_ff @(posedge clk) begin
    if (history_write) history[history_write_address] <= {even4_i, even4_q};
    if (history_load)  history_read <= history[history_read_address];
    history_word <= history_zero ? 64'd0 : history_read;
  end

  logic [31:0] comb1_i, comb1_q, comb2_i, comb2_q, comb3_i, comb3_q, comb4_i, comb4_q;
  logic [31:0] half_i, half_q, comb_out_i, comb_out_q;
  logic [31:0] difference1_i, difference1_q, difference3_i, difference3_q;

  assign difference1_i = history_word[63:32] - comb1_i;
  assign difference1_q = history_word[31:0] - comb1_q;
  assign difference3_i = half_i - comb3_i;
  assign difference3_q = half_q - comb3_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      {comb1_i, comb1_q, comb2_i, comb2_q, comb3_i, comb3_q, comb4_i, comb4_q} <= '0;
      {comb_out_i, comb_out_q} <= '0;
    end else begin
      if (comb_first_half) begin
        comb1_i <= history_word[63:32];
        comb1_q <= history_word[31:0];
        comb2_i <= difference1_i;
        comb2_q <= difference1_q;
      end
      if (comb_second_half) begin
        comb3_i    <= half_i;
        comb3_q    <= half_q;
        comb4_i    <= difference3_i;
        comb4_q    <= difference3_q;
        comb_out_i <= difference3_i - comb4_i;
        comb_out_q <= difference3_q - comb4_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (comb_first_half) begin
      half_i <= difference1_i - comb2_i;
      half_q <= difference1_q - comb2_q;
    end
  end

  // ---- CIC output rounding --------------------------------------------------

  // The rounded value has 18 bits, so it is out of range exactly when its top
  // two bits differ.
  function automatic logic [16:0] round_cic(input logic [31:0] value, output logic clipped);
    logic [31:0] sum;
    sum     = value + 32'd8192;
    clipped = sum[31] ^ sum[30];
    if (clipped) return sum[31] ? 17'h10000 : 17'h0FFFF;
    return sum[30:14];
  endfunction

  logic [16:0] cic_round_i, cic_round_q;
  logic        cic_clip_i, cic_clip_q;
  logic [33:0] cic_word;

  always_comb begin
    cic_round_i = round_cic(comb_out_i, cic_clip_i);
    cic_round_q = round_cic(comb_out_q, cic_clip_q);
  end

  // The rounded output goes straight into the newer store. The comb output is
  // cleared by reset, so the store flush writes zeros.
  assign cic_word = {cic_round_i, cic_round_q};

  // ---- Matched filter stores ------------------------------------------------

  // Per parity a newer store (ages 0 to 19) and an older store (15 to 38),
  // each a block RAM with a register behind it. Samples enter the older store
  // from the newer store's register by the copy path while a job reads them.
  logic signed [34:0] term_i [2];
  logic signed [34:0] term_q [2];

  for (genvar b = 0; b < 2; b++) begin : g_parity
    (* ram_style = "block", no_rw_check *) logic [33:0] newer_store [16];
    (* ram_style = "block", no_rw_check *) logic [33:0] older_store [16];
    logic [33:0] newer_read, older_read, newer_word, older_word;

    always_ff @(posedge clk) begin
      if (newer_write[b]) newer_store[newer_write_address] <= cic_word;
      if (older_write[b]) older_store[older_write_address[b]] <= newer_word;
      newer_read <= newer_store[newer_read_address[b]];
      older_read <= older_store[older_read_address[b]];
      newer_word <= newer_read;
      older_word <= older_read;
    end

    logic signed [17:0] pair_i, pair_q, tap_i, tap_q;

    // Each multiplier has its own tap register, kept per channel for the same
    // reason. The second operand and both product registers are those of the
    // DSP block, since only one adder follows them.
    (* keep *)
    always_ff @(posedge clk) begin
      tap_i <= $signed(tap_value[b]);
      tap_q <= $signed(tap_value[b]);
    end

    always_ff @(posedge clk) begin
      pair_i <= 18'($signed(newer_word[33:17])) + 18'($signed(older_word[33:17]));
      pair_q <= 18'($signed(newer_word[16:0])) + 18'($signed(older_word[16:0]));
    end

    dsp_multiply #(
      .P_WIDTH           (35),
      .PIPELINE_REGISTER (1'b1)
    ) u_mult_i (
      .clk (clk), .enable_input (1'b1), .enable_pipeline (1'b1), .enable_output (1'b1),
      .a (pair_i), .b (tap_i), .p (term_i[b])
    );

    dsp_multiply #(
      .P_WIDTH           (35),
      .PIPELINE_REGISTER (1'b1)
    ) u_mult_q (
      .clk (clk), .enable_input (1'b1), .enable_pipeline (1'b1), .enable_output (1'b1),
      .a (pair_q), .b (tap_q), .p (term_q[b])
    );
  end

  // ---- Accumulate and round -------------------------------------------------

  // The first term of a job carries the rounding constant 2**22.
  localparam logic signed [37:0] HALF = 38'sd4194304;

  logic signed [35:0] both_i, both_q;
  logic signed [37:0] total_i, total_q;

  always_ff @(posedge clk) begin
    both_i <= 36'(term_i[0]) + 36'(term_i[1]);
    both_q <= 36'(term_q[0]) + 36'(term_q[1]);
    if (accumulate) begin
      total_i <= (accumulate_first ? HALF : total_i) + 38'(both_i);
      total_q <= (accumulate_first ? HALF : total_q) + 38'(both_q);
    end
  end

  // In range exactly when the four top bits of the 15-bit result agree
  function automatic logic [11:0] saturate12(input logic signed [37:0] value,
                                             output logic clipped);
    logic [3:0] top;
    top     = value[37:34];
    clipped = top != 4'b0000 && top != 4'b1111;
    if (clipped) return top[3] ? 12'h800 : 12'h7FF;
    return value[34:23];
  endfunction

  logic [11:0] out_i, out_q;
  logic        out_clip_i, out_clip_q;

  always_comb begin
    out_i = saturate12(total_i, out_clip_i);
    out_q = saturate12(total_q, out_clip_q);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_data <= '0;
      overflow <= 1'b0;
    end else begin
      if (output_load) out_data <= enable ? {out_i, out_q} : 24'd0;
      if ((comb_result && (cic_clip_i || cic_clip_q)) || (output_load && (out_clip_i || out_clip_q)))
        overflow <= 1'b1;
    end
  end

endmodule
