//==============================================================================
// tb_capture.sv
// Capture unit against the SDRAM model and a synthetic sample stream
//==============================================================================

`timescale 1ps/1fs

module tb_capture #(
  parameter logic [22:0] FIRST_ADDR      = '0,
  parameter int          POWER_UP_CYCLES = 250,

  // FPGA pad delays on the SDRAM pins, nominal, changed by plusargs
  parameter int          SDRAM_OUTPUT_PS = 3500,
  parameter int          SDRAM_INPUT_PS  = 1550
);

  localparam int  RING        = 1 << 23;
  localparam longint COUNT_RANGE = 64'd5 << 34;
  localparam real SAMPLE_HALF = 1.0e6 / 102.4 / 2.0;
  localparam real CTRL_HALF   = 10000.0;
  localparam real MEM_HALF    = 4000.0;
  localparam real FETCH_PS    = 2.0e6;

  // Capture latency limits
  localparam real START_REACH = 0.5e6;
  localparam real STOP_REACH  = 0.3e6;
  localparam real WRITE_LAG   = 1.0e6;

  // Memory reset placed this far ahead of the SDRAM clock edge in a burst,
  // and the edges after it until the pins are idle
  localparam real RESET_AHEAD     = 600.0;
  localparam int  PINS_IDLE_EDGES = 5;

  // ---- Registers --------------------------------------------------------------

  localparam logic [14:0] CONTROL = 15'h300, SELECT = 15'h301, TRIGGER = 15'h302, PRE = 15'h303,
                          POST = 15'h304, STATUS = 15'h305, TRIGGER_ADDR = 15'h306,
                          START_ADDR = 15'h307, LENGTH = 15'h308, TIME_LO = 15'h309,
                          TIME_HI = 15'h30A, READ_ADDR = 15'h30B, READ_DATA = 15'h30C,
                          OVERFLOWS = 15'h30D;

  localparam logic [31:0] RUNNING = 32'h001, TRIGGERED = 32'h002, COMPLETED = 32'h004,
                          ABORTED = 32'h008, START_REFUSED = 32'h080, READBACK_REFUSED = 32'h100,
                          READY = 32'h200, NOT_FETCHED = 32'h400;

  // ---- Clocks and resets ------------------------------------------------------

  logic clk_sample = 1'b0, clk_ctrl = 1'b0, clk_mem = 1'b0;
  logic rst_sample = 1'b1, rst_ctrl = 1'b1, rst_mem = 1'b1;

  // The sample clock stops for a clock loss, as the ADC clock does
  logic sample_clock_on = 1'b1;

  initial forever begin
    #(SAMPLE_HALF);
    if (sample_clock_on) clk_sample = ~clk_sample;
  end
  initial begin
    #(3100.0);
    forever #(CTRL_HALF) clk_ctrl = ~clk_ctrl;
  end
  initial begin
    #(1700.0);
    forever #(MEM_HALF) clk_mem = ~clk_mem;
  end

  // ---- Unit and SDRAM ---------------------------------------------------------

  logic        bus_read = 1'b0, bus_write = 1'b0;
  logic [14:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic [31:0] bus_rdata;
  logic [4:0]  capture_select;
  logic        capture_valid = 1'b0;
  logic [47:0] capture_count = '0;
  logic [31:0] capture_data = '0;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_addr;
  wire  [15:0] sdram_dq;

  capture_unit #(
    .FIRST_ADDR      (FIRST_ADDR),
    .POWER_UP_CYCLES (POWER_UP_CYCLES)
  ) dut (
    .clk_ctrl       (clk_ctrl),
    .rst_ctrl       (rst_ctrl),
    .bus_read       (bus_read),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata),
    .clk_sample     (clk_sample),
    .rst_sample     (rst_sample),
    .capture_select (capture_select),
    .capture_valid  (capture_valid),
    .capture_count  (capture_count),
    .capture_data   (capture_data),
    .clk_mem        (clk_mem),
    .rst_mem        (rst_mem),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_addr     (sdram_addr),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq)
  );

  // ---- SDRAM pads -------------------------------------------------------------

  // The same pad model as the top-level testbench: clock to pad on every
  // output, pad to read capture register on the data, and the model's own
  // board traces of 0.6 ns each way.
  int sdram_output_ps = SDRAM_OUTPUT_PS;
  int sdram_input_ps  = SDRAM_INPUT_PS;

  initial begin
    void'($value$plusargs("sdram_output_ps=%d", sdram_output_ps));
    void'($value$plusargs("sdram_input_ps=%d", sdram_input_ps));
  end

  logic [22:0] pad_out;
  logic [22:0] board_out = {1'b0, 1'b0, 4'b1111, 15'b0, 2'b11};
  logic        board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  logic [1:0]  board_ba, board_dqm;
  logic [12:0] board_addr;
  wire  [15:0] board_dq;
  logic [15:0] model_drives;
  logic [15:0] write_value = '0;
  logic [15:0] write_enable = '0;
  logic [15:0] read_value = '0;
  logic [15:0] read_enable = '0;

  assign pad_out = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                    sdram_addr, sdram_dqm};
  assign {board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_addr,
          board_dqm} = board_out;
  assign model_drives = {{8{u_sdram.pin_enable[1]}}, {8{u_sdram.pin_enable[0]}}};

  task automatic output_pads(input logic [22:0] value);
    fork
      begin
        #(sdram_output_ps);
        board_out = value;
      end
    join_none
  endtask

  task automatic write_pads(input logic [15:0] value, input logic [15:0] enable);
    fork
      begin
        #(sdram_output_ps);
        write_value  = value;
        write_enable = enable;
      end
    join_none
  endtask

  task automatic read_pads(input logic [15:0] value, input logic [15:0] enable);
    fork
      begin
        #(sdram_input_ps);
        read_value  = value;
        read_enable = enable;
      end
    join_none
  endtask

  always @(pad_out) output_pads(pad_out);
  always @(sdram_dq, model_drives) write_pads(sdram_dq, ~model_drives);
  always @(board_dq, model_drives) read_pads(board_dq, model_drives);

  for (genvar i = 0; i < 16; i++) begin : g_pad_dq
    assign board_dq[i] = write_enable[i] && !model_drives[i] ? write_value[i] : 1'bz;
    assign sdram_dq[i] = read_enable[i] ? read_value[i] : 1'bz;
  end

  sdram_model #(
    .POWER_UP_PS (POWER_UP_CYCLES * 2.0 * MEM_HALF)
  ) u_sdram (
    .clk   (board_clk),
    .cke   (board_cke),
    .cs_n  (board_cs_n),
    .ras_n (board_ras_n),
    .cas_n (board_cas_n),
    .we_n  (board_we_n),
    .ba    (board_ba),
    .addr  (board_addr),
    .dqm   (board_dqm),
    .dq    (board_dq)
  );

  // ---- Results ----------------------------------------------------------------

  int    errors = 0;
  int    words_checked = 0;
  string phase = "start-up";
  bit    bad_expect = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0.3f us] TB ERROR: %s: %s", $realtime / 1.0e6, phase, message);
  endfunction

  function automatic void expect_value(input string what, input longint got, input longint want);
    if (got != want) fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
  endfunction

  function automatic void expect_bits(input string what, input logic [31:0] got, input logic [31:0] mask,
                                      input logic [31:0] want);
    if ((got & mask) != (want & mask))
      fail($sformatf("%s reads %08h, bits %08h should be %08h", what, got, mask, want & mask));
  endfunction

  // ---- Pins change only on the memory clock -------------------------------------

  // Rising edges of clk_mem lie at 5.7 ns + k * 8 ns. Every output but the
  // forwarded clock must change exactly there, before the pad delays.
  localparam longint FIRST_MEM_EDGE = 5700;
  localparam longint MEM_PERIOD     = 8000;

  logic [39:0] pin_state;
  int          pin_faults = 0;

  assign pin_state = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr,
                      sdram_dqm, dut.u_phy.dq_drive, dut.u_phy.dq_drive ? dut.u_phy.dq_pins : 16'h0};

  always @(pin_state) begin
    longint now;
    now = longint'($realtime);
    if (now >= FIRST_MEM_EDGE && (now - FIRST_MEM_EDGE) % MEM_PERIOD != 0) begin
      pin_faults++;
      if (pin_faults <= 4)
        fail($sformatf("SDRAM pins changed %0d ps after a clk_mem edge", (now - FIRST_MEM_EDGE) % MEM_PERIOD));
    end
  end

  // ---- Sample stream ----------------------------------------------------------

  // The ADC count runs two a cycle outside every reset, so a channel sample of
  // count c arrives when the count passes c, as the labels of the core do.
  typedef struct {
    longint count;
    real    time_ps;
  } sample_t;

  longint  adc_count = 64'd1000000;
  longint  jump_count = -1;
  int      step = 8;
  bit      source_on = 1'b0;
  bit      skip_next = 1'b0;
  longint  skipped_count = -1;
  bit      hold_sample = 1'b0;
  bit      release_sample = 1'b0;
  bit      release_now = 1'b0;
  bit      first_after_release = 1'b0;
  longint  first_after_count = -1;
  sample_t sent[$];
  real     sent_at[longint];

  function automatic logic [31:0] word_of(input longint count);
    logic [31:0] value;
    value = 32'(count) * 32'h9e37_79b1;
    return value ^ 32'h0f1e_2d3c;
  endfunction

  always @(posedge clk_sample) begin : source
    longint next;
    next = jump_count >= 0 ? jump_count : (adc_count + 2) % COUNT_RANGE;
    jump_count = -1;
    adc_count <= next;
    capture_valid <= 1'b0;

    // Release lands so that the first cycle out of reset carries a sample
    if (hold_sample) begin
      rst_sample <= 1'b1;
      hold_sample = 1'b0;
    end else if (release_sample && (next + 2) % step == 0) begin
      rst_sample <= 1'b0;
      release_sample = 1'b0;
      first_after_release = 1'b1;
    end else if (release_now) begin
      rst_sample <= 1'b0;
      release_now = 1'b0;
    end else if (!rst_sample && source_on && next % step == 0) begin
      if (skip_next) begin
        skip_next = 1'b0;
        skipped_count = next;
      end else begin
        if (first_after_release) first_after_count = next;
        capture_valid <= 1'b1;
        capture_count <= 48'(next);
        capture_data <= word_of(next);
        sent.push_back('{count: next, time_ps: $realtime});
        sent_at[next] = $realtime;
      end
      first_after_release = 1'b0;
    end
  end

  function automatic real sent_time(input longint count);
    return sent_at.exists(count) ? sent_at[count] : -1.0;
  endfunction

  // ---- Register bus -----------------------------------------------------------

  // Read data is taken three control edges after the read strobe, as the SPI
  // slave takes it.
  task automatic write_register(input logic [14:0] address, input logic [31:0] value);
    @(posedge clk_ctrl);
    #(1000.0);
    bus_write = 1'b1;
    bus_addr = address;
    bus_wdata = value;
    @(posedge clk_ctrl);
    #(1000.0);
    bus_write = 1'b0;
  endtask

  task automatic read_register(input logic [14:0] address, output logic [31:0] value);
    @(posedge clk_ctrl);
    #(1000.0);
    bus_read = 1'b1;
    bus_addr = address;
    @(posedge clk_ctrl);
    #(1000.0);
    bus_read = 1'b0;
    @(posedge clk_ctrl);
    @(posedge clk_ctrl);
    value = bus_rdata;
  endtask

  task automatic wait_us(input real time_us);
    #(time_us * 1.0e6);
  endtask

  // Polls CAPTURE_STATUS until the bits under mask read want
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input real limit_us,
                             input string what, output logic [31:0] value);
    real limit;
    limit = $realtime + limit_us * 1.0e6;
    forever begin
      read_register(STATUS, value);
      if ((value & mask) == want) return;
      if ($realtime > limit) begin
        fail($sformatf("time-out after %0.0f us waiting for %s, CAPTURE_STATUS %08h", limit_us, what, value));
        return;
      end
      wait_us(1.0);
    end
  endtask

  // ---- Capture steps ----------------------------------------------------------

  typedef struct {
    logic [31:0] status;
    longint      trigger_address;
    longint      start_address;
    longint      length;
    longint      first_count;
    longint      overflows;
  } window_t;

  real start_ps;

  // A trigger a million ticks ahead is never reached, whether the tick is
  // compared as a plain number or modulo 2**32
  function automatic longint far_tick();
    return adc_count / 20 + 64'd1000000;
  endfunction

  task automatic configure(input bit atdma, input int channel, input longint trigger_tick,
                           input longint pre, input longint post);
    step = atdma ? 20 : 8;
    write_register(SELECT, {27'd0, atdma, 4'(channel)});
    write_register(TRIGGER, 32'(trigger_tick));
    write_register(PRE, 32'(pre));
    write_register(POST, 32'(post));
  endtask

  task automatic expect_zero(input logic [14:0] address, input string what);
    logic [31:0] value;
    read_register(address, value);
    expect_value($sformatf("%s while the capture runs", what), value, 0);
  endtask

  // RUNNING rises only on an accepted start, so RUNNING on both sides of the
  // reads places every one of them inside the running capture.
  task automatic expect_window_cleared();
    logic [31:0] status;
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS before the window reads", status, RUNNING, RUNNING);
    expect_zero(TRIGGER_ADDR, "CAPTURE_TRIGGER_ADDR");
    expect_zero(START_ADDR, "CAPTURE_START_ADDR");
    expect_zero(LENGTH, "CAPTURE_LENGTH");
    expect_zero(TIME_LO, "CAPTURE_TIME_LO");
    expect_zero(TIME_HI, "CAPTURE_TIME_HI");
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS after the window reads", status, RUNNING, RUNNING);
  endtask

  task automatic start_capture(input bit window_reads = 1'b1);
    logic [31:0] status;
    wait_status(READY, READY, 400.0, "SDRAM ready", status);
    read_register(STATUS, status);
    write_register(CONTROL, 32'h1);
    start_ps = $realtime;
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS after the start", status, RUNNING | COMPLETED | ABORTED | START_REFUSED,
                RUNNING);
    if (window_reads) expect_window_cleared();
  endtask

  task automatic read_window(output window_t window);
    logic [31:0] value, high;
    read_register(STATUS, window.status);
    read_register(TRIGGER_ADDR, value);
    window.trigger_address = longint'(value[22:0]);
    read_register(START_ADDR, value);
    window.start_address = longint'(value[22:0]);
    read_register(LENGTH, value);
    window.length = longint'(value[23:0]);
    read_register(TIME_LO, value);
    read_register(TIME_HI, high);
    window.first_count = longint'({high[15:0], value});
    read_register(OVERFLOWS, value);
    window.overflows = longint'(value[15:0]);
    $display("[%0.3f us] TB: %s: status %08h, trigger %0d, start %0d, length %0d, time %0d",
             $realtime / 1.0e6, phase, window.status, window.trigger_address, window.start_address,
             window.length, window.first_count);
  endtask

  // Every sample of the window from its start address, one read every 2 us
  task automatic read_back(input window_t window, input longint words);
    logic [31:0] value, want, status;
    longint      count;
    int          wrong;
    wrong = 0;
    write_register(CONTROL, 32'h4);
    read_register(CONTROL, value);
    expect_bits("CAPTURE_CONTROL after readback was set", value, 32'h4, 32'h4);
    write_register(READ_ADDR, 32'(window.start_address));

    // A read before the fetch returns 0, flags it and keeps the address
    read_register(READ_DATA, value);
    read_register(STATUS, status);
    expect_value("CAPTURE_READ_DATA read before its fetch", value, 0);
    expect_bits("CAPTURE_STATUS after an early read", status, NOT_FETCHED, NOT_FETCHED);
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS read again", status, NOT_FETCHED, 32'h0);

    for (longint offset = 0; offset < words; offset++) begin
      wait_us(FETCH_PS / 1.0e6);
      read_register(READ_DATA, value);
      count = (window.first_count + step * offset) % COUNT_RANGE;
      want = word_of(count);
      if (sent_time(count) < 0.0)
        fail($sformatf("window sample %0d has count %0d, which the stream never sent", offset, count));
      if (value != want) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("ring address %0d (count %0d, tick %0d) reads %08h, expected %08h",
                         (window.start_address + offset) % RING, count, count / 20, value, want));
      end else begin
        words_checked++;
      end
    end
    if (wrong > 4) fail($sformatf("%0d of %0d words read back wrong", wrong, words));
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS after the readback", status, NOT_FETCHED, 32'h0);
    write_register(CONTROL, 32'h0);
  endtask

  // Window of a completed capture, from the samples sent
  task automatic check_completed(input window_t window, input longint trigger_tick, input longint pre,
                                 input longint post);
    longint first_count, trigger_count, earlier, kept, wanted_trigger;
    real    first_time;
    expect_bits("CAPTURE_STATUS at the end", window.status, 32'h7F,
                TRIGGERED | COMPLETED);
    expect_value("CAPTURE_OVERFLOWS", window.overflows, 0);

    // The first sample written sits at FIRST_ADDR
    first_count = (window.first_count - step * ((window.start_address - FIRST_ADDR + RING) % RING)
                   + COUNT_RANGE) % COUNT_RANGE;
    first_time = sent_time(first_count);
    if (first_time < 0.0)
      fail($sformatf("the sample at FIRST_ADDR has count %0d, which the stream never sent", first_count));
    else if (first_time < start_ps || first_time > start_ps + START_REACH)
      fail($sformatf("the first sample written arrived %0.3f us after the start, limits 0 and %0.2f us",
                     (first_time - start_ps) / 1.0e6, START_REACH / 1.0e6));
    else
      $display("[%0.3f us] TB: %s: first sample written %0.3f us after the start", $realtime / 1.0e6, phase,
               (first_time - start_ps) / 1.0e6);

    // Counts compare modulo the count range, from the first sample written on
    earlier = (window.trigger_address - FIRST_ADDR + RING) % RING;
    trigger_count = (first_count + step * earlier) % COUNT_RANGE;
    wanted_trigger = -1;
    begin
      bit from_first;
      longint trigger_at;
      from_first = 1'b0;
      trigger_at = ((20 * trigger_tick) % COUNT_RANGE + COUNT_RANGE) % COUNT_RANGE;
      foreach (sent[i]) begin
        if (sent[i].count == first_count) from_first = 1'b1;
        if (wanted_trigger < 0 && from_first
            && (sent[i].count - trigger_at + COUNT_RANGE) % COUNT_RANGE < COUNT_RANGE / 2)
          wanted_trigger = sent[i].count;
      end
    end
    expect_value("trigger sample count", trigger_count, wanted_trigger);
    if (post < 1) post = 1;
    kept = (pre < RING - post) ? pre : RING - post;
    if (earlier < kept) kept = earlier;
    expect_value("CAPTURE_START_ADDR", window.start_address, (window.trigger_address - kept + RING) % RING);
    expect_value("CAPTURE_LENGTH", window.length, kept + post + longint'(bad_expect));
    expect_value("CAPTURE_TIME", window.first_count,
                 (trigger_count - step * kept + COUNT_RANGE) % COUNT_RANGE);
  endtask

  // Window of an aborted capture: only samples sent before the abort, and
  // every sample sent well before it
  task automatic check_aborted(input window_t window, input int cause, input real abort_ps,
                               input longint pre, input real reach_ps = 0.0);
    longint last_count, first_count, count;
    real    last_time, oldest_ps;
    int     missing;
    expect_bits("CAPTURE_STATUS at the end", window.status,
                RUNNING | COMPLETED | ABORTED | 32'h70, ABORTED | (32'(cause) << 4));
    if (window.length == 0) begin
      fail("no sample counted as valid");
      return;
    end
    last_count = window.first_count + step * (window.length - 1);
    last_time = sent_time(last_count);
    if (last_time < 0.0 || last_time > abort_ps + reach_ps)
      fail($sformatf("last valid sample (count %0d) was sent %0.3f us after the abort, limit %0.1f us",
                     last_count, (last_time - abort_ps) / 1.0e6, reach_ps / 1.0e6));
    oldest_ps = abort_ps;
    foreach (sent[i])
      if (sent[i].count > last_count && sent[i].time_ps < oldest_ps) oldest_ps = sent[i].time_ps;
    $display("[%0.3f us] TB: %s: last valid sample sent %0.3f us after the abort, oldest sample not counted %0.3f us before it",
             $realtime / 1.0e6, phase, (last_time - abort_ps) / 1.0e6, (abort_ps - oldest_ps) / 1.0e6);
    missing = 0;
    foreach (sent[i])
      if (sent[i].count > last_count && sent[i].time_ps < abort_ps - WRITE_LAG
          && sent[i].time_ps > start_ps + START_REACH) begin
        if (missing == 0)
          fail($sformatf("sample %0d, sent %0.3f us before the abort, is not counted", sent[i].count,
                         (abort_ps - sent[i].time_ps) / 1.0e6));
        missing++;
      end
    if (missing > 1) fail($sformatf("%0d samples sent over %0.1f us before the abort are not counted",
                                    missing, WRITE_LAG / 1.0e6));
    first_count = window.first_count - step * ((window.start_address - FIRST_ADDR + RING) % RING);
    count = (window.start_address - FIRST_ADDR + RING) % RING + window.length;
    if (window.length > pre)
      fail($sformatf("length %0d exceeds CAPTURE_PRE %0d before the trigger", window.length, pre));
    else if (count > pre && window.length != pre)
      fail($sformatf("%0d samples written but %0d kept, CAPTURE_PRE %0d", count, window.length, pre));
    if (sent_time(first_count) < start_ps)
      fail($sformatf("the sample at FIRST_ADDR (count %0d) came before the start", first_count));
  endtask

  // ---- Phases -----------------------------------------------------------------

  task automatic normal_capture();
    window_t     window;
    logic [31:0] status;
    longint      tick;
    phase = "capture around a trigger";
    tick = (adc_count + 40000) / 20;
    configure(1'b0, 2, tick, 100, 300);
    start_capture();
    wait_status(RUNNING, 32'h0, 500.0, "the end of the capture", status);
    read_window(window);
    check_completed(window, tick, 100, 300);
    read_back(window, window.length);
  endtask

  task automatic trigger_in_the_past();
    window_t     window;
    logic [31:0] status;
    phase = "trigger already passed, POST 0";
    configure(1'b1, 5, 64'd10, 64, 0);

    // The window reads are left out here, because a capture of one sample
    // ends about 0.6 us after its start, before the reads are done
    start_capture(1'b0);
    wait_status(RUNNING, 32'h0, 200.0, "the end of the capture", status);
    read_window(window);
    check_completed(window, 10, 64, 0);
    expect_value("CAPTURE_START_ADDR", window.start_address, FIRST_ADDR);
    expect_value("CAPTURE_LENGTH", window.length, 1);
    read_back(window, window.length);
  endtask

  task automatic refusals();
    window_t     window, again;
    logic [31:0] status, value;
    longint      tick;
    phase = "readback refused during a capture";
    tick = (adc_count + 40000) / 20;
    configure(1'b0, 1, tick, 40, 120);
    start_capture();
    write_register(CONTROL, 32'h4);
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS", status, RUNNING | READBACK_REFUSED, RUNNING | READBACK_REFUSED);
    read_register(CONTROL, value);
    expect_bits("CAPTURE_CONTROL", value, 32'h4, 32'h0);
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS read again", status, READBACK_REFUSED, 32'h0);
    read_register(READ_DATA, value);
    expect_value("CAPTURE_READ_DATA with readback off", value, 0);

    phase = "start refused during a capture";
    write_register(CONTROL, 32'h1);
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS", status, RUNNING | START_REFUSED, RUNNING | START_REFUSED);
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS read again", status, START_REFUSED, 32'h0);

    wait_status(RUNNING, 32'h0, 500.0, "the end of the capture", status);
    read_window(window);
    check_completed(window, tick, 40, 120);

    phase = "start refused during readback";
    write_register(CONTROL, 32'h4);
    write_register(CONTROL, 32'h5);
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS", status, RUNNING | START_REFUSED | COMPLETED | ABORTED,
                START_REFUSED | COMPLETED);
    read_register(CONTROL, value);
    expect_bits("CAPTURE_CONTROL", value, 32'h4, 32'h4);
    read_window(again);
    expect_bits("CAPTURE_STATUS read again", again.status, START_REFUSED, 32'h0);
    expect_value("CAPTURE_START_ADDR after the refused start", again.start_address, window.start_address);
    expect_value("CAPTURE_LENGTH after the refused start", again.length, window.length);
    expect_value("CAPTURE_TIME after the refused start", again.first_count, window.first_count);
    read_back(window, window.length);
  endtask

  task automatic stop_capture();
    window_t     window;
    logic [31:0] status;
    real         abort_ps;
    longint      tick;
    phase = "stop bit";
    configure(1'b0, 0, far_tick(), 1000000, 10);
    start_capture();
    wait_us(12.0);
    write_register(CONTROL, 32'h2);
    abort_ps = $realtime;
    wait_status(RUNNING, 32'h0, 100.0, "the end of the capture", status);
    read_window(window);
    check_aborted(window, 1, abort_ps, 1000000, STOP_REACH);
    read_back(window, window.length);

    // The stop ends the running capture and the start is refused
    phase = "start and stop in one write, capture running";
    configure(1'b0, 0, far_tick(), 1000000, 16);
    start_capture();
    wait_us(5.0);
    write_register(CONTROL, 32'h3);
    abort_ps = $realtime;
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS after the write", status, START_REFUSED, START_REFUSED);
    wait_status(RUNNING, 32'h0, 100.0, "the end of the capture", status);
    read_window(window);
    check_aborted(window, 1, abort_ps, 1000000, STOP_REACH);
    expect_bits("CAPTURE_STATUS read again", window.status, START_REFUSED, 32'h0);
    read_back(window, window.length);

    // With no capture running the start is accepted and the stop does nothing
    phase = "start and stop in one write, no capture running";
    tick = (adc_count + 20000) / 20;
    configure(1'b0, 0, tick, 16, 16);
    wait_status(READY, READY, 400.0, "SDRAM ready", status);
    read_register(STATUS, status);
    write_register(CONTROL, 32'h3);
    start_ps = $realtime;
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS after the write", status, RUNNING | COMPLETED | ABORTED | START_REFUSED,
                RUNNING);
    expect_window_cleared();
    wait_status(RUNNING, 32'h0, 500.0, "the end of the capture", status);
    read_window(window);
    check_completed(window, tick, 16, 16);
    read_back(window, window.length);
  endtask

  // Asserts the memory reset on the third word of a write burst, RESET_AHEAD
  // before the SDRAM clock edge that takes that word, and follows the pins
  // until they are idle.
  task automatic reset_in_burst(output real reset_ps);
    int edges;
    do @(posedge clk_mem); while ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} != 4'b0100);
    repeat (2) @(posedge clk_mem);
    #(MEM_HALF - RESET_AHEAD);
    if (sdram_dqm != 2'b00 || !dut.u_phy.dq_drive) fail("the reset does not fall on a written word of a burst");
    rst_mem = 1'b1;
    reset_ps = $realtime;

    edges = 0;
    do begin
      @(posedge clk_mem);
      edges++;
      #(1.0);
    end while (edges < 16 && !({sdram_cs_n, sdram_dqm} == 3'b111 && !dut.u_phy.dq_drive));
    expect_value("clk_mem edges from the memory reset to INHIBIT, DQM high and DQ released", edges,
                 PINS_IDLE_EDGES);
    $display("[%0.3f us] TB: %s: pins idle %0d clk_mem edges after the reset", $realtime / 1.0e6, phase, edges);
  endtask

  task automatic memory_reset();
    window_t     window;
    logic [31:0] status, value;
    real         abort_ps;
    phase = "memory reset during a capture";
    configure(1'b0, 3, far_tick(), 1000000, 10);
    start_capture();
    wait_us(15.0);
    reset_in_burst(abort_ps);
    wait_us(1.0);
    @(posedge clk_mem);
    rst_mem <= 1'b0;

    // A start in the first control cycle after the reset ends
    #(1000.0);
    bus_write = 1'b1;
    bus_addr = CONTROL;
    bus_wdata = 32'h1;
    @(posedge clk_ctrl);
    #(1000.0);
    bus_write = 1'b0;
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS after a start in the first control cycle", status,
                RUNNING | ABORTED | START_REFUSED | READY | 32'h70, ABORTED | START_REFUSED | (32'd2 << 4));
    wait_status(READY, READY, 400.0, "SDRAM ready again", status);
    if (u_sdram.mode_loads < 2) fail("the SDRAM mode register was not loaded again after the reset");
    read_window(window);
    check_aborted(window, 2, abort_ps, 1000000);
    read_back(window, window.length);

    phase = "memory reset during readback";
    write_register(CONTROL, 32'h4);
    write_register(READ_ADDR, 32'(window.start_address));
    wait_us(2.0);
    read_register(READ_DATA, value);
    expect_value("first word before the reset", value, word_of(window.first_count));
    rst_mem = 1'b1;
    wait_us(0.5);
    @(posedge clk_mem);
    rst_mem <= 1'b0;
    wait_us(2.0);
    read_register(READ_DATA, value);
    read_register(STATUS, status);
    expect_value("CAPTURE_READ_DATA after the reset", value, 0);
    expect_bits("CAPTURE_STATUS after the reset", status, NOT_FETCHED | 32'h4, NOT_FETCHED);
    read_register(CONTROL, value);
    expect_bits("CAPTURE_CONTROL after the reset", value, 32'h4, 32'h4);
    wait_status(READY, READY, 400.0, "SDRAM ready again", status);
    read_back(window, window.length);
  endtask

  task automatic sample_reset();
    window_t     window;
    logic [31:0] status;
    real         abort_ps;
    longint      tick;
    phase = "sample reset during a capture";
    configure(1'b1, 9, far_tick(), 1000000, 10);
    start_capture();
    wait_us(25.0);
    hold_sample = 1'b1;
    wait (rst_sample);
    abort_ps = $realtime;
    wait_us(1.0);
    release_sample = 1'b1;
    wait (!rst_sample);
    wait_status(RUNNING, 32'h0, 100.0, "the end of the capture", status);
    read_window(window);
    check_aborted(window, 3, abort_ps, 1000000);
    if (first_after_count < 0) fail("no sample was sent in the first cycle after the reset");
    read_back(window, window.length);

    phase = "capture after the sample reset";
    tick = (adc_count + 30000) / 20;
    configure(1'b1, 9, tick, 30, 60);
    start_capture();
    wait_status(RUNNING, 32'h0, 300.0, "the end of the capture", status);
    read_window(window);
    check_completed(window, tick, 30, 60);
    read_back(window, window.length);
  endtask

  task automatic discontinuity();
    window_t     window;
    logic [31:0] status;
    real         abort_ps;
    phase = "count discontinuity";
    configure(1'b0, 2, far_tick(), 1000000, 10);
    start_capture();
    wait_us(10.0);
    skip_next = 1'b1;
    wait (skipped_count >= 0);
    abort_ps = $realtime;
    wait_status(RUNNING, 32'h0, 100.0, "the end of the capture", status);
    read_window(window);
    check_aborted(window, 4, abort_ps, 1000000);
    if (window.first_count + step * window.length > skipped_count)
      fail($sformatf("the window reaches past the gap at count %0d", skipped_count));
    read_back(window, window.length);
  endtask

  task automatic ring_wrap();
    window_t     window;
    logic [31:0] status;
    longint      tick;
    phase = "ring wrap";
    wait_status(READY, READY, 400.0, "SDRAM ready", status);
    tick = (adc_count + 2200) / 20;
    configure(1'b0, 0, tick, 200, 400);
    start_capture();
    wait_status(RUNNING, 32'h0, 500.0, "the end of the capture", status);
    read_window(window);
    check_completed(window, tick, 200, 400);
    if (window.start_address + window.length <= RING)
      fail($sformatf("the window from %0d for %0d samples does not cross the top of the ring",
                     window.start_address, window.length));
    read_back(window, window.length);
  endtask

  // Trigger placement on the count. The run starts late in the tick range,
  // where 20 times the tick needs 37 bits.
  localparam longint EPOCH           = 64'd1 << 32;
  localparam longint HALF_EPOCH      = 64'd1 << 31;
  localparam longint WIDE_TICK       = 64'd3435973837;
  localparam longint TRIGGER_START   = 64'd3600000000;
  localparam longint BOUNDARY_MARGIN = 32;

  task automatic trigger_placement();
    window_t     window;
    logic [31:0] status;
    longint      tick, now;
    real         abort_ps;

    phase = "trigger tick above 3,435,973,837";
    tick = adc_count / 20 + 2000;
    if (tick % EPOCH <= WIDE_TICK) fail($sformatf("trigger tick %0d is not above the limit", tick % EPOCH));
    configure(1'b0, 1, tick, 16, 32);
    start_capture();
    wait_status(RUNNING, 32'h0, 500.0, "the end of the capture", status);
    read_window(window);
    check_completed(window, tick, 16, 32);
    read_back(window, window.length);

    // A tick just over 2**31 ahead is the occurrence 2**31 behind, so the
    // first sample is the trigger sample
    phase = "trigger just over 2**31 ticks ahead";
    now = adc_count / 20;
    tick = now + HALF_EPOCH + BOUNDARY_MARGIN;
    configure(1'b0, 1, tick, 16, 32);
    start_capture();
    wait_status(RUNNING, 32'h0, 200.0, "the end of the capture", status);
    read_window(window);
    check_completed(window, tick - EPOCH, 16, 32);
    expect_value("CAPTURE_START_ADDR", window.start_address, FIRST_ADDR);
    read_back(window, window.length);

    // A tick just under 2**31 ahead is never reached
    phase = "trigger just under 2**31 ticks ahead";
    now = adc_count / 20;
    tick = now + HALF_EPOCH - BOUNDARY_MARGIN;
    configure(1'b0, 1, tick, 1000000, 32);
    start_capture();
    wait_us(10.0);
    write_register(CONTROL, 32'h2);
    abort_ps = $realtime;
    wait_status(RUNNING, 32'h0, 100.0, "the end of the capture", status);
    read_window(window);
    check_aborted(window, 1, abort_ps, 1000000, STOP_REACH);
    expect_bits("CAPTURE_STATUS after the stop", window.status, TRIGGERED, 32'h0);

    // Across the wrap of the 32-bit tick, which is that of the count
    phase = "trigger across the tick wrap";
    jump_count = 20 * (EPOCH - 1000);
    wait_us(1.0);
    tick = adc_count / 20 + 2000;
    configure(1'b0, 1, tick, 16, 32);
    start_capture();
    wait_status(RUNNING, 32'h0, 500.0, "the end of the capture", status);
    read_window(window);
    check_completed(window, tick, 16, 32);
    read_back(window, window.length);
  endtask

  // ---- Starts around a sample reset release -------------------------------------

  // The start is sampled on control edge RELEASE_LEAD + offset after a
  // reference edge, and rst_sample falls on the first clk_sample edge after
  // edge RELEASE_LEAD plus a quarter cycle per release phase, so a start at
  // offset 0 or before always finds the sample domain in reset. Every capture
  // started here has a trigger that is never reached, so a writer left running
  // stays visible.
  localparam int  RELEASE_LEAD   = 8;
  localparam int  FIRST_OFFSET   = -3;
  localparam int  LAST_OFFSET    = 7;
  localparam int  RELEASE_PHASES = 4;
  localparam real WRITER_SETTLE  = 2.0;

  // A start is refused until the control domain's copy of the sample reset
  // follows the release, which takes at most three control cycles
  localparam real REFUSAL_REACH  = 3.0 * 2.0 * CTRL_HALF;

  task automatic writer_idle(input string when);
    if (dut.u_writer.state != 2'd0)
      fail($sformatf("the sample side still runs capture %0d %s", dut.u_writer.id, when));
  endtask

  // A capture that must be accepted, complete and read back
  task automatic capture_after(input string what);
    window_t     window;
    logic [31:0] status;
    longint      tick;
    phase = what;
    tick = (adc_count + 4000) / 20;
    configure(1'b0, 2, tick, 8, 16);
    start_capture();
    wait_status(RUNNING, 32'h0, 300.0, "the end of the capture", status);
    read_window(window);
    check_completed(window, tick, 8, 16);
    read_back(window, window.length);
  endtask

  task automatic start_at_release(input int offset, input int release_phase, output bit accepted,
                                  output real after_release);
    window_t     previous, current;
    logic [31:0] status;
    real         release_ps;
    phase = $sformatf("start %0d control cycles after a sample reset release, phase %0d", offset,
                      release_phase);
    read_window(previous);
    configure(1'b0, 1, far_tick(), 1000000, 10);
    hold_sample = 1'b1;
    wait (rst_sample);
    wait_us(2.0);

    @(posedge clk_ctrl);
    fork
      begin
        repeat (RELEASE_LEAD) @(posedge clk_ctrl);
        #(1.0 + release_phase * 2.0 * CTRL_HALF / RELEASE_PHASES);
        release_now = 1'b1;
        wait (!rst_sample);
        release_ps = $realtime;
      end
      begin
        repeat (RELEASE_LEAD + offset - 1) @(posedge clk_ctrl);
        #(1000.0);
        bus_write = 1'b1;
        bus_addr  = CONTROL;
        bus_wdata = 32'h1;
        @(posedge clk_ctrl);
        start_ps = $realtime;
        #(1000.0);
        bus_write = 1'b0;
      end
    join
    after_release = start_ps - release_ps;

    read_register(STATUS, status);
    accepted = !status[7];
    if (after_release < 0.0 && accepted)
      fail($sformatf("a start %0.2f ns before the release was accepted", -after_release / 1000.0));
    if (after_release > REFUSAL_REACH && !accepted)
      fail($sformatf("a start %0.2f ns after the release was refused", after_release / 1000.0));
    if (accepted) begin
      expect_bits("CAPTURE_STATUS after an accepted start", status, RUNNING | COMPLETED | ABORTED, RUNNING);
      expect_window_cleared();
      wait_us(5.0);
      read_register(STATUS, status);
      expect_bits("CAPTURE_STATUS 5 us after the accepted start", status,
                  RUNNING | COMPLETED | ABORTED | 32'h70, RUNNING);
      if (dut.u_writer.state == 2'd0) fail("the accepted capture does not run on the sample side");
      write_register(CONTROL, 32'h2);
      wait_status(RUNNING, 32'h0, 100.0, "the end of the stopped capture", status);
      expect_bits("CAPTURE_STATUS after the stop", status, ABORTED | 32'h70, ABORTED | (32'd1 << 4));
    end else begin
      expect_bits("CAPTURE_STATUS after a refused start", status, RUNNING | START_REFUSED, START_REFUSED);
      read_window(current);
      expect_bits("CAPTURE_STATUS read again", current.status, START_REFUSED, 32'h0);
      expect_bits("CAPTURE_STATUS of the last capture", current.status, 32'h7E, previous.status & 32'h7E);
      expect_value("CAPTURE_START_ADDR after the refused start", current.start_address, previous.start_address);
      expect_value("CAPTURE_LENGTH after the refused start", current.length, previous.length);
      expect_value("CAPTURE_TIME after the refused start", current.first_count, previous.first_count);
    end
    wait_us(WRITER_SETTLE);
    writer_idle("after the control side ended it");
    if (accepted)
      $display("[%0.3f us] TB: %s: accepted %0.2f ns after the release", $realtime / 1.0e6, phase,
               after_release / 1000.0);
    else
      $display("[%0.3f us] TB: %s: refused %0.2f ns after the release", $realtime / 1.0e6, phase,
               after_release / 1000.0);

    capture_after($sformatf("capture after a start %0d control cycles after a release, phase %0d", offset,
                            release_phase));
  endtask

  task automatic starts_around_release();
    bit  accepted;
    real after_release;
    int  refused_count, accepted_count;
    refused_count = 0;
    accepted_count = 0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      for (int release_phase = 0; release_phase < RELEASE_PHASES; release_phase++) begin
        start_at_release(offset, release_phase, accepted, after_release);
        if (accepted) accepted_count++;
        else          refused_count++;
      end
    phase = "starts around a sample reset release";
    $display("[%0.3f us] TB: %s: %0d refused, %0d accepted", $realtime / 1.0e6, phase, refused_count,
             accepted_count);
    if (refused_count == 0 || accepted_count == 0)
      fail("the starts did not cross the end of the refusal");
  endtask

  // ---- Start during a clock loss ---------------------------------------------------

  // The clock stops first and the reset follows, as the clock monitor asserts it
  task automatic start_in_clock_loss();
    window_t     previous, current;
    logic [31:0] status;
    phase = "start during a long clock loss";
    read_window(previous);
    configure(1'b0, 1, (adc_count + 4000) / 20, 8, 16);
    @(posedge clk_sample);
    sample_clock_on = 1'b0;
    wait_us(0.5);
    rst_sample = 1'b1;
    wait_us(20.0);
    write_register(CONTROL, 32'h1);
    read_register(STATUS, status);
    expect_bits("CAPTURE_STATUS after the start", status, RUNNING | START_REFUSED, START_REFUSED);
    read_window(current);
    expect_bits("CAPTURE_STATUS read again", current.status, START_REFUSED, 32'h0);
    expect_bits("CAPTURE_STATUS of the last capture", current.status, 32'h7E, previous.status & 32'h7E);
    expect_value("CAPTURE_START_ADDR after the refused start", current.start_address, previous.start_address);
    expect_value("CAPTURE_LENGTH after the refused start", current.length, previous.length);
    wait_us(30.0);
    sample_clock_on = 1'b1;
    wait_us(10.0);
    release_sample = 1'b1;
    wait (!rst_sample);
    wait_us(1.0);
    writer_idle("after the clock loss");
    capture_after("capture after the clock loss");
  endtask

  // ---- Run --------------------------------------------------------------------

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "all";
    bad_expect = $test$plusargs("bad_expect");
    if (test == "trigger") jump_count = 20 * TRIGGER_START;

    wait_us(0.2);
    @(posedge clk_ctrl) rst_ctrl <= 1'b0;
    @(posedge clk_mem) rst_mem <= 1'b0;
    release_sample = 1'b1;
    wait (!rst_sample);
    source_on = 1'b1;
    wait_us(1.0);

    if (test == "wrap") begin
      ring_wrap();
    end else if (test == "trigger") begin
      trigger_placement();
    end else if (test == "release") begin
      normal_capture();
      starts_around_release();
      start_in_clock_loss();
    end else begin
      normal_capture();
      trigger_in_the_past();
      refusals();
      stop_capture();
      discontinuity();
      sample_reset();
      memory_reset();
    end

    u_sdram.finish_checks();
    phase = "end";
    $display("TB: %0d words read back and checked, SDRAM model: %0d commands, %0d refreshes, %0d mode loads, %0d violations",
             words_checked, u_sdram.commands, u_sdram.refreshes, u_sdram.mode_loads, u_sdram.errors);
    if (u_sdram.errors != 0) $display("TB: SDRAM rules fired: %s", u_sdram.rule_summary());
    if (words_checked == 0) fail("no word was read back");
    if (errors != 0 || u_sdram.errors != 0)
      $fatal(1, "%0d testbench errors, %0d SDRAM model errors", errors, u_sdram.errors);
    $display("PASS tb_capture %s", test);
    $finish;
  end

  initial begin
    #(40.0e9);
    $fatal(1, "tb_capture: time-out at 40 ms");
  end

endmodule
