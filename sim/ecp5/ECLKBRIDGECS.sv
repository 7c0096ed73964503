//==============================================================================
// ECLKBRIDGECS.sv
// Behavioural model of the ECP5 edge-clock bridge
//==============================================================================

`timescale 1ps/1fs

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off MULTIDRIVEN */

module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  // Plain select. The silicon switch is glitch-free, which this model does
  // not reproduce, so a design must hold SEL constant while either clock runs.
  assign ECSOUT = SEL ? CLK1 : CLK0;

  always @(SEL)
    if ($time > 0 && (CLK0 !== 1'b0 || CLK1 !== 1'b0))
      $warning("%m: SEL changed while a clock input is high");

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
/* verilator lint_on MULTIDRIVEN */
