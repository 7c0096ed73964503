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

  // ---- Operand registers ----------------------------------------------------

  // The inputs are registered once more here, so the registers in front of
  // the multipliers have no logic before them and can sit next to the DSP
  // sites. Routing into the multipliers set the clock before this stage.
  logic [35:0]        v_in;
  logic signed [17:0] cos_in, sin_in;
  logic signed [17:0] v_i, v_q;
  logic [2:0]         last_pass_d;

  always_ff @(posedge clk) begin
    v_in        <= v;
    cos_in      <= tw_cos;
    sin_in      <= tw_sin;
    last_pass_d <= {last_pass_d[1:0], last_pass};
  end

  assign v_i = v_in[35:18];
  assign v_q = v_in[17:0];

  // ---- Saturation -----------------------------------------------------------

  // Bit 18 of the result flags a saturation, bits 17:0 hold the value.
  function automatic logic [18:0] saturate(input logic signed [19:0] value, input logic narrow);
    if (narrow) begin
      if (value > 20'sd32767)
        return {1'b1, 18'h07FFF};
      else if (value < -20'sd32768)
        return {1'b1, 18'h38000};
      else
        return {1'b0, {2{value[15]}}, value[15:0]};
    end
    if (value > 20'sd131071)
      return {1'b1, 18'h1FFFF};
    else if (value < -20'sd131072)
      return {1'b1, 18'h20000};
    else
      return {1'b0, value[17:0]};
  endfunction

  if (MULTIPLY) begin : g_mul

    // ---- Complex multiply ---------------------------------------------------

    // In the last pass the twiddle ROM supplies (2**(17 - OUT_SHIFT), 0), so
    // the multiplier performs the output rounding and the bypass needs no
    // adder of its own.
    logic signed [35:0] prod_ac, prod_bd, prod_ad, prod_bc;
    logic signed [36:0] sum_re, sum_im;
    logic signed [20:0] upper_re, upper_im;
    logic [18:0]        result_i, result_q;

    always_ff @(posedge clk) begin
      prod_ac <= v_i * cos_in;
      prod_bd <= v_q * sin_in;
      prod_ad <= v_i * sin_in;
      prod_bc <= v_q * cos_in;

      sum_re  <= prod_ac - prod_bd;
      sum_im  <= prod_ad + prod_bc;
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

    logic [35:0]        v_1, v_2;
    logic signed [18:0] last_i, last_q;
    logic signed [19:0] last_shift_i, last_shift_q;
    logic [18:0]        conv_i, conv_q;

    always_ff @(posedge clk) begin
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
