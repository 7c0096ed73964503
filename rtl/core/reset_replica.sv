//==============================================================================
// reset_replica.sv
// Local copy of a domain reset
//==============================================================================

module reset_replica (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) rst_out <= 1'b1;
    else        rst_out <= 1'b0;
  end

endmodule
