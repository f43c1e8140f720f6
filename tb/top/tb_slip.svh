// WORD SLIP SETTINGS
real slip_at_us = -1.0;            // slip at a fixed time, without the event sequence
bit slip_pass_shifted = 0;         // keeps the capture from dropping its held words, for the failure evidence

initial begin
  void'($value$plusargs("slip_at_us=%f", slip_at_us));
  slip_pass_shifted = $test$plusargs("slip_pass_shifted");
  #(1.0);
  if (slip_pass_shifted) force dut.u_capture.slip = 1'b0;
  if (slip_at_us >= 0.0) begin
    #(slip_at_us * 1000.0 - 1.0);
    slip_request = 1;
  end
end

// SAMPLES AFTER THE SLIP
// Every real code that leaves the FIFO between the slip and the dsp hold is sorted by what it carries: the next
// driven sample, another driven sample within 64 (a read of an emptied FIFO), or no driven sample at all, which
// is a shifted word. Samples are taken on the falling edge, when the composite tap has counted every strobe but
// this one.
int slip_in_sequence = 0, slip_stale = 0, slip_shifted = 0;
realtime slip_hold_at = -1, slip_release_at = -1;
bit slip_alignment_lost = 0;
logic slip_offset_before;
logic [23:0] slip_codes_after [$];
longint slip_driven_after = -1;    // composite sample on the pins when the first code after the recovery leaves

function automatic bit driven_near(input logic [23:0] code, input int count);
  for (int sample = count - 64; sample <= count + 64; sample++)
    if (sample >= 0 && file_code(sample) == code) return 1;
  return 0;
endfunction

always @(posedge dut.dsp_hold) if (slip_at >= 0 && slip_hold_at < 0) slip_hold_at = $realtime;
always @(negedge dut.dsp_hold) if (slip_hold_at >= 0 && slip_release_at < 0) slip_release_at = $realtime;
always @(negedge dut.adc_aligned) if (slip_at >= 0 && slip_hold_at < 0) slip_alignment_lost = 1;

always @(negedge dut.clk_dsp)
  if (slip_at >= 0 && !dut.dsp_hold && dut.sample_phase && dut.fifo_centred) begin
    logic [23:0] code;
    code = {dut.fifo_q, dut.fifo_i};
    if (slip_hold_at < 0) begin
      if (code == file_code(fifo_count)) slip_in_sequence++;
      else if (driven_near(code, fifo_count)) slip_stale++;
      else begin
        slip_shifted++;
        if (slip_shifted <= 5)
          $display("[%0.2f us] shifted sample at FIFO count %0d: codes %03h %03h", $realtime / 1000.0, fifo_count,
                   dut.fifo_i, dut.fifo_q);
      end
    end else if (slip_release_at >= 0 && slip_codes_after.size() < 4000) begin
      if (slip_codes_after.size() == 0) slip_driven_after = driver_sample - adc_start;
      slip_codes_after.push_back(code);
    end
  end

// EVENT
// The slip is taken at the next sample boundary. The DCO keeps running, so the loss can only come from the FIFO
// window, and the recovery waits the steady period from the loss.
task automatic apply_slip();
  slip_offset_before = dut.u_capture.offset;
  slip_request = 1;
  wait (slip_at >= 0);
  event_time = slip_at;
  fork
    wait (dut.dsp_hold === 1'b1);
    #(20000.0);
  join_any
  disable fork;
  if (dut.dsp_hold === 1'b1) begin
    spi_read_words(16'h0010, 3, status_in_hold);
    spi_read_words(16'h0100, 16, counters_in_hold);
  end
  event_end = $realtime;
endtask

// SAMPLE CHECK
// Made at the end of every run with a slip, the short evidence runs included.
task automatic check_slip_samples();
  if (slip_at < 0) return;
  $display("after the slip: %0d samples in sequence, %0d read from an emptied FIFO, %0d shifted, dsp hold %0.3f us later",
           slip_in_sequence, slip_stale, slip_shifted, slip_hold_at >= 0 ? (slip_hold_at - slip_at) / 1000.0 : -1.0);
  check(slip_alignment_lost, "the slip loses word alignment");
  check(slip_in_sequence > 0 && slip_hold_at >= 0 && slip_shifted == 0,
        $sformatf("no shifted sample reaches the correction after the slip (%0d shifted, %0d in sequence)", slip_shifted,
                  slip_in_sequence));
endtask

// OUTCOME
task automatic check_slip_outcome();
  int shift = 0, mismatches = 0;
  bit found = 0;
  logic [31:0] faults[$];
  $display("loss declared %0.3f us after the slip, dsp released %0.2f us after the loss", (slip_hold_at - slip_at) / 1000.0,
           (slip_release_at - slip_hold_at) / 1000.0);
  check(slip_hold_at >= 0 && slip_hold_at - slip_at <= 1000.0,
        $sformatf("loss declared %0.3f us after the slip", (slip_hold_at - slip_at) / 1000.0));
  check(status_in_hold.size() == 3 && status_in_hold[1][10] && status_in_hold[1][18:16] == 3'b100,
        $sformatf("RESET_STATUS.clock_lost with the FIFO window as the only cause (RESET_STATUS %08h)",
                  status_in_hold.size() == 3 ? status_in_hold[1] : 0));
  check(counters_in_hold.size() == 16 && counters_in_hold == counters_before, "counters kept through the loss");
  check(dsp_holds_after_event == 1, $sformatf("dsp held %0d times", dsp_holds_after_event));
  check(slip_release_at - slip_hold_at >= 100000.0 && slip_release_at - slip_hold_at <= 200000.0,
        $sformatf("dsp released %0.2f us after the loss", (slip_release_at - slip_hold_at) / 1000.0));
  spi_read_words(16'h0131, 1, faults);
  check(faults.size() == 1 && faults[0] == 32'd1, $sformatf("FIFO_WINDOW_FAULTS %0d", faults.size() == 1 ? faults[0] : 0));
  check(dut.u_capture.offset != slip_offset_before, "words start on the other DCO edge after the slip");

  // Codes after the recovery against the driven composite, from the composite sample that the first 16 name. The
  // FIFO holds about 8 samples, so that sample lies a little before the one on the pins.
  for (longint candidate = slip_driven_after - 100; candidate <= slip_driven_after && !found
       && slip_codes_after.size() >= 16 && slip_driven_after >= 100; candidate++) begin
    found = 1;
    for (int sample = 0; sample < 16 && found; sample++)
      if (slip_codes_after[sample] != file_code(sample + int'(candidate))) found = 0;
    if (found) shift = int'(candidate);
  end
  foreach (slip_codes_after[sample])
    if (slip_codes_after[sample] != file_code(sample + shift)) mismatches++;
  check(found && slip_codes_after.size() >= 4000 && mismatches == 0,
        $sformatf("FIFO codes after the recovery follow the driven composite, index 0 at sample %0d, %0d of %0d differ",
                  shift, mismatches, slip_codes_after.size()));
endtask
