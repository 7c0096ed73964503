//==============================================================================
// ECLKSYNCB.sv
// Behavioural model of the ECP5 edge-clock gate
//==============================================================================

`timescale 1ps/1fs

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off MULTIDRIVEN */

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP passes two falling edges of ECLKI before it gates the clock, so the
  // output never carries a runt pulse. A stopped output rests low.
  logic stop_meta = 1'b0;
  logic stop_sync = 1'b0;

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_sync;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
/* verilator lint_on MULTIDRIVEN */
