// LATENCY SETTINGS
real latency_limit_us = 500.0;
real latency_spread_limit_us = 40.0;
int latency_corrupt = -1;          // expected datagram whose frame is taken to end 2,000 samples early
bit latency_arp = 0;               // ARP requests aimed just ahead of datagrams
int latency_queue_needed = 0;      // data datagrams that must follow one ARP reply back to back
int delays_rejected_after = -1;    // datagram count after which rejected DELAYS writes are made

initial begin
  void'($value$plusargs("latency_limit_us=%f", latency_limit_us));
  void'($value$plusargs("latency_corrupt=%d", latency_corrupt));
  latency_arp = $test$plusargs("latency_arp");
  void'($value$plusargs("latency_queue=%d", latency_queue_needed));
  void'($value$plusargs("delays_rejected_after=%d", delays_rejected_after));
end

// FRAME ENDS
// Composite sample that carries the last symbol of every transmitted frame, keyed by link and frame, and the
// frame of each counter. The model's transmitted frame of each expected datagram names pilot-only frames, whose
// counter is zero.
longint frame_end_sample [longint];
longint frame_of_count [longint];
int model_link [$];
int model_frame [$];
bit frame_ends_read = 0;

function automatic longint frame_key(input int link, input longint number);
  return (longint'(link) << 32) | (number & 64'hFFFF_FFFF);
endfunction

initial begin
  #(0.4);
  if (!registers_only && adc_start >= 0) begin
    int file, fields, link, frame, status;
    longint frame_count, last_symbol, sample, key;
    string line;
    file = $fopen({case_dir, "/frame_ends.txt"}, "r");
    check(file != 0, {"frame ends readable in ", case_dir});
    if (file != 0) begin
      while ($fgets(line, file)) begin
        if (line.len() < 2 || line[0] == "#") continue;
        fields = $sscanf(line, "%d %d %d %d %d", link, frame, frame_count, last_symbol, sample);
        check(fields == 5, {"frame end line parsed: ", line});
        if (fields != 5) continue;
        frame_end_sample[frame_key(link, frame)] = sample;
        frame_of_count[frame_key(link, frame_count)] = frame;
      end
      $fclose(file);
    end

    file = $fopen({case_dir, "/datagram_frames.txt"}, "r");
    check(file != 0, {"transmitted frames of the expected datagrams readable in ", case_dir});
    if (file != 0) begin
      while ($fgets(line, file)) begin
        if (line.len() < 2 || line[0] == "#") continue;
        fields = $sscanf(line, "%d %d %d %d", link, frame_count, status, frame);
        check(fields == 4, {"datagram frame line parsed: ", line});
        if (fields != 4) continue;
        model_link.push_back(link);
        model_frame.push_back(frame);
      end
      $fclose(file);
    end
    frame_ends_read = frame_end_sample.num() > 0 && model_frame.size() == expected.size();

    if (latency_corrupt >= 0 && latency_corrupt < model_frame.size()) begin
      key = frame_key(model_link[latency_corrupt], model_frame[latency_corrupt]);
      if (frame_end_sample.exists(key)) frame_end_sample[key] -= 2000;
    end
  end
end

// ARP COLLISIONS
// Every second datagram of the first link to deliver gets an ARP reply aimed just ahead of it. The aim comes
// from that link's earlier datagrams that met no reply, and the request leaves one turnaround before the aim.
// The turnaround is measured first on an idle port.
realtime arp_turnaround = -1;
int arp_requests = 0;

