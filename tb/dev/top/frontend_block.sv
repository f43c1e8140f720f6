// Front end with its clocks, the block that is timed out of context.
module frontend_block
  import fsic_pkg::*;
(
  input  logic           adc_dco,
  input  logic           adc_fco,
  input  logic [3:0]     adc_data,
  input  logic           clk_osc,
  input  logic           reset_n,
  input  logic           capture_reset_request,
  input  logic           dsp_reset_request,
  input  logic           pll_adc_reset,

  input  logic [6:0]     data_delay [4],
  input  logic [6:0]     frame_delay,
  input  logic [6:0]     clock_delay,
  input  logic           dc_removal,
  input  logic [15:0]    iq_gain,
  input  logic [15:0]    iq_phase,
  input  logic [15:0]    gain,

  output sample_stream_t composite,
  output logic           aligned,
  output logic           centred,
  output logic           window_fault,
  output logic [4:0]     level,
  output logic           pll_adc_locked,
  output logic           dco_monitor,
  output logic           clk_dsp_out,
  output logic           rst_dsp_out
);

  logic clk_capture, clk_dsp, rst_capture, rst_dsp;
  logic sample_strobe, sample_phase;
  logic [11:0] sample_i, sample_q, fifo_i, fifo_q;
  logic [15:0] sample_index;

  /* verilator lint_off PINCONNECTEMPTY */
  clocks u_clocks (
    .adc_dco, .clk_osc, .rgmii_rxc (1'b0), .reset_n,
    .capture_reset_request, .dsp_reset_request,
    .eth_tx_reset_request (1'b0), .eth_rx_reset_request (1'b0), .pll_adc_reset, .clock_delay, .clock_delay_loaded (1'b1),
    .clk_capture, .clk_dsp, .clk_eth_tx (), .clk_eth_tx90 (), .clk_eth_rx (), .clk_ctrl (),
    .rst_capture, .rst_dsp, .rst_eth_tx (), .rst_eth_rx (), .rst_ctrl (),
    .pll_adc_locked, .pll_sys_locked (), .dco_monitor
  );
  /* verilator lint_on PINCONNECTEMPTY */

  adc_capture u_capture (
    .clk_capture, .rst_capture, .adc_fco, .adc_data, .data_delay, .frame_delay,
    .sample_strobe, .sample_i, .sample_q, .aligned
  );

  sample_fifo u_fifo (
    .clk_capture, .rst_capture, .sample_strobe, .sample_i, .sample_q,
    .clk_dsp, .rst_dsp, .sample_phase, .sample_index, .out_i (fifo_i), .out_q (fifo_q),
    .centred, .window_fault, .level
  );

  iq_correction u_correction (
    .clk (clk_dsp), .rst (rst_dsp), .sample_phase, .sample_index, .adc_i (fifo_i), .adc_q (fifo_q),
    .dc_removal, .iq_gain (signed'(iq_gain)), .iq_phase (signed'(iq_phase)), .gain, .samples (composite)
  );

  assign clk_dsp_out = clk_dsp;
  assign rst_dsp_out = rst_dsp;

endmodule
