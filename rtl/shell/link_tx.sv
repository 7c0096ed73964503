//==============================================================================
// link_tx.sv
// Link lane serializers, frame lane and forwarded clock
//==============================================================================

module link_tx (
  input  logic        clk_link,
  input  logic        clk_link_edge,
  input  logic        rst_link,
  input  logic        link_ddr_reset,

  input  logic [47:0] link_word,
  input  logic [2:0]  link_type,

  output logic [11:0] link_data,
  output logic        link_clk,
  output logic        link_frame
);

  // ---- Output register -----------------------------------------------------------

  // Lanes 0 to 11 carry data, lane 12 the frame marker and lane 13 the clock.
  // Gearbox input D0 leaves the pin first.
  localparam int LANES = 14;
  localparam int FRAME = 12;
  localparam int CLOCK = 13;

  logic [11:0][3:0]      data_bits;
  logic [LANES-1:0][3:0] lane_bits;

  for (genvar lane = 0; lane < 12; lane++) begin : gen_order
    assign data_bits[lane] = {link_word[4*lane], link_word[4*lane+1],
                              link_word[4*lane+2], link_word[4*lane+3]};
  end

  always_ff @(posedge clk_link or posedge rst_link)
    if (rst_link) begin
      lane_bits        <= '0;
      lane_bits[FRAME] <= 4'b0001;
      lane_bits[CLOCK] <= 4'b0101;
    end else begin
      lane_bits[11:0]  <= data_bits;
      lane_bits[FRAME] <= {link_type[0], link_type[1], link_type[2], 1'b1};
      lane_bits[CLOCK] <= 4'b0101;
    end

  // ---- Output gearboxes ----------------------------------------------------------

  logic [LANES-1:0] lane_pin;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    ODDRX2F gearbox (
      .SCLK (clk_link),
      .ECLK (clk_link_edge),
      .RST  (link_ddr_reset),
      .D3   (lane_bits[lane][3]),
      .D2   (lane_bits[lane][2]),
      .D1   (lane_bits[lane][1]),
      .D0   (lane_bits[lane][0]),
      .Q    (lane_pin[lane])
    );
  end

  assign link_data  = lane_pin[11:0];
  assign link_frame = lane_pin[FRAME];
  assign link_clk   = lane_pin[CLOCK];

endmodule
