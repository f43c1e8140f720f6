`timescale 1ns / 1ps
module tb_host_unit;
  import fsic_pkg::*;
  import host_pkg::*;

  // RESULTS
  int passed = 0;
  int failed = 0;

  import "DPI-C" function void tb_report(input int passed_count, input int failed_count);

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL [%0.2f us] %s", $realtime / 1000.0, message);
    end
  endtask

  task automatic expect_word(input logic [31:0] actual, input logic [31:0] expected, input string message);
    check(actual === expected, $sformatf("%s: read %08h, expected %08h", message, actual, expected));
  endtask

  // CLOCKS
  // ctrl runs 30 ppm fast and eth_rx 50 ppm slow, the DCO carries a slow drift of its own.
  logic clk_ctrl = 0, clk_eth_tx = 0, clk_eth_rx = 0, clk_dsp = 0, adc_dco = 0;
  bit dco_enabled = 1;
  real dco_ppm = -40.0;

  always #(10.0 * (1.0 - 30e-6)) clk_ctrl = ~clk_ctrl;
  always #(4.0) clk_eth_tx = ~clk_eth_tx;
  always #(4.0 * (1.0 + 50e-6)) clk_eth_rx = ~clk_eth_rx;

  initial forever begin
    if (dco_enabled) begin
      adc_dco = 1'b1;
      #(4.16667 * (1.0 + dco_ppm * 1e-6));
      adc_dco = 1'b0;
      #(4.16667 * (1.0 + dco_ppm * 1e-6));
      dco_ppm = dco_ppm + 0.001;
    end else #(0.5);
  end

  wire clk_capture = adc_dco;

  // DCO MONITOR DIVIDER
  logic dco_toggle = 0;
  int dco_edges = 0;
  realtime last_dco_edge = 0;

  always @(posedge adc_dco) begin
    last_dco_edge = $realtime;
    dco_edges++;
    if (dco_edges % 8 == 0) dco_toggle = ~dco_toggle;
  end

  // PLL_ADC MODEL
  // Locks 20 us after its reset ends with the DCO running, drops lock after pll_loss_ns without DCO edges.
  logic reset_pll_adc, pll_adc_locked = 0;
  real pll_loss_ns = 300.0;
  realtime pll_running_since = 0;
  bit pll_vco = 0;

  initial forever begin
    #(10.0);
    if (reset_pll_adc === 1'b1 || $realtime - last_dco_edge > pll_loss_ns) begin
      pll_adc_locked = 1'b0;
      pll_running_since = $realtime;
    end else if ($realtime - pll_running_since >= 20000.0) pll_adc_locked = 1'b1;
    if (reset_pll_adc === 1'b1) pll_vco = 0;
    else if (dco_edges > 0 && $realtime - last_dco_edge < 100.0) pll_vco = 1;
  end

  initial forever begin
    if (pll_vco) begin
      clk_dsp = 1'b1;
      #(6.25);
      clk_dsp = 1'b0;
      #(6.25);
    end else #(1.0);
  end

  // DOMAIN RESETS
  logic rst_ctrl = 1;
  logic reset_capture, reset_dsp, reset_eth_tx, reset_eth_rx, eth_tx_reset_request;
  logic [1:0] capture_sync, dsp_sync, eth_tx_sync, eth_rx_sync;

  always @(posedge clk_capture or posedge reset_capture or posedge rst_ctrl)
    if (reset_capture || rst_ctrl) capture_sync <= 2'b11;
    else capture_sync <= {capture_sync[0], 1'b0};

  always @(posedge clk_dsp or posedge reset_dsp or posedge rst_ctrl)
    if (reset_dsp || rst_ctrl) dsp_sync <= 2'b11;
    else dsp_sync <= {dsp_sync[0], 1'b0};

  always @(posedge clk_eth_tx or posedge reset_eth_tx or posedge rst_ctrl)
    if (reset_eth_tx || rst_ctrl) eth_tx_sync <= 2'b11;
    else eth_tx_sync <= {eth_tx_sync[0], 1'b0};

  always @(posedge clk_eth_rx or posedge reset_eth_rx or posedge rst_ctrl)
    if (reset_eth_rx || rst_ctrl) eth_rx_sync <= 2'b11;
    else eth_rx_sync <= {eth_rx_sync[0], 1'b0};

  wire rst_capture = capture_sync[1];
  wire rst_dsp = dsp_sync[1];
  wire rst_eth_tx = eth_tx_sync[1];
  wire rst_eth_rx = eth_rx_sync[1];

  // SAMPLE FIFO MODEL
  // The window fault rises 350 ns into a DCO gap while capture and dsp run, and clears on a restart.
  logic fifo_window_fault = 0;
  logic fault_forced = 0;
  logic gap_fault = 0;
  bit gap_fault_enabled = 1;

  initial forever begin
    #(10.0);
    if (rst_capture || rst_dsp) gap_fault = 1'b0;
    else if (gap_fault_enabled && $realtime - last_dco_edge > 350.0) gap_fault = 1'b1;
    fifo_window_fault = gap_fault || fault_forced;
  end

  // MAC QUIET MODEL
  logic [1:0] request_eth;
  logic eth_tx_quiet = 0;
  real mac_busy_ns = 2000.0;
  realtime request_seen_at = 0;

  always @(posedge clk_eth_tx or posedge rst_eth_tx)
    if (rst_eth_tx) request_eth <= 2'b00;
    else request_eth <= {request_eth[0], eth_tx_reset_request};

  always @(posedge clk_eth_tx) begin
    if (!request_eth[1]) request_seen_at = $realtime;
    eth_tx_quiet <= request_eth[1] && !rst_eth_tx && ($realtime - request_seen_at >= mac_busy_ns);
  end

  // SPI PINS
  logic spi_master_sclk = 0, spi_master_cs_n = 1, spi_master_mosi = 0;
  logic spi_sclk = 0, spi_cs_n = 1, spi_mosi = 0;
  logic spi_miso, spi_miso_at_master;

  always @(spi_master_sclk) spi_sclk <= #(5.0) spi_master_sclk;
  always @(spi_master_cs_n) spi_cs_n <= #(5.0) spi_master_cs_n;
  always @(spi_master_mosi) spi_mosi <= #(5.0) spi_master_mosi;
  always @(spi_miso) spi_miso_at_master <= #(5.0) spi_miso;

  `include "spi_master.svh"

  // DSP EVENT SOURCES
  logic [LINKS-1:0] frame_ok = 0, crc_error = 0, overflow = 0, sync_lost = 0;
  logic [STAGES*LINKS-1:0] misalign_event = 0, late_event = 0;
  logic [LINKS-1:0][PASSES-1:0] demod_locked = 0;
  logic [LINKS-1:0] estimator_acquired = 0;

  // DUT
  logic irq_n;
  logic [3:0] led;
  capture_config_t capture_config;
  dsp_config_t dsp_config;
  eth_tx_config_t eth_tx_config;
  eth_rx_config_t eth_rx_config;
  logic capture_config_loaded, dsp_config_loaded, eth_tx_config_loaded, eth_rx_config_loaded;

  host_interface dut (
    .clk_ctrl, .rst_ctrl,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n, .led,
    .dco_toggle, .pll_adc_locked, .fifo_window_fault, .eth_tx_quiet,
    .reset_pll_adc, .reset_capture, .reset_dsp, .reset_eth_tx, .reset_eth_rx, .eth_tx_reset_request,
    .clk_capture, .rst_capture, .capture_config, .capture_config_loaded,
    .clk_dsp, .rst_dsp, .dsp_config, .dsp_config_loaded,
    .frame_ok, .crc_error, .overflow, .sync_lost, .misalign_event, .late_event,
    .demod_locked, .estimator_acquired,
    .clk_eth_tx, .rst_eth_tx, .eth_tx_config, .eth_tx_config_loaded,
    .clk_eth_rx, .rst_eth_rx, .eth_rx_config, .eth_rx_config_loaded
  );

  // REGISTER ADDRESSES
  localparam logic [15:0] ID = 16'h0000, VERSION = 16'h0001, SCRATCH = 16'h0002;
  localparam logic [15:0] RESET_CONTROL = 16'h0010, RESET_STATUS = 16'h0011, LOCK_STATUS = 16'h0012;
  localparam logic [15:0] LINK_ENABLE = 16'h0020, REMOD_ENABLE = 16'h0021, MODE = 16'h0022;
  localparam logic [15:0] SLOTS_PER_FRAME = 16'h0023, DELAYS = 16'h0024;
  localparam logic [15:0] DESKEW = 16'h0030, DESKEW_FRAME = 16'h0031, FRONTEND_CONTROL = 16'h0032;
  localparam logic [15:0] IQ_CORRECTION = 16'h0033, GAIN = 16'h0034;
  localparam logic [15:0] MAC_SOURCE_HIGH = 16'h0040, MAC_SOURCE_LOW = 16'h0041;
  localparam logic [15:0] MAC_DESTINATION_HIGH = 16'h0042, MAC_DESTINATION_LOW = 16'h0043;
  localparam logic [15:0] IP_SOURCE = 16'h0044, IP_DESTINATION = 16'h0045, UDP_PORTS = 16'h0046;
  localparam logic [15:0] FRAMES_OK = 16'h0100, CRC_ERRORS = 16'h0101, OVERFLOWS = 16'h0102;
  localparam logic [15:0] SYNC_LOSSES = 16'h0103, LOCK_LOSSES = 16'h0110, MISALIGN = 16'h0120;
  localparam logic [15:0] REMOD_LATE = 16'h0128, CLOCK_LOSSES = 16'h0130, FIFO_WINDOW_FAULTS = 16'h0131;
  localparam logic [15:0] INT_STATUS = 16'h0200, INT_MASK = 16'h0201;

  localparam int INT_CLOCK_LOSS = 0, INT_CLOCK_RECOVERED = 1, INT_LOCK_LOST = 2;
  localparam int INT_FRAME_ERROR = 3, INT_COUNTER_SATURATED = 4, INT_CONFIG_REJECTED = 5;

  // RESET VALUES AND ACCESS
  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] write_mask;   // zero for read-only, not built and counters
    string name;
  } register_entry_t;

  register_entry_t plain_registers[$] = '{
    '{ID, 32'h4653_4943, 32'h0, "ID"},
    '{VERSION, 32'h0001_0001, 32'h0, "VERSION"},
    '{SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH"},
    '{LINK_ENABLE, 32'hF, 32'hF, "LINK_ENABLE"},
    '{REMOD_ENABLE, 32'hFF, 32'hFF, "REMOD_ENABLE"},
    '{MODE, 32'h0, 32'h1, "MODE"},
    '{DESKEW, 32'h0, 32'h7F7F_7F7F, "DESKEW"},
    '{DESKEW_FRAME, 32'h0, 32'h7F, "DESKEW_FRAME"},
    '{FRONTEND_CONTROL, 32'h1, 32'h1, "FRONTEND_CONTROL"},
    '{IQ_CORRECTION, 32'h0, 32'hFFFF_FFFF, "IQ_CORRECTION"},
    '{GAIN, 32'h1000, 32'hFFFF, "GAIN"},
    '{MAC_SOURCE_HIGH, 32'h0200, 32'hFFFF, "MAC_SOURCE_HIGH"},
    '{MAC_SOURCE_LOW, 32'h1, 32'hFFFF_FFFF, "MAC_SOURCE_LOW"},
    '{MAC_DESTINATION_HIGH, 32'h0200, 32'hFFFF, "MAC_DESTINATION_HIGH"},
    '{MAC_DESTINATION_LOW, 32'h2, 32'hFFFF_FFFF, "MAC_DESTINATION_LOW"},
    '{IP_SOURCE, 32'hC0A8_010A, 32'hFFFF_FFFF, "IP_SOURCE"},
    '{IP_DESTINATION, 32'hC0A8_0101, 32'hFFFF_FFFF, "IP_DESTINATION"},
    '{UDP_PORTS, 32'h1388_1388, 32'hFFFF_FFFF, "UDP_PORTS"},
    '{16'h0047, 32'h64, 32'h17F, "RGMII_RX_DELAY"},
    '{INT_MASK, 32'h0, 32'h7F, "INT_MASK"},
    '{16'h0300, 32'h0, 32'h0, "SNAPSHOT_CONTROL"},
    '{16'h0301, 32'h0, 32'hFFFF, "SNAPSHOT_START"},
    '{16'h0302, 32'h0, 32'h0, "SNAPSHOT_STATUS"},
    '{16'h2000, 32'h0, 32'h0, "SNAPSHOT_WINDOW first"},
    '{16'h3FFF, 32'h0, 32'h0, "SNAPSHOT_WINDOW last"},
    '{16'h0400, 32'h0, 32'h0FFF_FFFF, "MDIO_COMMAND"},
    '{16'h0401, 32'h0, 32'h0, "MDIO_STATUS"},
    '{16'h0402, 32'h0, 32'h1, "PHY_CONTROL"},
    '{16'h0003, 32'h0, 32'h0, "unmapped 0003"},
    '{16'h0013, 32'h0, 32'h0, "unmapped 0013"},
    '{16'h0025, 32'h0, 32'h0, "unmapped 0025"},
    '{16'h0048, 32'h0, 32'h0, "unmapped 0048"},
    '{16'h0113, 32'h0, 32'h0, "unmapped 0113"},
    '{16'h0132, 32'h0, 32'h0, "unmapped 0132"},
    '{16'h013F, 32'h0, 32'h0, "unmapped 013F"},
    '{16'h0202, 32'h0, 32'h0, "unmapped 0202"},
    '{16'h4000, 32'h0, 32'h0, "unmapped 4000"},
    '{16'hFFFF, 32'h0, 32'h0, "unmapped FFFF"}
  };

  function automatic logic [15:0] counter_address(input logic [15:0] base, input int link, input int pass_or_stage);
    if (base == LOCK_LOSSES) return base + 16'(4 * link + pass_or_stage - 1);
    if (base == MISALIGN || base == REMOD_LATE) return base + 16'(4 * (pass_or_stage - 1) + link);
    return base + 16'(4 * link);
  endfunction

  // EVENT HELPERS
  task automatic dsp_pulse(input int kind, input int bit_number);
    @(posedge clk_dsp);
    case (kind)
      0: frame_ok[bit_number] <= 1'b1;
      1: crc_error[bit_number] <= 1'b1;
      2: overflow[bit_number] <= 1'b1;
      3: sync_lost[bit_number] <= 1'b1;
      4: misalign_event[bit_number] <= 1'b1;
      default: late_event[bit_number] <= 1'b1;
    endcase
    @(posedge clk_dsp);
    frame_ok <= '0;
    crc_error <= '0;
    overflow <= '0;
    sync_lost <= '0;
    misalign_event <= '0;
    late_event <= '0;
  endtask

  // Pulses of one signal at least 60 ns apart keep the deframer counters exact.
  task automatic dsp_pulses(input int kind, input int bit_number, input int count);
    for (int pulse = 0; pulse < count; pulse++) begin
      dsp_pulse(kind, bit_number);
      repeat (5) @(posedge clk_dsp);
    end
  endtask

  task automatic read_counter(input logic [15:0] address, output logic [31:0] value);
    #(3000.0);
    spi_read(address, value);
  endtask

  task automatic wait_running(input real limit_us);
    realtime start = $realtime;
    while ((reset_dsp !== 1'b0 || rst_dsp !== 1'b0) && $realtime - start < limit_us * 1000.0) #(100.0);
    check(reset_dsp === 1'b0, $sformatf("dsp released within %0.0f us", limit_us));
  endtask

  task automatic ctrl_cycles(input int count);
    repeat (count) @(posedge clk_ctrl);
  endtask

  // CLOCK-LOSS OBSERVATION
  realtime dsp_reset_rise = 0, capture_reset_fall = 0, dsp_reset_fall = 0, pll_reset_fall = 0;
  realtime pll_lock_rise = 0;
  int dsp_reset_rises = 0, eth_tx_reset_rises = 0;

  always @(posedge reset_dsp) begin
    dsp_reset_rise = $realtime;
    dsp_reset_rises++;
  end
  always @(negedge reset_dsp) dsp_reset_fall = $realtime;
  always @(negedge reset_capture) capture_reset_fall = $realtime;
  always @(negedge reset_pll_adc) pll_reset_fall = $realtime;
  always @(posedge pll_adc_locked) pll_lock_rise = $realtime;
  always @(posedge reset_eth_tx) eth_tx_reset_rises++;

  // CONFIGURATION HOLDS, as the top level builds them
  logic capture_hold, eth_tx_hold;
  logic [0:0] dsp_hold;

  reset_synchronizer capture_hold_sync (
    .clk(clk_capture), .reset_in(rst_capture || !capture_config_loaded), .reset_out(capture_hold)
  );

  reset_tree #(.LEGS(1)) dsp_hold_tree (
    .clk(clk_dsp), .reset_in(rst_dsp || !dsp_config_loaded), .reset_out(dsp_hold)
  );

  reset_synchronizer eth_tx_hold_sync (
    .clk(clk_eth_tx), .reset_in(rst_eth_tx || !eth_tx_config_loaded), .reset_out(eth_tx_hold)
  );

  // DOMAIN STARTS
  // Each domain's settings are taken on the falling clock edge after its hold falls, which is the
  // value that its first running edge registers. eth_rx has no hold and is taken after loaded rises.
  realtime capture_release = 0, dsp_release = 0, eth_tx_release = 0, eth_rx_release = 0;
  real capture_reload_ns = -1.0, dsp_reload_ns = -1.0, eth_tx_reload_ns = -1.0, eth_rx_reload_ns = -1.0;
  logic capture_was_held = 1'b1, dsp_was_held = 1'b1, eth_tx_was_held = 1'b1, eth_rx_was_loaded = 1'b0;
  capture_config_t capture_config_at_start;
  dsp_config_t dsp_config_at_start;
  eth_tx_config_t eth_tx_config_at_start;
  eth_rx_config_t eth_rx_config_at_start;
  bit capture_started = 0, dsp_started = 0, eth_tx_started = 0, eth_rx_started = 0;

  always @(negedge rst_capture) capture_release = $realtime;
  always @(negedge rst_dsp) dsp_release = $realtime;
  always @(negedge rst_eth_tx) eth_tx_release = $realtime;
  always @(negedge rst_eth_rx) eth_rx_release = $realtime;
  always @(posedge capture_config_loaded) capture_reload_ns = $realtime - capture_release;
  always @(posedge dsp_config_loaded) dsp_reload_ns = $realtime - dsp_release;
  always @(posedge eth_tx_config_loaded) eth_tx_reload_ns = $realtime - eth_tx_release;
  always @(posedge eth_rx_config_loaded) eth_rx_reload_ns = $realtime - eth_rx_release;

  always @(negedge clk_capture) begin
    if (capture_was_held && !capture_hold) begin
      capture_config_at_start = capture_config;
      capture_started = 1;
    end
    capture_was_held = capture_hold;
  end

  always @(negedge clk_dsp) begin
    if (dsp_was_held && !dsp_hold[0]) begin
      dsp_config_at_start = dsp_config;
      dsp_started = 1;
    end
    dsp_was_held = dsp_hold[0];
  end

  always @(negedge clk_eth_tx) begin
    if (eth_tx_was_held && !eth_tx_hold) begin
      eth_tx_config_at_start = eth_tx_config;
      eth_tx_started = 1;
    end
    eth_tx_was_held = eth_tx_hold;
  end

  always @(negedge clk_eth_rx) begin
    if (!eth_rx_was_loaded && eth_rx_config_loaded) begin
      eth_rx_config_at_start = eth_rx_config;
      eth_rx_started = 1;
    end
    eth_rx_was_loaded = eth_rx_config_loaded;
  end

  task automatic check_reload(input string domain, input real reload_ns);
    $display("%s shadow loaded %0.1f ns after the end of its reset", domain, reload_ns);
    check(reload_ns > 0.0 && reload_ns <= 250.0,
          $sformatf("%s shadow loaded within 250 ns after its reset (%0.1f ns)", domain, reload_ns));
  endtask

  // LOCKED DSP CONFIGURATION CHECK
  task automatic check_dsp_shadow(input string when);
    check(dsp_config.link_enable == 4'hA && dsp_config.remod_enable == 8'h5C && dsp_config.pilot_only == 1'b1
          && dsp_config.slots_per_frame == 4'd2 && dsp_config.delay_d1 == 14'd1000 && dsp_config.delay_d2 == 14'd3000
          && dsp_config.dc_removal == 1'b0 && dsp_config.iq_gain == 16'sh0123 && dsp_config.iq_phase == -16'sd2
          && dsp_config.gain == 16'h0FFF, $sformatf("dsp shadow holds the written settings %s", when));
  endtask

  // MAIN SEQUENCE
  logic [31:0] value;
  logic [31:0] words[$];
  int count_before;
  realtime start_time, write_started, write_ended;
  realtime pulse_times[$];
  real event_delay;

  initial begin
    if ($test$plusargs("fast_spi")) spi_half_ns = 30.0;

    // Release ctrl reset
    $display("[%0.1f us] Release ctrl reset", $realtime / 1000.0);
    #(203.0);
    @(posedge clk_ctrl);
    rst_ctrl <= 1'b0;

    // First transfer in the first ctrl cycle after reset
    $display("[%0.1f us] First transfer in the first ctrl cycle after reset", $realtime / 1000.0);
    @(posedge clk_ctrl);
    spi_read(ID, value);
    expect_word(value, 32'h4653_4943, "ID in the first transfer after rst_ctrl");
    spi_read(RESET_STATUS, value);
    check(value[0] && value[1] && !value[2] && !value[3] && value[5] && value[14:12] == 3'd0,
          $sformatf("RESET_STATUS after rst_ctrl is %08h: capture, dsp and PLL_ADC held, eth domains running", value));

    // Reset values and access of plain registers
    $display("[%0.1f us] Reset values and access of plain registers", $realtime / 1000.0);
    foreach (plain_registers[entry]) begin
      spi_read(plain_registers[entry].address, value);
      expect_word(value, plain_registers[entry].reset_value, {plain_registers[entry].name, " reset value"});
    end
    for (int counter = 0; counter < 64; counter++) begin
      spi_read(16'h0100 + 16'(counter), value);
      expect_word(value, 32'h0, $sformatf("counter word %0d is zero after reset", counter));
    end
    spi_read(INT_STATUS, value);
    expect_word(value, 32'h0, "INT_STATUS reset value");
    spi_read(RESET_CONTROL, value);
    expect_word(value, 32'h0, "RESET_CONTROL reset value");
    spi_read(LOCK_STATUS, value);
    expect_word(value, 32'h0, "LOCK_STATUS with every input low");
    check(irq_n === 1'b1, "irq_n high after reset");

    foreach (plain_registers[entry]) begin
      spi_write(plain_registers[entry].address, 32'hFFFF_FFFF);
      spi_read(plain_registers[entry].address, value);
      expect_word(value, plain_registers[entry].write_mask | (plain_registers[entry].write_mask == 0 ?
                  plain_registers[entry].reset_value : 32'h0), {plain_registers[entry].name, " after writing ones"});
      spi_write(plain_registers[entry].address, 32'h0);
      spi_read(plain_registers[entry].address, value);
      expect_word(value, plain_registers[entry].write_mask == 0 ? plain_registers[entry].reset_value : 32'h0,
                  {plain_registers[entry].name, " after writing zeros"});
    end
    spi_write(RESET_STATUS, 32'hFFFF_FFFF);
    spi_write(LOCK_STATUS, 32'hFFFF_FFFF);
    spi_read(RESET_STATUS, value);
    check(value[2] == 1'b0 && value[4] == 1'b0, "RESET_STATUS ignores a write");

    // Restore the settings the rest of the test expects
    $display("[%0.1f us] Restore the settings the rest of the test expects", $realtime / 1000.0);
    spi_write(LINK_ENABLE, 32'hF);
    spi_write(REMOD_ENABLE, 32'hFF);
    spi_write(FRONTEND_CONTROL, 32'h1);
    spi_write(GAIN, 32'h1000);
    spi_write(INT_MASK, 32'h0);

    // Auto-increment, both ways, and the address wrap
    $display("[%0.1f us] Auto-increment, both ways, and the address wrap", $realtime / 1000.0);
    words = {32'h1111_0001, 32'h2222_0002, 32'h3333_0003, 32'h4444_0004, 32'h5555_0005, 32'h6666_0006,
             32'h7777_0007};
    spi_write_words(IP_SOURCE - 16'd4, words);
    spi_read_words(IP_SOURCE - 16'd4, 7, words);
    expect_word(words[0], 32'h0000_0001, "auto-increment write and read, MAC_SOURCE_HIGH");
    expect_word(words[1], 32'h2222_0002, "auto-increment, MAC_SOURCE_LOW");
    expect_word(words[2], 32'h0000_0003, "auto-increment, MAC_DESTINATION_HIGH");
    expect_word(words[3], 32'h4444_0004, "auto-increment, MAC_DESTINATION_LOW");
    expect_word(words[4], 32'h5555_0005, "auto-increment, IP_SOURCE");
    expect_word(words[5], 32'h6666_0006, "auto-increment, IP_DESTINATION");
    expect_word(words[6], 32'h7777_0007, "auto-increment, UDP_PORTS");
    spi_read_words(16'hFFFF, 3, words);
    expect_word(words[0], 32'h0, "read at FFFF");
    expect_word(words[1], 32'h4653_4943, "address wraps from FFFF to 0000 (ID)");
    expect_word(words[2], 32'h0001_0001, "then VERSION");
    words = {32'hDEAD_0000, 32'hCAFE_F00D};
    spi_write_words(16'hFFFF, words);
    spi_read(SCRATCH, value);
    expect_word(value, 32'h0, "write wrapping onto ID leaves SCRATCH alone");
    spi_read(ID, value);
    expect_word(value, 32'h4653_4943, "ID ignores the wrapped write");

    // Word cut short by CS_N, and an unknown command
    $display("[%0.1f us] Word cut short by CS_N, and an unknown command", $realtime / 1000.0);
    begin
      bit tx[$];
      bit rx[$];
      spi_write(SCRATCH, 32'h0BAD_F00D);
      spi_push_byte(tx, 8'h02);
      spi_push_byte(tx, MAC_DESTINATION_LOW[15:8]);
      spi_push_byte(tx, MAC_DESTINATION_LOW[7:0]);
      spi_push_word(tx, 32'h1234_5678);
      for (int bit_index = 0; bit_index < 20; bit_index++) tx.push_back(1'b1);
      spi_bits(tx, rx);
      spi_read_words(MAC_DESTINATION_LOW, 2, words);
      expect_word(words[0], 32'h1234_5678, "complete word kept before a cut one");
      expect_word(words[1], 32'h5555_0005, "word cut short by CS_N discarded (IP_SOURCE unchanged)");
      tx = {};
      spi_push_byte(tx, 8'h0A);
      spi_push_byte(tx, 8'h00);
      spi_push_byte(tx, 8'h02);
      spi_push_word(tx, 32'hFFFF_FFFF);
      spi_push_word(tx, 32'hFFFF_FFFF);
      spi_bits(tx, rx);
      begin
        bit miso_low = 1'b1;
        foreach (rx[position]) if (rx[position] !== 1'b0) miso_low = 1'b0;
        check(miso_low, "MISO low through an unknown command");
      end
      spi_read(SCRATCH, value);
      expect_word(value, 32'h0BAD_F00D, "unknown command ignored");
    end

    // Rejected SLOTS_PER_FRAME and DELAYS writes
    $display("[%0.1f us] Rejected SLOTS_PER_FRAME and DELAYS writes", $realtime / 1000.0);
    spi_write(SLOTS_PER_FRAME, 32'd0);
    spi_read(SLOTS_PER_FRAME, value);
    expect_word(value, 32'd12, "SLOTS_PER_FRAME 0 rejected");
    spi_read(INT_STATUS, value);
    check(value[INT_CONFIG_REJECTED], "config_rejected set by SLOTS_PER_FRAME 0");
    spi_write(INT_STATUS, 32'h3F);
    spi_read(INT_STATUS, value);
    expect_word(value, 32'h0, "INT_STATUS cleared by writing ones");
    spi_write(SLOTS_PER_FRAME, 32'd13);
    spi_read(SLOTS_PER_FRAME, value);
    expect_word(value, 32'd12, "SLOTS_PER_FRAME 13 rejected");
    spi_write(SLOTS_PER_FRAME, 32'd1);
    spi_read(SLOTS_PER_FRAME, value);
    expect_word(value, 32'd1, "SLOTS_PER_FRAME 1 taken");
    spi_write(SLOTS_PER_FRAME, 32'd12);
    spi_write(DELAYS, {2'b0, 14'd8180, 2'b0, 14'd7420});
    spi_read(DELAYS, value);
    expect_word(value, {2'b0, 14'd8180, 2'b0, 14'd7420}, "DELAYS 7420 + 8180 = 15600 taken");
    spi_write(INT_STATUS, 32'h3F);
    spi_write(DELAYS, {2'b0, 14'd8180, 2'b0, 14'd7421});
    spi_read(DELAYS, value);
    expect_word(value, {2'b0, 14'd8180, 2'b0, 14'd7420}, "DELAYS sum 15601 rejected");
    spi_read(INT_STATUS, value);
    check(value[INT_CONFIG_REJECTED], "config_rejected set by a DELAYS sum above 15600");
    spi_write(DELAYS, {2'b0, 14'd100, 2'b0, 14'd8181});
    spi_read(DELAYS, value);
    expect_word(value, {2'b0, 14'd8180, 2'b0, 14'd7420}, "DELAYS D1 of 8181 rejected");
    spi_write(DELAYS, {2'b0, 14'd2600, 2'b0, 14'd2600});
    spi_write(INT_STATUS, 32'h3F);

    // Sequencer after rst_ctrl
    $display("[%0.1f us] Sequencer after rst_ctrl", $realtime / 1000.0);
    wait_running(200.0);
    check(pll_reset_fall - 203.0 >= 99_000.0 && pll_reset_fall - 203.0 <= 102_000.0,
          $sformatf("PLL_ADC released %0.1f us after rst_ctrl with the DCO steady", (pll_reset_fall - 203.0) / 1000.0));
    check(capture_reset_fall > pll_lock_rise && capture_reset_fall - pll_lock_rise < 200.0,
          "capture released after PLL_ADC lock");
    check(dsp_reset_fall - capture_reset_fall >= 5_100.0 && dsp_reset_fall - capture_reset_fall <= 5_300.0,
          $sformatf("dsp released %0.2f us after capture", (dsp_reset_fall - capture_reset_fall) / 1000.0));
    #(500.0);
    spi_read(RESET_STATUS, value);
    check(value[5:0] == 6'b0 && value[8] && value[9] && !value[10] && value[14:12] == 3'd3,
          $sformatf("RESET_STATUS running: %08h", value));
    check(led[0] === 1'b1, "led 0 lit with dsp out of reset");
    check(led[2] === 1'b1, "led 2 lit after SPI transfers");

    // Shadows follow writes
    $display("[%0.1f us] Shadows follow writes", $realtime / 1000.0);
    spi_write(LINK_ENABLE, 32'hA);
    spi_write(REMOD_ENABLE, 32'h5C);
    spi_write(MODE, 32'h1);
    spi_write(SLOTS_PER_FRAME, 32'd2);
    spi_write(DELAYS, {2'b0, 14'd3000, 2'b0, 14'd1000});
    spi_write(FRONTEND_CONTROL, 32'h0);
    spi_write(IQ_CORRECTION, {16'hFFFE, 16'h0123});
    start_time = $realtime;
    spi_write(GAIN, 32'h0FFF);
    #(250.0);
    check_dsp_shadow("250 ns after the last write");
    check(dsp_config_loaded === 1'b1, "dsp_config_loaded high");
    spi_write(DESKEW, 32'h0102_0304);
    spi_write(DESKEW_FRAME, 32'h0000_0055);
    #(250.0);
    check(capture_config.deskew[0] == 7'h04 && capture_config.deskew[1] == 7'h03 && capture_config.deskew[2] == 7'h02
          && capture_config.deskew[3] == 7'h01 && capture_config.deskew_frame == 7'h55,
          "capture shadow after DESKEW and DESKEW_FRAME");
    words = {32'h0000_A1B2, 32'hC3D4_E5F6, 32'h0000_0A0B, 32'h0C0D_0E0F, 32'hC0A8_0A01, 32'hC0A8_0A02,
             32'h1388_1770};
    spi_write_words(MAC_SOURCE_HIGH, words);
    #(250.0);
    check(eth_tx_config.mac_source == 48'hA1B2_C3D4_E5F6 && eth_tx_config.mac_destination == 48'h0A0B_0C0D_0E0F
          && eth_tx_config.ip_source == 32'hC0A8_0A01 && eth_tx_config.ip_destination == 32'hC0A8_0A02
          && eth_tx_config.udp_base_port == 16'd6000 && eth_tx_config.udp_source_port == 16'd5000,
          "eth_tx shadow after the Ethernet registers");
    check(eth_rx_config.mac_source == 48'hA1B2_C3D4_E5F6 && eth_rx_config.ip_source == 32'hC0A8_0A01,
          "eth_rx shadow after the Ethernet registers");

    // Deframer counters per link
    $display("[%0.1f us] Deframer counters per link", $realtime / 1000.0);
    for (int link = 0; link < LINKS; link++) begin
      dsp_pulses(0, link, 3 + link);
      dsp_pulses(1, link, 1 + link);
      dsp_pulses(2, link, 2);
      dsp_pulses(3, link, 1);
    end
    #(3000.0);
    for (int link = 0; link < LINKS; link++) begin
      spi_read_words(counter_address(FRAMES_OK, link, 0), 4, words);
      expect_word(words[0], 32'(3 + link), $sformatf("FRAMES_OK link %0d", link));
      expect_word(words[1], 32'(1 + link), $sformatf("CRC_ERRORS link %0d", link));
      expect_word(words[2], 32'd2, $sformatf("OVERFLOWS link %0d", link));
      expect_word(words[3], 32'd1, $sformatf("SYNC_LOSSES link %0d", link));
    end
    check(led[3] === 1'b1, "led 3 lit after frames were counted");
    spi_read(INT_STATUS, value);
    check(value[INT_FRAME_ERROR], "frame_error set by CRC errors, overflows and sync losses");
    check(irq_n === 1'b1, "irq_n high while INT_MASK is zero");
    spi_write(INT_MASK, 32'h1 << INT_FRAME_ERROR);
    #(100.0);
    check(irq_n === 1'b0, "irq_n low once frame_error is unmasked");
    spi_write(INT_STATUS, 32'h1 << INT_FRAME_ERROR);
    #(100.0);
    check(irq_n === 1'b1, "irq_n high after frame_error is cleared");
    dsp_pulse(1, 2);
    #(3000.0);
    check(irq_n === 1'b0, "irq_n low again on the next CRC error");
    spi_write(INT_STATUS, 32'h3F);
    spi_write(INT_MASK, 32'h0);

    // Misalign and late events, single and at the sample rate
    $display("[%0.1f us] Misalign and late events, single and at the sample rate", $realtime / 1000.0);
    for (int stage = 1; stage <= STAGES; stage++)
      for (int link = 0; link < LINKS; link++) dsp_pulses(4, 4 * (stage - 1) + link, link + stage);
    @(posedge clk_dsp);
    for (int pulse = 0; pulse < 300; pulse++) begin
      late_event[5] <= 1'b1;
      @(posedge clk_dsp);
      late_event[5] <= 1'b0;
      @(posedge clk_dsp);
    end
    dsp_pulses(5, 0, 7);
    #(3000.0);
    spi_read_words(MISALIGN, 16, words);
    for (int stage = 1; stage <= STAGES; stage++)
      for (int link = 0; link < LINKS; link++)
        expect_word(words[4 * (stage - 1) + link], 32'(link + stage), $sformatf("MISALIGN stage %0d link %0d", stage, link));
    expect_word(words[8], 32'd7, "REMOD_LATE stage 1 link 0");
    expect_word(words[13], 32'd300, "REMOD_LATE stage 2 link 1 after 300 pulses at the sample rate");
    expect_word(words[9], 32'd0, "REMOD_LATE stage 1 link 1 untouched");

    // Lock status, lock losses and LED 1
    $display("[%0.1f us] Lock status, lock losses and LED 1", $realtime / 1000.0);
    demod_locked = '1;
    estimator_acquired = 4'b0110;
    #(1000.0);
    spi_read(LOCK_STATUS, value);
    expect_word(value, 32'h0006_7777, "LOCK_STATUS with every demodulator locked, links 1 and 2 acquired");
    check(led[1] === 1'b1, "led 1 lit with every enabled link locked in pass 3");
    for (int link = 0; link < LINKS; link++)
      for (int pass = 1; pass <= PASSES; pass++) begin
        @(posedge clk_dsp);
        demod_locked[link][pass - 1] <= 1'b0;
        repeat (40) @(posedge clk_dsp);
        if (link * 3 + pass <= 4) begin
          demod_locked[link][pass - 1] <= 1'b1;
          repeat (40) @(posedge clk_dsp);
          demod_locked[link][pass - 1] <= 1'b0;
          repeat (40) @(posedge clk_dsp);
        end
        #(200.0);
        if (link == 0 && pass == 3) check(led[1] === 1'b1, "led 1 ignores link 0, which is not enabled");
        if (link == 1 && pass == 3) check(led[1] === 1'b0, "led 1 dark once enabled link 1 loses pass-3 lock");
      end
    #(3000.0);
    for (int link = 0; link < LINKS; link++)
      for (int pass = 1; pass <= PASSES; pass++) begin
        spi_read(counter_address(LOCK_LOSSES, link, pass), value);
        expect_word(value, (link * 3 + pass <= 4) ? 32'd2 : 32'd1, $sformatf("LOCK_LOSSES link %0d pass %0d", link, pass));
      end
    spi_read(INT_STATUS, value);
    check(value[INT_LOCK_LOST], "lock_lost set");
    spi_write(INT_STATUS, 32'h3F);

    // Counter clear meeting a stream of increments
    $display("[%0.1f us] Counter clear meeting a stream of increments", $realtime / 1000.0);
    dsp_pulses(0, 1, 50);
    #(3000.0);
    pulse_times = {};
    fork
      for (int pulse = 0; pulse < 60; pulse++) begin
        dsp_pulse(0, 1);
        pulse_times.push_back($realtime);
        repeat (30) @(posedge clk_dsp);
      end
      begin
        #(5000.0);
        write_started = $realtime;
        spi_write(counter_address(FRAMES_OK, 1, 0), 32'h1234);
        write_ended = $realtime;
      end
    join
    begin
      int after_start = 0;
      int after_end = 0;
      foreach (pulse_times[pulse]) begin
        if (pulse_times[pulse] > write_started) after_start++;
        if (pulse_times[pulse] > write_ended) after_end++;
      end
      read_counter(counter_address(FRAMES_OK, 1, 0), value);
      check(value >= 32'(after_end) && value <= 32'(after_start),
            $sformatf("FRAMES_OK after a clear in mid-burst is %0d, expected %0d to %0d", value, after_end, after_start));
    end

    // Set meeting a clear on INT_STATUS
    $display("[%0.1f us] Set meeting a clear on INT_STATUS", $realtime / 1000.0);
    // irq_n follows the status one cycle later, so its edges give the set and clear cycles exactly.
    $display("[%0.1f us] irq_n follows the status one cycle later, so its edges give the set and clear cycles exactly.", $realtime / 1000.0);
    spi_write(INT_STATUS, 32'h3F);
    spi_write(INT_MASK, 32'h1 << INT_FRAME_ERROR);
    begin
      int clear_cycle = -1;
      int same_cycle = 0;
      int set_before = 0;
      int set_after = 0;
      int inconsistent = 0;
      for (int trial = 0; trial < 280; trial++) begin
        automatic int fall_cycle = -1;
        automatic int rise_cycle = -1;
        automatic int cycle = 0;
        automatic bit done = 0;
        event_delay = 4500.0 + 10.0 * trial;
        @(posedge clk_ctrl);
        fork
          begin
            spi_write(INT_STATUS, 32'h1 << INT_FRAME_ERROR);
            #(3000.0);
            done = 1;
          end
          begin
            #(event_delay);
            dsp_pulse(3, 0);
          end
          while (!done) begin
            @(posedge clk_ctrl);
            cycle++;
            #(1.0);
            if (irq_n === 1'b0 && fall_cycle < 0) fall_cycle = cycle;
            if (irq_n === 1'b1 && fall_cycle >= 0 && rise_cycle < 0) rise_cycle = cycle;
          end
        join
        if (rise_cycle >= 0) begin
          if (clear_cycle < 0) clear_cycle = rise_cycle;
          if (rise_cycle != clear_cycle) inconsistent++;
          set_before++;
        end else if (fall_cycle >= 0) begin
          set_after++;
          if (clear_cycle >= 0 && fall_cycle == clear_cycle) same_cycle++;
          if (clear_cycle >= 0 && fall_cycle < clear_cycle) inconsistent++;
        end else inconsistent++;
        if (trial < 3 || trial % 40 == 0)
          $display("trial %0d: irq_n fell in cycle %0d, rose in cycle %0d", trial, fall_cycle, rise_cycle);
        spi_write(INT_STATUS, 32'h1 << INT_FRAME_ERROR);
        #(500.0);
      end
      check(inconsistent == 0 && set_before > 0 && set_after > 0,
            $sformatf("INT_STATUS set and clear order: %0d sets cleared, %0d kept, %0d inconsistent", set_before,
                      set_after, inconsistent));
      check(same_cycle > 0, $sformatf("a set in the cycle of the clear was kept in %0d trials", same_cycle));
    end
    spi_write(INT_STATUS, 32'h3F);
    spi_write(INT_MASK, 32'h0);

    // Counter saturation (the counter is preset through the memory, no other way reaches it)
    $display("[%0.1f us] Counter saturation (the counter is preset through the memory, no other way reaches it)", $realtime / 1000.0);
    spi_write(counter_address(FRAMES_OK, 3, 0), 32'h0);
    #(3000.0);
    dut.registers.counters.memory[12] = 32'hFFFF_FFFD;
    dsp_pulses(0, 3, 4);
    read_counter(counter_address(FRAMES_OK, 3, 0), value);
    expect_word(value, 32'hFFFF_FFFF, "FRAMES_OK link 3 saturates");
    spi_read(INT_STATUS, value);
    check(value[INT_COUNTER_SATURATED], "counter_saturated set");
    spi_write(INT_STATUS, 32'h3F);
    dsp_pulses(0, 3, 2);
    read_counter(counter_address(FRAMES_OK, 3, 0), value);
    expect_word(value, 32'hFFFF_FFFF, "saturated counter stays");
    spi_read(INT_STATUS, value);
    check(!value[INT_COUNTER_SATURATED], "counter_saturated set only once");
    spi_write(counter_address(FRAMES_OK, 3, 0), 32'h0);
    read_counter(counter_address(FRAMES_OK, 3, 0), value);
    expect_word(value, 32'h0, "saturated counter cleared by a write");

    // Host dsp reset in mid-burst, an event inside it and one in the first dsp cycle after it
    $display("[%0.1f us] Host dsp reset in mid-burst, an event inside it and one in the first dsp cycle after it", $realtime / 1000.0);
    spi_write(counter_address(REMOD_LATE, 0, 1), 32'h0);
    spi_write(counter_address(FRAMES_OK, 0, 0), 32'h0);
    #(3000.0);
    count_before = dsp_reset_rises;
    fork
      begin
        for (int pulse = 0; pulse < 400; pulse++) begin
          late_event[0] <= 1'b1;
          @(posedge clk_dsp);
          late_event[0] <= 1'b0;
          @(posedge clk_dsp);
        end
      end
      begin
        #(2000.0);
        spi_write(RESET_CONTROL, 32'h2);
      end
    join
    fault_forced = 1'b1;
    #(2000.0);
    check(dsp_config_loaded === 1'b0 && dsp_config.slots_per_frame == 4'd12 && dsp_config.link_enable == 4'hF,
          "dsp shadow at reset values and not loaded during the dsp reset");
    dsp_pulses(0, 0, 3);
    fork
      spi_write(RESET_CONTROL, 32'h0);
      begin
        @(negedge rst_dsp);
        // Drive off the edge, because Verilator applies these task assignments before the design samples.
        #(1.0);
        frame_ok[0] = 1'b1;
        @(posedge clk_dsp);
        #(1.0);
        frame_ok[0] = 1'b0;
      end
      begin
        @(negedge rst_dsp);
        #(100.0);
        fault_forced = 1'b0;
      end
      begin
        @(negedge rst_dsp);
        #(250.0);
      end
    join
    check(dsp_config_loaded === 1'b1, "dsp shadow loaded within 250 ns of the dsp reset ending");
    check_dsp_shadow("after the host dsp reset");
    read_counter(counter_address(FRAMES_OK, 0, 0), value);
    expect_word(value, 32'd1, "frame_ok in the first dsp cycle after a dsp reset counted, those inside ignored");
    spi_read(counter_address(REMOD_LATE, 0, 1), value);
    check(value > 32'd0 && value <= 32'd400, $sformatf("late burst cut by the dsp reset counted %0d of 400, never more", value));
    spi_read(CLOCK_LOSSES, value);
    expect_word(value, 32'd0, "no clock loss after a host dsp reset with a FIFO fault during it");
    spi_read(RESET_STATUS, value);
    check(value[14:12] == 3'd3 && !value[10], "sequencer still running after a host dsp reset");

    // Host capture reset with the DCO running
    $display("[%0.1f us] Host capture reset with the DCO running", $realtime / 1000.0);
    spi_write(RESET_CONTROL, 32'h1);
    #(1000.0);
    check(reset_capture === 1'b1 && reset_dsp === 1'b0 && reset_pll_adc === 1'b0, "capture alone in reset");
    check(capture_config_loaded === 1'b0 && capture_config.deskew[0] == 7'd0, "capture shadow cleared during its reset");
    fault_forced = 1'b1;
    fork
      spi_write(RESET_CONTROL, 32'h0);
      begin
        @(negedge rst_capture);
        #(120.0);
        fault_forced = 1'b0;
      end
    join
    check(capture_config_loaded === 1'b1 && capture_config.deskew[0] == 7'h04 && capture_config.deskew_frame == 7'h55,
          "capture shadow reloaded within 120 ns after its reset");
    #(2000.0);
    spi_read(CLOCK_LOSSES, value);
    expect_word(value, 32'd0, "no clock loss after a host capture reset");
    spi_read(FIFO_WINDOW_FAULTS, value);
    expect_word(value, 32'd0, "no FIFO window fault counted after host resets");

    // eth_rx reset
    $display("[%0.1f us] eth_rx reset", $realtime / 1000.0);
    spi_write(RESET_CONTROL, 32'h8);
    #(500.0);
    check(reset_eth_rx === 1'b1 && eth_rx_config_loaded === 1'b0, "eth_rx held in reset, shadow not loaded");
    spi_write(RESET_CONTROL, 32'h0);
    #(300.0);
    check(reset_eth_rx === 1'b0 && eth_rx_config_loaded === 1'b1 && eth_rx_config.mac_source == 48'hA1B2_C3D4_E5F6,
          "eth_rx shadow reloaded after its reset");

    // Deferred eth_tx reset
    $display("[%0.1f us] Deferred eth_tx reset", $realtime / 1000.0);
    count_before = eth_tx_reset_rises;
    // The status read itself takes about 3 us, so the MAC must stay busy past it.
    mac_busy_ns = 10000.0;
    spi_write(RESET_CONTROL, 32'h4);
    #(500.0);
    spi_read(RESET_STATUS, value);
    check(value[4] && !value[2] && reset_eth_tx === 1'b0, "eth_tx reset pending while the MAC is busy");
    #(3000.0);
    check(reset_eth_tx === 1'b1, "eth_tx reset applied once the MAC is quiet");
    #(2000.0);
    check(reset_eth_tx === 1'b1 && eth_tx_config_loaded === 1'b0, "eth_tx reset held while the bit is set");
    spi_read(RESET_STATUS, value);
    check(value[2] && !value[4], "RESET_STATUS shows eth_tx in reset, no longer pending");
    spi_write(RESET_CONTROL, 32'h0);
    #(300.0);
    check(reset_eth_tx === 1'b0 && eth_tx_config_loaded === 1'b1 && eth_tx_config.udp_base_port == 16'd6000,
          "eth_tx shadow reloaded after its reset");
    mac_busy_ns = 20000.0;
    spi_write(RESET_CONTROL, 32'h4);
    #(3000.0);
    spi_write(RESET_CONTROL, 32'h0);
    #(20000.0);
    check(eth_tx_reset_rises == count_before + 1 && reset_eth_tx === 1'b0 && eth_tx_reset_request === 1'b0,
          "withdrawn eth_tx request gives no reset");
    mac_busy_ns = 2000.0;

    // DCO stop, hold and return
    $display("[%0.1f us] DCO stop, hold and return", $realtime / 1000.0);
    spi_write(INT_MASK, 32'h3);
    spi_write(SCRATCH, 32'h5CA7_C4ED);
    spi_write(counter_address(CRC_ERRORS, 2, 0), 32'h0);
    dsp_pulses(1, 2, 5);
    #(3000.0);
    pll_loss_ns = 100_000.0;
    gap_fault_enabled = 0;
    dco_enabled = 0;
    start_time = last_dco_edge;
    wait (reset_dsp === 1'b1 || $realtime - start_time > 10_000.0);
    check(reset_dsp === 1'b1 && reset_capture === 1'b1 && reset_pll_adc === 1'b1, "capture, dsp and PLL_ADC held after a DCO stop");
    check($realtime - start_time >= 1000.0 && $realtime - start_time <= 1150.0 + 20.0,
          $sformatf("DCO stop declared %0.3f us after the last edge", ($realtime - start_time) / 1000.0));
    #(100.0);
    check(irq_n === 1'b0, "irq_n low on the clock loss");
    #(50_000.0);
    spi_read(RESET_STATUS, value);
    check(value[10] && value[16] && value[14:12] == 3'd0 && !value[9], $sformatf("RESET_STATUS during the loss %08h", value));
    spi_read(SCRATCH, value);
    expect_word(value, 32'h5CA7_C4ED, "SCRATCH kept through the clock loss");
    spi_read(counter_address(CRC_ERRORS, 2, 0), value);
    expect_word(value, 32'd5, "CRC_ERRORS link 2 kept through the clock loss");
    spi_read(CLOCK_LOSSES, value);
    expect_word(value, 32'd1, "CLOCK_LOSSES counts the DCO stop");
    spi_read(INT_STATUS, value);
    check(value[INT_CLOCK_LOSS] && !value[INT_CLOCK_RECOVERED], "clock_loss set, clock_recovered not yet");
    spi_write(SLOTS_PER_FRAME, 32'd3);
    pll_loss_ns = 300.0;
    gap_fault_enabled = 1;
    start_time = $realtime;
    dco_enabled = 1;
    #(50_000.0);
    dco_enabled = 0;
    #(1500.0);
    dco_enabled = 1;
    start_time = $realtime;
    wait (reset_pll_adc === 1'b0 || $realtime - start_time > 150_000.0);
    check($realtime - start_time >= 99_500.0 && $realtime - start_time <= 101_000.0,
          $sformatf("PLL_ADC released %0.2f us after the DCO returned (a 1.5 us gap restarted the count)",
                    ($realtime - start_time) / 1000.0));
    check(reset_capture === 1'b1 && reset_dsp === 1'b1, "capture and dsp still held when PLL_ADC is released");
    wait_running(100.0);
    check(capture_reset_fall > pll_lock_rise, "capture released after PLL_ADC locked");
    check(dsp_reset_fall - capture_reset_fall >= 5_100.0 && dsp_reset_fall - capture_reset_fall <= 5_300.0,
          "dsp released 5.12 us after capture");
    #(200.0);
    check(dsp_config_loaded === 1'b1 && dsp_config.slots_per_frame == 4'd3, "dsp shadow carries a write made during the loss");
    spi_read(INT_STATUS, value);
    check(value[INT_CLOCK_RECOVERED], "clock_recovered set");
    spi_read(RESET_STATUS, value);
    check(!value[10] && value[14:12] == 3'd3, "clock_lost cleared in the running state");
    spi_read(CLOCK_LOSSES, value);
    expect_word(value, 32'd1, "a gap during the recovery is not counted");
    spi_write(INT_STATUS, 32'h3F);
    spi_write(SLOTS_PER_FRAME, 32'd2);

    // 0.5 us DCO gap caught by PLL_ADC
    $display("[%0.1f us] 0.5 us DCO gap caught by PLL_ADC", $realtime / 1000.0);
    pll_loss_ns = 300.0;
    gap_fault_enabled = 0;
    dco_enabled = 0;
    #(500.0);
    dco_enabled = 1;
    #(2000.0);
    gap_fault_enabled = 1;
    check(reset_dsp === 1'b1, "a 0.5 us gap with lock loss holds dsp");
    wait_running(200.0);
    spi_read(RESET_STATUS, value);
    check(value[17], $sformatf("cause_pll_unlock after the 0.5 us gap (%08h)", value));
    spi_read(CLOCK_LOSSES, value);
    expect_word(value, 32'd2, "CLOCK_LOSSES counts the 0.5 us gap");

    // 0.5 us DCO gap with lock kept, caught by the FIFO window
    $display("[%0.1f us] 0.5 us DCO gap with lock kept, caught by the FIFO window", $realtime / 1000.0);
    pll_loss_ns = 100_000.0;
    dco_enabled = 0;
    #(500.0);
    dco_enabled = 1;
    #(2000.0);
    check(reset_dsp === 1'b1, "a 0.5 us gap with lock kept is caught by the FIFO window");
    wait_running(200.0);
    spi_read(RESET_STATUS, value);
    check(value[18] && !value[17], $sformatf("cause_fifo_window only (%08h)", value));
    spi_read_words(CLOCK_LOSSES, 2, words);
    expect_word(words[0], 32'd3, "CLOCK_LOSSES after the window fault");
    expect_word(words[1], 32'd1, "FIFO_WINDOW_FAULTS after the window fault");
    pll_loss_ns = 300.0;

    // Clock loss while the host holds dsp in reset
    $display("[%0.1f us] Clock loss while the host holds dsp in reset", $realtime / 1000.0);
    spi_write(RESET_CONTROL, 32'h2);
    #(1000.0);
    dco_enabled = 0;
    #(3000.0);
    dco_enabled = 1;
    #(140_000.0);
    check(reset_dsp === 1'b1, "dsp stays in reset while its host bit is set after a recovery");
    spi_read(CLOCK_LOSSES, value);
    expect_word(value, 32'd4, "a loss during a host dsp reset is recorded");
    spi_write(RESET_CONTROL, 32'h0);
    #(1000.0);
    check(reset_dsp === 1'b0, "dsp leaves reset once the host bit is clear");

    // Settings written during each domain reset
    // Each domain must start on the value written during its reset. The check is made in the
    // first cycle after the hold falls, which is the first cycle in which the domain runs.
    $display("[%0.1f us] Settings written during each domain reset", $realtime / 1000.0);
    spi_write(RESET_CONTROL, 32'h1);
    #(1000.0);
    spi_write(DESKEW, 32'h1122_3344);
    #(1000.0);
    capture_started = 0;
    spi_write(RESET_CONTROL, 32'h0);
    wait (capture_started);
    check(capture_config_at_start.deskew[0] == 7'h44 && capture_config_at_start.deskew[1] == 7'h33
          && capture_config_at_start.deskew[2] == 7'h22 && capture_config_at_start.deskew[3] == 7'h11
          && capture_config_at_start.deskew_frame == 7'h55,
          $sformatf("capture starts on the DESKEW written during its reset (D0 to D3 %02h %02h %02h %02h)",
                    capture_config_at_start.deskew[0], capture_config_at_start.deskew[1],
                    capture_config_at_start.deskew[2], capture_config_at_start.deskew[3]));
    check_reload("capture", capture_reload_ns);

    spi_write(RESET_CONTROL, 32'h2);
    #(1000.0);
    spi_write(GAIN, 32'h0ABC);
    #(1000.0);
    dsp_started = 0;
    spi_write(RESET_CONTROL, 32'h0);
    wait (dsp_started);
    check(dsp_config_at_start.gain == 16'h0ABC && dsp_config_at_start.slots_per_frame == 4'd2,
          $sformatf("dsp starts on the GAIN written during its reset (%04h)", dsp_config_at_start.gain));
    check_reload("dsp", dsp_reload_ns);

    spi_write(RESET_CONTROL, 32'h4);
    wait (reset_eth_tx === 1'b1);
    #(1000.0);
    spi_write(MAC_SOURCE_LOW, 32'h5566_7788);
    #(1000.0);
    eth_tx_started = 0;
    spi_write(RESET_CONTROL, 32'h0);
    wait (eth_tx_started);
    check(eth_tx_config_at_start.mac_source == 48'hA1B2_5566_7788,
          $sformatf("eth_tx starts on the MAC_SOURCE written during its reset (%012h)",
                    eth_tx_config_at_start.mac_source));
    check_reload("eth_tx", eth_tx_reload_ns);

    spi_write(RESET_CONTROL, 32'h8);
    #(1000.0);
    spi_write(IP_SOURCE, 32'hC0A8_0A77);
    #(1000.0);
    eth_rx_started = 0;
    spi_write(RESET_CONTROL, 32'h0);
    wait (eth_rx_started);
    check(eth_rx_config_at_start.ip_source == 32'hC0A8_0A77 && eth_rx_config_at_start.mac_source == 48'hA1B2_5566_7788,
          $sformatf("eth_rx shadow loaded with the IP_SOURCE written during its reset (%08h)",
                    eth_rx_config_at_start.ip_source));
    check_reload("eth_rx", eth_rx_reload_ns);

    // ctrl reset in mid-traffic, then a transfer in the first cycle after it
    $display("[%0.1f us] ctrl reset in mid-traffic, then a transfer in the first cycle after it", $realtime / 1000.0);
    spi_write(SCRATCH, 32'h0F0F_0F0F);
    fork
      dsp_pulses(0, 2, 40);
    join_none
    begin
      begin
        bit tx[$];
        bit rx[$];
        spi_push_byte(tx, 8'h03);
        spi_push_byte(tx, 8'h00);
        spi_push_byte(tx, 8'h02);
        spi_push_byte(tx, 8'h00);
        spi_push_word(tx, 32'h0);
        fork
          spi_bits(tx, rx);
          begin
            #(2500.0);
            @(posedge clk_ctrl);
            rst_ctrl <= 1'b1;
          end
        join
      end
    end
    #(500.0);
    check(reset_dsp === 1'b1 && reset_capture === 1'b1 && spi_miso === 1'b0 && irq_n === 1'b1,
          "every domain held and the pins quiet during rst_ctrl");
    @(posedge clk_ctrl);
    rst_ctrl <= 1'b0;
    @(posedge clk_ctrl);
    spi_read(SCRATCH, value);
    expect_word(value, 32'h0, "SCRATCH at reset value in the first transfer after a ctrl reset");
    spi_read(FRAMES_OK + 16'd8, value);
    expect_word(value, 32'h0, "counters cleared by rst_ctrl");
    spi_read(CLOCK_LOSSES, value);
    expect_word(value, 32'h0, "CLOCK_LOSSES cleared by rst_ctrl");

    // LEDs 2 and 3 go dark without activity
    if ($test$plusargs("leds")) begin
    $display("[%0.1f us] LEDs 2 and 3 go dark without activity", $realtime / 1000.0);
    wait_running(200.0);
    dsp_pulse(0, 0);
    #(3000.0);
    check(led[3] === 1'b1, "led 3 lit after a frame");
    #(43_000_000.0);
    check(led[2] === 1'b0 && led[3] === 1'b0, "leds 2 and 3 dark 43 ms after the last transfer and frame");
    end

    check(spi_setup_violations == 0, $sformatf("MISO met the master setup time on every sampled bit (%0d violations)",
          spi_setup_violations));
    $finish;
  end

  // WATCHDOG
  initial begin
    #(($test$plusargs("leds") ? 70.0 : 25.0) * 1.0e6);
    check(0, "time-out");
    $finish;
  end

  final tb_report(passed, failed);

endmodule
