//==============================================================================
// clock_monitor.sv
// ADC clock watch, loss handling and restart sequence
//==============================================================================

module clock_monitor #(
  parameter int HEARTBEAT_BITS = 4,
  parameter int LOSS_CYCLES    = 16,
  parameter int STEADY_GAP     = 6,
  parameter int STEADY_CYCLES  = 500,
  parameter int STEP_CYCLES    = 4
) (
  input  logic        clk_sample,
  input  logic        timing_lost,

  input  logic        clk_ctrl,
  input  logic        rst_ctrl_core,
  output logic        sample_run,
  output logic        eclk_stop,
  output logic        gear_reset,
  output logic        clock_lost,
  output logic [15:0] loss_count
);

  // ---- Sample domain ---------------------------------------------------------

  // Neither register has a reset, so they keep running through every sample
  // reset. The declaration value is the configuration value of the flip-flop.
  /* verilator lint_off PROCASSINIT */
  logic [HEARTBEAT_BITS-1:0] heartbeat_count = '0;
  logic                      lost_toggle     = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_sample) begin
    heartbeat_count <= heartbeat_count + 1'b1;
    if (timing_lost)
      lost_toggle <= ~lost_toggle;
  end

  // ---- Crossing into the control domain --------------------------------------

  logic [2:0] heartbeat_sync;
  logic [2:0] lost_sync;
  logic       heartbeat_edge;
  logic       lost_edge;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl_core)
    if (rst_ctrl_core) begin
      heartbeat_sync <= '0;
      lost_sync      <= '0;
    end else begin
      heartbeat_sync <= {heartbeat_sync[1:0], heartbeat_count[HEARTBEAT_BITS-1]};
      lost_sync      <= {lost_sync[1:0], lost_toggle};
    end

  assign heartbeat_edge = heartbeat_sync[2] ^ heartbeat_sync[1];
  assign lost_edge      = lost_sync[2] ^ lost_sync[1];

  // ---- Loss and restart sequence ---------------------------------------------

  typedef enum logic [2:0] {
    WAIT_STEADY,
    STOP_CLOCK,
    RESET_GEAR,
    RELEASE_GEAR,
    START_CLOCK,
    RUNNING
  } state_t;

  localparam int STEADY_BITS = $clog2(STEADY_CYCLES + 1);
  localparam int STEP_BITS   = $clog2(STEP_CYCLES + 1);

  state_t                 state;
  logic [STEADY_BITS-1:0] steady;
  logic [STEP_BITS-1:0]   step;
  logic                   step_done;

  assign step_done = step == STEP_BITS'(STEP_CYCLES - 1);

  // ---- Heartbeat gap -----------------------------------------------------------

  // The gap restarts while the edge clock is stopped on purpose, so the
  // sequence itself never reads as a loss.
  localparam int GAP_BITS = $clog2(LOSS_CYCLES + 1);

  logic [GAP_BITS-1:0] gap;
  logic                sequencing;

  assign sequencing = state != WAIT_STEADY && state != RUNNING;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl_core)
    if (rst_ctrl_core)
      gap <= '0;
    else if (heartbeat_edge || sequencing)
      gap <= '0;
    else if (gap != GAP_BITS'(LOSS_CYCLES))
      gap <= gap + 1'b1;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl_core)
    if (rst_ctrl_core) begin
      state      <= WAIT_STEADY;
      steady     <= '0;
      step       <= '0;
      sample_run <= 1'b0;
      eclk_stop  <= 1'b0;
      gear_reset <= 1'b0;
      clock_lost <= 1'b1;
      loss_count <= '0;
    end else begin
      step <= step_done ? '0 : step + 1'b1;

      case (state)
        WAIT_STEADY: begin
          if (gap > GAP_BITS'(STEADY_GAP))
            steady <= '0;
          else if (steady == STEADY_BITS'(STEADY_CYCLES - 1)) begin
            steady    <= '0;
            step      <= '0;
            eclk_stop <= 1'b1;
            state     <= STOP_CLOCK;
          end else
            steady <= steady + 1'b1;
        end

        STOP_CLOCK: if (step_done) begin
          gear_reset <= 1'b1;
          state      <= RESET_GEAR;
        end

        RESET_GEAR: if (step_done) begin
          gear_reset <= 1'b0;
          state      <= RELEASE_GEAR;
        end

        RELEASE_GEAR: if (step_done) begin
          eclk_stop <= 1'b0;
          state     <= START_CLOCK;
        end

        START_CLOCK: if (step_done) begin
          sample_run <= 1'b1;
          clock_lost <= 1'b0;
          state      <= RUNNING;
        end

        RUNNING: if (gap == GAP_BITS'(LOSS_CYCLES) || lost_edge) begin
          sample_run <= 1'b0;
          clock_lost <= 1'b1;
          if (loss_count != '1)
            loss_count <= loss_count + 1'b1;
          state      <= WAIT_STEADY;
        end

        default: state <= WAIT_STEADY;
      endcase
    end

endmodule
