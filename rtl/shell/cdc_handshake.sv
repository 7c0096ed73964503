//==============================================================================
// cdc_handshake.sv
// Two-way reset handshake for one side of a crossing
//==============================================================================

module cdc_handshake #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic peer_req,
  input  logic peer_ack,
  output logic req,
  output logic ack,
  output logic open,
  output logic clear
);

  logic peer_req_sync;
  logic peer_ack_sync;
  logic peer_req_held;
  logic cleared;

  cdc_sync #(.WIDTH(2), .STAGES(STAGES)) u_peer_sync (
    .clk (clk),
    .rst (rst),
    .d   ({peer_req, peer_ack}),
    .q   ({peer_req_sync, peer_ack_sync})
  );

  // ---- Pointer clear -------------------------------------------------------------

  // A side clears its own pointers only while the peer is known to be closed:
  // the peer holds its request until it sees our acknowledge, and holds its
  // acknowledge until it sees our request drop.
  assign clear = !open && (peer_req_sync || (req && peer_ack_sync));

  // ---- Handshake state -----------------------------------------------------------

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      req           <= 1'b1;
      ack           <= 1'b0;
      open          <= 1'b0;
      cleared       <= 1'b0;
      peer_req_held <= 1'b0;
    end else begin
      peer_req_held <= peer_req_sync;

      if (clear) begin
        cleared <= 1'b1;
      end else if (open) begin
        cleared <= 1'b0;
      end

      // The request drops one cycle after the clear, so the peer sees the
      // cleared pointer before it sees the release.
      if (req && cleared && peer_ack_sync) begin
        req <= 1'b0;
      end

      ack <= !open && cleared && peer_req_sync;

      // An open side closes one cycle after it first sees the request. A pointer
      // update that raced the request through its synchronizer then reaches the
      // hold logic before the decision.
      if (open) begin
        open <= !(peer_req_sync && peer_req_held && !hold);
      end else begin
        open <= !req && !ack && cleared && !peer_req_sync && !peer_ack_sync;
      end
    end
  end

endmodule