initial begin
  #(1.0);
  if (latency_arp && !registers_only && adc_start >= 0) begin
    real leads_ns [4] = '{40.0, 120.0, 240.0, 400.0};
    int reference_link = -1, reference_count = 0, aimed = -1, aims = 0, seen = 0;
    realtime last_start = -1, sent, period;
    int last_count = -1;

    wait (registers_done && dut.dsp_hold === 1'b0);
    #(20000.0);
    sent = $realtime;
    send_arp_request();
    arp_requests++;
    fork
      wait (arp_replies.size() > 0);
      #(50000.0);
    join_any
    disable fork;
    check(arp_replies.size() > 0, "ARP reply on the idle port");
    if (arp_replies.size() > 0) begin
      arp_turnaround = arp_replies[0].start - sent;
      $display("[%0.2f us] ARP turnaround %0.3f us from request to reply", $realtime / 1000.0, arp_turnaround / 1000.0);

      forever begin
        datagram_t datagram;
        wait (captured.size() > seen);
        datagram = captured[seen];
        seen++;
        if (datagram.bytes.size() <= 51) continue;
        if (reference_link < 0) reference_link = datagram.bytes[50];
        if (datagram.bytes[50] != reference_link) continue;
        reference_count++;
        if (reference_count == aimed) continue;

        if (last_start >= 0 && datagram.start + 2.0 * (datagram.start - last_start) < run_us * 1000.0) begin
          period = (datagram.start - last_start) / (reference_count - last_count);
          aimed = reference_count + 1;
          fork
            automatic realtime wait_ns = datagram.start + period - leads_ns[aims % 4] - arp_turnaround - $realtime;
            begin
              #(wait_ns);
              send_arp_request();
              arp_requests++;
            end
          join_none
          aims++;
        end
        last_start = datagram.start;
        last_count = reference_count;
      end
    end
  end
end

// REJECTED DELAYS
// Writes that break the DELAYS limits, made while datagrams flow. Each must leave the register as it was and
// set INT_STATUS.config_rejected, and the datagrams after them must keep the configured delays.
realtime delays_rejected_at = -1;
int datagrams_at_rejection = 0;

initial begin
  #(1.0);
  if (delays_rejected_after >= 0 && !registers_only && adc_start >= 0) begin
    logic [31:0] configured_delays, delays_read, status;
    logic [31:0] rejected [4] = '{{2'b0, 14'd7419, 2'b0, 14'd8181}, {2'b0, 14'd8181, 2'b0, 14'd7419},
                                  {2'b0, 14'd7421, 2'b0, 14'd8180}, {2'b0, 14'h3FFF, 2'b0, 14'h3FFF}};
    configured_delays = {2'b0, 14'(delay2), 2'b0, 14'(delay1)};

    wait (registers_done && captured.size() > delays_rejected_after);
    spi_read(16'h0024, delays_read);
    spi_read(16'h0200, status);
    check(delays_read == configured_delays && !status[5],
          $sformatf("DELAYS written with D1 %0d and D2 %0d (sum %0d) taken: reads %08h, INT_STATUS %08h", delay1, delay2,
                    delay1 + delay2, delays_read, status));

    foreach (rejected[attempt]) begin
      spi_write(16'h0024, rejected[attempt]);
      spi_read(16'h0024, delays_read);
      spi_read(16'h0200, status);
      check(delays_read == configured_delays && status[5],
            $sformatf("DELAYS write of D1 %0d and D2 %0d rejected: reads %08h, INT_STATUS %08h", rejected[attempt][13:0],
                      rejected[attempt][29:16], delays_read, status));
      spi_write(16'h0200, 32'h20);
    end
    delays_rejected_at = $realtime;
    datagrams_at_rejection = captured.size();
    $display("[%0.2f us] rejected DELAYS writes done after %0d datagrams", $realtime / 1000.0, datagrams_at_rejection);
  end
end

// MEASUREMENT
// The header time is the TXC rise that takes the first nibble of byte 50, the first receiver-header byte.
task automatic check_latency();
  real low [LINKS], high [LINKS];
  int timed [LINKS];
  real all_low = 1.0e9, all_high = -1.0e9;
  int untimed = 0, total = 0, stepped = 0;

  check(frame_ends_read, "frame ends of the case read");
  foreach (timed[link]) begin
    timed[link] = 0;
    low[link] = 1.0e9;
    high[link] = -1.0e9;
  end

  foreach (captured[position]) begin
    datagram_t datagram = captured[position];
    int link, status, match, frame, counted;
    longint frame_count, sample;
    realtime byte_ns, header_at;
    real latency_us;
    if (frame_fault(datagram) != "") continue;

    // After a DELAYS step a pilot-only datagram cannot be paired with its frame, see check_delays_traffic
    if (event_name == "delays_step" && datagram.start >= event_time) begin
      stepped++;
      continue;
    end
    link = datagram.bytes[50];
    status = datagram.bytes[51];
    frame_count = {datagram.bytes[54], datagram.bytes[55], datagram.bytes[56], datagram.bytes[57]};
    frame = -1;

    // The datagram check pairs the datagram with an expected one, by position or after an event by counter
    match = traffic_event() && datagram.start >= event_time ? expected_position(link, frame_count) : position;
    if ((match < 0 || match >= model_frame.size()) && trailing(datagram)) continue;
    if (match >= 0 && match < model_frame.size() && model_link[match] == link) frame = model_frame[match];
    if (status == 0 && frame_of_count.exists(frame_key(link, frame_count))) begin
      counted = int'(frame_of_count[frame_key(link, frame_count)]);
      check(frame < 0 || frame == counted, $sformatf("datagram %0d (link %0d frame %0d) carries frame %0d, the model's %0d",
                                                     position, link, frame_count, counted, frame));
      frame = counted;
    end

    // A frame that the model itself pairs with no transmitted frame, or a damaged one, is listed and left out
    if (frame < 0 && (status != 0 || (match >= 0 && match < model_frame.size()))) begin
      $display("latency of datagram %0d not measured: link %0d frame %0d status %02h is no transmitted frame", position,
               link, frame_count, status);
      untimed++;
      continue;
    end
    check(frame >= 0 && frame_end_sample.exists(frame_key(link, frame)),
          $sformatf("datagram %0d (link %0d frame %0d) is a transmitted frame", position, link, frame_count));
    if (frame < 0 || !frame_end_sample.exists(frame_key(link, frame))) continue;
    sample = frame_end_sample[frame_key(link, frame)];
    check(sample >= 0 && sample < sample_driven_at.size(),
          $sformatf("datagram %0d (link %0d frame %0d): its last symbol's sample %0d was driven", position, link,
                    frame_count, sample));
    if (sample < 0 || sample >= sample_driven_at.size()) continue;

    byte_ns = (datagram.finish - datagram.start) / datagram.bytes.size();
    header_at = datagram.start + 49.5 * byte_ns;
    latency_us = (header_at - sample_driven_at[sample]) / 1000.0;
    check(latency_us <= latency_limit_us, $sformatf("datagram %0d (link %0d frame %0d) latency %0.2f us within %0.1f us",
                                                    position, link, frame_count, latency_us, latency_limit_us));
    timed[link]++;
    total++;
    if (latency_us < low[link]) low[link] = latency_us;
    if (latency_us > high[link]) high[link] = latency_us;
    if (latency_us < all_low) all_low = latency_us;
    if (latency_us > all_high) all_high = latency_us;
  end

  foreach (timed[link])
    if (timed[link] > 0)
      $display("latency link %0d: %0d datagrams, min %0.2f us, max %0.2f us", link, timed[link], low[link], high[link]);
  if (stepped > 0) $display("latency not measured on %0d datagrams after the DELAYS step", stepped);
  check(total > 0, $sformatf("latency measured on %0d datagrams, %0d errored ones left out", total, untimed));
  if (total > 0)
    check(all_high - all_low <= latency_spread_limit_us,
          $sformatf("latency spread %0.2f us (%0.2f to %0.2f us) within %0.1f us", all_high - all_low, all_low, all_high,
                    latency_spread_limit_us));

  if (latency_arp) check_arp_collisions();
  if (delays_rejected_after >= 0) begin
    check(delays_rejected_at >= 0, "rejected DELAYS writes made");
    check(delays_rejected_at >= 0 && captured.size() >= datagrams_at_rejection + 3,
          $sformatf("datagrams after the rejected DELAYS writes: %0d", captured.size() - datagrams_at_rejection));
  end
endtask

// Frames on the wire in order, to find the data datagrams that follow an ARP reply back to back
typedef struct {
  realtime start;
  realtime finish;
  bit arp;
} wire_frame_t;

task automatic check_arp_collisions();
  wire_frame_t frames[$];
  int collisions = 0, longest = 0, faults = 0;

  foreach (arp_replies[position]) begin
    frames.push_back('{arp_replies[position].start, arp_replies[position].finish, 1'b1});
    if (arp_reply_fault(arp_replies[position]) != "") faults++;
  end
  foreach (captured[position]) frames.push_back('{captured[position].start, captured[position].finish, 1'b0});
  frames.sort() with (item.start);

  foreach (frames[position]) if (frames[position].arp) begin
    int behind = 0;
    for (int next = position + 1; next < frames.size() && !frames[next].arp; next++) begin
      if (frames[next].start - frames[next - 1].finish > 160.0) break;
      behind++;
    end
    if (behind > 0) collisions++;
    if (behind > longest) longest = behind;
  end

  $display("ARP: %0d requests, %0d replies, %0d met by a data datagram, at most %0d datagrams back to back behind one",
           arp_requests, arp_replies.size(), collisions, longest);
  check(arp_requests > 1 && arp_replies.size() == arp_requests && faults == 0,
        $sformatf("one correct ARP reply per request: %0d requests, %0d replies, %0d wrong", arp_requests,
                  arp_replies.size(), faults));
  check(collisions > 0 && longest >= latency_queue_needed,
        $sformatf("ARP replies met by data datagrams: %0d, longest run %0d datagrams, %0d needed", collisions, longest,
                  latency_queue_needed));
endtask
