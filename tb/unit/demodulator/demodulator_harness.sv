// Field-level ports around one link demodulator for the unit testbench.
module demodulator_harness
  import fsic_pkg::*;
#(
  parameter int LINK = 0,
  parameter int PASS = 1
) (
  input  logic        clk,
  input  logic        rst,

  // SAMPLES
  input  logic        sample_strobe,
  input  logic [15:0] sample_index,
  input  logic [17:0] sample_i,
  input  logic [17:0] sample_q,

  // ASSIST
  input  logic        assist_strobe,
  input  logic        assist_acquired,
  input  logic [15:0] assist_index,
  input  logic [15:0] assist_tag,
  input  logic [3:0]  assist_frame_slot,
  input  logic [15:0] assist_delay_int,
  input  logic [7:0]  assist_delay_frac,
  input  logic [31:0] assist_phase,
  input  logic [31:0] assist_freq,

  input  logic        enable,
  input  logic [3:0]  slots_per_frame,

  // SYMBOLS
  output logic        symbol_strobe,
  output logic [15:0] symbol_tag,
  output logic [3:0]  symbol_frame_slot,
  output logic        symbol_pilot,
  output logic [3:0]  symbol_soft_i,
  output logic [3:0]  symbol_soft_q,
  output logic        symbol_hard_i,
  output logic        symbol_hard_q,
  output logic        symbol_locked,

  // MEASUREMENT
  output logic        meas_strobe,
  output logic [15:0] meas_tag,
  output logic [15:0] meas_index,
  output logic [7:0]  meas_frac,
  output logic [17:0] meas_pilot_i,
  output logic [17:0] meas_pilot_q,
  output logic [31:0] meas_phase,
  output logic [31:0] meas_freq,
  output logic [15:0] meas_snr,
  output logic        meas_locked,

  output logic        locked,
  output logic [15:0] snr,

  // CHECKS ON THE RTL
  output logic [31:0] nco_phase_tap,
  output logic [31:0] hold_checks,
  output logic [31:0] hold_failures,
  output logic [31:0] period_checks,
  output logic [31:0] period_failures,
  output logic [31:0] engine_commits,
  output logic [31:0] engine_late_commits,
  output logic [31:0] engine_budget_commits,
  output logic [31:0] engine_least_wait,
  output logic [63:0] engine_longest,
  output logic [31:0] recentre_after_job,
  output logic [31:0] recentre_corrections
);

  sample_stream_t samples;
  demod_assist_t  assist;
  symbol_stream_t symbols;
  demod_meas_t    meas;

  assign samples = '{strobe: sample_strobe, index: sample_index, i: sample_i, q: sample_q};
  assign assist = '{strobe: assist_strobe, acquired: assist_acquired, index: assist_index, tag: assist_tag,
                    frame_slot: assist_frame_slot, delay_int: assist_delay_int, delay_frac: assist_delay_frac,
                    phase: assist_phase, freq: assist_freq};

  link_demodulator #(.LINK(LINK), .PASS(PASS)) dut (
    .clk, .rst, .samples, .assist, .enable, .slots_per_frame, .symbols, .meas, .locked, .snr
  );

  assign symbol_strobe = symbols.strobe;
  assign symbol_tag = symbols.tag;
  assign symbol_frame_slot = symbols.frame_slot;
  assign symbol_pilot = symbols.pilot;
  // A planted fault for the testbench's own check, flipping one bit now and then
`ifdef PLANT_FAULT
  assign symbol_soft_i = symbols.soft_i ^ {3'd0, symbols.tag[6:0] == 7'd0};
`else
  assign symbol_soft_i = symbols.soft_i;
`endif
  assign symbol_soft_q = symbols.soft_q;
  assign symbol_hard_i = symbols.hard_i;
  assign symbol_hard_q = symbols.hard_q;
  assign symbol_locked = symbols.locked;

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

  assign nco_phase_tap = dut.nco_phase;

  // LOOP HOLD ASSERTIONS
  // After two blocks in a row below the good threshold (768, 3.0 dB) every job of the slot between
  // their position 0 reads zero errors, so the NCO frequency is unchanged and the phase has advanced
  // by exactly that frequency per sample. After three such blocks the period has not moved either,
  // so two instant steps of one slot agree within the 1/256 sample of the record. Any record that
  // arrives starts the history again, because a re-centre or restart loads the NCO and the instant.
  logic [2:0]         below;             // latest, previous and third meas record below 3.0 dB
  logic [15:0]        last_index;
  logic [23:0]        last_instant, last_step;
  logic [31:0]        last_phase, last_freq;
  logic [15:0]        index_step;
  logic [23:0]        instant_now, instant_step, step_change;

  assign index_step = meas.index - last_index;
  assign instant_now = {meas.index, meas.frac};
  assign instant_step = instant_now - last_instant;
  assign step_change = instant_step - last_step;

  initial begin
    hold_checks = '0;
    hold_failures = '0;
    period_checks = '0;
    period_failures = '0;
  end

  always_ff @(posedge clk) begin
    if (rst || assist_strobe) begin
      below <= '0;
    end else if (meas.strobe) begin
      if (below[1:0] == 2'b11) begin
        hold_checks <= hold_checks + 1;
        assert (meas.freq == last_freq && meas.phase == last_phase + last_freq * 32'($signed(index_step)))
          else hold_failures <= hold_failures + 1;
      end
      if (below == 3'b111) begin
        period_checks <= period_checks + 1;
        assert (step_change == 24'd0 || step_change == 24'd1 || step_change == 24'hFFFFFF)
          else period_failures <= period_failures + 1;
      end
      below <= {below[1:0], $signed(meas.snr) < 16'sd768};
      last_index <= meas.index;
      last_instant <= instant_now;
      last_step <= instant_step;
      last_phase <= meas.phase;
      last_freq <= meas.freq;
    end
  end

  // RE-CENTRE AFTER A JOB START
  // A re-centre that acts in the sample after a job start is seen in cycle 2 of that job, and the job's
  // carrier error is read by cycle 3.
  logic recentre_seen;

  initial begin
    recentre_after_job = '0;
    recentre_corrections = '0;
  end

  always_ff @(posedge clk) begin
    recentre_seen <= !rst && dut.acquire && dut.continuation && dut.at[2];
    if (recentre_seen) begin
      recentre_after_job <= recentre_after_job + 1;
      if (dut.carrier_error != '0) recentre_corrections <= recentre_corrections + 1;
    end
  end

  // BLOCK ENGINE DEADLINE
`define ENGINE dut.block_engine
`include "engine_deadline.svh"
`undef ENGINE

endmodule
