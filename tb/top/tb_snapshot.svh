// SNAPSHOT RUNS
// The composite and reset runs keep the driver on its marker codes, so driver sample d carries I = d[11:0] and
// Q = d[23:12]. With unity gain, DC removal and IQ correction off, composite sample n must hold exactly that code.
string snapshot_test = "";           // composite, residual or reset
int snapshot_corrupt_word = -1;      // bad input: this expected window word is altered
bit snapshot_done_run = 0;
bit snapshot_bus_busy = 0;

localparam logic [15:0] SNAPSHOT_CONTROL = 16'h0300, SNAPSHOT_START = 16'h0301, SNAPSHOT_STATUS = 16'h0302;
localparam logic [15:0] SNAPSHOT_WINDOW = 16'h2000;
localparam int SNAPSHOT_WORDS = 8192;

initial begin
  void'($value$plusargs("snapshot_test=%s", snapshot_test));
  void'($value$plusargs("snapshot_corrupt_word=%d", snapshot_corrupt_word));
end

// TAP RECORDS
// Every sample of the selected tap is kept by index while a capture may run, with the driver sample it came from.
int capture_tap = 0;                 // tap of the running capture
bit snapshot_recording = 0;
logic [31:0] tap_word_by_index [int];
longint driver_by_index [int];
longint samples_since_restart = 0;

