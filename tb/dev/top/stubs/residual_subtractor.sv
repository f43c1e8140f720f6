// Port-only stand-in for lint and synthesis checks of the top level before the unit exists.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module residual_subtractor
  import fsic_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic           clk,
  input  logic           rst,
  input  sample_stream_t composite,
  input  logic [13:0]    delay,
  output remod_request_t request,
  input  sample_stream_t remodulated [LINKS],
  output sample_stream_t residual [LINKS],
  output sample_stream_t residual_all,
  output sample_stream_t composite_delayed,
  output logic [LINKS-1:0] misalign_event
);
  assign request = '0;
  assign residual = '{default: '0};
  assign residual_all = '0;
  assign composite_delayed = '0;
  assign misalign_event = '0;
endmodule
