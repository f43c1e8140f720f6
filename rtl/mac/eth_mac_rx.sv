// RGMII receive path of the MAC, answering ARP requests for the configured address.
module eth_mac_rx #(
  parameter logic [6:0] START_DELAY = 7'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [6:0]  rx_delay,
  input  logic        rx_half_bit,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  input  logic [47:0] local_mac,
  input  logic [31:0] local_ip,
  output logic        arp_request_toggle,
  output logic [47:0] arp_request_mac,
  output logic [31:0] arp_request_ip,
  input  logic        arp_ack_toggle
);

  logic [7:0] data;
  logic       valid;
  logic       error;

  rgmii_rx #(.START_DELAY(START_DELAY)) rgmii (
    .clk           (clk),
    .rst           (rst),
    .delay_setting (rx_delay),
    .half_bit      (rx_half_bit),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .data         (data),
    .valid        (valid),
    .error        (error)
  );

  arp_receiver arp (
    .clk            (clk),
    .rst            (rst),
    .data           (data),
    .valid          (valid),
    .error          (error),
    .local_mac      (local_mac),
    .local_ip       (local_ip),
    .request_toggle (arp_request_toggle),
    .request_mac    (arp_request_mac),
    .request_ip     (arp_request_ip),
    .ack_toggle     (arp_ack_toggle)
  );

endmodule
