// ==============================================================================
// tb_fourstate.sv
// Unknown control outputs after reset, gate level
// ==============================================================================

`timescale 1ps/1ps

module tb_fourstate #(
  parameter int NUM_OFDMA = 4,
  parameter int NUM_ATDMA = 4,
  // The SDRAM power-up wait of 12,500 memory cycles (100 us) ends inside the run
  parameter int END_US    = 130
);

  // ---- Run settings ---------------------------------------------------------

  localparam real DCO_HALF_PS   = 1.0e6 / 204.8 / 2.0;
  localparam real REF_HALF_PS   = 20000.0;
  localparam real SPI_HALF_PS   = 100000.0;
  localparam real ADC_START_PS  = 1.0e6;
  localparam real SYNC_PS       = 15.0e6;
  localparam real RESET_LIMIT   = 40.0e6;
  localparam real SETTLE_PS     = 100000.0;
  localparam real END_PS        = END_US * 1.0e6;

  // ---- Pins -----------------------------------------------------------------

  reg         adc_dco  = 1'b0;
  reg         adc_fco  = 1'b0;
  reg  [5:0]  adc_data = 6'd0;
  reg         ref_clk  = 1'b0;
  reg         ts_sync  = 1'b0;
  reg         spi_sclk = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  wire        spi_miso;
  wire        spi_irq_n;
  wire [11:0] link_data;
  wire        link_clk;
  wire        link_frame;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_addr;
  wire [1:0]  sdram_dqm;
  wire [15:0] sdram_dq;

  ashcroft_top #(
    .NUM_OFDMA (NUM_OFDMA),
    .NUM_ATDMA (NUM_ATDMA)
  ) dut (
    .adc_dco     (adc_dco),
    .adc_fco     (adc_fco),
    .adc_data    (adc_data),
    .ref_clk     (ref_clk),
    .ts_sync     (ts_sync),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_irq_n   (spi_irq_n),
    .link_data   (link_data),
    .link_clk    (link_clk),
    .link_frame  (link_frame),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_addr  (sdram_addr),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  // ---- Control outputs ------------------------------------------------------

  wire [11:0] sdram_control = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                               sdram_we_n, sdram_ba, sdram_dqm};
  wire [43:0] control = {link_data, link_clk, link_frame, spi_miso, spi_irq_n,
                         sdram_control, sdram_addr};

  // Reset nets of the shell netlist. A net that synthesis removed fails elaboration.
  wire resets = dut.u_shell.rst_ctrl | dut.u_shell.rst_link | dut.u_shell.rst_sample;

  integer errors  = 0;
  integer checked = 0;
  integer spi_reads_ok = 0;
  reg     watching = 1'b0;
  real    release_ps = -1.0;

  // ---- Clocks and ADC stream ------------------------------------------------

  always #(REF_HALF_PS) ref_clk = ~ref_clk;

  initial begin : adc_driver
    integer sample;
    integer lane;
    reg [11:0] value;
    sample = 0;
    #(ADC_START_PS);
    forever begin
      // A ramp with a sign flip keeps every ADC bit toggling
      value = (sample * 37) ^ ((sample & 64) ? 12'hfff : 12'h000);
      #(DCO_HALF_PS / 2.0);
      for (lane = 0; lane < 6; lane = lane + 1) adc_data[lane] = value[2*lane+1];
      adc_fco = (sample % 2 == 0);
      #(DCO_HALF_PS / 2.0);
      adc_dco = 1'b1;
      #(DCO_HALF_PS / 2.0);
      for (lane = 0; lane < 6; lane = lane + 1) adc_data[lane] = value[2*lane];
      #(DCO_HALF_PS / 2.0);
      adc_dco = 1'b0;
      sample = sample + 1;
    end
  end

  initial begin
    #(SYNC_PS);
    ts_sync = 1'b1;
    #(200000.0);
    ts_sync = 1'b0;
  end

  // ---- SPI master -----------------------------------------------------------

  task spi_frame(input reg read, input reg [14:0] addr, input reg [31:0] data,
                 output reg [31:0] received);
    reg [47:0] frame;
    integer    b;
    begin
      frame = {read, addr, read ? 32'd0 : data};
      spi_cs_n = 1'b0;
      spi_mosi = frame[47];
      #(SPI_HALF_PS);
      for (b = 47; b >= 0; b = b - 1) begin
        spi_sclk = 1'b1;
        if (b < 32) received[b] = spi_miso;
        #(SPI_HALF_PS);
        spi_sclk = 1'b0;
        if (b > 0) spi_mosi = frame[b-1];
        #(SPI_HALF_PS);
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(4.0 * SPI_HALF_PS);
    end
  endtask

  task spi_expect(input reg [14:0] addr, input reg [31:0] expected);
    reg [31:0] received;
    begin
      spi_frame(1'b1, addr, 32'd0, received);
      if (received !== expected) begin
        errors = errors + 1;
        $display("[%0.3f us] ERROR: SPI read %03h gave %08h, expected %08h",
                 $realtime / 1.0e6, addr, received, expected);
      end else begin
        spi_reads_ok = spi_reads_ok + 1;
      end
    end
  endtask

  initial begin : spi_master
    reg [31:0] received;
    wait (watching);
    #(1.0e6);
    spi_expect(15'h000, 32'h41534843);
    spi_frame(1'b0, 15'h004, 32'h00000100, received);
    spi_expect(15'h004, 32'h00000100);
  end

  // ---- Reset release --------------------------------------------------------

  initial begin
    wait (resets === 1'b1);
    wait (resets === 1'b0);
    release_ps = $realtime;
    $display("[%0.3f us] resets released", $realtime / 1.0e6);
    #(SETTLE_PS);
    watching = 1'b1;
  end

  initial begin
    #(RESET_LIMIT);
    if (!watching) begin
      $display("ERROR: resets not released within %0.1f us (ctrl %b, link %b, sample %b)",
               RESET_LIMIT / 1.0e6, dut.u_shell.rst_ctrl, dut.u_shell.rst_link,
               dut.u_shell.rst_sample);
      errors = errors + 1;
    end
  end

  // ---- Unknown check --------------------------------------------------------

  // Sampled every 1 ns, which sees every link bit at 480 Mb/s
  always #1000 begin
    if (watching) begin
      checked = checked + 1;
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("[%0.3f us] ERROR: unknown control output: link_data %b link_clk %b link_frame %b spi_miso %b spi_irq_n %b sdram %b addr %b",
                   $realtime / 1.0e6, link_data, link_clk, link_frame, spi_miso, spi_irq_n,
                   sdram_control, sdram_addr);
      end
    end
  end

  // ---- SDRAM initialization ------------------------------------------------

  // Commands on the rising SDRAM clock: the run must reach the end of the
  // power-up wait, or it has not seen the sequencer's later states.
  integer precharges = 0;
  integer refreshes  = 0;
  integer mode_loads = 0;

  always @(posedge sdram_clk) begin
    if (watching && sdram_cs_n === 1'b0) begin
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b010:  precharges = precharges + 1;
        3'b001:  refreshes  = refreshes + 1;
        3'b000:  mode_loads = mode_loads + 1;
        default: ;
      endcase
    end
  end

  // ---- End of run -----------------------------------------------------------

  initial begin
    #(END_PS);
    if (!watching) errors = errors + 1;
    if (spi_reads_ok != 2) begin
      $display("ERROR: %0d of 2 SPI reads matched", spi_reads_ok);
      errors = errors + 1;
    end
    if (precharges < 1 || refreshes < 2 || mode_loads != 1) begin
      $display("ERROR: SDRAM initialization not seen: %0d PRECHARGE, %0d AUTO REFRESH, %0d LOAD MODE REGISTER",
               precharges, refreshes, mode_loads);
      errors = errors + 1;
    end
    $display("RESULT errors %0d checks %0d release_us %0.3f end_us %0.3f precharges %0d refreshes %0d mode_loads %0d",
             errors, checked, release_ps / 1.0e6, $realtime / 1.0e6, precharges, refreshes, mode_loads);
    if (errors != 0) $fatal(1, "unknown control output or failed access");
    $finish;
  end

endmodule
