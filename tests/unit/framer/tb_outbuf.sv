//==============================================================================
// tb_outbuf.sv
// Output buffer testbench: whole symbols, capacity, resets
//==============================================================================

`timescale 1ps / 1ps

module tb_outbuf;

  import ashcroft_pkg::*;

  localparam int SAMPLE_HALF_PS = 4883;
  localparam int LINK_HALF_PS   = 4167;

  logic             clk_sample = 1'b0;
  logic             clk_link   = 1'b0;
  logic             rst_sample = 1'b1;
  logic             rst_link   = 1'b1;
  logic             bin_valid  = 1'b0;
  logic             bin_ready;
  logic             bin_first  = 1'b0;
  logic             bin_last   = 1'b0;
  logic [1:0][31:0] bin_data   = '0;
  symbol_hdr_t      bin_header = '0;
  logic [15:0]      stall_count;
  logic [15:0]      drop_count;
  logic             word_valid;
  logic             word_ready = 1'b0;
  logic [47:0]      word_data;
  logic [2:0]       word_type;

  outbuf dut (.*);

  always #(SAMPLE_HALF_PS) clk_sample = ~clk_sample;
  initial begin
    #(LINK_HALF_PS / 2);
    forever #(LINK_HALF_PS) clk_link = ~clk_link;
  end

  // ---- Symbol plan ---------------------------------------------------------------

  typedef enum int { FATE_PLANNED, FATE_MUST, FATE_MAY, FATE_NEVER, FATE_DELIVERED } fate_t;

  int unsigned errors = 0;
  symbol_hdr_t plan [$];
  fate_t       fate [int];
  symbol_hdr_t sent_header [int];
  int unsigned next_symbol = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [31:0] bin_value(input int unsigned symbol, input int unsigned index);
    return {16'(symbol * 37 + index * 5 + 16'h1234), 16'(index ^ (symbol << 5))};
  endfunction

  task automatic queue_symbols(input int count, input int count_bins);
    symbol_hdr_t header;
    for (int n = 0; n < count; n++) begin
      header.channel   = 2'($urandom_range(0, 3));
      header.symbol    = next_symbol;
      header.timestamp = $urandom;
      header.bin_start = 10'($urandom);
      header.bin_count = count_bins != 0 ? 11'(count_bins) : 11'(2 * $urandom_range(1, 480));
      header.overflow  = $urandom_range(0, 1);
      header.slip      = $urandom_range(0, 1);
      plan.push_back(header);
      sent_header[next_symbol] = header;
      fate[next_symbol] = FATE_PLANNED;
      next_symbol++;
    end
  endtask

  // ---- Bin source ----------------------------------------------------------------

  int unsigned valid_percent = 90;
  int unsigned beat          = 0;
  bit          active        = 1'b0;
  bit          closed_seen   = 1'b0;
  bit          rst_sample_q  = 1'b1;
  int unsigned stalls        = 0;
  int unsigned drops         = 0;
  int unsigned first_after   = 0;
  symbol_hdr_t current;

  always @(posedge clk_sample) begin
    bit send;

    // Accepted beat
    if (bin_valid && bin_ready && !rst_sample) begin
      if (!dut.queue_open) closed_seen = 1'b1;
      if (bin_last) begin
        if (rst_link && !closed_seen) begin
          // Committed after the link reset began, before the port closed.
          fate[current.symbol] = FATE_MAY;
        end else if (closed_seen) begin
          fate[current.symbol] = FATE_NEVER;
          drops++;
        end else begin
          fate[current.symbol] = FATE_MUST;
        end
        void'(plan.pop_front());
        active = 1'b0;
      end else begin
        beat++;
      end
    end
    if (bin_valid && !bin_ready && !rst_sample) stalls++;

    // A symbol in flight when the sample reset arrives is cut.
    if (rst_sample) begin
      if (active) begin
        fate[current.symbol] = FATE_NEVER;
        void'(plan.pop_front());
      end
      active = 1'b0;
      stalls = 0;
      drops  = 0;
    end

    if (!active && !rst_sample && plan.size() != 0) begin
      active      = 1'b1;
      beat        = 0;
      closed_seen = 1'b0;
      current     = plan[0];
    end

    // The first cycle after a sample reset always carries a bin_first.
    send = active && !rst_sample &&
           ((rst_sample_q && !rst_sample) || (bin_valid && !bin_ready) ||
            $urandom_range(0, 99) < valid_percent);
    if (rst_sample_q && !rst_sample && send) first_after++;
    rst_sample_q <= rst_sample;

    bin_valid   <= send;
    bin_first   <= beat == 0;
    bin_last    <= beat == int'(current.bin_count) / 2 - 1;
    bin_header  <= current;
    bin_data[0] <= bin_value(current.symbol, 2 * beat);
    bin_data[1] <= bin_value(current.symbol, 2 * beat + 1);
  end

  // ---- Word sink -----------------------------------------------------------------

  int unsigned ready_percent = 80;
  int unsigned delivered     = 0;
  int          last_symbol   = -1;
  int          expected      = 0;
  int          word_count    = 0;
  bit          in_symbol     = 1'b0;
  bit [47:0]   header0;
  bit [47:0]   header1;
  bit [47:0]   words [$];
  bit          rst_link_q    = 1'b1;
  int unsigned first_link    = 0;

  task automatic check_symbol();
    int unsigned symbol;
    int unsigned bin_total;
    bit [31:0]   value;
    symbol = header0[31:0];
    bin_total   = header1[47:37];
    if (!fate.exists(symbol)) begin
      fail($sformatf("symbol %0d was never sent", symbol));
      return;
    end
    if (fate[symbol] != FATE_MUST && fate[symbol] != FATE_MAY) begin
      fail($sformatf("symbol %0d delivered with fate %s", symbol, fate[symbol].name()));
    end
    if (int'(symbol) <= last_symbol) fail($sformatf("symbol %0d after %0d", symbol, last_symbol));
    last_symbol = symbol;
    if (header0 != {2'b00, sent_header[symbol].channel, sent_header[symbol].overflow,
                    sent_header[symbol].slip, sent_header[symbol].bin_start, sent_header[symbol].symbol}
        || header1 != {sent_header[symbol].bin_count, 5'd0, sent_header[symbol].timestamp}) begin
      fail($sformatf("symbol %0d header mismatch", symbol));
    end
    if (words.size() != (32 * bin_total + 47) / 48) begin
      fail($sformatf("symbol %0d has %0d words for %0d bin_total", symbol, words.size(), bin_total));
    end
    for (int i = 0; i < int'(bin_total); i++) begin
      int bit_index;
      bit_index = 32 * i;
      for (int b = 0; b < 32; b++) begin
        value[31 - b] = words[(bit_index + b) / 48][47 - (bit_index + b) % 48];
      end
      if (value != bin_value(symbol, i)) begin
        fail($sformatf("symbol %0d bin %0d is %08x", symbol, i, value));
        break;
      end
    end
    if (((words[words.size() - 1] << ((32 * bin_total) % 48)) & 48'hFFFF_FFFF_FFFF) != '0
        && (32 * bin_total) % 48 != 0) begin
      fail("padding not zero");
    end
    fate[symbol] = FATE_DELIVERED;
    delivered++;
  endtask

  always @(posedge clk_link) begin
    // Once a symbol has started the framer takes a word on any free slot, so
    // the buffer must never leave a gap inside a symbol.
    if (!rst_link && in_symbol && !word_valid) fail("gap inside a symbol");

    if (rst_link) begin
      in_symbol = 1'b0;
    end else if (word_valid && word_ready) begin
      case (word_type)
        LINK_SYMBOL_HDR0: begin
          if (in_symbol) fail("symbol header inside a symbol");
          header0   = word_data;
          in_symbol = 1'b1;
          word_count = 0;
          words.delete();
        end
        LINK_SYMBOL_HDR1: begin
          if (!in_symbol || word_count != 0) fail("misplaced second symbol header");
          header1 = word_data;
          word_count = 1;
        end
        LINK_DATA, LINK_DATA_LAST: begin
          if (!in_symbol || word_count == 0) fail("data word outside a symbol");
          words.push_back(word_data);
          if (word_type == LINK_DATA_LAST) begin
            check_symbol();
            in_symbol = 1'b0;
          end
        end
        default: fail($sformatf("word type %0d from the buffer", word_type));
      endcase
    end

    if (rst_link_q && !rst_link) begin
      first_link++;
      if (word_valid) fail("word valid in the first cycle after the link reset");
    end
    rst_link_q <= rst_link;
    word_ready <= (rst_link_q && !rst_link) || ($urandom_range(0, 99) < ready_percent);
  end

  // A link reset loses whatever the buffer held.
  always @(posedge rst_link) begin
    foreach (fate[k]) if (fate[k] == FATE_MUST) fate[k] = FATE_MAY;
  end

  // ---- Phase helpers -------------------------------------------------------------

  task automatic wait_sample(input int cycles);
    repeat (cycles) @(posedge clk_sample);
  endtask

  function automatic int pending();
    int count;
    count = 0;
    foreach (fate[k]) if (fate[k] == FATE_MUST || fate[k] == FATE_PLANNED) count++;
    return count;
  endfunction

  task automatic wait_drained(input string phase);
    int guard;
    guard = 0;
    while (pending() != 0 && guard < 400000) begin
      @(posedge clk_sample);
      guard++;
    end
    wait_sample(1000);
    #(SAMPLE_HALF_PS / 2);
    foreach (fate[k]) begin
      if (fate[k] == FATE_MUST) fail($sformatf("%s: symbol %0d never delivered", phase, k));
      if (fate[k] == FATE_PLANNED) fail($sformatf("%s: symbol %0d never sent", phase, k));
    end
  endtask

  function automatic int waiting_symbols();
    int count;
    count = 0;
    foreach (fate[k]) if (fate[k] == FATE_MUST) count++;
    return count;
  endfunction

  // Waits until the source is inside a symbol while others wait for the link.
  task automatic wait_mid_symbol(input int min_beat, input int min_waiting);
    while (!(active && beat >= min_beat && beat < min_beat + 20 &&
             waiting_symbols() >= min_waiting)) begin
      @(posedge clk_sample);
    end
    #(SAMPLE_HALF_PS / 2);
  endtask

  // ---- Phases --------------------------------------------------------------------

  int unsigned seed = 1;

  initial begin
    int committed;
    int waiting;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #(20 * 2 * SAMPLE_HALF_PS);
    @(posedge clk_sample) #1 rst_sample = 1'b0;
    @(posedge clk_link) #1 rst_link = 1'b0;
    wait_sample(50);

    // Random sizes, random stalls on both sides.
    queue_symbols(40, 0);
    wait_drained("traffic");
    $display("traffic: %0d symbols delivered", delivered);

    // Capacity: with the link stopped exactly five symbols are taken.
    ready_percent = 0;
    valid_percent = 100;
    queue_symbols(7, 960);
    wait_sample(6000);
    #(SAMPLE_HALF_PS / 2);
    committed = 0;
    foreach (fate[k]) if (fate[k] == FATE_MUST) committed++;
    if (committed != 5) fail($sformatf("capacity %0d symbols, expected 5", committed));
    if (!(bin_valid && bin_first && !bin_ready)) fail("sixth symbol not held at bin_first");
    if (stall_count != 16'(stalls)) fail($sformatf("stall count %0d, expected %0d", stall_count, stalls));
    ready_percent = 100;
    wait_drained("capacity");
    $display("capacity: 5 symbols held, %0d stall cycles counted", stall_count);

    // Sample reset in the middle of a symbol, with committed symbols waiting.
    ready_percent = 30;
    valid_percent = 95;
    queue_symbols(12, 960);
    wait_mid_symbol(300, 2);
    waiting = waiting_symbols();
    if (waiting < 2) fail($sformatf("only %0d symbols waiting at the sample reset", waiting));
    rst_sample = 1'b1;
    wait_sample(40);
    @(posedge clk_sample) #1 rst_sample = 1'b0;
    queue_symbols(6, 0);
    wait_drained("sample reset");
    if (drop_count != 16'(drops)) fail($sformatf("drop count %0d, expected %0d", drop_count, drops));
    $display("sample reset: %0d waiting symbols kept, cut symbol dropped, %0d dropped after release",
             waiting, drops);

    // Link reset in the middle of delivery and of a symbol on the sample side.
    ready_percent = 30;
    queue_symbols(10, 0);
    queue_symbols(4, 960);
    wait_mid_symbol(200, 2);
    rst_link = 1'b1;
    #(30 * 2 * LINK_HALF_PS);
    @(posedge clk_link) #1 rst_link = 1'b0;
    queue_symbols(6, 0);
    wait_drained("link reset");
    foreach (fate[k]) if (fate[k] == FATE_MAY) drops++;
    $display("link reset: %0d symbols dropped or lost with the link", drops);
    if (drop_count != 16'(drops)) fail($sformatf("drop count %0d, expected %0d", drop_count, drops));
    if (stall_count != 16'(stalls)) fail($sformatf("stall count %0d, expected %0d", stall_count, stalls));

    // Both resets overlapping.
    queue_symbols(12, 0);
    wait_mid_symbol(50, 1);
    rst_link = 1'b1;
    #(7 * 2 * SAMPLE_HALF_PS);
    rst_sample = 1'b1;
    #(20 * 2 * LINK_HALF_PS);
    @(posedge clk_link) #1 rst_link = 1'b0;
    wait_sample(5);
    @(posedge clk_sample) #1 rst_sample = 1'b0;
    queue_symbols(6, 0);
    wait_drained("both resets");

    if (first_after < 2 || first_link < 3) fail("first-cycle accesses not exercised");
    if (delivered < 70) fail($sformatf("only %0d symbols delivered", delivered));
    $display("outbuf: %0d symbols delivered, %0d stall cycles, errors %0d", delivered, stalls, errors);
    if (errors == 0) $display("PASS tb_outbuf");
    else $display("FAIL tb_outbuf");
    $finish;
  end

endmodule
