//==============================================================================
// halfband_final.sv
// Final half-band decimator on fourteen multipliers
//==============================================================================

module halfband_final #(
  parameter int                          LEN        = 111,
  parameter int                          SHIFT      = 17,
  parameter logic signed [LEN-1:0][31:0] TAPS       = '0,
  parameter int                          LABEL_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [LABEL_BITS-1:0] in_label,
  input  logic [44:0]         label_base,
  input  logic                in_slip,
  input  logic signed [17:0]  in_i,
  input  logic signed [17:0]  in_q,
  output logic                out_valid,
  output logic [44:0]         out_label,
  output logic signed [17:0]  out_i,
  output logic signed [17:0]  out_q,
  output logic                out_slip,
  output logic                out_saturated,
  output logic                queue_overflow
);

  localparam int PAIRS     = (LEN + 1) / 4;
  localparam int PHASES    = 4;
  localparam int MULTS     = PAIRS / PHASES;
  localparam int CENTRE    = (LEN - 1) / 2;
  localparam int BANK_BITS = $clog2(MULTS);
  localparam int TREE      = $clog2(MULTS);
  localparam int DEPTH     = 16;

  if (LEN % 4 != 3 || PAIRS % PHASES != 0) begin : g_check
    $error("halfband_final: length must be 16m - 1");
  end

  function automatic logic signed [17:0] tap(input int index);
    return 18'($signed(TAPS[index]));
  endfunction

  // ---- Input queue ----------------------------------------------------------

  // Slips can bring two outputs closer than four cycles, so inputs wait here
  // and the engine catches up in the gaps that the opposite slips leave. The
  // input valid and word must come straight from flops, which keeps the RAM
  // write enable off any logic.
  localparam int WORD = LABEL_BITS + 37;

  logic [WORD-1:0] queue [DEPTH];
  logic [4:0]      write_pointer, read_pointer;
  logic            queue_empty, queue_full, load_head;
  logic [WORD-1:0] head;
  logic            head_valid, head_trigger;
  logic            pop;

  assign queue_empty  = (write_pointer == read_pointer);
  assign queue_full   = (write_pointer - read_pointer) == 5'(DEPTH);
  assign load_head    = !queue_empty && (!head_valid || pop);
  assign head_trigger = !head[36];

  always_ff @(posedge clk) begin
    if (in_valid)  queue[write_pointer[3:0]] <= {in_slip, in_label, in_i, in_q};
    if (load_head) head <= queue[read_pointer[3:0]];
  end

  // ---- Engine control -------------------------------------------------------

  logic        running;
  logic [1:0]  phase;
  logic        run_end, start;
  logic        slip_pending;
  logic        clearing;

  assign run_end = !running || (phase == 2'd3);

  always_comb begin
    pop   = 1'b0;
    start = 1'b0;
    if (clearing) begin
      pop   = 1'b0;
    end else if (run_end) begin
      pop   = head_valid;
      start = head_valid && head_trigger;
    end else if (phase == 2'd1) begin
      pop   = head_valid && !head_trigger;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      head_valid     <= 1'b0;
      running        <= 1'b0;
      phase          <= '0;
      queue_overflow <= 1'b0;
    end else begin
      if (in_valid && !queue_full) write_pointer <= write_pointer + 5'd1;
      if (in_valid && queue_full)  queue_overflow <= 1'b1;
      if (load_head) read_pointer <= read_pointer + 5'd1;
      head_valid <= load_head || (head_valid && !pop);

      if (run_end) begin
        running <= start;
        phase   <= '0;
      end else begin
        phase   <= phase + 2'd1;
      end
    end
  end

  // Slip marks of the inputs popped since the last output go with the next one
  always_ff @(posedge clk or posedge rst) begin
    if (rst)        slip_pending <= 1'b0;
    else if (start) slip_pending <= 1'b0;
    else if (pop)   slip_pending <= slip_pending || head[WORD-1];
  end

  // Label, slip mark and centre sample of a run wait in a four-entry record
  // until the run's sum is rounded; runs start at least four cycles apart, so
  // an entry is read long before it is written again.
  logic [1:0] run_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        run_index <= '0;
    else if (start) run_index <= run_index + 2'd1;
  end

  // ---- Sample store ---------------------------------------------------------

  // The last LEN + 1 samples sit in LUT RAM, banked so that the seven a-side and
  // the seven b-side reads of a phase each fall in seven different banks.
  // Address n is kept as row n / (2 MULTS), bank (n / 2) mod MULTS and parity
  // n mod 2. Every sample goes to an a copy and a b copy of its bank and to
  // the centre ring. After a reset all banks are cleared for sixteen cycles,
  // which gives the zero state that the filter starts from.
  localparam int RING_BITS  = $clog2(CENTRE + 2);
  localparam int RING_BANKS = (2 ** RING_BITS + 15) / 16;

  if (RING_BITS < 4) begin : g_ring_check
    $error("halfband_final: centre ring shorter than one LUT RAM");
  end

  logic [4:0]            clear_count;
  logic [2:0]            write_row;
  logic [BANK_BITS-1:0]  write_bank;
  logic                  write_parity;
  logic [RING_BITS-1:0]  ring_pointer;

  assign clearing = !clear_count[4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clear_count  <= '0;
      write_row    <= '0;
      write_bank   <= '0;
      write_parity <= 1'b0;
      ring_pointer <= '0;
    end else begin
      if (clearing) clear_count <= clear_count + 5'd1;
      if (pop) begin
        write_parity <= !write_parity;
        if (write_parity) begin
          if (write_bank == BANK_BITS'(MULTS - 1)) begin
            write_bank <= '0;
            write_row  <= write_row + 3'd1;
          end else begin
            write_bank <= write_bank + BANK_BITS'(1);
          end
        end
        ring_pointer <= ring_pointer + RING_BITS'(1);
      end
    end
  end

  // Store write, registered to keep the RAM write enables on flops
  logic                  store_valid;
  logic [35:0]           store_data;
  logic [3:0]            store_entry;
  logic [MULTS-1:0]      store_bank;
  logic [RING_BITS-1:0]  store_ring;
  logic [RING_BANKS-1:0] store_ring_bank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) store_valid <= 1'b0;
    else     store_valid <= pop || clearing;
  end

  always_ff @(posedge clk) begin
    store_data  <= clearing ? 36'd0 : head[35:0];
    store_entry <= clearing ? clear_count[3:0] : {write_row, write_parity};
    store_ring  <= clearing ? RING_BITS'(clear_count[3:0]) : ring_pointer;
    for (int k = 0; k < MULTS; k++)
      store_bank[k] <= clearing || (write_bank == BANK_BITS'(k));
    for (int k = 0; k < RING_BANKS; k++)
      store_ring_bank[k] <= clearing || (ring_pointer[RING_BITS-1:4] == (RING_BITS-4)'(k));
  end

  // ---- Read addresses -------------------------------------------------------

  // The trigger sample's address is taken when the run starts. In phase p,
  // bank k serves pair (bank - k) mod MULTS of that phase on the a side.
  logic [2:0]           run_row;
  logic [BANK_BITS-1:0] run_bank;
  logic                 run_parity;
  logic [RING_BITS-1:0] run_centre;

  always_ff @(posedge clk) begin
    if (start) begin
      run_row    <= write_row;
      run_bank   <= write_bank;
      run_parity <= write_parity;
      run_centre <= ring_pointer - RING_BITS'(CENTRE);
    end
  end

  // The b reads go through the rotation and a register, so the a reads are
  // made a cycle later and go straight into the fold adders.
  logic [MULTS-1:0][3:0]  address_a, address_b;
  logic [BANK_BITS-1:0]   rotation;
  logic [1:0]             phase_1, phase_2;
  logic [BANK_BITS-1:0]   bank_1, bank_2;
  logic [2:0]             row_1;
  logic                   parity_1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < MULTS; k++) begin
      address_b[k] <= {3'(run_row + 3'(phase) + 3'(k <= int'(run_bank))), run_parity};
      address_a[k] <= {3'(row_1 - 3'(phase_1) - 3'(k > int'(bank_1))), parity_1};
    end
    rotation <= BANK_BITS'((2 * int'(run_bank) + 1) % MULTS);
    phase_1  <= phase;
    bank_1   <= run_bank;
    row_1    <= run_row;
    parity_1 <= run_parity;
    phase_2  <= phase_1;
    bank_2   <= bank_1;
  end

  // ---- Banks ----------------------------------------------------------------

  logic [MULTS-1:0][35:0] read_a, read_b;

  for (genvar k = 0; k < MULTS; k++) begin : g_bank
    (* ram_style = "distributed" *) logic [35:0] copy_a [16];
    (* ram_style = "distributed" *) logic [35:0] copy_b [16];

    always_ff @(posedge clk) begin
      if (store_valid && store_bank[k]) begin
        copy_a[store_entry] <= store_data;
        copy_b[store_entry] <= store_data;
      end
    end

    assign read_a[k] = copy_a[address_a[k]];
    assign read_b[k] = copy_b[address_b[k]];
  end

  // ---- Centre ring ----------------------------------------------------------

  logic [RING_BANKS-1:0][35:0] ring_read;

  for (genvar k = 0; k < RING_BANKS; k++) begin : g_ring
    (* ram_style = "distributed" *) logic [35:0] ring [16];

    always_ff @(posedge clk)
      if (store_valid && store_ring_bank[k]) ring[store_ring[3:0]] <= store_data;

    assign ring_read[k] = ring[run_centre[3:0]];
  end

  // ---- Operand rotation -----------------------------------------------------

  // Multiplier k takes a-bank k, whose pair has its b sample in bank
  // (2 bank + 1 - k) mod MULTS. The b reads are mirrored by wiring and then
  // rotated by that amount in BANK_BITS mux stages.
  logic [BANK_BITS:0][MULTS-1:0][35:0] rotate;
  logic [MULTS-1:0][35:0]              operand_b;

  for (genvar k = 0; k < MULTS; k++) begin : g_mirror
    assign rotate[0][k] = read_b[(MULTS - k) % MULTS];
  end

  for (genvar s = 0; s < BANK_BITS; s++) begin : g_rotate
    for (genvar k = 0; k < MULTS; k++) begin : g_lane
      localparam int FROM = (k - (1 << s) % MULTS + MULTS) % MULTS;
      assign rotate[s+1][k] = rotation[s] ? rotate[s][FROM] : rotate[s][k];
    end
  end

  always_ff @(posedge clk) operand_b <= rotate[BANK_BITS];

  // ---- Run record -----------------------------------------------------------

  (* ram_style = "distributed" *) logic [35:0] centre_record [4];
  (* ram_style = "distributed" *) logic [LABEL_BITS-1:0] label_record [4];

  // The label goes in as the run starts, into the entry that the run index
  // is about to point at.
  always_ff @(posedge clk) begin
    if (start)
      label_record[run_index + 2'd1] <= {slip_pending || head[WORD-1], head[WORD-2:37]};
    if (running && phase == 2'd0)
      centre_record[run_index] <= ring_read[run_centre[RING_BITS-1:4]];
  end

  // ---- Stage tags -----------------------------------------------------------

  // Stage s holds the first and last phase flags of a run and its record
  // index; folds are at stage 3, products at stage 4, tree sums at
  // 4 + TREE, the combined sum one later, the accumulator one after that.
  localparam int STAGES = TREE + 6;

  logic [STAGES:1]      first_tag, last_tag;
  logic [STAGES:1][1:0] index_tag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      first_tag <= '0;
      last_tag  <= '0;
    end else begin
      first_tag <= {first_tag[STAGES-1:1], running && phase == 2'd0};
      last_tag  <= {last_tag[STAGES-1:1], running && phase == 2'd3};
    end
  end

  always_ff @(posedge clk) index_tag <= {index_tag[STAGES-1:1], run_index};

  // ---- Fold and split -------------------------------------------------------

  // Tap table per multiplier, by phase and trigger bank
  localparam int TAP_ENTRIES = PHASES << BANK_BITS;

  function automatic logic [MULTS-1:0][TAP_ENTRIES-1:0][17:0] bank_taps();
    logic [MULTS-1:0][TAP_ENTRIES-1:0][17:0] table_value = '0;
    for (int k = 0; k < MULTS; k++)
      for (int p = 0; p < PHASES; p++)
        for (int b = 0; b < MULTS; b++)
          table_value[k][(p << BANK_BITS) + b] = tap(2 * (MULTS * p + (b - k + MULTS) % MULTS));
    return table_value;
  endfunction

  localparam logic [MULTS-1:0][TAP_ENTRIES-1:0][17:0] BANK_TAPS = bank_taps();

  // Products and sums are kept at the widths that the largest side tap needs
  function automatic longint side_tap_magnitude();
    longint largest = 0;
    for (int i = 0; i < LEN; i++)
      if (i != CENTRE && (tap(i) < 0 ? -longint'(tap(i)) : longint'(tap(i))) > largest)
        largest = tap(i) < 0 ? -longint'(tap(i)) : longint'(tap(i));
    return largest;
  endfunction

  localparam int COEF_BITS    = $clog2(side_tap_magnitude() + 1) + 1;
  localparam int PRODUCT_BITS = 18 + COEF_BITS - 1;

  // A folded pair needs 19 bits, so the multiplier takes its upper 18 bits and
  // the dropped bit adds the tap once more outside the multiplier.
  logic signed [1:0][MULTS-1:0][17:0]          fold_high;
  logic        [1:0][MULTS-1:0]                fold_low;
  logic signed [1:0][MULTS-1:0][COEF_BITS-1:0] coefficient;

  for (genvar j = 0; j < MULTS; j++) begin : g_fold
    logic signed [18:0] sum_i, sum_q;

    assign sum_i = 19'($signed(read_a[j][35:18])) + 19'($signed(operand_b[j][35:18]));
    assign sum_q = 19'($signed(read_a[j][17:0]))  + 19'($signed(operand_b[j][17:0]));

    always_ff @(posedge clk) begin
      fold_high[0][j]   <= sum_i[18:1];
      fold_low[0][j]    <= sum_i[0];
      fold_high[1][j]   <= sum_q[18:1];
      fold_low[1][j]    <= sum_q[0];
      coefficient[0][j] <= COEF_BITS'(BANK_TAPS[j][{phase_2, bank_2}]);
      coefficient[1][j] <= COEF_BITS'(BANK_TAPS[j][{phase_2, bank_2}]);
    end
  end

  // ---- Multipliers ----------------------------------------------------------

  logic signed [1:0][MULTS-1:0][PRODUCT_BITS-1:0] product;
  logic signed [1:0][MULTS-1:0][COEF_BITS-1:0]    correction;

  for (genvar r = 0; r < 2; r++) begin : g_rail_mult
    for (genvar j = 0; j < MULTS; j++) begin : g_mult
      always_ff @(posedge clk) begin
        product[r][j]    <= $signed(fold_high[r][j]) * $signed(coefficient[r][j]);
        correction[r][j] <= fold_low[r][j] ? coefficient[r][j] : '0;
      end
    end
  end

  // ---- Phase sums -----------------------------------------------------------

  // The output is at most 2**17 times the sum of the tap magnitudes, which sets
  // the width of every partial sum.
  function automatic longint tap_magnitude();
    longint total = 0;
    for (int i = 0; i < LEN; i++)
      total += (longint'($signed(TAPS[i])) < 0) ? -longint'($signed(TAPS[i]))
                                                : longint'($signed(TAPS[i]));
    return total;
  endfunction

  localparam int ACC_WIDTH = 19 + $clog2(tap_magnitude() + 1);
  localparam int FIX_WIDTH = 19 + $clog2(MULTS);

  logic signed [1:0][MULTS-1:0][ACC_WIDTH-1:0] product_term;
  logic signed [1:0][MULTS-1:0][FIX_WIDTH-1:0] correction_term;
  logic signed [1:0][ACC_WIDTH-1:0]            product_sum, phase_sum;
  logic signed [1:0][FIX_WIDTH-1:0]            correction_sum;

  for (genvar r = 0; r < 2; r++) begin : g_rail_tree
    for (genvar j = 0; j < MULTS; j++) begin : g_term
      assign product_term[r][j]    = ACC_WIDTH'($signed(product[r][j]));
      assign correction_term[r][j] = FIX_WIDTH'($signed(correction[r][j]));
    end

    halfband_tree #(
      .COUNT      (MULTS),
      .WIDTH      (ACC_WIDTH),
      .LEVELS     (TREE),
      .LEAF_WIDTH ({MULTS{8'(PRODUCT_BITS)}})
    ) u_products (
      .clk   (clk),
      .terms (product_term[r]),
      .total (product_sum[r])
    );

    halfband_tree #(
      .COUNT      (MULTS),
      .WIDTH      (FIX_WIDTH),
      .LEVELS     (TREE),
      .LEAF_WIDTH ({MULTS{8'(COEF_BITS)}})
    ) u_corrections (
      .clk   (clk),
      .terms (correction_term[r]),
      .total (correction_sum[r])
    );

    always_ff @(posedge clk)
      phase_sum[r] <= (product_sum[r] <<< 1) + ACC_WIDTH'($signed(correction_sum[r]));
  end

  // ---- Accumulate with the centre tap ---------------------------------------

  function automatic logic signed [ACC_WIDTH-1:0] centre_product(input logic signed [17:0] x);
    longint                       value = longint'($signed(TAPS[CENTRE]));
    longint                       rest  = (value < 0) ? -value : value;
    logic signed [ACC_WIDTH-1:0]  total = '0;
    logic signed [ACC_WIDTH-1:0]  wide  = ACC_WIDTH'(x);
    for (int b = 0; b < 34; b++) begin
      if (rest % 2 != 0) begin
        if (rest % 4 == 1) begin
          total = total + (wide <<< b);
          rest  = rest - 1;
        end else begin
          total = total - (wide <<< b);
          rest  = rest + 1;
        end
      end
      rest = rest / 2;
    end
    return (value < 0) ? -total : total;
  endfunction

  localparam int ACCUMULATE = TREE + 5;

  logic signed [1:0][ACC_WIDTH-1:0] accumulator;
  logic [35:0]                      centre;

  always_ff @(posedge clk) centre <= centre_record[index_tag[ACCUMULATE-1]];

  for (genvar r = 0; r < 2; r++) begin : g_rail_acc
    logic signed [ACC_WIDTH-1:0] base;

    assign base = first_tag[ACCUMULATE]
                ? centre_product($signed(r == 0 ? centre[35:18] : centre[17:0]))
                : accumulator[r];

    always_ff @(posedge clk) accumulator[r] <= base + phase_sum[r];
  end

  // ---- Round and saturate ---------------------------------------------------

  function automatic logic [18:0] saturate(input logic signed [ACC_WIDTH-SHIFT-1:0] value);
    if (value > 131071)       return {1'b1, 18'sh1FFFF};
    else if (value < -131072) return {1'b1, 18'sh20000};
    else                      return {1'b0, value[17:0]};
  endfunction

  logic signed [ACC_WIDTH-SHIFT-1:0] rounded_i, rounded_q;
  logic                              round_valid;
  logic [LABEL_BITS-1:0]             round_label;

  // Only the low label bits travel with the samples. The output label is the
  // one at or below label_base, a recent input count, that ends in them.
  localparam int LOW = LABEL_BITS - 1;

  logic [LOW-1:0]  label_low;
  logic [44-LOW:0] label_high;

  assign label_low  = round_label[LOW-1:0];
  assign label_high = label_base[44:LOW] - (44-LOW+1)'(label_low > label_base[LOW-1:0]);
  logic [18:0]                       result_i, result_q;

  always_ff @(posedge clk) begin
    if (last_tag[STAGES]) begin
      rounded_i   <= accumulator[0][ACC_WIDTH-1:SHIFT]
                   + (ACC_WIDTH-SHIFT)'(accumulator[0][SHIFT-1]);
      rounded_q   <= accumulator[1][ACC_WIDTH-1:SHIFT]
                   + (ACC_WIDTH-SHIFT)'(accumulator[1][SHIFT-1]);
      round_label <= label_record[index_tag[STAGES]];
    end
  end

  assign result_i = saturate(rounded_i);
  assign result_q = saturate(rounded_q);

  always_ff @(posedge clk) begin
    if (round_valid) begin
      out_i     <= result_i[17:0];
      out_q     <= result_q[17:0];
      out_label <= {label_high, label_low};
      out_slip  <= round_label[LABEL_BITS-1];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      round_valid   <= 1'b0;
      out_valid     <= 1'b0;
      out_saturated <= 1'b0;
    end else begin
      round_valid   <= last_tag[STAGES];
      out_valid     <= round_valid;
      out_saturated <= round_valid && (result_i[18] || result_q[18]);
    end
  end

endmodule
