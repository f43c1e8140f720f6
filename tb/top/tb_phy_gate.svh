// PHY RESET GATE
localparam logic [15:0] PHY_CONTROL_ADDRESS = 16'h0402;
localparam realtime PHY_GATE_GRACE_NS = 100.0;   // pin fall to the closed gate, from the PHY_CONTROL rules

string phy_gate_test = "";
bit phy_gate_done = 0;
real phy_release_us = 0.0;

// The power-on run keeps the DCO stopped, as the MDIO runs do, so that the 21 ms PHY reset takes little time.
initial begin
  void'($value$plusargs("phy_gate_test=%s", phy_gate_test));
  #(0.5);
  if (phy_gate_test == "power_on") begin
    dco_interrupt_ns = 1.0e12;
    dco_interrupt = 1;
  end
end

// EARLY PHY RELEASE
// fusilier_top has no parameter for the PHY reset count, so +phy_release_us ends the count that long after every
// rise of reset_n by forcing the counter to its last value, and a fall of reset_n releases it again. The traffic
// cases need this, because they are over long before 2^20 ctrl cycles. The power-on and MDIO runs keep the count.
initial begin
  void'($value$plusargs("phy_release_us=%f", phy_release_us));
  if (phy_release_us > 0.0)
    forever begin
      wait (reset_n === 1'b1);
      #(phy_release_us * 1000.0);
      if (reset_n === 1'b1) begin
        force dut.u_host.mdio.phy_reset_count = {1'b1, 20'h0};
        $display("[%0.2f us] PHY reset count ended early", $realtime / 1000.0);
        wait (reset_n === 1'b0);
      end
      release dut.u_host.mdio.phy_reset_count;
    end
end

// FRAME STARTS AGAINST THE PHY RESET PIN
// A rise of TX_CTL starts every frame. While phy_reset_n is low none may start, except within the grace after
// a fall of the pin in mid-run, which the PHY_CONTROL write causes. The power-on hold has no grace.
realtime phy_pin_fell_at = -1, phy_pin_rose_at = -1;
int tx_starts_in_phy_reset = 0;
realtime first_start_in_phy_reset = -1;

always @(negedge phy_reset_n) if (reset_n === 1'b1) phy_pin_fell_at = $realtime;
always @(posedge phy_reset_n) phy_pin_rose_at = $realtime;

always @(posedge rgmii_tx_ctl)
  if (reset_n === 1'b1 && phy_reset_n !== 1'b1
      && (phy_pin_fell_at < 0 || $realtime > phy_pin_fell_at + PHY_GATE_GRACE_NS)) begin
    tx_starts_in_phy_reset++;
    if (first_start_in_phy_reset < 0) first_start_in_phy_reset = $realtime;
  end

// POWER-ON HOLD
// One ARP request goes into the power-on PHY reset and one follows the rise of phy_reset_n.
task automatic phy_power_on_sequence();
  int replies_before;
  realtime sent;

  check(phy_reset_n === 1'b0 && phy_pin_rose_at < 0,
        "phy_reset_n still low after the register run, so the first request meets the power-on PHY reset");
  replies_before = arp_replies.size();
  sent = $realtime;
  send_arp_request();
  wait (phy_reset_n === 1'b1);
  $display("[%0.2f us] phy_reset_n rises, %0.2f us after the request in the power-on hold", $realtime / 1000.0,
           ($realtime - sent) / 1000.0);
  check($realtime - sent >= 5000.0, $sformatf("the request is sent %0.2f us before phy_reset_n rises, 5 us at least",
                                              ($realtime - sent) / 1000.0));
  check(arp_replies.size() == replies_before && tx_starts_in_phy_reset == 0,
        $sformatf("no preamble on RGMII_TX_CTL before phy_reset_n rises after reset_n (%0d started, first at %0.2f us)",
                  tx_starts_in_phy_reset, first_start_in_phy_reset / 1000.0));

  // The request taken in the hold is dropped, not answered late
  #(30000.0);
  check(arp_replies.size() == replies_before,
        $sformatf("the request taken in the power-on hold is not answered after it (%0d replies)",
                  arp_replies.size() - replies_before));
  arp_exchange("the first request after phy_reset_n rises");
endtask

initial begin
  #(0.2);
  if (phy_gate_test != "") begin
    wait (registers_done);
    if (phy_gate_test == "power_on") phy_power_on_sequence();
    else check(0, $sformatf("unknown PHY gate test %s", phy_gate_test));
    phy_gate_done = 1;
    $display("[%0.2f us] PHY gate %s run finished", $realtime / 1000.0, phy_gate_test);
  end
end

initial begin
  #(0.5);
  if (phy_gate_test != "") begin
    #(run_us * 1000.0 - 1.0);
    check(phy_gate_done, $sformatf("PHY gate %s run finished before %0.0f us", phy_gate_test, run_us));
    check(tx_starts_in_phy_reset == 0, $sformatf("no frame starts while phy_reset_n is low (%0d started)",
                                                 tx_starts_in_phy_reset));
  end
end

// HOLD IN MID-TRAFFIC
// The write is timed, as the eth_tx reset event is, to land about 1 us into the datagram after the next one. The
// event counts as a traffic event, so the internal taps stop at it and the latency check pairs the later datagrams
// with the model by link and frame.
int phy_hold_datagram = -1;      // datagram on the wire when phy_reset_n falls

task automatic phy_hold_traffic_event();
  realtime period, target;
  period = captured[event_after].start - captured[event_after - 1].start;
  target = captured[event_after].start + 2.0 * period + 1000.0;
  #(target - $realtime - 7070.0);
  event_time = $realtime;
  spi_write(PHY_CONTROL_ADDRESS, 32'h1);
  wait (phy_reset_n === 1'b0);
  phy_hold_datagram = in_frame ? captured.size() : -1;
  $display("[%0.2f us] PHY_CONTROL.reset set, datagram on the wire: %0d", $realtime / 1000.0, phy_hold_datagram);
  #(2.5 * period);
  spi_write(PHY_CONTROL_ADDRESS, 32'h0);
  wait (phy_reset_n === 1'b1);
  event_end = $realtime;
  $display("[%0.2f us] PHY_CONTROL.reset cleared", $realtime / 1000.0);
endtask

// Every datagram equals the model's datagram of its link and frame. The frames completed in the hold are missing,
// as one block of the model's order, and FRAMES_OK still counts them.
task automatic check_phy_hold_traffic();
  int matched[$];
  int missing_first = -1, missing_last = -1, missing = 0, after_release = 0;
  bit block = 1;
  logic [31:0] counters[$];
  longint frames_ok = 0, frames_expected = 0;

  foreach (captured[position]) begin
    logic [7:0] frame[$];
    int match;
    if (frame_fault(captured[position]) != "" || trailing(captured[position])) begin
      compare_datagram(position, captured[position], expected.size());
      continue;
    end
    frame = captured[position].bytes[8:$];
    match = expected_position(frame[42], {frame[46], frame[47], frame[48], frame[49]});
    check(match >= 0, $sformatf("datagram %0d (link %0d frame %0d) is in the model's list", position, frame[42],
                                {frame[46], frame[47], frame[48], frame[49]}));
    if (match < 0) continue;
    compare_datagram(position, captured[position], match);
    matched.push_back(match);
    if (captured[position].start > phy_pin_rose_at) after_release++;
  end

  foreach (expected[position]) begin
    bit found = 0;
    foreach (matched[index]) if (matched[index] == position) found = 1;
    if (!found) begin
      if (missing_first < 0) missing_first = position;
      else if (position != missing_last + 1) block = 0;
      missing_last = position;
      missing++;
    end
  end

  check(phy_pin_fell_at >= 0 && phy_pin_rose_at > phy_pin_fell_at,
        $sformatf("phy_reset_n held low by PHY_CONTROL.reset for %0.2f us", (phy_pin_rose_at - phy_pin_fell_at) / 1000.0));
  check(phy_hold_datagram >= 0 && phy_hold_datagram < captured.size()
        && frame_fault(captured[phy_hold_datagram]) == "" && captured[phy_hold_datagram].finish > phy_pin_fell_at,
        $sformatf("the datagram on the wire when phy_reset_n falls is finished (datagram %0d)", phy_hold_datagram));
  check(tx_starts_in_phy_reset == 0,
        $sformatf("no preamble on RGMII_TX_CTL later than %0.0f ns after PHY_CONTROL.reset lowers phy_reset_n (%0d started, first %0.2f us after the fall)",
                  PHY_GATE_GRACE_NS, tx_starts_in_phy_reset, (first_start_in_phy_reset - phy_pin_fell_at) / 1000.0));
  check(missing >= 2 && block, $sformatf("the frames completed in the hold are dropped, %0d datagrams from model position %0d, %s",
                                         missing, missing_first, block ? "in one block" : "not in one block"));

  check(after_release >= 3, $sformatf("traffic resumes after the release: %0d datagrams equal the model", after_release));

  spi_read_words(16'h0100, 16, counters);
  for (int link = 0; link < LINKS; link++) frames_ok += counters[4 * link];
  foreach (expected[position]) if (expected[position].status == 0)
    frames_expected++;
  check(frames_ok == frames_expected, $sformatf("FRAMES_OK counts the dropped frames too: %0d, the model has %0d",
                                                frames_ok, frames_expected));
endtask
