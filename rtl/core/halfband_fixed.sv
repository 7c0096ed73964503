//==============================================================================
// halfband_fixed.sv
// Multiplierless half-band decimator, one rail
//==============================================================================

module halfband_fixed #(
  parameter int                             LEN        = 7,
  parameter int                             SHIFT      = 5,
  parameter logic signed [LEN-1:0][31:0]    TAPS       = '0,
  parameter int                             SIDE_WIDTH = 1
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              in_valid,
  input  logic [SIDE_WIDTH-1:0]             in_side,
  input  logic signed [LEN-1:0][17:0]       window,
  output logic                              out_valid,
  output logic [SIDE_WIDTH-1:0]             out_side,
  output logic signed [17:0]                out_data,
  output logic                              out_saturated
);

  localparam int PAIRS    = (LEN - 1) / 2;
  localparam int MAX_BITS = 32;

  // ---- Canonical signed digit terms -----------------------------------------

  function automatic longint tap(input int index);
    return longint'($signed(TAPS[index]));
  endfunction

  function automatic int csd_digit(input longint value, input int position);
    longint rest = (value < 0) ? -value : value;
    int     digit = 0;
    for (int b = 0; b <= position; b++) begin
      if (rest % 2 != 0) begin
        digit = (rest % 4 == 1) ? 1 : -1;
        rest  = (rest - longint'(digit)) / 2;
      end else begin
        digit = 0;
        rest  = rest / 2;
      end
    end
    return (value < 0) ? -digit : digit;
  endfunction

  // Source s < PAIRS is the folded pair (s, LEN-1-s), source PAIRS the centre.
  function automatic int term_count(input int sign);
    int count = 0;
    for (int s = 0; s <= PAIRS; s++)
      for (int b = 0; b < MAX_BITS; b++)
        if (csd_digit(tap(s), b) == sign) count++;
    return count;
  endfunction

  function automatic int term_code(input int sign, input int index);
    int count = 0;
    for (int s = 0; s <= PAIRS; s++)
      for (int b = 0; b < MAX_BITS; b++)
        if (csd_digit(tap(s), b) == sign) begin
          if (count == index) return s * 64 + b;
          count++;
        end
    return 0;
  endfunction

  function automatic longint weight(input int sign);
    longint total = 0;
    for (int s = 0; s <= PAIRS; s++)
      for (int b = 0; b < MAX_BITS; b++)
        if (csd_digit(tap(s), b) == sign) total += longint'(1) << b;
    return total;
  endfunction

  function automatic bit symmetric();
    for (int k = 0; k < PAIRS; k++)
      if (tap(k) != tap(LEN - 1 - k)) return 1'b0;
    return 1'b1;
  endfunction

  localparam int POS_TERMS = term_count(1);
  localparam int NEG_TERMS = term_count(-1);
  localparam int POS_COUNT = (POS_TERMS > 0) ? POS_TERMS : 1;
  localparam int NEG_COUNT = (NEG_TERMS > 0) ? NEG_TERMS : 1;
  localparam int LEVELS    = $clog2((POS_COUNT > NEG_COUNT) ? POS_COUNT : NEG_COUNT);
  localparam longint MAX_WEIGHT = (weight(1) > weight(-1)) ? weight(1) : weight(-1);
  localparam int WIDTH     = 21 + $clog2(MAX_WEIGHT + 1);
  localparam int LATENCY   = LEVELS + 3;

  if (LEN % 2 == 0 || !symmetric()) begin : g_check
    $error("halfband_fixed: taps must be odd in length and symmetric");
  end

  // ---- Fold symmetric pairs -------------------------------------------------

  logic signed [PAIRS:0][18:0] folded;

  always_ff @(posedge clk) begin
    for (int s = 0; s < PAIRS; s++)
      folded[s] <= 19'($signed(window[s])) + 19'($signed(window[LEN-1-s]));
    folded[PAIRS] <= 19'($signed(window[PAIRS]));
  end

  // ---- Shifted terms and trees ----------------------------------------------

  logic signed [POS_COUNT-1:0][WIDTH-1:0] pos_terms;
  logic signed [NEG_COUNT-1:0][WIDTH-1:0] neg_terms;
  logic signed [WIDTH-1:0]                pos_total, neg_total;

  for (genvar t = 0; t < POS_COUNT; t++) begin : g_pos
    if (t < POS_TERMS) begin : g_term
      localparam int CODE = term_code(1, t);
      assign pos_terms[t] = WIDTH'($signed(folded[CODE / 64])) <<< (CODE % 64);
    end else begin : g_zero
      assign pos_terms[t] = '0;
    end
  end

  for (genvar t = 0; t < NEG_COUNT; t++) begin : g_neg
    if (t < NEG_TERMS) begin : g_term
      localparam int CODE = term_code(-1, t);
      assign neg_terms[t] = WIDTH'($signed(folded[CODE / 64])) <<< (CODE % 64);
    end else begin : g_zero
      assign neg_terms[t] = '0;
    end
  end

  halfband_tree #(.COUNT(POS_COUNT), .WIDTH(WIDTH), .LEVELS(LEVELS)) u_pos (
    .clk   (clk),
    .terms (pos_terms),
    .total (pos_total)
  );

  halfband_tree #(.COUNT(NEG_COUNT), .WIDTH(WIDTH), .LEVELS(LEVELS)) u_neg (
    .clk   (clk),
    .terms (neg_terms),
    .total (neg_total)
  );

  // ---- Valid and side band --------------------------------------------------

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_pipe[LATENCY-1];

  halfband_delay #(.WIDTH(SIDE_WIDTH), .DEPTH(LATENCY)) u_side (
    .clk      (clk),
    .rst      (rst),
    .in_data  (in_side),
    .out_data (out_side)
  );

  // ---- Round and saturate ---------------------------------------------------

  logic signed [WIDTH-1:0]       difference;
  logic signed [WIDTH-SHIFT-1:0] rounded;

  always_ff @(posedge clk) difference <= pos_total - neg_total;

  assign rounded = difference[WIDTH-1:SHIFT] + (WIDTH-SHIFT)'(difference[SHIFT-1]);

  always_ff @(posedge clk) begin
    if (rounded > 131071)       out_data <= 18'sh1FFFF;
    else if (rounded < -131072) out_data <= 18'sh20000;
    else                        out_data <= rounded[17:0];
    out_saturated <= valid_pipe[LATENCY-2] && ((rounded > 131071) || (rounded < -131072));
  end

endmodule