function automatic logic [15:0] snapshot_field(input logic signed [17:0] value);
  if (value > 18'sd32767) return 16'(12'sd2047);
  if (value < -18'sd32768) return 16'($signed(-12'sd2048));
  return 16'(value >>> 4);
endfunction

function automatic logic [31:0] marker_word(input longint driver);
  logic [11:0] code_i, code_q;
  code_i = driver[11:0];
  code_q = driver[23:12];
  return {{4{code_i[11]}}, code_i, {4{code_q[11]}}, code_q};
endfunction

// After every dsp restart the marker of the first FIFO sample names the driver sample of that index, as in the
// FIFO code check, and every later index is one driver sample further on.
longint restart_driver = -1;

always @(posedge dut.clk_dsp) begin
  if (dut.dsp_hold) begin
    samples_since_restart = 0;
    restart_driver = -1;
  end else if (dut.sample_phase) begin
    if (restart_driver < 0) restart_driver = longint'({dut.fifo_q, dut.fifo_i});
    if (snapshot_recording) driver_by_index[int'(dut.sample_index)] = restart_driver + samples_since_restart;
    samples_since_restart++;
  end
  if (snapshot_recording && !dut.dsp_hold) begin
    if (capture_tap == 0 && dut.composite.strobe)
      tap_word_by_index[int'(dut.composite.index)] = {snapshot_field(dut.composite.i), snapshot_field(dut.composite.q)};
    if (capture_tap > 0 && dut.u_core.residual[(capture_tap - 1) / 4][(capture_tap - 1) % 4].strobe)
      tap_word_by_index[int'(dut.u_core.residual[(capture_tap - 1) / 4][(capture_tap - 1) % 4].index)] =
        {snapshot_field(dut.u_core.residual[(capture_tap - 1) / 4][(capture_tap - 1) % 4].i),
         snapshot_field(dut.u_core.residual[(capture_tap - 1) / 4][(capture_tap - 1) % 4].q)};
  end
end

// HOST STEPS
task automatic snapshot_arm(input int tap, input bit immediate, input logic [15:0] start);
  tap_word_by_index.delete();
  driver_by_index.delete();
  capture_tap = tap;
  snapshot_recording = 1;
  if (!immediate) spi_write(SNAPSHOT_START, 32'(start));
  spi_write(SNAPSHOT_CONTROL, 32'(tap) | (immediate ? 32'h10 : 32'h0) | 32'h100);
endtask

task automatic snapshot_wait(input real limit_us, output logic [31:0] status);
  realtime started = $realtime;
  do begin
    #(5000.0);
    spi_read(SNAPSHOT_STATUS, status);
  end while (!status[2] && !status[3] && $realtime - started < limit_us * 1000.0);
endtask

// Compares words first to first + count - 1 of the window with the tap records, or with the marker codes.
task automatic snapshot_compare(input string what, input logic [15:0] first_index, input int first, input int count,
                                input bit from_markers, input logic [31:0] window[$]);
  int differ = 0, missing = 0;
  for (int word = 0; word < count; word++) begin
    int index = int'(16'(first_index + first + word));
    logic [31:0] expected_word;
    if (from_markers) begin
      if (!driver_by_index.exists(index)) begin
        missing++;
        continue;
      end
      expected_word = marker_word(driver_by_index[index]);
    end else begin
      if (!tap_word_by_index.exists(index)) begin
        missing++;
        continue;
      end
      expected_word = tap_word_by_index[index];
    end
    if (first + word == snapshot_corrupt_word) expected_word = ~expected_word;
    if (window[word] !== expected_word) begin
      if (differ < 4)
        $display("snapshot word %0d (index %0d): %08h, expected %08h", first + word, index, window[word], expected_word);
      differ++;
    end
  end
  check(differ == 0 && missing == 0, $sformatf("%s: words %0d to %0d, %0d differ, %0d without a record", what, first,
                                               first + count - 1, differ, missing));
endtask

// COMPOSITE AGAINST THE DRIVEN CODES
// The second capture is compared in full once the DCO is stopped, because the datapath is then held and a
// read of 8,192 words at 8 MHz takes 33 ms. A read of the window during that capture may return either
// capture's words.
task automatic snapshot_composite_sequence();
  logic [31:0] status, window[$], first_window[$], during[$];
  logic [15:0] start;
  int mixed = 0;

  wait (registers_done);
  spi_write(16'h0032, 32'h0);
  spi_write(16'h0033, 32'h0);
  spi_write(16'h0034, 32'h1000);
  spi_write(16'h0201, 32'h40);
  wait (dut.dsp_hold === 1'b0 && first_fifo_sample >= 0);
  #(20000.0);

  // First capture at a start index
  start = dut.sample_index + 16'd4000;
  snapshot_arm(0, 0, start);
  spi_read(SNAPSHOT_STATUS, status);
  check(status[2:0] == 3'b001, $sformatf("SNAPSHOT_STATUS armed after the arm: %08h", status));
  snapshot_wait(1000.0, status);
  check(status[6:0] == 7'b0000100 && status[31:16] == start,
        $sformatf("SNAPSHOT_STATUS done, nothing clipped, no index gap, first index %0d: %08h", start, status));
  spi_read(16'h0200, value);
  check(value[6] && irq_n === 1'b0, $sformatf("INT_STATUS.snapshot_done set and irq_n low: %08h", value));
  spi_write(16'h0200, 32'h40);
  #(200.0);
  check(irq_n === 1'b1, "irq_n high once snapshot_done is cleared");
  spi_read_words(SNAPSHOT_WINDOW, 256, first_window);

  // Second capture, immediate. Word 200 is written about 5 us after the arm, so a read from word 200 that
  // starts with the arm crosses the front of the new capture.
  snapshot_arm(0, 1, 16'h0);
  spi_read_words(SNAPSHOT_WINDOW + 16'd200, 40, during);
  spi_read(SNAPSHOT_STATUS, status);
  check(status[2:0] == 3'b010, $sformatf("SNAPSHOT_STATUS capturing after the window read, done cleared by the arm: %08h",
                                         status));
  snapshot_wait(1000.0, status);
  check(status[5:2] == 4'b0001, $sformatf("second capture done: %08h", status));
  spi_read_words(SNAPSHOT_WINDOW, 256, window);
  // A word written during its read may also mix the two
  foreach (during[word])
    if (((during[word] ^ first_window[200 + word]) & (during[word] ^ window[200 + word])) != 0) mixed++;
  check(mixed == 0 && during[0] !== window[200],
        $sformatf("window words read during the capture hold the first or the second capture bit by bit (%0d hold neither)",
                  mixed));

  // A reserved tap is rejected and leaves the register and the status alone
  spi_write(16'h0200, 32'h20);
  spi_write(SNAPSHOT_CONTROL, 32'h109);
  spi_read(SNAPSHOT_CONTROL, value);
  check(value == 32'h10, $sformatf("SNAPSHOT_CONTROL keeps its value after a write with tap 9: %08h", value));
  spi_read(SNAPSHOT_STATUS, value);
  check(value == status, $sformatf("a write with tap 9 arms nothing: %08h, before %08h", value, status));
  spi_read(16'h0200, value);
  check(value[5] == 1'b1, $sformatf("INT_STATUS.config_rejected set by tap 9: %08h", value));

  // Full read of the second capture with the datapath stopped
  snapshot_recording = 0;
  dco_interrupt_ns = 1.0e12;
  dco_interrupt = 1;
  wait (dut.dsp_hold === 1'b1);
  spi_read_words(SNAPSHOT_WINDOW, SNAPSHOT_WORDS, window);
  snapshot_compare("composite snapshot equals the driven codes", status[31:16], 0, SNAPSHOT_WORDS, 1, window);
  spi_read(SNAPSHOT_STATUS, status);
  check(status[2] == 1'b1 && status[3] == 1'b0, $sformatf("a clock loss after done leaves done and the window: %08h",
                                                        status));

  // reset_n clears the registers and keeps the window
  first_window = window;
  reset_n = 1'b0;
  #(1000.0);
  reset_n = 1'b1;
  wait (dut.rst_ctrl === 1'b0);
  @(posedge dut.clk_ctrl);
  spi_read_words(SNAPSHOT_CONTROL, 3, during);
  check(during[0] == 32'h0 && during[1] == 32'h0 && during[2] == 32'h0,
        $sformatf("snapshot registers zero after reset_n: %08h %08h %08h", during[0], during[1], during[2]));
  spi_read_words(SNAPSHOT_WINDOW, 64, window);
  mixed = 0;
  foreach (window[word]) if (window[word] !== first_window[word]) mixed++;
  check(mixed == 0, $sformatf("window kept through reset_n (%0d of 64 words changed)", mixed));
endtask

// RESETS IN MID-CAPTURE
// dsp reset, capture reset and a DCO stop each meet a capture, and an arm in the first dsp cycle after the dsp
// reset must capture normally.
task automatic snapshot_reset_sequence();
  logic [31:0] status, window[$];
  realtime started;

  wait (registers_done);
  spi_write(16'h0032, 32'h0);
  spi_write(16'h0201, 32'h40);
  wait (dut.dsp_hold === 1'b0 && first_fifo_sample >= 0);
  #(20000.0);

  // dsp reset in mid-capture, then an arm in the first dsp cycle after it
  snapshot_arm(0, 1, 16'h0);
  #(50000.0);
  spi_write(16'h0010, 32'h2);
  spi_read(SNAPSHOT_STATUS, status);
  check(status[3:0] == 4'b1000, $sformatf("SNAPSHOT_STATUS aborted by the dsp reset in mid-capture: %08h", status));
  spi_read(16'h0200, value);
  check(value[6] == 1'b0, $sformatf("no snapshot_done for the aborted capture: %08h", value));
  fork
    spi_write(16'h0010, 32'h0);
    begin
      wait (dut.dsp_hold === 1'b1);
      @(negedge dut.dsp_hold);
      @(posedge dut.clk_dsp);
      snapshot_bus_busy = spi_master_cs_n !== 1'b1;
      wait (spi_master_cs_n === 1'b1);
      snapshot_arm(0, 1, 16'h0);
    end
  join
  check(!snapshot_bus_busy, "SPI bus free for the arm in the first dsp cycle after the dsp reset");
  snapshot_wait(1000.0, status);
  check(status[6:2] == 5'b00001, $sformatf("arm in the first dsp cycle after the reset completes: %08h", status));
  spi_read_words(SNAPSHOT_WINDOW, 256, window);
  snapshot_compare("snapshot after the dsp reset equals the driven codes", status[31:16], 0, 256, 1, window);

  // Capture reset in mid-capture
  snapshot_arm(0, 1, 16'h0);
  #(50000.0);
  spi_write(16'h0010, 32'h1);
  spi_write(16'h0010, 32'h0);
  snapshot_wait(1000.0, status);
  check(status[6] == 1'b1 && status[3] == 1'b0 && status[2] == 1'b1,
        $sformatf("capture reset in mid-capture: done with capture_reset set: %08h", status));

  // DCO stop in mid-capture, then a capture after the recovery
  snapshot_arm(0, 1, 16'h0);
  #(50000.0);
  dco_interrupt_ns = 20000.0;
  dco_interrupt = 1;
  wait (dut.dsp_hold === 1'b1);
  spi_read(SNAPSHOT_STATUS, status);
  check(status[6] == 1'b1 && status[3:0] == 4'b1000,
        $sformatf("SNAPSHOT_STATUS aborted with capture_reset by the clock loss: %08h", status));
  started = $realtime;
  wait (dut.dsp_hold === 1'b0 || $realtime - started > 400000.0);
  #(20000.0);
  snapshot_arm(0, 1, 16'h0);
  snapshot_wait(1000.0, status);
  check(status[6:2] == 5'b00001, $sformatf("capture after the clock recovery completes: %08h", status));
  spi_read_words(SNAPSHOT_WINDOW, 256, window);
  snapshot_compare("snapshot after the clock recovery equals the driven codes", status[31:16], 0, 256, 1, window);
endtask

// RESIDUAL AGAINST THE MODEL
// Runs beside the model comparison of the CI case. The residual of link 0 at stage 2 holds the subtraction of
// link 2 once that link is acquired. Its records are the ones that the internal tap check compares with the
// model's port records in the same run, so equal words here mean equal to the model.
task automatic snapshot_residual_sequence();
  logic [31:0] status, window[$];
  wait (captured.size() > 0 || $realtime > 4600000.0);
  snapshot_arm(5, 0, dut.sample_index + 16'd1000);
  snapshot_wait(1000.0, status);
  check(status[5:2] == 4'b0001, $sformatf("residual capture done, no clipping or index gap: %08h", status));
  spi_read_words(SNAPSHOT_WINDOW, 192, window);
  snapshot_compare("stage 2 link 0 residual snapshot equals the tap records", status[31:16], 0, 192, 0, window);
  spi_read_words(SNAPSHOT_WINDOW + 16'(SNAPSHOT_WORDS - 64), 64, window);
  snapshot_compare("stage 2 link 0 residual snapshot equals the tap records", status[31:16], SNAPSHOT_WORDS - 64, 64, 0,
                   window);
  check(!taps_cut || tap_cut_reason == "end of run", "internal taps compared over the residual capture");
endtask

initial begin
  #(1.0);
  if (snapshot_test == "composite" || snapshot_test == "reset") begin
    fork
      begin
        if (snapshot_test == "composite") snapshot_composite_sequence();
        else snapshot_reset_sequence();
        snapshot_done_run = 1;
      end
      #(run_us * 1000.0 - 1000.0);
    join_any
    disable fork;
    check(snapshot_done_run, $sformatf("snapshot sequence finished within %0.0f us", run_us));
    $finish;
  end else if (snapshot_test == "residual") begin
    wait (registers_done && adc_start >= 0);
    fork
      begin
        snapshot_residual_sequence();
        snapshot_done_run = 1;
      end
      #(run_us * 1000.0 - 300000.0);
    join_any
    disable fork;
    check(snapshot_done_run, "residual snapshot finished before the end of the run");
  end
end
