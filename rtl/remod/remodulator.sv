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

  typedef struct packed {
    logic                           enable;
    logic [INDEX_WIDTH-1:0]         index;
    logic [TAG_WIDTH-1:0]           tag_ahead;  // reference tag plus 8, the newest symbol of its window
    logic [INDEX_WIDTH+5:0]         peak;       // reference pulse peak, 1/64 sample
    logic [31:0]                    phase;
    logic signed [31:0]             freq;
    logic signed [31:0]             rate;
    logic signed [SAMPLE_WIDTH-1:0] gain_i;
    logic signed [SAMPLE_WIDTH-1:0] gain_q;
  } track_t;

  // SYMBOL INPUT
  logic           symbol_valid;
  symbol_stream_t symbol_q;
  logic           pilot_only_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) symbol_valid <= 1'b0;
    else     symbol_valid <= symbols.strobe;

  always_ff @(posedge clk) begin
    symbol_q     <= symbols;
    pilot_only_q <= pilot_only;
  end

  // KNOWN SYMBOLS
  logic [8:0]  position;
  logic        pilot_position;
  logic        frame_start;
  logic [63:0] pilot_word;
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

  assign position       = symbol_q.tag[8:0];
  assign pilot_position = position < 9'(PILOT_SYMBOLS);
  assign frame_start    = position == 9'(PILOT_SYMBOLS) && symbol_q.frame_slot == 4'd0;
  assign pilot_word     = (symbol_q.frame_slot == 4'd0) ? FRAME_START_PILOT[LINK] : REGULAR_PILOT[LINK];

  assign scrambler_now = frame_start ? SCRAMBLER_SEED[LINK] : scrambler;
  assign line_i        = scrambler_now[14] ^ scrambler_now[13];
  assign scrambler_mid = {scrambler_now[13:0], line_i};
  assign line_q        = scrambler_mid[14] ^ scrambler_mid[13];

  always_comb begin
    if (pilot_position) begin
      value_i = hard(pilot_word[{position[4:0], 1'b0}]);
      value_q = hard(pilot_word[{position[4:0], 1'b1}]);
    end else if (pilot_only_q) begin
      value_i = (seeded || frame_start) ? hard(line_i) : 4'b0000;
      value_q = (seeded || frame_start) ? hard(line_q) : 4'b0000;
    end else begin
      value_i = sign_magnitude(symbol_q.soft_i);
      value_q = sign_magnitude(symbol_q.soft_q);
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scrambler <= '0;
      seeded    <= 1'b0;
    end else if (symbol_valid && !pilot_position) begin
      scrambler <= {scrambler_mid[13:0], line_q};
      seeded    <= seeded | frame_start;
    end

  // BUFFER LIFE
  // The EBR keeps its words through a reset, so each word carries the life it was written in
  // and a reset moves on to the next one. Life 0 is the power-up content and is never current.
  // The life register has no reset on purpose. It starts at 1 from the bitstream and steps
  // once, in the second cycle after a reset, ahead of the first buffer write.
  logic [2:0] life;
  logic       running;
  logic       was_running;

  initial life = 3'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  always_ff @(posedge clk) begin
    was_running <= running;
    if (running && !was_running) life <= (life == 3'd7) ? 3'd1 : life + 3'd1;
  end

  // SYMBOL BUFFER WRITE
  logic                 write_pending;
  logic                 write_now;
  logic [8:0]           write_address;
  logic [14:0]          write_data;
  logic                 fetch_now;

  assign write_now = write_pending && !fetch_now;

  always_ff @(posedge clk or posedge rst)
    if (rst)               write_pending <= 1'b0;
    else if (symbol_valid) write_pending <= 1'b1;
    else if (write_now)    write_pending <= 1'b0;

  always_ff @(posedge clk)
    if (symbol_valid) begin
      write_address <= symbol_q.tag[8:0];
      write_data    <= {symbol_q.tag[15:9], value_q, value_i};
    end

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
  // Two plain registers, because a two-word memory ends up in distributed RAM at about
  // three times the cost
  logic       param_valid;
  track_t     param_track;
  track_t     waiting_0;
  track_t     waiting_1;
  track_t     head;
  logic [1:0] pending_count;
  logic       write_slot;
  logic       read_slot;
  logic       accept;
  track_t     active;
  logic [INDEX_WIDTH-1:0] since_head;
  logic       activate;
  logic       activated;
  logic [8:0] frac_plus;   // delay_frac rounded to 1/64 sample, 0..64

  assign frac_plus = {1'b0, param.delay_frac} + 9'd2;

  assign param_valid = param.strobe && !rst;

  always_comb begin
    param_track.enable    = param.enable;
    param_track.index     = param.index;
    param_track.tag_ahead = param.tag + TAG_WIDTH'(HALF);
    param_track.peak      = {param.delay_int, 6'b000000} + 22'(frac_plus[8:2]);
    param_track.phase     = param.phase;
    param_track.freq      = param.freq;
    param_track.rate      = param.rate;
    param_track.gain_i    = param.gain_i;
    param_track.gain_q    = param.gain_q;
  end

  // A record that arrives with two waiting is dropped, one taken in the same cycle frees its slot
  assign head       = read_slot ? waiting_1 : waiting_0;
  assign since_head = stage_index[0] - head.index;
  assign activate   = stage_valid[0] && pending_count != 2'd0 && !since_head[INDEX_WIDTH-1];
  assign accept     = param_valid && (pending_count != 2'd2 || activate);

  always_ff @(posedge clk) begin
    if (accept && !write_slot) waiting_0 <= param_track;
    if (accept && write_slot)  waiting_1 <= param_track;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending_count <= 2'd0;
      write_slot    <= 1'b0;
      read_slot     <= 1'b0;
    end else begin
      if (accept)   write_slot <= !write_slot;
      if (activate) read_slot  <= !read_slot;
      case ({accept, activate})
        2'b10:   pending_count <= pending_count + 2'd1;
        2'b01:   pending_count <= pending_count - 2'd1;
        default: ;
      endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)           active <= '0;
    else if (activate) active <= head;

  always_ff @(posedge clk or posedge rst)
    if (rst) activated <= 1'b0;
    else     activated <= activate;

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
  logic [2*SAMPLE_WIDTH-1:0]      gain_hop [5];  // {gain_q, gain_i}, loaded at stage 2k + 2

  remod_fused_adder #(.WIDTH(32), .MODE(2)) phase_adder (
    .a(phase_acc), .a_control({32{activated}}), .b(active.phase), .b_control(freq_acc[55:24]),
    .carry_in(1'b0), .sum(phase_next)
  );

  remod_fused_adder #(.WIDTH(56), .MODE(2)) freq_adder (
    .a(freq_acc), .a_control({56{activated}}), .b({active.freq, 24'd0}), .b_control(56'(active.rate)),
    .carry_in(1'b0), .sum(freq_next)
  );

  always_ff @(posedge clk)
    if (stage_valid[1]) begin
      phase_acc <= phase_next;
      freq_acc  <= freq_next;
    end

  // The gain is taken at stage 2, the last cycle before the next request can activate a record
  always_ff @(posedge clk) begin
    stage_enable <= entry_enable[ENTRY_STAGES-1];
    position_c   <= {stage_index[1], 6'b000000} - active.peak;
    tag_ahead_c  <= active.tag_ahead;
    if (stage_valid[2]) gain_hop[0] <= {active.gain_q, active.gain_i};
    for (int k = 1; k < 5; k++)
      if (stage_valid[2*k+2]) gain_hop[k] <= gain_hop[k-1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_on <= '0;
    else     stage_on <= {stage_on[LAST_STAGE-1:2], stage_valid[1] && stage_enable && active.enable};

  // WINDOW AND TABLE ADDRESSES
  logic [13:0]          symbol_offset;
  logic [TAG_WIDTH-1:0] newest_d;
  logic [8:0]           address_a_d;
  logic [8:0]           address_b_d;
  logic [10:0]          phase_hop [4];  // phase[31:21], loaded at stage 2k + 2

  assign symbol_offset = position_c[INDEX_WIDTH+5:8];

  always_ff @(posedge clk) begin
    newest_d    <= tag_ahead_c + {{2{symbol_offset[13]}}, symbol_offset};
    address_a_d <= {1'b0, position_c[7:0]};
    address_b_d <= 9'd256 - {1'b0, position_c[7:0]};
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
  logic [15:9]          newest_slot_e;
  logic [8:0]           address_a_e;
  logic [8:0]           address_b_e;
  logic [8:0]           address_b_f;

  assign advance_by = newest_d - last_newest;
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
    newest_slot_e <= newest_d[15:9];
    address_a_e   <= address_a_d;
    address_b_e   <= address_b_d;
    address_b_f   <= address_b_e;
  end

  // BLOCK RAMS
  // The buffer holds {life, tag[15:9], Q, I} by tag[8:0]. The sine is kept as a full wave in
  // two more EBRs, so both ports read without negation and each multiplier sees cos and sin in
  // consecutive cycles.
  logic [17:0]                buffer [512];
  logic [8:0]                 port_a_address;
  logic [17:0]                port_a_data;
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
    for (int k = 0; k < 512; k++) buffer[k] = '0;
    for (int p = 0; p < 2048; p++) begin
      wave_low[p]          = wave_value(p)[8:0];
      wave_high[p ^ 1024]  = wave_value(p)[17:9];
    end
    for (int k = 0; k < 512; k++) pulse_rom[k] = (k < PULSE_WORDS) ? PULSE[k] : '0;
  end

  // Port A reads cos then sin, port B sin then cos, a quarter turn being 512 entries
  assign port_a_address = fetch_now ? newest_d[8:0] : write_address;
  assign wave_a_address = {phase_hop[3][10:9] + 2'(stage_valid[9]), phase_hop[3][8:0]};
  assign wave_b_address = {phase_hop[3][10:9] + 2'(stage_valid[10]), phase_hop[3][8:0]};
  assign pulse_address  = stage_valid[4] ? address_a_e : address_b_f;

  always_ff @(posedge clk)
    if (write_now) buffer[port_a_address] <= {life, write_data};
    else           port_a_data <= buffer[port_a_address];

  // The upper half is stored half a turn on, so the two EBRs differ in their address nets.
  // With identical nets the static placer never pulls them apart.
  always_ff @(posedge clk) begin
    wave_a_data <= {wave_high[wave_a_address ^ 11'h400], wave_low[wave_a_address]};
    wave_b_data <= {wave_high[wave_b_address ^ 11'h400], wave_low[wave_b_address]};
  end

  always_ff @(posedge clk) pulse_data <= pulse_rom[pulse_address];

  // RAM OUTPUT REGISTERS
  logic [17:0]        entry_f;
  logic signed [17:0] trig_a;
  logic signed [17:0] trig_b;
  logic               fetch_f;
  logic               flush_f;
  logic [15:9]        newest_slot_f;

  always_ff @(posedge clk) begin
    entry_f       <= port_a_data;
    trig_a        <= wave_a_data;
    trig_b        <= wave_b_data;
    fetch_f       <= fetch_e;
    flush_f       <= flush_e;
    newest_slot_f <= newest_slot_e;
  end

  // SYMBOL WINDOW
  // Slot 0 holds the oldest symbol of the window, slot 15 the newest.
  logic [7:0]           slot_value [WINDOW];
  logic [WINDOW-1:0]    slot_valid;
  logic                 entry_ok;
  logic                 shift_window;

  assign entry_ok     = entry_f[17:15] == life && entry_f[14:8] == newest_slot_f;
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

  always_ff @(posedge clk)
    if (shift_window) begin
      negative_count_i <= (flush_f ? 5'd0 : negative_count_i - 5'(slot_value[0][3]))
                          + 5'(entry_ok && entry_f[3]);
      negative_count_q <= (flush_f ? 5'd0 : negative_count_q - 5'(slot_value[0][7]))
                          + 5'(entry_ok && entry_f[7]);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_late <= '0;
    else     stage_late <= {stage_late[LAST_STAGE-1:7], stage_valid[6] && !(&slot_valid)};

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

  for (genvar tap = 0; tap < HALF; tap++) begin : gen_tap
    localparam int W = TAP_WIDTH[tap] + 3;
    logic signed [W-1:0] coefficient;
    logic signed [W-1:0] doubled;
    logic [7:0]          operand;
    logic [W-1:0]        rows_i_sum;
    logic [W-1:0]        rows_q_sum;
    logic [W-1:0]        quadrupled;
    logic [W-1:0]        product_i_sum;
    logic [W-1:0]        product_q_sum;

    assign coefficient = W'(signed'(coeff_mac[TAP_OFFSET[tap] +: TAP_WIDTH[tap]]));
    assign doubled     = coefficient <<< 1;
    assign quadrupled  = coefficient <<< 2;
    assign operand     = stage_valid[7] ? slot_value[HALF + tap] : slot_value[HALF - 1 - tap];

    remod_fused_adder #(.WIDTH(W)) rows_i_adder (
      .a(coefficient), .a_control({W{operand[0]}}), .b(doubled), .b_control({W{operand[1]}}),
      .carry_in(1'b0), .sum(rows_i_sum)
    );
    remod_fused_adder #(.WIDTH(W)) rows_q_adder (
      .a(coefficient), .a_control({W{operand[4]}}), .b(doubled), .b_control({W{operand[5]}}),
      .carry_in(1'b0), .sum(rows_q_sum)
    );

    remod_fused_adder #(.WIDTH(W)) product_i_adder (
      .a(rows_i_sum), .a_control('1), .b(quadrupled), .b_control({W{operand[2]}}),
      .carry_in(1'b0), .sum(product_i_sum)
    );
    remod_fused_adder #(.WIDTH(W)) product_q_adder (
      .a(rows_q_sum), .a_control('1), .b(quadrupled), .b_control({W{operand[6]}}),
      .carry_in(1'b0), .sum(product_q_sum)
    );

    always_ff @(posedge clk) begin
      product_i[tap]  <= SUM_WIDTH'(signed'(product_i_sum));
      product_q[tap]  <= SUM_WIDTH'(signed'(product_q_sum));
      negative_i[tap] <= operand[3];
      negative_q[tap] <= operand[7];
    end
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

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    remod_fused_adder #(.WIDTH(15), .MODE(1)) upper_i_adder (
      .a(15'(product_i[2*pair])), .a_control({15{negative_i[2*pair]}}),
      .b(15'(product_i[2*pair+1])), .b_control({15{negative_i[2*pair+1]}}), .carry_in(1'b0),
      .sum(upper_pair_i_sum[pair])
    );
    remod_fused_adder #(.WIDTH(15), .MODE(1)) upper_q_adder (
      .a(15'(product_q[2*pair])), .a_control({15{negative_q[2*pair]}}),
      .b(15'(product_q[2*pair+1])), .b_control({15{negative_q[2*pair+1]}}), .carry_in(1'b0),
      .sum(upper_pair_q_sum[pair])
    );
    remod_fused_adder #(.WIDTH(10), .MODE(1)) lower_i_adder (
      .a(10'(product_i[4+2*pair])), .a_control({10{negative_i[4+2*pair]}}),
      .b(10'(product_i[5+2*pair])), .b_control({10{negative_i[5+2*pair]}}), .carry_in(1'b0),
      .sum(lower_pair_i_sum[pair])
    );
    remod_fused_adder #(.WIDTH(10), .MODE(1)) lower_q_adder (
      .a(10'(product_q[4+2*pair])), .a_control({10{negative_q[4+2*pair]}}),
      .b(10'(product_q[5+2*pair])), .b_control({10{negative_q[5+2*pair]}}), .carry_in(1'b0),
      .sum(lower_pair_q_sum[pair])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      upper_pair_i[k] <= upper_pair_i_sum[k];
      upper_pair_q[k] <= upper_pair_q_sum[k];
      lower_pair_i[k] <= lower_pair_i_sum[k];
      lower_pair_q[k] <= lower_pair_q_sum[k];
    end
    upper_i <= upper_pair_i[0] + upper_pair_i[1];
    upper_q <= upper_pair_q[0] + upper_pair_q[1];
    lower_i <= lower_pair_i[0] + lower_pair_i[1];
    lower_q <= lower_pair_q[0] + lower_pair_q[1];
    half_i  <= SUM_WIDTH'(upper_i) + SUM_WIDTH'(lower_i);
    half_q  <= SUM_WIDTH'(upper_q) + SUM_WIDTH'(lower_q);
  end

  // One adder per dimension serves both halves of a request
  remod_fused_adder #(.WIDTH(18), .MODE(4)) pulse_i_adder (
    .a(18'(half_i)), .a_control({18{stage_valid[10]}}), .b(18'(restore_i[10])), .b_control(pulse_acc_i),
    .carry_in(1'b0), .sum(pulse_next_i)
  );
  remod_fused_adder #(.WIDTH(18), .MODE(4)) pulse_q_adder (
    .a(18'(half_q)), .a_control({18{stage_valid[10]}}), .b(18'(restore_q[10])), .b_control(pulse_acc_q),
    .carry_in(1'b0), .sum(pulse_next_q)
  );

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

  remod_fused_adder #(.WIDTH(35), .MODE(1)) k_adder (
    .a(35'(rotate_b)), .a_control({35{stage_valid[12]}}), .b(35'(rotate_a)), .b_control('0),
    .carry_in(stage_valid[12]), .sum(k_sum)
  );

  always_ff @(posedge clk) k_value <= k_sum[34:17];

  always_ff @(posedge clk) begin
    scale_i    <= k_value * pulse_i;
    scale_q    <= k_value * pulse_q;
    scale_i_d1 <= scale_i;
    scale_i_d2 <= scale_i_d1;
    scale_q_d1 <= scale_q;
  end

  remod_fused_adder #(.WIDTH(34), .MODE(3)) out_adder (
    .a(34'(scale_q_d1)), .a_control({34{stage_valid[16]}}), .b(34'(scale_i_d2)), .b_control(34'(scale_i)),
    .carry_in(stage_valid[16]), .sum(out_sum)
  );

  always_ff @(posedge clk) full <= out_sum;

  // OUTPUT
  // Written as a sign test so that each output bit is one LUT
  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate(input logic signed [21:0] value);
    logic in_range;
    in_range = &value[21:17] || !(|value[21:17]);
    return in_range ? value[SAMPLE_WIDTH-1:0] : {value[21], {(SAMPLE_WIDTH-1){!value[21]}}};
  endfunction

  logic signed [21:0]             rounded;
  logic signed [SAMPLE_WIDTH-1:0] limited;
  logic                           out_strobe;
  logic signed [SAMPLE_WIDTH-1:0] out_i;
  logic signed [SAMPLE_WIDTH-1:0] out_q;

  assign rounded = full[33:12] + 22'(full[11]);
  assign limited = saturate(rounded);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_strobe <= 1'b0;
      late_event <= 1'b0;
    end else begin
      out_strobe <= stage_valid[LAST_STAGE];
      late_event <= stage_valid[LAST_STAGE] && stage_on[LAST_STAGE] && stage_late[LAST_STAGE];
    end

  always_ff @(posedge clk) begin
    if (stage_valid[LAST_STAGE-1]) out_q <= stage_on[LAST_STAGE-1] ? limited : '0;
    if (stage_valid[LAST_STAGE])   out_i <= stage_on[LAST_STAGE] ? limited : '0;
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
        else $error("remodulator %0d/%0d: parameter record for index %h dropped", LINK, STAGE, param_track.index);
      assert (!(symbol_valid && write_pending && !write_now))
        else $error("remodulator %0d/%0d: symbol records closer than two cycles", LINK, STAGE);
    end
`endif

endmodule
