//==============================================================================
// outbuf.sv
// OFDMA symbol buffer from the FFT to the link framer
//==============================================================================

module outbuf
  import ashcroft_pkg::*;
(
  input  logic             clk_sample,
  input  logic             rst_sample,
  input  logic             bin_valid,
  output logic             bin_ready,
  input  logic             bin_first,
  input  logic             bin_last,
  input  logic [1:0][31:0] bin_data,
  input  symbol_hdr_t      bin_header,
  output logic [15:0]      stall_count,
  output logic [15:0]      drop_count,

  input  logic             clk_link,
  input  logic             rst_link,
  output logic             word_valid,
  input  logic             word_ready,
  output logic [47:0]      word_data,
  output logic [2:0]       word_type
);

  // Five slots of 512 bin pairs, one symbol of up to 960 bins each. Slots are
  // taken in turn and freed in the same order, so the header queue level is
  // the number of slots in use.
  localparam int SLOTS      = 5;
  localparam int SLOT_PAIRS = 512;
  localparam int MAX_PAIRS  = 480;
  localparam int HDR_WIDTH  = 3 + $bits(symbol_hdr_t);

  logic [63:0] symbol_ram [SLOTS*SLOT_PAIRS];

  // ---- Header queue --------------------------------------------------------------

  logic                 queue_push;
  logic                 queue_ready;
  logic                 queue_open;
  logic [3:0]           queue_level;
  logic [HDR_WIDTH-1:0] queue_in;
  logic                 queue_valid;
  logic                 queue_pop;
  logic [HDR_WIDTH-1:0] queue_out;
  logic                 queue_hold;
  logic [3:0]           queue_waiting;
  logic [2:0]           queue_slot;
  symbol_hdr_t          queue_header;

  assign {queue_slot, queue_header} = queue_out;

  cdc_async_fifo #(.WIDTH(HDR_WIDTH), .DEPTH(8)) u_queue (
    .wr_clk   (clk_sample),
    .wr_rst   (rst_sample),
    .wr_valid (queue_push),
    .wr_ready (queue_ready),
    .wr_data  (queue_in),
    .wr_open  (queue_open),
    .wr_level (queue_level),
    .rd_clk   (clk_link),
    .rd_rst   (rst_link),
    .rd_valid (queue_valid),
    .rd_ready (queue_pop),
    .rd_data  (queue_out),
    .rd_open  (),
    .rd_level (queue_waiting),
    .rd_hold  (queue_hold)
  );

  // ---- Sample side ---------------------------------------------------------------

  logic        in_symbol;
  logic [2:0]  write_slot;
  logic [8:0]  write_pair;
  symbol_hdr_t write_header;
  logic        take;
  logic        slot_free;
  logic        bin_store;
  logic [8:0]  store_pair;
  logic        complete;
  logic [9:0]  expected_pairs;

  assign slot_free = queue_level < 4'(SLOTS);
  assign bin_ready = !queue_open || in_symbol || !bin_first || slot_free;
  assign take      = bin_valid && bin_ready;

  // A bin_first always restarts the slot, dropping any symbol left unfinished.
  assign bin_store      = take && queue_open && (bin_first || in_symbol);
  assign store_pair     = bin_first ? 9'd0 : write_pair;
  assign expected_pairs = bin_first ? bin_header.bin_count[10:1] : write_header.bin_count[10:1];
  assign complete       = bin_store && bin_last && ({1'b0, store_pair} + 10'd1 == expected_pairs);
  assign queue_push     = complete;
  assign queue_in       = {write_slot, bin_first ? bin_header : write_header};

  always_ff @(posedge clk_sample) begin
    if (bin_store && store_pair < 9'(MAX_PAIRS)) begin
      symbol_ram[{write_slot, store_pair}] <= {bin_data[0], bin_data[1]};
    end
  end

  always_ff @(posedge clk_sample) begin
    if (take && bin_first) begin
      write_header <= bin_header;
    end
  end

  // ---- Drop accounting -----------------------------------------------------------

  // When a link reset closes the port, the symbols committed but not yet read
  // are lost with it and are counted here, as the writer last saw them.
  logic       was_open;
  logic [3:0] level_seen;
  logic [3:0] lost_committed;
  logic       lost_current;
  logic       lost_restart;

  assign lost_committed = (was_open && !queue_open) ? level_seen : 4'd0;
  assign lost_current   = queue_open ? (bin_store && !(complete && queue_ready) &&
                                        (bin_last || store_pair == 9'(MAX_PAIRS - 1)))
                                     : ((take && bin_first) || in_symbol);
  assign lost_restart   = queue_open && bin_store && bin_first && in_symbol;

  always_ff @(posedge clk_sample or posedge rst_sample) begin
    if (rst_sample) begin
      was_open    <= 1'b0;
      level_seen  <= '0;
      stall_count <= '0;
      drop_count  <= '0;
    end else begin
      was_open   <= queue_open;
      level_seen <= queue_level;
      if (bin_valid && !bin_ready) begin
        stall_count <= stall_count + 1'b1;
      end
      drop_count <= drop_count + 16'(lost_committed) + 16'(lost_current) + 16'(lost_restart);
    end
  end

  always_ff @(posedge clk_sample or posedge rst_sample) begin
    if (rst_sample) begin
      in_symbol  <= 1'b0;
      write_slot <= '0;
      write_pair <= '0;
    end else if (!queue_open) begin
      in_symbol  <= 1'b0;
      write_slot <= '0;
    end else if (bin_store) begin
      if (complete && queue_ready) begin
        in_symbol  <= 1'b0;
        write_slot <= (write_slot == 3'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end else if (bin_last || store_pair == 9'(MAX_PAIRS - 1)) begin
        in_symbol <= 1'b0;
      end else begin
        in_symbol  <= 1'b1;
        write_pair <= store_pair + 1'b1;
      end
    end
  end

  // ---- Link side: symbol reader --------------------------------------------------

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_HEADER0,
    READ_HEADER1,
    READ_DATA
  } read_state_t;

  read_state_t   read_state;
  logic [2:0]    read_slot;
  symbol_hdr_t   read_header;
  logic [8:0]    pairs_total;
  logic [8:0]    pairs_issued;
  logic          issue;
  logic          data_valid;
  logic [63:0]   data_word;
  logic [191:0]  pack;
  logic [3:0]    units;
  logic          emit;
  logic          emit_data;
  logic          emit_last;
  logic          drained;
  logic [47:0]   emit_word;
  logic [2:0]    emit_type;
  logic          space;

  // The reader keeps its side open after a sample reset until every committed
  // symbol has left, so only the symbol cut by the reset is lost.
  assign queue_hold = (read_state != READ_IDLE) || queue_waiting != 4'd0;

  // ---- Pair fetch and packing ----------------------------------------------------

  // Pairs arrive as four 16-bit units and leave as words of three. A fetch is
  // issued only if the packer cannot overflow its twelve units when the data
  // lands a cycle later.
  assign drained   = (pairs_issued == pairs_total) && !data_valid;
  assign emit_data = (read_state == READ_DATA) && space && (units >= 4'd3 || (drained && units != 4'd0));
  assign emit_last = emit_data && drained && units <= 4'd3;
  assign issue     = (read_state != READ_IDLE) && (pairs_issued != pairs_total) &&
                     (5'(units) + (data_valid ? 5'd4 : 5'd0) - (emit_data ? 5'd3 : 5'd0) <= 5'd8);

  always_ff @(posedge clk_link) begin
    if (issue) begin
      data_word <= symbol_ram[{read_slot, pairs_issued}];
    end
  end

  logic [3:0]   insert_at;
  logic [191:0] pack_shifted;

  assign insert_at    = units - (emit_data ? 4'd3 : 4'd0);
  assign pack_shifted = emit_data ? {pack[143:0], 48'd0} : pack;

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= issue;
    end
  end

  always_ff @(posedge clk_link) begin
    if (read_state == READ_IDLE) begin
      pack  <= '0;
      units <= '0;
    end else begin
      pack  <= pack_shifted | (data_valid ? ({data_word, 128'd0} >> (16 * insert_at)) : '0);
      units <= insert_at + (data_valid ? 4'd4 : 4'd0);
    end
  end

  // ---- Symbol sequencing ---------------------------------------------------------

  always_comb begin
    emit      = 1'b0;
    emit_word = pack[191:144];
    emit_type = emit_last ? LINK_DATA_LAST : LINK_DATA;
    case (read_state)
      READ_HEADER0: begin
        emit      = space;
        emit_word = {2'b00, read_header.channel, read_header.overflow, read_header.slip,
                     read_header.bin_start, read_header.symbol};
        emit_type = LINK_SYMBOL_HDR0;
      end
      READ_HEADER1: begin
        emit      = space;
        emit_word = {read_header.bin_count, 5'd0, read_header.timestamp};
        emit_type = LINK_SYMBOL_HDR1;
      end
      READ_DATA: begin
        emit = emit_data;
      end
      default: ;
    endcase
  end

  assign queue_pop = emit_last;

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE:    if (queue_valid) read_state <= READ_HEADER0;
        READ_HEADER0: if (space) read_state <= READ_HEADER1;
        READ_HEADER1: if (space) read_state <= READ_DATA;
        READ_DATA:    if (emit_last) read_state <= READ_IDLE;
        default:      read_state <= READ_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_link) begin
    if (read_state == READ_IDLE) begin
      read_slot    <= queue_slot;
      read_header  <= queue_header;
      pairs_total  <= queue_header.bin_count[9:1];
      pairs_issued <= '0;
    end else if (issue) begin
      pairs_issued <= pairs_issued + 1'b1;
    end
  end

  // ---- Output queue --------------------------------------------------------------

  logic [3:0][50:0] out_entry;
  logic [1:0]       out_head;
  logic [1:0]       out_tail;
  logic [2:0]       out_count;
  logic             out_pop;

  assign space      = out_count < 3'd3;
  assign word_valid = out_count != 3'd0;
  assign out_pop    = word_valid && word_ready;
  assign {word_type, word_data} = out_entry[out_head];

  always_ff @(posedge clk_link) begin
    if (emit) begin
      out_entry[out_tail] <= {emit_type, emit_word};
    end
  end

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      out_head  <= '0;
      out_tail  <= '0;
      out_count <= '0;
    end else begin
      if (emit) begin
        out_tail <= out_tail + 1'b1;
      end
      if (out_pop) begin
        out_head <= out_head + 1'b1;
      end
      out_count <= out_count + (emit ? 3'd1 : 3'd0) - (out_pop ? 3'd1 : 3'd0);
    end
  end

endmodule
