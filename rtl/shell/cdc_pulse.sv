//==============================================================================
// cdc_pulse.sv
// Toggle pulse crossing safe against one-sided resets
//==============================================================================

module cdc_pulse #(
  parameter int STAGES = 2
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // ---- Source toggle -----------------------------------------------------------

  logic toggle;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      toggle <= 1'b0;
    end else if (src_pulse) begin
      toggle <= ~toggle;
    end
  end

  // ---- Source reset bridge -------------------------------------------------------

  // The source clears its toggle on reset, which looks like a pulse. The bridge
  // is set at once by the source reset and released after STAGES destination
  // cycles, one stage ahead of the toggle chain, so the clear is never seen as
  // a pulse and a toggle sent in the first cycle after release is never lost.
  (* async_reg = "true" *) logic [STAGES-1:0] src_in_reset;

  always_ff @(posedge dst_clk or posedge src_rst) begin
    if (src_rst) begin
      src_in_reset <= '1;
    end else begin
      src_in_reset <= {src_in_reset[STAGES-2:0], 1'b0};
    end
  end

  // ---- Toggle synchronizer -------------------------------------------------------

  // No reset here: the chain keeps following the toggle while the destination
  // is in reset, so the release never reads an old toggle as new.
  (* async_reg = "true" *) logic [STAGES:0] toggle_sync;
  logic toggle_seen;
  logic mask;

  assign mask = dst_rst | src_in_reset[STAGES-1];

  always_ff @(posedge dst_clk) begin
    toggle_sync <= {toggle_sync[STAGES-1:0], toggle};
    toggle_seen <= toggle_sync[STAGES];
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_pulse <= 1'b0;
    end else begin
      dst_pulse <= !mask && (toggle_sync[STAGES] != toggle_seen);
    end
  end

endmodule
