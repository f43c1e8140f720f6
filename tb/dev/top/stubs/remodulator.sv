// Port-only stand-in for lint and synthesis checks of the top level before the unit exists.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module remodulator
  import fsic_pkg::*;
#(
  parameter int LINK = 0,
  parameter int STAGE = 1
) (
  input  logic           clk,
  input  logic           rst,
  input  symbol_stream_t symbols,
  input  remod_param_t   param,
  input  logic           enable,
  input  logic           pilot_only,
  input  remod_request_t request,
  output sample_stream_t remodulated,
  output logic           late_event
);
  assign remodulated = '0;
  assign late_event = 1'b0;
endmodule
