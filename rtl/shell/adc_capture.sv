//==============================================================================
// adc_capture.sv
// ADC lane deserializer, frame alignment and sample count
//==============================================================================

module adc_capture #(
  parameter int COMPENSATION = -2
) (
  input  logic [5:0]         adc_data,
  input  logic               adc_fco,

  input  logic               clk_adc_edge,
  input  logic               clk_sample,
  input  logic               rst_sample,
  input  logic               adc_ddr_reset,

  input  logic               snap_toggle,
  input  logic [47:0]        snap_count,

  output logic               adc_valid,
  output logic [47:0]        adc_count,
  output logic signed [11:0] adc_sample0,
  output logic signed [11:0] adc_sample1,
  output logic               adc_aligned,
  output logic               slip_pulse,
  output logic               slip_dir,
  output logic               timing_lost
);

  // ---- Input gearboxes -----------------------------------------------------------

  // Lanes 0 to 5 carry data, lane 6 the frame clock. Bit 0 of a word is the
  // earliest bit at the pin.
  localparam int LANES = 7;
  localparam int FRAME = 6;

  logic [LANES-1:0]      lane_pin;
  logic [LANES-1:0]      lane_delayed;
  logic [LANES-1:0][3:0] word;
  logic [LANES-1:0][3:0] word_prev;

  assign lane_pin = {adc_fco, adc_data};

  // The DCO edges are centred in the bits at the pins. ECLK_CENTERED delays
  // each input by the edge-clock insertion delay, so they stay centred at the
  // gearbox.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    DELAYG #(
      .DEL_MODE  ("ECLK_CENTERED"),
      .DEL_VALUE (0)
    ) input_delay (
      .A (lane_pin[lane]),
      .Z (lane_delayed[lane])
    );

    IDDRX2F gearbox (
      .D       (lane_delayed[lane]),
      .SCLK    (clk_sample),
      .ECLK    (clk_adc_edge),
      .RST     (adc_ddr_reset),
      .ALIGNWD (1'b0),
      .Q3      (word[lane][3]),
      .Q2      (word[lane][2]),
      .Q1      (word[lane][1]),
      .Q0      (word[lane][0])
    );
  end

  always_ff @(posedge clk_sample)
    word_prev <= word;

  // ---- Bit slip ------------------------------------------------------------------

  // Slip s takes the four bits that end s bits before the newest one, so a
  // larger slip reads older bits.
  function automatic logic [3:0] slip_window(input logic [3:0] newer,
                                             input logic [3:0] older,
                                             input logic [1:0] slip);
    logic [7:0] bits;
    bits = {newer, older};
    return bits[4 - slip +: 4];
  endfunction

  logic [3:0] frame_match;

  for (genvar slip = 0; slip < 4; slip++) begin : gen_match
    assign frame_match[slip] = slip_window(word[FRAME], word_prev[FRAME], 2'(slip)) == 4'b0011;
  end

  // ---- Frame alignment -----------------------------------------------------------

  // The frame clock must read 1,1,0,0 at one slip for 16 cycles in a row. A
  // single miss afterwards drops the alignment and reports lost timing.
  typedef enum logic [1:0] {
    SEARCH,
    CONFIRM,
    ALIGNED
  } align_state_t;

  align_state_t align_state;
  logic [1:0]   slip_select;
  logic [3:0]   confirm_count;
  logic         align_lost;

  always_ff @(posedge clk_sample or posedge rst_sample)
    if (rst_sample) begin
      align_state   <= SEARCH;
      slip_select   <= '0;
      confirm_count <= '0;
      adc_aligned   <= 1'b0;
      align_lost    <= 1'b0;
    end else begin
      align_lost <= 1'b0;
      case (align_state)
        SEARCH: begin
          confirm_count <= '0;
          if (frame_match != '0) begin
            slip_select <= frame_match[0] ? 2'd0 :
                           frame_match[1] ? 2'd1 :
                           frame_match[2] ? 2'd2 : 2'd3;
            align_state <= CONFIRM;
          end
        end

        CONFIRM: begin
          if (!frame_match[slip_select])
            align_state <= SEARCH;
          else if (confirm_count == 4'd15) begin
            adc_aligned <= 1'b1;
            align_state <= ALIGNED;
          end else
            confirm_count <= confirm_count + 1'b1;
        end

        default: begin
          if (!frame_match[slip_select]) begin
            adc_aligned <= 1'b0;
            align_lost  <= 1'b1;
            align_state <= SEARCH;
          end
        end
      endcase
    end

  // ---- Sample assembly -----------------------------------------------------------

  // Lane L carries bit 2L+1 and then bit 2L of each sample, and the sample that
  // starts the frame clock's high half is the even one.
  logic [11:0] even_bits;
  logic [11:0] odd_bits;

  for (genvar lane = 0; lane < 6; lane++) begin : gen_assembly
    logic [3:0] bits;

    assign bits                     = slip_window(word[lane], word_prev[lane], slip_select);
    assign even_bits[2*lane+1 -: 2] = {bits[0], bits[1]};
    assign odd_bits[2*lane+1 -: 2]  = {bits[2], bits[3]};
  end

  always_ff @(posedge clk_sample) begin
    adc_sample0 <= even_bits;
    adc_sample1 <= odd_bits;
  end

  // ---- Sample count --------------------------------------------------------------

  logic count_loaded;
  logic timebase_lost;

  adc_timebase #(
    .COMPENSATION (COMPENSATION)
  ) timebase (
    .clk_sample  (clk_sample),
    .rst_sample  (rst_sample),
    .snap_toggle (snap_toggle),
    .snap_count  (snap_count),
    .count       (adc_count),
    .loaded      (count_loaded),
    .slip_pulse  (slip_pulse),
    .slip_dir    (slip_dir),
    .timing_lost (timebase_lost)
  );

  assign adc_valid   = adc_aligned && count_loaded;
  assign timing_lost = timebase_lost || align_lost;

endmodule
