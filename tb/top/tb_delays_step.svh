// DELAYS STEP SETTINGS
int delays_step_d1 = 8180, delays_step_d2 = 7420;
real delays_settle_us = 1000.0;    // after every link is locked in pass 3, before the first step
real delays_hold_us = 4000.0;      // after each of the two steps
real delays_lock_poll_us = 20.0;
string delays_taps = "";           // remodulated links with their answer time, for the windowed suppression
real delays_force_unlock_us = -1;  // forces link 2 pass 3 unlocked for 50 us this long after the first step

initial begin
  string text;
  if ($value$plusargs("delays_step=%s", text)) void'($sscanf(text, "%d:%d", delays_step_d1, delays_step_d2));
  void'($value$plusargs("delays_settle_us=%f", delays_settle_us));
  void'($value$plusargs("delays_hold_us=%f", delays_hold_us));
  void'($value$plusargs("delays_taps=%s", delays_taps));
  void'($value$plusargs("delays_force_unlock_us=%f", delays_force_unlock_us));
end

// REMODULATED LINKS THROUGH THE STEPS
// The model has no DELAYS step, so these records are written apart from the tap comparison, which ends at the
// first step. Each answer is placed by its index near the position that the stage's present delay asks for, and
// keeps the composite count at which it left, because a step back repeats positions.
int delays_file = 0;
longint delays_count = 0;
logic [13:0] delays_d1_seen = '0, delays_d2_seen = '0;
longint delays_applied_at [$];     // composite count at which dsp took each new DELAYS value

function automatic longint delays_position(input logic [15:0] index, input longint target);
  longint base, best;
  base = target - (((target % 65536) + 65536) % 65536);
  best = base + longint'(index);
  if (best - target > 32768) best -= 65536;
  else if (target - best > 32768) best += 65536;
  return best;
endfunction

initial begin
  #(0.5);
  if (delays_taps != "" && !registers_only && adc_start >= 0) begin
    delays_file = $fopen(delays_taps, "w");
    check(delays_file != 0, {"remodulated links through the DELAYS steps writable to ", delays_taps});
    if (delays_file != 0) $fdisplay(delays_file, "# stage link position i q count");
  end
end

// Writing starts once every link is locked, ahead of the settling time, which keeps the file and the run time down.
bit delays_writing = 0;

always @(posedge dut.clk_dsp) if (event_name == "delays_step" && taps_started && !dut.dsp_hold) begin
  longint stage_delay;
  if (dut.dsp_config.delay_d1 != delays_d1_seen || dut.dsp_config.delay_d2 != delays_d2_seen) begin
    if (delays_count > 0) begin
      delays_applied_at.push_back(delays_count);
      if (delays_file != 0)
        $fdisplay(delays_file, "# step %0d %0d %0d", delays_count, dut.dsp_config.delay_d1, dut.dsp_config.delay_d2);
    end
    delays_d1_seen <= dut.dsp_config.delay_d1;
    delays_d2_seen <= dut.dsp_config.delay_d2;
  end
  if (delays_file != 0 && delays_writing) for (int stage = 0; stage < STAGES; stage++) begin
    stage_delay = longint'(dut.dsp_config.delay_d1) + (stage == 1 ? longint'(dut.dsp_config.delay_d2) : 0);
    for (int link = 0; link < LINKS; link++)
      if (dut.u_core.remodulated[stage][link].strobe)
        $fdisplay(delays_file, "%0d %0d %0d %0d %0d %0d", stage + 1, link,
                  delays_position(dut.u_core.remodulated[stage][link].index, delays_count - stage_delay),
                  dut.u_core.remodulated[stage][link].i, dut.u_core.remodulated[stage][link].q, delays_count);
  end
  if (dut.composite.strobe) delays_count++;
end

final if (delays_file != 0) $fclose(delays_file);

// LOCK THROUGH THE STEPS
// Every demodulator locked at the first step must stay locked until the hold after the second step ends, seen both
// on the core's own outputs and in LOCK_STATUS as the host reads it, and LOCK_LOSSES must not move. The end of the
// run is left out, because every link unlocks once the composite ends.
logic [15:0] delays_locked_at_step = '0;
logic [LINKS-1:0][PASSES-1:0] delays_locked_previous = '0;
int delays_falls [LINKS][PASSES];
int delays_status_reads = 0, delays_status_misses = 0;
logic [31:0] delays_losses_before [$], delays_losses_after [$];
bit delays_done = 0;

initial foreach (delays_falls[link, pass]) delays_falls[link][pass] = 0;

always @(posedge dut.clk_dsp) if (event_name == "delays_step" && event_time >= 0 && !delays_done)
  for (int link = 0; link < LINKS; link++)
    for (int pass = 0; pass < PASSES; pass++)
      if (delays_locked_at_step[4 * link + pass] && delays_locked_previous[link][pass] && !dut.u_core.demod_locked[link][pass]) begin
        delays_falls[link][pass]++;
        if (delays_falls[link][pass] == 1)
          $display("[%0.2f us] link %0d pass %0d lost lock after the DELAYS step", $realtime / 1000.0, link, pass + 1);
      end

always @(posedge dut.clk_dsp) delays_locked_previous <= dut.u_core.demod_locked;

