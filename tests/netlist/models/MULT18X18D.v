// ==============================================================================
// MULT18X18D.v
// ECP5 18x18 multiplier with input, pipeline and output registers
// ==============================================================================

`timescale 1ps/1ps

module MULT18X18D (
  A17, A16, A15, A14, A13, A12, A11, A10, A9,
  A8, A7, A6, A5, A4, A3, A2, A1, A0,
  B17, B16, B15, B14, B13, B12, B11, B10, B9,
  B8, B7, B6, B5, B4, B3, B2, B1, B0,
  C17, C16, C15, C14, C13, C12, C11, C10, C9,
  C8, C7, C6, C5, C4, C3, C2, C1, C0,
  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3,
  CE2, CE1, CE0, RST3, RST2, RST1, RST0, SRIA17, SRIA16,
  SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7,
  SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0, SRIB17, SRIB16,
  SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7,
  SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0, SROA17, SROA16,
  SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
  SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0, SROB17, SROB16,
  SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
  SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0, ROA17, ROA16,
  ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7,
  ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0, ROB17, ROB16,
  ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7,
  ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16,
  ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7,
  ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0, P35, P34,
  P33, P32, P31, P30, P29, P28, P27, P26, P25,
  P24, P23, P22, P21, P20, P19, P18, P17, P16,
  P15, P14, P13, P12, P11, P10, P9, P8, P7,
  P6, P5, P4, P3, P2, P1, P0, SIGNEDP
);

  parameter REG_INPUTA_CLK   = "NONE";
  parameter REG_INPUTA_CE    = "CE0";
  parameter REG_INPUTA_RST   = "RST0";
  parameter REG_INPUTB_CLK   = "NONE";
  parameter REG_INPUTB_CE    = "CE0";
  parameter REG_INPUTB_RST   = "RST0";
  parameter REG_INPUTC_CLK   = "NONE";
  parameter REG_INPUTC_CE    = "CE0";
  parameter REG_INPUTC_RST   = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE  = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK   = "NONE";
  parameter REG_OUTPUT_CE    = "CE0";
  parameter REG_OUTPUT_RST   = "RST0";
  parameter CLK0_DIV         = "ENABLED";
  parameter CLK1_DIV         = "ENABLED";
  parameter CLK2_DIV         = "ENABLED";
  parameter CLK3_DIV         = "ENABLED";
  parameter HIGHSPEED_CLK    = "NONE";
  parameter GSR              = "ENABLED";
  parameter CAS_MATCH_REG    = "FALSE";
  parameter SOURCEB_MODE     = "B_SHIFT";
  parameter MULT_BYPASS      = "DISABLED";
  parameter RESETMODE        = "SYNC";

  input A17, A16, A15, A14, A13, A12, A11, A10, A9;
  input A8, A7, A6, A5, A4, A3, A2, A1, A0;
  input B17, B16, B15, B14, B13, B12, B11, B10, B9;
  input B8, B7, B6, B5, B4, B3, B2, B1, B0;
  input C17, C16, C15, C14, C13, C12, C11, C10, C9;
  input C8, C7, C6, C5, C4, C3, C2, C1, C0;
  input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB;
  input CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3;
  input RST2, RST1, RST0;
  input SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9;
  input SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0;
  input SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9;
  input SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0;
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9;
  output SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0;
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9;
  output SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0;
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9;
  output ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0;
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9;
  output ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0;
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9;
  output ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0;
  output P35, P34, P33, P32, P31, P30, P29, P28, P27;
  output P26, P25, P24, P23, P22, P21, P20, P19, P18;
  output P17, P16, P15, P14, P13, P12, P11, P10, P9;
  output P8, P7, P6, P5, P4, P3, P2, P1, P0;
  output SIGNEDP;

  // ---- Clock, enable and reset selection ----

  function automatic select_clock(input [8*4-1:0] name, input clk0, clk1, clk2, clk3);
    case (name)
      "CLK0":  select_clock = clk0;
      "CLK1":  select_clock = clk1;
      "CLK2":  select_clock = clk2;
      "CLK3":  select_clock = clk3;
      default: select_clock = 1'b0;
    endcase
  endfunction

  function automatic select_pin(input [8*4-1:0] name, input pin0, pin1, pin2, pin3);
    case (name[7:0])
      "0":     select_pin = pin0;
      "1":     select_pin = pin1;
      "2":     select_pin = pin2;
      default: select_pin = pin3;
    endcase
  endfunction

  wire clock_a        = select_clock(REG_INPUTA_CLK, CLK0, CLK1, CLK2, CLK3);
  wire clock_b        = select_clock(REG_INPUTB_CLK, CLK0, CLK1, CLK2, CLK3);
  wire clock_pipeline = select_clock(REG_PIPELINE_CLK, CLK0, CLK1, CLK2, CLK3);
  wire clock_output   = select_clock(REG_OUTPUT_CLK, CLK0, CLK1, CLK2, CLK3);

  wire enable_a        = select_pin(REG_INPUTA_CE, CE0, CE1, CE2, CE3);
  wire enable_b        = select_pin(REG_INPUTB_CE, CE0, CE1, CE2, CE3);
  wire enable_pipeline = select_pin(REG_PIPELINE_CE, CE0, CE1, CE2, CE3);
  wire enable_output   = select_pin(REG_OUTPUT_CE, CE0, CE1, CE2, CE3);

  wire reset_a        = select_pin(REG_INPUTA_RST, RST0, RST1, RST2, RST3);
  wire reset_b        = select_pin(REG_INPUTB_RST, RST0, RST1, RST2, RST3);
  wire reset_pipeline = select_pin(REG_PIPELINE_RST, RST0, RST1, RST2, RST3);
  wire reset_output   = select_pin(REG_OUTPUT_RST, RST0, RST1, RST2, RST3);

  // ---- Input registers ----

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // With GSR disabled nothing in the design clears the registers, so they start unknown
  reg [17:0] a_register = (GSR == "ENABLED") ? 18'd0 : 18'bx;
  reg [17:0] b_register = (GSR == "ENABLED") ? 18'd0 : 18'bx;

  always @(posedge clock_a)
    if (enable_a) a_register <= a;

  always @(posedge clock_b)
    if (enable_b) b_register <= b;

  wire [17:0] a_stage = (REG_INPUTA_CLK == "NONE") ? a : a_register;
  wire [17:0] b_stage = (REG_INPUTB_CLK == "NONE") ? b : b_register;

  // ---- Product ----

  wire signed [18:0] a_extended = {SIGNEDA & a_stage[17], a_stage};
  wire signed [18:0] b_extended = {SIGNEDB & b_stage[17], b_stage};
  wire signed [37:0] product    = a_extended * b_extended;

  // ---- Pipeline and output registers ----

  reg [35:0] pipeline_register = (GSR == "ENABLED") ? 36'd0 : 36'bx;
  reg [35:0] output_register   = (GSR == "ENABLED") ? 36'd0 : 36'bx;

  always @(posedge clock_pipeline)
    if (enable_pipeline) pipeline_register <= product[35:0];

  wire [35:0] pipeline_stage = (REG_PIPELINE_CLK == "NONE") ? product[35:0] : pipeline_register;

  always @(posedge clock_output)
    if (enable_output) output_register <= pipeline_stage;

  wire [35:0] output_stage = (REG_OUTPUT_CLK == "NONE") ? pipeline_stage : output_register;

  // ---- Outputs ----

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
          P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
          P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = output_stage;
  assign SIGNEDP = SIGNEDA | SIGNEDB;

  // The cascade and register outputs feed only ALU54B and shift chains, which the
  // design does not use, so they read X and give away any unexpected load.
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
          SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = 18'bx;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
          SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = 18'bx;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
          ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = 18'bx;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
          ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = 18'bx;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
          ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 18'bx;

  // ---- Unsupported settings ----

  // Settings that the flow never emits stop the simulation instead of being
  // modelled by guess, and so does a register reset.
  function automatic clock_valid(input [8*4-1:0] name);
    clock_valid = (name == "NONE") || (name == "CLK0") || (name == "CLK1")
               || (name == "CLK2") || (name == "CLK3");
  endfunction

  function automatic enable_valid(input [8*4-1:0] name);
    enable_valid = (name == "CE0") || (name == "CE1") || (name == "CE2") || (name == "CE3");
  endfunction

  function automatic reset_valid(input [8*4-1:0] name);
    reset_valid = (name == "RST0") || (name == "RST1") || (name == "RST2") || (name == "RST3");
  endfunction

  initial begin
    if (!clock_valid(REG_INPUTA_CLK) || !clock_valid(REG_INPUTB_CLK)
        || !clock_valid(REG_PIPELINE_CLK) || !clock_valid(REG_OUTPUT_CLK))
      $fatal(1, "MULT18X18D %m: register clock must be NONE or CLK0 to CLK3");
    if (!enable_valid(REG_INPUTA_CE) || !enable_valid(REG_INPUTB_CE)
        || !enable_valid(REG_PIPELINE_CE) || !enable_valid(REG_OUTPUT_CE))
      $fatal(1, "MULT18X18D %m: register clock enable must be CE0 to CE3");
    if (!reset_valid(REG_INPUTA_RST) || !reset_valid(REG_INPUTB_RST)
        || !reset_valid(REG_PIPELINE_RST) || !reset_valid(REG_OUTPUT_RST))
      $fatal(1, "MULT18X18D %m: register reset must be RST0 to RST3");
    if (REG_INPUTC_CLK != "NONE" || MULT_BYPASS != "DISABLED" || HIGHSPEED_CLK != "NONE")
      $fatal(1, "MULT18X18D %m: C register, bypass and high-speed clock are not modelled");
  end

  always @(SOURCEA or SOURCEB) begin
    if (SOURCEA === 1'b1 || SOURCEB === 1'b1)
      $fatal(1, "MULT18X18D %m: shift-register operand source is not modelled");
  end

  always @(reset_a or reset_b or reset_pipeline or reset_output) begin
    if ((REG_INPUTA_CLK != "NONE" && reset_a === 1'b1)
        || (REG_INPUTB_CLK != "NONE" && reset_b === 1'b1)
        || (REG_PIPELINE_CLK != "NONE" && reset_pipeline === 1'b1)
        || (REG_OUTPUT_CLK != "NONE" && reset_output === 1'b1))
      $fatal(1, "MULT18X18D %m: register reset is not modelled");
  end

endmodule
