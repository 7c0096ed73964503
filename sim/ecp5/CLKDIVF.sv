//==============================================================================
// CLKDIVF.sv
// Behavioural model of the ECP5 edge-clock divider
//==============================================================================

`timescale 1ps/1fs

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off MULTIDRIVEN */

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  // CDIVX rises on the first CLKI rising edge after RST is released and on
  // every second one after that. Only divide by 2 is modelled.
  logic divided = 1'b0;

  initial
    if (DIV != "2.0")
      $fatal(1, "%m: only DIV \"2.0\" is modelled");

  always @(posedge CLKI or posedge RST)
    if (RST)
      divided <= 1'b0;
    else
      divided <= ~divided;

  always @(posedge ALIGNWD)
    $error("%m: ALIGNWD is not modelled");

  assign CDIVX = divided;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
/* verilator lint_on MULTIDRIVEN */
