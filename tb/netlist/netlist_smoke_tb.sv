// Pin-level smoke stimulus for the RTL and the synthesized netlist of fusilier_top.
`timescale 1ns / 1ps
module netlist_smoke_tb;

  // BOARD PINS
  reg        adc_dco = 1'b0;
  reg        adc_fco = 1'b0;
  reg  [3:0] adc_data = 4'h0;
  reg        clk_osc = 1'b0;
  reg        reset_n = 1'b0;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  wire       spi_miso;
  wire       irq_n;
  wire [3:0] led;
  wire       rgmii_txc;
  wire       rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  reg        rgmii_rxc = 1'b0;
  reg        rgmii_rx_ctl = 1'b0;
  reg  [3:0] rgmii_rxd = 4'h0;
  wire       mdc;
  wire       mdio;
  wire       phy_reset_n;

  pullup (mdio);

  fusilier_top dut (
    .adc_dco, .adc_fco, .adc_data, .clk_osc, .reset_n,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n, .led,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_reset_n
  );

  // RUN OPTIONS
  integer run_us;
  integer force_x;
  integer short_run;
  integer slots_per_frame;
  integer snapshot_words;
  integer failures = 0;
  reg [1023:0] adc_file;

  initial begin
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 130;
    if (!$value$plusargs("force_x=%d", force_x)) force_x = 0;
    if (!$value$plusargs("short=%d", short_run)) short_run = 0;
    if (!$value$plusargs("slots=%d", slots_per_frame)) slots_per_frame = 2;
    if (!$value$plusargs("snapshot_words=%d", snapshot_words)) snapshot_words = 0;
    if (snapshot_words > 16) snapshot_words = 16;
    if (!$value$plusargs("adc=%s", adc_file)) adc_file = "tests/cases/release_adc.hex";
  end

  // CLOCKS
  always #10.0 clk_osc = ~clk_osc;        // 50 MHz oscillator
  always #4.0 rgmii_rxc = ~rgmii_rxc;     // PHY receive clock, link idle

  // ADC LANES
  // Each sample is six bit times per lane at 240 Mb/s, with the DCO edge in the middle of each bit.
  localparam integer ADC_SAMPLES = 256;
  reg [23:0] adc_words [0:ADC_SAMPLES-1];
  integer sample_number = 0;
  integer bit_index;
  reg [11:0] sample_i;
  reg [11:0] sample_q;

  initial begin
    $readmemh(adc_file, adc_words);
    if (^adc_words[ADC_SAMPLES-1] === 1'bx) begin
      $display("FAIL ADC stimulus %0s is missing or shorter than %0d samples", adc_file, ADC_SAMPLES);
      $finish(1);
    end
    #100.0;
    forever begin
      {sample_i, sample_q} = adc_words[sample_number % ADC_SAMPLES];
      for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1) begin
        adc_fco = bit_index >= 3;
        adc_data = {sample_q[bit_index], sample_q[6 + bit_index], sample_i[bit_index], sample_i[6 + bit_index]};
        #2.083;
        adc_dco = ~adc_dco;
        #2.084;
      end
      sample_number = sample_number + 1;
    end
  end

  // SPI MASTER
  // Mode 0 at 8 MHz, MOSI changes on the falling edge and MISO is sampled just before the rising edge.
  localparam real SPI_HALF_NS = 62.5;
  reg [31:0] spi_received;

  task spi_bits(input integer count, input [63:0] value);
    integer position;
    begin
      spi_received = 32'h0;
      for (position = count - 1; position >= 0; position = position - 1) begin
        spi_mosi = value[position];
        #(SPI_HALF_NS);
        spi_received = {spi_received[30:0], spi_miso};
        spi_sclk = 1'b1;
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
      end
    end
  endtask

  task spi_begin;
    begin
      spi_cs_n = 1'b0;
      #(SPI_HALF_NS);
    end
  endtask

  task spi_end;
    begin
      #(SPI_HALF_NS);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #200.0;
    end
  endtask

  task register_write(input [15:0] address, input [31:0] value);
    begin
      spi_begin;
      spi_bits(24, {40'h0, 8'h02, address});
      spi_bits(32, {32'h0, value});
      spi_end;
      $display("WRITE %04h %08h", address, value);
      $fflush;
    end
  endtask

  task register_read(input [15:0] address, output [31:0] value);
    begin
      spi_begin;
      spi_bits(32, {32'h0, 8'h03, address, 8'h00});
      spi_bits(32, 64'h0);
      value = spi_received;
      spi_end;
      $display("READ %04h %08h", address, value);
      $fflush;
    end
  endtask

  task expect_value(input [15:0] address, input [31:0] value, input [31:0] mask, input [31:0] expected);
    begin
      if ((value & mask) !== (expected & mask)) begin
        $display("FAIL register %04h read %08h, expected %08h under mask %08h", address, value, expected, mask);
        failures = failures + 1;
      end
    end
  endtask

  // PIN ACTIVITY
  integer txc_edges = 0;
  integer tx_ctl_edges = 0;
  integer irq_edges = 0;

  // Edges are counted from the release of reset_n. Before it the RTL registers sit at zero and the netlist
  // flip-flops at their configuration values, and the simulator reports time-zero updates as edges.
  always @(posedge rgmii_txc) if (reset_n) txc_edges = txc_edges + 1;
  always @(rgmii_tx_ctl) if (reset_n) tx_ctl_edges = tx_ctl_edges + 1;
  always @(irq_n) if (reset_n) irq_edges = irq_edges + 1;

  // FOUR-STATE CHECK
  // Outputs are checked on every oscillator edge once the reset of their own domain has ended.
  // MISO only counts while the slave is selected, because it is a don't-care otherwise.
  reg ctrl_released = 1'b0;
  reg eth_tx_released = 1'b0;
  integer unknown_reports = 0;

  always @(negedge dut.rst_ctrl) if (reset_n) ctrl_released = 1'b1;
  always @(negedge dut.rst_eth_tx) if (reset_n) eth_tx_released = 1'b1;

  task report_unknown(input [8*16-1:0] name, input [3:0] value);
    begin
      if (unknown_reports < 10) $display("FAIL %0s is %b at %0t ns", name, value, $time);
      unknown_reports = unknown_reports + 1;
    end
  endtask

  always @(posedge clk_osc or negedge clk_osc) begin
    if (ctrl_released) begin
      if (^irq_n === 1'bx) report_unknown("irq_n", {3'b0, irq_n});
      if (^led === 1'bx) report_unknown("led", led);
      if (^mdc === 1'bx) report_unknown("mdc", {3'b0, mdc});
      if (^phy_reset_n === 1'bx) report_unknown("phy_reset_n", {3'b0, phy_reset_n});
      if (!spi_cs_n && ^spi_miso === 1'bx) report_unknown("spi_miso", {3'b0, spi_miso});
    end
    if (eth_tx_released) begin
      if (^rgmii_txc === 1'bx) report_unknown("rgmii_txc", {3'b0, rgmii_txc});
      if (^rgmii_tx_ctl === 1'bx) report_unknown("rgmii_tx_ctl", {3'b0, rgmii_tx_ctl});
      if (^rgmii_txd === 1'bx) report_unknown("rgmii_txd", rgmii_txd);
    end
  end

  // Forcing one output to X for a microsecond proves that the check above can fail.
  initial
    if (force_x != 0) begin
      #(15000.0);
      force irq_n = 1'bx;
      #(1000.0);
      release irq_n;
    end

  // SNAPSHOT READS
  // Each capture is armed with immediate set and read back while it runs, because the first words are
  // written within a few microseconds and a full capture takes 204.8 us.
  localparam integer SNAPSHOT_MAX_WORDS = 16;
  localparam real SNAPSHOT_SETTLE_NS = 2000.0;
  reg [31:0] snapshot_word [0:SNAPSHOT_MAX_WORDS-1];
  reg [31:0] snapshot_status;
  integer word_index;

  task register_burst_read(input [15:0] address, input integer count);
    begin
      spi_begin;
      spi_bits(32, {32'h0, 8'h03, address, 8'h00});
      for (word_index = 0; word_index < count; word_index = word_index + 1) begin
        spi_bits(32, 64'h0);
        snapshot_word[word_index] = spi_received;
        $display("READ %04h %08h", address + word_index[15:0], spi_received);
      end
      spi_end;
      $fflush;
    end
  endtask

  task snapshot_sample(input [3:0] tap);
    begin
      register_write(16'h0300, {23'h0, 1'b1, 3'h0, 1'b1, tap});
      #(SNAPSHOT_SETTLE_NS);
      register_read(16'h0302, snapshot_status);
      expect_value(16'h0302, snapshot_status, 32'h0000007F, 32'h00000002);
      register_burst_read(16'h2000, snapshot_words);
    end
  endtask

  // With DC removal off, unity gain and no IQ correction, a composite word is the ADC code pair itself.
  function [31:0] code_word(input [23:0] sample);
    code_word = {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
  endfunction

  task expect_stimulus_run(input [8*12-1:0] name);
    integer start;
    integer offset;
    integer matched;
    integer found;
    begin
      found = -1;
      for (start = 0; start < ADC_SAMPLES; start = start + 1) begin
        matched = 1;
        for (offset = 0; offset < snapshot_words; offset = offset + 1)
          if (snapshot_word[offset] !== code_word(adc_words[(start + offset) % ADC_SAMPLES])) matched = 0;
        if (matched != 0 && found < 0) found = start;
      end
      if (found < 0) begin
        $display("FAIL %0s snapshot words are not %0d consecutive ADC samples", name, snapshot_words);
        failures = failures + 1;
      end
    end
  endtask

  // SEQUENCE
  reg [31:0] value;

  initial begin
    #200.0;
    reset_n = 1'b1;
    #3001.3;
    if (!ctrl_released) begin
      $display("FAIL ctrl reset has not ended 3 us after reset_n");
      failures = failures + 1;
    end

    // Identification and bus test
    register_read(16'h0000, value);
    expect_value(16'h0000, value, 32'hFFFFFFFF, 32'h46534943);
    register_write(16'h0002, 32'hA5C30F96);
    register_read(16'h0002, value);
    expect_value(16'h0002, value, 32'hFFFFFFFF, 32'hA5C30F96);
    if (short_run != 0) finish_run;
    register_read(16'h0001, value);
    expect_value(16'h0001, value, 32'hFFFFFFFF, 32'h00010000);
    register_write(16'h0002, 32'h5A3CF069);
    register_read(16'h0002, value);
    expect_value(16'h0002, value, 32'hFFFFFFFF, 32'h5A3CF069);

    // Configuration that dsp and eth_tx reload from their shadows
    register_write(16'h0023, slots_per_frame);
    register_read(16'h0023, value);
    expect_value(16'h0023, value, 32'h0000000F, slots_per_frame);
    register_write(16'h0201, 32'hFFFFFFFF);
    register_read(16'h0201, value);
    if (snapshot_words > 0) register_write(16'h0032, 32'h0);
    register_read(16'h0044, value);
    expect_value(16'h0044, value, 32'hFFFFFFFF, 32'hC0A8010A);
    register_read(16'h0011, value);
    $display("ACTIVITY early txc_edges>0=%0d phy_reset_n=%b", txc_edges > 0, phy_reset_n);

    // Clock monitor, PLL_ADC and the release of capture and dsp
    while ($time < run_us * 1000) #1000.0;
    register_read(16'h0011, value);
    register_read(16'h0012, value);
    register_read(16'h0130, value);
    register_read(16'h0131, value);
    register_read(16'h0200, value);
    register_read(16'h0002, value);
    expect_value(16'h0002, value, 32'hFFFFFFFF, 32'h5A3CF069);
    $display("ACTIVITY late led=%b irq_n=%b tx_ctl=%b txd=%h mdc=%b phy_reset_n=%b",
             led, irq_n, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n);
    $display("ACTIVITY tx_ctl_edges=%0d irq_edges=%0d txc_running=%0d", tx_ctl_edges, irq_edges, txc_edges > 1000);

    // Composite and stage 1 residual of link 0 through the snapshot
    // No link is tracked this early, so the residual is the composite delayed by D1 through the EBR delay line.
    if (snapshot_words > 0) begin
      snapshot_sample(4'd0);
      expect_stimulus_run("composite");
      snapshot_sample(4'd1);
      expect_stimulus_run("residual");
    end

    finish_run;
  end

  task finish_run;
    begin
      if (unknown_reports > 0) begin
        $display("FAIL %0d unknown control output samples after reset", unknown_reports);
        failures = failures + 1;
      end
      $display("RESULT %0s after %0d us, %0d failures", failures == 0 ? "PASS" : "FAIL", $time / 1000, failures);
      $finish;
    end
  endtask

endmodule
