//==============================================================================
// tb_fft_engine.sv
// Unit testbench of the shared FFT engine
//==============================================================================

module tb_fft_engine;

  import ashcroft_pkg::*;

  localparam int NUM_CH    = 4;
  localparam int SLOTS     = 4;
  localparam int MAX_CYCLE = 400000;
  localparam int MAX_SYMBOLS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ---- DUT ------------------------------------------------------------------

  logic [NUM_CH-1:0]             sym_done;
  symbol_info_t [NUM_CH-1:0]     sym_info;
  logic [NUM_CH-1:0]             sym_release;
  logic [NUM_CH-1:0]             buf_rd_en;
  logic [7:0][8:0]               buf_rd_addr;
  logic [7:0][35:0]              buf_rd_data;
  logic                          bin_valid;
  logic                          bin_ready;
  logic                          bin_first;
  logic                          bin_last;
  logic [1:0][31:0]              bin_data;
  symbol_hdr_t                   bin_header;
  logic [15:0]                   fft_cycles_last;
  logic [15:0]                   fft_backlog_max;
  logic [15:0]                   fft_overflow_count;

  fft_engine #(
    .NUM_CH (NUM_CH)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .sym_done           (sym_done),
    .sym_info           (sym_info),
    .sym_release        (sym_release),
    .buf_rd_en          (buf_rd_en),
    .buf_rd_addr        (buf_rd_addr),
    .buf_rd_data        (buf_rd_data),
    .bin_valid          (bin_valid),
    .bin_ready          (bin_ready),
    .bin_first          (bin_first),
    .bin_last           (bin_last),
    .bin_data           (bin_data),
    .bin_header         (bin_header),
    .fft_cycles_last    (fft_cycles_last),
    .fft_backlog_max    (fft_backlog_max),
    .fft_overflow_count (fft_overflow_count)
  );

  // ---- Case files -----------------------------------------------------------

  string       run_dir;
  int          stall_percent;
  int          symbol_total;
  logic [35:0] samples [MAX_SYMBOLS * 1024];
  longint      schedule_cycle [];
  int          schedule_channel [];
  logic [31:0] schedule_symbol [];
  logic [31:0] schedule_timestamp [];
  int          schedule_bin_start [];
  int          schedule_bin_count [];
  int          schedule_slip [];
  int          reset_total;
  longint      reset_start [];
  int          reset_length [];
  int          out_file;
  int          errors = 0;

  task automatic read_case();
    int    file;
    int    count;
    string path;

    path = {run_dir, "/schedule.txt"};
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    count = $fscanf(file, "%d\n", symbol_total);
    if (count != 1)
      $fatal(1, "%s: missing symbol count", path);
    schedule_cycle     = new[symbol_total];
    schedule_channel   = new[symbol_total];
    schedule_symbol    = new[symbol_total];
    schedule_timestamp = new[symbol_total];
    schedule_bin_start = new[symbol_total];
    schedule_bin_count = new[symbol_total];
    schedule_slip      = new[symbol_total];
    for (int index = 0; index < symbol_total; index++) begin
      count = $fscanf(file, "%d %d %h %h %d %d %d\n", schedule_cycle[index],
                      schedule_channel[index], schedule_symbol[index],
                      schedule_timestamp[index], schedule_bin_start[index],
                      schedule_bin_count[index], schedule_slip[index]);
      if (count != 7)
        $fatal(1, "%s: line %0d unparsed", path, index + 2);
    end
    $fclose(file);

    if (symbol_total > MAX_SYMBOLS)
      $fatal(1, "%s: more than %0d symbols", path, MAX_SYMBOLS);
    path = {run_dir, "/resets.txt"};
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    count = $fscanf(file, "%d\n", reset_total);
    if (count != 1)
      $fatal(1, "%s: missing reset count", path);
    reset_start  = new[reset_total];
    reset_length = new[reset_total];
    for (int index = 0; index < reset_total; index++) begin
      count = $fscanf(file, "%d %d\n", reset_start[index], reset_length[index]);
      if (count != 2)
        $fatal(1, "%s: line %0d unparsed", path, index + 2);
    end
    $fclose(file);

    $readmemh({run_dir, "/symbols.hex"}, samples);
    if ($isunknown(samples[symbol_total * 1024 - 1]))
      $fatal(1, "symbols.hex shorter than %0d symbols", symbol_total);
  endtask

  // ---- Symbol buffer stand-in -----------------------------------------------

  // Sample i of slot s sits in bank (i + 2*(i >> 8)) mod 8 at s*128 + (i >> 3).
  logic [35:0]                  buffer_mem [NUM_CH][8][512];
  logic [NUM_CH-1:0][7:0][35:0] buffer_stage;
  bit                           slot_busy [NUM_CH][SLOTS];
  int                           slot_order [NUM_CH][$];
  int                           releases = 0;
  int                           slots_cleared = 0;

  // A reset frees every slot, as it does in the window units.
  function automatic void clear_slots();
    for (int channel = 0; channel < NUM_CH; channel++) begin
      slots_cleared += slot_order[channel].size();
      slot_order[channel].delete();
      for (int slot = 0; slot < SLOTS; slot++)
        slot_busy[channel][slot] = 1'b0;
    end
  endfunction

  // A channel drives zero unless it was read, and the engine sees the OR of
  // all channels, as in the core.
  logic [NUM_CH-1:0][7:0][35:0] buffer_out;

  always @(posedge clk) begin
    for (int channel = 0; channel < NUM_CH; channel++) begin
      for (int bank = 0; bank < 8; bank++)
        buffer_stage[channel][bank] <= buf_rd_en[channel] ? buffer_mem[channel][bank][buf_rd_addr[bank]]
                                                          : 36'd0;
      buffer_out[channel] <= buffer_stage[channel];
    end
  end

  always_comb begin
    buf_rd_data = '0;
    for (int channel = 0; channel < NUM_CH; channel++)
      buf_rd_data |= buffer_out[channel];
  end

  function automatic void load_slot(int channel, int slot, int symbol_number);
    int index;
    for (int sample = 0; sample < 1024; sample++) begin
      index = sample + 2 * (sample >> 8);
      buffer_mem[channel][index % 8][slot * 128 + (sample >> 3)] = samples[symbol_number * 1024 + sample];
    end
  endfunction

  // A released slot is filled with noise so that a late read shows as a mismatch.
  function automatic void scrub_slot(int channel, int slot);
    for (int bank = 0; bank < 8; bank++)
      for (int address = 0; address < 128; address++)
        buffer_mem[channel][bank][slot * 128 + address] = {$urandom, $urandom};
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      for (int channel = 0; channel < NUM_CH; channel++) begin
        if (sym_release[channel]) begin
          if (slot_order[channel].size() == 0) begin
            $display("ERROR: release on channel %0d with no symbol in service", channel);
            errors++;
          end else begin
            int slot;
            slot = slot_order[channel].pop_front();
            slot_busy[channel][slot] = 1'b0;
            scrub_slot(channel, slot);
            releases++;
          end
        end
      end
    end
  end

  // ---- Stimulus -------------------------------------------------------------

  longint cycle = 0;
  int     next_symbol = 0;
  int     next_reset = 0;
  longint reset_end = 0;
  int     symbols_out = 0;
  int     idle_cycles = 0;

  initial begin
    if (!$value$plusargs("dir=%s", run_dir))
      $fatal(1, "+dir=<run folder> is required");
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    read_case();
    out_file = $fopen({run_dir, "/bins.txt"}, "w");
    if (out_file == 0)
      $fatal(1, "cannot write %s/bins.txt", run_dir);

    sym_done  = '0;
    sym_info  = '0;
    bin_ready = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;

    forever begin
      @(posedge clk);
      #1;
      cycle++;
      sym_done = '0;
      if (next_reset < reset_total && reset_start[next_reset] == cycle) begin
        rst = 1'b1;
        reset_end = cycle + reset_length[next_reset];
        next_reset++;
        clear_slots();
      end
      if (rst && cycle == reset_end)
        rst = 1'b0;
      while (next_symbol < symbol_total && schedule_cycle[next_symbol] == cycle) begin
        int channel;
        int slot;
        channel = schedule_channel[next_symbol];
        slot = -1;
        for (int candidate = SLOTS - 1; candidate >= 0; candidate--)
          if (!slot_busy[channel][candidate])
            slot = candidate;
        if (slot < 0)
          $fatal(1, "case error: channel %0d has no free slot at cycle %0d", channel, cycle);
        if (sym_done[channel])
          $fatal(1, "case error: two symbols on channel %0d at cycle %0d", channel, cycle);
        load_slot(channel, slot, next_symbol);
        slot_busy[channel][slot] = 1'b1;
        slot_order[channel].push_back(slot);
        sym_done[channel]           = 1'b1;
        sym_info[channel].slot      = 2'(slot);
        sym_info[channel].symbol    = schedule_symbol[next_symbol];
        sym_info[channel].timestamp = schedule_timestamp[next_symbol];
        sym_info[channel].bin_start = 10'(schedule_bin_start[next_symbol]);
        sym_info[channel].bin_count = 11'(schedule_bin_count[next_symbol]);
        sym_info[channel].slip      = 1'(schedule_slip[next_symbol]);
        $fdisplay(out_file, "D %0d %0d", channel, cycle);
        next_symbol++;
      end
      bin_ready = ($urandom_range(99) >= stall_percent);
      // Drained: sequencer idle, no request waiting and both unload halves free.
      if (next_symbol == symbol_total && next_reset == reset_total && !rst &&
          dut.state == dut.SEQ_IDLE && !dut.req_valid && dut.half_busy == '0)
        idle_cycles++;
      else
        idle_cycles = 0;
      if (idle_cycles == 16)
        break;
      if (cycle > MAX_CYCLE) begin
        $display("ERROR: time-out with %0d symbols out", symbols_out);
        errors++;
        break;
      end
    end
    repeat (20) @(posedge clk);
    finish_run();
  end

  // ---- Read enable check ----------------------------------------------------

  // The engine takes the OR of the channels' buffer data, so at most one
  // channel may be read in a cycle.
  always @(posedge clk) begin
    if (!rst && $countones(buf_rd_en) > 1) begin
      $display("ERROR: %0d channels read at cycle %0d", $countones(buf_rd_en), cycle);
      errors++;
    end
  end

  // ---- Bin stream monitor ---------------------------------------------------

  bit               in_symbol = 1'b0;
  int               pairs_seen;
  logic             hold_valid = 1'b0;
  logic [65:0]      hold_value;

  always @(posedge clk) begin
    if (rst) begin
      in_symbol  = 1'b0;
      hold_valid = 1'b0;
      if (bin_valid) begin
        $display("ERROR: bin_valid during reset at cycle %0d", cycle);
        errors++;
      end
    end else begin
      // A stalled pair must stay on the port unchanged.
      if (hold_valid && (!bin_valid || hold_value != {bin_first, bin_last, bin_data})) begin
        $display("ERROR: bin stream changed while stalled at cycle %0d", cycle);
        errors++;
      end
      hold_valid = bin_valid && !bin_ready;
      hold_value = {bin_first, bin_last, bin_data};

      if (bin_valid && bin_ready) begin
        if (bin_first) begin
          if (in_symbol) begin
            $display("ERROR: bin_first inside a symbol at cycle %0d", cycle);
            errors++;
          end
          in_symbol  = 1'b1;
          pairs_seen = 0;
          $fdisplay(out_file, "H %0d %08x %08x %0d %0d %0d %0d", bin_header.channel,
                    bin_header.symbol, bin_header.timestamp, $signed(bin_header.bin_start),
                    bin_header.bin_count, bin_header.overflow, bin_header.slip);
        end else if (!in_symbol) begin
          $display("ERROR: bins outside a symbol at cycle %0d", cycle);
          errors++;
        end
        $fdisplay(out_file, "B %04x %04x", bin_data[0][31:16], bin_data[0][15:0]);
        $fdisplay(out_file, "B %04x %04x", bin_data[1][31:16], bin_data[1][15:0]);
        pairs_seen++;
        if (bin_last) begin
          $fdisplay(out_file, "E %0d %0d", cycle, pairs_seen);
          in_symbol = 1'b0;
          symbols_out++;
        end
      end
    end
  end

  // ---- Compute time per symbol ----------------------------------------------

  // fft_cycles_last follows compute_done by three cycles.
  logic [3:0] compute_done_d = '0;

  always @(posedge clk) begin
    if (compute_done_d[3])
      $fdisplay(out_file, "C %0d", fft_cycles_last);
    compute_done_d <= {compute_done_d[2:0], dut.compute_done};
  end

  // ---- End of run -----------------------------------------------------------

  task automatic finish_run();
    int file;
    int conflicts;
    conflicts = dut.bank_conflicts + dut.u_unload.bank_conflicts;
    $fclose(out_file);
    file = $fopen({run_dir, "/status.txt"}, "w");
    $fdisplay(file, "symbols_in %0d", next_symbol);
    $fdisplay(file, "symbols_out %0d", symbols_out);
    $fdisplay(file, "releases %0d", releases);
    $fdisplay(file, "symbols_lost %0d", slots_cleared);
    $fdisplay(file, "fft_cycles_last %0d", fft_cycles_last);
    $fdisplay(file, "fft_backlog_max %0d", fft_backlog_max);
    $fdisplay(file, "fft_overflow_count %0d", fft_overflow_count);
    $fdisplay(file, "bank_conflicts %0d", conflicts);
    $fdisplay(file, "errors %0d", errors);
    $fdisplay(file, "end_cycle %0d", cycle);
    $fclose(file);
    if (errors != 0 || conflicts != 0 || releases + slots_cleared != symbol_total)
      $fatal(1, "%0d errors, %0d bank conflicts, %0d releases and %0d cleared of %0d symbols",
             errors, conflicts, releases, slots_cleared, symbol_total);
    $finish;
  endtask

endmodule
