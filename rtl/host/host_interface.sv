// Host interface of the ctrl domain with its crossings into the other domains.
module host_interface
  import fsic_pkg::*;
  import host_pkg::*;
(
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,

  // PINS
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  output logic [3:0]  led,

  // CLOCK MONITOR AND RESETS
  input  logic        dco_toggle,              // dco_monitor divider, asynchronous
  input  logic        pll_adc_locked,          // asynchronous
  input  logic        fifo_window_fault,       // asynchronous
  input  logic        eth_tx_quiet,            // asynchronous
  output logic        reset_pll_adc,           // ctrl-domain levels for the domain reset synchronizers
  output logic        reset_capture,
  output logic        reset_dsp,
  output logic        reset_eth_tx,
  output logic        reset_eth_rx,
  output logic        eth_tx_reset_request,    // synchronize into eth_tx

  // CAPTURE DOMAIN
  input  logic            clk_capture,
  input  logic            rst_capture,
  output capture_config_t capture_config,
  output logic            capture_config_loaded,

  // DSP DOMAIN
  input  logic                         clk_dsp,
  input  logic                         rst_dsp,
  output dsp_config_t                  dsp_config,
  output logic                         dsp_config_loaded,
  input  logic [LINKS-1:0]             frame_ok,
  input  logic [LINKS-1:0]             crc_error,
  input  logic [LINKS-1:0]             overflow,
  input  logic [LINKS-1:0]             sync_lost,
  input  logic [STAGES*LINKS-1:0]      misalign_event,
  input  logic [STAGES*LINKS-1:0]      late_event,
  input  logic [LINKS-1:0][PASSES-1:0] demod_locked,
  input  logic [LINKS-1:0]             estimator_acquired,

  // ETHERNET DOMAINS
  input  logic           clk_eth_tx,
  input  logic           rst_eth_tx,
  output eth_tx_config_t eth_tx_config,
  output logic           eth_tx_config_loaded,
  input  logic           clk_eth_rx,
  input  logic           rst_eth_rx,
  output eth_rx_config_t eth_rx_config,
  output logic           eth_rx_config_loaded,

  // PHY MANAGEMENT PINS
  output logic           mdc,
  output logic           mdio_out,
  output logic           mdio_drive,           // MDIO output enable
  input  logic           mdio_in,
  output logic           phy_reset_n,
  output logic           phy_held,             // phy_reset_n low, ctrl flop

  // SNAPSHOT TAPS, dsp domain
  input  sample_stream_t [STAGES*LINKS:0] snapshot_taps  // 0 composite, 1 + 4 x (stage - 1) + link residual
);

  // SPI
  logic bus_write;
  logic bus_read;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic [31:0] bus_read_data;
  logic bus_read_valid;
  logic bus_active;
  logic [31:0] register_read_data;
  logic [31:0] mdio_read_data;

  spi_slave spi (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .bus_write, .bus_read, .bus_address, .bus_write_data, .bus_read_data, .bus_read_valid,
    .active(bus_active)
  );

  // CLOCK MONITOR
  logic dco_running;
  logic dco_steady;
  logic restart_monitor;

  clock_monitor monitor (
    .clk(clk_ctrl), .rst(rst_ctrl), .dco_toggle, .restart(restart_monitor), .dco_running, .dco_steady
  );

  // RESET SEQUENCER
  logic [3:0] host_reset;
  logic [31:0] reset_status;
  logic loss_event;
  logic recovered_event;
  logic fifo_fault_event;
  logic dsp_in_reset;

  reset_sequencer sequencer (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .dco_running, .dco_steady, .restart_monitor, .pll_adc_locked, .fifo_window_fault, .eth_tx_quiet, .host_reset,
    .reset_pll_adc, .reset_capture, .reset_dsp, .reset_eth_tx, .reset_eth_rx, .eth_tx_reset_request,
    .dsp_in_reset, .loss_event, .recovered_event, .fifo_fault_event, .status(reset_status)
  );

  // SNAPSHOT
  // The snapshot decodes its own addresses, so the register file never sees their reads.
  logic snapshot_selected;
  logic snapshot_read_valid;
  logic [31:0] snapshot_read_data;
  logic snapshot_done;
  logic snapshot_rejected;
  logic file_read_valid;
  logic [31:0] file_read_data;

  snapshot capture_window (
    .clk_ctrl, .rst_ctrl,
    .bus_write, .bus_read, .bus_address, .bus_write_data,
    .selected(snapshot_selected), .read_valid(snapshot_read_valid), .read_data(snapshot_read_data),
    .dsp_in_reset, .capture_in_reset(reset_capture),
    .done_event(snapshot_done), .rejected(snapshot_rejected),
    .clk_dsp, .rst_dsp, .taps(snapshot_taps)
  );

  assign bus_read_valid = file_read_valid || snapshot_read_valid;
  assign bus_read_data = snapshot_read_valid ? snapshot_read_data : file_read_data;

  // REGISTERS
  logic frame_activity;
  logic links_locked;

  register_file registers (
    .clk_ctrl, .rst_ctrl,
    .bus_write, .bus_read(bus_read && !snapshot_selected), .bus_address, .bus_write_data,
    .bus_read_data(register_read_data), .bus_read_valid(file_read_valid),
    .host_reset, .reset_status, .dsp_in_reset,
    .loss_event, .recovered_event, .fifo_fault_event,
    .irq_n, .frame_activity, .links_locked,
    .clk_capture, .rst_capture, .capture_config, .capture_config_loaded,
    .clk_dsp, .rst_dsp, .dsp_config, .dsp_config_loaded,
    .frame_ok, .crc_error, .overflow, .sync_lost, .misalign_event, .late_event,
    .demod_locked, .estimator_acquired,
    .clk_eth_tx, .rst_eth_tx, .eth_tx_config, .eth_tx_config_loaded,
    .clk_eth_rx, .rst_eth_rx, .eth_rx_config, .eth_rx_config_loaded,
    .snapshot_done, .snapshot_rejected
  );

  // MDIO MASTER
  // register_file answers the MDIO addresses with zero in the same cycle, so the words combine.
  mdio_master mdio (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .bus_write, .bus_read, .bus_address, .bus_write_data, .read_word(mdio_read_data),
    .mdc, .mdio_out, .mdio_drive, .mdio_in, .phy_reset_n, .phy_held
  );

  assign file_read_data = register_read_data | mdio_read_data;

  // LEDS
  status_leds leds (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .datapath_running(!reset_dsp), .links_locked, .bus_active, .frame_activity, .led
  );

endmodule
