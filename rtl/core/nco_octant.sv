//==============================================================================
// nco_octant.sv
// Two-phase grid NCO with octant table lookup
//==============================================================================

`ifndef NCO_COS_HEX
`define NCO_COS_HEX "rtl/generated/nco_cos.hex"
`endif
`ifndef NCO_SIN_HEX
`define NCO_SIN_HEX "rtl/generated/nco_sin.hex"
`endif

module nco_octant (
  input  logic               clk,
  input  logic [12:0]        count,
  input  logic [12:0]        step,
  output logic signed [17:0] cos0,
  output logic signed [17:0] minus_sin0,
  output logic signed [17:0] cos1,
  output logic signed [17:0] minus_sin1
);

  localparam logic signed [17:0] D45 = 18'sd92681;

  // ---- Phase (step * count) mod 8192 ----------------------------------------

  // The product is built from shifted partial products in LUTs, because a
  // constant-free multiply here would otherwise take a MULT18X18D.
  logic [12:0] partial [13];
  logic [12:0] group_sum [4];
  logic [12:0] group_step;
  logic [12:0] phase_a;
  logic [12:0] phase_step;
  logic [12:0] phase_a2;
  logic [12:0] phase_b;

  always_comb begin
    for (int b = 0; b < 13; b++)
      partial[b] = count[b] ? (step << b) : 13'd0;
  end

  always_ff @(posedge clk) begin
    group_sum[0] <= partial[0] + partial[1] + partial[2] + partial[3];
    group_sum[1] <= partial[4] + partial[5] + partial[6] + partial[7];
    group_sum[2] <= partial[8] + partial[9] + partial[10] + partial[11];
    group_sum[3] <= partial[12];
    group_step   <= step;

    phase_a      <= group_sum[0] + group_sum[1] + group_sum[2] + group_sum[3];
    phase_step   <= group_step;

    phase_a2     <= phase_a;
    phase_b      <= phase_a + phase_step;
  end

  // ---- Octant decode --------------------------------------------------------

  logic [9:0] address_a, address_b;
  logic [2:0] octant_a, octant_b, octant_a2, octant_b2;
  logic       diagonal_a, diagonal_b, diagonal_a2, diagonal_b2;

  always_ff @(posedge clk) begin
    octant_a   <= phase_a2[12:10];
    octant_b   <= phase_b[12:10];
    address_a  <= phase_a2[10] ? 10'(-phase_a2[9:0]) : phase_a2[9:0];
    address_b  <= phase_b[10]  ? 10'(-phase_b[9:0])  : phase_b[9:0];
    diagonal_a <= phase_a2[10] && (phase_a2[9:0] == 10'd0);
    diagonal_b <= phase_b[10]  && (phase_b[9:0] == 10'd0);

    octant_a2   <= octant_a;
    octant_b2   <= octant_b;
    diagonal_a2 <= diagonal_a;
    diagonal_b2 <= diagonal_b;
  end

  // ---- Quarter-octant tables ------------------------------------------------

  logic [17:0] cos_table [1024];
  logic [17:0] sin_table [1024];

  initial begin
    $readmemh(`NCO_COS_HEX, cos_table);
    $readmemh(`NCO_SIN_HEX, sin_table);
  end

  // The second register is the block RAM output register, to keep its slow
  // clock-to-output time off the fold logic.
  logic [17:0] cos_read_a, cos_read_b, sin_read_a, sin_read_b;
  logic [17:0] cos_word_a, cos_word_b, sin_word_a, sin_word_b;
  logic [2:0]  octant_a3, octant_b3;
  logic        diagonal_a3, diagonal_b3;

  always_ff @(posedge clk) begin
    cos_read_a <= cos_table[address_a];
    cos_read_b <= cos_table[address_b];
    sin_read_a <= sin_table[address_a];
    sin_read_b <= sin_table[address_b];

    cos_word_a  <= cos_read_a;
    cos_word_b  <= cos_read_b;
    sin_word_a  <= sin_read_a;
    sin_word_b  <= sin_read_b;
    octant_a3   <= octant_a2;
    octant_b3   <= octant_b2;
    diagonal_a3 <= diagonal_a2;
    diagonal_b3 <= diagonal_b2;
  end

  // ---- Swap and sign by octant ----------------------------------------------

  // The sine leaves negated, as the mixer's Q rail wants it.

  function automatic logic signed [35:0] fold(input logic [2:0] octant, input logic diagonal,
                                              input logic [17:0] cos_read,
                                              input logic [17:0] sin_read);
    logic signed [17:0] c, s, cos_value, sin_value;
    c = diagonal ? D45 : $signed(cos_read);
    s = diagonal ? D45 : $signed(sin_read);
    cos_value = (octant[0] ^ octant[1]) ? s : c;
    sin_value = (octant[0] ^ octant[1]) ? c : s;
    if (octant[2] ^ octant[1]) cos_value = -cos_value;
    if (!octant[2])            sin_value = -sin_value;
    return {cos_value, sin_value};
  endfunction

  always_ff @(posedge clk) begin
    {cos0, minus_sin0} <= fold(octant_a3, diagonal_a3, cos_word_a, sin_word_a);
    {cos1, minus_sin1} <= fold(octant_b3, diagonal_b3, cos_word_b, sin_word_b);
  end

endmodule
