//==============================================================================
// tb_pll.sv
// EHXPLLL model periods, phases, lock, reset and standby
//==============================================================================

`timescale 1ps/1fs

module tb_pll;

  // ---- Reference -----------------------------------------------------------------

  string fault;
  real   ref_period;
  bit    ref_running = 1'b1;
  logic  ref_clk     = 1'b0;
  int    lock_cycles;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("ehxplll_lock_cycles=%d", lock_cycles)) lock_cycles = 64;
    ref_period = (fault == "ref_26") ? 1.0e6 / 26.0 : 40000.0;
  end

  initial forever begin
    #(ref_period / 2.0);
    if (ref_running) ref_clk = ~ref_clk;
  end

  // ---- Link PLL, as in clock_reset -----------------------------------------------

  logic link_op;
  logic link_lock;

  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (48),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (0),
    .CLKOP_FPHASE (0)
  ) link_pll (
    .CLKI (ref_clk), .CLKFB (link_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
    .PHASEDIR (1'b1), .PHASESTEP (1'b1), .PHASELOADREG (1'b1), .STDBY (1'b0),
    .PLLWAKESYNC (1'b0), .RST (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (link_op), .CLKOS (), .CLKOS2 (),
    .CLKOS3 (), .LOCK (link_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // ---- Memory PLL, as in clock_reset, with reset, standby and phase control ----

  logic mem_op;
  logic mem_os;
  logic mem_os2;
  logic mem_lock;
  logic mem_rst       = 1'b0;
  logic mem_stdby     = 1'b0;
  logic phase_dir     = 1'b0;
  logic phase_step    = 1'b1;
  logic phase_loadreg = 1'b1;

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (4),
    .CLKOS_CPHASE  (3),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (10),
    .CLKOS2_CPHASE (2),
    .CLKOS2_FPHASE (0),
    .PLLRST_ENA    ("ENABLED"),
    .STDBY_ENABLE  ("ENABLED"),
    .DPHASE_SOURCE ("ENABLED")
  ) mem_pll (
    .CLKI (ref_clk), .CLKFB (mem_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
    .PHASEDIR (phase_dir), .PHASESTEP (phase_step), .PHASELOADREG (phase_loadreg),
    .STDBY (mem_stdby), .PLLWAKESYNC (1'b0), .RST (mem_rst), .ENCLKOP (1'b0),
    .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (mem_op),
    .CLKOS (mem_os), .CLKOS2 (mem_os2), .CLKOS3 (), .LOCK (mem_lock), .INTLOCK (),
    .REFCLK (), .CLKINTFB ()
  );

  // ---- Edge records --------------------------------------------------------------

  real link_op_rise [$];
  real mem_op_rise  [$];
  real mem_os_rise  [$];
  real mem_os2_rise [$];
  real ref_rise     [$];

  always @(posedge link_op) link_op_rise.push_back($realtime);
  always @(posedge mem_op)  mem_op_rise.push_back($realtime);
  always @(posedge mem_os)  mem_os_rise.push_back($realtime);
  always @(posedge mem_os2) mem_os2_rise.push_back($realtime);
  always @(posedge ref_clk) ref_rise.push_back($realtime);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  function automatic real mean_period(ref real edges [$], input real from, input real to);
    int  first;
    int  last;
    first = -1;
    last  = -1;
    foreach (edges[i])
      if (edges[i] >= from && edges[i] <= to) begin
        if (first < 0) first = i;
        last = i;
      end
    if (last <= first) return 0.0;
    return (edges[last] - edges[first]) / real'(last - first);
  endfunction

  // offset of the first edge of b at or after each edge of a, averaged
  function automatic real mean_offset(ref real a [$], ref real b [$], input real from, input real to);
    real sum;
    int  count;
    int  j;
    sum   = 0.0;
    count = 0;
    j     = 0;
    foreach (a[i])
      if (a[i] >= from && a[i] <= to) begin
        while (j < b.size() && b[j] < a[i] - 0.5) j++;
        if (j < b.size()) begin
          sum += b[j] - a[i];
          count++;
        end
      end
    return count == 0 ? -1.0 : sum / real'(count);
  endfunction

  // share of the edges of a, within the window, that have an edge of b within 1 ps
  function automatic real coincident(ref real a [$], ref real b [$], input real from, input real to);
    int hits;
    int total;
    int j;
    hits  = 0;
    total = 0;
    j     = 0;
    foreach (a[i])
      if (a[i] >= from && a[i] <= to) begin
        total++;
        while (j < b.size() && b[j] < a[i] - 1.0) j++;
        if (j < b.size() && b[j] <= a[i] + 1.0) hits++;
      end
    return total == 0 ? 0.0 : real'(hits) / real'(total);
  endfunction

  task automatic expect_close(input string what, input real value, input real target, input real tolerance);
    $display("RESULT %-34s %12.3f ps (expected %12.3f)", what, value, target);
    if (value > target + tolerance || value < target - tolerance)
      fail($sformatf("%s is %0.3f ps, expected %0.3f", what, value, target));
  endtask

  task automatic expect_share(input string what, input real value, input real target);
    $display("RESULT %-34s %12.3f    (expected %12.3f)", what, value, target);
    if (value > target + 0.02 || value < target - 0.02)
      fail($sformatf("%s is %0.3f, expected %0.3f", what, value, target));
  endtask

  function automatic int count_edges(ref real edges [$], input real from, input real to);
    int n;
    n = 0;
    foreach (edges[i]) if (edges[i] >= from && edges[i] <= to) n++;
    return n;
  endfunction

  // ---- Sequence ------------------------------------------------------------------

  initial begin
    real t0;
    real t1;
    real lock_time;

    // lock after the set number of PFD cycles, outputs quiet before
    wait (mem_lock === 1'b1);
    lock_time = $realtime;
    if (mem_op_rise.size() != 0) fail("memory PLL output ran before LOCK");
    expect_close("memory PLL lock time", lock_time, lock_cycles * 40000.0, 40000.0);
    wait (link_lock === 1'b1);
    if (link_op_rise.size() != 0) fail("link PLL output ran before LOCK");
    expect_close("link PLL lock time", $realtime, lock_cycles * 5 * 40000.0, 200000.0);

    // periods and phases
    #(2.0e6);
    t0 = $realtime - 1.9e6;
    t1 = $realtime;
    expect_close("link CLKOP period", mean_period(link_op_rise, t0, t1), 1.0e6 / 240.0, 0.01);
    expect_close("memory CLKOP period", mean_period(mem_op_rise, t0, t1), 8000.0, 0.01);
    expect_close("memory CLKOS period", mean_period(mem_os_rise, t0, t1), 8000.0, 0.01);
    expect_close("memory CLKOS2 period", mean_period(mem_os2_rise, t0, t1), 20000.0, 0.01);
    expect_close("memory CLKOS after CLKOP", mean_offset(mem_op_rise, mem_os_rise, t0, t1 - 1.0e5), 2000.0, 1.0);

    // CLKOP and CLKOS2 rise with every reference edge, the link CLKOP with
    // every fifth (the PFD edge)
    expect_share("CLKI edges met by memory CLKOP", coincident(ref_rise, mem_op_rise, t0, t1 - 1.0e5), 1.0);
    expect_share("CLKI edges met by memory CLKOS2", coincident(ref_rise, mem_os2_rise, t0, t1 - 1.0e5), 1.0);
    expect_share("CLKI edges met by link CLKOP", coincident(ref_rise, link_op_rise, t0, t1 - 1.0e5), 0.2);

    // dynamic phase: two steps later on CLKOS, then the static phase again
    phase_step = 1'b0; #(10000.0); phase_step = 1'b1; #(10000.0);
    phase_step = 1'b0; #(10000.0); phase_step = 1'b1; #(200000.0);
    t0 = $realtime;
    #(1.0e6);
    expect_close("CLKOS after two late steps", mean_offset(mem_op_rise, mem_os_rise, t0, $realtime - 1.0e5), 2500.0, 1.0);
    phase_loadreg = 1'b0; #(20000.0); phase_loadreg = 1'b1; #(200000.0);
    t0 = $realtime;
    #(1.0e6);
    expect_close("CLKOS after PHASELOADREG", mean_offset(mem_op_rise, mem_os_rise, t0, $realtime - 1.0e5), 2000.0, 1.0);

    // outputs follow a drifting reference (-100 ppm)
    ref_period = ref_period * 1.0001;
    #(2.0e6);
    t0 = $realtime - 1.5e6;
    expect_close("memory CLKOP period at -100 ppm", mean_period(mem_op_rise, t0, $realtime), 8000.8, 0.01);
    expect_close("link CLKOP period at -100 ppm", mean_period(link_op_rise, t0, $realtime), 1.0001e6 / 240.0, 0.01);
    ref_period = ref_period / 1.0001;
    #(1.0e6);

    // reset: LOCK and outputs drop at once, relock after the lock time
    mem_rst = 1'b1;
    #(1000.0);
    if (mem_lock !== 1'b0) fail("LOCK stayed high in reset");
    t0 = $realtime;
    #(2.0e6);
    if (count_edges(mem_op_rise, t0 + 10000.0, $realtime) != 0) fail("CLKOP ran in reset");
    mem_rst = 1'b0;
    t0 = $realtime;
    wait (mem_lock === 1'b1);
    expect_close("relock after RST", $realtime - t0, lock_cycles * 40000.0, 40000.0);

    // standby behaves the same way
    #(1.0e6);
    mem_stdby = 1'b1;
    #(1000.0);
    if (mem_lock !== 1'b0) fail("LOCK stayed high in standby");
    t0 = $realtime;
    #(2.0e6);
    if (count_edges(mem_os2_rise, t0 + 30000.0, $realtime) != 0) fail("CLKOS2 ran in standby");
    mem_stdby = 1'b0;
    t0 = $realtime;
    wait (mem_lock === 1'b1);
    expect_close("relock after STDBY", $realtime - t0, lock_cycles * 40000.0, 40000.0);

    // a stopped reference drops LOCK within four reference periods
    #(1.0e6);
    ref_running = 1'b0;
    t0 = $realtime;
    #(400000.0);
    if (mem_lock !== 1'b0 || link_lock !== 1'b0) fail("LOCK stayed high without a reference");

    if (errors != 0) $fatal(1, "FAIL pll (%0d errors)", errors);
    $display("PASS pll");
    $finish;
  end

  initial begin
    #(100.0e6);
    $fatal(1, "FAIL pll time-out");
  end

endmodule
