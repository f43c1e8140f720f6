// Behavioural model of the ECP5 EHXPLLL for simulation, CLKOP feedback only.
`timescale 1ns / 1fs
// The whole vendor interface is kept so that instantiations match the cell library.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    PLL_LOCK_MODE = 0,
  parameter int    PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDPARAM */

  localparam int LOCK_EDGES = 32;       // reference edges of steady period before LOCK, far shorter than silicon
  localparam int BAD_EDGES = 4;         // consecutive off-frequency reference periods that drop LOCK
  localparam int WINDOW = 64;           // reference periods averaged into the output period
  localparam real LOSS_PERIODS = 128.0; // missing reference that drops LOCK, about 1 us at 120 MHz

  real reference_period;
  real last_edge;
  real vco_period;
  real window_edges [WINDOW];
  int window_count;
  int window_next;
  int steady_edges;
  int bad_edges;
  logic running;
  logic reference_lost;

  initial begin
    reference_period = 0.0;
    last_edge = 0.0;
    window_count = 0;
    window_next = 0;
    steady_edges = 0;
    bad_edges = 0;
    running = 1'b0;
    reference_lost = 1'b0;
  end

  // REFERENCE TRACKING
  // The output period is the mean of the last WINDOW reference periods, taken between edge
  // times. A reference rounded to the simulator precision then leaves no bias, and the phase
  // error stays bounded however long the drift runs.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      steady_edges <= 0;
      bad_edges <= 0;
      window_count <= 0;
      window_next <= 0;
      running <= 1'b0;
    end else begin
      if (last_edge > 0.0) begin
        automatic real period = $realtime - last_edge;

        if (reference_period > 0.0 && period > 0.98 * reference_period && period < 1.02 * reference_period) begin
          if (steady_edges < LOCK_EDGES) steady_edges <= steady_edges + 1;
          bad_edges <= 0;
          if (window_count == WINDOW) reference_period <= ($realtime - window_edges[window_next]) / WINDOW;
          else window_count <= window_count + 1;
          window_edges[window_next] <= $realtime;
          window_next <= (window_next + 1) % WINDOW;

        // A stop longer than the loss time, or a run of off-frequency periods, is a new reference.
        end else if (period > LOSS_PERIODS * reference_period || bad_edges + 1 >= BAD_EDGES
                     || steady_edges < LOCK_EDGES) begin
          steady_edges <= 0;
          bad_edges <= 0;
          reference_period <= period;
          window_edges[0] <= $realtime;
          window_count <= 1;
          window_next <= 1;

        // A single long period is a short gap, which the loop rides through on its last period.
        end else begin
          bad_edges <= bad_edges + 1;
          window_edges[0] <= $realtime;
          window_count <= 1;
          window_next <= 1;
        end
      end
      last_edge <= $realtime;
      if (steady_edges >= 2) running <= 1'b1;
    end
  end

  always_comb vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);

  // LOSS OF REFERENCE
  // A missing reference drops LOCK, the outputs keep their last frequency as a free-running VCO.
  initial begin
    forever begin
      #(1.0);
      reference_lost = running && ($realtime - last_edge) > LOSS_PERIODS * reference_period;
    end
  end

  always_comb LOCK = !RST && !reference_lost && steady_edges >= LOCK_EDGES;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  // OUTPUT DIVIDERS
  // Phases are taken relative to CLKOP and wrapped into one output period.
  task automatic divider_output(input int divide, input int cphase, input int fphase, ref logic clock);
    real steps;
    forever begin
      clock = 1'b0;
      wait (running && !RST);
      steps = (cphase - CLKOP_CPHASE) + fphase / 8.0;
      while (steps < 0.0) steps += divide;
      /* verilator lint_off ZERODLY */
      #(vco_period * steps);
      while (running && !RST) begin
        clock = 1'b1;
        #(vco_period * divide / 2.0);
        clock = 1'b0;
        #(vco_period * divide / 2.0);
      end
      /* verilator lint_on ZERODLY */
    end
  endtask

  initial divider_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, CLKOP);

  initial
    if (CLKOS_ENABLE == "ENABLED") divider_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, CLKOS);
    else CLKOS = 1'b0;

  initial
    if (CLKOS2_ENABLE == "ENABLED") divider_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2);
    else CLKOS2 = 1'b0;

  initial
    if (CLKOS3_ENABLE == "ENABLED") divider_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3);
    else CLKOS3 = 1'b0;

endmodule
