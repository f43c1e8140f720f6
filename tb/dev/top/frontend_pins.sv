// Front end on its real pins, with configuration shifted in and results folded onto the LEDs for timing runs.
module frontend_pins
  import fsic_pkg::*;
(
  input  logic       adc_dco,
  input  logic       adc_fco,
  input  logic [3:0] adc_data,
  input  logic       clk_osc,
  input  logic       reset_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic [3:0] led
);

  localparam int CONFIG_BITS = 4 * 7 + 7 + 1 + 3 * 16 + 3 + 7;

  // CONFIGURATION SHIFT REGISTER
  logic [CONFIG_BITS-1:0] settings;
  logic [2:0] sclk_history;

  always_ff @(posedge clk_osc) begin
    sclk_history <= {sclk_history[1:0], spi_sclk};
    if (!spi_cs_n && sclk_history[2:1] == 2'b01) settings <= {settings[CONFIG_BITS-2:0], spi_mosi};
  end

  logic [6:0] data_delay [4];
  logic [6:0] frame_delay;
  logic [6:0] clock_delay;
  logic dc_removal;
  logic [15:0] iq_gain, iq_phase, gain;
  logic capture_reset_request, dsp_reset_request, pll_adc_reset;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) data_delay[lane] = settings[7*lane +: 7];
    frame_delay = settings[28 +: 7];
    dc_removal = settings[35];
    iq_gain = settings[36 +: 16];
    iq_phase = settings[52 +: 16];
    gain = settings[68 +: 16];
    {capture_reset_request, dsp_reset_request, pll_adc_reset} = settings[84 +: 3];
    clock_delay = settings[87 +: 7];
  end

  // FRONT END
  sample_stream_t composite;
  logic aligned, centred, window_fault, pll_adc_locked, dco_monitor, clk_dsp, rst_dsp;
  logic [4:0] level;

  frontend_block u_frontend (
    .adc_dco, .adc_fco, .adc_data, .clk_osc, .reset_n,
    .capture_reset_request, .dsp_reset_request, .pll_adc_reset,
    .data_delay, .frame_delay, .clock_delay, .dc_removal, .iq_gain, .iq_phase, .gain,
    .composite, .aligned, .centred, .window_fault, .level, .pll_adc_locked, .dco_monitor,
    .clk_dsp_out (clk_dsp), .rst_dsp_out (rst_dsp)
  );

  // RESULT FOLD
  logic folded;

  always_ff @(posedge clk_dsp) folded <= ^{composite, level, centred};

  assign led = {dco_monitor, window_fault, aligned && pll_adc_locked && !rst_dsp, folded};

endmodule
