`timescale 1ns / 1fs
module tb_frontend_unit;
  import fsic_pkg::*;

  localparam real BIT_NS = 1000.0 / 240.0;
  localparam logic [5:0] FRAME_WORD = 6'b111000;

  // RESULTS
  int passed = 0;
  int failed = 0;

  import "DPI-C" function void tb_report(input int passed_count, input int failed_count);

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL [%0.3f us] %s", $realtime / 1000.0, message);
    end
  endtask

  // CLOCKS AND RESETS
  // dsp runs at two thirds of the DCO, as PLL_ADC gives it. Each domain reset is asserted at once
  // and released through two flops of its own clock.
  logic clk_dsp = 1'b0;
  logic adc_dco = 1'b0;
  logic adc_fco;
  logic [3:0] adc_data;
  logic capture_reset_request = 1'b1;
  logic dsp_reset_request = 1'b1;
  logic [1:0] capture_release = 2'b11;
  logic [1:0] dsp_release = 2'b11;

  always #(6.25) clk_dsp = ~clk_dsp;

  // DCO DELAY AND CLOCK TREE
  // The DCO passes the DELAYF and clock buffer of the clock block, set by DESKEW_CLOCK (clock_delay) once the
  // capture shadow is loaded. clock_tree_ns stands for the delay from the buffer to the IDDRX1F clock less the
  // data path.
  real clock_tree_ns = 0.0;
  logic [6:0] clock_delay = '0;
  logic clock_delay_loaded;
  logic dco_delayed;
  logic clk_capture = 1'b0;
  logic clk_osc = 1'b0;

  always #(10.0) clk_osc = ~clk_osc;

  assign clock_delay_loaded = !capture_reset_request;

  /* verilator lint_off PINCONNECTEMPTY */
  logic clock_delay_settled;

  clocks clock_block (
    .adc_dco, .clk_osc, .rgmii_rxc (1'b0), .reset_n (1'b1),
    .capture_reset_request (1'b0), .dsp_reset_request (1'b0), .eth_tx_reset_request (1'b0),
    .eth_rx_reset_request (1'b0), .pll_adc_reset (1'b0), .clock_delay, .clock_delay_loaded,
    .clk_capture (dco_delayed), .clock_delay_settled, .clk_dsp (), .clk_eth_tx (), .clk_eth_tx90 (), .clk_eth_rx (), .clk_ctrl (),
    .rst_capture (), .rst_dsp (), .rst_eth_tx (), .rst_eth_rx (), .rst_ctrl (), .pll_adc_locked (),
    .pll_sys_locked (), .dco_monitor ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Bad inputs for the DCO delay cases
  real dco_eye_ns = 0.45;
  int dco_move_steps = 4;
  bit dco_delay_ignored = 1'b0;     // the delay never leaves zero

  initial begin
    void'($value$plusargs("dco_eye_ns=%f", dco_eye_ns));
    void'($value$plusargs("dco_move_steps=%d", dco_move_steps));
    dco_delay_ignored = $test$plusargs("dco_delay_ignored");
    if (dco_delay_ignored) force clock_block.clock_target = '0;
  end

  always @(dco_delayed)
    if (clock_tree_ns == 0.0) clk_capture = dco_delayed;
    else clk_capture <= #(clock_tree_ns) dco_delayed;

  always @(posedge clk_capture or posedge capture_reset_request)
    if (capture_reset_request) capture_release <= 2'b11;
    else capture_release <= {capture_release[0], 1'b0};

  always @(posedge clk_dsp or posedge dsp_reset_request)
    if (dsp_reset_request) dsp_release <= 2'b11;
    else dsp_release <= {dsp_release[0], 1'b0};

  wire rst_capture = capture_release[1];
  wire rst_dsp = dsp_release[1];

  // SETTINGS
  logic [6:0] data_delay [4] = '{default: '0};
  logic [6:0] frame_delay = '0;
  logic dc_removal = 1'b0;
  logic signed [15:0] iq_gain = '0;
  logic signed [15:0] iq_phase = '0;
  logic [15:0] gain = 16'h1000;

  // DUT
  logic sample_strobe, aligned;
  logic [11:0] capture_i, capture_q;
  logic fifo_phase, centred, window_fault;
  logic [15:0] fifo_index;
  logic [11:0] fifo_i, fifo_q;
  logic [4:0] level;
  sample_stream_t samples;

  adc_capture capture (
    .clk_capture, .rst_capture, .adc_fco, .adc_data, .data_delay, .frame_delay, .clock_settled (clock_delay_settled),
    .sample_strobe, .sample_i (capture_i), .sample_q (capture_q), .aligned
  );

  sample_fifo fifo (
    .clk_capture, .rst_capture, .sample_strobe, .sample_i (capture_i), .sample_q (capture_q),
    .clk_dsp, .rst_dsp, .sample_phase (fifo_phase), .sample_index (fifo_index), .out_i (fifo_i), .out_q (fifo_q),
    .centred, .window_fault, .level
  );

  iq_correction correction (
    .clk (clk_dsp), .rst (rst_dsp), .sample_phase (fifo_phase), .sample_index (fifo_index),
    .adc_i (fifo_i), .adc_q (fifo_q), .dc_removal, .iq_gain, .iq_phase, .gain, .samples
  );

  // ADC LANES
  // Sample n carries I = 1237 n + 5 and Q = 2731 n + 99 (mod 4096), so a code names its sample and I and Q
  // must pair. The DCO edge sits in the middle of every bit.
  int sample_number = 0;
  bit dco_running = 1'b1;
  int inserted_bits = 0;        // idle bit times ahead of the next word, a slip of the lanes
  int bad_frame_words = 0;      // next FCO words sent as 110100
  int bad_frame_every = 0;      // when non-zero, one FCO word in this many is bad
  real dco_pause_ns = 0.0;      // one DCO gap of this length ahead of the next word
  realtime last_dco_edge = 0;

  function automatic logic [11:0] code_i(input int n);
    return 12'((n * 1237 + 5) % 4096);
  endfunction

  function automatic logic [11:0] code_q(input int n);
    return 12'((n * 2731 + 99) % 4096);
  endfunction

  // BOARD
  // Each lane reaches its pad late by its own skew, which must not be negative. With eye_ns set, a line that changes between two bits holds
  // either value at random from eye_ns after one bit centre to eye_ns before the next, so a sample taken further
  // than eye_ns from the centre can be wrong.
  real lane_skew_ns [5] = '{default: 0.0};   // D0 to D3, then FCO
  real eye_ns = 0.0;
  logic [4:0] line = '0;
  logic [4:0] last_line = '0;
  logic [4:0] pad = '0;

  for (genvar lane = 0; lane < 5; lane++) begin : g_board
    always @(line[lane])
      if (lane_skew_ns[lane] == 0.0) pad[lane] = line[lane];
      else pad[lane] <= #(lane_skew_ns[lane]) line[lane];
  end

  assign {adc_fco, adc_data} = pad;

  task automatic send_bit(input logic [4:0] lanes);
    if (eye_ns <= 0.0) begin
      line = lanes;
      #(BIT_NS / 2.0);
      adc_dco = ~adc_dco;
      last_dco_edge = $realtime;
      #(BIT_NS / 2.0);
    end else begin
      for (int part = 0; part < 4; part++) begin
        line = last_line ^ ((last_line ^ lanes) & 5'($urandom));
        #((BIT_NS - 2.0 * eye_ns) / 4.0);
      end
      line = lanes;
      #(eye_ns);
      adc_dco = ~adc_dco;
      last_dco_edge = $realtime;
      #(eye_ns);
    end
    last_line = lanes;
  endtask

  initial begin
    #(50.0);
    forever begin
      if (dco_pause_ns > 0.0) begin
        #(dco_pause_ns);
        dco_pause_ns = 0.0;
      end else if (!dco_running) #(BIT_NS);
      else if (inserted_bits > 0) begin
        send_bit('0);
        inserted_bits--;
      end else begin
        logic [11:0] i_code, q_code;
        logic [5:0] frame;
        i_code = code_i(sample_number);
        q_code = code_q(sample_number);
        frame = FRAME_WORD;
        if (bad_frame_words > 0) begin
          frame = 6'b110100;
          bad_frame_words--;
        end else if (bad_frame_every > 0 && sample_number % bad_frame_every == 0) frame = 6'b110100;
        for (int b = 5; b >= 0; b--) send_bit({frame[b], q_code[b], q_code[6 + b], i_code[b], i_code[6 + b]});
        sample_number++;
      end
    end
  end

  // FIFO OUTPUT
  // Every real code must be the next sample of the sequence with I and Q paired, and zero fills carry
  // centred low. The strobe stays on one cycle parity between dsp resets, on every second cycle once
  // the first sample is out.
  typedef struct {
    logic [15:0] index;
    logic signed [11:0] i;
    logic signed [11:0] q;
  } fifo_record_t;

  fifo_record_t records[$];
  int inverse_1237;
  int last_sample = -1;         // sample number of the last real code, -1 after a restart
  int index_offset = -1;        // sample number less index, kept across a capture restart
  int offset_moves = 0;
  int real_codes = 0;
  int zero_fills = 0;
  bit pairing_only = 1'b0;      // after a slip or a DCO gap, until the next restart
  int unpaired = 0;
  int dsp_cycle = 0;
  int strobe_cycle = -1;
  bit first_strobe_real = 1'b0;
  bit strobe_seen = 1'b0;
  logic [15:0] last_index;

  initial for (int k = 0; k < 4096; k++) if ((1237 * k) % 4096 == 1) inverse_1237 = k;

  function automatic int sample_of(input logic [11:0] i_code);
    return ((int'(i_code) - 5 + 4096) * inverse_1237) % 4096;
  endfunction

  always @(negedge clk_dsp) begin
    if (rst_dsp) begin
      dsp_cycle = 0;
      strobe_cycle = -1;
      strobe_seen = 1'b0;
      last_sample = -1;
      index_offset = -1;
      records.delete();
    end else begin
      dsp_cycle++;
      if (strobe_seen && strobe_cycle >= 0)
        check(fifo_phase == (((dsp_cycle - strobe_cycle) % 2) == 0),
              "sample_phase on every second dsp cycle once the first sample is out");
      if (fifo_phase) begin
        if (!strobe_seen) begin
          strobe_cycle = dsp_cycle;
          check(centred, "the first strobe after rst_dsp carries a real sample");
          check(fifo_index == 16'd0, $sformatf("the first sample after rst_dsp has index 0, not %0d", fifo_index));
        end else
          check(fifo_index == last_index + 16'd1, "the index counts one per strobe");
        strobe_seen = 1'b1;
        last_index = fifo_index;
        records.push_back('{fifo_index, fifo_i, fifo_q});
        if (centred && pairing_only) begin
          real_codes++;
          if (fifo_q != code_q(sample_of(fifo_i))) unpaired++;
        end else if (centred) begin
          automatic int n = sample_of(fifo_i);
          real_codes++;
          check(fifo_q == code_q(n), $sformatf("I %03h and Q %03h come from one ADC sample", fifo_i, fifo_q));
          if (last_sample >= 0)
            check(n == (last_sample + 1) % 4096, $sformatf("sample %0d follows sample %0d", n, last_sample));
          else if (index_offset >= 0) begin
            automatic int move = (n - int'(fifo_index) - index_offset + 8192 + 2048) % 4096 - 2048;
            offset_moves++;
            check(move >= -1 && move <= 1, $sformatf("a capture restart moves the index by %0d samples", move));
          end
          index_offset = (n - int'(fifo_index) + 65536) % 4096;
          last_sample = n;
        end else begin
          zero_fills++;
          check(fifo_i == 12'd0 && fifo_q == 12'd0, "a zero fill carries zero codes");
          last_sample = -1;
        end
      end
    end
  end

  // CORRECTION OUTPUT
  // The arithmetic follows the specification step by step, with the DC accumulators kept here.
  longint dc_accumulator_i = 0;
  longint dc_accumulator_q = 0;
  int corrected = 0;
  int saturated_high = 0;
  int saturated_low = 0;

  function automatic longint saturate(input longint value);
    if (value > 131071) return 131071;
    if (value < -131072) return -131072;
    return value;
  endfunction

  always @(negedge clk_dsp) begin
    if (rst_dsp || !dc_removal) begin
      dc_accumulator_i = 0;
      dc_accumulator_q = 0;
    end
    if (!rst_dsp && samples.strobe) begin
      if (records.size() == 0) check(0, "a correction output without a FIFO sample");
      else begin
        fifo_record_t input_record;
        longint x_i, x_q, y_i, y_q, q_balanced, out_i, out_q;
        input_record = records.pop_front();
        x_i = longint'(input_record.i) * 16;
        x_q = longint'(input_record.q) * 16;
        y_i = x_i - (dc_accumulator_i >>> 14);
        y_q = x_q - (dc_accumulator_q >>> 14);
        if (dc_removal) begin
          dc_accumulator_i += y_i;
          dc_accumulator_q += y_q;
        end
        q_balanced = saturate(y_q + ((longint'(iq_gain) * y_q + longint'(iq_phase) * y_i + 16384) >>> 15));
        out_i = saturate((longint'(gain) * y_i + 2048) >>> 12);
        out_q = saturate((longint'(gain) * q_balanced + 2048) >>> 12);
        if (out_i == 131071 || out_q == 131071) saturated_high++;
        if (out_i == -131072 || out_q == -131072) saturated_low++;
        corrected++;
        check(samples.index == input_record.index, "the index travels with its sample");
        check(longint'(samples.i) == out_i && longint'(samples.q) == out_q,
              $sformatf("index %0d corrected to %0d %0d, expected %0d %0d", samples.index, samples.i, samples.q,
                        out_i, out_q));
      end
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  task automatic wait_aligned(input int limit_us, input string message);
    for (int step = 0; step < limit_us * 100 && aligned !== 1'b1; step++) #(10.0);
    check(aligned === 1'b1, message);
  endtask

  task automatic restart(input bit capture_side, input bit dsp_side);
    if (capture_side) capture_reset_request = 1'b1;
    if (dsp_side) dsp_reset_request = 1'b1;
    pairing_only = 1'b0;
    #(200.0);
    capture_reset_request = 1'b0;
    dsp_reset_request = 1'b0;
  endtask

  task automatic expect_steps(input int lane, input int expected, input string message);
    int steps;
    case (lane)
      0: steps = capture.g_lane[0].u_delay.steps;
      1: steps = capture.g_lane[1].u_delay.steps;
      2: steps = capture.g_lane[2].u_delay.steps;
      3: steps = capture.g_lane[3].u_delay.steps;
      default: steps = capture.g_lane[4].u_delay.steps;
    endcase
    check(steps == expected, $sformatf("%s: lane %0d at %0d steps, expected %0d", message, lane, steps, expected));
  endtask

  // FAULT AND ALIGNMENT WATCH
  int fault_seen_at_ns = -1;
  int earliest_fault_ns, latest_fault_ns;
  bit alignment_lost = 1'b0;

  always @(posedge window_fault) fault_seen_at_ns = int'($realtime - last_dco_edge);
  always @(negedge aligned) if (!rst_capture) alignment_lost = 1'b1;

  // SEQUENCE
  initial begin
    int mark;

    // Normal capture
    #(300.0);
    capture_reset_request = 1'b0;
    dsp_reset_request = 1'b0;
    wait_aligned(5, "word alignment locks after reset");
    wait_dsp(1200);
    check(real_codes >= 500 && zero_fills == 0, $sformatf("%0d real samples, %0d zero fills", real_codes, zero_fills));
    check(level == 5'd8 || level == 5'd9, $sformatf("level %0d in steady running, 8 or 9", level));
    check(!window_fault, "no window fault in steady running");
    check(corrected >= 500, "the reset settings give code x 16");

    // IQ balance and gain, then the gain at both saturation limits
    dsp_reset_request = 1'b1;
    iq_gain = 16'sd9000;
    iq_phase = -16'sd5000;
    gain = 16'h1A00;
    #(100.0);
    dsp_reset_request = 1'b0;
    wait_dsp(1500);
    gain = 16'hFFFF;
    dsp_reset_request = 1'b1;
    #(100.0);
    dsp_reset_request = 1'b0;
    wait_dsp(1500);
    check(saturated_high > 0 && saturated_low > 0,
          $sformatf("gain 0xFFFF saturates %0d samples high and %0d low", saturated_high, saturated_low));

    // DC removal, bit for bit
    dsp_reset_request = 1'b1;
    iq_gain = '0;
    iq_phase = '0;
    gain = 16'h1000;
    dc_removal = 1'b1;
    #(100.0);
    dsp_reset_request = 1'b0;
    mark = corrected;
    wait_dsp(8000);
    check(corrected - mark >= 3900, $sformatf("%0d samples through DC removal", corrected - mark));

    // Deskew after a capture reset, then a move in both directions while the data flows
    dsp_reset_request = 1'b1;
    dc_removal = 1'b0;
    data_delay = '{7'd20, 7'd5, 7'd40, 7'd12};
    frame_delay = 7'd30;
    restart(1'b1, 1'b1);
    wait_aligned(10, "alignment waits for the delays and then locks");
    expect_steps(2, 40, "deskew after the capture reset");
    expect_steps(4, 30, "frame lane after the capture reset");
    data_delay = '{7'd24, 7'd1, 7'd10, 7'd12};
    frame_delay = 7'd33;
    alignment_lost = 1'b0;
    #(2000.0);
    expect_steps(0, 24, "deskew moved up while running");
    expect_steps(1, 1, "deskew moved down while running");
    expect_steps(2, 10, "deskew moved down while running");
    expect_steps(4, 33, "frame lane moved up while running");
    check(!alignment_lost && !window_fault, "a small deskew move inside the eye keeps alignment");
    data_delay = '{default: '0};
    frame_delay = '0;
    #(1500.0);

    // A bad FCO word in mid-lock, then two in a row, is tolerated
    alignment_lost = 1'b0;
    bad_frame_words = 1;
    #(300.0);
    bad_frame_words = 2;
    #(500.0);
    check(!alignment_lost && !window_fault, "two missed FCO words in a row keep alignment");

    // One-bit slip of the lanes
    mark = capture.offset;
    alignment_lost = 1'b0;
    pairing_only = 1'b1;
    unpaired = 0;
    inserted_bits = 1;
    #(1500.0);
    check(alignment_lost, "a one-bit slip loses word alignment");
    check(window_fault, "a one-bit slip ends in a window fault");
    check(unpaired == 0, $sformatf("a one-bit slip is never passed on as shifted data (%0d shifted samples)", unpaired));
    wait_dsp(200);
    check(window_fault, "the window fault is held until a restart");
    restart(1'b1, 1'b1);
    wait_aligned(10, "alignment locks again after the slip");
    check(capture.offset != mark, "after a one-bit slip the words start on the other DCO edge");
    wait_dsp(1000);
    check(!window_fault, "the restart clears the window fault");

    // FCO words that fail verification keep the search going
    bad_frame_every = 5;
    restart(1'b1, 1'b1);
    #(4000.0);
    check(aligned !== 1'b1, "one bad FCO word in five never completes verification");
    bad_frame_every = 0;
    wait_aligned(5, "alignment locks once the FCO lane is clean");
    wait_dsp(600);

    // Capture reset alone in mid-traffic
    capture_reset_request = 1'b1;
    #(400.0);
    capture_reset_request = 1'b0;
    mark = zero_fills;
    wait_aligned(5, "alignment returns after a capture reset alone");
    wait_dsp(1000);
    check(zero_fills > mark, "the strobe carries zero fills while the FIFO refills");
    check(offset_moves > 0, "the index is checked against the ADC after the capture restart");
    check(!window_fault, "a capture reset alone gives no window fault");

    // dsp reset alone in mid-traffic
    mark = real_codes;
    dsp_reset_request = 1'b1;
    #(100.0);
    dsp_reset_request = 1'b0;
    wait_dsp(600);
    check(real_codes - mark > 200 && !window_fault, "a dsp reset alone restarts the FIFO without a fault");

    // DCO gaps of 600 ns
    // Each gap is 1.5625 ns longer than the one before, so that 16 gaps start at every eighth of a dsp cycle
    // against the 25 ns that the DCO and dsp clocks take to return to one phase.
    earliest_fault_ns = 1000;
    latest_fault_ns = 0;
    for (int gap = 0; gap < 16; gap++) begin
      fault_seen_at_ns = -1;
      pairing_only = 1'b1;
      dco_pause_ns = 600.0 + 1.5625 * gap;
      wait (dco_pause_ns == 0.0);
      wait_dsp(100);
      check(fault_seen_at_ns >= 250 && fault_seen_at_ns <= 275,
            $sformatf("window fault 250 to 275 ns into a DCO gap (%0d ns after the last DCO edge)", fault_seen_at_ns));
      if (fault_seen_at_ns >= 0 && fault_seen_at_ns < earliest_fault_ns) earliest_fault_ns = fault_seen_at_ns;
      if (fault_seen_at_ns > latest_fault_ns) latest_fault_ns = fault_seen_at_ns;
      restart(1'b1, 1'b1);
      wait_aligned(10, "alignment locks after the DCO gap");
      wait_dsp(400);
      check(!window_fault && real_codes > 0, "running again after the DCO gap");
    end
    $display("window fault %0d to %0d ns into 16 DCO gaps", earliest_fault_ns, latest_fault_ns);

    // DCO DELAY
    // The clock tree is 3.675 ns later than the data path, so the delay that centres a lane falls in the 0.99 ns
    // that the lane range misses. The lanes arrive with skews that are no multiple of a step, and a line is only
    // certain within 0.45 ns of its bit centre, about the 0.60 ns margin of the capture budget less half a step
    // and the drift.
    clock_tree_ns = 3.675;
    lane_skew_ns = '{0.137, 0.347, 0.0, 0.23, 0.177};
    eye_ns = dco_eye_ns;

    // Lanes alone, every lane at the end of its range, which keeps the FCO bit order
    data_delay = '{default: 7'd127};
    frame_delay = 7'd127;
    clock_delay = '0;
    restart(1'b1, 1'b1);
    pairing_only = 1'b1;
    unpaired = 0;
    mark = real_codes;
    #(20000.0);
    $display("lanes alone at 127 steps: aligned %0d, %0d samples, %0d not paired", aligned, real_codes - mark, unpaired);
    check(aligned !== 1'b1 || unpaired > 0,
          "with the lane range alone a clock tree 3.675 ns behind the data leaves the capture off centre");

    // DESKEW_CLOCK at 40 steps puts the clock 0.508 ns past the next bit centre, and each lane is set to that less
    // its own skew, so every lane and the FCO sample within 0.01 ns of a centre
    clock_delay = 7'd40;
    data_delay = '{7'd15, 7'd6, 7'd20, 7'd11};
    frame_delay = 7'd13;
    restart(1'b1, 1'b1);
    wait_aligned(20, "alignment locks with the DCO delay");
    mark = real_codes;
    begin
      int failed_before = failed;
      alignment_lost = 1'b0;
      wait_dsp(4000);
      check(failed == failed_before && real_codes - mark >= 1900 && !alignment_lost && !window_fault,
            $sformatf("DESKEW_CLOCK at 40 steps gives clean words on every lane in the FCO bit order (%0d samples)",
                      real_codes - mark));
    end
    check(clock_block.u_dco_delay.steps == 40,
          $sformatf("the DCO delay steps to DESKEW_CLOCK (%0d steps)", clock_block.u_dco_delay.steps));

    // A move inside the eye drops the words of the move and aligns again on clean words
    begin
      int failed_before = failed;
      pairing_only = 1'b1;
      unpaired = 0;
      alignment_lost = 1'b0;
      clock_delay = 7'(40 + dco_move_steps);
      #(2000.0);
      check(alignment_lost, "the capture leaves alignment while the DCO delay moves");
      mark = real_codes;
      #(8000.0);
      check(failed == failed_before && unpaired == 0 && aligned === 1'b1 && real_codes - mark >= 250,
            $sformatf("a DESKEW_CLOCK move of %0d steps inside the eye writes no shifted word and aligns again (%0d samples, %0d not paired)",
                      dco_move_steps, real_codes - mark, unpaired));
      pairing_only = 1'b0;
    end

    // A move across the bit edge, with clean edges, so that every wrong word is a shifted one. The driver changes
    // its bit timing with the eye, so the capture starts again first.
    eye_ns = 0.0;
    restart(1'b1, 1'b1);
    wait_aligned(20, "alignment locks with clean edges at DESKEW_CLOCK 44");
    wait_dsp(200);
    alignment_lost = 1'b0;
    pairing_only = 1'b1;
    unpaired = 0;
    mark = real_codes;
    clock_delay = 7'd127;
    #(5000.0);
    $display("DESKEW_CLOCK 44 to 127 steps while capturing: slip %0d, %0d samples, %0d shifted", window_fault,
             real_codes - mark, unpaired);
    check(window_fault || !alignment_lost, "a DESKEW_CLOCK move across a bit edge declares a slip when alignment is lost");
    check(unpaired == 0, $sformatf("a DESKEW_CLOCK move across a bit edge passes no shifted data (%0d shifted samples)",
                                   unpaired));

    // The clock block keeps the DCO delay through a capture reset
    restart(1'b1, 1'b1);
    wait_aligned(20, "alignment locks after the capture reset at DESKEW_CLOCK 127");
    check(clock_block.u_dco_delay.steps == 127, $sformatf("the DCO delay holds 127 steps through a capture reset (%0d)",
                                                          clock_block.u_dco_delay.steps));

    $display("[%0.1f us] %0d real samples, %0d zero fills, %0d corrected, %0d saturated", $realtime / 1000.0,
             real_codes, zero_fills, corrected, saturated_high + saturated_low);
    $finish;
  end

  initial begin
    #(2.0e6);
    check(0, "time-out");
    $finish;
  end

  final tb_report(passed, failed);

endmodule
