// Top level of the crosslink receiver on the LFE5U-85F in CABGA554.
module fusilier_top
  import fsic_pkg::*;
  import host_pkg::*;
(
  input  logic       adc_dco,
  input  logic       adc_fco,
  input  logic [3:0] adc_data,
  input  logic       clk_osc,
  input  logic       reset_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,
  output logic [3:0] led,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_reset_n
);

  // CLOCKS AND RESETS
  logic clk_capture, clk_dsp, clk_eth_tx, clk_eth_tx90, clk_eth_rx, clk_ctrl;
  logic rst_capture, rst_dsp, rst_eth_tx, rst_eth_rx, rst_ctrl;
  logic capture_reset_request, dsp_reset_request, eth_tx_reset_request, eth_rx_reset_request;
  logic pll_adc_reset, pll_adc_locked, pll_sys_locked, dco_monitor;
  capture_config_t capture_config;
  logic capture_config_loaded;

  logic clock_delay_settled;

  clocks u_clocks (
    .adc_dco,
    .clk_osc,
    .rgmii_rxc,
    .reset_n,
    .capture_reset_request,
    .dsp_reset_request,
    .eth_tx_reset_request,
    .eth_rx_reset_request,
    .pll_adc_reset,
    .clock_delay   (capture_config.deskew_clock),
    .clock_delay_loaded (capture_config_loaded),
    .clk_capture,
    .clock_delay_settled,
    .clk_dsp,
    .clk_eth_tx,
    .clk_eth_tx90,
    .clk_eth_rx,
    .clk_ctrl,
    .rst_capture,
    .rst_dsp,
    .rst_eth_tx,
    .rst_eth_rx,
    .rst_ctrl,
    .pll_adc_locked,
    .pll_sys_locked,
    .dco_monitor
  );

  // CONFIGURATION HOLD
  // Capture and dsp logic stays in reset until its shadow configuration has been reloaded, so it never runs on stale settings.
  dsp_config_t dsp_config;
  eth_tx_config_t eth_tx_config;
  eth_rx_config_t eth_rx_config;
  logic dsp_config_loaded, eth_tx_config_loaded, eth_rx_config_loaded;
  logic capture_hold, dsp_hold, eth_tx_hold;

  reset_synchronizer u_capture_hold (
    .clk (clk_capture), .reset_in (rst_capture || !capture_config_loaded), .reset_out (capture_hold)
  );

  // An ARP request can wait in eth_rx across an eth_tx reset, so the MAC must not answer it before the addresses arrive.
  reset_synchronizer u_eth_tx_hold (
    .clk (clk_eth_tx), .reset_in (rst_eth_tx || !eth_tx_config_loaded), .reset_out (eth_tx_hold)
  );

  // The dsp hold reaches about 6,800 flip-flops over the whole die. It leaves the synchronizer
  // through one register per unit instead of a global line, because the router reports no delay
  // for a global line, and so the release to every reset input is a routed dsp path. Leg 0 serves
  // the sample FIFO, 1 the correction, 2 the link layer and the rest the receiver core's units.
  localparam int CORE_HOLD_LEGS = LINKS * PASSES + LINKS + STAGES * LINKS + STAGES;
  logic [CORE_HOLD_LEGS+2:0] dsp_hold_legs;

  reset_tree #(.LEGS(CORE_HOLD_LEGS + 3)) u_dsp_hold (
    .clk (clk_dsp), .reset_in (rst_dsp || !dsp_config_loaded), .reset_out (dsp_hold_legs)
  );

  assign dsp_hold = dsp_hold_legs[0];

  // ADC CAPTURE
  logic [6:0] data_delay [4];
  logic sample_strobe, adc_aligned;
  logic [11:0] sample_i, sample_q;

  always_comb
    for (int lane = 0; lane < 4; lane++) data_delay[lane] = capture_config.deskew[lane];

  adc_capture u_capture (
    .clk_capture,
    .rst_capture   (capture_hold),
    .adc_fco,
    .adc_data,
    .data_delay,
    .frame_delay   (capture_config.deskew_frame),
    .clock_settled (clock_delay_settled),
    .sample_strobe,
    .sample_i,
    .sample_q,
    .aligned       (adc_aligned)
  );

  // SAMPLE FIFO
  logic sample_phase, fifo_centred, fifo_window_fault;
  logic [15:0] sample_index;
  logic [11:0] fifo_i, fifo_q;
  logic [4:0] fifo_level;

  sample_fifo u_sample_fifo (
    .clk_capture,
    .rst_capture,
    .sample_strobe,
    .sample_i,
    .sample_q,
    .clk_dsp,
    .rst_dsp       (dsp_hold),
    .sample_phase,
    .sample_index,
    .out_i         (fifo_i),
    .out_q         (fifo_q),
    .centred       (fifo_centred),
    .window_fault  (fifo_window_fault),
    .level         (fifo_level)
  );

  // CORRECTION
  sample_stream_t composite;
  sample_stream_t [LINKS-1:0] composite_copies;

  iq_correction #(.COPIES(LINKS)) u_correction (
    .clk          (clk_dsp),
    .rst          (dsp_hold_legs[1]),
    .sample_phase,
    .sample_index,
    .adc_i        (fifo_i),
    .adc_q        (fifo_q),
    .dc_removal   (dsp_config.dc_removal),
    .iq_gain      (dsp_config.iq_gain),
    .iq_phase     (dsp_config.iq_phase),
    .gain         (dsp_config.gain),
    .samples      (composite),
    .sample_copies (composite_copies)
  );

  // RECEIVER CORE
  symbol_stream_t [LINKS-1:0] pass3_symbols;
  logic [LINKS-1:0][PASSES-1:0] demod_locked;
  logic [LINKS-1:0] estimator_acquired;
  logic [STAGES*LINKS-1:0] misalign_event, late_event;
  sample_stream_t [STAGES*LINKS-1:0] residual_tap;

  receiver_core u_core (
    .clk                (clk_dsp),
    .rst                (dsp_hold_legs[CORE_HOLD_LEGS+2:3]),
    .composite,
    .composite_copies,
    .link_enable        (dsp_config.link_enable),
    .remod_enable       (dsp_config.remod_enable),
    .pilot_only         (dsp_config.pilot_only),
    .slots_per_frame    (dsp_config.slots_per_frame),
    .delay_d1           (dsp_config.delay_d1),
    .delay_d2           (dsp_config.delay_d2),
    .pass3_symbols,
    .demod_locked,
    .estimator_acquired,
    .misalign_event,
    .late_event,
    .residual_tap
  );

  // LINK LAYER
  // The deferred eth_tx reset request crosses here, the MAC's quiet answer is synchronized in ctrl.
  logic [LINKS-1:0] frame_ok, crc_error, overflow, sync_lost;
  logic mac_flush, mac_reset_request, mac_reset_request_eth, mac_quiet;

  cdc_sync u_sync_mac_reset_request (
    .clk (clk_eth_tx), .rst (rst_eth_tx), .d (mac_reset_request), .q (mac_reset_request_eth)
  );

  // PHY HOLD
  // While phy_reset_n holds the PHY in reset the MAC drops each datagram and ARP reply before it starts.
  logic phy_held, phy_held_eth;

  cdc_sync u_sync_phy_held (
    .clk (clk_eth_tx), .rst (rst_eth_tx), .d (phy_held), .q (phy_held_eth)
  );

  link_layer #(.RX_START_DELAY(register_map_pkg::RESET_RGMII_RX_DELAY[6:0])) u_link_layer (
    .clk_dsp,
    .rst_dsp               (dsp_hold_legs[2]),
    .symbols               (pass3_symbols),
    .slots_per_frame       (dsp_config.slots_per_frame),
    .frame_ok,
    .crc_error,
    .overflow,
    .sync_lost,
    .mac_flush,
    .clk_eth_tx,
    .clk_eth_tx_90         (clk_eth_tx90),
    .rst_eth_tx            (eth_tx_hold),
    .source_mac            (eth_tx_config.mac_source),
    .destination_mac       (eth_tx_config.mac_destination),
    .source_ip             (eth_tx_config.ip_source),
    .destination_ip        (eth_tx_config.ip_destination),
    .source_port           (eth_tx_config.udp_source_port),
    .destination_port_base (eth_tx_config.udp_base_port),
    .reset_request         (mac_reset_request_eth),
    .phy_held              (phy_held_eth),
    .quiet                 (mac_quiet),
    .rgmii_txc,
    .rgmii_tx_ctl,
    .rgmii_txd,
    .clk_eth_rx,
    .rst_eth_rx,
    .rx_local_mac          (eth_rx_config.mac_source),
    .rx_local_ip           (eth_rx_config.ip_source),
    .rx_delay              (eth_rx_config.rx_delay),
    .rx_half_bit           (eth_rx_config.rx_half_bit),
    .rgmii_rx_ctl,
    .rgmii_rxd
  );

  // HOST INTERFACE
  logic mdio_out, mdio_drive, mdio_in;

  host_interface u_host (
    .clk_ctrl,
    .rst_ctrl,
    .spi_sclk,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .irq_n,
    .led,
    .dco_toggle            (dco_monitor),
    .pll_adc_locked,
    .fifo_window_fault,
    .eth_tx_quiet          (mac_quiet),
    .reset_pll_adc         (pll_adc_reset),
    .reset_capture         (capture_reset_request),
    .reset_dsp             (dsp_reset_request),
    .reset_eth_tx          (eth_tx_reset_request),
    .reset_eth_rx          (eth_rx_reset_request),
    .eth_tx_reset_request  (mac_reset_request),
    .clk_capture,
    .rst_capture,
    .capture_config,
    .capture_config_loaded,
    .clk_dsp,
    .rst_dsp,
    .dsp_config,
    .dsp_config_loaded,
    .frame_ok,
    .crc_error,
    .overflow,
    .sync_lost,
    .misalign_event,
    .late_event,
    .demod_locked,
    .estimator_acquired,
    .clk_eth_tx,
    .rst_eth_tx,
    .eth_tx_config,
    .eth_tx_config_loaded,
    .clk_eth_rx,
    .rst_eth_rx,
    .eth_rx_config,
    .eth_rx_config_loaded,
    .mdc,
    .mdio_out,
    .mdio_drive,
    .mdio_in,
    .phy_reset_n,
    .phy_held,
    .snapshot_taps         ({residual_tap, composite})
  );

  // MDIO PIN
  assign mdio = mdio_drive ? mdio_out : 1'bz;
  assign mdio_in = mdio;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{eth_rx_config_loaded,
                    mac_flush, adc_aligned, fifo_centred, fifo_level, pll_sys_locked};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
