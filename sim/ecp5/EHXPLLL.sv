//==============================================================================
// EHXPLLL.sv
// Behavioural model of the ECP5 general-purpose PLL
//==============================================================================

`timescale 1ps/1fs

/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off MULTIDRIVEN */

module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // ---- Static configuration ------------------------------------------------

  localparam int OUTPUTS  = 4;
  localparam int FB_INDEX = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
                            (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
                            (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
  localparam bit INTERNAL_FEEDBACK = (FEEDBK_PATH == "INT_OP"  || FEEDBK_PATH == "INT_OS" ||
                                      FEEDBK_PATH == "INT_OS2" || FEEDBK_PATH == "INT_OS3");

  int  divide     [OUTPUTS];
  real phase_vco  [OUTPUTS];
  bit  enabled    [OUTPUTS];
  int  vco_per_pfd;

  initial begin
    divide[0] = CLKOP_DIV;
    divide[1] = CLKOS_DIV;
    divide[2] = CLKOS2_DIV;
    divide[3] = CLKOS3_DIV;
    enabled[0] = (CLKOP_ENABLE  == "ENABLED");
    enabled[1] = (CLKOS_ENABLE  == "ENABLED");
    enabled[2] = (CLKOS2_ENABLE == "ENABLED");
    enabled[3] = (CLKOS3_ENABLE == "ENABLED");
    phase_vco[0] = CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;
    phase_vco[1] = CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0;
    phase_vco[2] = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
    phase_vco[3] = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    vco_per_pfd = CLKFB_DIV * divide[FB_INDEX];
    if (CLKI_DIV < 1 || CLKFB_DIV < 1 || CLKOP_DIV < 1 || CLKOS_DIV < 1 ||
        CLKOS2_DIV < 1 || CLKOS3_DIV < 1)
      $fatal(1, "%m: divider parameters must be at least 1");
    if (!enabled[FB_INDEX] && !INTERNAL_FEEDBACK)
      $fatal(1, "%m: feedback output %0d is disabled", FB_INDEX);
  end

  // Lock time in PFD cycles. This is a model setting, not a silicon figure
  // (plusarg +ehxplll_lock_cycles=N).
  int lock_cycles = 64;

  initial begin
    if (!$value$plusargs("ehxplll_lock_cycles=%d", lock_cycles))
      lock_cycles = 64;
  end

  // ---- Reference measurement -------------------------------------------------

  // Outputs are placed on a VCO tick grid anchored to the last PFD edge, so they
  // follow a drifting reference. The PFD edge is every CLKI_DIV-th CLKI edge.
  real t_last_clki      = -1.0;
  real period_clki      = 0.0;
  real t_last_pfd       = 0.0;
  real tick_last_pfd    = 0.0;
  real period_vco       = 0.0;
  int  clki_count       = 0;
  int  pfd_count        = 0;
  int  stable_count     = 0;
  bit  locked           = 1'b0;
  bit  running          = 1'b0;

  wire hold = (RST === 1'b1 && PLLRST_ENA == "ENABLED") ||
              (STDBY === 1'b1 && STDBY_ENABLE == "ENABLED");

  always @(posedge CLKI) begin
    real now;
    real period;
    now = $realtime;
    if (t_last_clki >= 0.0) begin
      period = now - t_last_clki;
      if (period_clki > 0.0 && (period > 1.001 * period_clki || period < 0.999 * period_clki))
        stable_count = 0;
      period_clki = period;
    end
    t_last_clki = now;
    clki_count  = clki_count + 1;

    if (clki_count >= CLKI_DIV) begin
      clki_count = 0;
      if (period_clki > 0.0) begin
        period_vco    = period_clki * CLKI_DIV / vco_per_pfd;
        t_last_pfd    = now;
        tick_last_pfd = real'(pfd_count) * vco_per_pfd;
        pfd_count     = pfd_count + 1;
        if (!hold && stable_count < lock_cycles)
          stable_count = stable_count + 1;
      end
    end

    if (!hold && stable_count >= lock_cycles && !locked) begin
      locked  = 1'b1;
      running = 1'b1;
    end
  end

  // Reset, standby and a lost reference all stop the outputs and drop LOCK
  always @(posedge hold) begin
    locked       = 1'b0;
    running      = 1'b0;
    stable_count = 0;
  end

  initial begin
    forever begin
      real expected;
      expected = (period_clki > 0.0) ? 4.0 * period_clki : 1.0e6;
      #(expected);
      if (t_last_clki >= 0.0 && $realtime - t_last_clki > expected && locked) begin
        locked       = 1'b0;
        running      = 1'b0;
        stable_count = 0;
      end
    end
  end

  assign LOCK    = locked;
  assign INTLOCK = locked;
  assign REFCLK  = CLKI;

  // ---- Dynamic phase shift -------------------------------------------------------

  // A falling edge of PHASESTEP moves the selected output by 1/8 VCO period,
  // later when PHASEDIR is 0 and earlier when it is 1. PHASESEL 00..11 selects
  // CLKOS, CLKOS2, CLKOS3, CLKOP. PHASELOADREG returns every output to its
  // static phase.
  real dynamic_phase [OUTPUTS];

  initial for (int i = 0; i < OUTPUTS; i++) dynamic_phase[i] = 0.0;

  always @(negedge PHASESTEP) begin
    int target;
    if (DPHASE_SOURCE == "ENABLED") begin
      case ({PHASESEL1, PHASESEL0})
        2'b00:   target = 1;
        2'b01:   target = 2;
        2'b10:   target = 3;
        default: target = 0;
      endcase
      dynamic_phase[target] = dynamic_phase[target] + (PHASEDIR ? -0.125 : 0.125);
    end
  end

  always @(negedge PHASELOADREG) begin
    if (DPHASE_SOURCE == "ENABLED")
      for (int i = 0; i < OUTPUTS; i++) dynamic_phase[i] = 0.0;
  end

  // ---- Output generators ---------------------------------------------------------

  for (genvar index = 0; index < OUTPUTS; index++) begin : gen_output
    logic clock_out = 1'b0;

    initial begin
      real next_tick;
      real offset;
      real now_tick;
      real delay;
      forever begin
        clock_out = 1'b0;
        wait (running && enabled[index]);

        // first tick on this output's grid after the present
        offset    = phase_vco[index] - phase_vco[FB_INDEX] + dynamic_phase[index];
        now_tick  = tick_last_pfd + ($realtime - t_last_pfd) / period_vco;
        next_tick = $floor((now_tick - offset) / divide[index] + 1.0) * divide[index] + offset;

        while (running) begin
          delay = t_last_pfd + (next_tick - tick_last_pfd) * period_vco - $realtime;
          if (delay > 0.0) #(delay);
          if (!running) break;
          clock_out = 1'b1;
          #(divide[index] * period_vco / 2.0);
          clock_out = 1'b0;
          next_tick = next_tick + divide[index] +
                      (phase_vco[index] - phase_vco[FB_INDEX] + dynamic_phase[index] - offset);
          offset    = phase_vco[index] - phase_vco[FB_INDEX] + dynamic_phase[index];
        end
      end
    end
  end

  assign CLKOP    = gen_output[0].clock_out;
  assign CLKOS    = gen_output[1].clock_out;
  assign CLKOS2   = gen_output[2].clock_out;
  assign CLKOS3   = gen_output[3].clock_out;
  assign CLKINTFB = gen_output[FB_INDEX].clock_out;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
/* verilator lint_on MULTIDRIVEN */
