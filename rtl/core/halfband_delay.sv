//==============================================================================
// halfband_delay.sv
// Fixed delay line in distributed RAM
//==============================================================================

module halfband_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH < 2 || DEPTH > 16) begin : g_check
    $error("halfband_delay: DEPTH must be 2 to 16");
  end

  (* ram_style = "distributed" *) logic [WIDTH-1:0] store [16];
  logic [3:0] write_address;
  logic [3:0] read_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_address <= '0;
    else     write_address <= write_address + 4'd1;
  end

  assign read_address = write_address - 4'(DEPTH - 1);

  always_ff @(posedge clk) begin
    store[write_address] <= in_data;
    out_data             <= store[read_address];
  end

endmodule
