`timescale 1ns / 1ps
module tb_top;
  import fsic_pkg::*;

  // RESULTS
  int passed = 0;
  int failed = 0;

  import "DPI-C" function void tb_report(input int passed_count, input int failed_count);
  import "DPI-C" function void model_correction_restart();
  import "DPI-C" function void model_correction_step(input int code_i, input int code_q, input int index,
                                                     output int sample_i, output int sample_q);

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL [%0.2f us] %s", $realtime / 1000.0, message);
    end
  endtask

  // RUN SETTINGS
  string case_dir;
  int adc_samples = 0;
  int adc_start = -1;              // driver sample that carries composite sample 0, -1 to find it
  int slots = 2;
  int delay1 = 2600, delay2 = 2600;
  int error_sample = -1, error_length = 16;
  int dsp_reset_after = -1;        // datagram count after which a host dsp reset meets the next datagram
  int dco_gap_at_us = -1;
  real run_us = 500.0;
  real dco_ppm = 50.0, dco_drift_ppm_per_ms = -2.0, osc_ppm = 25.0, osc_drift_ppm_per_ms = 5.0, rxc_ppm = -40.0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = ".";
    void'($value$plusargs("adc_samples=%d", adc_samples));
    void'($value$plusargs("adc_start=%d", adc_start));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("delay1=%d", delay1));
    void'($value$plusargs("delay2=%d", delay2));
    void'($value$plusargs("error_sample=%d", error_sample));
    void'($value$plusargs("error_length=%d", error_length));
    void'($value$plusargs("dsp_reset_after=%d", dsp_reset_after));
    void'($value$plusargs("dco_gap_at_us=%d", dco_gap_at_us));
    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("dco_ppm=%f", dco_ppm));
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
  end

  // BOARD CLOCKS
  // The oscillator and the PHY receive clock run off nominal by their ppm figures.
  logic clk_osc = 0, rgmii_rxc = 0;

  initial forever #(10.0 * (1.0 + (osc_ppm + osc_drift_ppm_per_ms * $realtime / 1.0e6) * 1e-6)) clk_osc = ~clk_osc;
  initial forever #(4.0 * (1.0 + rxc_ppm * 1e-6)) rgmii_rxc = ~rgmii_rxc;

  // ADC LANES
  // One line per bit time, FCO D3 D2 D1 D0, six per sample. The DCO edge sits in the middle of every bit.
  localparam int MAX_BITS = 6 * 600_000;
  logic [4:0] lane_bits [MAX_BITS];
  logic adc_dco = 0, adc_fco = 0;
  logic [3:0] adc_data = 0;
  longint driver_sample = 0;
  bit dco_stopped = 0;
  realtime sample_driven_at [$];   // driver time of composite sample k, for the latency

  initial begin
    #(0.1);
    if (adc_samples > 0) $readmemb({case_dir, "/adc_lanes.mem"}, lane_bits, 0, 6 * adc_samples - 1);
  end

  function automatic logic [4:0] lane_word(input longint sample, input int bit_index);
    logic [11:0] code_i, code_q;
    logic [4:0] word;
    longint composite_sample = sample - adc_start;
    if (adc_start < 0 || composite_sample < 0) begin
      // Marker codes before the composite starts name the driver sample that the FIFO takes first.
      code_i = sample[11:0];
      code_q = sample[23:12];
    end else if (composite_sample < adc_samples) begin
      word = lane_bits[6 * composite_sample + bit_index];
      if (error_sample >= 0 && composite_sample >= error_sample && composite_sample < error_sample + error_length)
        word[3:0] = ~word[3:0];
      return word;
    end else begin
      code_i = '0;
      code_q = '0;
    end
    word[4] = bit_index < 3;
    word[0] = code_i[11 - bit_index];
    word[1] = code_i[5 - bit_index];
    word[2] = code_q[11 - bit_index];
    word[3] = code_q[5 - bit_index];
    return word;
  endfunction

  initial begin
    real bit_ns;
    real elapsed_ms;
    #(1.0);
    forever begin
      if (dco_gap_at_us >= 0 && !dco_stopped && $realtime >= dco_gap_at_us * 1000.0) begin
        // DCO gap of 0.5 us, the clock returns with a phase jump of a quarter bit
        dco_stopped = 1;
        #(500.0 + 1.04);
      end
      if (driver_sample - adc_start >= 0 && adc_start >= 0) sample_driven_at.push_back($realtime);
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        elapsed_ms = $realtime / 1.0e6;
        bit_ns = (1.0e3 / 240.0) * (1.0 + (dco_ppm + dco_drift_ppm_per_ms * elapsed_ms) * 1e-6);
        {adc_fco, adc_data[3], adc_data[2], adc_data[1], adc_data[0]} = lane_word(driver_sample, bit_index);
        #(bit_ns / 2.0);
        adc_dco = ~adc_dco;
        #(bit_ns / 2.0);
      end
      driver_sample++;
    end
  end

  // SPI HOST
  logic spi_master_sclk = 0, spi_master_cs_n = 1, spi_master_mosi = 0;
  logic spi_sclk = 0, spi_cs_n = 1, spi_mosi = 0;
  logic spi_miso, spi_miso_at_master;

  always @(spi_master_sclk) spi_sclk <= #(5.0) spi_master_sclk;
  always @(spi_master_cs_n) spi_cs_n <= #(5.0) spi_master_cs_n;
  always @(spi_master_mosi) spi_mosi <= #(5.0) spi_master_mosi;
  always @(spi_miso) spi_miso_at_master <= #(5.0) spi_miso;

  `include "spi_master.svh"

  // DUT
  logic reset_n = 0;
  logic irq_n, mdc, phy_reset_n;
  logic [3:0] led;
  logic rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  wire mdio;

  fusilier_top dut (
    .adc_dco, .adc_fco, .adc_data,
    .clk_osc, .reset_n,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .irq_n, .led,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rgmii_rxc, .rgmii_rx_ctl (1'b0), .rgmii_rxd (4'h0),
    .mdc, .mdio, .phy_reset_n
  );

  // RGMII CAPTURE
  // TXC sits in the middle of each half bit, so both of its edges sample TXD and TX_CTL.
  typedef struct {
    logic [7:0] bytes[$];
    realtime start;
    bit error;
  } datagram_t;

  datagram_t captured[$];
  datagram_t current;
  bit in_frame = 0;
  logic [3:0] low_nibble;
  logic tx_enable;
  int gap_bytes = 1000;
  int short_gaps = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    tx_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    logic tx_error;
    tx_error = tx_enable ^ rgmii_tx_ctl;
    if (tx_enable) begin
      if (!in_frame) begin
        current.bytes = {};
        current.start = $realtime;
        current.error = 0;
        in_frame = 1;
        if (captured.size() > 0 && gap_bytes < 12) short_gaps++;
      end
      current.bytes.push_back({rgmii_txd, low_nibble});
      if (tx_error) current.error = 1;
    end else begin
      if (in_frame) begin
        captured.push_back(current);
        in_frame = 0;
        gap_bytes = 0;
      end
      gap_bytes++;
      if (tx_error && captured.size() > 0) captured[captured.size() - 1].error = 1;
    end
  end

  // DATAGRAM CHECKS
  function automatic logic [31:0] crc32(input logic [7:0] bytes[$], input int first, input int last);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int position = first; position <= last; position++) begin
      crc = crc ^ {24'h0, bytes[position]};
      for (int bit_index = 0; bit_index < 8; bit_index++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input logic [7:0] bytes[$], input int first);
    logic [31:0] sum = 0;
    for (int word = 0; word < 10; word++) sum += {bytes[first + 2 * word], bytes[first + 2 * word + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // Returns an empty string for a well-formed datagram, otherwise what is wrong with it.
  function automatic string frame_fault(input datagram_t datagram);
    int length = datagram.bytes.size();
    logic [31:0] fcs;
    if (datagram.error) return "TX_ER";
    if (length < 8 + 58 + 4) return $sformatf("only %0d bytes", length);
    for (int position = 0; position < 7; position++) if (datagram.bytes[position] != 8'h55) return "preamble";
    if (datagram.bytes[7] != 8'hD5) return "SFD";
    fcs = crc32(datagram.bytes, 8, length - 5);
    if ({datagram.bytes[length - 1], datagram.bytes[length - 2], datagram.bytes[length - 3], datagram.bytes[length - 4]} != fcs)
      return "FCS";
    if (ip_checksum(datagram.bytes, 22) != 16'h0) return "IPv4 header checksum";
    if ({datagram.bytes[24], datagram.bytes[25]} != 16'(length - 8 - 4 - 14)) return "IPv4 total length";
    if ({datagram.bytes[46], datagram.bytes[47]} != 16'(length - 8 - 4 - 34)) return "UDP length";
    return "";
  endfunction

  // EXPECTED DATAGRAMS
  typedef struct {
    int link;
    longint frame_count;
    int status;
    logic [7:0] bytes[$];
  } expected_t;

  expected_t expected[$];

  task automatic load_expected();
    int file;
    string line;
    file = $fopen({case_dir, "/datagrams.txt"}, "r");
    check(file != 0, {"expected datagrams readable in ", case_dir});
    if (file == 0) return;
    while ($fgets(line, file)) begin
      expected_t entry;
      string hex;
      int link, status, fields;
      longint count;
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%d %d %d %s", link, count, status, hex);
      check(fields == 4, {"expected datagram line parsed: ", line.substr(0, 40)});
      if (fields != 4) continue;
      entry.link = link;
      entry.frame_count = count;
      entry.status = status;
      for (int position = 0; position + 1 < hex.len(); position += 2)
        entry.bytes.push_back(8'(hex.substr(position, position + 1).atohex()));
      expected.push_back(entry);
    end
    $fclose(file);
  endtask

  // COMPOSITE TAP
  // Corrected composite against the model's correction of the same codes, from the first sample after each dsp restart.
  int composite_mismatches = 0;
  int code_mismatches = 0;
  int codes_checked = 0;
  int fifo_runs = 0;
  int fifo_count = 0;

  // Codes that the driver sent for composite sample k, with the injected error, before the first index wrap.
  function automatic logic [23:0] file_code(input int sample);
    logic [11:0] code_i = '0, code_q = '0;
    if (sample < adc_samples)
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        logic [4:0] word;
        word = lane_bits[6 * sample + bit_index];
        if (error_sample >= 0 && sample >= error_sample && sample < error_sample + error_length) word[3:0] = ~word[3:0];
        code_i[11 - bit_index] = word[0];
        code_i[5 - bit_index] = word[1];
        code_q[11 - bit_index] = word[2];
        code_q[5 - bit_index] = word[3];
      end
    return {code_q, code_i};
  endfunction
  int composite_checked = 0;
  int composite_index_jumps = 0;
  int restarts_seen = 0;
  logic [15:0] last_index;
  bit composite_running = 0;
  longint first_fifo_sample = -1;
  longint index_base = 0;          // composite sample number of index 0 after a restart

  always @(posedge dut.clk_dsp) begin
    if (dut.dsp_hold) composite_running <= 0;
    else if (dut.sample_phase && !composite_running) begin
      composite_running <= 1;
      restarts_seen++;
      if (first_fifo_sample < 0) first_fifo_sample = {dut.fifo_q, dut.fifo_i};
      if (dut.sample_index != 16'd0) check(0, $sformatf("sample index restarts at %0d", dut.sample_index));
    end
  end

  // RESET LOG
  always @(dut.dsp_hold) $display("[%0.2f us] dsp hold %0d", $realtime / 1000.0, dut.dsp_hold);
  always @(dut.rst_capture) $display("[%0.2f us] capture reset %0d", $realtime / 1000.0, dut.rst_capture);

  // Record the codes that leave the FIFO and compare them five cycles later at the correction output.
  int pending_i [$], pending_q [$], pending_index [$];

  always @(posedge dut.clk_dsp) begin
    if (dut.dsp_hold) begin
      pending_i.delete();
      pending_q.delete();
      pending_index.delete();
    end else begin
      if (dut.sample_phase) begin
        if (!composite_running) begin
          model_correction_restart();
          fifo_runs++;
          fifo_count = 0;
        end
        if (fifo_runs == 1 && adc_start >= 0) begin
          logic [23:0] code;
          code = file_code(fifo_count);
          if ({dut.fifo_q, dut.fifo_i} != code) begin
            if (code_mismatches < 5)
              $display("FIFO index %0d: codes %03h %03h, driven %03h %03h", dut.sample_index, dut.fifo_i, dut.fifo_q,
                       code[11:0], code[23:12]);
            code_mismatches++;
          end
          codes_checked++;
        end
        fifo_count++;
        pending_i.push_back(int'($signed(dut.fifo_i)));
        pending_q.push_back(int'($signed(dut.fifo_q)));
        pending_index.push_back(int'(dut.sample_index));
      end
      if (dut.composite.strobe && pending_i.size() > 0) begin
        int model_i, model_q;
        model_correction_step(pending_i[0], pending_q[0], pending_index[0], model_i, model_q);
        composite_checked++;
        if (int'(dut.composite.index) != pending_index[0] || int'(dut.composite.i) != model_i
            || int'(dut.composite.q) != model_q) begin
          if (composite_mismatches < 5)
            $display("composite index %0d: RTL %0d %0d, model %0d %0d", pending_index[0], dut.composite.i, dut.composite.q,
                     model_i, model_q);
          composite_mismatches++;
        end
        if (composite_checked > 1 && dut.composite.index != last_index + 16'd1 && dut.composite.index != 16'd0)
          composite_index_jumps++;
        last_index <= dut.composite.index;
        void'(pending_i.pop_front());
        void'(pending_q.pop_front());
        void'(pending_index.pop_front());
      end
    end
  end


  // PASS-3 DECISIONS
  int pass3_symbols [LINKS];
  int pass3_locked [LINKS];

  always @(posedge dut.clk_dsp)
    for (int link = 0; link < LINKS; link++)
      if (dut.u_core.pass3_symbols[link].strobe) begin
        pass3_symbols[link]++;
        if (dut.u_core.pass3_symbols[link].locked) pass3_locked[link]++;
      end

  // DATAGRAM MONITOR
  int compared = 0;
  int datagrams_seen = 0;
  realtime dsp_reset_written = 0;
  int reset_datagram = -1;         // index of the datagram on the wire when the dsp reset was applied

  task automatic compare_datagram(input int position, input datagram_t datagram);
    string fault = frame_fault(datagram);
    expected_t entry;
    logic [7:0] frame[$];
    int first_difference = -1;
    int link;
    bit error_frame;
    check(fault == "", $sformatf("datagram %0d well-formed%s", position, fault == "" ? "" : {": ", fault}));
    if (fault != "") return;
    frame = datagram.bytes[8:$];
    link = frame[42];
    if (position >= expected.size()) begin
      check(0, $sformatf("datagram %0d (link %0d, frame %0d, status %0d) beyond the %0d expected", position, link,
                         {frame[46], frame[47], frame[48], frame[49]}, frame[43], expected.size()));
      return;
    end
    entry = expected[position];
    error_frame = error_sample >= 0 && entry.link == error_link && entry.frame_count == error_frame_count;
    if (error_frame) begin
      check(frame[42] == 8'(entry.link) && {frame[46], frame[47], frame[48], frame[49]} == 32'(entry.frame_count)
            && frame[43][0], $sformatf("datagram %0d carries the ADC data error as a CRC error (status %02h)", position,
                                       frame[43]));
      return;
    end
    if (frame.size() != entry.bytes.size()) first_difference = frame.size() < entry.bytes.size() ? frame.size()
                                                                                               : entry.bytes.size();
    for (int offset = 0; offset < frame.size() && offset < entry.bytes.size(); offset++)
      if (frame[offset] != entry.bytes[offset]) begin
        first_difference = offset;
        break;
      end
    check(first_difference < 0, $sformatf("datagram %0d (link %0d frame %0d) equals the model%s", position, entry.link,
          entry.frame_count, first_difference < 0 ? "" : $sformatf(", first difference at byte %0d: %02h, expected %02h",
          first_difference, first_difference < frame.size() ? frame[first_difference] : 8'h0,
          first_difference < entry.bytes.size() ? entry.bytes[first_difference] : 8'h0)));
    compared++;
  endtask

  int error_link = -1;
  longint error_frame_count = -1;

  initial begin
    void'($value$plusargs("error_link=%d", error_link));
    void'($value$plusargs("error_frame=%d", error_frame_count));
  end

  always @(captured.size()) begin
    while (datagrams_seen < captured.size()) begin
      $display("[%0.2f us] datagram %0d, %0d bytes, link %0d, status %02h", captured[datagrams_seen].start / 1000.0,
               datagrams_seen, captured[datagrams_seen].bytes.size(),
               captured[datagrams_seen].bytes.size() > 51 ? captured[datagrams_seen].bytes[50] : 8'hFF,
               captured[datagrams_seen].bytes.size() > 51 ? captured[datagrams_seen].bytes[51] : 8'hFF);
      datagrams_seen++;
    end
  end

  // MAIN SEQUENCE
  logic [31:0] value;
  logic [31:0] words[$];

  initial begin
    load_expected();

    // Power-on reset, then a transfer in the first ctrl cycle after it
    #(500.0);
    reset_n = 1'b1;
    wait (dut.rst_ctrl === 1'b0);
    @(posedge dut.clk_ctrl);
    spi_read(16'h0000, value);
    check(value == 32'h4653_4943, $sformatf("ID read in the first ctrl cycle after reset: %08h", value));

    // Configuration
    spi_write(16'h0023, 32'(slots));
    spi_write(16'h0024, {2'b0, 14'(delay2), 2'b0, 14'(delay1)});
    words = {32'h0000_0200, 32'h0000_0001, 32'h0000_0200, 32'h0000_0002, 32'hC0A8_0A01, 32'hC0A8_0A02,
             32'h1388_1770};
    spi_write_words(16'h0040, words);
    spi_write(16'h0201, 32'h3F);
    spi_read_words(16'h0040, 7, words);
    check(words[0] == 32'h0200 && words[1] == 32'h1 && words[6] == 32'h1388_1770, "Ethernet registers read back");
    spi_read(16'h0023, value);
    check(value == 32'(slots), $sformatf("SLOTS_PER_FRAME reads %0d", value));

    // Wait for the recovery sequence to release dsp
    wait (dut.dsp_hold === 1'b0);
    $display("[%0.2f us] dsp running", $realtime / 1000.0);
    wait (restarts_seen > 0);
    $display("[%0.2f us] FIFO took driver sample %0d first", $realtime / 1000.0, first_fifo_sample);
    if (adc_start < 0) begin
      int file = $fopen("adc_start.txt", "w");
      $fdisplay(file, "%0d", first_fifo_sample);
      $fclose(file);
      $finish;
    end else begin
      spi_read(16'h0011, value);
      check(value[14:12] == 3'd3 && value[5:0] == 6'd0, $sformatf("RESET_STATUS running: %08h", value));
    end
  end

  // HOST DSP RESET
  // The write is timed so that the reset lands while the datagram after the chosen one is on the wire.
  initial begin
    if (dsp_reset_after >= 0) begin
      realtime frame_period = 102.4e3 * slots / 2.0;
      wait (captured.size() > dsp_reset_after);
      #(frame_period * 2.0 - 7000.0 - 500.0);
      spi_write(16'h0010, 32'h2);
      dsp_reset_written = $realtime;
      reset_datagram = in_frame ? captured.size() : -1;
      $display("[%0.2f us] host dsp reset applied, datagram on the wire: %0d", $realtime / 1000.0, reset_datagram);
      #(2000.0);
      spi_write(16'h0010, 32'h0);
    end
  end

  // END OF RUN
  initial begin
    int reported = 0;
    #(run_us * 1000.0);
    wait (!in_frame);
    $display("[%0.2f us] end of run", $realtime / 1000.0);

    foreach (captured[position]) compare_datagram(position, captured[position]);
    if (dsp_reset_after >= 0) begin
      check(reset_datagram >= 0, "the host dsp reset landed while a datagram was on the wire");
      check(captured.size() == reset_datagram + 1 || reset_datagram < 0,
            $sformatf("datagrams after the dsp reset: %0d captured, the last expected is %0d", captured.size(), reset_datagram));
    end else
      check(captured.size() == expected.size(), $sformatf("%0d datagrams captured, %0d expected", captured.size(), expected.size()));
    check(short_gaps == 0, $sformatf("inter-frame gaps of at least 12 bytes (%0d short)", short_gaps));
    check(composite_checked > 1000 && composite_mismatches == 0,
          $sformatf("corrected composite equals the model on %0d of %0d samples", composite_checked - composite_mismatches,
                    composite_checked));
    check(codes_checked > 1000 && code_mismatches == 0,
          $sformatf("FIFO codes equal the driven composite from index 0 on %0d of %0d samples", codes_checked - code_mismatches,
                    codes_checked));
    check(composite_index_jumps == 0, $sformatf("composite index continuous (%0d jumps)", composite_index_jumps));
    for (int link = 0; link < LINKS; link++)
      $display("link %0d: %0d pass-3 symbols, %0d locked", link, pass3_symbols[link], pass3_locked[link]);

    // Counters
    spi_read_words(16'h0100, 16, words);
    for (int link = 0; link < LINKS; link++)
      $display("link %0d: FRAMES_OK %0d CRC_ERRORS %0d OVERFLOWS %0d SYNC_LOSSES %0d", link, words[4 * link],
               words[4 * link + 1], words[4 * link + 2], words[4 * link + 3]);
    if (error_link >= 0) check(words[4 * error_link + 1] >= 1, "CRC_ERRORS counts the ADC data error");
    spi_read_words(16'h0130, 2, words);
    check(words[0] == 32'd0 || dco_gap_at_us >= 0, $sformatf("CLOCK_LOSSES %0d", words[0]));
    spi_read(16'h0012, value);
    $display("LOCK_STATUS %08h", value);
    check(spi_setup_violations == 0, "MISO met the master setup time");
    $finish;
  end

  final tb_report(passed, failed);

endmodule