initial begin
  #(1.0);
  if (delays_force_unlock_us >= 0 && event_name == "delays_step") begin
    wait (event_time >= 0);
    #(delays_force_unlock_us * 1000.0);
    $display("[%0.2f us] link 2 pass 3 forced unlocked for 50 us", $realtime / 1000.0);
    force dut.u_core.demod_locked[2][2] = 1'b0;
    #(50000.0);
    release dut.u_core.demod_locked[2][2];
  end
end

task automatic delays_poll_lock(input real span_us);
  logic [31:0] status;
  realtime span_end = $realtime + span_us * 1000.0;
  while ($realtime < span_end) begin
    #(delays_lock_poll_us * 1000.0);
    spi_read(16'h0012, status);
    delays_status_reads++;
    if ((status[15:0] & delays_locked_at_step) != delays_locked_at_step) begin
      delays_status_misses++;
      if (delays_status_misses <= 5)
        $display("[%0.2f us] LOCK_STATUS %08h lacks %04h", $realtime / 1000.0, status,
                 delays_locked_at_step & ~status[15:0]);
    end
  end
endtask

// EVENT
// Both delays are stepped together while every link runs, and returned to the configured values, so that the
// configuration check at the end still holds.
task automatic delays_step_event();
  logic [31:0] status;
  realtime give_up = (run_us - 2.0 * delays_hold_us - delays_settle_us) * 1000.0;

  do begin
    #(delays_lock_poll_us * 1000.0);
    spi_read(16'h0012, status);
  end while ((status & 32'h4444) != 32'h4444 && $realtime < give_up);
  $display("[%0.2f us] LOCK_STATUS %08h before the DELAYS step", $realtime / 1000.0, status);
  check((status & 32'h4444) == 32'h4444, $sformatf("every link locked in pass 3 before the DELAYS step: LOCK_STATUS %08h",
                                                   status));
  delays_writing = 1;
  #(delays_settle_us * 1000.0);

  spi_read(16'h0012, status);
  delays_locked_at_step = status[15:0];
  spi_read_words(16'h0110, 16, delays_losses_before);
  event_time = $realtime;
  spi_write(16'h0024, {2'b0, 14'(delays_step_d2), 2'b0, 14'(delays_step_d1)});
  $display("[%0.2f us] DELAYS written with D1 %0d and D2 %0d, LOCK_STATUS %08h", $realtime / 1000.0, delays_step_d1,
           delays_step_d2, status);
  delays_poll_lock(delays_hold_us);

  spi_write(16'h0024, {2'b0, 14'(delay2), 2'b0, 14'(delay1)});
  $display("[%0.2f us] DELAYS written back to D1 %0d and D2 %0d", $realtime / 1000.0, delay1, delay2);
  delays_poll_lock(delays_hold_us);
  spi_read_words(16'h0110, 16, delays_losses_after);
  event_end = $realtime;
  delays_done = 1;
endtask

task automatic delays_step_outcome();
  int falls = 0;
  string list = "", losses = "unchanged";

  check(delays_applied_at.size() == 2, $sformatf("two DELAYS steps taken by dsp: %0d", delays_applied_at.size()));
  foreach (delays_applied_at[step])
    $display("DELAYS step %0d taken at composite sample %0d", step + 1, delays_applied_at[step]);
  if (delays_losses_after != delays_losses_before) losses = "moved";
  foreach (delays_falls[link, pass]) if (delays_falls[link][pass] > 0) begin
    falls += delays_falls[link][pass];
    list = {list, $sformatf(" link %0d pass %0d (%0d)", link, pass + 1, delays_falls[link][pass])};
  end
  check(delays_done && falls == 0 && delays_status_misses == 0 && delays_losses_after == delays_losses_before,
        $sformatf("every demodulator locked at the DELAYS step stays locked: LOCK_STATUS %04h at the step, %0d of %0d reads lack a bit, %0d falls%s, LOCK_LOSSES %s",
                  delays_locked_at_step, delays_status_misses, delays_status_reads, falls, list,
                  losses));
endtask

// DATAGRAMS THROUGH THE STEPS
// Pilot-only datagrams carry no frame counter, and a step repeats or skips pass 3 input by the change of D1 + D2,
// so the datagrams from the first step on cannot be paired with the model's. Those before it must equal the model
// by position, and every link must still deliver well-formed datagrams after the last hold.
task automatic check_delays_traffic();
  int during = 0, fewest = 1 << 30, after [LINKS];
  string counts = "";
  foreach (after[link]) after[link] = 0;
  foreach (captured[position]) begin
    datagram_t datagram = captured[position];
    if (datagram.start < event_time) compare_datagram(position, datagram, position);
    else if (frame_fault(datagram) != "" || datagram.bytes.size() <= 51) begin
      check(0, $sformatf("datagram %0d after the DELAYS step well-formed: %s", position, frame_fault(datagram)));
    end else if (datagram.start < event_end) during++;
    else after[datagram.bytes[50]]++;
  end
  foreach (after[link]) begin
    counts = {counts, $sformatf(" %0d", after[link])};
    if (after[link] < fewest) fewest = after[link];
  end
  $display("datagrams from the first DELAYS step to the end of the hold: %0d", during);
  check(fewest >= 3, $sformatf("datagrams of links 0 to 3 after the DELAYS steps:%s", counts));
endtask
