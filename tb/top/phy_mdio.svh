// MDIO PHY MODEL
real mdc_period_min_ns = 400.0;      // 2.5 MHz
real mdc_level_min_ns = 160.0;       // MDC high and low times
real mdio_setup_ns = 10.0;           // station data before the MDC rise
real mdio_hold_ns = 10.0;            // station data after the MDC rise
real phy_output_delay_ns = 300.0;    // PHY read data after the MDC rise, the clause 22 maximum
real phy_reset_cycles = 1048576.0;   // phy_reset_n low time in ctrl cycles after a ctrl reset
bit phy_corrupt_read = 0;            // bad input: the PHY answers reads with bit 0 inverted

bit mdio_stub = 0;                   // the testbench station drives the PHY instead of the DUT, set by the run
logic stub_mdc = 0, stub_drive = 0, stub_bit = 0;
logic phy_mdc;
logic phy_drive = 0, phy_bit = 0;

assign phy_mdc = mdio_stub ? stub_mdc : mdc;
assign mdio = phy_drive ? phy_bit : stub_drive ? stub_bit : 1'bz;
pullup (mdio);

initial begin
  phy_corrupt_read = $test$plusargs("phy_corrupt_read");
  void'($value$plusargs("phy_output_delay=%f", phy_output_delay_ns));
end

// REGISTER FILE
// Every PHY address answers. Register 3 holds the address, so a read of the wrong PHY shows.
logic [15:0] phy_registers [32][32];

function automatic logic [15:0] phy_preset(input int phy, input int register);
  case (register)
    0: return 16'h1140;
    1: return 16'h796D;
    2: return 16'h0022;
    3: return 16'h1620 | 16'(phy);
    default: return 16'h0000;
  endcase
endfunction

task automatic phy_preset_all();
  for (int phy = 0; phy < 32; phy++)
    for (int register = 0; register < 32; register++) phy_registers[phy][register] = phy_preset(phy, register);
endtask

initial phy_preset_all();

// FRAME LOG
typedef struct {
  int operation;                     // 1 write, 2 read
  int phy;
  int register;
  logic [15:0] data;
  realtime start;
  realtime finish;
} mdio_frame_t;

mdio_frame_t mdio_frames[$];
int mdio_cut_frames = 0;             // frames that stopped before their last data bit
int mdio_preamble_errors = 0;
int mdio_frame_errors = 0;           // bad start, opcode or write turnaround
int mdio_setup_violations = 0;
int mdio_hold_violations = 0;
int mdc_period_violations = 0;
int mdc_level_violations = 0;
int mdio_contentions = 0;
int mdc_rises_in_reset = 0;          // while phy_reset_n is low
real mdc_period_seen_ns = 1.0e9;
real mdc_level_seen_ns = 1.0e9;
real mdio_setup_seen_ns = 1.0e9;
real mdio_hold_seen_ns = 1.0e9;

// TIMING CHECKS
// Only edges inside a frame count, from the first preamble bit to the last data bit.
realtime mdc_rise_at = -1, mdc_rise_before = -1, mdc_fall_at = -1;
realtime station_change_at = -1;
realtime phy_drive_changed_at = -1;
bit mdio_in_frame = 0;

always @(mdio) begin
  if (!phy_drive && $realtime - phy_drive_changed_at > 0.01) begin
    station_change_at = $realtime;
    if (mdio_in_frame && mdc_rise_at >= 0) begin
      if ($realtime - mdc_rise_at < mdio_hold_seen_ns) mdio_hold_seen_ns = $realtime - mdc_rise_at;
      if ($realtime - mdc_rise_at < mdio_hold_ns) mdio_hold_violations++;
    end
  end
end

