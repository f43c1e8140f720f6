// Behavioural model of the ECP5 EHXPLLL in plain Verilog, for the netlist runs in Icarus.
`timescale 1ns / 1ps
module EHXPLLL (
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
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // The lock and loss figures match the SystemVerilog model in tb/sim_prims, so RTL and netlist runs see the same clocks.
  localparam integer LOCK_EDGES = 32;
  localparam integer BAD_EDGES = 4;
  localparam real LOSS_PERIODS = 128.0;

  real reference_period = 0.0;
  real last_edge = 0.0;
  real elapsed;
  integer steady_edges = 0;
  integer bad_edges = 0;
  reg running = 1'b0;
  reg reference_lost = 1'b0;

  // REFERENCE MEASUREMENT
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      steady_edges <= 0;
      bad_edges <= 0;
      running <= 1'b0;
    end else begin
      elapsed = $realtime - last_edge;
      if (last_edge > 0.0) begin
        if (reference_period > 0.0 && elapsed > 0.98 * reference_period && elapsed < 1.02 * reference_period) begin
          if (steady_edges < LOCK_EDGES) steady_edges <= steady_edges + 1;
          bad_edges <= 0;
        end else if (bad_edges + 1 >= BAD_EDGES || steady_edges < LOCK_EDGES) begin
          steady_edges <= 0;
          bad_edges <= 0;
          reference_period <= elapsed;
        end else begin
          bad_edges <= bad_edges + 1;
        end
      end
      last_edge <= $realtime;
      if (steady_edges >= 2) running <= 1'b1;
    end
  end

  // LOSS OF REFERENCE
  always #1.0 reference_lost = running && ($realtime - last_edge) > LOSS_PERIODS * reference_period;

  assign LOCK = !RST && !reference_lost && steady_edges >= LOCK_EDGES;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  // OUTPUT DIVIDERS
  function real vco_period(input real reference);
    vco_period = reference * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  function real start_steps(input integer divide, input integer cphase, input integer fphase);
    real steps;
    begin
      steps = (cphase - CLKOP_CPHASE) + fphase / 8.0;
      while (steps < 0.0) steps = steps + divide;
      start_steps = steps;
    end
  endfunction

  initial CLKOP = 1'b0;
  always begin
    CLKOP = 1'b0;
    wait (running && !RST);
    #(vco_period(reference_period) * start_steps(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
    while (running && !RST) begin
      CLKOP = 1'b1;
      #(vco_period(reference_period) * CLKOP_DIV / 2.0);
      CLKOP = 1'b0;
      #(vco_period(reference_period) * CLKOP_DIV / 2.0);
    end
  end

  initial CLKOS = 1'b0;
  generate
    if (CLKOS_ENABLE == "ENABLED") begin : g_clkos
      always begin
        CLKOS = 1'b0;
        wait (running && !RST);
        #(vco_period(reference_period) * start_steps(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
        while (running && !RST) begin
          CLKOS = 1'b1;
          #(vco_period(reference_period) * CLKOS_DIV / 2.0);
          CLKOS = 1'b0;
          #(vco_period(reference_period) * CLKOS_DIV / 2.0);
        end
      end
    end
  endgenerate

  // CLKOS2 and CLKOS3 are not used by the image, so an enabled one stops the run.
  initial begin
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    if (CLKOS2_ENABLE == "ENABLED" || CLKOS3_ENABLE == "ENABLED") begin
      $display("EHXPLLL %m: CLKOS2 and CLKOS3 are not modelled");
      $finish(1);
    end
  end

endmodule
