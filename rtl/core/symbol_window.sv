//==============================================================================
// symbol_window.sv
// Prefix strip, receive window, derotation and symbol buffer
//==============================================================================

`ifndef WINDOW_TAPER_HEX
`define WINDOW_TAPER_HEX "rtl/generated/window_taper.hex"
`endif

module symbol_window
  import ashcroft_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                enable,

  input  logic                z_valid,
  input  logic [44:0]         z_label,
  input  logic signed [17:0]  z_i,
  input  logic signed [17:0]  z_q,
  input  logic                slip_pulse,

  input  logic                desc_valid,
  output logic                desc_ready,
  input  symbol_desc_t        desc_data,

  output logic                sym_done,
  output symbol_info_t        sym_info,
  input  logic                buf_rd_en,
  input  logic [7:0][8:0]     buf_rd_addr,
  output logic [7:0][35:0]    buf_rd_data,
  input  logic                sym_release,

  output logic [15:0]         dropped,
  output logic                overflow
);

  // ---- Descriptor at the front ----------------------------------------------

  symbol_desc_t front;
  logic         front_valid;
  logic [44:0]  last_label;
  logic         label_seen;
  logic         hit, match, passed, slot_free, start;
  logic         front_behind;
  logic [44:0]  next_start, next_label;
  logic [2:0]   write_pointer, release_pointer;

  assign desc_ready = !rst && !front_valid;
  assign slot_free  = (write_pointer - release_pointer) < 3'd4;
  assign passed     = front_valid && enable && label_seen && front_behind;
  assign match      = front_valid && enable && hit;
  assign start      = match && slot_free;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      front_valid <= 1'b0;
      label_seen  <= 1'b0;
      dropped     <= '0;
      hit         <= 1'b0;
    end else begin
      if (z_valid) label_seen <= 1'b1;

      if (!enable || match || passed)       front_valid <= 1'b0;
      else if (desc_valid && desc_ready)    front_valid <= 1'b1;

      if ((match || passed) && !start) dropped <= dropped + 16'd1;

      // The label compare is registered, so the symbol starts one cycle after
      // its first sample arrives and the window works on the twice-delayed stream.
      hit <= z_valid && front_valid && enable && !passed && (z_label == front.start);
    end
  end

  // The passed test is compared a cycle early on the next-state values, which
  // keeps the 45-bit comparator out of the start path.
  assign next_start = (desc_valid && desc_ready) ? desc_data.start : front.start;
  assign next_label = z_valid ? z_label : last_label;

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) front <= desc_data;
    if (z_valid)                  last_label <= z_label;
    front_behind <= next_start <= next_label;
  end

  // ---- Symbol in progress ---------------------------------------------------

  logic [5:0]   front_rolloff;
  logic         active;
  logic [10:0]  position;
  logic [10:0]  tail_begin, body_begin, taper_begin;
  logic [7:0]   taper_address;
  logic [1:0]   slot;
  logic         slip_seen;
  symbol_desc_t current;

  always_comb begin
    front_rolloff = {front.nrp[5:3], 3'b000};
    if (front.ncp < 8'(front_rolloff)) front_rolloff = {front.ncp[5:3], 3'b000};
  end

  logic               z1_valid, z2_valid;
  logic signed [17:0] z1_i, z1_q, z2_i, z2_q;
  logic               in_prefix, in_body, in_taper, body_last, body_first;
  logic [9:0]         body_index;
  logic [5:0]         prefix_index, taper_index;

  always_ff @(posedge clk) begin
    z1_i <= z_i;
    z1_q <= z_q;
    z2_i <= z1_i;
    z2_q <= z1_q;
  end

  assign in_prefix    = active && z2_valid && (position >= tail_begin) && (position < body_begin);
  assign in_body      = active && z2_valid && (position >= body_begin);
  assign in_taper     = position >= taper_begin;
  assign body_index   = 10'(position - body_begin);
  assign body_first   = body_index == 10'd0;
  assign body_last    = body_index == 10'd1023;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      z1_valid      <= 1'b0;
      z2_valid      <= 1'b0;
      active        <= 1'b0;
      write_pointer <= '0;
      slip_seen     <= 1'b0;
    end else begin
      z1_valid <= z_valid;
      z2_valid <= z1_valid;

      if (in_body && body_last) begin
        active        <= 1'b0;
        write_pointer <= write_pointer + 3'd1;
      end
      // A slip mark on the first sample belongs to the span before the symbol
      if (start) begin
        active    <= 1'b1;
        slip_seen <= 1'b0;
      end else if (slip_pulse) begin
        slip_seen <= 1'b1;
      end
      if (!enable) active <= 1'b0;
    end
  end

  // Table for roll-off 8k starts at line 4k(k-1)
  function automatic logic [7:0] taper_start(input logic [2:0] k);
    case (k)
      3'd2:    return 8'd8;
      3'd3:    return 8'd24;
      3'd4:    return 8'd48;
      3'd5:    return 8'd80;
      3'd6:    return 8'd120;
      3'd7:    return 8'd168;
      default: return 8'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      current     <= front;
      current.nrp <= front_rolloff;
      slot        <= write_pointer[1:0];
      position    <= '0;
      tail_begin  <= 11'(front.ncp) - 11'(front_rolloff);
      body_begin  <= 11'(front.ncp);
      taper_begin <= 11'(front.ncp) + 11'd1024 - 11'(front_rolloff);
      taper_address <= taper_start(front_rolloff[5:3]);
      prefix_index  <= '0;
      taper_index   <= '0;
    end else if (z2_valid && active) begin
      position <= position + 11'd1;
      if (in_prefix) prefix_index <= prefix_index + 6'd1;
      if (in_body && in_taper) begin
        taper_address <= taper_address + 8'd1;
        taper_index   <= taper_index + 6'd1;
      end
    end
  end

  // ---- Completion record ----------------------------------------------------

  symbol_info_t finish;

  always_ff @(posedge clk) begin
    if (in_body && body_last) begin
      finish.slot      <= slot;
      finish.symbol    <= current.symbol;
      finish.timestamp <= current.timestamp;
      finish.bin_start <= current.bin_start;
      finish.bin_count <= current.bin_count;
      finish.slip      <= slip_seen || slip_pulse;
    end
  end

  assign sym_info = finish;

  // ---- Prefix tail and taper tables -----------------------------------------

  // Kept in LUT RAM, because the eight block RAMs of the unit are all buffer.
  (* ram_style = "distributed" *) logic [35:0] prefix_store [64];
  logic [35:0] prefix_read;

  always_ff @(posedge clk)
    if (in_prefix) prefix_store[prefix_index] <= {z2_i, z2_q};

  assign prefix_read = prefix_store[taper_index];

  (* rom_style = "logic" *) logic [17:0] taper_table [224];

  initial $readmemh(`WINDOW_TAPER_HEX, taper_table);

  // ---- Issue to the multiply frame ------------------------------------------

  // Every sample is issued in the first cycle of a free-running four-cycle frame,
  // so the taper load and the two rotation loads never meet on a multiplier
  // whatever the spacing of the input samples.
  logic [1:0]         frame;
  logic               hold_valid, issue;
  logic signed [17:0] hold_i, hold_q;
  logic signed [18:0] hold_delta_i, hold_delta_q;
  logic [16:0]        hold_weight;
  logic               hold_taper, hold_last;
  logic [9:0]         hold_index;
  logic [1:0]         hold_slot;
  logic [17:0]        rotation_cos, rotation_sin;

  assign issue = hold_valid && (frame == 2'd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame      <= '0;
      hold_valid <= 1'b0;
    end else begin
      frame <= frame + 2'd1;
      if (in_body)    hold_valid <= 1'b1;
      else if (issue) hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_body) begin
      hold_i       <= z2_i;
      hold_q       <= z2_q;
      hold_delta_i <= 19'($signed(prefix_read[35:18])) - 19'(z2_i);
      hold_delta_q <= 19'($signed(prefix_read[17:0]))  - 19'(z2_q);
      hold_weight  <= taper_table[taper_address][16:0];
      hold_taper   <= in_taper;
      hold_last    <= body_last;
      hold_index   <= body_index;
      hold_slot    <= slot;
    end
    if (in_body && body_first) begin
      rotation_cos <= current.rot_cos;
      rotation_sin <= current.rot_sin;
    end
  end

  // ---- Multiply pipeline ----------------------------------------------------

  localparam int STAGES = 10;

  logic [STAGES:1]       stage_valid;
  logic [STAGES:1]       stage_taper, stage_last;
  logic [STAGES:1][9:0]  stage_index;
  logic [STAGES:1][1:0]  stage_slot;
  logic [3:1][35:0]      stage_sample;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage_valid <= '0;
    else     stage_valid <= {stage_valid[STAGES-1:1], issue};
  end

  always_ff @(posedge clk) begin
    stage_taper  <= {stage_taper[STAGES-1:1], hold_taper};
    stage_last   <= {stage_last[STAGES-1:1], hold_last};
    stage_index  <= {stage_index[STAGES-1:1], hold_index};
    stage_slot   <= {stage_slot[STAGES-1:1], hold_slot};
    stage_sample <= {stage_sample[2:1], hold_i, hold_q};
  end

  // Two shared multipliers
  logic signed [17:0] operand_a0, operand_b0, operand_a1, operand_b1;
  logic signed [35:0] product0, product1;
  logic signed [17:0] taper_i, taper_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_a0 <= 18'($signed({1'b0, hold_weight}));
      operand_b0 <= hold_delta_i[18:1];
      operand_a1 <= 18'($signed({1'b0, hold_weight}));
      operand_b1 <= hold_delta_q[18:1];
    end else if (stage_valid[5]) begin
      operand_a0 <= taper_i;
      operand_b0 <= rotation_cos;
      operand_a1 <= taper_q;
      operand_b1 <= rotation_sin;
    end else begin
      operand_a0 <= taper_i;
      operand_b0 <= rotation_sin;
      operand_a1 <= taper_q;
      operand_b1 <= rotation_cos;
    end

    product0 <= operand_a0 * operand_b0;
    product1 <= operand_a1 * operand_b1;
  end

  // ---- Taper ----------------------------------------------------------------

  // The 19-bit difference is split so that the multiplier sees its upper 18 bits
  // and the weight is added once more when the dropped bit is set.
  logic [2:1][17:0]     correction_i, correction_q;
  logic signed [36:0]   weighted_i, weighted_q;

  always_ff @(posedge clk) begin
    correction_i <= {correction_i[1], (issue && hold_delta_i[0]) ? {1'b0, hold_weight} : 18'd0};
    correction_q <= {correction_q[1], (issue && hold_delta_q[0]) ? {1'b0, hold_weight} : 18'd0};
    weighted_i   <= (37'(product0) <<< 1) + 37'(correction_i[2]);
    weighted_q   <= (37'(product1) <<< 1) + 37'(correction_q[2]);
  end

  function automatic logic [18:0] saturate18(input logic signed [20:0] value);
    if (value > 131071)       return {1'b1, 18'sh1FFFF};
    else if (value < -131072) return {1'b1, 18'sh20000};
    else                      return {1'b0, value[17:0]};
  endfunction

  logic signed [20:0] blend_i, blend_q;
  logic [18:0]        tapered_i, tapered_q;
  logic               taper_saturated;

  assign blend_i   = 21'($signed(stage_sample[3][35:18])) + 21'($signed(weighted_i[36:17]))
                   + 21'(weighted_i[16]);
  assign blend_q   = 21'($signed(stage_sample[3][17:0]))  + 21'($signed(weighted_q[36:17]))
                   + 21'(weighted_q[16]);
  assign tapered_i = saturate18(blend_i);
  assign tapered_q = saturate18(blend_q);

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      taper_i <= stage_taper[3] ? tapered_i[17:0] : stage_sample[3][35:18];
      taper_q <= stage_taper[3] ? tapered_q[17:0] : stage_sample[3][17:0];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) taper_saturated <= 1'b0;
    else     taper_saturated <= stage_valid[3] && stage_taper[3]
                             && (tapered_i[18] || tapered_q[18]);
  end

  // ---- Derotation -----------------------------------------------------------

  logic signed [36:0] rotated_i, rotated_q;
  logic [18:0]        result_i, result_q;
  logic signed [17:0] window_i, window_q;
  logic               rotate_saturated;

  function automatic logic [18:0] round17(input logic signed [36:0] value);
    return saturate18(21'($signed(value[36:17])) + 21'(value[16]));
  endfunction

  always_ff @(posedge clk) begin
    rotated_i <= 37'(product0) - 37'(product1);
    rotated_q <= 37'(product0) + 37'(product1);
  end

  assign result_i = round17(rotated_i);
  assign result_q = round17(rotated_q);

  always_ff @(posedge clk) begin
    if (stage_valid[8]) window_i <= result_i[17:0];
    if (stage_valid[9]) window_q <= result_q[17:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) rotate_saturated <= 1'b0;
    else     rotate_saturated <= (stage_valid[8] && result_i[18])
                              || (stage_valid[9] && result_q[18]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                   overflow <= 1'b0;
    else if (taper_saturated || rotate_saturated) overflow <= 1'b1;
  end

  // ---- Symbol buffer --------------------------------------------------------

  logic [2:0] write_bank;
  logic [8:0] write_address;
  logic [9:0] write_index;

  assign write_index   = stage_index[STAGES];
  assign write_bank    = write_index[2:0] + {write_index[9:8], 1'b0};
  assign write_address = {stage_slot[STAGES], write_index[9:3]};

  logic [7:0] read_enable_delay;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    (* no_rw_check *)
    logic [35:0] memory [512];
    logic [35:0] read_word;

    always_ff @(posedge clk) begin
      if (stage_valid[STAGES] && write_bank == 3'(bank))
        memory[write_address] <= {window_i, window_q};
      if (buf_rd_en)
        read_word <= memory[buf_rd_addr[bank]];
    end

    always_ff @(posedge clk)
      buf_rd_data[bank] <= read_enable_delay[bank] ? read_word : 36'd0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_enable_delay <= '0;
    else     read_enable_delay <= {8{buf_rd_en}};
  end

  // ---- Completion and release -----------------------------------------------

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sym_done        <= 1'b0;
      release_pointer <= '0;
    end else begin
      sym_done <= stage_valid[STAGES] && stage_last[STAGES];
      if (sym_release && release_pointer != write_pointer)
        release_pointer <= release_pointer + 3'd1;
    end
  end

endmodule
