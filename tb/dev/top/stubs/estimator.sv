// Port-only stand-in for lint and synthesis checks of the top level before the unit exists.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module estimator
  import fsic_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic           clk,
  input  logic           rst,
  input  sample_stream_t pass_input [PASSES],
  input  demod_meas_t    meas [PASSES],
  input  logic           enable,
  input  logic [3:0]     slots_per_frame,
  output demod_assist_t  assist [PASSES],
  output remod_param_t   param [STAGES],
  output logic           acquired,
  output logic [2:0]     state
);
  assign assist = '{default: '0};
  assign param = '{default: '0};
  assign acquired = 1'b0;
  assign state = '0;
endmodule
