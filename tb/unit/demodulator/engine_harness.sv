// Field-level ports around the demodulator's block engine for its directed testbench.
module engine_harness
  import fsic_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               strobe,
  input  logic               start,

  // BLOCK
  input  logic [23:0]        correlation_re,
  input  logic [23:0]        correlation_im,
  input  logic [25:0]        spread,
  input  logic [15:0]        context_tag,
  input  logic [15:0]        context_index,
  input  logic [7:0]         context_frac,
  input  logic [31:0]        context_phase,
  input  logic [31:0]        context_freq,

  // RESULTS
  output logic [4:0]         exponent,
  output logic               meas_strobe,
  output logic [15:0]        meas_tag,
  output logic [15:0]        meas_index,
  output logic [7:0]         meas_frac,
  output logic [17:0]        meas_pilot_i,
  output logic [17:0]        meas_pilot_q,
  output logic [31:0]        meas_phase,
  output logic [31:0]        meas_freq,
  output logic [15:0]        meas_snr,
  output logic               meas_locked,
  output logic               locked,
  output logic [15:0]        snr_average,
  output logic [17:0]        pair_first_re,
  output logic [17:0]        pair_first_im,
  output logic [17:0]        pair_second_re,
  output logic [17:0]        pair_second_im,
  output logic [4:0]         pair_exponent,

  // CHECKS ON THE RTL
  output logic [31:0]        engine_commits,
  output logic [31:0]        engine_late_commits,
  output logic [31:0]        engine_budget_commits,
  output logic [31:0]        engine_least_wait,
  output logic [63:0]        engine_longest,
  output logic [63:0]        engine_run         // step lengths of the latest run, bytes as engine_longest
);

  demod_meas_t meas;

  demod_block_engine dut (
    .clk, .rst, .strobe, .start, .restart(1'b0), .stop(1'b0),
    .correlation_re, .correlation_im, .spread,
    .context_tag, .context_index, .context_frac, .context_phase, .context_freq,
    .exponent, .meas, .locked, .snr_average,
    .pair_first_re, .pair_first_im, .pair_second_re, .pair_second_im, .pair_exponent
  );

  assign meas_strobe = meas.strobe;
  assign meas_tag = meas.tag;
  assign meas_index = meas.index;
  assign meas_frac = meas.frac;
  assign meas_pilot_i = meas.pilot_i;
  assign meas_pilot_q = meas.pilot_q;
  assign meas_phase = meas.phase;
  assign meas_freq = meas.freq;
  assign meas_snr = meas.snr;
  assign meas_locked = meas.locked;

  // BLOCK ENGINE DEADLINE
`define ENGINE dut
`include "engine_deadline.svh"
`undef ENGINE

  assign engine_run = engine_latest;

endmodule
