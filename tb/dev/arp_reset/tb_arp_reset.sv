// ARP replies of the MAC fed through the eth_tx configuration shadow, across an eth_tx reset.
module tb_arp_reset;
  import fsic_pkg::*;
  import host_pkg::*;
  import register_map_pkg::*;

  localparam logic [47:0] WRITTEN_MAC = 48'hA1B2_C3D4_E5F6;
  localparam logic [31:0] WRITTEN_IP = 32'h0A0B_0C0D;
  localparam logic [47:0] NEW_MAC = 48'h5E3C_91D0_47A2;
  localparam logic [31:0] NEW_IP = 32'h0A0B_7A21;
  localparam logic [47:0] REQUESTER_MAC = 48'h0A00_0000_0007;
  localparam logic [31:0] REQUESTER_IP = 32'h0A00_0007;

  // CLOCKS AND RESETS
  logic clk_ctrl = 1'b0;
  logic clk_eth_tx = 1'b0;
  logic rst_ctrl = 1'b1;
  logic rst_eth_tx = 1'b1;

  always #10.0 clk_ctrl = ~clk_ctrl;
  always #4.0 clk_eth_tx = ~clk_eth_tx;

  // CONFIGURATION SHADOW, as the register file builds it
  eth_tx_config_t config_eth;
  logic config_loaded;

  localparam eth_tx_config_t RESET_CONFIG = '{
    udp_source_port: RESET_UDP_PORTS[31:16], udp_base_port: RESET_UDP_PORTS[15:0],
    ip_destination: RESET_IP_DESTINATION, ip_source: RESET_IP_SOURCE,
    mac_destination: {RESET_MAC_DESTINATION_HIGH[15:0], RESET_MAC_DESTINATION_LOW},
    mac_source: {RESET_MAC_SOURCE_HIGH[15:0], RESET_MAC_SOURCE_LOW}};

  // The live ctrl registers, changed on clk_ctrl as an SPI write would change them
  eth_tx_config_t written = '{udp_source_port: 16'd5000, udp_base_port: 16'd5000, ip_destination: 32'h0A0B_0C01,
                              ip_source: WRITTEN_IP, mac_destination: 48'h0A0B_0C0D_0E0F, mac_source: WRITTEN_MAC};

  config_shadow #(.WIDTH($bits(eth_tx_config_t)), .RESET_VALUE(RESET_CONFIG)) shadow (
    .clk_ctrl, .rst_ctrl, .value(written),
    .clk_destination(clk_eth_tx), .rst_destination(rst_eth_tx),
    .shadow(config_eth), .loaded(config_loaded)
  );

  // ETH_TX HOLD, as the top level builds it
  logic eth_tx_hold;

`ifdef WITHOUT_HOLD
  assign eth_tx_hold = rst_eth_tx;
`else
  reset_synchronizer hold (
    .clk (clk_eth_tx), .reset_in (rst_eth_tx || !config_loaded), .reset_out (eth_tx_hold)
  );
