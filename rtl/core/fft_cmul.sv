//==============================================================================
// fft_cmul.sv
// Twiddle multiply and output conversion of one point
//==============================================================================

module fft_cmul #(
  parameter bit MULTIPLY  = 1'b1,
  parameter int OUT_SHIFT = 1
) (
  input  logic               clk,
  input  logic [35:0]        v,            // {I, Q}
  input  logic signed [17:0] tw_cos,
  input  logic signed [17:0] tw_sin,
  input  logic               last_pass,
  output logic [35:0]        out,
  output logic               overflow
);

  // ---- Pass flag delay ------------------------------------------------------

  logic [2:0] last_pass_d;

  always_ff @(posedge clk)
    last_pass_d <= {last_pass_d[1:0], last_pass};

  // ---- Saturation -----------------------------------------------------------

  // Bit 18 of the result flags a saturation, bits 17:0 hold the value. The
  // value is in range exactly when its bits above the target width agree
  // with the sign, which keeps the test out of carry chains.
  function automatic logic [18:0] saturate(input logic signed [19:0] value, input logic narrow);
    if (narrow) begin
      if (value[19:15] != {5{value[19]}})
        return {1'b1, value[19] ? 18'h38000 : 18'h07FFF};
      return {1'b0, {2{value[15]}}, value[15:0]};
    end
    if (value[19:17] != {3{value[19]}})
      return {1'b1, value[19] ? 18'h20000 : 18'h1FFFF};
    return {1'b0, value[17:0]};
  endfunction

  if (MULTIPLY) begin : g_mul

    // ---- Complex multiply ---------------------------------------------------

    // In the last pass the twiddle ROM supplies (2**(17 - OUT_SHIFT), 0), so
    // the multiplier performs the output rounding and the bypass needs no
    // adder of its own.
    //
    // The operand and product registers are those of the DSP blocks. Each
    // block holds its own copy of the two operands it shares with another.
    logic signed [35:0] prod_ac, prod_bd, prod_ad, prod_bc;
    logic signed [36:0] sum_re, sum_im;
    logic signed [20:0] upper_re, upper_im;
    logic [18:0]        result_i, result_q;

    dsp_multiply u_mult_ac (
      .clk (clk), .enable_input (1'b1), .enable_pipeline (1'b1), .enable_output (1'b1),
      .a (v[35:18]), .b (tw_cos), .p (prod_ac)
    );

    dsp_multiply u_mult_bd (
      .clk (clk), .enable_input (1'b1), .enable_pipeline (1'b1), .enable_output (1'b1),
      .a (v[17:0]), .b (tw_sin), .p (prod_bd)
    );

    dsp_multiply u_mult_ad (
      .clk (clk), .enable_input (1'b1), .enable_pipeline (1'b1), .enable_output (1'b1),
      .a (v[35:18]), .b (tw_sin), .p (prod_ad)
    );

    dsp_multiply u_mult_bc (
      .clk (clk), .enable_input (1'b1), .enable_pipeline (1'b1), .enable_output (1'b1),
      .a (v[17:0]), .b (tw_cos), .p (prod_bc)
    );

    always_ff @(posedge clk) begin
      sum_re <= prod_ac - prod_bd;
      sum_im <= prod_ad + prod_bc;
    end

    // Round half up at bit 17 as an increment of the upper bits.
    assign upper_re = sum_re[36:16] + 21'sd1;
    assign upper_im = sum_im[36:16] + 21'sd1;
    assign result_i = saturate(upper_re[20:1], last_pass_d[2]);
    assign result_q = saturate(upper_im[20:1], last_pass_d[2]);

    always_ff @(posedge clk) begin
      out      <= {result_i[17:0], result_q[17:0]};
      overflow <= result_i[18] | result_q[18];
    end

  end else begin : g_direct

    // ---- Bypass and output conversion ---------------------------------------

    localparam logic signed [18:0] OUT_ROUND = 19'sd1 <<< (OUT_SHIFT - 1);

    logic [35:0]        v_in, v_1, v_2;
    logic signed [18:0] last_i, last_q;
    logic signed [19:0] last_shift_i, last_shift_q;
    logic [18:0]        conv_i, conv_q;

    always_ff @(posedge clk) begin
      v_in         <= v;
      v_1          <= v_in;
      v_2          <= v_1;
      last_i       <= $signed(v_in[35:18]) + OUT_ROUND;
      last_q       <= $signed(v_in[17:0]) + OUT_ROUND;
      last_shift_i <= 20'(last_i >>> OUT_SHIFT);
      last_shift_q <= 20'(last_q >>> OUT_SHIFT);
    end

    assign conv_i = saturate(last_shift_i, 1'b1);
    assign conv_q = saturate(last_shift_q, 1'b1);

    always_ff @(posedge clk) begin
      if (last_pass_d[2]) begin
        out      <= {conv_i[17:0], conv_q[17:0]};
        overflow <= conv_i[18] | conv_q[18];
      end else begin
        out      <= v_2;
        overflow <= 1'b0;
      end
    end

  end

  if (OUT_SHIFT < 1 || OUT_SHIFT > 16) begin : g_shift_check
    $error("fft_cmul: OUT_SHIFT must lie in 1..16 for the last-pass factor");
  end

endmodule
