// Field-level ports around one remodulator for the unit testbench.
module remodulator_harness
  import fsic_pkg::*;
#(
  parameter int LINK = 0,
  parameter int STAGE = 1
) (
  input  logic        clk,
  input  logic        rst,

  // SYMBOLS
  input  logic        symbol_strobe,
  input  logic [15:0] symbol_tag,
  input  logic [3:0]  symbol_frame_slot,
  input  logic        symbol_pilot,
  input  logic [3:0]  symbol_soft_i,
  input  logic [3:0]  symbol_soft_q,
  input  logic        symbol_hard_i,
  input  logic        symbol_hard_q,
  input  logic        symbol_locked,

  // PARAMETERS
  input  logic        param_strobe,
  input  logic        param_enable,
  input  logic [15:0] param_index,
  input  logic [15:0] param_tag,
  input  logic [3:0]  param_frame_slot,
  input  logic [15:0] param_delay_int,
  input  logic [7:0]  param_delay_frac,
  input  logic [31:0] param_phase,
  input  logic [31:0] param_freq,
  input  logic [31:0] param_rate,
  input  logic [17:0] param_gain_i,
  input  logic [17:0] param_gain_q,

  // CONTROL AND REQUEST
  input  logic        enable,
  input  logic        pilot_only,
  input  logic        request_strobe,
  input  logic [15:0] request_index,

  // ANSWER
  output logic        answer_strobe,
  output logic [15:0] answer_index,
  output logic [17:0] answer_i,
  output logic [17:0] answer_q,
  output logic        late_event
);

  symbol_stream_t symbols;
  remod_param_t   param;
  remod_request_t request;
  sample_stream_t remodulated;

  assign symbols = '{strobe: symbol_strobe, tag: symbol_tag, frame_slot: symbol_frame_slot, pilot: symbol_pilot,
                     soft_i: symbol_soft_i, soft_q: symbol_soft_q, hard_i: symbol_hard_i,
                     hard_q: symbol_hard_q, locked: symbol_locked};
  assign param = '{strobe: param_strobe, enable: param_enable, index: param_index, tag: param_tag,
                   frame_slot: param_frame_slot, delay_int: param_delay_int, delay_frac: param_delay_frac,
                   phase: param_phase, freq: param_freq, rate: param_rate, gain_i: param_gain_i,
                   gain_q: param_gain_q};
  assign request = '{strobe: request_strobe, index: request_index};

  remodulator #(.LINK(LINK), .STAGE(STAGE)) dut (
    .clk, .rst, .symbols, .param, .enable, .pilot_only, .request, .remodulated, .late_event
  );

  assign answer_strobe = remodulated.strobe;
  assign answer_index = remodulated.index;
  // A planted fault for the testbench's own check, flipping one bit now and then
`ifdef PLANT_FAULT
  assign answer_i = remodulated.i ^ {17'd0, remodulated.index[6:0] == 7'd0};
`else
  assign answer_i = remodulated.i;
`endif
  assign answer_q = remodulated.q;

endmodule
