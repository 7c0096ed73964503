//==============================================================================
// fft_twiddle.sv
// Two-port twiddle ROM, one factor per butterfly
//==============================================================================

module fft_twiddle #(
  parameter int OUT_SHIFT = 1
) (
  input  logic                   clk,
  input  logic [1:0][9:0]        exponent,
  input  logic                   convert,          // last pass
  output logic [1:0][17:0]       tw_cos,
  output logic [1:0][17:0]       tw_sin
);

  localparam logic [9:0] CONVERT = 10'h3FF;

  // Exponents stop at 765, so the last word is free. It holds the last-pass
  // factor (2**(17 - OUT_SHIFT), 0), which makes the multiply the output
  // rounding.
  (* ram_style = "block" *)
  logic [35:0] rom [1024];

  initial begin
    $readmemh("rtl/generated/fft_twiddle.hex", rom);
    rom[CONVERT] = {18'(2 ** (17 - OUT_SHIFT)), 18'd0};
  end

  logic [1:0][9:0]  rom_addr;
  logic [1:0][35:0] rom_data;

  always_ff @(posedge clk)
    rom_addr <= convert ? {2{CONVERT}} : exponent;

  for (genvar port = 0; port < 2; port++) begin : g_port
    always_ff @(posedge clk)
      rom_data[port] <= rom[rom_addr[port]];

    assign tw_cos[port] = rom_data[port][35:18];
    assign tw_sin[port] = rom_data[port][17:0];
  end

endmodule
