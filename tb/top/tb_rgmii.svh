// RGMII RECEIVE WINDOW
// +rgmii_test=window answers an ARP request at the reset setting of RGMII_RX_DELAY and at each setting of
// +rgmii_delays. +rgmii_test=phy_hold sends requests while PHY_CONTROL holds the PHY in reset, when no frame
// may start, and once more after the release.
localparam logic [15:0] RGMII_RX_DELAY = 16'h0047, PHY_HOLD_CONTROL = 16'h0402;
localparam realtime PHY_HOLD_GRACE_NS = 100.0;   // hold write to the closed gate, with the line pipeline

string rgmii_test = "";
string rgmii_delay_list = "78:122";
bit rgmii_half_bit = 0;
bit rgmii_skip_reset = 0;
bit phy_gate_off = 0;                              // bad input: the MAC never sees the hold
bit rgmii_done = 0;

// SAMPLING WINDOW
// The PHY model holds each nibble 2.0 ns on either side of its RXC edge at the pins. The budget allows the
// sampling point 0.55 ns from the centre, so every line change at the IDDRX1F inputs must keep 1.45 ns from
// every RXC edge at the cells. The 1 ps tolerance covers the RXC frequency offset and rounding.
localparam real RX_WINDOW_NS = 1.45;
realtime rx_edge_at = -1.0, rx_change_at = -1.0;
real rx_closest_ns = 1.0e9;

always @(rgmii_rxc_tree) begin
  rx_edge_at = $realtime;
  if (rx_change_at >= 0.0 && $realtime - rx_change_at < rx_closest_ns) rx_closest_ns = $realtime - rx_change_at;
end

always @(dut.u_link_layer.mac_rx.rgmii.delayed) begin
  rx_change_at = $realtime;
  if (rx_edge_at >= 0.0 && $realtime - rx_edge_at < rx_closest_ns) rx_closest_ns = $realtime - rx_edge_at;
end

// Sends one request and waits up to 30 us for a new reply, which is then checked field by field.
task automatic arp_exchange(input string setting);
  int replies_before = arp_replies.size();
  realtime sent;

  // The request task launches its first nibble at once, so it is called 2 ns after a falling RXC edge, where the
  // PHY would launch it.
  @(negedge rgmii_rxc);
  #(2.0);
  sent = $realtime;
  rx_closest_ns = 1.0e9;
  send_arp_request();
  check(rx_closest_ns >= RX_WINDOW_NS - 0.001,
        $sformatf("RXD and RX_CTL at the IDDRX1F at least %0.2f ns from every RXC edge at %s (closest %0.3f ns)",
                  RX_WINDOW_NS, setting, rx_closest_ns));
  while (arp_replies.size() == replies_before && $realtime - sent < 30000.0) #(100.0);
  if (arp_replies.size() == replies_before)
    check(0, $sformatf("ARP reply at %s: none within 30 us", setting));
  else
    check(arp_reply_fault(arp_replies[arp_replies.size() - 1]) == "",
          $sformatf("ARP reply at %s is correct%s", setting,
                    arp_reply_fault(arp_replies[arp_replies.size() - 1]) == "" ? ""
                      : {": ", arp_reply_fault(arp_replies[arp_replies.size() - 1])}));
endtask

task automatic rgmii_window_sequence();
  int delays[$];
  int number = -1;
  logic [31:0] value;

  // Settings separated by colons
  for (int position = 0; position <= rgmii_delay_list.len(); position++) begin
    byte character;
    character = position < rgmii_delay_list.len() ? rgmii_delay_list.getc(position) : 8'h3A;
    if (character >= 8'h30 && character <= 8'h39) number = (number < 0 ? 0 : 10 * number) + int'(character) - 48;
    else if (character == 8'h3A && number >= 0) begin
      delays.push_back(number);
      number = -1;
    end
  end
  check(delays.size() > 0, $sformatf("setting list '%s' read", rgmii_delay_list));

  // Reset setting
  spi_read(RGMII_RX_DELAY, value);
  check(value == 32'h0000_0064, $sformatf("RGMII_RX_DELAY reads its reset value: %08h", value));
  if (!rgmii_skip_reset) arp_exchange("the reset setting of 100 taps");

  // Settings of the list, each written and left 6 us to step there
  foreach (delays[position]) begin
    value = {23'h0, rgmii_half_bit, 1'b0, 7'(delays[position])};
    spi_write(RGMII_RX_DELAY, value);
    #(6000.0);
    arp_exchange($sformatf("%0d taps%s, RXC tree %0.2f ns", delays[position], rgmii_half_bit ? " with half_bit" : "",
                           rxc_tree_ns));
  end
endtask

task automatic phy_hold_sequence();
  realtime hold_from, hold_to;
  int replies_before, started_in_hold = 0;

  arp_exchange("the reset setting before the PHY hold");

  // Two requests while held, neither may be answered
  spi_write(PHY_HOLD_CONTROL, 32'h1);
  hold_from = $realtime + PHY_HOLD_GRACE_NS;
  replies_before = arp_replies.size();
  send_arp_request();
  #(20000.0);
  send_arp_request();
  #(30000.0);
  hold_to = $realtime;
  spi_write(PHY_HOLD_CONTROL, 32'h0);

  foreach (arp_replies[position])
    if (arp_replies[position].start >= hold_from && arp_replies[position].start <= hold_to) started_in_hold++;
  foreach (captured[position])
    if (captured[position].start >= hold_from && captured[position].start <= hold_to) started_in_hold++;
  check(started_in_hold == 0 && arp_replies.size() == replies_before,
        $sformatf("no frame starts while PHY_CONTROL holds the PHY in reset (%0d started)", started_in_hold));

  // Released
  #(1000.0);
  arp_exchange("the reset setting after the PHY hold");
endtask

initial begin
  #(0.2);
  void'($value$plusargs("rgmii_test=%s", rgmii_test));
  void'($value$plusargs("rgmii_delays=%s", rgmii_delay_list));
  rgmii_half_bit = $test$plusargs("rgmii_half_bit");
  rgmii_skip_reset = $test$plusargs("rgmii_skip_reset");
  phy_gate_off = $test$plusargs("phy_gate_off");
  if (phy_gate_off) force dut.phy_held_eth = 1'b0;
  if (rgmii_test != "") begin
    wait (registers_done);
    if (rgmii_test == "window") rgmii_window_sequence();
    else if (rgmii_test == "phy_hold") phy_hold_sequence();
    else check(0, $sformatf("unknown RGMII test %s", rgmii_test));
    rgmii_done = 1;
    $display("[%0.2f us] RGMII %s run finished", $realtime / 1000.0, rgmii_test);
  end
end

// A run that has not finished its sequence by the end fails, because the register run ends without it.
initial begin
  #(0.5);
  if (rgmii_test != "") begin
    #(run_us * 1000.0 - 1.0);
    check(rgmii_done, $sformatf("RGMII %s run finished before %0.0f us", rgmii_test, run_us));
  end
end
