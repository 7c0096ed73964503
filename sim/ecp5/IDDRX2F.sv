//==============================================================================
// IDDRX2F.sv
// Behavioural model of the ECP5 4:1 input gearbox
//==============================================================================

`timescale 1ps/1fs

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off MULTIDRIVEN */

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  // ---- Edge-clock side ------------------------------------------------------

  // D is sampled on both ECLK edges. The gearbox phase toggles on every rising
  // edge, and on the rising edge that ends an odd phase the last four bits move
  // to the word register with the earliest bit in Q0. That edge is the falling
  // edge of SCLK when the phase and CLKDIVF were reset together.
  logic       rise_bit;
  logic       fall_bit;
  logic [1:0] pair_prev;
  logic [3:0] word;
  logic       phase;

  int misaligned = 0;

  initial begin
    phase = 1'bx;
    word  = 4'bxxxx;
  end

  always @(negedge ECLK)
    fall_bit <= D;

  always @(posedge ECLK or posedge RST)
    if (RST) begin
      phase <= 1'b0;
      word  <= 4'b0000;
    end else begin
      if (phase === 1'b1) begin
        word <= {fall_bit, rise_bit, pair_prev};
        if (SCLK !== 1'b1) begin
          if (misaligned < 3)
            $error("%m: word transfer on a rising SCLK edge; the gearbox and CLKDIVF were not reset together");
          misaligned++;
        end
      end
      pair_prev <= {fall_bit, rise_bit};
      rise_bit  <= D;
      phase     <= ~phase;
    end

  // ---- System-clock side ----------------------------------------------------

  logic [3:0] q;

  always @(posedge SCLK or posedge RST)
    if (RST)
      q <= 4'b0000;
    else
      q <= word;

  always @(posedge ALIGNWD)
    $error("%m: ALIGNWD is not modelled");

  assign {Q3, Q2, Q1, Q0} = q;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
/* verilator lint_on MULTIDRIVEN */
