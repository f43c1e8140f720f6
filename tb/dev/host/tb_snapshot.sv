// Development testbench of the snapshot, driven on its register bus with synthetic taps.
`timescale 1ns / 1ps

module tb_snapshot;
  import fsic_pkg::*;
  import register_map_pkg::*;

  localparam int TAPS = 1 + STAGES * LINKS;
  localparam int DEPTH = SNAPSHOT_WINDOW_WORDS;

  // CLOCKS
  logic clk_ctrl = 1'b0;
  logic clk_dsp = 1'b0;

  always #10.0 clk_ctrl = ~clk_ctrl;
  always #6.25 clk_dsp = ~clk_dsp;

  // RESETS
  // dsp_in_reset follows the ctrl request as the sequencer's view does, and rst_dsp leaves
  // reset two dsp edges after it.
  logic rst_ctrl = 1'b1;
  logic dsp_request = 1'b1;
  logic rst_dsp;
  logic capture_in_reset = 1'b0;

  tb_reset_sync sync_dsp (.clk(clk_dsp), .request(dsp_request), .rst(rst_dsp));

  // TAPS
  // Every tap carries one sample per two dsp cycles with a shared index. The residual taps
  // reach past the 16-bit range so that saturation is exercised, the composite does not.
  sample_stream_t [TAPS-1:0] taps;
  logic [15:0] index = 16'd0;
  logic phase = 1'b0;
  logic [15:0] index_jump = 16'd0;        // added once to the index, for the gap test

  function automatic logic signed [17:0] tap_value(input int tap, input logic [15:0] at, input bit q);
    int raw;
    raw = (int'(at) * (q ? 53 : 37) + tap * 4099 + (q ? 1000 : 0)) % 65536;
    if (tap == 0) return 18'(raw - 32768);
    return 18'((raw * 4) - 131072 + tap);
  endfunction

  function automatic logic [11:0] stored(input logic signed [17:0] value);
    if (value > 32767) return 12'h7FF;
    if (value < -32768) return 12'h800;
    return 12'((value >>> 4) & 18'hFFF);
  endfunction

  function automatic logic [31:0] window_word(input int tap, input logic [15:0] at);
    logic [11:0] i;
    logic [11:0] q;
    i = stored(tap_value(tap, at, 1'b0));
    q = stored(tap_value(tap, at, 1'b1));
    return {{4{i[11]}}, i, {4{q[11]}}, q};
  endfunction

  always @(posedge clk_dsp) begin
    phase <= ~phase;
    if (phase) begin
      index <= index + 16'd1 + index_jump;
      index_jump <= 16'd0;
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      taps[tap].strobe <= phase;
      taps[tap].index <= index;
      taps[tap].i <= tap_value(tap, index, 1'b0);
      taps[tap].q <= tap_value(tap, index, 1'b1);
    end
  end

  // DUT
  logic        bus_write = 1'b0;
  logic        bus_read = 1'b0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        selected;
  logic        read_valid;
  logic [31:0] read_data;
  logic        done_event;
  logic        rejected;

  snapshot dut (
    .clk_ctrl, .rst_ctrl, .bus_write, .bus_read, .bus_address, .bus_write_data,
    .selected, .read_valid, .read_data,
    .dsp_in_reset(dsp_request), .capture_in_reset, .done_event, .rejected,
    .clk_dsp, .rst_dsp, .taps
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int done_events = 0;
  int rejections = 0;

  always @(posedge clk_ctrl) begin
    if (done_event) done_events++;
    if (rejected) rejections++;
  end

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, name);
    end
  endtask

  // BUS
  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    @(negedge clk_ctrl);
    bus_write = 1'b1;
    bus_address = address;
    bus_write_data = value;
    @(negedge clk_ctrl);
    bus_write = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    int wait_cycles;
    @(negedge clk_ctrl);
    bus_read = 1'b1;
    bus_address = address;
    @(negedge clk_ctrl);
    bus_read = 1'b0;
    wait_cycles = 1;
    while (!read_valid && wait_cycles < 8) begin
      @(negedge clk_ctrl);
      wait_cycles++;
    end
    check(read_valid, $sformatf("read of 0x%04x answered", address));
    value = read_data;
  endtask

  task automatic status(output logic [31:0] value);
    read_register(ADDR_SNAPSHOT_STATUS, value);
  endtask

  function automatic logic [31:0] arm_word(input int tap, input bit immediate);
    return 32'(tap) | (32'(immediate) << SNAPSHOT_CONTROL_IMMEDIATE_LSB) | (32'd1 << SNAPSHOT_CONTROL_ARM_LSB);
  endfunction

  task automatic wait_done(input real limit_us, output logic [31:0] value);
    realtime started = $realtime;
    do begin
      #1000;
      status(value);
    end while (!value[SNAPSHOT_STATUS_DONE_LSB] && !value[SNAPSHOT_STATUS_ABORTED_LSB]
               && $realtime - started < limit_us * 1000.0);
  endtask

  // Compares the window with the tap's samples from first_index on, every word or every step-th.
  task automatic check_window(input int tap, input logic [15:0] first, input int step, input string name);
    logic [31:0] value;
    int wrong = 0;
    int shown = 0;
    for (int word = 0; word < DEPTH; word += step) begin
      read_register(ADDR_SNAPSHOT_WINDOW + 16'(word), value);
      if (value !== window_word(tap, first + 16'(word))) begin
        wrong++;
        if (shown++ < 3)
          $display("  %s word %0d read 0x%08x, expected 0x%08x", name, word, value,
                   window_word(tap, first + 16'(word)));
      end
    end
    if (step > 1) begin
      read_register(ADDR_SNAPSHOT_WINDOW + 16'(DEPTH - 1), value);
      if (value !== window_word(tap, first + 16'(DEPTH - 1))) wrong++;
    end
    check(wrong == 0, $sformatf("%s: %0d words differ", name, wrong));
  endtask

  // WATCHDOG
  initial begin
    #20ms;
    $display("FAIL watchdog: simulation did not finish");
    $fatal(1, "time-out");
  end

  // TESTS
  logic [31:0] value;
  logic [15:0] start_index;
  int events_before;
  realtime write_time;
  realtime take_time;
  real worst_arm_ns = 0.0;

  always @(posedge clk_ctrl)
    if (bus_write && bus_address == ADDR_SNAPSHOT_CONTROL && bus_write_data[SNAPSHOT_CONTROL_ARM_LSB]) write_time = $realtime;

  // Measured over the tap loop only, where no reset delays an arm
  bit measuring = 0;

  always @(posedge dut.take) begin
    take_time = $realtime;
    if (measuring && take_time - write_time > worst_arm_ns) worst_arm_ns = take_time - write_time;
  end

  initial begin
    #105;
    @(negedge clk_ctrl);
    rst_ctrl = 1'b0;

    // Reset values and decode
    read_register(ADDR_SNAPSHOT_CONTROL, value);
    check(value == 32'h0, "SNAPSHOT_CONTROL reset value");
    read_register(ADDR_SNAPSHOT_START, value);
    check(value == 32'h0, "SNAPSHOT_START reset value");
    status(value);
    check(value == 32'h0, "SNAPSHOT_STATUS reset value");
    read_register(ADDR_SNAPSHOT_WINDOW + 16'd5, value);
    check(value == 32'h0, "window reads zero after configuration");
    bus_address = 16'h0303;
    #1;
    check(!selected, "0x0303 is not a snapshot address");
    bus_address = 16'h4000;
    #1;
    check(!selected, "0x4000 is not a snapshot address");
    bus_address = 16'h3FFF;
    #1;
    check(selected, "0x3FFF is a snapshot address");

    // Arm while dsp is in reset: kept until dsp leaves it
    $display("[%0.1f us] arm while dsp is in reset", $realtime / 1000.0);
    write_register(ADDR_SNAPSHOT_START, 32'd3000);
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(0, 1'b0));
    #2000;
    status(value);
    check(value[SNAPSHOT_STATUS_ARMED_LSB] && !value[SNAPSHOT_STATUS_ABORTED_LSB], "armed while dsp is in reset");
    check(dut.arm_request == 1'b0, "no arm sent while dsp is in reset");
    @(negedge clk_ctrl);
    dsp_request = 1'b0;
    events_before = done_events;
    wait_done(400.0, value);
    check(value[SNAPSHOT_STATUS_DONE_LSB] && !value[SNAPSHOT_STATUS_ARMED_LSB] && !value[SNAPSHOT_STATUS_CAPTURING_LSB]
          && !value[SNAPSHOT_STATUS_CLIPPED_LSB] && !value[SNAPSHOT_STATUS_INDEX_GAP_LSB]
          && !value[SNAPSHOT_STATUS_ABORTED_LSB], $sformatf("composite capture done, status 0x%08x", value));
    check(value[31:16] == 16'd3000, $sformatf("first index %0d is SNAPSHOT_START", value[31:16]));
    check(done_events == events_before + 1, "one done event");
    check_window(0, 16'd3000, 1, "composite from index 3000, every word");
    measuring = 1;

    // Every tap, immediate
    for (int tap = 1; tap < TAPS; tap++) begin
      $display("[%0.1f us] tap %0d, immediate", $realtime / 1000.0, tap);
      events_before = done_events;
      write_register(ADDR_SNAPSHOT_CONTROL, arm_word(tap, 1'b1));
      read_register(ADDR_SNAPSHOT_CONTROL, value);
      check(value == (32'(tap) | 32'h10), $sformatf("SNAPSHOT_CONTROL reads tap %0d and immediate, arm reads zero", tap));
      wait_done(400.0, value);
      check(value[SNAPSHOT_STATUS_DONE_LSB] && value[SNAPSHOT_STATUS_CLIPPED_LSB]
            && !value[SNAPSHOT_STATUS_INDEX_GAP_LSB], $sformatf("tap %0d done and clipped, status 0x%08x", tap, value));
      check(done_events == events_before + 1, $sformatf("tap %0d one done event", tap));
      check_window(tap, value[31:16], tap == 6 ? 1 : 61, $sformatf("tap %0d", tap));
    end

    measuring = 0;

    // Reserved taps
    $display("[%0.1f us] reserved taps", $realtime / 1000.0);
    write_register(ADDR_SNAPSHOT_CONTROL, 32'h0000_0102);
    for (int tap = TAPS; tap < 16; tap++) write_register(ADDR_SNAPSHOT_CONTROL, arm_word(tap, 1'b1));
    write_register(ADDR_SNAPSHOT_CONTROL, 32'hFFFF_FFFF);
    #200;
    check(rejections == 16 - TAPS + 1, $sformatf("%0d rejected writes of %0d", rejections, 16 - TAPS + 1));
    read_register(ADDR_SNAPSHOT_CONTROL, value);
    check(value == 32'h2, "reserved taps leave SNAPSHOT_CONTROL unchanged");
    status(value);
    check(value[SNAPSHOT_STATUS_ARMED_LSB] && !value[SNAPSHOT_STATUS_DONE_LSB], "reserved taps arm nothing");

    // Re-arm during a capture
    $display("[%0.1f us] re-arm during a capture", $realtime / 1000.0);
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(3, 1'b1));
    #50000;
    status(value);
    check(value[SNAPSHOT_STATUS_CAPTURING_LSB] && !value[SNAPSHOT_STATUS_DONE_LSB], "capturing before the re-arm");
    events_before = done_events;
    start_index = index + 16'd500;
    write_register(ADDR_SNAPSHOT_START, 32'(start_index));
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(7, 1'b0));
    status(value);
    check(value[SNAPSHOT_STATUS_ARMED_LSB] && !value[SNAPSHOT_STATUS_CAPTURING_LSB], "re-arm shows armed");
    wait_done(400.0, value);
    check(value[SNAPSHOT_STATUS_DONE_LSB] && value[31:16] == start_index, "re-armed capture done at its start");
    check(done_events == events_before + 1, "only the re-armed capture gives a done event");
    check_window(7, start_index, 1, "re-armed tap 7");

    // Window reads during a capture leave it whole
    $display("[%0.1f us] window reads during a capture", $realtime / 1000.0);
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(2, 1'b1));
    for (int n = 0; n < 2000; n++) read_register(ADDR_SNAPSHOT_WINDOW + 16'(n * 4), value);
    wait_done(400.0, value);
    check(value[SNAPSHOT_STATUS_DONE_LSB], "done after reads during the capture");
    check_window(2, value[31:16], 1, "tap 2 read during its capture");

    // dsp reset during a capture
    $display("[%0.1f us] dsp reset during a capture", $realtime / 1000.0);
    events_before = done_events;
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(1, 1'b1));
    #30000;
    @(negedge clk_ctrl);
    dsp_request = 1'b1;
    #1000;
    status(value);
    check(value[SNAPSHOT_STATUS_ABORTED_LSB] && !value[SNAPSHOT_STATUS_ARMED_LSB] && !value[SNAPSHOT_STATUS_CAPTURING_LSB]
          && !value[SNAPSHOT_STATUS_DONE_LSB], $sformatf("dsp reset aborts the capture, status 0x%08x", value));
    @(negedge clk_ctrl);
    dsp_request = 1'b0;
    #250000;
    status(value);
    check(value[SNAPSHOT_STATUS_ABORTED_LSB] && !value[SNAPSHOT_STATUS_DONE_LSB], "nothing resumes after the reset");
    check(done_events == events_before, "no done event for the aborted capture");

    // An arm in the first ctrl cycle after the reset ends
    $display("[%0.1f us] arm in the first cycle after a dsp reset", $realtime / 1000.0);
    @(negedge clk_ctrl);
    dsp_request = 1'b1;
    #500;
    @(negedge clk_ctrl);
    dsp_request = 1'b0;
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(5, 1'b1));
    wait_done(400.0, value);
    check(value[SNAPSHOT_STATUS_DONE_LSB] && !value[SNAPSHOT_STATUS_ABORTED_LSB], "arm right after the reset completes");
    check_window(5, value[31:16], 1, "tap 5 armed right after a dsp reset");

    // A dsp reset one and two ctrl edges after the arm write: kept, then abandoned
    for (int edges = 1; edges <= 2; edges++) begin
      $display("[%0.1f us] dsp reset %0d ctrl edges after an arm", $realtime / 1000.0, edges);
      write_register(ADDR_SNAPSHOT_CONTROL, arm_word(3, 1'b0));
      if (edges == 2) @(negedge clk_ctrl);
      dsp_request = 1'b1;
      #1000;
      status(value);
      if (edges == 1)
        check(value[SNAPSHOT_STATUS_ARMED_LSB] && !value[SNAPSHOT_STATUS_ABORTED_LSB],
              $sformatf("arm one edge before the reset is kept, status 0x%08x", value));
      else
        check(!value[SNAPSHOT_STATUS_ARMED_LSB] && value[SNAPSHOT_STATUS_ABORTED_LSB],
              $sformatf("arm two edges before the reset is abandoned, status 0x%08x", value));
      @(negedge clk_ctrl);
      dsp_request = 1'b0;
      #1000;
    end
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(5, 1'b1));
    wait_done(400.0, value);

    // dsp reset after done keeps the result, with the arm toggle at either value
    for (int round = 0; round < 2; round++) begin
      $display("[%0.1f us] dsp reset after done, arm toggle %0d", $realtime / 1000.0, dut.arm_request);
      @(negedge clk_ctrl);
      dsp_request = 1'b1;
      #3000;
      @(negedge clk_ctrl);
      dsp_request = 1'b0;
      #3000;
      status(value);
      check(value[SNAPSHOT_STATUS_DONE_LSB] && !value[SNAPSHOT_STATUS_ABORTED_LSB], "done kept through a dsp reset");
      #250000;
      status(value);
      check(value[SNAPSHOT_STATUS_DONE_LSB] && !value[SNAPSHOT_STATUS_CAPTURING_LSB], "no capture after the reset");
      check_window(round == 0 ? 5 : 1, value[31:16], 1, "window kept through a dsp reset");
      if (round == 0) begin
        write_register(ADDR_SNAPSHOT_CONTROL, arm_word(1, 1'b1));
        wait_done(400.0, value);
      end
    end

    // Capture reset and an index gap during a capture
    $display("[%0.1f us] capture reset and index gap", $realtime / 1000.0);
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(0, 1'b1));
    #40000;
    capture_in_reset = 1'b1;
    #2000;
    capture_in_reset = 1'b0;
    @(posedge clk_dsp);
    index_jump <= 16'd7;
    wait_done(400.0, value);
    check(value[SNAPSHOT_STATUS_DONE_LSB] && value[SNAPSHOT_STATUS_CAPTURE_RESET_LSB]
          && value[SNAPSHOT_STATUS_INDEX_GAP_LSB] && !value[SNAPSHOT_STATUS_CLIPPED_LSB],
          $sformatf("capture_reset and index_gap set, status 0x%08x", value));
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(0, 1'b1));
    wait_done(400.0, value);
    check(value[SNAPSHOT_STATUS_DONE_LSB] && !value[SNAPSHOT_STATUS_CAPTURE_RESET_LSB]
          && !value[SNAPSHOT_STATUS_INDEX_GAP_LSB], "the next arm clears both flags");

    // Arm in the cycle of a done report
    $display("[%0.1f us] arm against a done report", $realtime / 1000.0);
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(4, 1'b1));
    events_before = done_events;
    @(negedge clk_ctrl);
    while (!(dut.report_arrived && dut.report.done)) @(negedge clk_ctrl);
    bus_write = 1'b1;
    bus_address = ADDR_SNAPSHOT_CONTROL;
    bus_write_data = arm_word(8, 1'b1);
    @(negedge clk_ctrl);
    bus_write = 1'b0;
    #200;
    check(done_events == events_before, "a done report in the cycle of an arm gives no done event");
    status(value);
    check((value[SNAPSHOT_STATUS_ARMED_LSB] || value[SNAPSHOT_STATUS_CAPTURING_LSB]) && !value[SNAPSHOT_STATUS_DONE_LSB],
          $sformatf("the arm wins over the done report, status 0x%08x", value));
    wait_done(400.0, value);
    check(value[SNAPSHOT_STATUS_DONE_LSB] && done_events == events_before + 1, "the new arm completes once");
    check_window(8, value[31:16], 1, "tap 8 after the collision");

    // Arm while the done report of the previous arm is in flight
    $display("[%0.1f us] arm against a done report in flight", $realtime / 1000.0);
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(2, 1'b1));
    events_before = done_events;
    @(posedge clk_dsp);
    while (!(dut.report_send && dut.capture_done)) @(posedge clk_dsp);
    write_register(ADDR_SNAPSHOT_CONTROL, arm_word(6, 1'b1));
    #200;
    check(done_events == events_before, "a done report that arrives after the arm gives no done event");
    status(value);
    check(!value[SNAPSHOT_STATUS_DONE_LSB], $sformatf("the late report leaves done clear, status 0x%08x", value));
    wait_done(400.0, value);
    check(value[SNAPSHOT_STATUS_DONE_LSB] && done_events == events_before + 1, "the arm after the late report completes once");
    check_window(6, value[31:16], 1, "tap 6 after the late report");

    $display("Arm reached dsp at most %0.1f ns after its write, over the tap loop", worst_arm_ns);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
