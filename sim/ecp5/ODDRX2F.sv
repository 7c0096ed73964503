//==============================================================================
// ODDRX2F.sv
// Behavioural model of the ECP5 4:1 output gearbox
//==============================================================================

`timescale 1ps/1fs

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off MULTIDRIVEN */

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  // ---- System-clock side ----------------------------------------------------

  logic [3:0] held;

  always @(posedge SCLK or posedge RST)
    if (RST)
      held <= 4'b0000;
    else
      held <= {D3, D2, D1, D0};

  // ---- Edge-clock side ------------------------------------------------------

  // The word moves to the edge-clock register on the rising ECLK edge that
  // ends an odd gearbox phase (the falling edge of SCLK), and leaves D0 on that
  // edge, then D1, D2 and D3 on the following edges.
  logic       phase;
  logic [3:0] shift;
  logic       rise_out;
  logic       fall_next;
  logic       fall_out;

  int misaligned = 0;

  initial phase = 1'bx;

  always @(posedge ECLK or posedge RST)
    if (RST) begin
      phase     <= 1'b0;
      shift     <= 4'b0000;
      rise_out  <= 1'b0;
      fall_next <= 1'b0;
    end else if (phase === 1'b1) begin
      if (SCLK !== 1'b1) begin
        if (misaligned < 3)
          $error("%m: word transfer on a rising SCLK edge; the gearbox and CLKDIVF were not reset together");
        misaligned++;
      end
      shift     <= held;
      rise_out  <= held[0];
      fall_next <= held[1];
      phase     <= 1'b0;
    end else begin
      rise_out  <= shift[2];
      fall_next <= shift[3];
      phase     <= ~phase;
    end

  always @(negedge ECLK or posedge RST)
    if (RST)
      fall_out <= 1'b0;
    else
      fall_out <= fall_next;

  assign Q = ECLK ? rise_out : fall_out;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
/* verilator lint_on MULTIDRIVEN */
