`timescale 1ns / 1ps
module tb_deframer_unit;
  import fsic_pkg::*;

  localparam int LINK = 2;

  // RESULTS
  int passed = 0;
  int failed = 0;

  import "DPI-C" function void tb_report(input int passed_count, input int failed_count);
  import "DPI-C" function void model_frame_build(input int link, input int frame_count, input int slots, input int seed,
                                                 input int header_link, input int header_length);
  import "DPI-C" function int model_frame_symbol(input int position);
  import "DPI-C" function int model_frame_start_symbol(input int link, input int position);
  import "DPI-C" function int model_payload_byte(input int position);

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL [%0.2f us] %s", $realtime / 1000.0, message);
    end
  endtask

  // CLOCKS AND RESET
  logic clk = 0, clk_eth_tx = 0, rst = 1;

  always #6.25 clk = ~clk;
  always #4.0 clk_eth_tx = ~clk_eth_tx;

  // DUT
  symbol_stream_t symbols = '0;
  logic [3:0] slots_per_frame = 4'd2;
  logic descriptor_valid, descriptor_ready = 0;
  frame_descriptor_t descriptor;
  logic [1:0] buffer_release = 0;
  logic frame_ok, crc_error, overflow, sync_lost;
  logic [11:0] rd_addr = 0;
  logic [7:0] rd_data;

  deframer #(.LINK(LINK)) dut (
    .clk, .rst, .symbols, .slots_per_frame,
    .descriptor_valid, .descriptor_ready, .descriptor, .buffer_release,
    .frame_ok, .crc_error, .overflow, .sync_lost,
    .clk_eth_tx, .rd_addr, .rd_data
  );

  // EVENT COUNTS
  // A descriptor is never taken before its frame's event has been counted
  int frame_ok_count = 0, crc_error_count = 0, overflow_count = 0, sync_lost_count = 0;
  int taken_count = 0;

  always @(posedge clk) begin
    if (frame_ok) frame_ok_count++;
    if (crc_error) crc_error_count++;
    if (overflow) overflow_count++;
    if (sync_lost) sync_lost_count++;
    if (frame_ok && crc_error) check(0, "frame_ok and crc_error in one cycle");
    if (descriptor_valid && descriptor_ready) begin
      taken_count++;
      check(frame_ok_count + crc_error_count >= taken_count, "descriptor taken before its event");
    end
  end

  // EVENT LOG
  always @(posedge clk) begin
    if (frame_ok || crc_error || overflow || sync_lost)
      $display("[%0.2f us] event ok %0d crc %0d overflow %0d sync %0d", $realtime / 1000.0, frame_ok, crc_error, overflow,
               sync_lost);
    if (descriptor_valid && descriptor_ready)
      $display("[%0.2f us] descriptor taken: half %0d count %0d status %02h", $realtime / 1000.0, descriptor.buffer,
               descriptor.frame_count, descriptor.status);
  end

  // SYMBOL SOURCE
  // One record every eight cycles, as the demodulator sends them.
  int slot_count = 5;
  bit symbol_locked = 1;

  task automatic send_symbol(input int frame_slot, input int position, input int bits);
    // Drive after the edge, because Verilator runs a non-blocking assignment in a task as a blocking one.
    #1;
    symbols.strobe <= 1'b1;
    symbols.tag <= {7'(slot_count), 9'(position)};
    symbols.frame_slot <= 4'(frame_slot);
    symbols.pilot <= position < PILOT_SYMBOLS;
    symbols.soft_i <= bits[1] ? -4'sd7 : 4'sd7;
    symbols.soft_q <= bits[0] ? -4'sd7 : 4'sd7;
    symbols.hard_i <= bits[1];
    symbols.hard_q <= bits[0];
    symbols.locked <= symbol_locked;
    @(posedge clk);
    #1;
    symbols.strobe <= 1'b0;
    repeat (7) @(posedge clk);
    if (position == SLOT_SYMBOLS - 1) slot_count = (slot_count + 1) % 128;
  endtask

  // Sends the frame built last, with `errors` flipped I bits at the given symbol (negative for none).
  task automatic send_frame(input int slots, input int flip_symbol = -1, input int flip_count = 1);
    for (int symbol = 0; symbol < SLOT_SYMBOLS * slots; symbol++) begin
      int bits = model_frame_symbol(symbol);
      if (flip_symbol >= 0 && symbol >= flip_symbol && symbol < flip_symbol + flip_count) bits ^= 2;
      send_symbol(symbol / SLOT_SYMBOLS, symbol % SLOT_SYMBOLS, bits);
    end
  endtask

  task automatic send_start_block(input int errors = 0);
    for (int position = 0; position < PILOT_SYMBOLS; position++)
      send_symbol(0, position, model_frame_start_symbol(LINK, position) ^ (position < errors ? 3 : 0));
  endtask

  // EXPECTED FRAMES
  typedef struct {
    int frame_count;
    int status;
    int length;
    logic [7:0] payload[$];
  } frame_t;

  frame_t sent[$];

  task automatic build(input int frame_count, input int slots, input int header_link = -1, input int header_length = -1);
    frame_t frame;
    model_frame_build(LINK, frame_count, slots, frame_count * 7 + 1, header_link, header_length);
    frame.frame_count = frame_count;
    frame.status = (header_link >= 0 && header_link != LINK) || (header_length >= 0 && header_length != 120 * slots - 12)
                   ? 2 : 0;
    frame.length = 120 * slots - 12;
    for (int position = 0; position < frame.length; position++) frame.payload.push_back(8'(model_payload_byte(position)));
    sent.push_back(frame);
  endtask

  // MAC SIDE
  // The testbench samples and drives on the falling edge, half a cycle away from the DUT registers.
  bit take_timed_out;

  task automatic take_descriptor(output frame_descriptor_t value);
    int waited = 0;
    @(negedge clk);
    descriptor_ready = 1'b1;
    while (!descriptor_valid && waited < 20_000) begin
      @(negedge clk);
      waited++;
    end
    take_timed_out = !descriptor_valid;
    value = take_timed_out ? '0 : descriptor;
    @(negedge clk);
    descriptor_ready = 1'b0;
  endtask

  task automatic release_half(input int half);
    @(posedge clk);
    buffer_release[half] <= 1'b1;
    @(posedge clk);
    buffer_release <= 2'b00;
  endtask

  // One address per cycle, the byte two cycles later
  localparam int READ_LATENCY = 2;

  task automatic read_payload(input int half, input int length, output logic [7:0] bytes[$]);
    bytes = {};
    for (int position = 0; position < length + READ_LATENCY; position++) begin
      @(negedge clk_eth_tx);
      if (position >= READ_LATENCY) bytes.push_back(rd_data);
      if (position < length) rd_addr = {1'(half), 11'(position)};
    end
  endtask

  task automatic check_frame(input frame_descriptor_t value, input frame_t frame, input int half, input string label);
    logic [7:0] bytes[$];
    int differences = 0;
    check(!take_timed_out, {label, ": descriptor offered within 250 us"});
    if (take_timed_out) return;
    check(value.link == 2'(LINK) && value.length == 11'(frame.length) && value.frame_count == 32'(frame.frame_count)
          && value.buffer == 1'(half),
          $sformatf("%s descriptor: link %0d half %0d length %0d count %0d, expected half %0d count %0d", label,
                    value.link, value.buffer, value.length, value.frame_count, half, frame.frame_count));
    check(value.status == 8'(frame.status), $sformatf("%s status %02h, expected %02h", label, value.status, frame.status));
    read_payload(value.buffer, frame.length, bytes);
    foreach (bytes[position]) if (bytes[position] != frame.payload[position]) differences++;
    check(differences == 0, $sformatf("%s payload, %0d of %0d bytes differ", label, differences, frame.length));
  endtask

  task automatic expect_counts(input int ok, input int crc, input int over, input int lost, input string label);
    #(200.0);
    check(frame_ok_count == ok && crc_error_count == crc && overflow_count == over && sync_lost_count == lost,
          $sformatf("%s: events ok %0d crc %0d overflow %0d sync %0d, expected %0d %0d %0d %0d", label, frame_ok_count,
                    crc_error_count, overflow_count, sync_lost_count, ok, crc, over, lost));
  endtask

  // MAIN SEQUENCE
  // Between frames the symbol stream pauses while the MAC side takes and releases, so every half is free
  // at the next frame start unless a test holds it.
  frame_descriptor_t value, first, second;
  logic [7:0] bytes[$];
  int cycles;

  task automatic take_check_release(input int index, input int half, input string label);
    frame_descriptor_t taken;
    take_descriptor(taken);
    check_frame(taken, sent[index], half, label);
    release_half(taken.buffer);
  endtask

  // Flips the I bit of a data symbol of slot 0 and the payload bit it carries.
  task automatic send_with_error(input int slots, input int symbol);
    int bit_number = 2 * (symbol - PILOT_SYMBOLS);
    int payload_index = bit_number / 8 - FRAME_HEADER_BYTES;
    send_frame(slots, symbol);
    if (payload_index >= 0 && payload_index < sent[$].length)
      sent[$].payload[payload_index] ^= 8'h80 >> (bit_number % 8);
    sent[$].status = 1;
  endtask

  initial begin
    #(50.0);
    @(posedge clk);
    rst <= 1'b0;

    // Good frames, the first symbol in the first cycle after reset
    $display("[%0.1f us] good frames at S = 2", $realtime / 1000.0);
    build(100, 2);
    send_frame(2);
    take_check_release(0, 0, "frame 100, first symbol right after reset");
    build(101, 2);
    send_frame(2);
    take_check_release(1, 0, "frame 101");

    // Completion timing
    build(102, 2);
    fork
      send_frame(2);
      begin
        // Sampled on falling edges. The input register takes the symbol on the next rising edge and the frame
        // logic one edge later, and the descriptor is queued on the second edge after that. frame_ok is high in
        // the first cycle of descriptor_valid and is counted on the edge that ends it.
        do @(negedge clk); while (!(symbols.strobe && symbols.frame_slot == 4'd1 && symbols.tag[8:0] == 9'd511));
        cycles = 0;
        do begin
          @(negedge clk);
          cycles++;
        end while (!descriptor_valid && cycles < 20);
        check(cycles == 4 && frame_ok === 1'b1 && frame_ok_count == 2,
              $sformatf("descriptor and frame_ok %0d cycles after the last data symbol", cycles));
      end
      take_check_release(2, 0, "frame 102, taken in the first cycle it is offered");
    join
    expect_counts(3, 0, 0, 0, "three good frames");

    // S = 0 is read as 1, CRC errors in the payload and in the CRC bytes
    $display("[%0.1f us] CRC errors", $realtime / 1000.0);
    slots_per_frame <= 4'd0;
    build(103, 1);
    send_with_error(1, 32 + 100);
    take_check_release(3, 0, "frame 103 at S = 0 with a bit error in the payload");
    build(104, 1);
    send_with_error(1, 511);
    take_check_release(4, 0, "frame 104 with a bit error in the CRC");
    expect_counts(3, 2, 0, 0, "two CRC errors");

    // Header mismatch with a good CRC, S = 13 read as 12
    $display("[%0.1f us] header mismatch", $realtime / 1000.0);
    slots_per_frame <= 4'd13;
    build(105, 12, 3, -1);
    send_frame(12);
    take_check_release(5, 0, "frame 105 at S = 13 with a wrong link byte");
    build(106, 12, -1, 1000);
    send_frame(12);
    take_check_release(6, 0, "frame 106 with a wrong length field");
    expect_counts(5, 2, 0, 0, "header mismatches have a good CRC");

    // Ping-pong ownership and overflow
    $display("[%0.1f us] ownership and overflow", $realtime / 1000.0);
    slots_per_frame <= 4'd1;
    build(110, 1);
    send_frame(1);
    build(111, 1);
    send_frame(1);
    build(112, 1);
    send_frame(1);
    expect_counts(7, 2, 1, 0, "a frame with both halves waiting overflows");
    take_descriptor(first);
    take_descriptor(second);
    check_frame(first, sent[7], 0, "oldest waiting descriptor first (110)");
    check_frame(second, sent[8], 1, "then 111");
    check(descriptor_valid === 1'b0, "frame 112 was dropped, no descriptor");
    build(113, 1);
    send_frame(1);
    expect_counts(7, 2, 2, 0, "a frame with both halves owned by the MAC overflows");
    release_half(0);
    release_half(0);
    build(114, 1);
    send_frame(1);
    // Take and release of half 0 in one cycle, the take wins and half 0 stays owned
    do @(negedge clk); while (!descriptor_valid);
    value = descriptor;
    descriptor_ready = 1'b1;
    buffer_release = 2'b01;
    @(negedge clk);
    descriptor_ready = 1'b0;
    buffer_release = 2'b00;
    check_frame(value, sent[11], 0, "frame 114 in half 0 after a double release");
    build(115, 1);
    send_frame(1);
    expect_counts(8, 2, 3, 0, "frame 115 overflows, the take of half 0 won over its release");
    release_half(1);
    build(116, 1);
    send_frame(1);
    take_check_release(13, 1, "frame 116 in half 1 once it is released");
    release_half(0);

    // Frame sync: 4 errors in the start block are tolerated, 5 are not
    $display("[%0.1f us] frame sync", $realtime / 1000.0);
    build(120, 1);
    for (int symbol = 0; symbol < SLOT_SYMBOLS; symbol++)
      send_symbol(0, symbol, model_frame_symbol(symbol) ^ (symbol < 4 ? 3 : 0));
    take_check_release(14, 0, "frame 120 behind a start block with 4 errors");
    build(121, 1);
    for (int symbol = 0; symbol < SLOT_SYMBOLS; symbol++)
      send_symbol(0, symbol, model_frame_symbol(symbol) ^ (symbol >= 10 && symbol < 15 ? 3 : 0));
    expect_counts(10, 2, 3, 1, "5 start errors after a frame lose sync");
    check(descriptor_valid === 1'b0, "frame 121 not sent");
    build(122, 1);
    for (int symbol = 0; symbol < SLOT_SYMBOLS; symbol++)
      send_symbol(0, symbol, model_frame_symbol(symbol) ^ (symbol >= 27 && symbol < 32 ? 3 : 0));
    expect_counts(10, 2, 3, 1, "a failed start block in hunt is silent");

    // locked low in mid-frame, then a missing symbol
    build(123, 1);
    for (int symbol = 0; symbol < SLOT_SYMBOLS; symbol++) begin
      symbol_locked = !(symbol == 200);
      send_symbol(0, symbol, model_frame_symbol(symbol));
    end
    symbol_locked = 1;
    build(124, 1);
    for (int symbol = 0; symbol < SLOT_SYMBOLS; symbol++)
      if (symbol != 300) send_symbol(0, symbol, model_frame_symbol(symbol));
    expect_counts(10, 2, 3, 3, "locked low and a missing symbol end the frame");
    check(descriptor_valid === 1'b0, "no descriptor for broken frames");

    // dsp reset in mid-frame with half 0 owned by the MAC
    $display("[%0.1f us] dsp reset", $realtime / 1000.0);
    build(130, 1);
    send_frame(1);
    take_descriptor(value);
    check_frame(value, sent[19], 0, "frame 130 before the reset");
    build(131, 1);
    send_frame(1);
    build(132, 1);
    for (int symbol = 0; symbol < 300; symbol++) send_symbol(0, symbol, model_frame_symbol(symbol));
    rst <= 1'b1;
    repeat (20) @(posedge clk);
    check(descriptor_valid === 1'b0, "waiting descriptor of frame 131 dropped by the dsp reset");
    rst <= 1'b0;
    build(133, 1);
    send_frame(1);
    take_descriptor(value);
    check_frame(value, sent[22], 1, "first frame after the reset goes to half 1, half 0 still owned");
    read_payload(0, sent[19].length, bytes);
    check(bytes == sent[19].payload, "half 0 kept its payload through the dsp reset");
    release_half(1);
    // Frame 131 was counted when it completed and is not sent. Frame 132 found no free half and
    // overflowed at its start, before the reset cut it.
    expect_counts(13, 2, 4, 3, "frames lost in the reset keep the events of their completion and start");

    // Release during a dsp reset, and a symbol in the first cycle after it
    build(134, 1);
    for (int symbol = 0; symbol < 100; symbol++) send_symbol(0, symbol, model_frame_symbol(symbol));
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    buffer_release <= 2'b01;
    @(posedge clk);
    buffer_release <= 2'b00;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    build(135, 1);
    send_frame(1);
    take_check_release(24, 0, "release during the reset frees half 0 for the next frame");
    expect_counts(14, 2, 4, 3, "final counts");

    $display("[%0.1f us] done", $realtime / 1000.0);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20.0e6);
    check(0, "time-out");
    $finish;
  end

  final tb_report(passed, failed);

endmodule
