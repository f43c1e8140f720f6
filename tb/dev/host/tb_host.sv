// Development testbench of the host interface with an 8 MHz SPI master and fake domains.
`timescale 1ns / 1ps

module tb_host;
  import fsic_pkg::*;
  import host_pkg::*;
  import register_map_pkg::*;

  // BOARD TIMING
  real sclk_half = 62.5;                 // 8 MHz, +sclk_half_ns=<ns> overrides
  localparam real SCLK_PAD = 5.0;        // master to FPGA SCLK and MOSI input
  localparam real MISO_PAD = 12.0;       // output buffer and board back to the master

  // CLOCKS
  logic clk_ctrl = 1'b0;
  logic dco = 1'b0;
  logic clk_dsp = 1'b0;
  logic clk_eth_tx = 1'b0;
  logic clk_eth_rx = 1'b0;
  logic dco_enable = 1'b1;

  always #10.0 clk_ctrl = ~clk_ctrl;
  always #4.0 clk_eth_tx = ~clk_eth_tx;
  always #4.1 clk_eth_rx = ~clk_eth_rx;

  always begin
    #4.1667;
    if (dco_enable) dco = ~dco;
  end

  // PLL_ADC output stops with its reference, the worst case for the dsp crossings.
  always begin
    #6.25;
    if (dco_enable) clk_dsp = ~clk_dsp;
  end

  // DCO_MONITOR DIVIDER
  // Divide by 16, reset at power-on only.
  logic [2:0] divider = 3'd0;
  logic dco_toggle = 1'b0;

  always @(posedge dco) begin
    divider <= divider + 1'b1;
    if (divider == 3'd7) dco_toggle <= ~dco_toggle;
  end

  // PLL_ADC MODEL
  logic reset_pll_adc;
  logic pll_adc_locked = 1'b0;
  real last_dco_edge = 0.0;
  real pll_unlock_after = 5000.0;        // ns without a reference edge before lock drops
  real lock_time = 20000.0;              // ns from reset release to lock
  real pll_release_time = 0.0;

  always @(posedge dco) last_dco_edge = $realtime;

  // A lock drop stands for a loss that the reference edges do not show, a phase jump for one.
  logic lock_drop = 1'b0;
  logic pll_lock;

  assign pll_lock = pll_adc_locked && !lock_drop;

  always begin
    #10.0;
    if (reset_pll_adc) begin
      pll_adc_locked = 1'b0;
      pll_release_time = $realtime;
    end else if ($realtime - last_dco_edge > pll_unlock_after) begin
      pll_adc_locked = 1'b0;
      pll_release_time = $realtime;
    end else if (!pll_adc_locked && $realtime - pll_release_time >= lock_time) begin
      pll_adc_locked = 1'b1;
    end
  end

  // RESETS
  logic reset_n = 1'b0;
  logic rst_ctrl;
  logic rst_capture;
  logic rst_dsp;
  logic rst_eth_tx;
  logic rst_eth_rx;
  logic reset_capture;
  logic reset_dsp;
  logic reset_eth_tx;
  logic reset_eth_rx;
  logic eth_tx_reset_request;

  tb_reset_sync sync_ctrl (.clk(clk_ctrl), .request(!reset_n), .rst(rst_ctrl));
  tb_reset_sync sync_capture (.clk(dco), .request(!reset_n || reset_capture), .rst(rst_capture));
  // A lock loss resets dsp directly, as in the clocks module.
  tb_reset_sync sync_dsp (.clk(clk_dsp), .request(!reset_n || reset_dsp || !pll_lock), .rst(rst_dsp));
  tb_reset_sync sync_eth_tx (.clk(clk_eth_tx), .request(!reset_n || reset_eth_tx), .rst(rst_eth_tx));
  tb_reset_sync sync_eth_rx (.clk(clk_eth_rx), .request(!reset_n || reset_eth_rx), .rst(rst_eth_rx));

  // MAC QUIET ANSWER
  // The fake MAC answers a reset request after its 13 us time-out.
  logic request_eth;
  logic eth_tx_quiet;
  int quiet_countdown;

  cdc_sync sync_request (.clk(clk_eth_tx), .rst(rst_eth_tx), .d(eth_tx_reset_request), .q(request_eth));

  always_ff @(posedge clk_eth_tx or posedge rst_eth_tx) begin
    if (rst_eth_tx) begin
      eth_tx_quiet <= 1'b0;
      quiet_countdown <= 1625;
    end else if (!request_eth) begin
      eth_tx_quiet <= 1'b0;
      quiet_countdown <= 1625;
    end else if (quiet_countdown != 0) begin
      quiet_countdown <= quiet_countdown - 1;
    end else begin
      eth_tx_quiet <= 1'b1;
    end
  end

  // FAKE DSP SOURCES
  logic [LINKS-1:0] frame_ok = '0;
  logic [LINKS-1:0] crc_error = '0;
  logic [LINKS-1:0] overflow = '0;
  logic [LINKS-1:0] sync_lost = '0;
  logic [STAGES*LINKS-1:0] misalign_event = '0;
  logic [STAGES*LINKS-1:0] late_event = '0;
  logic [LINKS-1:0][PASSES-1:0] locked_target = '0;
  logic [LINKS-1:0][PASSES-1:0] demod_locked;
  logic [LINKS-1:0] estimator_acquired = '0;
  logic fifo_window_fault = 1'b0;

  always_ff @(posedge clk_dsp or posedge rst_dsp) begin
    if (rst_dsp) demod_locked <= '0;
    else demod_locked <= locked_target;
  end

  // DUT
  logic spi_sclk_master = 1'b0;
  logic spi_cs_n_master = 1'b1;
  logic spi_mosi_master = 1'b0;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic miso_at_master;
  logic irq_n;
  logic [3:0] led;
  capture_config_t capture_config;
  dsp_config_t dsp_config;
  eth_tx_config_t eth_tx_config;
  eth_rx_config_t eth_rx_config;
  logic capture_config_loaded;
  logic dsp_config_loaded;
  logic eth_tx_config_loaded;
  logic eth_rx_config_loaded;

  assign #(SCLK_PAD) spi_sclk = spi_sclk_master;
  assign #(SCLK_PAD) spi_cs_n = spi_cs_n_master;
  assign #(SCLK_PAD) spi_mosi = spi_mosi_master;
  assign #(MISO_PAD) miso_at_master = spi_miso;

  host_interface dut (
    .clk_ctrl, .rst_ctrl,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n, .led,
    .dco_toggle, .pll_adc_locked(pll_lock), .fifo_window_fault, .eth_tx_quiet,
    .reset_pll_adc, .reset_capture, .reset_dsp, .reset_eth_tx, .reset_eth_rx, .eth_tx_reset_request,
    .clk_capture(dco), .rst_capture, .capture_config, .capture_config_loaded,
    .clk_dsp, .rst_dsp, .dsp_config, .dsp_config_loaded,
    .frame_ok, .crc_error, .overflow, .sync_lost, .misalign_event, .late_event,
    .demod_locked, .estimator_acquired,
    .clk_eth_tx, .rst_eth_tx, .eth_tx_config, .eth_tx_config_loaded,
    .clk_eth_rx, .rst_eth_rx, .eth_rx_config, .eth_rx_config_loaded,
    .snapshot_taps('0)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, name);
    end
  endtask

  task automatic check_word(input logic [31:0] actual, input logic [31:0] expected, input string name);
    check(actual === expected, $sformatf("%s read 0x%08x, expected 0x%08x", name, actual, expected));
  endtask

  // SPI MASTER
  task automatic spi_bit(input logic out, output logic in);
    spi_mosi_master = out;
    #(sclk_half);
    spi_sclk_master = 1'b1;
    in = miso_at_master;
    #(sclk_half);
    spi_sclk_master = 1'b0;
  endtask

  task automatic spi_byte(input logic [7:0] out);
    logic unused_in;
    for (int i = 7; i >= 0; i--) spi_bit(out[i], unused_in);
  endtask

  task automatic spi_end();
    #(sclk_half);
    spi_cs_n_master = 1'b1;
    #200;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] words[$]);
    logic unused_in;
    spi_cs_n_master = 1'b0;
    #(sclk_half);
    spi_byte(8'h02);
    spi_byte(address[15:8]);
    spi_byte(address[7:0]);
    foreach (words[n])
      for (int i = 31; i >= 0; i--) spi_bit(words[n][i], unused_in);
    spi_end();
  endtask

  task automatic spi_read(input logic [15:0] address, input int count, output logic [31:0] words[$]);
    logic [31:0] word;
    words = {};
    spi_cs_n_master = 1'b0;
    #(sclk_half);
    spi_byte(8'h03);
    spi_byte(address[15:8]);
    spi_byte(address[7:0]);
    spi_byte(8'h00);
    for (int n = 0; n < count; n++) begin
      for (int i = 31; i >= 0; i--) spi_bit(1'b0, word[i]);
      words.push_back(word);
    end
    spi_end();
  endtask

  task automatic write1(input logic [15:0] address, input logic [31:0] value);
    spi_write(address, '{value});
  endtask

  task automatic read1(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    spi_read(address, 1, words);
    value = words[0];
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read1(address, value);
    check_word(value, expected, name);
  endtask

  // EVENT DRIVERS
  int late_sent_out_of_reset = 0;

  task automatic pulse_frame_ok(input int link);
    @(posedge clk_dsp);
    frame_ok[link] <= 1'b1;
    @(posedge clk_dsp);
    frame_ok[link] <= 1'b0;
  endtask

  // One late event every other dsp cycle, the sample rate.
  task automatic late_burst(input int unit, input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk_dsp);
      late_event[unit] <= 1'b1;
      if (!rst_dsp) late_sent_out_of_reset++;
      @(posedge clk_dsp);
      late_event[unit] <= 1'b0;
    end
  endtask

  // The drop starts 3 ns after a ctrl edge, so a 5 ns drop spans no edge.
  task automatic drop_lock(input real hold_ns);
    #1500;
    @(posedge clk_ctrl);
    #3;
    lock_drop = 1'b1;
    #(hold_ns);
    lock_drop = 1'b0;
  endtask

  function automatic logic [15:0] counter_address(input logic [15:0] base, input int offset);
    return base + 16'(offset);
  endfunction

  // WATCHDOG
  initial begin
    #5ms;
    $display("FAIL watchdog: simulation did not finish");
    $fatal(1, "time-out");
  end

  // REJECTED WRITES
  task automatic rejected_write_checks();
    logic [31:0] value;

    write1(ADDR_INT_MASK, 32'h3F);
    write1(ADDR_SLOTS_PER_FRAME, 32'd13);
    expect_register(ADDR_SLOTS_PER_FRAME, 32'd5, "SLOTS_PER_FRAME 13 rejected");
    write1(ADDR_SLOTS_PER_FRAME, 32'd0);
    expect_register(ADDR_SLOTS_PER_FRAME, 32'd5, "SLOTS_PER_FRAME 0 rejected");
    write1(ADDR_DELAYS, {2'b0, 14'd8000, 2'b0, 14'd7601});
    expect_register(ADDR_DELAYS, 32'h0FA0_0BB8, "DELAYS sum 15,601 rejected");
    write1(ADDR_DELAYS, {2'b0, 14'd8180, 2'b0, 14'd7420});
    expect_register(ADDR_DELAYS, {2'b0, 14'd8180, 2'b0, 14'd7420}, "DELAYS sum 15,600 with D2 8,180 taken");
    write1(ADDR_INT_STATUS, 32'h3F);
    write1(ADDR_DELAYS, {2'b0, 14'd8181, 2'b0, 14'd100});
    expect_register(ADDR_DELAYS, {2'b0, 14'd8180, 2'b0, 14'd7420}, "DELAYS D2 8,181 rejected");
    read1(ADDR_INT_STATUS, value);
    check(value[INT_STATUS_CONFIG_REJECTED_LSB], "config_rejected set by D2 8,181");
    write1(ADDR_DELAYS, {2'b0, 14'd100, 2'b0, 14'd8191});
    expect_register(ADDR_DELAYS, {2'b0, 14'd8180, 2'b0, 14'd7420}, "DELAYS D1 8,191 rejected");
    write1(ADDR_DELAYS, {2'b0, 14'd100, 2'b0, 14'd8180});
    expect_register(ADDR_DELAYS, {2'b0, 14'd100, 2'b0, 14'd8180}, "DELAYS D1 8,180 taken");
    read1(ADDR_INT_STATUS, value);
    check(value[INT_STATUS_CONFIG_REJECTED_LSB], "config_rejected set");
    check(!irq_n, "irq_n low with an unmasked status bit");
    write1(ADDR_INT_STATUS, 32'h3F);
    expect_register(ADDR_INT_STATUS, 32'h0, "INT_STATUS cleared by writing ones");
    check(irq_n, "irq_n high after the clear");
  endtask

  // LOCK LOSS CHECKS
  task automatic lock_loss_checks();
    logic [31:0] value;
    logic [31:0] losses_before;
    logic [31:0] frames_before;
    logic [31:0] late_before;
    logic [31:0] lock_losses_before[$];
    logic [31:0] lock_losses_after[$];

    locked_target = '1;
    #1000;
    spi_read(ADDR_LOCK_LOSSES, 16, lock_losses_before);
    read1(counter_address(ADDR_FRAMES_OK, 4), frames_before);
    read1(ADDR_CLOCK_LOSSES, losses_before);
    pulse_frame_ok(1);
    #1000;
    expect_register(counter_address(ADDR_FRAMES_OK, 4), frames_before + 32'd1, "FRAMES_OK link 1 before the lock loss");
    for (int trial = 0; trial < 2; trial++) begin
      read1(counter_address(ADDR_REMOD_LATE, 6), late_before);
      late_sent_out_of_reset = 0;
      fork
        late_burst(6, 400);
        drop_lock(trial == 0 ? 1000.0 : 5.0);
      join
      wait (!reset_dsp && !rst_dsp);
      #3000;
      spi_read(ADDR_LOCK_LOSSES, 16, lock_losses_after);
      foreach (lock_losses_after[n])
        check_word(lock_losses_after[n], lock_losses_before[n],
                   $sformatf("LOCK_LOSSES word %0d across a %s", n, trial == 0 ? "lock loss" : "lock glitch"));
      expect_register(counter_address(ADDR_FRAMES_OK, 4), frames_before + 32'd1,
                      $sformatf("FRAMES_OK link 1 across a %s", trial == 0 ? "lock loss" : "lock glitch"));
      read1(counter_address(ADDR_REMOD_LATE, 6), value);
      check(value - late_before <= 32'(late_sent_out_of_reset),
            $sformatf("REMOD_LATE across a lock %s: %0d counted, %0d sent out of reset",
                      trial == 0 ? "loss" : "glitch", value - late_before, late_sent_out_of_reset));
      expect_register(ADDR_CLOCK_LOSSES, losses_before + 32'(trial + 1),
                      trial == 0 ? "lock loss counted as a clock loss" : "lock glitch counted as a clock loss");
    end
    write1(ADDR_INT_STATUS, 32'h3F);
  endtask

  // TESTS
  logic [31:0] value;
  logic [31:0] words[$];
  real time_stop;
  real time_start;
  real time_pll_release;
  real time_capture_release;
  real time_dsp_release;
  real time_loss;
  logic [31:0] losses_before;

  initial begin
    if ($value$plusargs("sclk_half_ns=%f", sclk_half))
      $display("SCLK half period %0.1f ns", sclk_half);

    // First access right after RESET_N
    #300;
    @(posedge clk_ctrl);
    reset_n = 1'b1;
    time_start = $realtime;
    wait (!rst_ctrl);
    spi_cs_n_master = 1'b0;
    spi_read(ADDR_ID, 2, words);
    check_word(words[0], RESET_ID, "ID in the first access after RESET_N");
    check_word(words[1], RESET_VERSION, "VERSION by auto-increment");

    // Reset values
    expect_register(ADDR_SLOTS_PER_FRAME, RESET_SLOTS_PER_FRAME, "SLOTS_PER_FRAME reset");
    expect_register(ADDR_DELAYS, RESET_DELAYS, "DELAYS reset");
    expect_register(ADDR_UDP_PORTS, RESET_UDP_PORTS, "UDP_PORTS reset");
    expect_register(16'h0555, 32'h0, "unmapped address");
    expect_register(ADDR_SNAPSHOT_STATUS, 32'h0, "SNAPSHOT_STATUS reset");
    write1(ADDR_SNAPSHOT_START, 32'hFFFF_1234);
    expect_register(ADDR_SNAPSHOT_START, 32'h0000_1234, "SNAPSHOT_START over SPI");
    expect_register(ADDR_SNAPSHOT_WINDOW + 16'd8191, 32'h0, "last snapshot window word over SPI");
    read1(ADDR_RESET_STATUS, value);
    check(value[RESET_STATUS_DSP_IN_RESET_LSB] && value[RESET_STATUS_PLL_ADC_IN_RESET_LSB],
          "datapath held before the DCO is steady");

    // Power-on sequence
    wait (!reset_pll_adc);
    time_pll_release = $realtime;
    check(time_pll_release - time_start > 95000.0, "PLL_ADC released after 100 us of DCO");
    wait (!reset_capture);
    check(pll_adc_locked, "capture released after lock");
    wait (!reset_dsp);
    check(!reset_capture, "dsp released after capture");
    wait (!rst_dsp);
    #1000;
    check(dsp_config_loaded && capture_config_loaded && eth_tx_config_loaded && eth_rx_config_loaded,
          "every shadow loaded after power-on");
    check(dsp_config.slots_per_frame == 4'd12 && dsp_config.link_enable == 4'hF, "dsp shadow reset values");
    expect_register(ADDR_CLOCK_LOSSES, 32'h0, "power-on is no clock loss");

    // Write and read-back
    write1(ADDR_SCRATCH, 32'hA5C3_0F96);
    expect_register(ADDR_SCRATCH, 32'hA5C3_0F96, "SCRATCH read-back");
    write1(ADDR_LINK_ENABLE, 32'hFFFF_FFF5);
    expect_register(ADDR_LINK_ENABLE, 32'h0000_0005, "LINK_ENABLE reserved bits");
    write1(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, RESET_ID, "ID ignores writes");

    // Auto-increment in both directions
    spi_write(ADDR_MAC_SOURCE_HIGH, '{32'h0000_0A0B, 32'h0C0D_0E0F, 32'h0000_1A1B, 32'h1C1D_1E1F,
                                     32'h0A00_0001, 32'h0A00_0002, 32'h2000_1F00});
    spi_read(ADDR_MAC_SOURCE_HIGH, 7, words);
    check_word(words[0], 32'h0000_0A0B, "burst word 0");
    check_word(words[1], 32'h0C0D_0E0F, "burst word 1");
    check_word(words[4], 32'h0A00_0001, "burst word 4");
    check_word(words[6], 32'h2000_1F00, "burst word 6");

    // Shadows in their domains
    spi_write(ADDR_MODE, '{32'h1, 32'h5, 32'h0FA0_0BB8});
    write1(ADDR_DESKEW, 32'h4433_2211);
    #2000;
    check(dsp_config.pilot_only && dsp_config.slots_per_frame == 4'd5, "dsp shadow mode and slots");
    check(dsp_config.delay_d1 == 14'd3000 && dsp_config.delay_d2 == 14'd4000, "dsp shadow delays");
    check(capture_config.deskew[0] == 7'h11 && capture_config.deskew[3] == 7'h44, "capture shadow deskew");
    check(eth_tx_config.mac_source == 48'h0A0B_0C0D_0E0F && eth_tx_config.udp_base_port == 16'h1F00,
          "eth_tx shadow");
    check(eth_rx_config.ip_source == 32'h0A00_0001, "eth_rx shadow");

    // Rejected writes
    rejected_write_checks();

    // Counter events
    for (int n = 0; n < 5; n++) begin
      pulse_frame_ok(2);
      #300;
    end
    late_burst(LINKS + 1, 300);
    locked_target[1][0] = 1'b1;
    #500;
    locked_target[1][0] = 1'b0;
    #4000;
    expect_register(counter_address(ADDR_FRAMES_OK, 4 * 2), 32'd5, "FRAMES_OK link 2");
    expect_register(counter_address(ADDR_REMOD_LATE, 4 + 1), 32'd300, "REMOD_LATE stage 2 link 1 at the sample rate");
    expect_register(counter_address(ADDR_LOCK_LOSSES, 4 * 1 + 0), 32'd1, "LOCK_LOSSES link 1 pass 1");
    read1(ADDR_INT_STATUS, value);
    check(value[INT_STATUS_LOCK_LOST_LSB] && !value[INT_STATUS_FRAME_ERROR_LSB], "lock_lost interrupt only");
    write1(ADDR_INT_STATUS, 32'h3F);

    // Counter clear
    write1(counter_address(ADDR_FRAMES_OK, 4 * 2), 32'h1234);
    expect_register(counter_address(ADDR_FRAMES_OK, 4 * 2), 32'd0, "FRAMES_OK cleared by a write");

    // Host dsp reset during events
    locked_target = '1;
    #500;
    late_sent_out_of_reset = 0;
    fork
      late_burst(2, 400);
      begin
        #1500;
        write1(ADDR_RESET_CONTROL, 32'h2);
        #3000;
        write1(ADDR_RESET_CONTROL, 32'h0);
      end
      begin
        wait (rst_dsp);
        @(posedge clk_dsp);
        frame_ok[0] <= 1'b1;
        @(posedge clk_dsp);
        frame_ok[0] <= 1'b0;
        wait (!rst_dsp);
        @(posedge clk_dsp);
        frame_ok[1] <= 1'b1;
        @(posedge clk_dsp);
        frame_ok[1] <= 1'b0;
      end
    join
    #4000;
    read1(counter_address(ADDR_REMOD_LATE, 2), value);
    $display("Late pulses across a dsp reset: %0d counted, %0d sent out of reset", value,
             late_sent_out_of_reset);
    check(value <= 32'(late_sent_out_of_reset) && value + 32'd140 >= 32'(late_sent_out_of_reset),
          $sformatf("REMOD_LATE across a dsp reset: %0d counted, %0d sent out of reset", value,
                    late_sent_out_of_reset));
    expect_register(counter_address(ADDR_FRAMES_OK, 0), 32'd0, "event inside the dsp reset ignored");
    expect_register(counter_address(ADDR_FRAMES_OK, 4), 32'd1, "event in the first cycle after the dsp reset");
    expect_register(counter_address(ADDR_LOCK_LOSSES, 0), 32'd0, "dsp reset is no lock loss");
    expect_register(counter_address(ADDR_LOCK_LOSSES, 4), 32'd1, "lock losses kept across a dsp reset");
    check(dsp_config.slots_per_frame == 4'd5 && dsp_config_loaded, "dsp shadow reloaded after its reset");

    // Lock status and LEDs
    estimator_acquired = 4'b1010;
    #1000;
    expect_register(ADDR_LOCK_STATUS, 32'h000A_7777, "LOCK_STATUS");
    check(led[0] && led[1] && led[2], "LEDs for running, locked and bus activity");
    locked_target[2][2] = 1'b0;
    #1000;
    check(!led[1], "LED 1 off when an enabled link loses pass-3 lock");
    locked_target[2][2] = 1'b1;

    // Saturation, with the counter preset behind the engine's back
    dut.registers.counters.memory[int'(ADDR_FRAMES_OK - COUNTER_BASE) + 12] = 32'hFFFF_FFFE;
    for (int n = 0; n < 3; n++) begin
      pulse_frame_ok(3);
      #400;
    end
    #3000;
    expect_register(counter_address(ADDR_FRAMES_OK, 12), 32'hFFFF_FFFF, "FRAMES_OK saturates");
    read1(ADDR_INT_STATUS, value);
    check(value[INT_STATUS_COUNTER_SATURATED_LSB], "counter_saturated set");
    write1(ADDR_INT_STATUS, 32'h3F);

    // Host capture reset with a running DCO
    write1(ADDR_RESET_CONTROL, 32'h1);
    fifo_window_fault = 1'b1;
    #300;
    fifo_window_fault = 1'b0;
    #2000;
    write1(ADDR_RESET_CONTROL, 32'h0);
    #5000;
    check(!reset_capture && !reset_dsp && !reset_pll_adc, "capture reset alone leaves the datapath running");
    expect_register(ADDR_CLOCK_LOSSES, 32'd0, "host capture reset is no clock loss");
    expect_register(ADDR_FIFO_WINDOW_FAULTS, 32'd0, "FIFO fault during a host reset ignored");
    read1(ADDR_INT_STATUS, value);
    check(!value[INT_STATUS_CLOCK_LOSS_LSB], "no clock_loss interrupt for a host reset");

    // DCO stop, detection by the monitor
    write1(ADDR_INT_STATUS, 32'h3F);
    pll_unlock_after = 5000.0;
    @(posedge dco);
    dco_enable = 1'b0;
    time_stop = $realtime;
    wait (reset_dsp);
    time_loss = $realtime - time_stop;
    $display("DCO stop to reset_dsp: %0.1f ns", time_loss);
    check(time_loss < 1300.0 && time_loss > 900.0, $sformatf("DCO stop declared after %0.0f ns", time_loss));
    check(reset_capture && reset_pll_adc, "capture and PLL_ADC held on a loss");
    #100;
    check(!irq_n, "irq_n low on a loss");
    read1(ADDR_RESET_STATUS, value);
    check(value[RESET_STATUS_CLOCK_LOST_LSB] && value[RESET_STATUS_CAUSE_DCO_STOP_LSB]
          && !value[RESET_STATUS_CAUSE_PLL_UNLOCK_LSB], "loss cause DCO stop");
    expect_register(ADDR_CLOCK_LOSSES, 32'd1, "CLOCK_LOSSES after a DCO stop");
    expect_register(ADDR_SCRATCH, 32'hA5C3_0F96, "registers kept through a loss");
    expect_register(counter_address(ADDR_LOCK_LOSSES, 4), 32'd1, "counters kept through a loss");
    #20000;

    // Return after 100 us steady, release order
    dco_enable = 1'b1;
    time_start = $realtime;
    wait (!reset_pll_adc);
    time_pll_release = $realtime - time_start;
    check(time_pll_release > 99000.0 && time_pll_release < 102000.0,
          $sformatf("PLL_ADC released %0.0f ns after the DCO returned", time_pll_release));
    wait (pll_adc_locked);
    check(reset_capture, "capture held until lock");
    wait (!reset_capture);
    time_capture_release = $realtime;
    check(reset_dsp, "dsp held while capture settles");
    wait (!reset_dsp);
    time_dsp_release = $realtime;
    check(time_dsp_release - time_capture_release > 5000.0, "dsp released after capture settled");
    wait (!rst_dsp);
    #1000;
    check(dsp_config.slots_per_frame == 4'd5 && dsp_config.pilot_only && dsp_config_loaded,
          "dsp shadow reloaded after recovery");
    check(capture_config.deskew[1] == 7'h22 && capture_config_loaded, "capture shadow reloaded after recovery");
    read1(ADDR_INT_STATUS, value);
    check(value[INT_STATUS_CLOCK_LOSS_LSB] && value[INT_STATUS_CLOCK_RECOVERED_LSB], "loss and recovery interrupts");
    expect_register(ADDR_CLOCK_LOSSES, 32'd1, "recovery counts nothing");
    write1(ADDR_INT_STATUS, 32'h3F);

    // 0.5 us DCO gap, which the monitor misses and PLL_ADC does not
    pll_unlock_after = 200.0;
    @(posedge dco);
    dco_enable = 1'b0;
    time_stop = $realtime;
    #500;
    dco_enable = 1'b1;
    #2000;
    read1(ADDR_RESET_STATUS, value);
    check(value[RESET_STATUS_CLOCK_LOST_LSB] && value[RESET_STATUS_CAUSE_PLL_UNLOCK_LSB]
          && !value[RESET_STATUS_CAUSE_DCO_STOP_LSB], "0.5 us gap caught by PLL_ADC lock loss");
    check(value[RESET_STATUS_DCO_RUNNING_LSB], "monitor saw no 1 us gap");
    expect_register(ADDR_CLOCK_LOSSES, 32'd2, "CLOCK_LOSSES after the gap");
    wait (!reset_dsp);
    check($realtime - time_stop > 100000.0, "recovery after the gap waits for a steady DCO");
    pll_unlock_after = 5000.0;

    // 0.5 us gap with a PLL that holds lock
    #2000;
    @(posedge dco);
    dco_enable = 1'b0;
    #500;
    dco_enable = 1'b1;
    #3000;
    check(!reset_dsp, "0.5 us gap alone is no loss");
    expect_register(ADDR_CLOCK_LOSSES, 32'd2, "no count for a short gap with lock kept");

    // Sample FIFO window fault while running
    #2000;
    fifo_window_fault = 1'b1;
    wait (reset_dsp);
    #100;
    fifo_window_fault = 1'b0;
    expect_register(ADDR_FIFO_WINDOW_FAULTS, 32'd1, "FIFO_WINDOW_FAULTS counted");
    read1(ADDR_RESET_STATUS, value);
    check(value[RESET_STATUS_CAUSE_FIFO_WINDOW_LSB] && !value[RESET_STATUS_CAUSE_DCO_STOP_LSB],
          "loss cause FIFO window");
    expect_register(ADDR_CLOCK_LOSSES, 32'd3, "FIFO fault handled as a loss");
    wait (!reset_dsp);

    // DCO stop declared first by the FIFO fault, the PLL lock lost later inside the sequencer's own PLL reset
    #2000;
    @(posedge dco);
    fifo_window_fault = 1'b1;
    dco_enable = 1'b0;
    wait (reset_dsp);
    #100;
    fifo_window_fault = 1'b0;
    #8000;
    read1(ADDR_RESET_STATUS, value);
    check(value[RESET_STATUS_CAUSE_FIFO_WINDOW_LSB] && value[RESET_STATUS_CAUSE_DCO_STOP_LSB]
          && !value[RESET_STATUS_CAUSE_PLL_UNLOCK_LSB],
          $sformatf("DCO stop added to the FIFO cause of the same loss (RESET_STATUS %08h)", value));
    expect_register(ADDR_CLOCK_LOSSES, 32'd4, "one loss for the FIFO fault and the DCO stop");
    dco_enable = 1'b1;
    wait (!reset_dsp);
    read1(ADDR_RESET_STATUS, value);
    check(value[RESET_STATUS_CAUSE_FIFO_WINDOW_LSB] && value[RESET_STATUS_CAUSE_DCO_STOP_LSB]
          && !value[RESET_STATUS_CLOCK_LOST_LSB], $sformatf("causes kept after recovery (RESET_STATUS %08h)", value));

    // PLL_ADC lock loss with the DCO running, then a glitch shorter than a ctrl cycle
    lock_loss_checks();

    // Deferred eth_tx reset
    write1(ADDR_RESET_CONTROL, 32'h4);
    read1(ADDR_RESET_STATUS, value);
    check(value[RESET_STATUS_ETH_TX_RESET_PENDING_LSB] && !reset_eth_tx, "eth_tx reset waits for quiet");
    wait (reset_eth_tx);
    check(eth_tx_quiet, "eth_tx reset only once the MAC is quiet");
    write1(ADDR_RESET_CONTROL, 32'h0);
    #1000;
    check(!reset_eth_tx && !eth_tx_reset_request, "eth_tx released");
    wait (!rst_eth_tx);
    #500;
    check(eth_tx_config_loaded && eth_tx_config.udp_base_port == 16'h1F00, "eth_tx shadow reloaded");

    // eth_tx request withdrawn before quiet
    write1(ADDR_RESET_CONTROL, 32'h4);
    write1(ADDR_RESET_CONTROL, 32'h0);
    #3000;
    check(!reset_eth_tx, "withdrawn eth_tx request causes no reset");

    // RESULT
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host testbench failed");
    $finish;
  end

endmodule
