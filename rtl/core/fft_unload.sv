//==============================================================================
// fft_unload.sv
// Unload buffer and natural-order bin stream
//==============================================================================

module fft_unload (
  input  logic             clk,
  input  logic             rst,

  // last-pass writes, bin k in bank 4*k[0] + k[9:8] at {half, k[7:1]}
  input  logic             wr_en,
  input  logic [7:0]       wr_addr,
  input  logic [7:0][31:0] wr_data,

  // computed symbols waiting, one per half
  input  logic [1:0]       half_ready,
  input  logic [1:0][9:0]  half_bin_start,
  input  logic [1:0][10:0] half_bin_count,
  output logic             half_done,        // every read of the half is issued
  output logic             half_done_index,

  output logic             bin_valid,
  input  logic             bin_ready,
  output logic             bin_first,
  output logic             bin_last,
  output logic [1:0][31:0] bin_data,
  output logic             bin_half          // half of the pair on the port
);

  localparam int FIFO_DEPTH = 8;

  // ---- Read sequencer -------------------------------------------------------

  logic        active;
  logic        half;
  logic [9:0]  bin;
  logic [9:0]  pairs_left;
  logic        first_pair;
  logic [3:0]  pending;
  logic        issue;
  logic        take;
  logic [10:0] count_selected;
  logic [9:0]  pair_count;

  assign issue          = active && (pending < 4'(FIFO_DEPTH));
  assign count_selected = half_bin_count[half];
  assign pair_count     = count_selected[10:1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active          <= 1'b0;
      half            <= 1'b0;
      bin             <= '0;
      pairs_left      <= '0;
      first_pair      <= 1'b0;
      half_done       <= 1'b0;
      half_done_index <= 1'b0;
    end else begin
      half_done <= 1'b0;
      if (!active) begin
        if (half_ready[half]) begin
          active     <= 1'b1;
          bin        <= half_bin_start[half];
          first_pair <= 1'b1;
          // Counts outside 2..1024 bins are clamped to one or 512 pairs.
          if (pair_count == 10'd0)
            pairs_left <= 10'd0;
          else if (pair_count > 10'd512)
            pairs_left <= 10'd511;
          else
            pairs_left <= pair_count - 10'd1;
        end
      end else if (issue) begin
        bin        <= bin + 10'd2;
        pairs_left <= pairs_left - 10'd1;
        first_pair <= 1'b0;
        if (pairs_left == 10'd0) begin
          active          <= 1'b0;
          half            <= ~half;
          half_done       <= 1'b1;
          half_done_index <= half;
        end
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pending <= '0;
    else
      pending <= pending + 4'(issue) - 4'(take);
  end

  // ---- Read address ---------------------------------------------------------

  logic [9:0] bin_next;
  logic [9:0] bin_even, bin_odd;

  assign bin_next = bin + 10'd1;
  assign bin_even = bin[0] ? bin_next : bin;
  assign bin_odd  = bin[0] ? bin : bin_next;

  logic [7:0] rd_addr_even, rd_addr_odd;
  logic [1:0] sel_even_1, sel_odd_1;
  logic       swap_1, first_1, last_1, half_1, valid_1;

  always_ff @(posedge clk) begin
    rd_addr_even <= {half, bin_even[7:1]};
    rd_addr_odd  <= {half, bin_odd[7:1]};
    sel_even_1   <= bin_even[9:8];
    sel_odd_1    <= bin_odd[9:8];
    swap_1       <= bin[0];
    first_1      <= first_pair;
    last_1       <= (pairs_left == 10'd0);
    half_1       <= half;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= issue;
  end

  // ---- Unload banks ---------------------------------------------------------

  logic [31:0] rd_data_q [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [31:0] bank_data;

    fft_ram #(
      .WIDTH      (32),
      .ADDR_WIDTH (8)
    ) u_ram (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[bank]),
      .rd_addr (bank < 4 ? rd_addr_even : rd_addr_odd),
      .rd_data (bank_data)
    );

    always_ff @(posedge clk)
      rd_data_q[bank] <= bank_data;
  end

  // ---- Bin select -----------------------------------------------------------

  logic [1:0]       sel_even_2, sel_odd_2, sel_even_3, sel_odd_3;
  logic [2:0]       swap_d, first_d, last_d, half_d, valid_d;
  logic [31:0]      even_data, odd_data;

  always_ff @(posedge clk) begin
    sel_even_2 <= sel_even_1;
    sel_odd_2  <= sel_odd_1;
    sel_even_3 <= sel_even_2;
    sel_odd_3  <= sel_odd_2;
    swap_d     <= {swap_d[1:0], swap_1};
    first_d    <= {first_d[1:0], first_1};
    last_d     <= {last_d[1:0], last_1};
    half_d     <= {half_d[1:0], half_1};
    even_data  <= rd_data_q[{1'b0, sel_even_3}];
    odd_data   <= rd_data_q[{1'b1, sel_odd_3}];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid_d <= '0;
    else
      valid_d <= {valid_d[1:0], valid_1};
  end

  // ---- Output FIFO ----------------------------------------------------------

  // Reads are issued only against free FIFO entries, so the FIFO never
  // overflows while the bin stream is stalled.
  logic [66:0] fifo_mem [FIFO_DEPTH];
  logic [2:0]  fifo_wr_ptr, fifo_rd_ptr;
  logic [3:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic [66:0] fifo_in;

  assign fifo_push = valid_d[2];
  assign fifo_in   = swap_d[2] ? {half_d[2], first_d[2], last_d[2], even_data, odd_data}
                               : {half_d[2], first_d[2], last_d[2], odd_data, even_data};
  assign fifo_pop  = (fifo_count != 4'd0) && (!bin_valid || bin_ready);
  assign take      = bin_valid && bin_ready;

  always_ff @(posedge clk) begin
    if (fifo_push)
      fifo_mem[fifo_wr_ptr] <= fifo_in;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count  <= '0;
      bin_valid   <= 1'b0;
    end else begin
      fifo_wr_ptr <= fifo_wr_ptr + 3'(fifo_push);
      fifo_rd_ptr <= fifo_rd_ptr + 3'(fifo_pop);
      fifo_count  <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      if (fifo_pop)
        bin_valid <= 1'b1;
      else if (bin_ready)
        bin_valid <= 1'b0;
    end
  end

  logic [66:0] fifo_out;

  assign fifo_out = fifo_mem[fifo_rd_ptr];

  // Flags are reset so that the port shows no unknown control after reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      {bin_half, bin_first, bin_last} <= '0;
    else if (fifo_pop)
      {bin_half, bin_first, bin_last} <= fifo_out[66:64];
  end

  always_ff @(posedge clk) begin
    if (fifo_pop)
      {bin_data[1], bin_data[0]} <= fifo_out[63:0];
  end

`ifndef SYNTHESIS
  // ---- Bank conflict check --------------------------------------------------

  int unsigned bank_conflicts;
  logic        pair_conflict;

  assign pair_conflict = issue && ({bin[0], bin[9:8]} == {bin_next[0], bin_next[9:8]});

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank_conflicts <= 0;
    end else begin
      bank_conflicts <= bank_conflicts + 32'(pair_conflict);
      assert (!pair_conflict)
        else $error("fft_unload: bins %0d and %0d share an unload bank", bin, bin_next);
    end
  end
`endif

endmodule
