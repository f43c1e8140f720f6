// Flat ports around one remodulator and one subtractor for the development harness.
module remod_dev_top
  import fsic_pkg::*;
#(
  parameter int LINK = 1
) (
  input  logic        clk,
  input  logic        rst,

  // REMODULATOR
  input  logic        symbol_strobe,
  input  logic [15:0] symbol_tag,
  input  logic [3:0]  symbol_frame_slot,
  input  logic [3:0]  symbol_soft_i,
  input  logic [3:0]  symbol_soft_q,
  input  logic        symbol_locked,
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
  input  logic        enable,
  input  logic        pilot_only,
  input  logic        request_strobe,
  input  logic [15:0] request_index,
  output logic        remod_strobe,
  output logic [15:0] remod_index,
  output logic [17:0] remod_i,
  output logic [17:0] remod_q,
  output logic        late_event,
  output logic        osc_strobe,      // a request has passed the oscillator
  output logic [31:0] osc_phase,
  output logic [55:0] osc_freq,

  // SUBTRACTOR
  input  logic        composite_strobe,
  input  logic [15:0] composite_index,
  input  logic [17:0] composite_i,
  input  logic [17:0] composite_q,
  input  logic [13:0] delay,
  output logic        sub_request_strobe,
  output logic [15:0] sub_request_index,
  input  logic [3:0]  link_strobe,
  input  logic [15:0] link_index [4],
  input  logic [17:0] link_i [4],
  input  logic [17:0] link_q [4],
  output logic        out_strobe,
  output logic [15:0] out_index,
  output logic [17:0] residual_i [4],
  output logic [17:0] residual_q [4],
  output logic [17:0] all_i,
  output logic [17:0] all_q,
  output logic [17:0] delayed_i,
  output logic [17:0] delayed_q,
  output logic [3:0]  misalign_event
);

  symbol_stream_t symbols;
  remod_param_t   param;
  remod_request_t request;
  sample_stream_t remodulated;

  assign symbols = '{strobe: symbol_strobe, tag: symbol_tag, frame_slot: symbol_frame_slot,
                     pilot: symbol_tag[8:0] < 9'd32, soft_i: symbol_soft_i, soft_q: symbol_soft_q,
                     hard_i: symbol_soft_i[3], hard_q: symbol_soft_q[3], locked: symbol_locked};
  assign param = '{strobe: param_strobe, enable: param_enable, index: param_index, tag: param_tag,
                   frame_slot: param_frame_slot, delay_int: param_delay_int, delay_frac: param_delay_frac,
                   phase: param_phase, freq: param_freq, rate: param_rate, gain_i: param_gain_i,
                   gain_q: param_gain_q};
  assign request = '{strobe: request_strobe, index: request_index};

  remodulator #(.LINK(LINK), .STAGE(1)) remodulator (
    .clk, .rst, .symbols, .param, .enable, .pilot_only, .request, .remodulated, .late_event
  );

  // The accumulators hold a request's phase and frequency from the cycle after its first stage.
  assign osc_strobe = remodulator.stage_valid[2];
  assign osc_phase  = remodulator.phase_acc;
  assign osc_freq   = remodulator.freq_acc;

  assign remod_strobe = remodulated.strobe;
  assign remod_index  = remodulated.index;
  assign remod_i      = remodulated.i;
  assign remod_q      = remodulated.q;

  sample_stream_t composite;
  remod_request_t sub_request;
  sample_stream_t links [LINKS];
  sample_stream_t residual [LINKS];
  sample_stream_t residual_all;
  sample_stream_t composite_delayed;

  assign composite = '{strobe: composite_strobe, index: composite_index, i: composite_i, q: composite_q};

  for (genvar k = 0; k < LINKS; k++) begin : gen_link
    assign links[k]      = '{strobe: link_strobe[k], index: link_index[k], i: link_i[k], q: link_q[k]};
    assign residual_i[k] = residual[k].i;
    assign residual_q[k] = residual[k].q;
  end

  residual_subtractor #(.STAGE(1)) subtractor (
    .clk, .rst, .composite, .delay, .request(sub_request), .remodulated(links), .residual,
    .residual_all, .composite_delayed, .misalign_event
  );

  assign sub_request_strobe = sub_request.strobe;
  assign sub_request_index  = sub_request.index;
  assign out_strobe         = residual_all.strobe;
  assign out_index          = residual_all.index;
  assign all_i              = residual_all.i;
  assign all_q              = residual_all.q;
  assign delayed_i          = composite_delayed.i;
  assign delayed_q          = composite_delayed.q;

endmodule
