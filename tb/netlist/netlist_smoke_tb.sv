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
  reg        rgmii_rxc_half = 1'b0;
  reg        rgmii_rxc_tree = 1'b0;   // RXC after the assumed clock tree
  reg        rgmii_rx_ctl = 1'b0;
  reg  [3:0] rgmii_rxd = 4'h0;
  wire       mdc;
  wire       mdio;
  wire       phy_reset_n;

  pullup (mdio);

  fusilier_top dut (
    .adc_dco, .adc_fco, .adc_data, .clk_osc, .reset_n,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n, .led,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc (rgmii_rxc_tree), .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_reset_n
  );

  // RUN OPTIONS
  integer run_us;
  integer force_x;
  integer short_run;
  integer slots_per_frame;
  integer snapshot_words;
  integer adc_samples;
  integer datagram_target;
  integer traffic_us;
  integer arp_us;
  integer mdio_read;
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
    if (!$value$plusargs("adc_samples=%d", adc_samples)) adc_samples = 256;
    if (!$value$plusargs("datagrams=%d", datagram_target)) datagram_target = 0;
    if (!$value$plusargs("traffic_us=%d", traffic_us)) traffic_us = 8000;
    if (!$value$plusargs("arp_us=%d", arp_us)) arp_us = 0;
    if (!$value$plusargs("mdio=%d", mdio_read)) mdio_read = 0;
  end

  // EARLY PHY RELEASE
  // The count of 2^20 ctrl cycles that holds the PHY and the MAC after reset_n would outlast every run, so
  // +phy_release_us forces its terminal bit high that long after each rise of reset_n. The force is held until
  // reset_n falls, because a released net of the netlist takes the value of its own flip-flop again, and that
  // flip-flop never reached the end of the count. After the fall the next rise starts a whole count again.
  integer phy_release_us;

