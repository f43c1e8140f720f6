// Field-level ports around one estimator for the unit testbench.
module estimator_harness
  import fsic_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst,

  // PASS INPUTS
  input  logic        input_strobe [PASSES],
  input  logic [15:0] input_index [PASSES],
  input  logic [17:0] input_i [PASSES],
  input  logic [17:0] input_q [PASSES],

  // MEASUREMENTS
  input  logic        meas_strobe [PASSES],
  input  logic [15:0] meas_tag [PASSES],
  input  logic [15:0] meas_index [PASSES],
  input  logic [7:0]  meas_frac [PASSES],
  input  logic [17:0] meas_pilot_i [PASSES],
  input  logic [17:0] meas_pilot_q [PASSES],
  input  logic [31:0] meas_phase [PASSES],
  input  logic [31:0] meas_freq [PASSES],
  input  logic [15:0] meas_snr [PASSES],
  input  logic        meas_locked [PASSES],

  input  logic        enable,
  input  logic [3:0]  slots_per_frame,

  // ASSISTS
  output logic        assist_strobe [PASSES],
  output logic        assist_acquired [PASSES],
  output logic [15:0] assist_index [PASSES],
  output logic [15:0] assist_tag [PASSES],
  output logic [3:0]  assist_frame_slot [PASSES],
  output logic [15:0] assist_delay_int [PASSES],
  output logic [7:0]  assist_delay_frac [PASSES],
  output logic [31:0] assist_phase [PASSES],
  output logic [31:0] assist_freq [PASSES],

  // REMODULATOR PARAMETERS
  output logic        param_strobe [STAGES],
  output logic        param_enable [STAGES],
  output logic [15:0] param_index [STAGES],
  output logic [15:0] param_tag [STAGES],
  output logic [3:0]  param_frame_slot [STAGES],
  output logic [15:0] param_delay_int [STAGES],
  output logic [7:0]  param_delay_frac [STAGES],
  output logic [31:0] param_phase [STAGES],
  output logic [31:0] param_freq [STAGES],
  output logic [31:0] param_rate [STAGES],
  output logic [17:0] param_gain_i [STAGES],
  output logic [17:0] param_gain_q [STAGES],

  output logic        acquired,
  output logic [2:0]  state,
  output logic        program_busy,
  output logic        event_strobe,
  output logic [15:0] step_longest,
  output logic [15:0] step_last,
  output logic [31:0] step_count,
  output logic [31:0] step_unwritten
);

  sample_stream_t pass_input [PASSES];
  demod_meas_t    meas [PASSES];
  demod_assist_t  assist [PASSES];
  remod_param_t   param [STAGES];

  for (genvar p = 0; p < PASSES; p++) begin : g_pass
    assign pass_input[p] = '{strobe: input_strobe[p], index: input_index[p], i: input_i[p], q: input_q[p]};
    assign meas[p] = '{strobe: meas_strobe[p], tag: meas_tag[p], index: meas_index[p], frac: meas_frac[p],
                       pilot_i: meas_pilot_i[p], pilot_q: meas_pilot_q[p], phase: meas_phase[p],
                       freq: meas_freq[p], snr: meas_snr[p], locked: meas_locked[p]};
    assign assist_strobe[p] = assist[p].strobe;
    assign assist_acquired[p] = assist[p].acquired;
    assign assist_index[p] = assist[p].index;
    assign assist_tag[p] = assist[p].tag;
    assign assist_frame_slot[p] = assist[p].frame_slot;
    assign assist_delay_int[p] = assist[p].delay_int;
    assign assist_delay_frac[p] = assist[p].delay_frac;
    assign assist_phase[p] = assist[p].phase;
    assign assist_freq[p] = assist[p].freq;
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    assign param_strobe[s] = param[s].strobe;
    assign param_enable[s] = param[s].enable;
    assign param_index[s] = param[s].index;
    assign param_tag[s] = param[s].tag;
    assign param_frame_slot[s] = param[s].frame_slot;
    assign param_delay_int[s] = param[s].delay_int;
    assign param_delay_frac[s] = param[s].delay_frac;
`ifdef PLANT_FAULT
    assign param_phase[s] = param[s].phase ^ {31'd0, param[s].tag[9]};  // planted fault for the testbench's own check
`else
    assign param_phase[s] = param[s].phase;
`endif
    assign param_freq[s] = param[s].freq;
    assign param_rate[s] = param[s].rate;
    assign param_gain_i[s] = param[s].gain_i;
    assign param_gain_q[s] = param[s].gain_q;
  end

  assign program_busy = dut.busy;
  assign event_strobe = dut.pass2e_strobe;
  assign step_longest = dut.step_probe.longest;
  assign step_last = dut.step_probe.last;
  assign step_count = dut.step_probe.steps;
  assign step_unwritten = dut.step_probe.unwritten;

  estimator #(.LINK(LINK)) dut (
    .clk, .rst, .pass_input, .meas, .enable, .slots_per_frame, .assist, .param, .acquired, .state
  );

endmodule
