//==============================================================================
// spi_slave.sv
// Oversampled mode-0 SPI slave for the register bus
//==============================================================================

module spi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_core,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        bus_read,
  output logic        bus_write,
  output logic [14:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata
);

  localparam int FRAME_BITS   = 48;
  localparam int HEADER_BITS  = 16;
  localparam int READ_LATENCY = 2;

  // ---- Pin synchronizers ----------------------------------------------------

  // The synchronizers and edge history run on the power-on reset only. A frame
  // whose CS_N fall was hidden by a control soft reset is then never seen to
  // start, while a fall in the first cycle after the reset is caught.
  logic sclk_level;
  logic cs_n_level;
  logic mosi_level;
  logic sclk_level_q;
  logic cs_n_level_q;

  cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b010)) sync_pins (
    .clk (clk),
    .rst (rst_core),
    .d   ({spi_sclk, spi_cs_n, spi_mosi}),
    .q   ({sclk_level, cs_n_level, mosi_level})
  );

  always_ff @(posedge clk or posedge rst_core)
    if (rst_core) begin
      sclk_level_q <= 1'b0;
      cs_n_level_q <= 1'b1;
    end else begin
      sclk_level_q <= sclk_level;
      cs_n_level_q <= cs_n_level;
    end

  logic sclk_rise;
  logic sclk_fall;
  logic cs_fall;
  logic cs_rise;

  assign sclk_rise = sclk_level && !sclk_level_q;
  assign sclk_fall = !sclk_level && sclk_level_q;
  assign cs_fall   = !cs_n_level && cs_n_level_q;
  assign cs_rise   = cs_n_level && !cs_n_level_q;

  // ---- Frame receive --------------------------------------------------------

  logic        active;
  logic [5:0]  bit_count;
  logic [47:0] shift_in;
  logic        read_frame;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active     <= 1'b0;
      bit_count  <= '0;
      shift_in   <= '0;
      read_frame <= 1'b0;
      bus_read   <= 1'b0;
      bus_write  <= 1'b0;
      bus_addr   <= '0;
      bus_wdata  <= '0;
    end else begin
      bus_read  <= 1'b0;
      bus_write <= 1'b0;

      if (cs_fall) begin
        active     <= 1'b1;
        bit_count  <= '0;
        read_frame <= 1'b0;
      end else if (cs_rise) begin
        active <= 1'b0;
        if (active && bit_count == 6'(FRAME_BITS) && !read_frame) begin
          bus_write <= 1'b1;
          bus_wdata <= shift_in[31:0];
        end
      end else if (active && sclk_rise) begin
        shift_in <= {shift_in[46:0], mosi_level};
        if (bit_count <= 6'(FRAME_BITS))
          bit_count <= bit_count + 6'd1;
        if (bit_count == 6'(HEADER_BITS - 1)) begin
          read_frame <= shift_in[14];
          bus_addr   <= {shift_in[13:0], mosi_level};
          bus_read   <= shift_in[14];
        end
      end
    end

  // ---- Read data return -----------------------------------------------------

  logic [READ_LATENCY-1:0] read_pending;
  logic [31:0]             shift_out;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pending <= '0;
      shift_out    <= '0;
      spi_miso     <= 1'b0;
    end else begin
      read_pending <= {read_pending[READ_LATENCY-2:0], bus_read};

      if (cs_fall || cs_rise || !active) begin
        shift_out <= '0;
        spi_miso  <= 1'b0;
      end else if (read_pending[READ_LATENCY-1]) begin
        shift_out <= bus_rdata;
      end else if (sclk_fall && bit_count >= 6'(HEADER_BITS) && bit_count < 6'(FRAME_BITS)) begin
        spi_miso  <= shift_out[31];
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end

endmodule