`ifdef PHY_RESET_DONE
  initial begin
    if (!$value$plusargs("phy_release_us=%d", phy_release_us)) phy_release_us = 0;
    if (phy_release_us > 0)
      forever begin
        wait (reset_n === 1'b1);
        #(phy_release_us * 1000.0);
        if (reset_n === 1'b1) begin
          force `PHY_RESET_DONE = 1'b1;
          $display("PHY reset count ended at %0d ns", $time);
          wait (reset_n === 1'b0);
        end
        release `PHY_RESET_DONE ;
      end
  end
`else
  initial begin
    $display("FAIL PHY_RESET_DONE names no net of the PHY reset count in this build");
    $finish(1);
  end
`endif

  // CLOCKS
  always #10.0 clk_osc = ~clk_osc;        // 50 MHz oscillator
  always #4.0 rgmii_rxc = ~rgmii_rxc;     // PHY receive clock, link idle

  // RXC CLOCK TREE
  // The netlist has no clock tree, so RXC reaches the DUT 2.5 ns late, the receive budget's assumed tree delay,
  // which the reset setting of RGMII_RX_DELAY centres RXD and RX_CTL on. Each half of the delay stays below the
  // 4 ns between RXC edges.
  always @(rgmii_rxc) rgmii_rxc_half <= #1.25 rgmii_rxc;
  always @(rgmii_rxc_half) rgmii_rxc_tree <= #1.25 rgmii_rxc_half;

  // ADC LANES
  // Each sample is six bit times per lane at 240 Mb/s, with the DCO edge in the middle of each bit.
  // The stimulus repeats after adc_samples words.
  localparam integer ADC_MAX_SAMPLES = 262144;
  reg [23:0] adc_words [0:ADC_MAX_SAMPLES-1];
  integer sample_number = 0;
  integer bit_index;
  reg [11:0] sample_i;
  reg [11:0] sample_q;

  initial begin
    if (adc_samples < 1 || adc_samples > ADC_MAX_SAMPLES) begin
      $display("FAIL ADC stimulus length %0d is outside 1 to %0d", adc_samples, ADC_MAX_SAMPLES);
      $finish(1);
    end
    adc_words[adc_samples-1] = 24'hxxxxxx;
    $readmemh(adc_file, adc_words, 0, adc_samples - 1);
    if (^adc_words[adc_samples-1] === 1'bx) begin
      $display("FAIL ADC stimulus %0s is missing or shorter than %0d samples", adc_file, adc_samples);
      $finish(1);
    end
    #100.0;
    forever begin
      {sample_i, sample_q} = adc_words[sample_number % adc_samples];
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

  // ETHERNET FRAMES
  localparam integer FRAME_MAX_BYTES = 1600;
  localparam [47:0] HOST_MAC = 48'h020000000002;
  localparam [31:0] HOST_IP = 32'hC0A80101;
  localparam [47:0] OWN_MAC = 48'h020000000001;
  localparam [31:0] OWN_IP = 32'hC0A8010A;
  reg [7:0] frame_bytes [0:FRAME_MAX_BYTES-1];

  function [31:0] frame_crc(input integer first, input integer last);
    integer position;
    integer bit_number;
    reg [31:0] crc;
    begin
      crc = 32'hFFFFFFFF;
      for (position = first; position <= last; position = position + 1) begin
        crc = crc ^ {24'h0, frame_bytes[position]};
        for (bit_number = 0; bit_number < 8; bit_number = bit_number + 1)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
      frame_crc = ~crc;
    end
  endfunction

  // RGMII TRANSMIT CAPTURE
  // The low nibble and TX_EN come on the rising TXC edge, the high nibble and TX_EN xor TX_ER on the falling one.
  // Every frame is printed whole, 32 bytes to a record, from the first preamble byte through the FCS.
  reg [3:0] low_nibble;
  reg tx_enable = 1'b0;
  reg in_frame = 1'b0;
  reg frame_error;
  integer frame_length;
  integer frame_start_ns;
  integer frames_seen = 0;
  integer datagrams_seen = 0;
  integer arp_replies_seen = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    tx_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc)
    if (reset_n) begin
      if (tx_enable === 1'b1) begin
        if (!in_frame) begin
          in_frame = 1'b1;
          frame_length = 0;
          frame_error = 1'b0;
          frame_start_ns = $time;
        end
        if (frame_length < FRAME_MAX_BYTES) frame_bytes[frame_length] = {rgmii_txd, low_nibble};
        frame_length = frame_length + 1;
        if (rgmii_tx_ctl !== 1'b1) frame_error = 1'b1;
      end else if (in_frame) begin
        in_frame = 1'b0;
        report_frame;
      end
    end

  task report_frame;
    integer offset;
    integer position;
    reg [15:0] ethertype;
    begin
      ethertype = frame_length > 21 ? {frame_bytes[20], frame_bytes[21]} : 16'h0;
      $display("FRAME %0d at %0d ns, %0d bytes, ethertype %h, TX_ER %0d",
               frames_seen, frame_start_ns, frame_length, ethertype, frame_error);
      for (offset = 0; offset < frame_length && offset < FRAME_MAX_BYTES; offset = offset + 32) begin
        $write("RGMII %0d %0d ", frames_seen, offset);
        for (position = offset; position < offset + 32 && position < frame_length; position = position + 1)
          $write("%h", frame_bytes[position]);
        $write("\n");
      end
      $fflush;
      check_frame(ethertype);
      frames_seen = frames_seen + 1;
    end
  endtask

  task frame_fault(input [8*40-1:0] what);
    begin
      $display("FAIL frame %0d: %0s", frames_seen, what);
      failures = failures + 1;
    end
  endtask

  // A UDP datagram needs a correct preamble, FCS, IPv4 protocol and UDP length. An ARP reply must answer
  // the request of send_arp_request.
  task check_frame(input [15:0] ethertype);
    integer position;
    reg [31:0] fcs;
    begin
      if (frame_length < 72 || frame_length > FRAME_MAX_BYTES) frame_fault("length out of range");
      else begin
        for (position = 0; position < 7; position = position + 1)
          if (frame_bytes[position] !== 8'h55) frame_fault("preamble");
        if (frame_bytes[7] !== 8'hD5) frame_fault("start delimiter");
        fcs = frame_crc(8, frame_length - 5);
        if ({frame_bytes[frame_length-1], frame_bytes[frame_length-2], frame_bytes[frame_length-3],
             frame_bytes[frame_length-4]} !== fcs) frame_fault("FCS");
        if (frame_error) frame_fault("TX_ER asserted");
        if (ethertype == 16'h0800) begin
          if (frame_bytes[31] !== 8'h11) frame_fault("IPv4 protocol is not UDP");
          if ({frame_bytes[46], frame_bytes[47]} !== frame_length - 46) frame_fault("UDP length");
          datagrams_seen = datagrams_seen + 1;
        end else if (ethertype == 16'h0806) begin
          if ({frame_bytes[28], frame_bytes[29]} !== 16'h0002) frame_fault("ARP opcode");
          if ({frame_bytes[30], frame_bytes[31], frame_bytes[32], frame_bytes[33], frame_bytes[34],
               frame_bytes[35]} !== OWN_MAC) frame_fault("ARP sender MAC");
          if ({frame_bytes[36], frame_bytes[37], frame_bytes[38], frame_bytes[39]} !== OWN_IP)
            frame_fault("ARP sender IP");
          if ({frame_bytes[40], frame_bytes[41], frame_bytes[42], frame_bytes[43], frame_bytes[44],
               frame_bytes[45]} !== HOST_MAC) frame_fault("ARP target MAC");
          if ({frame_bytes[46], frame_bytes[47], frame_bytes[48], frame_bytes[49]} !== HOST_IP)
            frame_fault("ARP target IP");
          arp_replies_seen = arp_replies_seen + 1;
        end else frame_fault("unknown ethertype");
      end
    end
  endtask

  // ARP REQUEST
  // The PHY adds the receive clock delay, so data changes 2 ns after every RXC edge.
  reg [7:0] request [0:71];
  integer request_position;
  reg [31:0] request_fcs;

  initial
    if (arp_us > 0) begin
      for (request_position = 0; request_position < 72; request_position = request_position + 1)
        request[request_position] = 8'h00;
      {request[0], request[1], request[2], request[3], request[4], request[5], request[6], request[7]} =
        64'h55555555555555D5;
      {request[8], request[9], request[10], request[11], request[12], request[13]} = 48'hFFFFFFFFFFFF;
      {request[14], request[15], request[16], request[17], request[18], request[19]} = HOST_MAC;
      {request[20], request[21]} = 16'h0806;
      {request[22], request[23], request[24], request[25], request[26], request[27], request[28],
       request[29]} = 64'h0001080006040001;
      {request[30], request[31], request[32], request[33], request[34], request[35]} = HOST_MAC;
      {request[36], request[37], request[38], request[39]} = HOST_IP;
      {request[46], request[47], request[48], request[49]} = OWN_IP;
      request_fcs = 32'hFFFFFFFF;
      for (request_position = 8; request_position < 68; request_position = request_position + 1)
        request_fcs = next_crc(request_fcs, request[request_position]);
      request_fcs = ~request_fcs;
      {request[71], request[70], request[69], request[68]} = request_fcs;

      #(arp_us * 1000.0);
      @(negedge rgmii_rxc);
      #2.0;
      for (request_position = 0; request_position < 72; request_position = request_position + 1) begin
        rgmii_rxd = request[request_position][3:0];
        rgmii_rx_ctl = 1'b1;
        @(posedge rgmii_rxc);
        #2.0;
        rgmii_rxd = request[request_position][7:4];
        @(negedge rgmii_rxc);
        #2.0;
      end
      rgmii_rxd = 4'h0;
      rgmii_rx_ctl = 1'b0;
      $display("ARP request sent at %0d ns", $time);
    end

  function [31:0] next_crc(input [31:0] crc, input [7:0] value);
    integer bit_number;
    begin
      next_crc = crc ^ {24'h0, value};
      for (bit_number = 0; bit_number < 8; bit_number = bit_number + 1)
        next_crc = next_crc[0] ? (next_crc >> 1) ^ 32'hEDB88320 : next_crc >> 1;
    end
  endfunction

  // MDIO PHY
  // A clause 22 PHY at every address. It answers reads whatever PHY_RESET_N is, so that a run without the
  // early release still reads it. Read data changes 100 ns after each MDC rise.
  reg phy_drive = 1'b0;
  reg phy_bit = 1'b0;
  reg [13:0] phy_header;
  reg [15:0] phy_data;
  integer preamble_ones = 0;
  integer phy_position = -1;               // bit of the frame after the start bit, idle below 0

  assign mdio = phy_drive ? phy_bit : 1'bz;

  function [15:0] phy_register(input [4:0] phy, input [4:0] register);
    case (register)
      5'd1: phy_register = 16'h796D;
      5'd2: phy_register = 16'h0022;
      5'd3: phy_register = 16'h1620 | {11'h0, phy};
      default: phy_register = 16'h0000;
    endcase
  endfunction

  always @(posedge mdc)
    if (phy_position < 0) begin
      if (preamble_ones >= 32 && mdio === 1'b0) begin
        phy_position = 1;
        phy_header = 14'h0;
      end
      preamble_ones = mdio === 1'b1 ? preamble_ones + 1 : 0;
    end else begin
      if (phy_position <= 13) phy_header = {phy_header[12:0], mdio === 1'b1};
      if (phy_position == 13) phy_data = phy_register(phy_header[9:5], phy_header[4:0]);
      #100.0;
      if (phy_header[13:10] == 4'b0110 && phy_position >= 14 && phy_position <= 30) begin
        phy_drive = 1'b1;
        phy_bit = phy_position == 14 ? 1'b0 : phy_data[30 - phy_position];
      end else phy_drive = 1'b0;
      phy_position = phy_position == 31 ? -1 : phy_position + 1;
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
      for (start = 0; start < adc_samples && found < 0; start = start + 1) begin
        matched = 1;
        for (offset = 0; offset < snapshot_words; offset = offset + 1)
          if (snapshot_word[offset] !== code_word(adc_words[(start + offset) % adc_samples])) matched = 0;
        if (matched != 0) found = start;
      end
      if (found < 0) begin
        $display("FAIL %0s snapshot words are not %0d consecutive ADC samples", name, snapshot_words);
        failures = failures + 1;
      end
    end
  endtask

`ifdef SYMBOL_RECORD
  // SYMBOL RECORD
  // The RTL build writes the link layer's symbol inputs on every falling dsp edge after the dsp reset, so the
  // four-state run of the netlist can replay them from the same edge.
  integer record_file = 0;
  reg [1023:0] record_name;

  initial
    if ($value$plusargs("symbol_record=%s", record_name)) begin
      record_file = $fopen(record_name, "w");
      if (record_file == 0) begin
        $display("FAIL symbol record %0s cannot be written", record_name);
        $finish(1);
      end
    end

  always @(negedge dut.clk_dsp)
    if (record_file != 0 && reset_n && !dut.rst_dsp)
      $fwrite(record_file, "%0.3f %h\n", $realtime, dut.u_link_layer.symbols);

  final if (record_file != 0) $fclose(record_file);
`endif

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
    expect_value(16'h0001, value, 32'hFFFFFFFF, 32'h00010001);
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

    // MDIO read of PHY 1 register 1
    // A frame takes 66 MDC periods of 480 ns, so busy has cleared 40 us after the command.
    if (mdio_read != 0) begin
      register_write(16'h0400, 32'h88210000);
      #(40000.0);
      register_read(16'h0401, value);
      expect_value(16'h0401, value, 32'hC000FFFF, 32'h0000796D);
    end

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

    // Traffic of a tracked link
    if (datagram_target > 0) begin
      while (datagrams_seen < datagram_target && $time < traffic_us * 1000) #1000.0;
      if (datagrams_seen < datagram_target) begin
        $display("FAIL %0d of %0d datagrams by %0d us", datagrams_seen, datagram_target, traffic_us);
        failures = failures + 1;
      end
      register_read(16'h0012, value);
      if ((value & 32'h00004444) == 0) begin
        $display("FAIL no pass-3 demodulator is locked");
        failures = failures + 1;
      end
      register_read(16'h0100, value);
      register_read(16'h0104, value);
      register_read(16'h0108, value);
      register_read(16'h010C, value);
      register_read(16'h0101, value);
    end

    finish_run;
  end

  task finish_run;
    begin
      if (datagram_target > 0 || arp_us > 0)
        $display("ACTIVITY frames=%0d datagrams=%0d arp_replies=%0d", frames_seen, datagrams_seen, arp_replies_seen);
      if (arp_us > 0 && arp_replies_seen != 1) begin
        $display("FAIL %0d ARP replies to one request", arp_replies_seen);
        failures = failures + 1;
      end
      if (unknown_reports > 0) begin
        $display("FAIL %0d unknown control output samples after reset", unknown_reports);
        failures = failures + 1;
      end
      $display("RESULT %0s after %0d us, %0d failures", failures == 0 ? "PASS" : "FAIL", $time / 1000, failures);
      $finish;
    end
  endtask

endmodule