`endif

  // MAC TRANSMIT CORE
  // The request bus stands for eth_rx, which holds it until the toggle is echoed.
  logic arp_toggle = 1'b0;
  logic arp_echo;
  logic [7:0] line_byte;
  logic line_enable;
  logic line_error;
  logic quiet;
  logic release_valid;
  logic [1:0] release_link;
  logic release_buffer;
  logic descriptor_ready;
  logic [11:0] buffer_address;

  mac_tx_core core (
    .clk(clk_eth_tx), .rst(eth_tx_hold),
    .descriptor_valid(1'b0), .descriptor_ready, .descriptor('0),
    .buffer_address, .buffer_data('0),
    .release_valid, .release_link, .release_buffer,
    .source_mac(config_eth.mac_source), .destination_mac(config_eth.mac_destination),
    .source_ip(config_eth.ip_source), .destination_ip(config_eth.ip_destination),
    .source_port(config_eth.udp_source_port), .destination_port_base(config_eth.udp_base_port),
    .arp_request_toggle(arp_toggle), .arp_request_mac(REQUESTER_MAC), .arp_request_ip(REQUESTER_IP),
    .arp_ack_toggle(arp_echo), .reset_request(1'b0), .phy_held(1'b0), .quiet,
    .line_byte, .line_enable, .line_error
  );

  // LINE CAPTURE
  byte unsigned current[$];
  byte unsigned replies[$][$];
  logic line_enable_last = 1'b0;

  always @(posedge clk_eth_tx) begin
    if (line_enable) current.push_back(line_byte);
    if (line_enable_last && !line_enable) begin
      replies.push_back(current);
      current = {};
    end
    line_enable_last <= line_enable;
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL [%0.2f us] %s", $realtime / 1000.0, message);
    end
  endtask

  function automatic logic [47:0] field48(input byte unsigned frame[$], input int first);
    for (int k = 0; k < 6; k++) field48 = {field48[39:0], frame[first + k]};
  endfunction

  function automatic logic [31:0] field32(input byte unsigned frame[$], input int first);
    for (int k = 0; k < 4; k++) field32 = {field32[23:0], frame[first + k]};
  endfunction

  // Byte 0 is the first preamble byte, so the Ethernet source is at 14 and the ARP sender at 30 and 36.
  task automatic check_reply(input int number, input string when, input logic [47:0] mac = WRITTEN_MAC,
                             input logic [31:0] ip = WRITTEN_IP);
    check(replies.size() > number, $sformatf("ARP reply %s sent", when));
    if (replies.size() > number) begin
      check(field48(replies[number], 14) == mac && field48(replies[number], 30) == mac,
            $sformatf("ARP reply %s carries MAC_SOURCE: source %012h, sender %012h, written %012h", when,
                      field48(replies[number], 14), field48(replies[number], 30), mac));
      check(field32(replies[number], 36) == ip,
            $sformatf("ARP reply %s carries IP_SOURCE: %08h, written %08h", when, field32(replies[number], 36), ip));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    @(posedge clk_ctrl);
    case (address)
      ADDR_MAC_SOURCE_HIGH: written.mac_source[47:32] <= value[15:0];
      ADDR_MAC_SOURCE_LOW: written.mac_source[31:0] <= value;
      ADDR_IP_SOURCE: written.ip_source <= value;
      default: $fatal(1, "register %04h is not modelled", address);
    endcase
  endtask

  task automatic request_arp();
    @(negedge clk_eth_tx);
    arp_toggle = !arp_toggle;
  endtask

  // SEQUENCE
  initial begin
    #100.0 rst_ctrl = 1'b0;
    #200.0 rst_eth_tx = 1'b0;

    // With the shadow loaded
    wait (config_loaded);
    #500.0 request_arp();
    #2000.0 check_reply(0, "with the shadow loaded");

    // A request held across an eth_tx reset
    @(negedge clk_eth_tx) rst_eth_tx = 1'b1;
    #300.0 request_arp();
    #700.0 @(negedge clk_eth_tx) rst_eth_tx = 1'b0;
    #2000.0 check_reply(1, "after an eth_tx reset");

    // Addresses written while eth_tx is in reset
    // The request waits through the reset, so the reply must already carry the new addresses.
    @(negedge clk_eth_tx) rst_eth_tx = 1'b1;
    #2000.0 write_register(ADDR_MAC_SOURCE_HIGH, {16'h0, NEW_MAC[47:32]});
    #1000.0 write_register(ADDR_MAC_SOURCE_LOW, NEW_MAC[31:0]);
    #1000.0 write_register(ADDR_IP_SOURCE, NEW_IP);
    #1000.0 request_arp();
    #2000.0 @(negedge clk_eth_tx) rst_eth_tx = 1'b0;
    #2000.0 check_reply(2, "held across an eth_tx reset with new addresses", NEW_MAC, NEW_IP);
    #3000.0 request_arp();
    #2000.0 check_reply(3, "to a request after that reset", NEW_MAC, NEW_IP);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ARP reset testbench failed");
    $finish;
  end

endmodule
