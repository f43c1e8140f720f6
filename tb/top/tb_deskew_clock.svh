// DCO DELAY
// +deskew_clock=N is written with the configuration, so the links run with the DCO delayed by N steps.
localparam logic [15:0] DESKEW_CLOCK_ADDRESS = 16'h0035;
localparam realtime DCO_STEP_NS = 4.0 * 1000.0 / 120.0;   // one step every four capture cycles

int deskew_clock = -1;
bit deskew_clock_test = 0;
bit deskew_clock_done = 0;
int dco_steps_lowest = 127;

bit deskew_clock_ignored = 0;     // bad input: the DCO delay never leaves zero, +deskew_clock_stuck keeps it at 100

initial begin
  void'($value$plusargs("deskew_clock=%d", deskew_clock));
  deskew_clock_test = $test$plusargs("deskew_clock_test");
  deskew_clock_ignored = $test$plusargs("deskew_clock_ignored");
  if (deskew_clock_ignored) force dut.u_clocks.clock_target = '0;
  if ($test$plusargs("deskew_clock_stuck")) force dut.u_clocks.clock_target = 7'd100;
end

function automatic int dco_steps();
  return dut.u_clocks.u_dco_delay.steps;
endfunction

always @(dut.u_clocks.u_dco_delay.steps) if (dco_steps() < dco_steps_lowest) dco_steps_lowest = dco_steps();

// Waits for the delay to reach its setting and returns the time it took, -1 after 10 us.
task automatic wait_dco_steps(input int setting, output realtime took);
  realtime from = $realtime;
  while (dco_steps() != setting && $realtime - from < 10000.0) #(10.0);
  took = dco_steps() == setting ? $realtime - from : -1.0;
endtask

task automatic deskew_clock_sequence();
  logic [31:0] value;
  realtime took;

  // Reset value, then a setting that steps from zero
  spi_read(DESKEW_CLOCK_ADDRESS, value);
  check(value == 32'h0 && dco_steps() == 0, $sformatf("DESKEW_CLOCK reads 0 after reset and the DCO delay is at 0 (%08h, %0d steps)",
                                                     value, dco_steps()));
  spi_write(DESKEW_CLOCK_ADDRESS, 32'hFFFF_FF28);
  spi_read(DESKEW_CLOCK_ADDRESS, value);
  check(value == 32'h28, $sformatf("DESKEW_CLOCK reads back 40 from a write of FFFFFF28: %08h", value));
  wait_dco_steps(40, took);
  check(took >= 0.0 && took <= 40 * DCO_STEP_NS + 2000.0,
        $sformatf("the DCO delay steps to 40 within the step time and the shadow copy (%0.2f us)", took / 1000.0));

  // Capture reset alone, the setting kept and reloaded
  dco_steps_lowest = dco_steps();
  spi_write(16'h0010, 32'h1);
  #(2000.0);
  spi_write(16'h0010, 32'h0);
  wait (dut.capture_hold === 1'b0);
  wait_dco_steps(40, took);
  spi_read(DESKEW_CLOCK_ADDRESS, value);
  check(value == 32'h28 && took >= 0.0, $sformatf("after a capture reset DESKEW_CLOCK reads 40 and the DCO delay is back at it (%08h, %0d steps)",
                                                  value, dco_steps()));
  check(dco_steps_lowest == 40, $sformatf("a capture reset leaves the DCO delay where it is (lowest %0d steps)",
                                          dco_steps_lowest));

  // A write while capture is held in reset takes effect from the reloaded shadow
  spi_write(16'h0010, 32'h1);
  #(1000.0);
  spi_write(DESKEW_CLOCK_ADDRESS, 32'd100);
  #(3000.0);
  check(dco_steps() != 100, $sformatf("the DCO delay waits for the release before it steps to a write made in reset (%0d steps)",
                                      dco_steps()));
  spi_write(16'h0010, 32'h0);
  wait (dut.capture_hold === 1'b0);
  wait_dco_steps(100, took);
  check(took >= 0.0, $sformatf("the reloaded shadow steps the DCO delay to 100 after the capture reset (%0d steps)", dco_steps()));

  // reset_n returns the register to 0, and the delay steps down to it once capture is released again
  reset_n = 1'b0;
  #(1000.0);
  reset_n = 1'b1;
  wait (dut.rst_ctrl === 1'b0);
  @(posedge dut.clk_ctrl);
  spi_read(DESKEW_CLOCK_ADDRESS, value);
  wait (dut.capture_hold === 1'b0);
  wait_dco_steps(0, took);
  check(value == 32'h0 && took >= 0.0, $sformatf("after reset_n DESKEW_CLOCK reads 0 and the DCO delay steps down to 0 (%08h, %0d steps)",
                                                value, dco_steps()));
endtask

initial begin
  #(0.2);
  if (deskew_clock_test) begin
    wait (registers_done && dut.capture_hold === 1'b0);
    deskew_clock_sequence();
    deskew_clock_done = 1;
    $display("[%0.2f us] DCO delay run finished", $realtime / 1000.0);
  end
end

initial begin
  #(0.5);
  if (deskew_clock_test) begin
    #(run_us * 1000.0 - 1.0);
    check(deskew_clock_done, $sformatf("DCO delay run finished before %0.0f us", run_us));
  end
end

// DCO delay in the traffic runs, checked at the end of the run
task automatic check_deskew_clock_setting();
  logic [31:0] value;
  if (deskew_clock < 0) return;
  spi_read(DESKEW_CLOCK_ADDRESS, value);
  check(value == 32'(deskew_clock) && dco_steps() == deskew_clock,
        $sformatf("the links ran with DESKEW_CLOCK at %0d (reads %0d, DCO delay at %0d steps)", deskew_clock, value,
                  dco_steps()));
endtask
