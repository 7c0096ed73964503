//==============================================================================
// cdc_bus.sv
// Four-phase handshake crossing for a multi-bit word
//==============================================================================

module cdc_bus #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int               STAGES      = 2
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             req;
  logic             ack;
  logic             ack_sync;
  logic [WIDTH-1:0] hold;

  // ---- Source side ---------------------------------------------------------------

  // The acknowledge copy resets high, so after a source reset the source waits
  // until the destination has really dropped its acknowledge.
  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1), .STAGES(STAGES)) u_ack_sync (
    .clk (src_clk),
    .rst (src_rst),
    .d   (ack),
    .q   (ack_sync)
  );

  assign src_ready = !req && !ack_sync;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      req <= 1'b0;
    end else if (src_valid && src_ready) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      hold <= src_data;
    end
  end

  // ---- Destination side ----------------------------------------------------------

  // The request chain and the acknowledge carry no reset. They follow the
  // request through a destination reset, so the four phases never fall out of
  // step and a request already taken is never delivered twice.
  (* async_reg = "true" *) logic [STAGES-1:0] req_sync;
  logic req_seen;

  always_ff @(posedge dst_clk) begin
    req_sync <= {req_sync[STAGES-2:0], req};
    req_seen <= req_sync[STAGES-1];
  end

  assign ack = req_seen;

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_valid <= 1'b0;
      dst_data  <= RESET_VALUE;
    end else begin
      dst_valid <= req_sync[STAGES-1] && !req_seen;
      if (req_sync[STAGES-1] && !req_seen) begin
        dst_data <= hold;
      end
    end
  end

endmodule
