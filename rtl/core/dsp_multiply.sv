//==============================================================================
// dsp_multiply.sv
// Multiplier with its registers inside the DSP block
//==============================================================================

module dsp_multiply #(
  parameter int A_WIDTH           = 18,
  parameter int B_WIDTH           = 18,
  parameter int P_WIDTH           = 36,
  parameter bit A_SIGNED          = 1'b1,
  parameter bit B_SIGNED          = 1'b1,
  parameter bit INPUT_REGISTER    = 1'b1,
  parameter bit PIPELINE_REGISTER = 1'b0,
  parameter bit OUTPUT_REGISTER   = 1'b1
) (
  input  logic               clk,
  input  logic               enable_input,
  input  logic               enable_pipeline,
  input  logic               enable_output,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [P_WIDTH-1:0] p
);

  if (A_WIDTH > 18 || B_WIDTH > 18 || P_WIDTH > 36) begin : g_check
    $error("dsp_multiply: operands wider than 18 bits or product wider than 36");
  end

  logic [17:0] a_wide, b_wide;
  logic [35:0] p_wide;

  assign a_wide = A_SIGNED ? 18'($signed(a)) : 18'(a);
  assign b_wide = B_SIGNED ? 18'($signed(b)) : 18'(b);
  assign p      = p_wide[P_WIDTH-1:0];

`ifdef VERILATOR

  // ---- Simulation model -----------------------------------------------------

  logic [17:0] a_input, b_input, a_stage, b_stage;
  logic [35:0] product, p_pipeline, p_stage, p_output;

  always_ff @(posedge clk) begin
    if (enable_input) begin
      a_input <= a_wide;
      b_input <= b_wide;
    end
  end

  assign a_stage = INPUT_REGISTER ? a_input : a_wide;
  assign b_stage = INPUT_REGISTER ? b_input : b_wide;
  assign product = 36'($signed({A_SIGNED && a_stage[17], a_stage})
                     * $signed({B_SIGNED && b_stage[17], b_stage}));

  always_ff @(posedge clk) begin
    if (enable_pipeline) p_pipeline <= product;
  end

  assign p_stage = PIPELINE_REGISTER ? p_pipeline : product;

  always_ff @(posedge clk) begin
    if (enable_output) p_output <= p_stage;
  end

  assign p_wide = OUTPUT_REGISTER ? p_output : p_stage;

`else

  // ---- ECP5 primitive -------------------------------------------------------

  // Each register stage takes its own clock enable pin, so the stages can be
  // enabled apart. The registers have no reset because they only hold data.
  MULT18X18D #(
    .REG_INPUTA_CLK   (INPUT_REGISTER ? "CLK0" : "NONE"),
    .REG_INPUTA_CE    ("CE0"),
    .REG_INPUTB_CLK   (INPUT_REGISTER ? "CLK0" : "NONE"),
    .REG_INPUTB_CE    ("CE0"),
    .REG_PIPELINE_CLK (PIPELINE_REGISTER ? "CLK0" : "NONE"),
    .REG_PIPELINE_CE  ("CE1"),
    .REG_OUTPUT_CLK   (OUTPUT_REGISTER ? "CLK0" : "NONE"),
    .REG_OUTPUT_CE    ("CE2"),
    .GSR              ("DISABLED"),
    .RESETMODE        ("SYNC")
  ) u_mult (
    .A0(a_wide[0]), .A1(a_wide[1]), .A2(a_wide[2]), .A3(a_wide[3]),
    .A4(a_wide[4]), .A5(a_wide[5]), .A6(a_wide[6]), .A7(a_wide[7]),
    .A8(a_wide[8]), .A9(a_wide[9]), .A10(a_wide[10]), .A11(a_wide[11]),
    .A12(a_wide[12]), .A13(a_wide[13]), .A14(a_wide[14]), .A15(a_wide[15]),
    .A16(a_wide[16]), .A17(a_wide[17]), .B0(b_wide[0]), .B1(b_wide[1]),
    .B2(b_wide[2]), .B3(b_wide[3]), .B4(b_wide[4]), .B5(b_wide[5]),
    .B6(b_wide[6]), .B7(b_wide[7]), .B8(b_wide[8]), .B9(b_wide[9]),
    .B10(b_wide[10]), .B11(b_wide[11]), .B12(b_wide[12]), .B13(b_wide[13]),
    .B14(b_wide[14]), .B15(b_wide[15]), .B16(b_wide[16]), .B17(b_wide[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0),
    .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0),
    .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0),
    .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0),
    .C16(1'b0), .C17(1'b0), .SIGNEDA(A_SIGNED), .SIGNEDB(B_SIGNED),
    .SOURCEA(1'b0), .SOURCEB(1'b0), .CLK0(clk), .CLK1(1'b0),
    .CLK2(1'b0), .CLK3(1'b0), .CE0(enable_input), .CE1(enable_pipeline),
    .CE2(enable_output), .CE3(1'b0), .RST0(1'b0), .RST1(1'b0),
    .RST2(1'b0), .RST3(1'b0), .P0(p_wide[0]), .P1(p_wide[1]),
    .P2(p_wide[2]), .P3(p_wide[3]), .P4(p_wide[4]), .P5(p_wide[5]),
    .P6(p_wide[6]), .P7(p_wide[7]), .P8(p_wide[8]), .P9(p_wide[9]),
    .P10(p_wide[10]), .P11(p_wide[11]), .P12(p_wide[12]), .P13(p_wide[13]),
    .P14(p_wide[14]), .P15(p_wide[15]), .P16(p_wide[16]), .P17(p_wide[17]),
    .P18(p_wide[18]), .P19(p_wide[19]), .P20(p_wide[20]), .P21(p_wide[21]),
    .P22(p_wide[22]), .P23(p_wide[23]), .P24(p_wide[24]), .P25(p_wide[25]),
    .P26(p_wide[26]), .P27(p_wide[27]), .P28(p_wide[28]), .P29(p_wide[29]),
    .P30(p_wide[30]), .P31(p_wide[31]), .P32(p_wide[32]), .P33(p_wide[33]),
    .P34(p_wide[34]), .P35(p_wide[35])
  );

`endif

endmodule
