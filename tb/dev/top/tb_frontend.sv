// Development testbench of the front end with its clocks, driven at the ADC pins.
`timescale 1ns / 1fs
module tb_frontend;
  import fsic_pkg::*;

  localparam real BIT_NS = 1000.0 / 240.0;
  localparam real OSC_HALF_NS = 10.0;

  // DUT
  logic adc_dco = 1'b0;
  logic adc_fco = 1'b0;
  logic [3:0] adc_data = '0;
  logic clk_osc = 1'b0;
  logic reset_n = 1'b0;
  logic capture_reset_request = 1'b0;
  logic dsp_reset_request = 1'b0;
  logic pll_adc_reset = 1'b0;
  logic [6:0] data_delay [4] = '{default: '0};
  logic [6:0] frame_delay = '0;
  logic [6:0] clock_delay = '0;
  logic dc_removal = 1'b0;
  logic [15:0] iq_gain = '0;
  logic [15:0] iq_phase = '0;
  logic [15:0] gain = 16'h1000;

  sample_stream_t composite;
  logic aligned, centred, window_fault, pll_adc_locked, dco_monitor, clk_dsp, rst_dsp;
  logic [4:0] level;

  frontend_block dut (
    .adc_dco, .adc_fco, .adc_data, .clk_osc, .reset_n,
    .capture_reset_request, .dsp_reset_request, .pll_adc_reset,
    .data_delay, .frame_delay, .clock_delay, .dc_removal, .iq_gain, .iq_phase, .gain,
    .composite, .aligned, .centred, .window_fault, .level, .pll_adc_locked, .dco_monitor,
    .clk_dsp_out (clk_dsp), .rst_dsp_out (rst_dsp)
  );

  always #(OSC_HALF_NS) clk_osc = ~clk_osc;

  // ADC MODEL
  // One DCO edge in the middle of every bit; extra_bits shifts the words onto the other DCO edge.
  int sample_number = 0;
  int dc_offset = 0;
  bit dco_enable = 1'b1;
  int extra_bits = 0;
  real lane_skew [5] = '{default: 0.0};
  real dco_skew = 0.0;

  function automatic logic [11:0] code_i(input int n, input int offset);
    return 12'((n * 37 + 5 + offset) % 4096);
  endfunction

  function automatic logic [11:0] code_q(input int n);
    return 12'((n * 91 + 1000) % 4096);
  endfunction

  task automatic send_bit(input logic [4:0] lanes);
    fork
      for (int lane = 0; lane < 4; lane++) begin
        automatic int index = lane;
        fork
          begin
            #(lane_skew[index]);
            adc_data[index] = lanes[index];
          end
        join_none
      end
      begin
        #(lane_skew[4]);
        adc_fco = lanes[4];
      end
      begin
        #(BIT_NS / 2.0 + dco_skew);
        adc_dco = ~adc_dco;
      end
    join_none
    #(BIT_NS);
  endtask

  initial begin
    #(200.0);
    forever begin
      if (!dco_enable) begin
        #(BIT_NS);
      end else if (extra_bits > 0) begin
        send_bit('0);
        extra_bits--;
      end else begin
        logic [11:0] i_word, q_word;
        i_word = code_i(sample_number, dc_offset);
        q_word = code_q(sample_number);
        for (int b = 5; b >= 0; b--)
          send_bit({b >= 3, q_word[b], q_word[6 + b], i_word[b], i_word[6 + b]});
        sample_number++;
      end
    end
  end

  // CHECKER
  // Tracks the sample number from the I code, then requires consecutive samples with matching Q.
  int errors = 0;
  int checked = 0;
  int expected = -1;
  logic [15:0] last_index;
  bit compare_values = 1'b1;
  bit strobe_seen_last = 1'b0;
  int inverse_37;

  initial begin
    inverse_37 = 0;
    for (int k = 0; k < 4096; k++) if ((37 * k) % 4096 == 1) inverse_37 = k;
  end

  function automatic logic signed [17:0] reference_q(input logic signed [11:0] i_code, input logic signed [11:0] q_code);
    longint x_i, x_q, sum, q_out, out;
    x_i = longint'(i_code) * 16;
    x_q = longint'(q_code) * 16;
    sum = longint'($signed(iq_gain)) * x_q + longint'($signed(iq_phase)) * x_i + 16384;
    q_out = x_q + (sum >>> 15);
    if (q_out > 131071) q_out = 131071;
    if (q_out < -131072) q_out = -131072;
    out = (longint'(gain) * q_out + 2048) >>> 12;
    if (out > 131071) out = 131071;
    if (out < -131072) out = -131072;
    return 18'(out);
  endfunction

  function automatic logic signed [17:0] reference_i(input logic signed [11:0] i_code);
    longint out;
    out = (longint'(gain) * (longint'(i_code) * 16) + 2048) >>> 12;
    if (out > 131071) out = 131071;
    if (out < -131072) out = -131072;
    return 18'(out);
  endfunction

  bit expect_mismatch = 1'b0;
  int mismatches = 0;
  int n;
  logic [11:0] i_code;
  bit sample_wrong;

  // The FIFO marks zero fills with centred low, five dsp cycles ahead of the correction output.
  logic [4:0] centred_pipe = '0;
  logic centred_at_output;

  always @(posedge clk_dsp) centred_pipe <= {centred_pipe[3:0], centred};
  assign centred_at_output = centred_pipe[4];

  // A capture reset alone must leave the index on real time, so the driver sample that carries a given
  // index moves by at most the one sample of re-centring.
  int index_offset = -1;
  bit dsp_restarted = 1'b1;
  int offset_restarts = 0;
  int offset_largest = 0;

  function automatic int offset_change(input int old_offset, input int new_offset);
    int change;
    change = (new_offset - old_offset + 4096) % 4096;
    return change > 2048 ? change - 4096 : change;
  endfunction

  always @(posedge clk_dsp) if (rst_dsp) dsp_restarted <= 1'b1;

  always @(posedge clk_dsp) begin
    if (rst_dsp || !centred_at_output) begin
      expected <= -1;
      strobe_seen_last <= 1'b0;
    end else begin
      strobe_seen_last <= composite.strobe;
      if (composite.strobe && strobe_seen_last) begin
        errors++;
        $display("%t ERROR strobe on two consecutive cycles", $realtime);
      end
      if (composite.strobe && expected < 0 && compare_values) begin
        i_code = 12'((int'(composite.i >>> 4) + 4096) % 4096);
        n = ((int'(i_code) - 5 - dc_offset + 8192) * inverse_37) % 4096;
        if (composite.q !== reference_q(code_i(n, dc_offset), code_q(n))) begin
          if (expect_mismatch) mismatches++;
          else begin
            errors++;
            $display("%t ERROR first sample after start does not pair I and Q (i %0d q %0d)", $realtime,
                     composite.i, composite.q);
          end
        end else begin
          expected <= n + 1;
          last_index <= composite.index;
          if (!expect_mismatch) begin
            automatic int offset = (n - int'(composite.index) + 65536) % 4096;
            if (!dsp_restarted && index_offset >= 0) begin
              automatic int change = offset_change(index_offset, offset);
              offset_restarts++;
              if (change > offset_largest || -change > offset_largest) offset_largest = change < 0 ? -change : change;
              if (change > 1 || change < -1) begin
                errors++;
                $display("%t ERROR capture restart moved the index by %0d samples against the ADC", $realtime, change);
              end
            end
            index_offset = offset;
            dsp_restarted <= 1'b0;
          end
        end
      end else if (composite.strobe && expected >= 0) begin
        sample_wrong = composite.i !== reference_i(code_i(expected, dc_offset)) ||
                       composite.q !== reference_q(code_i(expected, dc_offset), code_q(expected));
        if (compare_values && sample_wrong && expect_mismatch) mismatches++;
        else if (compare_values && sample_wrong) begin
          errors++;
          if (errors < 10)
            $display("%t ERROR sample %0d: got %0d %0d, expected %0d %0d", $realtime, expected, composite.i,
                     composite.q, reference_i(code_i(expected, dc_offset)),
                     reference_q(code_i(expected, dc_offset), code_q(expected)));
        end
        if (composite.index !== last_index + 16'd1) begin
          errors++;
          $display("%t ERROR index %0d after %0d", $realtime, composite.index, last_index);
        end
        last_index <= composite.index;
        expected <= expected + 1;
        if (compare_values) checked++;
      end
    end
  end

  // STROBE PARITY
  // From one dsp reset to the next the strobe stays on one cycle parity, capture restarts included.
  bit dsp_cycle_odd = 1'b0;
  int strobe_parity = -1;
  int off_parity = 0;

  always @(posedge clk_dsp)
    if (rst_dsp) begin
      dsp_cycle_odd <= 1'b0;
      strobe_parity <= -1;
    end else begin
      dsp_cycle_odd <= !dsp_cycle_odd;
      if (composite.strobe && strobe_parity < 0) strobe_parity <= int'(dsp_cycle_odd);
      else if (composite.strobe && int'(dsp_cycle_odd) != strobe_parity) begin
        off_parity++;
        errors++;
        if (off_parity <= 5) $display("%t ERROR strobe on the other cycle parity", $realtime);
      end
    end

  // FAULT WATCH
  bit fault_allowed = 1'b0;
  int faults = 0;

  always @(posedge clk_dsp)
    if (window_fault) begin
      faults++;
      if (!fault_allowed && faults == 1) begin
        errors++;
        $display("%t ERROR window fault without a clock gap", $realtime);
      end
    end

  // LEVEL WATCH
  int level_low = 99;
  int level_high = 0;

  int quiet_cycles = 0;

  always @(posedge clk_dsp)
    if (dut.rst_capture || rst_dsp || !centred || fault_allowed) quiet_cycles <= 0;
    else quiet_cycles <= quiet_cycles + 1;

  always @(posedge clk_dsp)
    if (quiet_cycles > 100 && !capture_reset_request && !dsp_reset_request) begin
      if (int'(level) < level_low) level_low = int'(level);
      if (int'(level) > level_high) level_high = int'(level);
    end

  // DIVIDER WATCH
  int monitor_toggles = 0;
  always @(dco_monitor) monitor_toggles++;

  // SCENARIO
  task automatic wait_samples(input int count);
    int start;
    real deadline;
    start = checked;
    deadline = $realtime + count * 100.0 + 40000.0;
    while (checked < start + count && $realtime < deadline) #(100.0);
    if (checked < start + count) begin
      errors++;
      $display("%t ERROR timed out waiting for %0d samples (%0d checked)", $realtime, count, checked - start);
    end
  endtask

  task automatic expect_restart(input string name);
    int first;
    first = checked;
    wait_samples(500);
    $display("%t %s: %0d samples checked after the restart", $realtime, name, checked - first);
  endtask

  initial begin
    int toggles_before;
    real fault_time, gap_start;

    #(500.0);
    reset_n = 1'b1;

    // normal capture
    wait_samples(2000);
    $display("%t normal capture: %0d samples, FIFO level %0d to %0d", $realtime, checked, level_low, level_high);

    // capture reset alone in mid-traffic, divider keeps running
    @(posedge clk_osc);
    capture_reset_request = 1'b1;
    toggles_before = monitor_toggles;
    #(500.0);
    if (monitor_toggles - toggles_before < 5) begin
      errors++;
      $display("%t ERROR dco_monitor stopped during the capture reset", $realtime);
    end
    capture_reset_request = 1'b0;
    expect_restart("capture reset");

    // capture resets at other offsets against the sample, each restart keeps the strobe parity
    for (int trial = 0; trial < 6; trial++) begin
      @(posedge clk_osc);
      #(4.3 * trial);
      capture_reset_request = 1'b1;
      #(300.0 + 7.0 * trial);
      capture_reset_request = 1'b0;
      wait_samples(200);
    end
    $display("%t capture resets at six offsets: %0d strobes off parity", $realtime, off_parity);

    // dsp reset alone in mid-traffic
    dsp_reset_request = 1'b1;
    #(300.0);
    dsp_reset_request = 1'b0;
    expect_restart("dsp reset");

    // deskew, D2 arrives 2.5 ns ahead of the other lanes and DCO
    dco_skew = 2.5;
    for (int lane = 0; lane < 5; lane++) lane_skew[lane] = (lane == 2) ? 0.0 : 2.5;
    expect_mismatch = 1'b1;
    capture_reset_request = 1'b1;
    #(200.0);
    capture_reset_request = 1'b0;
    #(20000.0);
    $display("%t deskew off: %0d mismatching samples", $realtime, mismatches);
    if (mismatches == 0) begin
      errors++;
      $display("%t ERROR the skewed lane went unnoticed without DELAYF", $realtime);
    end
    data_delay[2] = 7'd100;
    capture_reset_request = 1'b1;
    #(200.0);
    expect_mismatch = 1'b0;
    capture_reset_request = 1'b0;
    expect_restart("deskew on");
    if (dut.u_capture.g_lane[2].u_delay.steps != 100 || dut.u_capture.g_lane[4].u_delay.steps != 0) begin
      errors++;
      $display("%t ERROR DELAYF steps %0d and %0d, expected 100 and 0", $realtime,
               dut.u_capture.g_lane[2].u_delay.steps, dut.u_capture.g_lane[4].u_delay.steps);
    end

    // words on the falling edge, the one-bit slip loses alignment and the FIFO runs dry
    extra_bits = 1;
    compare_values = 1'b0;
    fault_allowed = 1'b1;
    #(2000.0);
    $display("%t one-bit slip: window fault %0d", $realtime, window_fault);
    if (!window_fault) begin
      errors++;
      $display("%t ERROR a one-bit slip left no window fault", $realtime);
    end
    capture_reset_request = 1'b1;
    dsp_reset_request = 1'b1;
    #(200.0);
    compare_values = 1'b1;
    faults = 0;
    fault_allowed = 1'b0;
    capture_reset_request = 1'b0;
    dsp_reset_request = 1'b0;
    expect_restart("odd word offset");

    // IQ correction and gain
    compare_values = 1'b0;
    iq_gain = 16'(-1200);
    iq_phase = 16'd900;
    gain = 16'h1A3C;
    #(500.0);
    compare_values = 1'b1;
    expect_restart("IQ correction");
    iq_gain = 16'h7FFF;
    gain = 16'hFFFF;
    compare_values = 1'b0;
    #(500.0);
    compare_values = 1'b1;
    expect_restart("IQ correction at saturation");
    iq_gain = '0;
    iq_phase = '0;
    gain = 16'h1000;

    // DCO gap of 0.5 us with a phase jump
    fault_allowed = 1'b1;
    compare_values = 1'b0;
    gap_start = $realtime;
    dco_enable = 1'b0;
    #(500.0);
    extra_bits = 1;
    dco_enable = 1'b1;
    while (!window_fault && pll_adc_locked && $realtime < gap_start + 5000.0) #(5.0);
    fault_time = $realtime - gap_start;
    if (!window_fault && pll_adc_locked) begin
      errors++;
      $display("%t ERROR neither a window fault nor a lock loss after a 0.5 us DCO gap", $realtime);
    end else $display("%t DCO gap: window fault %0d, PLL lock %0d, %0.0f ns after the gap began", $realtime,
                      window_fault, pll_adc_locked, fault_time);

    // recovery as the ctrl sequencer does it
    pll_adc_reset = 1'b1;
    capture_reset_request = 1'b1;
    dsp_reset_request = 1'b1;
    #(1000.0);
    pll_adc_reset = 1'b0;
    wait (pll_adc_locked);
    capture_reset_request = 1'b0;
    #(2000.0);
    dsp_reset_request = 1'b0;
    compare_values = 1'b1;
    faults = 0;
    fault_allowed = 1'b0;
    expect_restart("recovery after the gap");

    // DC removal
    compare_values = 1'b0;
    dc_offset = 300;
    dc_removal = 1'b1;
    #(3_000_000.0);
    begin
      longint sum;
      sum = 0;
      for (int k = 0; k < 4096; k++) begin
        @(posedge clk_dsp iff composite.strobe);
        sum += longint'(composite.i);
      end
      $display("%t DC removal: mean I %0.1f sample units with a %0d unit input offset", $realtime,
               real'(sum) / 4096.0, 300 * 16);
      if (sum / 4096 > 64 || sum / 4096 < -64) begin
        errors++;
        $display("%t ERROR DC not removed", $realtime);
      end
    end

    $display("%t index against the ADC after %0d capture restarts: largest change %0d samples", $realtime,
             offset_restarts, offset_largest);
    if (offset_restarts < 7) begin
      errors++;
      $display("%t ERROR only %0d capture restarts compared the index", $realtime, offset_restarts);
    end

    $display("%0d samples checked, FIFO level %0d to %0d in normal running, %0d errors", checked, level_low,
             level_high, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
