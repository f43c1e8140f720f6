// ACCESS RUN SETTINGS
real first_access_delay_us = 0.0;    // bad input: the access comes this much later
bit first_access_expect_reset = 0;   // bad input: the check expects capture still in reset
bit skip_rewrite = 0;                // bad input: no configuration after the ctrl reset
bit cut_request_early = 0;           // bad input: the request ends before the eth_rx reset lands
bit eth_tx_release_early = 0;        // bad input: eth_tx leaves reset at once, before a frame completes

initial begin
  void'($value$plusargs("first_access_delay_us=%f", first_access_delay_us));
  first_access_expect_reset = $test$plusargs("first_access_expect_reset");
  skip_rewrite = $test$plusargs("skip_rewrite");
  cut_request_early = $test$plusargs("cut_request_early");
  eth_tx_release_early = $test$plusargs("eth_tx_release_early");
end

// FIRST CYCLE AFTER CAPTURE AND DSP RESETS
// The transfer starts on the domain's first edge after its release. The bus must be free by then, because the
// event sequence clears the reset bit in a transfer of its own.
realtime first_access_at = -1;
realtime first_access_release = -1;
bit first_access_bus_busy = 0;
logic [31:0] first_access_words[$];

initial begin
  #(1.0);
  if (event_name == "capture_reset" || event_name == "dsp_reset") begin
    wait (event_time >= 0);
    if (event_name == "capture_reset") begin
      @(posedge dut.capture_hold);
      @(negedge dut.capture_hold);
      first_access_release = $realtime;
      @(posedge dut.clk_capture);
    end else begin
      @(posedge dut.dsp_hold);
      @(negedge dut.dsp_hold);
      first_access_release = $realtime;
      @(posedge dut.clk_dsp);
    end
    #(first_access_delay_us * 1000.0);
    first_access_bus_busy = spi_master_cs_n !== 1'b1;
    first_access_at = $realtime;
    $display("[%0.2f us] first-cycle read %0.1f ns after the release of %s", $realtime / 1000.0,
             first_access_at - first_access_release, event_name);
    spi_read_words(16'h0011, 2, first_access_words);
  end
end

task automatic check_first_access();
  string domain = event_name == "capture_reset" ? "capture" : "dsp";
  check(first_access_at >= 0 && !first_access_bus_busy,
        $sformatf("SPI bus free for a read in the first %s cycle after its reset", domain));
  if (first_access_words.size() != 2) return;
  check(first_access_words[0][1:0] == {1'b0, first_access_expect_reset} && first_access_words[0][10] == 1'b0,
        $sformatf("RESET_STATUS read from the first %s cycle shows capture and dsp running: %08h", domain,
                  first_access_words[0]));
  if (event_name == "dsp_reset")
    check(first_access_words[1] == 32'h0, $sformatf("LOCK_STATUS read from the first dsp cycle is clear: %08h",
                                                    first_access_words[1]));
endtask

// CTRL RESET
// reset_n falls in the gap between datagrams while a long read is on the bus. The master raises CS_N while
// reset_n is low, as the master rules ask, and starts the ID read on the first ctrl edge after the release.
int ctrl_pin_faults = 0;
logic [31:0] id_after_ctrl_reset;
realtime id_read_after_release = -1;
logic [31:0] reset_values[$];

task automatic ctrl_reset_event();
  logic [31:0] discard[$];
  logic [31:0] words_after[$];
  event_time = $realtime;
  fork
    spi_read_words(16'h0100, 16, discard);
    #(5000.0);
  join_any
  disable fork;
  reset_n = 1'b0;
  #(20.0);
  spi_master_cs_n = 1'b1;
  spi_master_sclk = 1'b0;
  spi_master_mosi = 1'b0;

  // Pins while reset_n is low
  repeat (100) begin
    #(19.0);
    if (spi_miso !== 1'b0 || irq_n !== 1'b1 || rgmii_tx_ctl !== 1'b0 || rgmii_txd !== 4'h0 || phy_reset_n !== 1'b0)
      ctrl_pin_faults++;
  end
  reset_n = 1'b1;

  // ID in the first ctrl cycle, then the registers at their reset values
  wait (dut.rst_ctrl === 1'b0);
  id_read_after_release = $realtime;
  @(posedge dut.clk_ctrl);
  id_read_after_release = $realtime - id_read_after_release;
  spi_read(16'h0000, id_after_ctrl_reset);
  spi_read_words(16'h0020, 5, reset_values);

  // The datapath settings go back first, well inside the 100 us before the recovery releases dsp, because
  // SLOTS_PER_FRAME must not change while the links run.
  if (!skip_rewrite) begin
    spi_write(16'h0023, 32'(slots));
    spi_write(16'h0022, 32'(pilot_only));
    spi_write(16'h0024, {2'b0, 14'(delay2), 2'b0, 14'(delay1)});
  end
  spi_read_words(16'h0030, 5, words_after);
  reset_values = {reset_values, words_after};
  spi_read_words(16'h0040, 7, words_after);
  reset_values = {reset_values, words_after};
  spi_read_words(16'h0201, 1, words_after);
  reset_values = {reset_values, words_after};
  spi_read(16'h0002, value);
  reset_values.push_back(value);
  if (!skip_rewrite) begin
    words_after = {32'h0000_0200, 32'h0000_0001, 32'h0000_0200, 32'h0000_0002, 32'hC0A8_0A01, 32'hC0A8_0A02,
                   32'h1388_1770};
    spi_write_words(16'h0040, words_after);
    spi_write(16'h0201, 32'h3F);
  end
  event_end = $realtime;
endtask

// Reset values of the configuration list, in the order of read_configuration, then SCRATCH
logic [31:0] configuration_reset[$] = '{
  register_map_pkg::RESET_LINK_ENABLE, register_map_pkg::RESET_REMOD_ENABLE, register_map_pkg::RESET_MODE,
  register_map_pkg::RESET_SLOTS_PER_FRAME, register_map_pkg::RESET_DELAYS,
  register_map_pkg::RESET_DESKEW, register_map_pkg::RESET_DESKEW_FRAME, register_map_pkg::RESET_FRONTEND_CONTROL,
  register_map_pkg::RESET_IQ_CORRECTION, register_map_pkg::RESET_GAIN,
  register_map_pkg::RESET_MAC_SOURCE_HIGH, register_map_pkg::RESET_MAC_SOURCE_LOW,
  register_map_pkg::RESET_MAC_DESTINATION_HIGH, register_map_pkg::RESET_MAC_DESTINATION_LOW,
  register_map_pkg::RESET_IP_SOURCE, register_map_pkg::RESET_IP_DESTINATION, register_map_pkg::RESET_UDP_PORTS,
  register_map_pkg::RESET_INT_MASK, register_map_pkg::RESET_SCRATCH};

// ETH_TX RESET HELD OVER A FRAME
// The request lands in the gap, so eth_tx enters reset at once, and stays set until one frame has completed in
// the deframer. Its descriptor waits there and must leave as a datagram when eth_tx leaves reset. A second
// completion in the reset would fill both halves and overflow the frame after it, as the specification says.
realtime eth_tx_released_at = -1;
int eth_tx_datagrams_in_reset = 0;
int frames_completed_in_reset = 0;

task automatic eth_tx_hold_event();
  wait (!in_frame);
  event_time = $realtime;
  spi_write(16'h0010, 32'h4);
  wait (dut.rst_eth_tx === 1'b1);
  eth_tx_reset_rise = $realtime;
  if (!eth_tx_release_early) begin
    do @(posedge dut.clk_dsp); while (dut.frame_ok == '0 && dut.crc_error == '0);
    frames_completed_in_reset++;
    #(10000.0);
  end
  eth_tx_datagrams_in_reset = captured.size();
  fork
    spi_write(16'h0010, 32'h0);
    begin
      @(negedge dut.rst_eth_tx);
      eth_tx_released_at = $realtime;
    end
  join
  event_end = $realtime;
endtask

// ETH_RX RESET INSIDE A FRAME
// The reset lands in the middle of an ARP request, which must be dropped. A second request starts on the first
// RXC edge after the release and must be answered.
realtime cut_request_start = -1, cut_request_end = -1, eth_rx_reset_at = -1;

task automatic eth_rx_cut_event();
  event_time = $realtime;
  fork
    spi_write(16'h0010, 32'h8);
    begin
      // The write takes effect about 7.07 us after the transfer starts, 0.3 us into the 0.58 us request.
      #(cut_request_early ? 6000.0 : 6780.0);
      cut_request_start = $realtime;
      send_arp_request();
      cut_request_end = $realtime;
    end
    begin
      wait (dut.rst_eth_rx === 1'b1);
      eth_rx_reset_at = $realtime;
    end
  join
  #(2000.0);
  fork
    spi_write(16'h0010, 32'h0);
    begin
      @(negedge dut.rst_eth_rx);
      arp_sent_after_reset = $realtime;
      send_arp_request();
    end
  join
  event_end = $realtime;
endtask

task automatic access_event();
  case (event_name)
    "ctrl_reset": ctrl_reset_event();
    "eth_tx_hold": eth_tx_hold_event();
    "eth_rx_cut": eth_rx_cut_event();
    default: check(0, {"known event ", event_name});
  endcase
endtask

// OUTCOMES
task automatic access_event_outcome();
  case (event_name)
    "capture_reset", "dsp_reset": check_first_access();

    "ctrl_reset": begin
      check(ctrl_pin_faults == 0, $sformatf("while reset_n is low spi_miso, rgmii_tx_ctl, rgmii_txd and phy_reset_n are low and irq_n high (%0d faults)",
                                            ctrl_pin_faults));
      check(id_after_ctrl_reset == 32'h4653_4943 && id_read_after_release < 25.0,
            $sformatf("ID read in the first ctrl cycle after reset_n: %08h, started %0.1f ns after the release",
                      id_after_ctrl_reset, id_read_after_release));
      check(reset_values.size() == configuration_reset.size(), "configuration read after reset_n");
      foreach (reset_values[position])
        if (position < configuration_reset.size())
          check(reset_values[position] == configuration_reset[position],
                $sformatf("configuration word %0d reads its reset value after reset_n: %08h, reset value %08h", position,
                          reset_values[position], configuration_reset[position]));
      check(capture_resets_after_event == 1 && dsp_holds_after_event == 1 && eth_tx_reset_rise >= 0,
            $sformatf("reset_n reset capture (%0d), dsp (%0d) and eth_tx", capture_resets_after_event,
                      dsp_holds_after_event));
    end

    "eth_tx_hold": begin
      int first_after = -1;
      foreach (captured[position])
        if (first_after < 0 && captured[position].start > eth_tx_released_at) first_after = position;
      check(eth_tx_released_at > 0, $sformatf("eth_tx held in reset for %0.2f us over %0d frame completions",
                                              (eth_tx_released_at - eth_tx_reset_rise) / 1000.0,
                                              frames_completed_in_reset));
      check(first_after == eth_tx_datagrams_in_reset && (first_after < 1 || captured[first_after - 1].start < eth_tx_reset_rise),
            $sformatf("no datagram while eth_tx is in reset (%0d before the release, the first after it is %0d)",
                      eth_tx_datagrams_in_reset, first_after));
      check(first_after >= 0 && captured[first_after].start - eth_tx_released_at <= 2400.0,
            $sformatf("the descriptor that waited in the deframer leaves within 2.4 us of the eth_tx release: %0.2f us",
                      first_after >= 0 ? (captured[first_after].start - eth_tx_released_at) / 1000.0 : -1.0));
      check(compared_count() == expected.size(), $sformatf("%0d datagrams captured, %0d expected", compared_count(),
                                                          expected.size()));
      check(capture_resets_after_event == 0 && dsp_holds_after_event == 0, "capture and dsp not reset by eth_tx");
    end

    "eth_rx_cut": begin
      check(eth_rx_reset_at > cut_request_start && eth_rx_reset_at < cut_request_end,
            $sformatf("eth_rx reset lands inside the ARP request, %0.2f us after its start",
                      (eth_rx_reset_at - cut_request_start) / 1000.0));
      check(arp_replies.size() == 1, $sformatf("one ARP reply for the cut request and the one after the reset, %0d seen",
                                               arp_replies.size()));
      if (arp_replies.size() > 0)
        check(arp_replies[0].start > arp_sent_after_reset && arp_reply_fault(arp_replies[0]) == "",
              {"ARP reply to the request in the first eth_rx cycle is correct",
               arp_reply_fault(arp_replies[0]) == "" ? "" : {": ", arp_reply_fault(arp_replies[0])}});
      check(compared_count() == expected.size(), $sformatf("%0d datagrams captured, %0d expected", compared_count(),
                                                          expected.size()));
      check(capture_resets_after_event == 0 && dsp_holds_after_event == 0 && eth_tx_reset_rise < 0,
            "capture, dsp and eth_tx not reset by eth_rx");
    end
  endcase
endtask

`include "phy_mdio.svh"
`include "tb_mdio.svh"
`include "tb_snapshot.svh"
