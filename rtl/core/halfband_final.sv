//==============================================================================
// halfband_final.sv
// Final half-band decimator on fourteen multipliers
//==============================================================================

module halfband_final #(
  parameter int                          LEN   = 111,
  parameter int                          SHIFT = 17,
  parameter logic signed [LEN-1:0][31:0] TAPS  = '0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [45:0]         in_label,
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
  localparam int LINE      = LEN + 1;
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
  // input is registered so that the RAM write enable comes straight from a flop.
  logic [82:0] queue [DEPTH];
  logic [4:0]  write_pointer, read_pointer;
  logic        input_valid, queue_empty, queue_full, load_head;
  logic [82:0] input_word;
  logic [82:0] head;
  logic        head_valid, head_trigger;
  logic        pop;

  assign queue_empty  = (write_pointer == read_pointer);
  assign queue_full   = (write_pointer - read_pointer) == 5'(DEPTH);
  assign load_head    = !queue_empty && (!head_valid || pop);
  assign head_trigger = !head[36];

  always_ff @(posedge clk) begin
    input_word <= {in_slip, in_label, in_i, in_q};
    if (input_valid) queue[write_pointer[3:0]] <= input_word;
    if (load_head)   head <= queue[read_pointer[3:0]];
  end

  // ---- Engine control -------------------------------------------------------

  logic       running, shifted;
  logic [1:0] phase, phase_copy;
  logic       run_end, start;
  logic [45:0] run_label;
  logic        slip_pending;

  assign run_end = !running || (phase == 2'd3);

  always_comb begin
    pop   = 1'b0;
    start = 1'b0;
    if (run_end) begin
      pop   = head_valid;
      start = head_valid && head_trigger;
    end else if (phase == 2'd1) begin
      pop   = head_valid && !head_trigger;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      input_valid    <= 1'b0;
      write_pointer  <= '0;
      read_pointer   <= '0;
      head_valid     <= 1'b0;
      running        <= 1'b0;
      phase          <= '0;
      phase_copy     <= '0;
      shifted        <= 1'b0;
      queue_overflow <= 1'b0;
    end else begin
      input_valid <= in_valid;
      if (input_valid && !queue_full) write_pointer <= write_pointer + 5'd1;
      if (input_valid && queue_full)  queue_overflow <= 1'b1;
      if (load_head) read_pointer <= read_pointer + 5'd1;
      head_valid <= load_head || (head_valid && !pop);

      if (run_end) begin
        running <= start;
        phase      <= '0;
        phase_copy <= '0;
        shifted <= 1'b0;
      end else begin
        phase      <= phase + 2'd1;
        phase_copy <= phase_copy + 2'd1;
        if (phase == 2'd1 && pop) shifted <= 1'b1;
      end
    end
  end

  // Slip marks of the inputs popped since the last output go with the next one
  always_ff @(posedge clk or posedge rst) begin
    if (rst)        slip_pending <= 1'b0;
    else if (start) slip_pending <= 1'b0;
    else if (pop)   slip_pending <= slip_pending || head[82];
  end

  // Label, slip mark and centre sample of a run wait in a four-entry record
  // until the run's sum is rounded; runs start at least four cycles apart, so
  // an entry is read long before it is written again.
  logic [1:0] run_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        run_index <= '0;
    else if (start) run_index <= run_index + 2'd1;
  end

  always_ff @(posedge clk)
    if (start) run_label <= {slip_pending || head[82], head[81:37]};

  // ---- Delay line -----------------------------------------------------------

  logic [LINE-1:0][35:0] line;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)      line <= '0;
    else if (pop) line <= {line[LINE-2:0], head[35:0]};
  end

  // ---- Operand fetch --------------------------------------------------------

  // A sample shifted in after phase 1 moves every position up by one for
  // phases 2 and 3, so those phases read one place further along.
  logic [MULTS-1:0][35:0] operand_a, operand_b;
  logic [2:0]             select;
  logic [1:0]             phase_1, phase_copy_1;

  assign select = {phase, (phase[1] && shifted)};

  for (genvar j = 0; j < MULTS; j++) begin : g_fetch
    localparam int A0 = 2 * j;
    localparam int A1 = 2 * (MULTS + j);
    localparam int A2 = 2 * (2 * MULTS + j);
    localparam int A3 = 2 * (3 * MULTS + j);

    always_ff @(posedge clk) begin
      case (select)
        3'b000:  begin operand_a[j] <= line[A0];     operand_b[j] <= line[LEN-1-A0];     end
        3'b010:  begin operand_a[j] <= line[A1];     operand_b[j] <= line[LEN-1-A1];     end
        3'b100:  begin operand_a[j] <= line[A2];     operand_b[j] <= line[LEN-1-A2];     end
        3'b101:  begin operand_a[j] <= line[A2 + 1]; operand_b[j] <= line[LEN-A2];       end
        3'b110:  begin operand_a[j] <= line[A3];     operand_b[j] <= line[LEN-1-A3];     end
        default: begin operand_a[j] <= line[A3 + 1]; operand_b[j] <= line[LEN-A3];       end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    phase_1      <= phase;
    phase_copy_1 <= phase_copy;
  end

  // ---- Run record -----------------------------------------------------------

  (* ram_style = "distributed" *) logic [35:0] centre_record [4];
  (* ram_style = "distributed" *) logic [45:0] label_record [4];

  always_ff @(posedge clk) begin
    if (running && phase == 2'd0) begin
      centre_record[run_index] <= line[CENTRE];
      label_record[run_index]  <= run_label;
    end
  end

  // ---- Stage tags -----------------------------------------------------------

  // Stage s holds the first and last phase flags of a run and its record
  // index; products are at stage 5, tree sums at 5 + TREE, the combined sum
  // one later, the accumulator one after that.
  localparam int STAGES = TREE + 7;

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

  // A folded pair needs 19 bits, so the multiplier takes its upper 18 bits and
  // the dropped bit adds the tap once more outside the multiplier.
  logic signed [1:0][MULTS-1:0][17:0] fold_high;
  logic        [1:0][MULTS-1:0]       fold_low;
  logic signed [1:0][MULTS-1:0][17:0] coefficient;

  for (genvar j = 0; j < MULTS; j++) begin : g_fold
    logic signed [18:0] sum_i, sum_q;

    assign sum_i = 19'($signed(operand_a[j][35:18])) + 19'($signed(operand_b[j][35:18]));
    assign sum_q = 19'($signed(operand_a[j][17:0]))  + 19'($signed(operand_b[j][17:0]));

    always_ff @(posedge clk) begin
      fold_high[0][j] <= sum_i[18:1];
      fold_low[0][j]  <= sum_i[0];
      fold_high[1][j] <= sum_q[18:1];
      fold_low[1][j]  <= sum_q[0];

      // One tap register per multiplier keeps it next to its multiplier. The Q
      // rail decodes its own phase counter, as synthesis would merge two copies
      // fed from one counter.
      for (int r = 0; r < 2; r++) begin
        case (r == 0 ? phase_1 : phase_copy_1)
          2'd0:    coefficient[r][j] <= tap(2 * j);
          2'd1:    coefficient[r][j] <= tap(2 * (MULTS + j));
          2'd2:    coefficient[r][j] <= tap(2 * (2 * MULTS + j));
          default: coefficient[r][j] <= tap(2 * (3 * MULTS + j));
        endcase
      end
    end
  end

  // ---- Multipliers ----------------------------------------------------------

  // Each multiplier has a register of its own on both sides, so the placer can
  // keep one flop next to the multiplier block and the other near its logic.
  logic signed [1:0][MULTS-1:0][17:0] multiplicand, multiplier;
  logic        [1:0][MULTS-1:0]       low_bit;
  logic signed [1:0][MULTS-1:0][35:0] raw_product, product;
  logic signed [1:0][MULTS-1:0][17:0] raw_correction, correction;

  for (genvar r = 0; r < 2; r++) begin : g_rail_mult
    for (genvar j = 0; j < MULTS; j++) begin : g_mult
      always_ff @(posedge clk) begin
        multiplicand[r][j]   <= fold_high[r][j];
        multiplier[r][j]     <= coefficient[r][j];
        low_bit[r][j]        <= fold_low[r][j];

        raw_product[r][j]    <= $signed(multiplicand[r][j]) * $signed(multiplier[r][j]);
        raw_correction[r][j] <= low_bit[r][j] ? multiplier[r][j] : 18'sd0;

        product[r][j]        <= raw_product[r][j];
        correction[r][j]     <= raw_correction[r][j];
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

    halfband_tree #(.COUNT(MULTS), .WIDTH(ACC_WIDTH), .LEVELS(TREE)) u_products (
      .clk   (clk),
      .terms (product_term[r]),
      .total (product_sum[r])
    );

    halfband_tree #(.COUNT(MULTS), .WIDTH(FIX_WIDTH), .LEVELS(TREE)) u_corrections (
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

  localparam int ACCUMULATE = TREE + 6;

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
  logic [45:0]                       label_round;
  logic                              round_valid;
  logic [18:0]                       result_i, result_q;

  always_ff @(posedge clk) begin
    if (last_tag[STAGES]) begin
      rounded_i   <= accumulator[0][ACC_WIDTH-1:SHIFT]
                   + (ACC_WIDTH-SHIFT)'(accumulator[0][SHIFT-1]);
      rounded_q   <= accumulator[1][ACC_WIDTH-1:SHIFT]
                   + (ACC_WIDTH-SHIFT)'(accumulator[1][SHIFT-1]);
      label_round <= label_record[index_tag[STAGES]];
    end
  end

  assign result_i = saturate(rounded_i);
  assign result_q = saturate(rounded_q);

  always_ff @(posedge clk) begin
    if (round_valid) begin
      out_i     <= result_i[17:0];
      out_q     <= result_q[17:0];
      out_label <= label_round[44:0];
      out_slip  <= label_round[45];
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
