// RATE MONITOR SETTINGS
bit rate_monitor = 0;              // +rates
bit rate_window_open = 0;
realtime rate_window_start = -1, rate_window_end = -1;
realtime rate_locked_at [LINKS];
longint rate_dco_words = 0;
longint rate_frontend_samples = 0;
longint rate_composite_samples = 0;
longint rate_records [LINKS][PASSES];
longint rate_locked_records [LINKS][PASSES];
localparam logic [15:0] RATE_BASE_PORT = 16'h1770;   // UDP_PORTS.base_port as configured above

initial begin
  rate_monitor = $test$plusargs("rates");
  foreach (rate_locked_at[link]) rate_locked_at[link] = -1;
  foreach (rate_records[link, pass]) begin
    rate_records[link][pass] = 0;
    rate_locked_records[link][pass] = 0;
  end
end

// WINDOW COUNTS
always @(posedge dut.clk_capture) if (rate_window_open && dut.sample_strobe) rate_frontend_samples++;

always @(posedge dut.clk_dsp) if (rate_window_open) begin
  if (dut.composite.strobe) rate_composite_samples++;
  for (int link = 0; link < LINKS; link++)
    for (int pass = 0; pass < PASSES; pass++)
      if (dut.u_core.decisions[link][pass].strobe) begin
        rate_records[link][pass]++;
        if (dut.u_core.decisions[link][pass].locked) rate_locked_records[link][pass]++;
      end
end

// FIRST LOCK OF EACH LINK
always @(posedge dut.clk_dsp) if (rate_monitor && adc_start >= 0)
  for (int link = 0; link < LINKS; link++)
    if (rate_locked_at[link] < 0 && dut.u_core.demod_locked[link][PASSES-1]) rate_locked_at[link] = $realtime;

function automatic bit rate_all_locked();
  for (int link = 0; link < LINKS; link++) if (!dut.u_core.demod_locked[link][PASSES-1]) return 0;
  return 1;
endfunction

// WINDOW
// The window opens one frame after every pass-3 demodulator is locked at once and closes at the last composite sample.
initial begin
  realtime frame_period;
  longint first_word;
  #(1.0);
  frame_period = 51.2e3 * slots;
  if (rate_monitor && adc_start >= 0 && !registers_only) begin
    while (!rate_all_locked() && composite_ended_at < 0) #(1000.0);
    if (composite_ended_at < 0) begin
      #(frame_period);

      // The MAC can send while the PHY is still held in reset, and those datagrams would never reach the wire.
      while (phy_reset_n !== 1'b1 && composite_ended_at < 0) #(1000.0);
      first_word = driver_sample;
      rate_window_start = $realtime;
      rate_window_open = 1;
      while (composite_ended_at < 0) #(100.0);
      rate_window_open = 0;
      rate_window_end = $realtime;
      rate_dco_words = driver_sample - first_word;
    end
    while (in_frame) #(100.0);
    report_rates(frame_period);
  end
end

// REPORT
// Datagrams count by their start on TX_CTL inside the window. The per-link rate comes from the spacing of the first
// and last of them, because a count over a window of a few frames is only good to one datagram.
task automatic report_rates(input realtime frame_period);
  real window_us = (rate_window_end - rate_window_start) / 1000.0;
  real composite_start = sample_driven_at.size() > 0 ? sample_driven_at[0] : 0.0;
  real total_datagram_rate = 0.0, total_payload_rate = 0.0;

  check(rate_window_start >= 0, $sformatf("rate window opened: pass-3 lock of links 0 to 3 at %0.1f, %0.1f, %0.1f, %0.1f us",
                                          rate_locked_at[0] / 1000.0, rate_locked_at[1] / 1000.0,
                                          rate_locked_at[2] / 1000.0, rate_locked_at[3] / 1000.0));
  if (rate_window_start < 0) return;

  $display("RATE window_start %0.2f us", (rate_window_start - composite_start) / 1000.0);
  $display("RATE window_length %0.2f us", window_us);
  $display("RATE frame_period %0.2f us", frame_period / 1000.0);
  $display("RATE dco_words %0.6f Msps", rate_dco_words / window_us);
  $display("RATE frontend_samples %0.6f Msps", rate_frontend_samples / window_us);
  $display("RATE composite_samples %0.6f Msps", rate_composite_samples / window_us);

  for (int link = 0; link < LINKS; link++) begin
    int count = 0, port_mismatches = 0;
    int wire_min = 1 << 30, wire_max = 0, payload_min = 1 << 30, payload_max = 0;
    realtime first_start = -1, last_start = -1;
    real datagram_rate = 0.0, payload_rate = 0.0;
    longint payload_bytes = 0;

    $display("RATE link %0d locked_at %0.2f us", link, (rate_locked_at[link] - composite_start) / 1000.0);
    for (int pass = 0; pass < PASSES; pass++) begin
      $display("RATE link %0d pass %0d symbols %0.5f Msym/s", link, pass + 1, rate_records[link][pass] / window_us);
      $display("RATE link %0d pass %0d locked %0.2f %%", link, pass + 1,
               rate_records[link][pass] == 0 ? 0.0 : 100.0 * rate_locked_records[link][pass] / rate_records[link][pass]);
    end

    foreach (captured[position]) begin
      datagram_t datagram = captured[position];
      logic [7:0] frame[$];
      int length;
      if (datagram.start < rate_window_start || datagram.start > rate_window_end || frame_fault(datagram) != "") continue;
      frame = datagram.bytes[8:$];
      if (frame[42] != 8'(link)) continue;
      if ({frame[36], frame[37]} != RATE_BASE_PORT + 16'(link)) port_mismatches++;
      length = {frame[44], frame[45]};
      payload_bytes += length;
      if (length < payload_min) payload_min = length;
      if (length > payload_max) payload_max = length;
      if (datagram.bytes.size() + 12 < wire_min) wire_min = datagram.bytes.size() + 12;
      if (datagram.bytes.size() + 12 > wire_max) wire_max = datagram.bytes.size() + 12;
      if (first_start < 0) first_start = datagram.start;
      last_start = datagram.start;
      count++;
    end
    if (count > 1) begin
      datagram_rate = (count - 1) * 1.0e9 / (last_start - first_start);
      payload_rate = datagram_rate * 8.0 * payload_bytes / count / 1.0e6;
    end
    total_datagram_rate += datagram_rate;
    total_payload_rate += payload_rate;

    $display("RATE link %0d datagrams %0d count", link, count);
    $display("RATE link %0d missing_frames %0d count", link,
             count > 1 ? $rtoi((last_start - first_start) / frame_period + 0.5) + 1 - count : 0);
    $display("RATE link %0d port_mismatches %0d count", link, port_mismatches);
    $display("RATE link %0d wire_bytes_min %0d byte_times", link, count > 0 ? wire_min : 0);
    $display("RATE link %0d wire_bytes_max %0d byte_times", link, wire_max);
    $display("RATE link %0d payload_bytes_min %0d bytes", link, count > 0 ? payload_min : 0);
    $display("RATE link %0d payload_bytes_max %0d bytes", link, payload_max);
    $display("RATE link %0d datagram_rate %0.3f per_s", link, datagram_rate);
    $display("RATE link %0d payload_rate %0.4f Mb/s", link, payload_rate);
  end

  $display("RATE total datagram_rate %0.3f per_s", total_datagram_rate);
  $display("RATE total payload_rate %0.4f Mb/s", total_payload_rate);
endtask
