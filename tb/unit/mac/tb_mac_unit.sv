`timescale 1ns / 1ps
module tb_mac_unit;
  import fsic_pkg::*;

  // RESULTS
  int passed = 0;
  int failed = 0;

  import "DPI-C" function void tb_report(input int passed_count, input int failed_count);
  import "DPI-C" function void model_frame_build(input int link, input int frame_count, input int slots, input int seed,
                                                 input int header_link, input int header_length);
  import "DPI-C" function int model_payload_byte(input int position);
  import "DPI-C" function int model_datagram(input int link, input int status, input int frame_count,
                                             input int destination_mac_high, input int destination_mac_low,
                                             input int source_mac_high, input int source_mac_low, input int source_ip,
                                             input int destination_ip, input int source_port,
                                             input int destination_port_base);
  import "DPI-C" function int model_datagram_byte(input int position);

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL [%0.2f us] %s", $realtime / 1000.0, message);
    end
  endtask

  // CLOCKS
  logic clk = 0, clk_90 = 0, rst = 1;

  always #4.0 clk = ~clk;
  initial begin
    #2.0;
    forever #4.0 clk_90 = ~clk_90;
  end

  // DESCRIPTOR SOURCE AND FRAME BUFFERS
  frame_descriptor_t queue[$];
  logic descriptor_valid, descriptor_ready;
  frame_descriptor_t descriptor;
  logic [7:0] memory [LINKS][2][2048];
  logic [11:0] buffer_address;
  logic [LINKS-1:0][7:0] buffer_data;
  logic [LINKS-1:0][7:0] array_data;
  int taken_count = 0;

  assign descriptor_valid = queue.size() > 0;
  assign descriptor = queue.size() > 0 ? queue[0] : '0;

  // Two read registers, as in the deframer buffer
  always @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) array_data[link] <= memory[link][buffer_address[11]][buffer_address[10:0]];
    buffer_data <= array_data;
    if (descriptor_valid && descriptor_ready) begin
      void'(queue.pop_front());
      taken_count++;
    end
  end

  // RELEASES
  int releases[$];
  realtime release_times[$];
  logic release_valid, release_buffer;
  logic [1:0] release_link;

  int release_leads[$];
  int cycle = 0;
  int last_read_cycle = -1;

  // The last payload byte of the datagram in flight is read when its address is sampled
  always @(posedge clk) begin
    cycle++;
    if (releases.size() < expected.size()
        && buffer_address == {expected[releases.size()].descriptor.buffer,
                              expected[releases.size()].descriptor.length - 11'd1})
      last_read_cycle = cycle;
    if (release_valid) begin
      releases.push_back(4 * release_buffer + release_link);
      release_times.push_back($realtime);
      release_leads.push_back(cycle - last_read_cycle);
    end
  end

  // CONFIGURATION
  logic [47:0] source_mac = 48'h02_00_00_00_00_01, destination_mac = 48'h02_00_00_00_00_02;
  logic [31:0] source_ip = 32'hC0A8_0A01, destination_ip = 32'hC0A8_0A02;
  logic [15:0] source_port = 16'd5000, destination_port_base = 16'd6000;
  logic reset_request = 0;
  logic phy_held = 0;
  logic phy_held_at_dut;
  bit phy_hold_ignored = 0;        // bad input: the DUT never sees the hold

  initial phy_hold_ignored = $test$plusargs("phy_hold_ignored");
  assign phy_held_at_dut = phy_held && !phy_hold_ignored;
  logic arp_toggle = 0, arp_ack_toggle;
  logic quiet;
  logic rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;

  eth_mac_tx dut (
    .clk, .rst, .clk_90,
    .descriptor_valid, .descriptor_ready, .descriptor,
    .buffer_address, .buffer_data,
    .release_valid, .release_link, .release_buffer,
    .source_mac, .destination_mac, .source_ip, .destination_ip, .source_port, .destination_port_base,
    .arp_request_toggle (arp_toggle), .arp_request_mac (48'h02_00_00_00_00_77), .arp_request_ip (32'hC0A8_0A77),
    .arp_ack_toggle,
    .reset_request, .phy_held (phy_held_at_dut), .quiet,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // TX_CTL RISES
  // Every frame starts with a rise of TX_CTL at the pins.
  realtime last_tx_rise = -1;
  int tx_rises = 0;

  always @(posedge rgmii_tx_ctl) begin
    last_tx_rise = $realtime;
    tx_rises++;
  end

  // RGMII CAPTURE
  typedef struct {
    logic [7:0] bytes[$];
    realtime start;
    realtime finish;
    int error_bytes;
  } datagram_t;

  datagram_t captured[$];
  datagram_t current;
  bit in_frame = 0;
  logic [3:0] low_nibble;
  logic tx_enable;
  int gaps[$];
  int gap_bytes = 0;
  int idle_activity = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    tx_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (tx_enable) begin
      if (!in_frame) begin
        current.bytes = {};
        current.start = $realtime;
        current.error_bytes = 0;
        in_frame = 1;
        if (captured.size() > 0) gaps.push_back(gap_bytes);
      end
      current.bytes.push_back({rgmii_txd, low_nibble});
      if (tx_enable ^ rgmii_tx_ctl) current.error_bytes++;
    end else begin
      if (in_frame) begin
        current.finish = $realtime;
        captured.push_back(current);
        in_frame = 0;
        gap_bytes = 0;
      end
      gap_bytes++;
      if (rgmii_tx_ctl || low_nibble != 4'h0 || rgmii_txd != 4'h0) begin
        if (idle_activity == 0)
          $display("[%0.3f us] idle byte with TX_CTL %0d, TXD %h %h", $realtime / 1000.0, rgmii_tx_ctl, low_nibble, rgmii_txd);
        idle_activity++;
      end
    end
  end

  // EXPECTED DATAGRAMS
  typedef struct {
    frame_descriptor_t descriptor;
    logic [7:0] bytes[$];
  } expected_t;

  expected_t expected[$];

  task automatic offer(input int link, input int half, input int slots, input int frame_count, input int status);
    frame_descriptor_t entry;
    expected_t line_datagram;
    int length = 120 * slots - 12;
    int size;
    model_frame_build(link, frame_count, slots, frame_count + 17 * link, -1, -1);
    for (int position = 0; position < length; position++) memory[link][half][position] = 8'(model_payload_byte(position));
    size = model_datagram(link, status, frame_count, int'(destination_mac[47:32]), int'(destination_mac[31:0]),
                          int'(source_mac[47:32]), int'(source_mac[31:0]), int'(source_ip), int'(destination_ip),
                          int'(source_port), int'(destination_port_base));
    for (int position = 0; position < size; position++) line_datagram.bytes.push_back(8'(model_datagram_byte(position)));
    entry.link = 2'(link);
    entry.buffer = 1'(half);
    entry.length = 11'(length);
    entry.frame_count = 32'(frame_count);
    entry.status = 8'(status);
    line_datagram.descriptor = entry;
    expected.push_back(line_datagram);
    queue.push_back(entry);
  endtask

  task automatic compare(input int position, input string label);
    int first_difference = -1;
    if (position >= captured.size() || position >= expected.size()) begin
      check(0, $sformatf("%s: datagram %0d missing (%0d captured)", label, position, captured.size()));
      return;
    end
    if (captured[position].bytes.size() != expected[position].bytes.size())
      first_difference = captured[position].bytes.size() < expected[position].bytes.size() ?
                         captured[position].bytes.size() : expected[position].bytes.size();
    foreach (captured[position].bytes[offset])
      if (offset < expected[position].bytes.size() && captured[position].bytes[offset] != expected[position].bytes[offset]) begin
        first_difference = offset;
        break;
      end
    check(first_difference < 0 && captured[position].error_bytes == 0,
          $sformatf("%s: datagram %0d (%0d bytes) equals the model byte for byte%s", label, position,
                    captured[position].bytes.size(), first_difference < 0 ? "" :
                    $sformatf(", first difference at wire byte %0d", first_difference)));
  endtask

  // MAIN SEQUENCE
  int count;
  realtime request_time;

  initial begin
    #(30.0);
    @(posedge clk);
    rst <= 1'b0;

    // Back-to-back datagrams of every length, in descriptor order
    offer(2, 1, 1, 7, 0);
    offer(0, 0, 2, 8, 1);
    offer(3, 1, 12, 9, 2);
    offer(1, 0, 1, 32'h7FFF_FFF0, 3);
    wait (captured.size() == 4);
    #(200.0);
    for (int position = 0; position < 4; position++) compare(position, "back to back");
    foreach (gaps[position]) check(gaps[position] == 12, $sformatf("inter-frame gap %0d is %0d bytes", position, gaps[position]));
    for (int position = 1; position < 4; position++)
      check($rtoi((captured[position].start - captured[position - 1].start) / 8.0 + 0.5) ==
            74 + int'(expected[position - 1].descriptor.length),
            $sformatf("preamble to preamble %0d is 74 + L byte times", position));
    check(releases.size() == 4, $sformatf("%0d releases for 4 datagrams", releases.size()));
    foreach (releases[position])
      if (position < 4) begin
        check(releases[position] == 4 * expected[position].descriptor.buffer + expected[position].descriptor.link,
              $sformatf("release %0d names link %0d half %0d", position, releases[position] % 4, releases[position] / 4));
        // The last FCS byte is at the pins during the 8 ns before finish, the release comes while it is on its way.
        check(release_times[position] > captured[position].finish - 80.0 && release_times[position] <= captured[position].finish,
              $sformatf("release %0d %0.1f ns before the end of the last FCS byte at the pins", position,
                        captured[position].finish - release_times[position]));
      end
    check(idle_activity == 0, "TX_CTL and TXD low between datagrams");

    // Addresses are sampled when a descriptor is taken
    offer(1, 1, 2, 20, 0);
    wait (in_frame);
    source_ip = 32'h0A00_0001;
    destination_port_base = 16'hFFFE;
    offer(3, 0, 1, 21, 0);
    wait (captured.size() == 6);
    #(200.0);
    compare(4, "addresses changed during a datagram");
    compare(5, "next datagram with the new addresses and a port that wraps");

    // Reset request during a datagram: finished, then quiet, no new descriptor
    offer(0, 1, 12, 30, 0);
    offer(2, 0, 1, 31, 0);
    wait (in_frame);
    #(1000.0);
    reset_request <= 1'b1;
    request_time = $realtime;
    count = taken_count;
    wait (quiet === 1'b1 || $realtime - request_time > 14_000.0);
    check(quiet === 1'b1 && !in_frame && captured.size() == 7, "quiet after the datagram in flight is finished");
    check($realtime - request_time < 12_100.0, $sformatf("quiet %0.2f us after the request", ($realtime - request_time) / 1000.0));
    check($realtime - captured[$].finish >= 11 * 8.0, $sformatf("quiet %0.1f ns after the datagram ends, the gap is 96 ns",
          $realtime - captured[$].finish));
    compare(6, "datagram finished under a reset request");
    check(taken_count == count, "no descriptor taken while the reset is requested");
    @(posedge clk);
    rst <= 1'b1;
    repeat (50) @(posedge clk);
    check(rgmii_tx_ctl === 1'b0 && rgmii_txd === 4'h0, "outputs low during the eth_tx reset");
    count = 0;
    repeat (8) @(rgmii_txc) count++;
    check(count == 8, "TXC keeps running during the reset");
    reset_request <= 1'b0;
    rst <= 1'b0;
    wait (captured.size() == 8);
    #(200.0);
    compare(7, "descriptor offered in the first cycle after the reset");

    // Withdrawn request
    offer(1, 1, 12, 40, 0);
    offer(0, 0, 1, 41, 0);
    wait (in_frame);
    reset_request <= 1'b1;
    #(3000.0);
    reset_request <= 1'b0;
    wait (captured.size() == 10);
    #(200.0);
    compare(8, "datagram during a withdrawn request");
    compare(9, "next descriptor after the withdrawal");
    check(release_leads.size() >= 10, $sformatf("%0d releases for 10 whole datagrams", release_leads.size()));
    foreach (release_leads[position])
      if (position < 10)
        // release_valid rises on the seventh edge after the one that samples the last payload address and is
        // first seen high on the eighth
        check(release_leads[position] == 8, $sformatf("release %0d seen %0d edges after the last payload read, expected 8",
                                                      position, release_leads[position]));

    // Reset alone in mid-datagram without a request: the datagram stops, the next one is whole
    offer(3, 1, 12, 50, 0);
    wait (in_frame);
    #(2000.0);
    @(posedge clk);
    rst <= 1'b1;
    queue.delete();
    repeat (10) @(posedge clk);
    check(rgmii_tx_ctl === 1'b0, "TX_CTL low at once in an eth_tx reset");
    rst <= 1'b0;
    offer(2, 1, 2, 51, 0);
    wait (captured.size() == 12);
    #(200.0);
    check(captured[10].bytes.size() < expected[10].bytes.size(), "datagram cut by a forced reset is short (no request)");
    compare(11, "first datagram after a forced reset");

    // PHY held in reset: the datagram on the wire is finished, the waiting one is dropped and released
    offer(1, 0, 2, 60, 0);
    offer(0, 1, 1, 61, 0);
    wait (in_frame);
    phy_held <= 1'b1;
    count = releases.size();
    wait (!in_frame);
    #(3000.0);
    check(captured.size() == 13 && queue.size() == 0,
          $sformatf("no datagram starts while the PHY is held, the waiting one is taken (%0d captured, %0d waiting)",
                    captured.size(), queue.size()));
    check(releases.size() == count + 2, $sformatf("both halves released while the PHY is held (%0d)", releases.size() - count));
    phy_held <= 1'b0;
    expected.delete(13);
    offer(2, 0, 1, 62, 0);
    wait (captured.size() >= 14);
    #(200.0);
    compare(12, "datagram on the wire when the PHY hold rises");
    compare(13, "first datagram after the PHY hold");

    // eth_tx reset in every cycle around a send start
    // The reset meets the descriptor from the cycle it is offered to past the send start, and the queue is emptied
    // while in reset. A start kept across the reset would put a preamble on the wire after the release.
    #(2000.0);
    for (int offset = 0; offset < 12; offset++) begin
      realtime released;
      offer(1, 0, 1, 70 + offset, 0);
      repeat (offset) @(posedge clk);
      rst <= 1'b1;
      queue.delete();
      repeat (4) @(posedge clk);
      rst <= 1'b0;
      @(posedge clk);
      released = $realtime;
      #(3000.0);
      check(last_tx_rise < released, $sformatf("no frame starts after an eth_tx reset %0d cycles after the offer", offset));
    end
    expected.delete();
    captured.delete();

    // PHY hold in every cycle around a send start
    // From the edge that first samples phy_held, at most 7 cycles (56 ns) may pass before a frame is stopped at the
    // pins: 100 ns after the PHY_CONTROL write less one ctrl cycle for the register and two eth_tx flops for the
    // synchronizer.
    for (int offset = 0; offset < 12; offset++) begin
      realtime held_at;
      count = tx_rises;
      offer(2, 1, 1, 90 + offset, 0);
      repeat (offset) @(posedge clk);
      phy_held <= 1'b1;
      @(posedge clk);
      held_at = $realtime;
      #(3000.0);
      check(last_tx_rise <= held_at + 7 * 8.0 || tx_rises == count,
            $sformatf("no frame starts later than 7 cycles after the PHY hold, held %0d cycles after the offer (%0.1f ns)",
                      offset, last_tx_rise - held_at));
      check(queue.size() == 0 && !in_frame, $sformatf("the held descriptor is taken and dropped (offset %0d)", offset));
      phy_held <= 1'b0;
      #(2000.0);
    end

    // ARP request while the PHY is held: dropped, not answered after the release
    count = tx_rises;
    phy_held <= 1'b1;
    repeat (4) @(posedge clk);
    arp_toggle <= ~arp_toggle;
    #(5000.0);
    check(tx_rises == count, "no ARP reply starts while the PHY is held");
    phy_held <= 1'b0;
    #(5000.0);
    check(tx_rises == count, "the ARP request taken in the hold is not answered after the release");
    check(arp_ack_toggle == arp_toggle, "the ARP request taken in the hold is acknowledged");
    arp_toggle <= ~arp_toggle;
    #(5000.0);
    check(tx_rises == count + 1, $sformatf("an ARP request after the release is answered (%0d frames)", tx_rises - count));

    $display("[%0.1f us] done", $realtime / 1000.0);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2.0e6);
    check(0, "time-out");
    $finish;
  end

  final tb_report(passed, failed);

endmodule
