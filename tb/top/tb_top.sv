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
  int pilot_only = 0;
  int delay1 = 2600, delay2 = 2600;
  int error_sample = -1, error_length = 16;
  int dsp_reset_after = -1;        // datagram count after which a host dsp reset meets the next datagram
  string event_name = "";          // capture_reset, dsp_reset, dco_stop, dco_gap, eth_tx_reset or eth_rx_reset
  int event_after = 3;             // datagram count after which the event is applied
  real dco_stop_us = 20.0;
  int adc_start_offset = 0;
  int corrupt_datagram = -1;       // expected datagram whose byte 60 is inverted
  bit wrong_port = 0;              // UDP_PORTS written one above the model's base port
  bit registers_only = 0;
  real spi_pad_ns = 5.0;           // pad and trace delay of each SPI line
  real run_us = 500.0;
  real dco_ppm = 50.0, dco_drift_ppm_per_ms = -2.0, osc_ppm = 25.0, osc_drift_ppm_per_ms = 5.0, rxc_ppm = -40.0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = ".";
    void'($value$plusargs("adc_samples=%d", adc_samples));
    void'($value$plusargs("adc_start=%d", adc_start));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("pilot_only=%d", pilot_only));
    void'($value$plusargs("delay1=%d", delay1));
    void'($value$plusargs("delay2=%d", delay2));
    void'($value$plusargs("error_sample=%d", error_sample));
    void'($value$plusargs("error_length=%d", error_length));
    void'($value$plusargs("dsp_reset_after=%d", dsp_reset_after));
    void'($value$plusargs("event=%s", event_name));
    void'($value$plusargs("event_after=%d", event_after));
    void'($value$plusargs("dco_stop_us=%f", dco_stop_us));
    void'($value$plusargs("adc_start_offset=%d", adc_start_offset));
    void'($value$plusargs("corrupt_datagram=%d", corrupt_datagram));
    wrong_port = $test$plusargs("wrong_port");
    registers_only = $test$plusargs("registers_only");
    void'($value$plusargs("spi_pad_ns=%f", spi_pad_ns));
    if (adc_start >= 0) adc_start += adc_start_offset;
    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("dco_ppm=%f", dco_ppm));
    void'($value$plusargs("dco_drift=%f", dco_drift_ppm_per_ms));
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
  end

  // BOARD CLOCKS
  // The oscillator and the PHY receive clock run off nominal by their ppm figures.
  logic clk_osc = 0, rgmii_rxc = 0;

  initial forever #(10.0 * (1.0 + (osc_ppm + osc_drift_ppm_per_ms * $realtime / 1.0e6) * 1e-6)) clk_osc = ~clk_osc;
  initial forever #(4.0 * (1.0 + rxc_ppm * 1e-6)) rgmii_rxc = ~rgmii_rxc;

  // RXC CLOCK TREE
  // The simulation has no clock tree, so RXC reaches the DUT late by the interface budget's assumed tree
  // delay less the data path, and the IDDRX1F cells see RXD and RX_CTL as the device would.
  // The delay is taken in two halves because a delayed assignment holds its process, and each half must stay
  // below the 4 ns between RXC edges, which allows trees up to 8 ns.
  real rxc_tree_ns = 2.5;
  logic rgmii_rxc_half = 0, rgmii_rxc_tree = 0;

  initial void'($value$plusargs("rxc_tree_ns=%f", rxc_tree_ns));
  always @(rgmii_rxc) rgmii_rxc_half <= #(rxc_tree_ns / 2.0) rgmii_rxc;
  always @(rgmii_rxc_half) rgmii_rxc_tree <= #(rxc_tree_ns / 2.0) rgmii_rxc_half;

  // ADC LANES
  // One line per bit time, FCO D3 D2 D1 D0, six per sample. The DCO edge sits in the middle of every bit.
  localparam int MAX_BITS = 6 * 1_500_000;
  logic [4:0] lane_bits [MAX_BITS];
  logic adc_dco = 0, adc_fco = 0;
  logic [3:0] adc_data = 0;
  longint driver_sample = 0;
  bit dco_stopped = 0;
  realtime sample_driven_at [$];   // driver time of composite sample k, for the latency
  realtime composite_ended_at = -1;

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

  // DCO interruption, requested by the event sequence and taken at the next sample boundary
  bit dco_interrupt = 0;
  real dco_interrupt_ns = 0.0;
  realtime dco_stopped_at = -1, dco_returned_at = -1;

  // Word slip, one bit time with every lane low ahead of the next sample
  bit slip_request = 0;
  realtime slip_at = -1;

  initial begin
    real bit_ns;
    real elapsed_ms;
    #(1.0);
    forever begin
      if (dco_interrupt) begin
        dco_interrupt = 0;
        dco_stopped = 1;
        dco_stopped_at = $realtime;
        #(dco_interrupt_ns);
        dco_returned_at = $realtime;
      end
      if (slip_request) begin
        slip_request = 0;
        slip_at = $realtime;
        $display("[%0.2f us] word slip ahead of driver sample %0d", $realtime / 1000.0, driver_sample);
        {adc_fco, adc_data} = '0;
        #(bit_ns / 2.0);
        adc_dco = ~adc_dco;
        #(bit_ns / 2.0);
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
      if (adc_start >= 0 && driver_sample == adc_start + adc_samples) composite_ended_at = $realtime;
    end
  end

  // SPI HOST
  logic spi_master_sclk = 0, spi_master_cs_n = 1, spi_master_mosi = 0;
  logic spi_sclk = 0, spi_cs_n = 1, spi_mosi = 0;
  logic spi_miso, spi_miso_at_master;

  always @(spi_master_sclk) spi_sclk <= #(spi_pad_ns) spi_master_sclk;
  always @(spi_master_cs_n) spi_cs_n <= #(spi_pad_ns) spi_master_cs_n;
  always @(spi_master_mosi) spi_mosi <= #(spi_pad_ns) spi_master_mosi;
  always @(spi_miso) spi_miso_at_master <= #(spi_pad_ns) spi_miso;

  `include "spi_master.svh"

  // DUT
  logic reset_n = 0;
  logic rgmii_rx_ctl = 0;
  logic [3:0] rgmii_rxd = 0;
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
    .rgmii_rxc (rgmii_rxc_tree), .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_reset_n
  );

  // RGMII CAPTURE
  // TXC sits in the middle of each half bit, so both of its edges sample TXD and TX_CTL.
  typedef struct {
    logic [7:0] bytes[$];
    realtime start;
    realtime finish;
    bit error;
  } datagram_t;

  datagram_t captured[$];
  datagram_t arp_replies[$];       // ARP frames are taken out of the datagram list
  datagram_t current;
  int frames_on_wire = 0;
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
        if (frames_on_wire > 0 && gap_bytes < 12) short_gaps++;
      end
      current.bytes.push_back({rgmii_txd, low_nibble});
      if (tx_error) current.error = 1;
    end else begin
      if (in_frame) begin
        current.finish = $realtime;
        frames_on_wire++;
        if (current.bytes.size() > 22 && {current.bytes[20], current.bytes[21]} == 16'h0806) arp_replies.push_back(current);
        else captured.push_back(current);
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

  // RGMII RECEIVE AND ARP
  // The PHY adds the receive clock delay, so data changes 2 ns after every RXC edge and is sampled at the next.
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_02;
  localparam logic [31:0] HOST_IP = 32'hC0A8_0A02, OWN_IP = 32'hC0A8_0A01;
  localparam logic [47:0] OWN_MAC = 48'h02_00_00_00_00_01;

  function automatic void push_field(inout logic [7:0] bytes[$], input logic [63:0] value, input int count);
    for (int position = count - 1; position >= 0; position--) bytes.push_back(value[8 * position +: 8]);
  endfunction

  task automatic send_arp_request();
    logic [7:0] frame[$];
    logic [31:0] fcs;
    push_field(frame, 48'hFFFF_FFFF_FFFF, 6);
    push_field(frame, HOST_MAC, 6);
    push_field(frame, 16'h0806, 2);
    push_field(frame, 64'h0001_0800_0604_0001, 8);
    push_field(frame, HOST_MAC, 6);
    push_field(frame, HOST_IP, 4);
    push_field(frame, 48'h0, 6);
    push_field(frame, OWN_IP, 4);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame, 0, frame.size() - 1);
    for (int position = 0; position < 4; position++) frame.push_back(fcs[8 * position +: 8]);
    frame = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5, frame};
    foreach (frame[position]) begin
      rgmii_rxd <= frame[position][3:0];
      rgmii_rx_ctl <= 1'b1;
      @(posedge rgmii_rxc);
      #(2.0);
      rgmii_rxd <= frame[position][7:4];
      @(negedge rgmii_rxc);
      #(2.0);
    end
    rgmii_rxd <= 4'h0;
    rgmii_rx_ctl <= 1'b0;
  endtask

  // Returns an empty string for a correct reply to send_arp_request, otherwise the first wrong field.
  function automatic string arp_reply_fault(input datagram_t reply);
    logic [7:0] frame[$];
    logic [31:0] fcs;
    if (reply.error) return "TX_ER";
    if (reply.bytes.size() != 8 + 64) return $sformatf("%0d bytes", reply.bytes.size());
    frame = reply.bytes[8:$];
    fcs = crc32(frame, 0, 59);
    if ({frame[63], frame[62], frame[61], frame[60]} != fcs) return "FCS";
    if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != HOST_MAC) return "destination MAC";
    if ({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != OWN_MAC) return "source MAC";
    if ({frame[14], frame[15], frame[16], frame[17], frame[18], frame[19], frame[20], frame[21]} != 64'h0001_0800_0604_0002)
      return "ARP header or opcode";
    if ({frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]} != OWN_MAC) return "sender MAC";
    if ({frame[28], frame[29], frame[30], frame[31]} != OWN_IP) return "sender IP";
    if ({frame[32], frame[33], frame[34], frame[35], frame[36], frame[37]} != HOST_MAC) return "target MAC";
    if ({frame[38], frame[39], frame[40], frame[41]} != HOST_IP) return "target IP";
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
    if (corrupt_datagram >= 0 && corrupt_datagram < expected.size() && expected[corrupt_datagram].bytes.size() > 60)
      expected[corrupt_datagram].bytes[60] = ~expected[corrupt_datagram].bytes[60];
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

  // Codes after a host capture reset, to find the shift that realignment and re-centring left
  bit capture_reset_seen = 0;
  realtime capture_released_at = -1;
  logic [23:0] codes_after_capture [$];
  int counts_after_capture [$];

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
        if (fifo_runs == 1 && adc_start >= 0 && !capture_reset_seen && dco_stopped_at < 0 && slip_at < 0) begin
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
        if (capture_released_at >= 0 && $realtime > capture_released_at + 5000.0 && codes_after_capture.size() < 4000) begin
          codes_after_capture.push_back({dut.fifo_q, dut.fifo_i});
          counts_after_capture.push_back(fifo_count);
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

  // The driver sends zero codes after the composite, and a frame can grow from the closing frame-start block
  // after the model has stopped. Such a datagram carries an error status and is left out of the count.
  function automatic bit trailing(input datagram_t datagram);
    return composite_ended_at >= 0 && datagram.start > composite_ended_at && datagram.bytes.size() > 51
           && datagram.bytes[51] != 8'h00;
  endfunction

  function automatic int compared_count();
    int count = 0;
    foreach (captured[position]) if (position < expected.size() || !trailing(captured[position])) count++;
    return count;
  endfunction

  task automatic compare_datagram(input int position, input datagram_t datagram, input int expected_index);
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
    if (expected_index >= expected.size() && trailing(datagram)) begin
      $display("datagram %0d after the composite, status %02h, not compared", position, frame[43]);
      return;
    end
    if (expected_index >= expected.size()) begin
      check(0, $sformatf("datagram %0d (link %0d, frame %0d, status %0d) beyond the %0d expected", position, link,
                         {frame[46], frame[47], frame[48], frame[49]}, frame[43], expected.size()));
      return;
    end
    entry = expected[expected_index];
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
  logic [31:0] configuration[$];   // read back after the configuration, compared after every event
  bit registers_done = 0;
  logic [31:0] scratch_patterns[$] = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0000, 32'h8000_0001,
                                       32'h7FFF_FFFE};
  logic [31:0] configured[$];

  initial begin
    #(0.2);
    configured = '{32'hF, 32'hFF, 32'(pilot_only), 32'(slots), {2'b0, 14'(delay2), 2'b0, 14'(delay1)},
                   32'h0, 32'h0, 32'h1, 32'h0, 32'h1000,
                   32'h0200, 32'h1, 32'h0200, 32'h2, 32'hC0A8_0A01, 32'hC0A8_0A02, 32'h1388_1770,
                   32'h3F};
  end

  // Datapath, front-end, Ethernet and interrupt-mask registers, in one list
  task automatic read_configuration(output logic [31:0] values[$]);
    logic [31:0] block[$];
    values = {};
    spi_read_words(16'h0020, 5, block);
    values = {values, block};
    spi_read_words(16'h0030, 5, block);
    values = {values, block};
    spi_read_words(16'h0040, 7, block);
    values = {values, block};
    spi_read_words(16'h0201, 1, block);
    values = {values, block};
  endtask

  initial begin
    if (!registers_only) load_expected();

    // Power-on reset, then a transfer in the first ctrl cycle after it
    #(500.0);
    reset_n = 1'b1;
    wait (dut.rst_ctrl === 1'b0);
    @(posedge dut.clk_ctrl);
    spi_read(16'h0000, value);
    check(value == 32'h4653_4943, $sformatf("ID read in the first ctrl cycle after reset: %08h", value));

    // Configuration
    spi_write(16'h0023, 32'(slots));
    spi_write(16'h0022, 32'(pilot_only));
    spi_write(16'h0024, {2'b0, 14'(delay2), 2'b0, 14'(delay1)});
    words = {32'h0000_0200, 32'h0000_0001, 32'h0000_0200, 32'h0000_0002, 32'hC0A8_0A01, 32'hC0A8_0A02,
             wrong_port ? 32'h1388_1771 : 32'h1388_1770};
    spi_write_words(16'h0040, words);
    spi_write(16'h0201, 32'h3F);
    if (deskew_clock >= 0) spi_write(16'h0035, 32'(deskew_clock));

    // Read-back at 8 MHz through the pad delays
    foreach (scratch_patterns[pattern]) begin
      spi_write(16'h0002, scratch_patterns[pattern]);
      spi_read(16'h0002, value);
      check(value == scratch_patterns[pattern], $sformatf("SCRATCH reads %08h, written %08h", value,
                                                        scratch_patterns[pattern]));
    end
    read_configuration(configuration);
    foreach (configuration[position])
      check(configuration[position] == configured[position], $sformatf("configuration word %0d reads %08h, expected %08h",
            position, configuration[position], configured[position]));
    registers_done = 1;
    wait (!registers_only);

    // Wait for the recovery sequence to release dsp
    wait (dut.dsp_hold === 1'b0);
    $display("[%0.2f us] dsp running", $realtime / 1000.0);
    wait (restarts_seen > 0);
    $display("[%0.2f us] FIFO took driver sample %0d first", $realtime / 1000.0, first_fifo_sample);
    if (adc_start < 0) begin
      // A declaration with an initializer would open, and empty, the file at time zero of every run
      int file;
      file = $fopen("adc_start.txt", "w");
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

  // HOST AND CLOCK EVENTS
  // Each event is applied after event_after datagrams. After it the host only reads, so the recovery and the
  // return of the traffic must need no write.
  realtime event_time = -1;        // reset bit written or DCO stopped
  realtime event_end = -1;         // reset bit cleared or DCO back
  realtime hold_rise = -1, hold_fall = -1, eth_tx_reset_rise = -1;
  int capture_resets_after_event = 0, dsp_holds_after_event = 0, irq_falls_after_event = 0;
  int writes_at_event_end = 0;
  int eth_tx_reset_datagram = -1;
  realtime arp_sent_after_reset = -1;
  logic [31:0] counters_before[$], counters_in_hold[$], status_in_hold[$];

  always @(posedge dut.rst_capture) if (event_time >= 0) begin
    capture_resets_after_event++;
    capture_reset_seen = 1;
  end
  always @(negedge dut.rst_capture) if (event_time >= 0 && event_name == "capture_reset") capture_released_at = $realtime;
  always @(posedge dut.dsp_hold) if (event_time >= 0) begin
    dsp_holds_after_event++;
    if (hold_rise < 0) hold_rise = $realtime;
  end
  always @(negedge dut.dsp_hold) if (hold_rise >= 0 && hold_fall < 0) hold_fall = $realtime;
  always @(posedge dut.rst_eth_tx) if (event_time >= 0 && eth_tx_reset_rise < 0) eth_tx_reset_rise = $realtime;
  always @(negedge irq_n) if (event_time >= 0) irq_falls_after_event++;

  initial begin
    realtime period, target;
    #(1.0);
    if (event_name != "") begin
      wait (registers_done && captured.size() > event_after && captured.size() >= 2);
      period = captured[event_after].start - captured[event_after - 1].start;
      $display("[%0.2f us] event %s, datagram period %0.2f us", $realtime / 1000.0, event_name, period / 1000.0);

      // Clear the interrupt status, then take the counters in the gap before the next frame
      spi_write(16'h0200, 32'h3F);
      spi_read_words(16'h0100, 16, counters_before);

      case (event_name)
        "capture_reset", "dsp_reset": begin
          event_time = $realtime;
          spi_write(16'h0010, event_name == "capture_reset" ? 32'h1 : 32'h2);
          #(2000.0);
          spi_write(16'h0010, 32'h0);
          event_end = $realtime;
        end

        "dco_stop", "dco_gap": begin
          // The gap returns with a quarter-bit phase jump
          dco_interrupt_ns = event_name == "dco_stop" ? dco_stop_us * 1000.0 : 500.0 + 1.04;
          dco_interrupt = 1;
          wait (dco_stopped_at >= 0);
          event_time = dco_stopped_at;
          fork
            wait (dut.dsp_hold === 1'b1);
            #(20000.0);
          join_any
          disable fork;
          if (dut.dsp_hold === 1'b1) begin
            spi_read_words(16'h0010, 3, status_in_hold);
            spi_read_words(16'h0100, 16, counters_in_hold);
          end
          wait (dco_returned_at >= 0);
          event_end = dco_returned_at;
        end

        "eth_tx_reset": begin
          // The request is timed to land about 1 us into the datagram after the next one
          target = captured[event_after].start + 2.0 * period + 1000.0;
          #(target - $realtime - 7070.0);
          event_time = $realtime;
          spi_write(16'h0010, 32'h4);
          eth_tx_reset_datagram = in_frame ? captured.size() : -1;
          $display("[%0.2f us] host eth_tx reset requested, datagram on the wire: %0d", $realtime / 1000.0,
                   eth_tx_reset_datagram);
          #(5000.0);
          spi_write(16'h0010, 32'h0);
          event_end = $realtime;
        end

        "eth_rx_reset": begin
          // A request sent while eth_rx is in reset must be ignored, one that starts in the first cycle after it answered
          event_time = $realtime;
          spi_write(16'h0010, 32'h8);
          wait (dut.rst_eth_rx === 1'b1);
          send_arp_request();
          fork
            spi_write(16'h0010, 32'h0);
            begin
              @(negedge dut.rst_eth_rx);
              arp_sent_after_reset = $realtime;
              send_arp_request();
            end
          join
          event_end = $realtime;
        end

        "ctrl_reset", "eth_tx_hold", "eth_rx_cut": access_event();

        "slip": apply_slip();

        "phy_hold_traffic": phy_hold_traffic_event();

        "delays_step": delays_step_event();

        default: check(0, {"known event ", event_name});
      endcase
      writes_at_event_end = spi_writes;
      $display("[%0.2f us] event %s over", $realtime / 1000.0, event_name);
    end
  end

  // INTERNAL TAPS
  // Decisions, measurements and assists of every pass, parameter records, remodulated links and per-link residuals
  // of both stages, and both subtractors' requests go record by record to the comparison with the model's port
  // records (tb_taps.cpp). The comparison stops for good at the first event that the model does not have: an
  // injected ADC error reaching the composite, a dsp hold, or a host or clock event that touches the samples.
  // Records up to that point must all be there and equal.
  import "DPI-C" function int model_taps_open(input string dir, input int delay1, input int delay2, input string corrupt,
                                              input string remodulated_path, input string decisions_path);
  import "DPI-C" function void model_tap(input int stream, input longint count, input longint value);
  import "DPI-C" function void model_tap_wide(input int stream, input longint count, input bit [255:0] value);
  import "DPI-C" function void model_taps_cut(input longint count);
  import "DPI-C" function int model_taps_group(input int group, output longint compared, output longint differ,
                                               output longint missing, output longint extra, output longint lag_min,
                                               output longint lag_max);
  import "DPI-C" function void model_taps_data(input int pass, input int link, output longint locked,
                                               output longint enabled, output longint data);

  localparam int TAP_GROUPS = 17;

  bit taps_open = 0, taps_started = 0, taps_cut = 0;
  longint tap_count = 0;           // composite samples into the core since dsp first ran
  longint tap_cut_at = -1;
  string tap_cut_reason = "end of run";
  string tap_corrupt = "";         // records altered for the failure evidence, STREAM or STREAM:RECORD, comma separated
  string remodulated_taps = "";    // file for the suppression measurement
  string decision_taps = "";       // file for the SER measurement
  logic [15:0] expect_locked = '0; // bit 4 x link + pass - 1, as in LOCK_STATUS
  real lock_status_every_us = 0;
  logic [31:0] expect_lock_status;  // last periodic LOCK_STATUS read, when given
  bit check_lock_status = 0;
  logic [31:0] lock_status_last = '0;
  int lock_status_reads = 0;

  initial begin
    #(0.3);
    void'($value$plusargs("tap_corrupt=%s", tap_corrupt));
    void'($value$plusargs("remodulated_taps=%s", remodulated_taps));
    void'($value$plusargs("decision_taps=%s", decision_taps));
    void'($value$plusargs("expect_locked=%h", expect_locked));
    void'($value$plusargs("lock_status_every_us=%f", lock_status_every_us));
    check_lock_status = $value$plusargs("expect_lock_status=%h", expect_lock_status);
    if (!registers_only && adc_start >= 0)
      taps_open = model_taps_open({case_dir, "/ports"}, delay1, delay2, tap_corrupt, remodulated_taps,
                                  decision_taps) != 0;
  end

  function automatic bit traffic_event();
    return event_name != "" && event_name != "eth_tx_reset" && event_name != "eth_rx_reset"
           && event_name != "eth_tx_hold" && event_name != "eth_rx_cut";
  endfunction

  task automatic cut_taps(input string reason);
    taps_cut = 1;
    tap_cut_at = tap_count;
    tap_cut_reason = reason;
    model_taps_cut(tap_count);
    $display("[%0.2f us] internal taps compared up to composite sample %0d: %s", $realtime / 1000.0, tap_count, reason);
  endtask

  // Parameter records go after the remodulated links of the same cycle, because an answer belongs to a request
  // made REMOD_LATENCY cycles earlier and the count of data-path records places it with the records seen so far.
  always @(posedge dut.clk_dsp) if (taps_open && !taps_cut) begin
    if (!dut.dsp_hold) taps_started = 1;
    if (taps_started && dut.dsp_hold) cut_taps("dsp hold");
    else if (event_time >= 0 && traffic_event()) cut_taps({"event ", event_name});
    else if (error_sample >= 0 && tap_count >= longint'(error_sample) - 8) cut_taps("ADC data error");
    else if (taps_started) begin
      for (int stage = 0; stage < STAGES; stage++)
        if (dut.u_core.request[stage].strobe) model_tap(28 + stage, tap_count, longint'(dut.u_core.request[stage]));
      for (int link = 0; link < LINKS; link++) begin
        for (int pass = 0; pass < PASSES; pass++) begin
          if (dut.u_core.decisions[link][pass].strobe)
            model_tap(4 * pass + link, tap_count, longint'(dut.u_core.decisions[link][pass]));
          if (dut.u_core.meas[link][pass].strobe)
            model_tap_wide(30 + 4 * pass + link, tap_count, 256'(dut.u_core.meas[link][pass]));
          if (dut.u_core.assist[link][pass].strobe)
            model_tap_wide(42 + 4 * pass + link, tap_count, 256'(dut.u_core.assist[link][pass]));
        end
        for (int stage = 0; stage < STAGES; stage++) begin
          if (dut.u_core.remodulated[stage][link].strobe)
            model_tap(12 + 4 * stage + link, tap_count, longint'(dut.u_core.remodulated[stage][link]));
          if (dut.u_core.residual[stage][link].strobe)
            model_tap(20 + 4 * stage + link, tap_count, longint'(dut.u_core.residual[stage][link]));
          if (dut.u_core.param[link][stage].strobe)
            model_tap_wide(54 + 4 * stage + link, tap_count, 256'(dut.u_core.param[link][stage]));
        end
      end
      if (dut.composite.strobe) tap_count++;
    end
  end

  // LOCK HISTORY
  longint acquired_at [LINKS];
  longint locked_at [LINKS][PASSES];
  int lock_changes [LINKS][PASSES];
  logic [LINKS-1:0] acquired_before = '0;
  logic [LINKS-1:0][PASSES-1:0] locked_before = '0;

  initial begin
    foreach (acquired_at[link]) acquired_at[link] = -1;
    foreach (locked_at[link, pass]) locked_at[link][pass] = -1;
    foreach (lock_changes[link, pass]) lock_changes[link][pass] = 0;
  end

  always @(posedge dut.clk_dsp) if (taps_started && !taps_cut) begin
    for (int link = 0; link < LINKS; link++) begin
      if (dut.u_core.estimator_acquired[link] && !acquired_before[link] && acquired_at[link] < 0)
        acquired_at[link] = tap_count;
      for (int pass = 0; pass < PASSES; pass++) begin
        if (dut.u_core.demod_locked[link][pass] != locked_before[link][pass]) lock_changes[link][pass]++;
        if (dut.u_core.demod_locked[link][pass] && locked_at[link][pass] < 0) locked_at[link][pass] = tap_count;
      end
    end
    acquired_before <= dut.u_core.estimator_acquired;
    locked_before <= dut.u_core.demod_locked;
  end

  // LOCK_STATUS as the host sees it, read at a fixed period when the run asks for it
  initial begin
    logic [31:0] status;
    #(1.0);
    if (lock_status_every_us > 0) begin
      wait (registers_done && taps_started);
      #(lock_status_every_us * 1000.0);
      while ($realtime < (run_us - 2.0 * lock_status_every_us) * 1000.0 && !taps_cut) begin
        spi_read(16'h0012, status);
        $display("[%0.2f us] LOCK_STATUS %08h at composite sample %0d", $realtime / 1000.0, status, tap_count);
        lock_status_last = status;
        lock_status_reads++;
        #(lock_status_every_us * 1000.0);
      end
    end
  end

  task automatic check_taps();
    string names[TAP_GROUPS] = '{"pass 1 decisions", "pass 2 decisions", "pass 3 decisions", "stage 1 remodulated links",
                                 "stage 2 remodulated links", "stage 1 residuals", "stage 2 residuals",
                                 "stage 1 subtractor requests", "stage 2 subtractor requests",
                                 "stage 1 parameter records", "stage 2 parameter records",
                                 "pass 1 measurement records", "pass 2 measurement records", "pass 3 measurement records",
                                 "pass 1 assist records", "pass 2 assist records", "pass 3 assist records"};
    if (!taps_cut) cut_taps("end of run");
    for (int group = 0; group < TAP_GROUPS; group++) begin
      longint compared, differ, missing, extra, lag_min, lag_max;
      int ok;
      string scope;
      if (group == 7 || group == 8) scope = "";
      else scope = " of all links";
      ok = model_taps_group(group, compared, differ, missing, extra, lag_min, lag_max);
      $display("taps %s: %0d records compared, %0d differ, %0d missing, %0d extra, lag %0d to %0d samples", names[group],
               compared, differ, missing, extra, lag_min, lag_max);
      check(taps_open && ok != 0 && compared > 0 && differ == 0 && missing == 0 && extra == 0,
            $sformatf("%s%s equal the model up to composite sample %0d (%s): %0d records compared, %0d differ, %0d missing, %0d extra, lag %0d to %0d samples",
                      names[group], scope, tap_cut_at, tap_cut_reason,
                      compared, differ, missing, extra, lag_min, lag_max));
    end

    // Data path. Remodulated records count only where the remodulator was enabled and its 16 symbols are data.
    for (int link = 0; link < LINKS; link++) begin
      if (acquired_at[link] >= 0 || expect_locked[4 * link +: PASSES] != '0)
        $display("link %0d: acquired at composite sample %0d", link, acquired_at[link]);
      for (int pass = 0; pass < PASSES; pass++) begin
        longint locked, enabled, data;
        string stage_text, source;
        model_taps_data(pass, link, locked, enabled, data);
        stage_text = "";
        if (pilot_only != 0) source = "symbols regenerated in pilot-only mode";
        else source = "decisions";
        if (pass < STAGES)
          stage_text = $sformatf(", stage %0d: %0d remodulated records, %0d from data %s", pass + 1, enabled, data,
                                 source);
        if (acquired_at[link] >= 0 || expect_locked[4 * link + pass])
          $display("link %0d pass %0d: locked from composite sample %0d, %0d lock changes, %0d locked data decisions%s",
                   link, pass + 1, locked_at[link][pass], lock_changes[link][pass], locked, stage_text);
        if (expect_locked[4 * link + pass]) begin
          check(taps_open && locked > 0, $sformatf("link %0d locked in pass %0d with data: %0d locked data decisions", link,
                                                   pass + 1, locked));
          if (pass < STAGES && pilot_only == 0)
            check(taps_open && data > 0, $sformatf("stage %0d remodulates link %0d from its data decisions: %0d records",
                                                   pass + 1, link, data));
        end

        // A pass that never locked gives its stage no data decision to cancel, outside pilot-only mode
        if (pass < STAGES && pilot_only == 0 && acquired_at[link] >= 0 && locked_at[link][pass] < 0)
          check(taps_open && data == 0, $sformatf("stage %0d remodulates no data decision of link %0d, never locked in pass %0d: %0d records",
                                                  pass + 1, link, pass + 1, data));
      end
    end
  endtask

  function automatic int expected_position(input int link, input longint frame_count);
    foreach (expected[position])
      if (expected[position].link == link && expected[position].frame_count == frame_count) return position;
    return -1;
  endfunction

  // Datagrams that start before the event equal the model by position. Later ones equal the model's datagram of
  // the same link and frame, because the receiver reacquires at another index than the model did.

  task automatic check_traffic_after_event();
    int resumed = 0, gaps = 0, errored = 0;
    longint last_count [LINKS];
    if (event_name == "delays_step") begin
      check_delays_traffic();
      return;
    end
    foreach (last_count[link]) last_count[link] = -1;
    foreach (captured[position]) begin
      datagram_t datagram = captured[position];
      logic [7:0] frame[$];
      int link, status, match;
      longint count;
      if (datagram.start < event_time) begin
        compare_datagram(position, datagram, position);
        continue;
      end
      if (frame_fault(datagram) != "") begin
        compare_datagram(position, datagram, position);
        continue;
      end
      frame = datagram.bytes[8:$];
      link = frame[42];
      status = frame[43];
      count = {frame[46], frame[47], frame[48], frame[49]};
      if (status != 0) begin
        $display("datagram %0d after the event: link %0d frame %0d status %02h, not compared", position, link, count,
                 status);
        errored++;
        // An errored datagram still stands for the next frame, because its own counter field may be hit too.
        if (last_count[link] >= 0) last_count[link] = last_count[link] + 1;
        continue;
      end
      match = expected_position(link, count);
      check(match >= 0, $sformatf("datagram %0d after the event (link %0d frame %0d) is in the model's list", position,
                                  link, count));
      if (match < 0) continue;
      compare_datagram(position, datagram, match);
      if (last_count[link] >= 0 && count != last_count[link] + 1) gaps++;
      last_count[link] = count;
      resumed++;
    end
    check(resumed >= 3, $sformatf("traffic resumed after the event: %0d datagrams equal the model, %0d with errors",
                                  resumed, errored));
    check(gaps == 0, $sformatf("no frame missing among the datagrams after the event (%0d gaps)", gaps));
  endtask

  task automatic check_event_outcome();
    logic [31:0] after[$];
    bit clock_event = event_name == "dco_stop" || event_name == "dco_gap" || event_name == "slip";
    check(event_time >= 0 && event_end >= 0, $sformatf("event %s applied", event_name));
    check(spi_writes == writes_at_event_end, $sformatf("no host write after the event (%0d)", spi_writes - writes_at_event_end));

    spi_read(16'h0200, value);
    if (clock_event) begin
      check(value[1:0] == 2'b11, $sformatf("INT_STATUS has clock_loss and clock_recovered: %08h", value));
      check(irq_falls_after_event > 0 || irq_n === 1'b0, "irq_n asserted after the loss");
    end else
      check(value[1:0] == 2'b00, $sformatf("INT_STATUS has no clock_loss or clock_recovered: %08h", value));

    spi_read(16'h0011, value);
    check(value[14:12] == 3'd3 && value[10] == 1'b0 && value[5:0] == 6'd0, $sformatf("RESET_STATUS running at the end: %08h",
                                                                                value));
    read_configuration(after);
    foreach (after[position])
      check(after[position] == configuration[position], $sformatf("configuration word %0d kept: %08h, before %08h", position,
                                                                 after[position], configuration[position]));

    case (event_name)
      "capture_reset": begin
        int shift = 0, mismatches = 0;
        bit found = 0;
        check(capture_resets_after_event == 1, $sformatf("capture reset %0d times", capture_resets_after_event));
        check(dsp_holds_after_event == 0, $sformatf("dsp not reset by the capture reset (%0d holds)", dsp_holds_after_event));
        // Find the shift from 16 samples, then hold every later sample to it
        for (int candidate = -2000; candidate <= 2000 && !found && codes_after_capture.size() >= 16; candidate++) begin
          found = 1;
          for (int sample = 0; sample < 16; sample++)
            if (codes_after_capture[sample] != file_code(counts_after_capture[sample] + candidate)) found = 0;
          if (found) shift = candidate;
        end
        foreach (codes_after_capture[sample])
          if (codes_after_capture[sample] != file_code(counts_after_capture[sample] + shift)) mismatches++;
        $display("FIFO codes after the capture reset: shift %0d samples", shift);
        check(found && codes_after_capture.size() > 1000 && mismatches == 0,
              $sformatf("FIFO codes after the capture reset follow the driven composite, shift %0d samples, %0d of %0d differ",
                        shift, mismatches, codes_after_capture.size()));
      end

      "dsp_reset": begin
        check(capture_resets_after_event == 0, $sformatf("capture not reset by the dsp reset (%0d resets)",
                                                         capture_resets_after_event));
        check(dsp_holds_after_event == 1, $sformatf("dsp reset %0d times", dsp_holds_after_event));
      end

      "dco_stop", "dco_gap": begin
        check(hold_rise >= 0 && hold_rise - dco_stopped_at <= 10000.0,
              $sformatf("loss detected %0.2f us after the DCO stopped", (hold_rise - dco_stopped_at) / 1000.0));
        check(status_in_hold.size() == 3 && status_in_hold[1][10],
              $sformatf("RESET_STATUS.clock_lost during the hold: %08h", status_in_hold.size() == 3 ? status_in_hold[1] : 0));
        $display("loss detected %0.2f us after the DCO stopped, dsp released %0.2f us after it returned",
                 (hold_rise - dco_stopped_at) / 1000.0, (hold_fall - dco_returned_at) / 1000.0);
        if (event_name == "dco_stop")
          check(status_in_hold.size() == 3 && status_in_hold[1][16], $sformatf("loss cause is the DCO stop (RESET_STATUS %08h)",
                status_in_hold.size() == 3 ? status_in_hold[1] : 0));
        else
          check(status_in_hold.size() == 3 && status_in_hold[1][18:17] != 2'b00,
                $sformatf("loss cause is PLL_ADC lock or the FIFO window (RESET_STATUS %08h)",
                          status_in_hold.size() == 3 ? status_in_hold[1] : 0));
        check(counters_in_hold.size() == 16 && counters_in_hold == counters_before, "counters kept through the loss");
        check(hold_fall - dco_returned_at >= 100000.0 && hold_fall - dco_returned_at <= 200000.0,
              $sformatf("dsp released %0.2f us after the DCO returned", (hold_fall - dco_returned_at) / 1000.0));
        check(dsp_holds_after_event == 1, $sformatf("dsp held %0d times", dsp_holds_after_event));
      end

      "eth_tx_reset": begin
        check(eth_tx_reset_datagram >= 0, "the eth_tx reset request landed while a datagram was on the wire");
        if (eth_tx_reset_datagram >= 0 && eth_tx_reset_datagram < captured.size())
          check(eth_tx_reset_rise >= captured[eth_tx_reset_datagram].finish && eth_tx_reset_rise > 0,
                $sformatf("eth_tx reset %0.2f us after the datagram ended", (eth_tx_reset_rise -
                          captured[eth_tx_reset_datagram].finish) / 1000.0));
        check(compared_count() == expected.size(), $sformatf("%0d datagrams captured, %0d expected", compared_count(),
                                                            expected.size()));
        check(capture_resets_after_event == 0 && dsp_holds_after_event == 0, "capture and dsp not reset by eth_tx");
      end

      "eth_rx_reset": begin
        check(arp_replies.size() == 1, $sformatf("one ARP reply for the two requests, %0d seen", arp_replies.size()));
        if (arp_replies.size() > 0) begin
          check(arp_reply_fault(arp_replies[0]) == "", {"ARP reply to the request in the first eth_rx cycle is correct",
                arp_reply_fault(arp_replies[0]) == "" ? "" : {": ", arp_reply_fault(arp_replies[0])}});
          check(arp_replies[0].start > arp_sent_after_reset && arp_sent_after_reset > 0,
                "the ARP reply follows the request sent after the reset");
        end
        check(compared_count() == expected.size(), $sformatf("%0d datagrams captured, %0d expected", compared_count(),
                                                            expected.size()));
        check(capture_resets_after_event == 0 && dsp_holds_after_event == 0 && eth_tx_reset_rise < 0,
              "capture, dsp and eth_tx not reset by eth_rx");
      end

      "slip": check_slip_outcome();

      "delays_step": delays_step_outcome();
    endcase
    access_event_outcome();
  endtask

  // LATENCY
  `include "tb_latency.svh"

  // HOST ACCESS AFTER RESETS
  `include "tb_host_access.svh"

  // RATES
  `include "tb_rates.svh"

  // WORD SLIP
  `include "tb_slip.svh"

  // RGMII RECEIVE WINDOW AND PHY HOLD
  `include "tb_rgmii.svh"

  // PHY RESET GATE
  `include "tb_phy_gate.svh"

  // DCO DELAY
  `include "tb_deskew_clock.svh"

  // DELAYS STEP
  `include "tb_delays_step.svh"

  // END OF RUN
  initial begin
    #(run_us * 1000.0);
    wait (!in_frame);
    $display("[%0.2f us] end of run", $realtime / 1000.0);

    // A register run ends after the read-back
    $display("MISO changed %0.1f to %0.1f ns after the master raised SCLK", spi_earliest_change_ns, spi_latest_change_ns);
    if (registers_only) begin
      check(registers_done, "register read-back finished");
      check(spi_setup_violations == 0 && spi_window_violations == 0,
          $sformatf("MISO met the master setup and hold times (%0d bits late, %0d changes outside %0.0f to %0.0f ns)",
                    spi_setup_violations, spi_window_violations, spi_hold_ns, 2.0 * spi_half_ns - spi_setup_ns));
      $finish;
    end else
      check_run();
  end

  task automatic check_run();
    check_slip_samples();
    if (event_name == "phy_hold_traffic")
      check_phy_hold_traffic();
    else if (traffic_event())
      check_traffic_after_event();
    else
      foreach (captured[position]) compare_datagram(position, captured[position], position);
    if (event_name == "" && dsp_reset_after >= 0) begin
      check(reset_datagram >= 0, "the host dsp reset landed while a datagram was on the wire");
      check(captured.size() == reset_datagram + 1 || reset_datagram < 0,
            $sformatf("datagrams after the dsp reset: %0d captured, the last expected is %0d", captured.size(), reset_datagram));
    end else if (event_name == "")
      check(compared_count() == expected.size(), $sformatf("%0d datagrams captured, %0d expected", compared_count(), expected.size()));
    check(short_gaps == 0, $sformatf("inter-frame gaps of at least 12 bytes (%0d short)", short_gaps));
    check(composite_checked > 1000 && composite_mismatches == 0,
          $sformatf("corrected composite equals the model on %0d of %0d samples", composite_checked - composite_mismatches,
                    composite_checked));
    check(codes_checked > 1000 && code_mismatches == 0,
          $sformatf("FIFO codes equal the driven composite from index 0 on %0d of %0d samples", codes_checked - code_mismatches,
                    codes_checked));
    check(composite_index_jumps == 0, $sformatf("composite index continuous (%0d jumps)", composite_index_jumps));
    check_taps();
    check_latency();
    check_deskew_clock_setting();
    for (int link = 0; link < LINKS; link++)
      $display("link %0d: %0d pass-3 symbols, %0d locked", link, pass3_symbols[link], pass3_locked[link]);

    // Counters
    spi_read_words(16'h0100, 16, words);
    for (int link = 0; link < LINKS; link++)
      $display("link %0d: FRAMES_OK %0d CRC_ERRORS %0d OVERFLOWS %0d SYNC_LOSSES %0d", link, words[4 * link],
               words[4 * link + 1], words[4 * link + 2], words[4 * link + 3]);
    if (error_link >= 0) check(words[4 * error_link + 1] >= 1, "CRC_ERRORS counts the ADC data error");

    // Lock and frames as the host sees them
    if (check_lock_status) begin
      check(lock_status_reads > 0 && lock_status_last == expect_lock_status,
            $sformatf("last periodic LOCK_STATUS read %08h, expected %08h (%0d reads)", lock_status_last,
                      expect_lock_status, lock_status_reads));
      for (int link = 0; link < LINKS; link++)
        if (expect_lock_status[16 + link])
          check(words[4 * link] > 0, $sformatf("FRAMES_OK of link %0d counts frames: %0d", link, words[4 * link]));
    end
    spi_read_words(16'h0110, 32, words);
    for (int link = 0; link < LINKS; link++)
      $display("link %0d: LOCK_LOSSES %0d %0d %0d MISALIGN %0d %0d REMOD_LATE %0d %0d", link, words[4 * link],
               words[4 * link + 1], words[4 * link + 2], words[16 + link], words[20 + link], words[24 + link], words[28 + link]);
    spi_read_words(16'h0130, 2, words);
    check(words[0] == ((event_name == "dco_stop" || event_name == "dco_gap" || event_name == "slip") ? 32'd1 : 32'd0),
          $sformatf("CLOCK_LOSSES %0d", words[0]));
    if (event_name != "") check_event_outcome();
    spi_read(16'h0012, value);
    $display("LOCK_STATUS %08h", value);
    check(spi_setup_violations == 0 && spi_window_violations == 0,
          $sformatf("MISO met the master setup and hold times (%0d bits late, %0d changes outside %0.0f to %0.0f ns)",
                    spi_setup_violations, spi_window_violations, spi_hold_ns, 2.0 * spi_half_ns - spi_setup_ns));
    $finish;
  endtask

  // SNAPSHOT SMOKE RUN
  // +snapshot_taps=<hex mask> arms the snapshot on each tap of the mask in turn with immediate set, keeps
  // what the RTL stream of that tap carried, and compares the first and last 128 words of the window with it.
  int snapshot_mask = 0;
  int snapshot_tap = -1;
  int snapshot_compared = 0;
  logic [31:0] snapshot_expected [int];

  function automatic logic [15:0] snapshot_half(input logic signed [17:0] value);
    logic [11:0] stored;
    stored = value > 18'sd32767 ? 12'h7FF : value < -18'sd32768 ? 12'h800 : value[15:4];
    return {{4{stored[11]}}, stored};
  endfunction

  always @(posedge dut.clk_dsp) if (snapshot_tap >= 0) begin
    sample_stream_t stream;
    stream = snapshot_tap == 0 ? dut.composite : dut.u_core.residual[(snapshot_tap - 1) / 4][(snapshot_tap - 1) % 4];
    if (stream.strobe) snapshot_expected[int'(stream.index)] = {snapshot_half(stream.i), snapshot_half(stream.q)};
  end

  initial begin
    logic [31:0] status, window[$];
    int wrong;
    if ($value$plusargs("snapshot_taps=%h", snapshot_mask)) begin
      wait (registers_done && dut.dsp_hold === 1'b0);
      #(300000.0);
      for (int tap = 0; tap < 1 + STAGES * LINKS; tap++) if (snapshot_mask[tap]) begin
        snapshot_expected.delete();
        snapshot_tap = tap;
        spi_write(16'h0300, 32'h110 | 32'(tap));
        do begin
          #(20000.0);
          spi_read(16'h0302, status);
        end while (!status[2] && !status[3]);
        snapshot_tap = -1;
        check(status[2] && status[6:3] == 4'b0000, $sformatf("snapshot of tap %0d done and whole, status %08h", tap, status));
        wrong = 0;
        for (int part = 0; part < 2; part++) begin
          spi_read_words(16'h2000 + 16'(part * 8064), 128, window);
          foreach (window[n]) begin
            int index;
            index = (int'(status[31:16]) + part * 8064 + n) % 65536;
            if (!snapshot_expected.exists(index) || window[n] != snapshot_expected[index]) wrong++;
          end
        end
        check(wrong == 0, $sformatf("snapshot of tap %0d: %0d of 256 words differ from the tap", tap, wrong));
        snapshot_compared++;
      end
      $display("snapshot smoke: %0d captures compared", snapshot_compared);
    end
  end

  final tb_report(passed, failed);

endmodule