// reset_n lowers MDC at once and may cut a high phase short, which the specification allows.
always @(negedge phy_mdc) begin
  if (mdio_in_frame && mdc_rise_at >= 0 && reset_n === 1'b1) begin
    if ($realtime - mdc_rise_at < mdc_level_seen_ns) mdc_level_seen_ns = $realtime - mdc_rise_at;
    if ($realtime - mdc_rise_at < mdc_level_min_ns) mdc_level_violations++;
  end
  mdc_fall_at = $realtime;
end

// FRAME DECODE
// Bit 0 is the first bit of the start code. The PHY drives the second turnaround bit and the data of a read,
// each phy_output_delay_ns after the MDC rise that ends the bit before.
int preamble_ones = 0;
int frame_bit = -1;
logic [31:0] frame_shift;
mdio_frame_t frame_now;

task automatic phy_drive_after(input logic value, input bit drive);
  fork
    begin
      #(phy_output_delay_ns);
      phy_bit = value;
      phy_drive = drive;
      phy_drive_changed_at = $realtime;
    end
  join_none
endtask

always @(negedge phy_reset_n) begin
  if (frame_bit >= 0) mdio_cut_frames++;
  frame_bit = -1;
  preamble_ones = 0;
  mdio_in_frame = 0;
  phy_drive = 0;
  phy_preset_all();
end

always @(posedge phy_mdc) begin
  logic level;
  level = mdio;

  if (mdio_in_frame || level === 1'b1) begin
    if ($realtime - mdc_rise_at < mdc_period_seen_ns && mdio_in_frame) mdc_period_seen_ns = $realtime - mdc_rise_at;
    if (mdio_in_frame && $realtime - mdc_rise_at < mdc_period_min_ns - 0.001) mdc_period_violations++;
    if (mdio_in_frame && mdc_fall_at > mdc_rise_at && $realtime - mdc_fall_at < mdc_level_min_ns) mdc_level_violations++;
    if (mdio_in_frame && mdc_fall_at > mdc_rise_at && $realtime - mdc_fall_at < mdc_level_seen_ns)
      mdc_level_seen_ns = $realtime - mdc_fall_at;
    if (!phy_drive) begin
      if ($realtime - station_change_at < mdio_setup_seen_ns) mdio_setup_seen_ns = $realtime - station_change_at;
      if ($realtime - station_change_at < mdio_setup_ns) mdio_setup_violations++;
    end else if (level !== phy_bit) mdio_contentions++;
  end
  mdc_rise_before = mdc_rise_at;
  mdc_rise_at = $realtime;

  if (phy_reset_n !== 1'b1) mdc_rises_in_reset++;
  else if (frame_bit < 0) begin
    // Preamble and start. MDC stopped for more than four periods ends a preamble.
    if (mdc_rise_before >= 0 && $realtime - mdc_rise_before > 4.0 * mdc_period_min_ns) preamble_ones = 0;
    if (level === 1'b1) begin
      preamble_ones++;
      mdio_in_frame = 1;
    end else if (level === 1'b0 && preamble_ones > 0) begin
      if (preamble_ones < 32) begin
        mdio_preamble_errors++;
        $display("[%0.2f us] MDIO frame after %0d preamble bits", $realtime / 1000.0, preamble_ones);
      end
      frame_bit = 0;
      frame_shift = 0;
      frame_now.start = $realtime;
    end else mdio_in_frame = 0;
  end else begin
    frame_shift = {frame_shift[30:0], level === 1'b1};
    frame_bit++;

    // Start, opcode, addresses
    if (frame_bit == 1 && level !== 1'b1) begin
      mdio_frame_errors++;
      frame_bit = -1;
    end
    if (frame_bit == 3) begin
      frame_now.operation = frame_shift[1:0];
      if (frame_now.operation != 1 && frame_now.operation != 2) begin
        mdio_frame_errors++;
        $display("[%0.2f us] MDIO opcode %0d", $realtime / 1000.0, frame_now.operation);
        frame_bit = -1;
      end
    end
    if (frame_bit == 8) frame_now.phy = frame_shift[4:0];
    if (frame_bit == 13) begin
      frame_now.register = frame_shift[4:0];
      if (frame_now.operation == 2) begin
        frame_now.data = phy_registers[frame_now.phy][frame_now.register];
        if (phy_corrupt_read) frame_now.data[0] = ~frame_now.data[0];
      end
    end

    // Turnaround and data
    if (frame_now.operation == 2) begin
      if (frame_bit == 14) phy_drive_after(1'b0, 1);
      if (frame_bit >= 15 && frame_bit <= 30) phy_drive_after(frame_now.data[30 - frame_bit], 1);
      if (frame_bit == 31) phy_drive_after(1'b1, 0);
    end else if (frame_bit == 15 && frame_shift[1:0] != 2'b10) begin
      mdio_frame_errors++;
      $display("[%0.2f us] MDIO write turnaround %02b", $realtime / 1000.0, frame_shift[1:0]);
      frame_bit = -1;
    end

    // End of frame
    if (frame_bit == 31) begin
      if (frame_now.operation == 1) begin
        frame_now.data = frame_shift[15:0];
        phy_registers[frame_now.phy][frame_now.register] = frame_now.data;
      end
      frame_now.finish = $realtime;
      mdio_frames.push_back(frame_now);
      $display("[%0.2f us] MDIO operation %0d PHY %0d register %0d data %04h", $realtime / 1000.0,
               frame_now.operation, frame_now.phy, frame_now.register, frame_now.data);
      frame_bit = -1;
    end
    if (frame_bit < 0) begin
      preamble_ones = 0;
      mdio_in_frame = 0;
    end
  end
end

// A frame that stops for more than 100 MDC periods is counted as cut, and the PHY waits for a new preamble.
initial forever begin
  #(1000.0);
  if ((frame_bit >= 0 || preamble_ones > 0) && mdc_rise_at >= 0 && $realtime - mdc_rise_at > 100.0 * mdc_period_min_ns) begin
    if (frame_bit >= 0) begin
      mdio_cut_frames++;
      $display("[%0.2f us] MDIO frame cut at bit %0d", $realtime / 1000.0, frame_bit);
    end
    frame_bit = -1;
    preamble_ones = 0;
    mdio_in_frame = 0;
    phy_drive = 0;
  end
end

// PHY RESET
realtime ctrl_reset_released_at = -1;
real phy_reset_low_cycles = -1.0;
int phy_reset_releases = 0;
int phy_reset_errors = 0;
bit phy_reset_from_ctrl = 0;

always @(negedge dut.rst_ctrl) begin
  ctrl_reset_released_at = $realtime;
  phy_reset_from_ctrl = 1;
end

// A release after a host PHY reset is not timed.
always @(posedge phy_reset_n) begin
  if (phy_reset_from_ctrl) begin
    phy_reset_from_ctrl = 0;
    phy_reset_low_cycles = ($realtime - ctrl_reset_released_at) / 20.0;
    phy_reset_releases++;
    $display("[%0.2f us] phy_reset_n high %0.1f ctrl cycles after the ctrl reset", $realtime / 1000.0,
             phy_reset_low_cycles);
    // The oscillator runs up to about 200 ppm slow in these runs
    if (phy_reset_low_cycles < phy_reset_cycles || phy_reset_low_cycles > phy_reset_cycles * 1.0005 + 4.0)
      phy_reset_errors++;
  end
end

always @(reset_n) if (reset_n === 1'b0) begin
  #(1.0);
  if (phy_reset_n !== 1'b0) phy_reset_errors++;
end

task automatic check_mdio_protocol();
  $display("MDIO: %0d frames, %0d cut, MDC period at least %0.1f ns, level at least %0.1f ns, setup %0.1f ns, hold %0.1f ns",
           mdio_frames.size(), mdio_cut_frames, mdc_period_seen_ns, mdc_level_seen_ns, mdio_setup_seen_ns,
           mdio_hold_seen_ns);
  check(mdc_period_violations == 0, $sformatf("MDC period at least %0.0f ns in every frame (%0d short, shortest %0.1f ns)",
                                              mdc_period_min_ns, mdc_period_violations, mdc_period_seen_ns));
  check(mdc_level_violations == 0, $sformatf("MDC high and low for at least %0.0f ns (%0d short, shortest %0.1f ns)",
                                             mdc_level_min_ns, mdc_level_violations, mdc_level_seen_ns));
  check(mdio_setup_violations == 0 && mdio_hold_violations == 0,
        $sformatf("MDIO setup %0.0f ns and hold %0.0f ns at the PHY (%0d setup and %0d hold violations, %0.1f and %0.1f ns seen)",
                  mdio_setup_ns, mdio_hold_ns, mdio_setup_violations, mdio_hold_violations, mdio_setup_seen_ns,
                  mdio_hold_seen_ns));
  check(mdio_preamble_errors == 0, $sformatf("every MDIO frame has 32 preamble bits (%0d short)", mdio_preamble_errors));
  check(mdio_frame_errors == 0, $sformatf("every MDIO frame has a valid start, opcode and turnaround (%0d bad)",
                                          mdio_frame_errors));
  check(mdio_contentions == 0, $sformatf("station never drives MDIO against the PHY (%0d bits)", mdio_contentions));
  check(phy_reset_errors == 0, $sformatf("phy_reset_n low while reset_n is low and for %0.0f ctrl cycles after each ctrl reset (last %0.1f)",
                                         phy_reset_cycles, phy_reset_low_cycles));
endtask

// STUB STATION
// A station in the testbench, with its timing set by plusargs, tries the PHY model without the MDIO master
// and gives the protocol checks their bad inputs.
real stub_half_ns = 200.0;
real stub_setup_ns = 100.0;          // data change before the MDC rise
real stub_hold_ns = -1.0;            // bad input: data also changes this long after the MDC rise
int stub_preamble = 32;

initial begin
  real stub_period_ns;
  stub_period_ns = 400.0;
  void'($value$plusargs("stub_period=%f", stub_period_ns));
  stub_half_ns = stub_period_ns / 2.0;
  void'($value$plusargs("stub_setup=%f", stub_setup_ns));
  void'($value$plusargs("stub_hold=%f", stub_hold_ns));
  void'($value$plusargs("stub_preamble=%d", stub_preamble));
end

task automatic stub_bit_out(input logic value, input bit drive);
  #(stub_half_ns - stub_setup_ns);
  stub_drive = drive;
  stub_bit = value;
  #(stub_setup_ns);
  stub_mdc = 1'b1;
  if (stub_hold_ns >= 0.0) begin
    #(stub_hold_ns);
    stub_bit = ~value;
    #(stub_half_ns - stub_hold_ns);
  end else #(stub_half_ns);
  stub_mdc = 1'b0;
endtask

task automatic stub_frame(input int operation, input int phy, input int register, input logic [15:0] data,
                          output logic [15:0] read_data);
  logic [13:0] header;
  header = {2'b01, 2'(operation), 5'(phy), 5'(register)};
  read_data = '0;
  for (int position = 0; position < stub_preamble; position++) stub_bit_out(1'b1, 1);
  for (int position = 13; position >= 0; position--) stub_bit_out(header[position], 1);
  if (operation == 1) begin
    stub_bit_out(1'b1, 1);
    stub_bit_out(1'b0, 1);
    for (int position = 15; position >= 0; position--) stub_bit_out(data[position], 1);
  end else begin
    stub_bit_out(1'b1, 0);
    stub_bit_out(1'b1, 0);
    // The station samples read data on the MDC rise, as it sees the line just before it.
    for (int position = 15; position >= 0; position--) begin
      #(stub_half_ns - 0.5);
      read_data[position] = mdio;
      #(0.5);
      stub_mdc = 1'b1;
      #(stub_half_ns);
      stub_mdc = 1'b0;
    end
  end
  stub_drive = 0;
  #(stub_half_ns * 4.0);
endtask

task automatic mdio_stub_sequence();
  logic [15:0] value;
  logic [15:0] patterns[4] = '{16'hA5C3, 16'h5A3C, 16'hFFFF, 16'h0001};
  wait (phy_reset_n === 1'b1);
  #(1000.0);

  stub_frame(2, 1, 2, 16'h0, value);
  check(value == phy_preset(1, 2), $sformatf("stub read of PHY 1 register 2 gives the preset %04h: %04h", phy_preset(1, 2),
                                             value));
  stub_frame(2, 9, 3, 16'h0, value);
  check(value == phy_preset(9, 3), $sformatf("stub read of PHY 9 register 3 gives the preset %04h: %04h", phy_preset(9, 3),
                                             value));
  foreach (patterns[position]) begin
    stub_frame(1, 2 + position, 16 + position, patterns[position], value);
    stub_frame(2, 2 + position, 16 + position, 16'h0, value);
    check(value == patterns[position], $sformatf("stub write and read-back of PHY %0d register %0d: %04h, written %04h",
                                                 2 + position, 16 + position, value, patterns[position]));
  end
  check(mdio_frames.size() == 10, $sformatf("PHY model logged the 10 stub frames: %0d", mdio_frames.size()));
endtask
