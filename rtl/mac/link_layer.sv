// Four deframers, the descriptor path and the MAC transmitter.
module link_layer
  import fsic_pkg::*;
#(
  parameter int RESET_TIMEOUT_CYCLES = 1625,
  parameter logic [6:0] RX_START_DELAY = 7'd0
) (
  input  logic                       clk_dsp,
  input  logic                       rst_dsp,
  input  symbol_stream_t [LINKS-1:0] symbols,
  input  logic [3:0]                 slots_per_frame,
  output logic [LINKS-1:0]           frame_ok,
  output logic [LINKS-1:0]           crc_error,
  output logic [LINKS-1:0]           overflow,
  output logic [LINKS-1:0]           sync_lost,
  output logic                       mac_flush,
  input  logic                       clk_eth_tx,
  input  logic                       clk_eth_tx_90,
  input  logic                       rst_eth_tx,
  input  logic [47:0]                source_mac,
  input  logic [47:0]                destination_mac,
  input  logic [31:0]                source_ip,
  input  logic [31:0]                destination_ip,
  input  logic [15:0]                source_port,
  input  logic [15:0]                destination_port_base,
  input  logic                       reset_request,
  input  logic                       phy_held,
  output logic                       quiet,
  output logic                       rgmii_txc,
  output logic                       rgmii_tx_ctl,
  output logic [3:0]                 rgmii_txd,
  input  logic                       clk_eth_rx,
  input  logic                       rst_eth_rx,
  input  logic [47:0]                rx_local_mac,
  input  logic [31:0]                rx_local_ip,
  input  logic [6:0]                 rx_delay,
  input  logic                       rx_half_bit,
  input  logic                       rgmii_rx_ctl,
  input  logic [3:0]                 rgmii_rxd
);

  // DEFRAMERS
  logic              [LINKS-1:0]      descriptor_valid;
  logic              [LINKS-1:0]      descriptor_ready;
  frame_descriptor_t [LINKS-1:0]      descriptors;
  logic              [LINKS-1:0][1:0] buffer_release;
  logic              [11:0]           buffer_address;
  logic              [LINKS-1:0][7:0] buffer_data;

  for (genvar link = 0; link < LINKS; link++) begin : gen_deframer
    deframer #(.LINK(link)) deframer (
      .clk              (clk_dsp),
      .rst              (rst_dsp),
      .symbols          (symbols[link]),
      .slots_per_frame  (slots_per_frame),
      .descriptor_valid (descriptor_valid[link]),
      .descriptor_ready (descriptor_ready[link]),
      .descriptor       (descriptors[link]),
      .buffer_release   (buffer_release[link]),
      .frame_ok         (frame_ok[link]),
      .crc_error        (crc_error[link]),
      .overflow         (overflow[link]),
      .sync_lost        (sync_lost[link]),
      .clk_eth_tx       (clk_eth_tx),
      .rd_addr          (buffer_address),
      .rd_data          (buffer_data[link])
    );
  end

  // DESCRIPTOR PATH
  logic              mac_descriptor_valid;
  logic              mac_descriptor_ready;
  frame_descriptor_t mac_descriptor;
  logic              release_valid;
  logic [1:0]        release_link;
  logic              release_buffer;

  descriptor_path path (
    .clk_dsp              (clk_dsp),
    .rst_dsp              (rst_dsp),
    .completed            (frame_ok | crc_error),
    .descriptor_valid     (descriptor_valid),
    .descriptor_ready     (descriptor_ready),
    .descriptors          (descriptors),
    .buffer_release       (buffer_release),
    .mac_flush            (mac_flush),
    .clk_eth_tx           (clk_eth_tx),
    .rst_eth_tx           (rst_eth_tx),
    .mac_descriptor_valid (mac_descriptor_valid),
    .mac_descriptor_ready (mac_descriptor_ready),
    .mac_descriptor       (mac_descriptor),
    .release_valid        (release_valid),
    .release_link         (release_link),
    .release_buffer       (release_buffer)
  );

  // MAC RECEIVE
  logic        arp_request_toggle;
  logic [47:0] arp_request_mac;
  logic [31:0] arp_request_ip;
  logic        arp_ack_toggle;

  eth_mac_rx #(.START_DELAY(RX_START_DELAY)) mac_rx (
    .clk                (clk_eth_rx),
    .rst                (rst_eth_rx),
    .rx_delay           (rx_delay),
    .rx_half_bit        (rx_half_bit),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_rxd          (rgmii_rxd),
    .local_mac          (rx_local_mac),
    .local_ip           (rx_local_ip),
    .arp_request_toggle (arp_request_toggle),
    .arp_request_mac    (arp_request_mac),
    .arp_request_ip     (arp_request_ip),
    .arp_ack_toggle     (arp_ack_toggle)
  );

  // MAC TRANSMIT
  eth_mac_tx #(.RESET_TIMEOUT_CYCLES(RESET_TIMEOUT_CYCLES)) mac (
    .clk                   (clk_eth_tx),
    .rst                   (rst_eth_tx),
    .clk_90                (clk_eth_tx_90),
    .descriptor_valid      (mac_descriptor_valid),
    .descriptor_ready      (mac_descriptor_ready),
    .descriptor            (mac_descriptor),
    .buffer_address        (buffer_address),
    .buffer_data           (buffer_data),
    .release_valid         (release_valid),
    .release_link          (release_link),
    .release_buffer        (release_buffer),
    .source_mac            (source_mac),
    .destination_mac       (destination_mac),
    .source_ip             (source_ip),
    .destination_ip        (destination_ip),
    .source_port           (source_port),
    .destination_port_base (destination_port_base),
    .arp_request_toggle    (arp_request_toggle),
    .arp_request_mac       (arp_request_mac),
    .arp_request_ip        (arp_request_ip),
    .arp_ack_toggle        (arp_ack_toggle),
    .reset_request         (reset_request),
    .phy_held              (phy_held),
    .quiet                 (quiet),
    .rgmii_txc             (rgmii_txc),
    .rgmii_tx_ctl          (rgmii_tx_ctl),
    .rgmii_txd             (rgmii_txd)
  );

endmodule
