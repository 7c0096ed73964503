//==============================================================================
// tb_cdc_misc.sv
// Pulse and bus crossing testbench with one-sided resets
//==============================================================================

`timescale 1ps / 1ps

module tb_cdc_misc;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  logic src_rst = 1'b1;
  logic dst_rst = 1'b1;

  int unsigned src_half_ps = 9766 / 2;
  int unsigned dst_half_ps = 20000 / 2;
  int unsigned seed        = 1;

  initial begin
    void'($value$plusargs("src_half_ps=%d", src_half_ps));
    void'($value$plusargs("dst_half_ps=%d", dst_half_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always #(src_half_ps) src_clk = ~src_clk;
  initial begin
    #(dst_half_ps / 3);
    forever #(dst_half_ps) dst_clk = ~dst_clk;
  end

  // ---- Devices -------------------------------------------------------------------

  logic        src_pulse = 1'b0;
  logic        dst_pulse;
  logic        src_valid = 1'b0;
  logic        src_ready;
  logic [15:0] src_data = 16'd1;
  logic        dst_valid;
  logic [15:0] dst_data;

  cdc_pulse u_pulse (
    .src_clk, .src_rst, .src_pulse,
    .dst_clk, .dst_rst, .dst_pulse
  );

  cdc_bus #(.WIDTH(16)) u_bus (
    .src_clk, .src_rst, .src_valid, .src_ready, .src_data,
    .dst_clk, .dst_rst, .dst_valid, .dst_data
  );

  // ---- Scoreboard ----------------------------------------------------------------

  int unsigned errors      = 0;
  int unsigned sent        = 0;
  int unsigned received    = 0;
  int unsigned words       = 0;
  int unsigned first_sends = 0;
  int unsigned gap         = 0;
  bit          src_rst_q   = 1'b1;
  bit          dst_busy    = 1'b1;
  logic [15:0] last_word   = '0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  // Pulses are never sent while the destination is in reset or shortly before
  // either reset, so every pulse sent must arrive exactly once.
  bit hush = 1'b0;

  always @(posedge src_clk) begin
    dst_busy <= dst_rst || hush;
    if (src_pulse && !src_rst) sent++;
    if (gap != 0) gap <= gap - 1;

    if (src_rst_q && !src_rst && !dst_busy) begin
      src_pulse <= 1'b1;
      gap       <= 4 * dst_half_ps / src_half_ps + 4;
      first_sends++;
    end else if (!src_rst && !dst_busy && gap == 0 && $urandom_range(0, 9) == 0) begin
      src_pulse <= 1'b1;
      gap       <= 4 * dst_half_ps / src_half_ps + 4;
    end else begin
      src_pulse <= 1'b0;
    end
    src_rst_q <= src_rst;

    if (src_valid && src_ready) src_data <= src_data + 1'b1;
    src_valid <= $urandom_range(0, 3) != 0;
  end

  always @(posedge dst_clk) begin
    if (dst_pulse) begin
      received++;
      if (dst_rst) fail("pulse delivered during destination reset");
    end
    if (dst_valid) begin
      words++;
      if (dst_data <= last_word) fail($sformatf("bus word %0d after %0d", dst_data, last_word));
      if (dst_data >= src_data + 1'b1) fail("bus word never sent");
      last_word <= dst_data;
    end
    if (dst_pulse && received > sent) fail("spurious pulse");
  end

  // ---- Reset schedule ------------------------------------------------------------

  initial begin
    #(40 * dst_half_ps);
    @(posedge src_clk) #1 src_rst = 1'b0;
    @(posedge dst_clk) #1 dst_rst = 1'b0;
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(50, 400) * 2 * dst_half_ps);
      hush = 1'b1;
      #(20 * (src_half_ps + dst_half_ps));
      if (i % 2 == 0) begin
        // Source reset of at least three destination cycles.
        src_rst = 1'b1;
        #($urandom_range(3, 20) * 2 * dst_half_ps);
        hush = 1'b0;
        @(posedge src_clk) #1 src_rst = 1'b0;
      end else begin
        dst_rst = 1'b1;
        #($urandom_range(1, 20) * 2 * dst_half_ps);
        @(posedge dst_clk) #1 dst_rst = 1'b0;
        hush = 1'b0;
      end
    end
    #(2000 * dst_half_ps);
    hush = 1'b1;
    #(100 * dst_half_ps);
    if (received != sent) fail($sformatf("pulses sent %0d, received %0d", sent, received));
    if (words < 100) fail("too few bus words");
    if (first_sends < 5) fail("first-cycle pulses not exercised");
    $display("cdc_misc: pulses %0d of %0d, bus words %0d, first-cycle pulses %0d, errors %0d",
             received, sent, words, first_sends, errors);
    if (errors == 0) $display("PASS tb_cdc_misc");
    else $display("FAIL tb_cdc_misc");
    $finish;
  end

endmodule
