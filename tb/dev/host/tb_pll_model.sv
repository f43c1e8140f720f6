// Checks that the simulation model of PLL_ADC follows a drifting DCO, and when it drops LOCK.
`timescale 1ns / 1ps
module tb_pll_model;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL [%0.2f us] %s", $realtime / 1000.0, message);
    end
  endtask

  // REFERENCE
  // The DCO half period is rounded to the 1 ps precision of this file, as in the top-level testbench.
  real dco_ppm = -40.0;
  real drift_ppm_per_ms = -20.0;
  real jump = 0.0;                      // relative step in the DCO period
  real drift_origin_ns = 0.0;
  bit dco_enabled = 1'b1;
  logic adc_dco = 1'b0;
  real half_ns;

  initial begin
    void'($value$plusargs("drift_ppm_per_ms=%f", drift_ppm_per_ms));
    forever begin
      if (dco_enabled) begin
        half_ns = 4.166667 * (1.0 + jump)
                  * (1.0 + (dco_ppm + drift_ppm_per_ms * ($realtime - drift_origin_ns) / 1.0e6) * 1e-6);
        adc_dco = 1'b1;
        #(half_ns);
        adc_dco = 1'b0;
        #(half_ns);
      end else #(1.0);
    end
  end

  // PLL_ADC AS IN THE TOP LEVEL
  logic reset_pll = 1'b1;
  logic clk_dsp;
  logic locked;

  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(2), .CLKOP_DIV(7), .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(adc_dco), .CLKFB(clk_dsp), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(reset_pll),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_dsp), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // EDGE COUNTS
  // Three dsp edges per two DCO edges. The spread of the difference is what a sample FIFO
  // between the two clocks would see as level change.
  longint dco_edges = 0;
  longint dsp_edges = 0;
  longint dco_start;
  longint dsp_start;
  real spread_min;
  real spread_max;
  int lock_drops = 0;
  realtime lock_fell_at = 0;
  realtime lock_rose_at = 0;

  always @(posedge adc_dco) dco_edges++;
  always @(posedge clk_dsp) dsp_edges++;
  always @(negedge locked) begin
    lock_drops++;
    lock_fell_at = $realtime;
  end
  always @(posedge locked) lock_rose_at = $realtime;

  task automatic track(input real duration_us, input string name);
    real difference;
    int drops = lock_drops;
    dco_start = dco_edges;
    dsp_start = dsp_edges;
    spread_min = 0.0;
    spread_max = 0.0;
    repeat (int'(duration_us * 10.0)) begin
      #(100.0);
      difference = real'(dsp_edges - dsp_start) - real'(dco_edges - dco_start) * 2.0 / 3.0;
      if (difference < spread_min) spread_min = difference;
      if (difference > spread_max) spread_max = difference;
    end
    $display("%s: dsp edges against 2/3 of DCO edges spread over %0.2f cycles (%0.2f to %0.2f) in %0.0f us",
             name, spread_max - spread_min, spread_min, spread_max, duration_us);
    check(spread_max - spread_min <= 2.0, $sformatf("%s: dsp clock follows the DCO within 2 cycles", name));
    check(lock_drops == drops && locked === 1'b1, $sformatf("%s: LOCK held throughout", name));
  endtask

  // SEQUENCE
  initial begin
    #(1000.0);
    reset_pll = 1'b0;
    wait (locked === 1'b1);
    check($realtime < 2000.0, "LOCK within 1 us of the reset ending");
    #(2000.0);

    // Steady drift over 5 ms
    track(5000.0, $sformatf("drift %0.0f ppm/ms", drift_ppm_per_ms));

    // Short gap ridden through
    dco_enabled = 1'b0;
    #(300.0);
    dco_enabled = 1'b1;
    #(500.0);
    check(lock_drops == 0 && locked === 1'b1, "0.3 us DCO gap keeps LOCK");
    track(200.0, "after a 0.3 us gap");

    // Stop and return
    dco_enabled = 1'b0;
    #(2000.0);
    check(lock_drops == 1 && lock_fell_at - $realtime > -1100.0 && lock_fell_at - $realtime < -800.0,
          $sformatf("LOCK drops 1.07 us into a DCO stop (%0.0f ns before its end)", $realtime - lock_fell_at));
    dco_enabled = 1'b1;
    #(2000.0);
    check(locked === 1'b1 && lock_rose_at > lock_fell_at, "LOCK back within 2 us of the DCO return");
    track(500.0, "after a 2 us stop");

    // Frequency jump of 3 %
    jump = 0.03;
    #(200.0);
    check(lock_drops == 2, "LOCK drops after a 3 % frequency jump");
    #(2000.0);
    check(locked === 1'b1, "LOCK back after the jump");
    track(500.0, "after a 3 % jump");

    // PLL reset
    reset_pll = 1'b1;
    #(100.0);
    check(locked === 1'b0, "LOCK low in reset");
    reset_pll = 1'b0;
    #(2000.0);
    check(locked === 1'b1, "LOCK after a reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
