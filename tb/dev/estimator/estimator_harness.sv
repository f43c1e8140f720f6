// Flat-port wrapper that places all four link estimators for the development harness.
module estimator_harness
  import fsic_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [1:0]                      link,
  input  logic [$bits(sample_stream_t)-1:0] pass1, pass2, pass3,
  input  logic [$bits(demod_meas_t)-1:0]    meas1, meas2, meas3,
  input  logic                            enable,
  input  logic [3:0]                      slots_per_frame,
  output logic [$bits(demod_assist_t)-1:0]  assist1, assist2, assist3,
  output logic [$bits(remod_param_t)-1:0]   param1, param2,
  output logic                            acquired,
  output logic [2:0]                      state,
  output logic [15:0]                     step_longest,
  output logic [31:0]                     step_count,
  output logic [31:0]                     step_unwritten
);

  sample_stream_t samples [PASSES];
  demod_meas_t    meas [PASSES];
  assign samples = '{pass1, pass2, pass3};
  assign meas = '{meas1, meas2, meas3};

  demod_assist_t assist [LINKS][PASSES];
  remod_param_t  param [LINKS][STAGES];
  logic          link_acquired [LINKS];
  logic [2:0]    link_state [LINKS];
  logic [15:0]   link_step_longest [LINKS];
  logic [31:0]   link_step_count [LINKS];
  logic [31:0]   link_step_unwritten [LINKS];

  for (genvar k = 0; k < LINKS; k++) begin : links
    estimator #(.LINK(k)) unit (
      .clk, .rst,
      .pass_input(samples),
      .meas(meas),
      .enable(enable && link == 2'(k)),
      .slots_per_frame,
      .assist(assist[k]),
      .param(param[k]),
      .acquired(link_acquired[k]),
      .state(link_state[k])
    );
    assign link_step_longest[k] = unit.step_probe.longest;
    assign link_step_count[k] = unit.step_probe.steps;
    assign link_step_unwritten[k] = unit.step_probe.unwritten;
  end

  assign assist1 = assist[link][0];
  assign assist2 = assist[link][1];
  assign assist3 = assist[link][2];
  assign param1 = param[link][0];
  assign param2 = param[link][1];
  assign acquired = link_acquired[link];
  assign state = link_state[link];
  assign step_longest = link_step_longest[link];
  assign step_count = link_step_count[link];
  assign step_unwritten = link_step_unwritten[link];

endmodule
