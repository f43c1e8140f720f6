// Rebuilds one link's received waveform from its decisions and tracked parameters.
module remodulator
  import fsic_pkg::*;
  import sequences_pkg::*;
  import remod_tables_pkg::*;
#(
  parameter int LINK = 0,
  parameter int STAGE = 1
) (
  input  logic           clk,
  input  logic           rst,
  input  symbol_stream_t symbols,
  input  remod_param_t   param,
  input  logic           enable,
  input  logic           pilot_only,
  input  remod_request_t request,
  output sample_stream_t remodulated,
  output logic           late_event
);

  // Cycles from the request port to the activation stage, the rest of the pipe is 18 deep
  localparam int LAST_STAGE = 17;
  localparam int ENTRY_STAGES = REMOD_LATENCY - LAST_STAGE - 1;
  localparam int WINDOW = 16;
  localparam int HALF = WINDOW / 2;
  localparam int SUM_WIDTH = 16;
  localparam int BUFFER_DEPTH = 2048;
  localparam int BUFFER_BITS = $clog2(BUFFER_DEPTH);
  localparam int STORED_TAG = TAG_WIDTH - BUFFER_BITS;  // tag bits above the address
  localparam int WORD_BITS = STORED_TAG + 9;           // {valid, stored tag, Q, I}
  localparam int REALIGN_REQUESTS = 16;                // answered zero while the oscillator re-aligns

  typedef struct packed {
    logic                           enable;
    logic [INDEX_WIDTH-1:0]         index;
    logic [TAG_WIDTH-1:0]           tag_ahead;  // reference tag plus 8, the newest symbol of its window
    logic [INDEX_WIDTH+5:0]         peak;       // reference pulse peak, 1/64 sample
    logic [31:0]                    phase;
    logic signed [31:0]             freq;
    logic signed [31:0]             rate;
  } track_t;

  // The second waiting record keeps the raw fields, and its peak and tag offset are formed when
  // it moves up
  typedef struct packed {
    logic                   enable;
    logic [INDEX_WIDTH-1:0] index;
    logic [TAG_WIDTH-1:0]   tag;
    logic [INDEX_WIDTH-1:0] delay_int;
    logic [7:1]             delay_frac;
    logic [31:0]            phase;
    logic signed [31:0]     freq;
    logic signed [31:0]     rate;
  } waiting_t;

  // SYMBOL INPUT
  // No record is taken while the buffer is being cleared after a reset
  logic           symbol_valid;
  symbol_stream_t symbol_q;
  logic           pilot_only_q;
  logic           clearing;

  always_ff @(posedge clk or posedge rst)
    if (rst) symbol_valid <= 1'b0;
    else     symbol_valid <= symbols.strobe && !clearing;

  always_ff @(posedge clk) begin
    symbol_q     <= symbols;
    pilot_only_q <= pilot_only;
  end

  // KNOWN SYMBOLS
  logic [8:0]  position;
  logic        pilot_position;
  logic        frame_start;
  logic        frame_zero;
  logic        pilot_i;
  logic        pilot_q;
  logic [14:0] scrambler;
  logic [14:0] scrambler_now;
  logic [14:0] scrambler_mid;
  logic        seeded;
  logic        line_i;
  logic        line_q;
  logic [3:0]  value_i;
  logic [3:0]  value_q;

  // Symbols are kept as sign and magnitude
  function automatic logic [3:0] hard(input logic line_bit);
    return line_bit ? 4'b1111 : 4'b0111;
  endfunction

  // -8 would give an offset no gain can cancel, so it is taken as -7
  function automatic logic [3:0] sign_magnitude(input logic [3:0] level);
    return level[3] ? {1'b1, (level == 4'b1000) ? 3'd7 : 3'(4'd0 - level)} : level;
  endfunction

  // Pilot bits split by dimension, so that each lookup is one 32-entry table
  // verilator coverage_off
  function automatic logic [31:0] every_second(input logic [63:0] word, input int first);
    logic [31:0] bits;
    for (int k = 0; k < 32; k++) bits[k] = word[2*k + first];
    return bits;
  endfunction
  // verilator coverage_on

  localparam logic [31:0] START_I = every_second(FRAME_START_PILOT[LINK], 0);
  localparam logic [31:0] START_Q = every_second(FRAME_START_PILOT[LINK], 1);
  localparam logic [31:0] REGULAR_I = every_second(REGULAR_PILOT[LINK], 0);
  localparam logic [31:0] REGULAR_Q = every_second(REGULAR_PILOT[LINK], 1);

  assign position       = symbol_q.tag[8:0];
  assign pilot_position = position < 9'(PILOT_SYMBOLS);
  assign frame_zero     = symbol_q.frame_slot == 4'd0;
  assign frame_start    = position == 9'(PILOT_SYMBOLS) && frame_zero;
  assign pilot_i        = frame_zero ? START_I[position[4:0]] : REGULAR_I[position[4:0]];
  assign pilot_q        = frame_zero ? START_Q[position[4:0]] : REGULAR_Q[position[4:0]];

  assign scrambler_now = frame_start ? SCRAMBLER_SEED[LINK] : scrambler;
  assign line_i        = scrambler_now[14] ^ scrambler_now[13];
  assign scrambler_mid = {scrambler_now[13:0], line_i};
  assign line_q        = scrambler_mid[14] ^ scrambler_mid[13];

  // Two steps of the scrambler, so that a frame start loads a constant
  function automatic logic [14:0] two_steps(input logic [14:0] state);
    logic [14:0] middle;
    middle = {state[13:0], state[14] ^ state[13]};
    return {middle[13:0], middle[14] ^ middle[13]};
  endfunction

  // A data decision from a pass that has not locked is stored as zero, so the stage never
  // cancels a link with it. Known symbols do not depend on the lock.
  always_comb begin
    if (pilot_position) begin
      value_i = hard(pilot_i);
      value_q = hard(pilot_q);
    end else if (pilot_only_q) begin
      value_i = (seeded || frame_start) ? hard(line_i) : 4'b0000;
      value_q = (seeded || frame_start) ? hard(line_q) : 4'b0000;
    end else if (!symbol_q.locked) begin
      value_i = 4'b0000;
      value_q = 4'b0000;
    end else begin
      value_i = sign_magnitude(symbol_q.soft_i);
      value_q = sign_magnitude(symbol_q.soft_q);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)                                  seeded <= 1'b0;
    else if (symbol_valid && !pilot_position) seeded <= seeded | frame_start;

  // The state needs no reset, because nothing reads it before the first frame start
  always_ff @(posedge clk)
    if (symbol_valid && !pilot_position)
      scrambler <= frame_start ? two_steps(SCRAMBLER_SEED[LINK]) : two_steps(scrambler);

  // SYMBOL BUFFER WRITE
  // The EBRs keep their words through a reset. After every reset the write address counts through
  // all 2,048 words and clears their valid bit, one per cycle, and the top bit ends the sweep. The
  // count and the load of a symbol tag share one carry chain (load mode).
  logic                         write_pending;
  logic                         write_now;
  logic [BUFFER_BITS:0]         write_address;  // {sweep done, word}
  logic [BUFFER_BITS:0]         address_next;
  logic [WORD_BITS-2:0]         write_data;
  logic                         fetch_now;

  assign clearing  = !write_address[BUFFER_BITS];
  assign write_now = write_pending && !fetch_now;

  remod_fused_adder #(.WIDTH(BUFFER_BITS + 1), .MODE(2)) sweep_adder (
    .a(write_address), .a_control({(BUFFER_BITS + 1){!clearing}}),
    .b({1'b1, symbol_q.tag[BUFFER_BITS-1:0]}), .b_control((BUFFER_BITS + 1)'(1)),
    .carry_in(1'b0), .sum(address_next)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst)                           write_address <= '0;
    else if (clearing || symbol_valid) write_address <= address_next;

  always_ff @(posedge clk or posedge rst)
    if (rst)               write_pending <= 1'b0;
    else if (symbol_valid) write_pending <= 1'b1;
    else if (write_now)    write_pending <= 1'b0;

  always_ff @(posedge clk)
    if (symbol_valid) write_data <= {symbol_q.tag[TAG_WIDTH-1:BUFFER_BITS], value_q, value_i};

  // REQUEST ENTRY
  // Only the valid and enable bits shift every cycle. The request index rides in registers
  // loaded every second stage, which is enough because requests come at least two cycles apart.
  localparam int ENTRY_HOPS = ENTRY_STAGES / 2;
  localparam int INDEX_HOPS = LAST_STAGE / 2 + 1;

  logic [ENTRY_STAGES-1:0] entry_valid;
  logic [ENTRY_STAGES-1:0] entry_enable;
  logic [INDEX_WIDTH-1:0]  entry_index [ENTRY_HOPS];

  always_ff @(posedge clk or posedge rst)
    if (rst) entry_valid <= '0;
    else     entry_valid <= {entry_valid[ENTRY_STAGES-2:0], request.strobe};

  always_ff @(posedge clk) begin
    entry_enable <= {entry_enable[ENTRY_STAGES-2:0], enable};
    if (request.strobe) entry_index[0] <= request.index;
    for (int k = 1; k < ENTRY_HOPS; k++)
      if (entry_valid[2*k-1]) entry_index[k] <= entry_index[k-1];
  end

  // Stage k of the pipe holds the request that reached activation k cycles ago
  logic [LAST_STAGE:0]    stage_valid;
  logic [INDEX_WIDTH-1:0] stage_index [2];
  logic [INDEX_WIDTH-1:0] index_hop [INDEX_HOPS];  // loaded at stage 2k, read at 2k + 1 and 2k + 2

  assign stage_valid[0] = entry_valid[ENTRY_STAGES-1];
  assign stage_index[0] = entry_index[ENTRY_HOPS-1];
  assign stage_index[1] = index_hop[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_valid[LAST_STAGE:1] <= '0;
    else     stage_valid[LAST_STAGE:1] <= stage_valid[LAST_STAGE-1:0];

  always_ff @(posedge clk) begin
    if (stage_valid[0]) index_hop[0] <= stage_index[0];
    for (int k = 1; k < INDEX_HOPS; k++)
      if (stage_valid[2*k]) index_hop[k] <= index_hop[k-1];
  end

  // PARAMETER QUEUE
  // The head test and the active copy read first without a select. The select sits at the
  // input of first instead, where the peak and tag adders take it inside their chain.
  logic       param_valid;
  track_t     first;
  track_t     first_next;
  waiting_t   second;
  logic [1:0] pending_count;
  logic       accept;
  logic       shift;        // second moves up to first
  logic       first_load;   // first takes the arriving record
  track_t     active;
  logic [INDEX_WIDTH-1:0] since_head;
  logic       activate;
  logic       oscillator_load;  // the accumulators load at stage 1

  // CONTROL CHAIN
  // The head test and the window advance sit at the foot, where their carry paths are shortest
  localparam int CONTROL_SINCE = 0;
  localparam int CONTROL_ADVANCE = CONTROL_SINCE + INDEX_WIDTH + 1;
  localparam int CONTROL_POSITION = CONTROL_ADVANCE + TAG_WIDTH + 1;
  localparam int CONTROL_NEWEST = CONTROL_POSITION + INDEX_WIDTH + 7;
  localparam int CONTROL_PULSE = CONTROL_NEWEST + TAG_WIDTH + 1;
  localparam int CONTROL_COUNT_I = CONTROL_PULSE + 10;
  localparam int CONTROL_COUNT_Q = CONTROL_COUNT_I + 6;
  localparam int CONTROL_WIDTH = CONTROL_COUNT_Q + 5;
  localparam logic [CONTROL_WIDTH-1:0] CONTROL_JUNCTION =
    CONTROL_WIDTH'(1) << (CONTROL_ADVANCE - 1) | CONTROL_WIDTH'(1) << (CONTROL_POSITION - 1)
    | CONTROL_WIDTH'(1) << (CONTROL_NEWEST - 1) | CONTROL_WIDTH'(1) << (CONTROL_PULSE - 1)
    | CONTROL_WIDTH'(1) << (CONTROL_COUNT_I - 1) | CONTROL_WIDTH'(1) << (CONTROL_COUNT_Q - 1);
  localparam logic [3*CONTROL_WIDTH-1:0] CONTROL_MODES =
    {{(CONTROL_WIDTH - CONTROL_PULSE - 9){3'd0}}, {9{3'd5}}, {CONTROL_PULSE{3'd1}}};

  logic [CONTROL_WIDTH-1:0] control_sum;
  logic [INDEX_WIDTH+5:0]   peak_next;
  logic [TAG_WIDTH-1:0]     tag_ahead_next;

  assign param_valid = param.strobe && !rst;

  // A record that arrives with two waiting is dropped, one taken in the same cycle frees its slot
  assign since_head = control_sum[CONTROL_SINCE +: INDEX_WIDTH];
  assign activate   = stage_valid[0] && pending_count != 2'd0 && !since_head[INDEX_WIDTH-1];
  assign accept     = param_valid && (pending_count != 2'd2 || activate);
  assign shift      = activate && pending_count == 2'd2;
  assign first_load = accept && (pending_count == 2'd0 || (pending_count == 2'd1 && activate));

  always_comb begin
    first_next.enable    = shift ? second.enable : param.enable;
    first_next.index     = shift ? second.index : param.index;
    first_next.tag_ahead = tag_ahead_next;
    first_next.peak      = peak_next;
    first_next.phase     = shift ? second.phase : param.phase;
    first_next.freq      = shift ? second.freq : param.freq;
    first_next.rate      = shift ? second.rate : param.rate;
  end

  // second is read only while two records wait, so it takes every accepted record. That keeps
  // first_load, and one more level behind the head test, off its clock enable.
  always_ff @(posedge clk) begin
    if (shift || first_load) first <= first_next;
    if (accept)
      second <= '{enable: param.enable, index: param.index, tag: param.tag, delay_int: param.delay_int,
                  delay_frac: param.delay_frac[7:1], phase: param.phase, freq: param.freq, rate: param.rate};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) pending_count <= 2'd0;
    else
      case ({accept, activate})
        2'b10:   pending_count <= pending_count + 2'd1;
        2'b01:   pending_count <= pending_count - 2'd1;
        default: ;
      endcase

  always_ff @(posedge clk or posedge rst)
    if (rst)           active <= '0;
    else if (activate) active <= first;

  // OSCILLATOR RE-ALIGNMENT
  // A request that does not follow the one before it, or an activation away from the record's
  // index, answers zero for itself and the next 15 requests while the record is extended to
  // k = n + 16 - index, the index of the request that loads the result. The accumulators take
  // the result through their record load, from load registers that an activation fills with
  // the record and from R k, which an activation clears. Cycle 0 below is the stage 1 cycle of
  // the starting request.
  logic                   index_seen;
  logic                   jumped;            // the request at stage 0 does not follow the last one
  logic [INDEX_WIDTH-1:0] index_behind;      // ~(n + 16), read at stages -1 and 0
  logic [4*INDEX_WIDTH+2:0] offset_sum;      // follow gap, ~(n + 16), then ~k for first and active
  logic [INDEX_WIDTH-1:0] realign_offset;    // k at stage 1
  logic                   restart;
  logic                   realign_start;
  logic                   realign_cancel;
  logic                   realign_clear;     // stage 0, clears R k and the square
  logic [3:0]             zero_left;         // requests still to answer zero
  logic                   load_due;
  logic                   blank;
  logic                   realign_busy;
  logic [4:0]             realign_step;
  logic                   product_step;      // cycles 1 to 14
  logic                   square_step;       // cycles 15 to 29
  logic                   keep_record;       // low in cycle 30, when the load registers take the result
  logic [14:0]            digits;            // k from bit 1 up, abs(k) entering at the top
  logic                   negative;
  logic                   complement;        // inverts the bits of a negative k above its lowest one
  logic                   digit;
  logic                   minus;
  logic [90:0]            product_sum;
  logic [31:0]            rate_product;      // R k = {rate_product, rate_low}
  logic [14:0]            rate_low;
  logic [56:0]            square_operand;    // R k + f 2^25
  logic [55:0]            square_acc;        // (R k^2 + f k 2^25) / 2^15, modulo 2^(57 - step)
  logic [97:0]            load_sum;
  logic [31:0]            load_phase;
  logic [31:0]            load_freq;         // freq_acc[55:24], the low bits are those of R k

  // OFFSET CHAIN
  // Follow gap at stage -1, ~(n + 16) at stage -2 and both offsets at stage 0. Both records are
  // settled at stage 0, so the offsets come from registers and activate only picks between
  // them. An offset picked by activate inside the chain was too slow.
  localparam logic [4*INDEX_WIDTH+2:0] OFFSET_JUNCTION =
    (4 * INDEX_WIDTH + 3)'(1) << INDEX_WIDTH | (4 * INDEX_WIDTH + 3)'(1) << (2 * INDEX_WIDTH + 1)
    | (4 * INDEX_WIDTH + 3)'(1) << (3 * INDEX_WIDTH + 2);

  remod_fused_adder #(.WIDTH(4 * INDEX_WIDTH + 3), .MODE(1), .JUNCTION(OFFSET_JUNCTION)) offset_adder (
    .a({index_behind, 1'b0, index_behind, 1'b0, entry_index[ENTRY_HOPS-2], 1'b0, index_hop[0]}),
    .a_control({(2 * INDEX_WIDTH + 2)'(0), {INDEX_WIDTH{1'b1}}, 1'b0, {INDEX_WIDTH{1'b1}}}),
    .b({active.index, 1'b0, first.index, 1'b0, -INDEX_WIDTH'(REALIGN_REQUESTS), 1'b0, entry_index[ENTRY_HOPS-1]}),
    .b_control('0), .carry_in(1'b0), .sum(offset_sum)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      index_seen <= 1'b0;
      jumped     <= 1'b0;
    end else begin
      if (stage_valid[0]) index_seen <= 1'b1;
      if (entry_valid[ENTRY_STAGES-2]) jumped <= index_seen && offset_sum[INDEX_WIDTH-1:0] != '0;
    end

  always_ff @(posedge clk) begin
    if (entry_valid[ENTRY_STAGES-3]) index_behind <= offset_sum[INDEX_WIDTH+1 +: INDEX_WIDTH];
    realign_offset <= activate ? ~offset_sum[2*INDEX_WIDTH+2 +: INDEX_WIDTH]
                               : ~offset_sum[3*INDEX_WIDTH+3 +: INDEX_WIDTH];
  end

  // CONTROL
  assign restart       = stage_valid[0] && (activate ? since_head != '0 : jumped);
  assign realign_clear = activate || (stage_valid[0] && jumped);
  assign blank         = realign_start || (stage_valid[1] && !realign_cancel && zero_left != 4'd0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      realign_start  <= 1'b0;
      realign_cancel <= 1'b0;
      zero_left      <= 4'd0;
      load_due       <= 1'b0;
    end else begin
      realign_start  <= restart;
      realign_cancel <= activate && since_head == '0;
      if (realign_start) begin
        zero_left <= 4'(REALIGN_REQUESTS - 1);
        load_due  <= 1'b0;
      end else if (realign_cancel) begin
        zero_left <= 4'd0;
        load_due  <= 1'b0;
      end else if (stage_valid[1]) begin
        if (zero_left != 4'd0) zero_left <= zero_left - 4'd1;
        load_due <= zero_left == 4'd1;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) oscillator_load <= 1'b0;
    else     oscillator_load <= activate || (stage_valid[0] && load_due);

  // The write in cycle 30 has the parity of stage 1, so it never meets an activation at stage 0.
  // One at stage 0 in cycle 29 still cancels it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      realign_busy <= 1'b0;
      realign_step <= 5'd0;
      product_step <= 1'b0;
      square_step  <= 1'b0;
      keep_record  <= 1'b1;
    end else if (realign_start) begin
      realign_busy <= 1'b1;
      realign_step <= 5'd1;
      product_step <= 1'b1;
      square_step  <= 1'b0;
      keep_record  <= 1'b1;
    end else if (realign_cancel) begin
      realign_busy <= 1'b0;
      product_step <= 1'b0;
      square_step  <= 1'b0;
      keep_record  <= 1'b1;
    end else if (realign_busy) begin
      realign_busy <= realign_step != 5'd30;
      realign_step <= realign_step + 5'd1;
      product_step <= realign_step < 5'd14;
      square_step  <= realign_step >= 5'd14 && realign_step < 5'd29;
      keep_record  <= !(realign_step == 5'd29 && !(stage_valid[0] && (activate || jumped)));
    end

  // DIGITS
  // Bit j of abs(k) is used in cycle j, lowest first, and is formed on the way from the bits of
  // k. Each one enters digits at the top, so the square pass finds abs(k) in the same order.
  // k = -2^15 gives zero, as the rule requires.
  assign digit = realign_start ? realign_offset[0] : digits[0] ^ complement;
  assign minus = realign_start ? realign_offset[INDEX_WIDTH-1] : negative;

  always_ff @(posedge clk)
    if (realign_start) begin
      digits     <= {realign_offset[0], realign_offset[14:1]};
      negative   <= realign_offset[INDEX_WIDTH-1];
      complement <= realign_offset[INDEX_WIDTH-1] && realign_offset[0];
    end else if (realign_busy) begin
      digits     <= {digit, digits[14:1]};
      complement <= product_step && realign_step != 5'd14 && (complement || (negative && digit));
    end

  // PRODUCT CHAIN
  // R k at the foot, the square above it. Each step adds plus or minus the operand or nothing
  // and shifts the sum down, so an accumulator is one bit wider than its operand, and the low
  // bits of R k shift out into rate_low. The square operand carries f 2^25, so the square pass
  // also forms f k.
  remod_fused_adder #(.WIDTH(91), .MODE(6), .JUNCTION(91'(1) << 33)) product_adder (
    .a({square_acc[55], square_acc, minus, rate_product[31], rate_product}),
    .a_control({{57{digit}}, 1'b0, {33{digit}}}),
    .b({square_operand, 1'b0, active.rate[31], active.rate}),
    .b_control({{57{minus}}, 1'b0, {33{minus}}}),
    .carry_in(minus), .sum(product_sum)
  );

  // R k also supplies the low 24 bits of the frequency load, so an activation clears it
  always_ff @(posedge clk)
    if (realign_clear) begin
      rate_product <= '0;
      rate_low     <= '0;
    end else if (realign_start || product_step) begin
      rate_product <= product_sum[32:1];
      rate_low     <= {product_sum[0], rate_low[14:1]};
    end

  // Only the low 57 - j bits of the square are needed after step j, so it wraps
  always_ff @(posedge clk)
    if (realign_clear)    square_acc <= '0;
    else if (square_step) square_acc <= product_sum[90:35];

  // LOAD CHAIN
  // The square operand at the foot, then the phase and the upper frequency sum, which pick the
  // arriving record inside the chain
  localparam logic [97:0] LOAD_JUNCTION = 98'(1) << 32 | 98'(1) << 65;

  remod_fused_adder #(.WIDTH(98), .MODE(2), .JUNCTION(LOAD_JUNCTION)) load_adder (
    .a({active.freq, 1'b0, square_acc[41:10], 1'b0, {10{rate_product[31]}}, rate_product[31:10]}),
    .a_control({{32{keep_record}}, 1'b0, {32{keep_record}}, 33'd0}),
    .b({first.freq, 1'b0, first.phase, 33'd0}),
    .b_control({{9{rate_product[31]}}, rate_product[31:9], 1'b0, active.phase, 1'b0, active.freq}),
    .carry_in(1'b0), .sum(load_sum)
  );

  assign square_operand = {load_sum[31:0], rate_product[9:0], rate_low};

  always_ff @(posedge clk)
    if (activate || !keep_record) begin
      load_phase <= load_sum[64:33];
      load_freq  <= load_sum[97:66];
    end

  // GAIN STORE
  // The gains of the queued and active records sit in four words of distributed RAM, written
  // when a record is accepted and read for the active one at stage 1. Three records are alive at
  // most, so the active word is never overwritten. An EBR here cost the device eight blocks.
  (* ram_style = "distributed", no_rw_check *) logic [2*SAMPLE_WIDTH-1:0] gain_store [4];
  logic [1:0]                gain_write;
  logic [1:0]                gain_head;
  logic [1:0]                gain_active;
  logic [2*SAMPLE_WIDTH-1:0] gain_read;

  initial for (int k = 0; k < 4; k++) gain_store[k] = '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gain_write  <= 2'd0;
      gain_head   <= 2'd0;
      gain_active <= 2'd0;
    end else begin
      if (accept) gain_write <= gain_write + 2'd1;
      if (activate) begin
        gain_head   <= gain_head + 2'd1;
        gain_active <= gain_head;
      end
    end

  always_ff @(posedge clk) begin
    if (accept) gain_store[gain_write] <= {param.gain_q, param.gain_i};
    gain_read <= gain_store[gain_active];
  end

  // POSITION AND OSCILLATOR
  // The accumulators load inside their carry chains and need no reset, since no answer uses
  // them before the first activation.
  logic [INDEX_WIDTH+5:0]         position_c;
  logic [TAG_WIDTH-1:0]           tag_ahead_c;
  logic [31:0]                    phase_acc;
  logic [55:0]                    freq_acc;
  logic [31:0]                    phase_next;
  logic [55:0]                    freq_next;
  logic                           stage_enable;
  logic [LAST_STAGE:2]            stage_on;
  logic [LAST_STAGE-2:2]          stage_quiet;  // answered zero with late_event while re-aligning
  logic [LAST_STAGE:LAST_STAGE-1] stage_live;   // on and not quiet
  logic [2*SAMPLE_WIDTH-1:0]      gain_hop [5];  // {gain_q, gain_i}, loaded at stage 2k + 2

  // FREQUENCY CHAIN
  // The peak and tag offset of the record that moves into first pick second or the arriving
  // record inside the chain, on top of it, so that the path from the head test stays short.
  // delay_frac rounded to 1/64 sample is delay_frac[7:2] plus delay_frac[1].
  localparam int FREQUENCY_PEAK = 57;
  localparam int FREQUENCY_TAG = FREQUENCY_PEAK + INDEX_WIDTH + 7;
  localparam int FREQUENCY_WIDTH = FREQUENCY_TAG + TAG_WIDTH;

  logic [FREQUENCY_WIDTH-1:0] frequency_sum;

  remod_fused_adder #(
    .WIDTH(FREQUENCY_WIDTH),
    .JUNCTION(FREQUENCY_WIDTH'(1) << (FREQUENCY_PEAK - 1) | FREQUENCY_WIDTH'(1) << (FREQUENCY_TAG - 1)),
    .MODES({{(FREQUENCY_WIDTH - FREQUENCY_PEAK + 1){3'd4}}, {(FREQUENCY_PEAK - 1){3'd2}}})
  ) frequency_adder (
    .a({TAG_WIDTH'(HALF), 1'b0, (INDEX_WIDTH + 6)'(0), shift ? second.delay_frac[1] : param.delay_frac[1],
        freq_acc}),
    .a_control({{(TAG_WIDTH + INDEX_WIDTH + 8){shift}}, {56{oscillator_load}}}),
    .b({second.tag, 1'b0, second.delay_int, second.delay_frac[7:2], 1'b0, load_freq, rate_product[8:0], rate_low}),
    .b_control({param.tag, 1'b0, param.delay_int, param.delay_frac[7:2], 1'b0, 56'(active.rate)}),
    .carry_in(1'b0), .sum(frequency_sum)
  );

  assign freq_next      = frequency_sum[55:0];
  assign peak_next      = frequency_sum[FREQUENCY_PEAK +: INDEX_WIDTH + 6];
  assign tag_ahead_next = frequency_sum[FREQUENCY_TAG +: TAG_WIDTH];

  always_ff @(posedge clk)
    if (stage_valid[1]) begin
      phase_acc <= phase_next;
      freq_acc  <= freq_next;
    end

  // The gain is taken at stage 2, from the store read at stage 1
  always_ff @(posedge clk) begin
    stage_enable <= entry_enable[ENTRY_STAGES-1];
    position_c   <= control_sum[CONTROL_POSITION +: INDEX_WIDTH+6];
    tag_ahead_c  <= active.tag_ahead;
    if (stage_valid[2]) gain_hop[0] <= gain_read;
    for (int k = 1; k < 5; k++)
      if (stage_valid[2*k+2]) gain_hop[k] <= gain_hop[k-1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_on    <= '0;
      stage_quiet <= '0;
      stage_live  <= '0;
    end else begin
      stage_on    <= {stage_on[LAST_STAGE-1:2], stage_valid[1] && stage_enable && active.enable};
      stage_quiet <= {stage_quiet[LAST_STAGE-3:2], blank};
      stage_live  <= {stage_live[LAST_STAGE-1], stage_on[LAST_STAGE-2] && !stage_quiet[LAST_STAGE-2]};
    end

  // WINDOW AND TABLE ADDRESSES
  logic [13:0]          symbol_offset;
  logic [TAG_WIDTH-1:0] newest_d;
  logic [8:0]           address_a_d;
  logic [10:0]          phase_hop [4];  // phase[31:21], loaded at stage 2k + 2

  assign symbol_offset = position_c[INDEX_WIDTH+5:8];

  always_ff @(posedge clk) begin
    newest_d    <= control_sum[CONTROL_NEWEST +: TAG_WIDTH];
    address_a_d <= {1'b0, position_c[7:0]};
    if (stage_valid[2]) phase_hop[0] <= phase_acc[31:21];
    for (int k = 1; k < 4; k++)
      if (stage_valid[2*k+2]) phase_hop[k] <= phase_hop[k-1];
  end

  // FETCH DECISION
  logic [TAG_WIDTH-1:0] last_newest;
  logic                 window_live;
  logic [TAG_WIDTH-1:0] advance_by;
  logic                 advance;
  logic                 hold;
  logic                 fetch_e;
  logic                 flush_e;
  logic                 swept_e;        // fetched after the sweep, so the word can be trusted
  logic [TAG_WIDTH-1:BUFFER_BITS] newest_upper_e;

  assign advance_by = control_sum[CONTROL_ADVANCE +: TAG_WIDTH];
  assign advance    = window_live && advance_by == TAG_WIDTH'(1);
  assign hold       = window_live && advance_by == '0;
  assign fetch_now  = stage_valid[3] && !hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_live <= 1'b0;
      last_newest <= '0;
    end else if (stage_valid[3]) begin
      window_live <= 1'b1;
      last_newest <= newest_d;
    end

  always_ff @(posedge clk) begin
    fetch_e       <= fetch_now;
    flush_e       <= !advance;
    swept_e       <= !clearing;
    newest_upper_e <= newest_d[TAG_WIDTH-1:BUFFER_BITS];
  end

  // BLOCK RAMS
  // The buffer holds {valid, tag[15:11], Q, I} by tag[10:0]. The sine is kept as a full wave in
  // two more EBRs, so both ports read without negation and each multiplier sees cos and sin in
  // consecutive cycles. A sweep write can meet a fetch of the same word, whose data is then
  // discarded, so the buffer needs no bypass for that case.
  (* no_rw_check *) logic [WORD_BITS-1:0] buffer [BUFFER_DEPTH];
  logic [WORD_BITS-1:0]       buffer_data;
  logic [8:0]                 wave_low [2048];
  logic [8:0]                 wave_high [2048];  // stored half a turn on
  logic [10:0]                wave_a_address;
  logic [10:0]                wave_b_address;
  logic signed [17:0]         wave_a_data;
  logic signed [17:0]         wave_b_data;
  logic [PULSE_WORD_BITS-1:0] pulse_rom [512];
  logic [8:0]                 pulse_address;
  logic [PULSE_WORD_BITS-1:0] pulse_data;

  // Full-wave entry p from the quarter wave, quadrant p[10:9]
  function automatic logic [17:0] wave_value(input int p);
    logic [8:0] k;
    k = 9'(p);
    case (p / 512)
      0:       return SINE[k];
      1:       return SINE[511 - k];
      2:       return -SINE[k];
      default: return -SINE[511 - k];
    endcase
  endfunction

  initial begin
    for (int k = 0; k < BUFFER_DEPTH; k++) buffer[k] = '0;
    for (int p = 0; p < 2048; p++) begin
      wave_low[p]          = wave_value(p)[8:0];
      wave_high[p ^ 1024]  = wave_value(p)[17:9];
    end
    for (int k = 0; k < 512; k++) pulse_rom[k] = (k < PULSE_WORDS) ? PULSE[k] : '0;
  end

  // Port A reads cos then sin, port B sin then cos, a quarter turn being 512 entries
  assign wave_a_address = {phase_hop[3][10:9] + 2'(stage_valid[9]), phase_hop[3][8:0]};
  assign wave_b_address = {phase_hop[3][10:9] + 2'(stage_valid[10]), phase_hop[3][8:0]};

  // Symbol writes still give way to fetches, which keeps the stated visibility of a late symbol
  // and keeps a read and a write of one word out of the same cycle.
  always_ff @(posedge clk) begin
    if (write_now || clearing) buffer[write_address[BUFFER_BITS-1:0]] <= {!clearing, write_data};
    if (fetch_now) buffer_data <= buffer[newest_d[BUFFER_BITS-1:0]];
  end

  // The upper half is stored half a turn on, so the two EBRs differ in their address nets.
  // With identical nets the static placer never pulls them apart.
  always_ff @(posedge clk) begin
    wave_a_data <= {wave_high[wave_a_address ^ 11'h400], wave_low[wave_a_address]};
    wave_b_data <= {wave_high[wave_b_address ^ 11'h400], wave_low[wave_b_address]};
  end

  // The pulse address is r during stage 4 and 256 - r during stage 5
  always_ff @(posedge clk) begin
    pulse_address <= control_sum[CONTROL_PULSE +: 9];
    pulse_data    <= pulse_rom[pulse_address];
  end

  // RAM OUTPUT REGISTERS
  logic [WORD_BITS-1:0] entry_f;
  logic signed [17:0] trig_a;
  logic signed [17:0] trig_b;
  logic               fetch_f;
  logic               flush_f;
  logic               swept_f;
  logic [TAG_WIDTH-1:BUFFER_BITS] newest_upper_f;

  always_ff @(posedge clk) begin
    entry_f       <= buffer_data;
    trig_a        <= wave_a_data;
    trig_b        <= wave_b_data;
    fetch_f       <= fetch_e;
    flush_f       <= flush_e;
    swept_f       <= swept_e;
    newest_upper_f <= newest_upper_e;
  end

  // SYMBOL WINDOW
  // Slot 0 holds the oldest symbol of the window, slot 15 the newest.
  logic [7:0]           slot_value [WINDOW];
  logic [WINDOW-1:0]    slot_valid;
  logic                 entry_ok;
  logic                 shift_window;

  assign entry_ok     = swept_f && entry_f[WORD_BITS-1] && entry_f[WORD_BITS-2:8] == newest_upper_f;
  assign shift_window = stage_valid[5] && fetch_f;

  always_ff @(posedge clk or posedge rst)
    if (rst)               slot_valid <= '0;
    else if (shift_window) slot_valid <= {entry_ok, flush_f ? 15'd0 : slot_valid[WINDOW-1:1]};

  always_ff @(posedge clk)
    if (shift_window) begin
      for (int k = 0; k < WINDOW - 1; k++) slot_value[k] <= flush_f ? 8'h00 : slot_value[k+1];
      slot_value[WINDOW-1] <= entry_ok ? entry_f[7:0] : 8'h00;
    end

  // MISSING SYMBOLS AND SIGN COUNT
  // A negative symbol inverts its product, which falls one short of the negation, so the count
  // of negative symbols is added once per request. The count follows the window as it shifts,
  // and every first request after a reset flushes both.
  logic [LAST_STAGE:7] stage_late;
  logic [4:0]          negative_count_i;
  logic [4:0]          negative_count_q;
  logic [4:0]          restore_i [7:10];
  logic [4:0]          restore_q [7:10];

  // A count steps by the entering symbol less the leaving one, or restarts at the entering one
  logic leaving_i;
  logic leaving_q;
  logic entering_i;
  logic entering_q;

  assign leaving_i  = !flush_f && slot_value[0][3];
  assign leaving_q  = !flush_f && slot_value[0][7];
  assign entering_i = entry_ok && entry_f[3];
  assign entering_q = entry_ok && entry_f[7];

  always_ff @(posedge clk)
    if (shift_window) begin
      negative_count_i <= control_sum[CONTROL_COUNT_I +: 5];
      negative_count_q <= control_sum[CONTROL_COUNT_Q +: 5];
    end

  // The pulse address takes r at stage 3 and otherwise becomes 256 less itself, which is
  // {0, ~address} + 1 for an address below 256, in swap mode. The counts are in gate mode and
  // everything below them in invert mode.
  remod_fused_adder #(.WIDTH(CONTROL_WIDTH), .JUNCTION(CONTROL_JUNCTION), .MODES(CONTROL_MODES)) control_adder (
    .a({negative_count_q, entering_q && !leaving_q, negative_count_i, entering_i && !leaving_i,
        {1'b1, pulse_address[7:0]}, !stage_valid[3], tag_ahead_c, 1'b0,
        active.peak, 1'b1, last_newest, 1'b1, first.index}),
    .a_control({{5{!flush_f}}, 1'b0, {5{!flush_f}}, 1'b0, {9{stage_valid[3]}}, 1'b0, {TAG_WIDTH{1'b0}}, 1'b0,
                {(INDEX_WIDTH + 6){1'b1}}, 1'b0, {TAG_WIDTH{1'b1}}, 1'b0, {INDEX_WIDTH{1'b1}}}),
    .b({5'b11111, 1'b0, 5'b11111, 1'b0, address_a_d, 1'b0, {{2{symbol_offset[13]}}, symbol_offset}, 1'b0,
        stage_index[1], 6'b000000, 1'b0, newest_d, 1'b0, stage_index[0]}),
    .b_control({{5{leaving_q && !entering_q}}, 1'b0, {5{leaving_i && !entering_i}}, 1'b0,
                (CONTROL_PULSE + 9)'(0)}),
    .carry_in(1'b1), .sum(control_sum)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_late <= '0;
    else     stage_late <= {stage_late[LAST_STAGE-1:7], stage_valid[6] && (!(&slot_valid) || stage_quiet[6])};

  always_ff @(posedge clk) begin
    restore_i[7] <= negative_count_i;
    restore_q[7] <= negative_count_q;
    for (int k = 8; k <= 10; k++) begin
      restore_i[k] <= restore_i[k-1];
      restore_q[k] <= restore_q[k-1];
    end
  end

  // PULSE PRODUCTS
  // Half A pairs the word at r with symbols Tq..Tq-7, half B the mirrored word with Tq+1..Tq+8.
  // The symbol bits gate the partial products inside the carry chains, and every add has its
  // own register so that Yosys keeps two-input chains. The two chains of a tap product share
  // one stage.
  logic [PULSE_WORD_BITS-1:0]  coeff_mac;
  logic signed [SUM_WIDTH-1:0] product_i [HALF];
  logic signed [SUM_WIDTH-1:0] product_q [HALF];
  logic [HALF-1:0]             negative_i;
  logic [HALF-1:0]             negative_q;

  always_ff @(posedge clk) coeff_mac <= pulse_data;

  // TAP RANGES
  // Tap adders are only as wide as the table's coefficients can reach. A value that fits wraps
  // to the same result as at the model's wider widths.
  // A product of a tap with a zero symbol is zero, so each range includes zero
  // verilator coverage_off
  function automatic int tap_lowest(input int tap);
    return (TAP_LOWEST[tap] < 0) ? TAP_LOWEST[tap] : 0;
  endfunction

  function automatic int tap_highest(input int tap);
    return (TAP_HIGHEST[tap] > 0) ? TAP_HIGHEST[tap] : 0;
  endfunction

  function automatic int signed_bits(input int lowest, input int highest);
    int bits;
    bits = 1;
    while (lowest < -(1 << (bits - 1)) || highest > (1 << (bits - 1)) - 1) bits++;
    return bits;
  endfunction

  // Rows reach 3c, products 7c
  function automatic int rows_bits(input int tap);
    return signed_bits(3 * tap_lowest(tap), 3 * tap_highest(tap));
  endfunction

  function automatic int product_bits(input int tap);
    return signed_bits(7 * tap_lowest(tap), 7 * tap_highest(tap));
  endfunction
  // verilator coverage_on

  localparam int TAP_BITS = TAP_WIDTH[0] + 3;

  logic [TAP_BITS-1:0] coefficient [HALF];
  logic [TAP_BITS-1:0] doubled [HALF];
  logic [7:0]          operand [HALF];
  logic [TAP_BITS-1:0] product_i_sum [HALF];
  logic [TAP_BITS-1:0] product_q_sum [HALF];

  for (genvar tap = 0; tap < HALF; tap++) begin : gen_tap
    localparam int W = product_bits(tap);

    assign coefficient[tap] = TAP_BITS'(signed'(coeff_mac[TAP_OFFSET[tap] +: TAP_WIDTH[tap]]));
    assign doubled[tap]     = coefficient[tap] << 1;
    assign operand[tap]     = stage_valid[7] ? slot_value[HALF + tap] : slot_value[HALF - 1 - tap];

    always_ff @(posedge clk) begin
      product_i[tap]  <= SUM_WIDTH'(signed'(product_i_sum[tap][W-1:0]));
      product_q[tap]  <= SUM_WIDTH'(signed'(product_q_sum[tap][W-1:0]));
      negative_i[tap] <= operand[tap][3];
      negative_q[tap] <= operand[tap][7];
    end
  end

  // A tap product c * m is formed as rows c * m[0] + 2c * m[1], then plus 4c * m[2] above the
  // lowest two bits. The rows feed the products in the same cycle, so they never share a chain,
  // and both chains keep one segment order, so that the longest carry path crosses only one.
  // Group 0 takes taps 0, 7, 3 and 4, group 1 taps 1, 6, 2 and 5
  // verilator coverage_off
  function automatic int group_tap(input int group, input int place);
    case (place)
      0:       return group;
      1:       return HALF - 1 - group;
      2:       return HALF / 2 - 1 - group;
      default: return HALF / 2 + group;
    endcase
  endfunction

  // Segment widths of the rows chains, then of the products chains
  function automatic int segment_bits(input int tap, input bit product);
    return product ? product_bits(tap) - 2 : rows_bits(tap);
  endfunction

  function automatic int segment_offset(input int group, input int segment, input bit product);
    int offset;
    offset = 0;
    for (int k = 0; k < segment; k++) offset += segment_bits(group_tap(group, k / 2), product) + 1;
    return offset;
  endfunction

  function automatic logic [127:0] segment_junctions(input int group, input bit product);
    logic [127:0] mask;
    mask = '0;
    for (int k = 1; k < 8; k++) mask[segment_offset(group, k, product) - 1] = 1'b1;
    return mask;
  endfunction
  // verilator coverage_on

  for (genvar group = 0; group < 2; group++) begin : gen_tap_group
    localparam int ROWS_CHAIN = segment_offset(group, 8, 1'b0) - 1;
    localparam int PRODUCTS_CHAIN = segment_offset(group, 8, 1'b1) - 1;

    logic [ROWS_CHAIN-1:0]     rows_a;
    logic [ROWS_CHAIN-1:0]     rows_a_control;
    logic [ROWS_CHAIN-1:0]     rows_b;
    logic [ROWS_CHAIN-1:0]     rows_b_control;
    logic [ROWS_CHAIN-1:0]     rows_sum;
    logic [PRODUCTS_CHAIN-1:0] products_a;
    logic [PRODUCTS_CHAIN-1:0] products_b;
    logic [PRODUCTS_CHAIN-1:0] products_b_control;
    logic [PRODUCTS_CHAIN-1:0] products_sum;

    for (genvar segment = 0; segment < 8; segment++) begin : gen_segment
      localparam int TAP = group_tap(group, segment / 2);
      localparam int DIMENSION = 4 * (segment % 2);  // operand bits of I, then of Q
      localparam int ROWS = segment_bits(TAP, 1'b0);
      localparam int PRODUCT = segment_bits(TAP, 1'b1);
      localparam int ROWS_AT = segment_offset(group, segment, 1'b0);
      localparam int PRODUCT_AT = segment_offset(group, segment, 1'b1);

      logic [PRODUCT+1:0] rows;  // sign-extended to the product width

      assign rows_a[ROWS_AT +: ROWS]         = coefficient[TAP][ROWS-1:0];
      assign rows_a_control[ROWS_AT +: ROWS] = {ROWS{operand[TAP][DIMENSION]}};
      assign rows_b[ROWS_AT +: ROWS]         = doubled[TAP][ROWS-1:0];
      assign rows_b_control[ROWS_AT +: ROWS] = {ROWS{operand[TAP][DIMENSION+1]}};
      assign rows = (PRODUCT + 2)'(signed'(rows_sum[ROWS_AT +: ROWS]));

      assign products_a[PRODUCT_AT +: PRODUCT]         = rows[PRODUCT+1:2];
      assign products_b[PRODUCT_AT +: PRODUCT]         = coefficient[TAP][PRODUCT-1:0];
      assign products_b_control[PRODUCT_AT +: PRODUCT] = {PRODUCT{operand[TAP][DIMENSION+2]}};

      if (segment > 0) begin : gen_junction
        assign rows_a[ROWS_AT-1]                 = 1'b0;
        assign rows_a_control[ROWS_AT-1]         = 1'b0;
        assign rows_b[ROWS_AT-1]                 = 1'b0;
        assign rows_b_control[ROWS_AT-1]         = 1'b0;
        assign products_a[PRODUCT_AT-1]          = 1'b0;
        assign products_b[PRODUCT_AT-1]          = 1'b0;
        assign products_b_control[PRODUCT_AT-1]  = 1'b0;
      end

      if (segment % 2 == 0) begin : gen_in_phase
        assign product_i_sum[TAP] = TAP_BITS'({products_sum[PRODUCT_AT +: PRODUCT], rows[1:0]});
      end else begin : gen_quadrature
        assign product_q_sum[TAP] = TAP_BITS'({products_sum[PRODUCT_AT +: PRODUCT], rows[1:0]});
      end
    end

    remod_fused_adder #(
      .WIDTH(ROWS_CHAIN), .MODE(0), .JUNCTION(ROWS_CHAIN'(segment_junctions(group, 1'b0)))
    ) rows_adder (
      .a(rows_a), .a_control(rows_a_control), .b(rows_b), .b_control(rows_b_control),
      .carry_in(1'b0), .sum(rows_sum)
    );

    remod_fused_adder #(
      .WIDTH(PRODUCTS_CHAIN), .MODE(0), .JUNCTION(PRODUCTS_CHAIN'(segment_junctions(group, 1'b1)))
    ) products_adder (
      .a(products_a), .a_control('1), .b(products_b), .b_control(products_b_control),
      .carry_in(1'b0), .sum(products_sum)
    );
  end

  // PULSE SUM
  logic [14:0]                 upper_pair_i_sum [2];
  logic [14:0]                 upper_pair_q_sum [2];
  logic [9:0]                  lower_pair_i_sum [2];
  logic [9:0]                  lower_pair_q_sum [2];
  logic signed [14:0]          upper_pair_i [2];
  logic signed [14:0]          upper_pair_q [2];
  logic signed [9:0]           lower_pair_i [2];
  logic signed [9:0]           lower_pair_q [2];
  logic signed [14:0]          upper_i;
  logic signed [14:0]          upper_q;
  logic signed [9:0]           lower_i;
  logic signed [9:0]           lower_q;
  logic signed [SUM_WIDTH-1:0] half_i;
  logic signed [SUM_WIDTH-1:0] half_q;
  logic signed [17:0]          pulse_acc_i;  // half A plus the sign count, then plus half B
  logic signed [17:0]          pulse_acc_q;
  logic [17:0]                 pulse_next_i;
  logic [17:0]                 pulse_next_q;
  logic signed [17:0]          pulse_i;      // held for both output products
  logic signed [17:0]          pulse_q;

  // PAIR CHAIN
  // Taps 2k and 2k + 1, upper I, upper Q, lower I, lower Q, then the phase accumulator. A pair
  // sum is only as wide as its products, plain or inverted, can reach.
  // verilator coverage_off
  function automatic int pair_width(input int first_tap);
    int lowest;
    int highest;
    lowest  = 0;
    highest = 0;
    for (int tap = first_tap; tap < first_tap + 2; tap++) begin
      lowest  += (7 * tap_lowest(tap) < -7 * tap_highest(tap) - 1) ? 7 * tap_lowest(tap)
                                                                    : -7 * tap_highest(tap) - 1;
      highest += (7 * tap_highest(tap) > -7 * tap_lowest(tap) - 1) ? 7 * tap_highest(tap)
                                                                    : -7 * tap_lowest(tap) - 1;
    end
    return signed_bits(lowest, highest);
  endfunction

  // Segment k of the chain: upper pairs for k below 4, I for k mod 4 below 2, pair k mod 2
  function automatic int segment_tap(input int segment);
    return 4 * (segment / 4) + 2 * (segment % 2);
  endfunction

  function automatic int pair_offset(input int segment);
    int offset;
    offset = 0;
    for (int k = 0; k < segment; k++) offset += pair_width(segment_tap(k)) + 1;
    return offset;
  endfunction
  // verilator coverage_on

  localparam int PAIR_PHASE = pair_offset(8);
  localparam int PAIR_CHAIN = PAIR_PHASE + 32;

  // verilator coverage_off
  function automatic logic [PAIR_CHAIN-1:0] pair_junctions();
    logic [PAIR_CHAIN-1:0] mask;
    mask = '0;
    for (int k = 1; k <= 8; k++) mask[pair_offset(k) - 1] = 1'b1;
    return mask;
  endfunction
  // verilator coverage_on

  logic [PAIR_CHAIN-1:0] pair_a;
  logic [PAIR_CHAIN-1:0] pair_a_control;
  logic [PAIR_CHAIN-1:0] pair_b;
  logic [PAIR_CHAIN-1:0] pair_b_control;
  logic [PAIR_CHAIN-1:0] pair_sum;

  for (genvar segment = 0; segment < 8; segment++) begin : gen_pair_segment
    localparam int TAP = segment_tap(segment);
    localparam int WIDTH = pair_width(TAP);
    localparam int AT = pair_offset(segment);
    localparam bit UPPER = segment < 4;
    localparam bit QUADRATURE = (segment % 4) >= 2;

    if (QUADRATURE) begin : gen_quadrature
      assign pair_a[AT +: WIDTH]         = WIDTH'(product_q[TAP]);
      assign pair_a_control[AT +: WIDTH] = {WIDTH{negative_q[TAP]}};
      assign pair_b[AT +: WIDTH]         = WIDTH'(product_q[TAP+1]);
      assign pair_b_control[AT +: WIDTH] = {WIDTH{negative_q[TAP+1]}};
    end else begin : gen_in_phase
      assign pair_a[AT +: WIDTH]         = WIDTH'(product_i[TAP]);
      assign pair_a_control[AT +: WIDTH] = {WIDTH{negative_i[TAP]}};
      assign pair_b[AT +: WIDTH]         = WIDTH'(product_i[TAP+1]);
      assign pair_b_control[AT +: WIDTH] = {WIDTH{negative_i[TAP+1]}};
    end

    if (segment > 0) begin : gen_junction
      assign pair_a[AT-1]         = 1'b0;
      assign pair_a_control[AT-1] = 1'b0;
      assign pair_b[AT-1]         = 1'b0;
      assign pair_b_control[AT-1] = 1'b0;
    end

    if (UPPER && QUADRATURE) begin : gen_upper_q
      assign upper_pair_q_sum[segment % 2] = 15'(signed'(pair_sum[AT +: WIDTH]));
    end else if (UPPER) begin : gen_upper_i
      assign upper_pair_i_sum[segment % 2] = 15'(signed'(pair_sum[AT +: WIDTH]));
    end else if (QUADRATURE) begin : gen_lower_q
      assign lower_pair_q_sum[segment % 2] = 10'(signed'(pair_sum[AT +: WIDTH]));
    end else begin : gen_lower_i
      assign lower_pair_i_sum[segment % 2] = 10'(signed'(pair_sum[AT +: WIDTH]));
    end
  end

  assign pair_a[PAIR_PHASE-1 +: 33]         = {phase_acc, 1'b0};
  assign pair_a_control[PAIR_PHASE-1 +: 33] = {{32{oscillator_load}}, 1'b0};
  assign pair_b[PAIR_PHASE-1 +: 33]         = {load_phase, 1'b0};
  assign pair_b_control[PAIR_PHASE-1 +: 33] = {freq_acc[55:24], 1'b0};

  remod_fused_adder #(
    .WIDTH(PAIR_CHAIN), .JUNCTION(pair_junctions()), .MODES({{32{3'd2}}, {PAIR_PHASE{3'd1}}})
  ) pair_adder (
    .a(pair_a), .a_control(pair_a_control), .b(pair_b), .b_control(pair_b_control),
    .carry_in(1'b0), .sum(pair_sum)
  );

  assign phase_next = pair_sum[PAIR_PHASE +: 32];

  // TREE CHAIN
  // Upper and lower sums, the two halves, then one accumulator per dimension that serves both
  // halves of a request, in pick mode
  localparam logic [124:0] TREE_JUNCTION = 125'(1) << 15 | 125'(1) << 31 | 125'(1) << 42 | 125'(1) << 53
                                         | 125'(1) << 70 | 125'(1) << 87 | 125'(1) << 106;

  logic [124:0] tree_sum;

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      upper_pair_i[k] <= upper_pair_i_sum[k];
      upper_pair_q[k] <= upper_pair_q_sum[k];
      lower_pair_i[k] <= lower_pair_i_sum[k];
      lower_pair_q[k] <= lower_pair_q_sum[k];
    end

  remod_fused_adder #(
    .WIDTH(125), .JUNCTION(TREE_JUNCTION), .MODES({{37{3'd4}}, {88{3'd1}}})
  ) tree_adder (
    .a({18'(half_q), 1'b0, 18'(half_i), 1'b0, SUM_WIDTH'(upper_q), 1'b0, SUM_WIDTH'(upper_i), 1'b0,
        lower_pair_q[0], 1'b0, lower_pair_i[0], 1'b0, upper_pair_q[0], 1'b0, upper_pair_i[0]}),
    .a_control({{18{stage_valid[10]}}, 1'b0, {18{stage_valid[10]}}, 88'(0)}),
    .b({18'(restore_q[10]), 1'b0, 18'(restore_i[10]), 1'b0, SUM_WIDTH'(lower_q), 1'b0, SUM_WIDTH'(lower_i), 1'b0,
        lower_pair_q[1], 1'b0, lower_pair_i[1], 1'b0, upper_pair_q[1], 1'b0, upper_pair_i[1]}),
    .b_control({pulse_acc_q, 1'b0, pulse_acc_i, 88'(0)}),
    .carry_in(1'b0), .sum(tree_sum)
  );

  assign pulse_next_i = tree_sum[105:88];
  assign pulse_next_q = tree_sum[124:107];

  always_ff @(posedge clk) begin
    upper_i <= tree_sum[14:0];
    upper_q <= tree_sum[30:16];
    lower_i <= tree_sum[41:32];
    lower_q <= tree_sum[52:43];
    half_i  <= tree_sum[69:54];
    half_q  <= tree_sum[86:71];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[10] || stage_valid[11]) begin
      pulse_acc_i <= pulse_next_i;
      pulse_acc_q <= pulse_next_q;
    end
    if (stage_valid[12]) begin
      pulse_i <= pulse_acc_i;
      pulse_q <= pulse_acc_q;
    end
  end

  // ROTATION AND GAIN
  // Each multiplier keeps one operand source, and the two cycles of a request carry the two
  // products it owes. K is formed at stage 12 (real part) and 13 (imaginary part) by one
  // adder, then K times the pulse sum gives the imaginary output at stage 15 and the real one
  // at 16, again from one adder.
  logic signed [17:0] gain_i_late;
  logic signed [17:0] gain_q_late;
  logic signed [35:0] rotate_a;
  logic signed [35:0] rotate_b;
  logic [34:0]        k_sum;
  logic signed [17:0] k_value;      // K_i at stage 13, K_q at stage 14
  logic signed [35:0] scale_i;
  logic signed [35:0] scale_q;
  logic signed [35:0] scale_i_d1;
  logic signed [35:0] scale_i_d2;
  logic signed [35:0] scale_q_d1;
  logic [33:0]        out_sum;
  logic signed [33:0] full;         // imaginary output at stage 16, real at 17

  assign {gain_q_late, gain_i_late} = gain_hop[4];

  always_ff @(posedge clk) begin
    rotate_a <= gain_i_late * trig_a;
    rotate_b <= gain_q_late * trig_b;
  end

  // OUTPUT CHAIN
  // The low 17 bits of the output rounding, the output adder above them in toggle mode and the
  // K adder on top. The rounding carry out of bit 28 comes out at the first junction.
  logic [87:0] output_sum;

  remod_fused_adder #(
    .WIDTH(88), .JUNCTION(88'(1) << 17 | 88'(1) << 52),
    .MODES({{35{3'd1}}, 3'd0, {34{3'd3}}, 3'd0, {17{3'd1}}})
  ) output_adder (
    .a({35'(rotate_b), stage_valid[12], 34'(scale_q_d1), stage_valid[16], full[28:12]}),
    .a_control({{35{stage_valid[12]}}, 1'b0, {34{stage_valid[16]}}, 1'b0, 17'd0}),
    .b({35'(rotate_a), 1'b0, 34'(scale_i_d2), 1'b0, 17'd0}),
    .b_control({35'd0, 1'b0, 34'(scale_i), 1'b0, 17'd0}),
    .carry_in(full[11]), .sum(output_sum)
  );

  assign k_sum   = output_sum[87:53];
  assign out_sum = output_sum[51:18];

  always_ff @(posedge clk) k_value <= k_sum[34:17];

  always_ff @(posedge clk) begin
    scale_i    <= k_value * pulse_i;
    scale_q    <= k_value * pulse_q;
    scale_i_d1 <= scale_i;
    scale_i_d2 <= scale_i_d1;
    scale_q_d1 <= scale_q;
  end

  always_ff @(posedge clk) full <= out_sum;

  // OUTPUT
  // The output is full[33:12] + full[11] saturated to 18 bits. Only its low 17 bits come from
  // the chain. The upper five are full[33:29] plus the rounding carry, and the range test and
  // bit 17 are formed from those six bits directly, so each output bit is one LUT.
  logic [4:0]                     top;
  logic                           round_carry;
  logic                           in_range;
  logic                           out_sign;
  logic signed [SAMPLE_WIDTH-1:0] limited;
  logic                           out_strobe;
  logic signed [SAMPLE_WIDTH-1:0] out_i;
  logic signed [SAMPLE_WIDTH-1:0] out_q;

  assign top         = full[33:29];
  assign round_carry = output_sum[17];
  assign in_range    = (top == 5'b00000 && !round_carry) || top == 5'b11111 || (top == 5'b11110 && round_carry);
  assign out_sign    = top[4];
  assign limited     = in_range ? {top[0] ^ round_carry, output_sum[16:0]}
                                : {out_sign, {(SAMPLE_WIDTH-1){!out_sign}}};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_strobe <= 1'b0;
      late_event <= 1'b0;
    end else begin
      out_strobe <= stage_valid[LAST_STAGE];
      late_event <= stage_valid[LAST_STAGE] && stage_on[LAST_STAGE] && stage_late[LAST_STAGE];
    end

  always_ff @(posedge clk) begin
    if (stage_valid[LAST_STAGE-1]) out_q <= stage_live[LAST_STAGE-1] ? limited : '0;
    if (stage_valid[LAST_STAGE])   out_i <= stage_live[LAST_STAGE] ? limited : '0;
  end

  assign remodulated = '{strobe: out_strobe, index: index_hop[INDEX_HOPS-1], i: out_i, q: out_q};

  // CHECKS
`ifndef SYNTHESIS
  int unsigned request_gap;
  logic        request_seen;

  always_ff @(posedge clk)
    if (!rst && symbols.strobe)
      assert (symbols.soft_i != 4'b1000 && symbols.soft_q != 4'b1000)
        else $error("remodulator %0d/%0d: soft value -8 at tag %h", LINK, STAGE, symbols.tag);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_seen <= 1'b0;
      request_gap  <= 0;
    end else if (request.strobe) begin
      assert (!request_seen || (request_gap >= 2 && request_gap % 2 == 0))
        else $error("remodulator %0d/%0d: request %0d cycles after the previous one", LINK, STAGE, request_gap);
      request_seen <= 1'b1;
      request_gap  <= 1;
    end else begin
      request_gap <= request_gap + 1;
    end

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(param_valid && !activate && pending_count == 2'd2))
        else $error("remodulator %0d/%0d: parameter record for index %h dropped", LINK, STAGE, param.index);
      assert (!(symbol_valid && write_pending && !write_now))
        else $error("remodulator %0d/%0d: symbol records closer than two cycles", LINK, STAGE);
      assert (!(activate && !keep_record))
        else $error("remodulator %0d/%0d: re-aligned oscillator written in an activation cycle", LINK, STAGE);
    end
`endif

endmodule
