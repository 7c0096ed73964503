//==============================================================================
// tb_cdc_fifo.sv
// Async FIFO testbench with one-sided resets mid-traffic
//==============================================================================

`timescale 1ps / 1ps

module tb_cdc_fifo;

  localparam int WIDTH = 32;
  localparam int DEPTH = 8;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst = 1'b1;
  logic             rd_rst = 1'b1;
  logic             wr_valid = 1'b0;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_open;
  logic [3:0]       wr_level;
  logic             rd_valid;
  logic             rd_ready = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_open;
  logic [3:0]       rd_level;
  logic             rd_hold = 1'b0;

  cdc_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (.*);

  // ---- Clocks --------------------------------------------------------------------

  int unsigned wr_half_ps = 9766 / 2;
  int unsigned rd_half_ps = 8333 / 2;
  int unsigned seed       = 1;
  int unsigned run_cycles = 40000;

  initial begin
    void'($value$plusargs("wr_half_ps=%d", wr_half_ps));
    void'($value$plusargs("rd_half_ps=%d", rd_half_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));
  end

  always #(wr_half_ps) wr_clk = ~wr_clk;
  initial begin
    #(rd_half_ps / 3);
    forever #(rd_half_ps) rd_clk = ~rd_clk;
  end

  // ---- Scoreboard state ----------------------------------------------------------

  int unsigned next_seq     = 0;
  int unsigned expect_seq   = 0;
  int unsigned reads        = 0;
  int unsigned reads_after  = 0;
  int unsigned errors       = 0;
  int unsigned gray_steps   = 0;
  int unsigned gray_jumps   = 0;
  int unsigned episodes     = 0;
  int unsigned first_checks = 0;
  bit          draining     = 1'b0;
  bit          wr_rst_q     = 1'b1;
  bit          rd_rst_q     = 1'b1;
  bit          wr_open_q    = 1'b0;
  time         wr_rst_rise  = 0;
  time         rd_rst_rise  = 0;

  // A reset asserted on the very edge of a transfer is not counted against it.
  always @(posedge wr_rst) wr_rst_rise = $time;
  always @(posedge rd_rst) rd_rst_rise = $time;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ---- Writer --------------------------------------------------------------------

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      if (wr_rst && wr_rst_rise != $time) fail("write accepted during write reset");
      next_seq <= next_seq + 1;
      wr_data  <= next_seq + 1;
    end

    // Access in the first cycle after the write reset ends.
    if (wr_rst_q && !wr_rst) begin
      first_checks++;
      if (wr_ready) fail("write port open in the first cycle after its reset");
    end

    // The first write of an open period is the first the reader may see.
    if (!wr_open_q && wr_open) begin
      expect_seq = next_seq;
    end

    wr_rst_q  <= wr_rst;
    wr_open_q <= wr_open;
    wr_valid  <= (wr_rst_q && !wr_rst) ? 1'b1 : (!draining && ($urandom_range(0, 99) < 70));
  end

  // ---- Reader --------------------------------------------------------------------

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (rd_rst && rd_rst_rise != $time) fail("read delivered during read reset");
      if (rd_data != expect_seq) begin
        fail($sformatf("read %0d, expected %0d", rd_data, expect_seq));
      end
      expect_seq = rd_data + 1;
      reads++;
      if (episodes != 0) reads_after++;
    end

    if (rd_rst_q && !rd_rst) begin
      first_checks++;
      if (rd_valid) fail("read port valid in the first cycle after its reset");
    end

    rd_rst_q <= rd_rst;
    rd_ready <= (rd_rst_q && !rd_rst) ? 1'b1 : (draining || ($urandom_range(0, 99) < 60));
  end

  // ---- Gray pointer check --------------------------------------------------------

  // A pointer copy may change by more than one bit only while the side that
  // samples it is closed.
  logic [3:0] wr_gray_q;
  logic [3:0] rd_gray_q;

  always @(posedge wr_clk) begin
    wr_gray_q <= dut.wr_gray;
    if (!$isunknown(wr_gray_q) && dut.wr_gray != wr_gray_q) begin
      if ($countones(dut.wr_gray ^ wr_gray_q) == 1) gray_steps++;
      else if (dut.rd_open) fail("write pointer jumped while the reader was open");
      else gray_jumps++;
    end
  end

  always @(posedge rd_clk) begin
    rd_gray_q <= dut.rd_gray;
    if (!$isunknown(rd_gray_q) && dut.rd_gray != rd_gray_q) begin
      if ($countones(dut.rd_gray ^ rd_gray_q) == 1) gray_steps++;
      else if (dut.wr_open) fail("read pointer jumped while the writer was open");
      else gray_jumps++;
    end
  end

  // ---- Reset schedule ------------------------------------------------------------

  task automatic pulse_reset(input int which, input int length_ps);
    episodes++;
    if (which != 1) wr_rst = 1'b1;
    if (which != 0) rd_rst = 1'b1;
    #(length_ps);
    if (which != 1) begin
      @(posedge wr_clk);
      #1 wr_rst = 1'b0;
    end
    if (which != 0) begin
      @(posedge rd_clk);
      #1 rd_rst = 1'b0;
    end
  endtask

  initial begin
    int unsigned period_ps;
    period_ps = 2 * (wr_half_ps > rd_half_ps ? wr_half_ps : rd_half_ps);
    #(20 * period_ps);
    @(posedge wr_clk) #1 wr_rst = 1'b0;
    @(posedge rd_clk) #1 rd_rst = 1'b0;

    for (int i = 0; i < 15; i++) begin
      #($urandom_range(200, 1500) * period_ps / 10);
      // Write side alone, read side alone, then both, with short and long pulses.
      pulse_reset(i % 3, $urandom_range(1, 40) * period_ps / 4);
    end

    #(run_cycles * period_ps / 10);
    draining = 1'b1;
    #(400 * period_ps);

    if (expect_seq != next_seq) fail($sformatf("drain ended at %0d of %0d", expect_seq, next_seq));
    if (reads_after < 1000) fail($sformatf("only %0d reads after the first reset", reads_after));
    if (gray_steps < 1000) fail("too few gray steps observed");
    if (first_checks < 10) fail("first-cycle accesses not exercised");

    $display("cdc_fifo: reads %0d, gray steps %0d, cleared jumps %0d, resets %0d, errors %0d",
             reads, gray_steps, gray_jumps, episodes, errors);
    if (errors == 0) $display("PASS tb_cdc_fifo");
    else $display("FAIL tb_cdc_fifo");
    $finish;
  end

endmodule
