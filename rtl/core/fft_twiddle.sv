//==============================================================================
// fft_twiddle.sv
// Two-port twiddle ROM, one factor per butterfly
//==============================================================================

module fft_twiddle (
  input  logic                   clk,
  input  logic [1:0][9:0]        exponent,
  output logic [1:0][17:0]       tw_cos,
  output logic [1:0][17:0]       tw_sin
);

  (* ram_style = "block" *)
  logic [35:0] rom [1024];

  initial $readmemh("rtl/generated/fft_twiddle.hex", rom);

  logic [1:0][9:0]  rom_addr;
  logic [1:0][35:0] rom_data;

  always_ff @(posedge clk)
    rom_addr <= exponent;

  for (genvar port = 0; port < 2; port++) begin : g_port
    always_ff @(posedge clk) begin
      rom_data[port] <= rom[rom_addr[port]];
      tw_cos[port]   <= rom_data[port][35:18];
      tw_sin[port]   <= rom_data[port][17:0];
    end
  end

endmodule
