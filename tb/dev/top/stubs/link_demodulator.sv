// Port-only stand-in for lint and synthesis checks of the top level before the unit exists.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module link_demodulator
  import fsic_pkg::*;
#(
  parameter int LINK = 0,
  parameter int PASS = 1
) (
  input  logic           clk,
  input  logic           rst,
  input  sample_stream_t samples,
  input  demod_assist_t  assist,
  input  logic           enable,
  input  logic [3:0]     slots_per_frame,
  output symbol_stream_t symbols,
  output demod_meas_t    meas,
  output logic           locked,
  output logic [15:0]    snr
);
  assign symbols = '0;
  assign meas = '0;
  assign locked = 1'b0;
  assign snr = '0;
endmodule
