// Flat-port wrapper of link_demodulator for the Verilator development harness.
module demod_dev_top
  import fsic_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sample_strobe,
  input  logic [15:0] sample_index,
  input  logic [17:0] sample_i,
  input  logic [17:0] sample_q,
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
  output logic        symbol_strobe,
  output logic [15:0] symbol_tag,
  output logic [3:0]  symbol_frame_slot,
  output logic        symbol_pilot,
  output logic [3:0]  symbol_soft_i,
  output logic [3:0]  symbol_soft_q,
  output logic        symbol_hard_i,
  output logic        symbol_hard_q,
  output logic        symbol_locked,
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
  // loop error store, read through the hierarchy
  output logic        job_start,
  output logic        phase_store,
  output logic        timing_store,
  output logic [11:0] store_value,
  output logic        store_valid,
  output logic        carrier_read_cycle,
  output logic        timing_read_cycle,
  output logic [11:0] carrier_read,
  output logic [11:0] timing_read
);

  sample_stream_t samples;
  demod_assist_t  assist;
  symbol_stream_t symbols;
  demod_meas_t    meas;

  assign samples = '{strobe: sample_strobe, index: sample_index, i: sample_i, q: sample_q};
  assign assist = '{strobe: assist_strobe, acquired: assist_acquired, index: assist_index, tag: assist_tag,
                    frame_slot: assist_frame_slot, delay_int: assist_delay_int, delay_frac: assist_delay_frac,
                    phase: assist_phase, freq: assist_freq};

  link_demodulator #(.LINK(LINK), .PASS(1)) dut (
    .clk, .rst, .samples, .assist, .enable, .slots_per_frame, .symbols, .meas, .locked, .snr
  );

  assign symbol_strobe = symbols.strobe;
  assign symbol_tag = symbols.tag;
  assign symbol_frame_slot = symbols.frame_slot;
  assign symbol_pilot = symbols.pilot;
  assign symbol_soft_i = symbols.soft_i;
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

  // LOOP ERROR TAPS
  assign job_start = dut.job_start;
  assign phase_store = dut.at[19];
  assign timing_store = dut.at[20];
  assign store_value = dut.error_result;
  assign store_valid = dut.loop_active && !dut.context3.hold;
  assign carrier_read_cycle = dut.at[2];
  assign timing_read_cycle = dut.at[3];
  assign carrier_read = dut.carrier_error;
  assign timing_read = dut.symbol_error;

endmodule
