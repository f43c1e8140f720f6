// Ethernet II, IPv4 and UDP transmitter of deframed frames over RGMII.
module eth_mac_tx
  import fsic_pkg::*;
#(
  parameter int RESET_TIMEOUT_CYCLES = 1625   // 13 us at 125 MHz
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clk_90,
  input  logic                  descriptor_valid,
  output logic                  descriptor_ready,
  input  frame_descriptor_t     descriptor,
  output logic [11:0]           buffer_address,
  input  logic [LINKS-1:0][7:0] buffer_data,
  output logic                  release_valid,
  output logic [1:0]            release_link,
  output logic                  release_buffer,
  input  logic [47:0]           source_mac,
  input  logic [47:0]           destination_mac,
  input  logic [31:0]           source_ip,
  input  logic [31:0]           destination_ip,
  input  logic [15:0]           source_port,
  input  logic [15:0]           destination_port_base,
  input  logic                  arp_request_toggle,
  input  logic [47:0]           arp_request_mac,
  input  logic [31:0]           arp_request_ip,
  output logic                  arp_ack_toggle,
  input  logic                  reset_request,
  input  logic                  phy_held,
  output logic                  quiet,
  output logic                  rgmii_txc,
  output logic                  rgmii_tx_ctl,
  output logic [3:0]            rgmii_txd
);

  logic [7:0] line_byte;
  logic       line_enable;
  logic       line_error;

  mac_tx_core #(.RESET_TIMEOUT_CYCLES(RESET_TIMEOUT_CYCLES)) core (
    .clk                   (clk),
    .rst                   (rst),
    .descriptor_valid      (descriptor_valid),
    .descriptor_ready      (descriptor_ready),
    .descriptor            (descriptor),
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
    .line_byte             (line_byte),
    .line_enable           (line_enable),
    .line_error            (line_error)
  );

  rgmii_tx rgmii (
    .clk          (clk),
    .clk_90       (clk_90),
    .data         (line_byte),
    .enable       (line_enable),
    .error        (line_error),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

endmodule
