//==============================================================================
// fft_ram.sv
// Simple dual-port block RAM with registered read
//==============================================================================

module fft_ram #(
  parameter int WIDTH      = 36,
  parameter int ADDR_WIDTH = 7
) (
  input  logic                  clk,
  input  logic                  wr_en,
  input  logic [ADDR_WIDTH-1:0] wr_addr,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic [ADDR_WIDTH-1:0] rd_addr,
  output logic [WIDTH-1:0]      rd_data
);

  // The schedule never reads an address in the cycle it is written, so the
  // collision bypass that synthesis would otherwise add is left out.
  (* ram_style = "block", no_rw_check *)
  logic [WIDTH-1:0] mem [2**ADDR_WIDTH];

  always_ff @(posedge clk) begin
    if (wr_en)
      mem[wr_addr] <= wr_data;
    rd_data <= mem[rd_addr];
  end

endmodule
