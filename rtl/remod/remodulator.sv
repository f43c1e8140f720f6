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
  // Only the valid and enable bits shift. The request index waits in a distributed-RAM
  // queue, read at activation and at the output, which holds at most 12 requests.
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_WIDTH = $clog2(QUEUE_DEPTH);

  logic [ENTRY_STAGES-1:0] entry_valid;
  logic [ENTRY_STAGES-1:0] entry_enable;
  logic [INDEX_WIDTH-1:0]  index_queue [QUEUE_DEPTH];
  logic [QUEUE_WIDTH-1:0]  index_write;
  logic [QUEUE_WIDTH-1:0]  activation_slot;
  logic [QUEUE_WIDTH-1:0]  output_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) entry_valid <= '0;
    else     entry_valid <= {entry_valid[ENTRY_STAGES-2:0], request.strobe};

  always_ff @(posedge clk) begin
    entry_enable <= {entry_enable[ENTRY_STAGES-2:0], enable};
    if (request.strobe) index_queue[index_write] <= request.index;
  end

  // Stage k of the pipe holds the request that reached activation k cycles ago
  logic [LAST_STAGE:0]    stage_valid;
  logic [INDEX_WIDTH-1:0] stage_index [2];

  assign stage_valid[0] = entry_valid[ENTRY_STAGES-1];
  assign stage_index[0] = index_queue[activation_slot];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_valid[LAST_STAGE:1] <= '0;
      index_write               <= '0;
      activation_slot           <= '0;
      output_slot               <= '0;
    end else begin
      stage_valid[LAST_STAGE:1] <= stage_valid[LAST_STAGE-1:0];
      if (request.strobe)             index_write     <= index_write + 1'b1;
      if (stage_valid[0])             activation_slot <= activation_slot + 1'b1;
      if (stage_valid[LAST_STAGE])    output_slot     <= output_slot + 1'b1;
    end

  always_ff @(posedge clk) stage_index[1] <= stage_index[0];

  // PARAMETER QUEUE
  logic       param_valid;
  track_t     param_track;
  track_t     pending [2];
  track_t     head;
  logic [1:0] pending_count;
  logic       write_slot;
  logic       read_slot;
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
  assign head       = pending[read_slot];
  assign since_head = stage_index[0] - head.index;
  assign activate   = stage_valid[0] && pending_count != 2'd0 && !since_head[INDEX_WIDTH-1];

  always_ff @(posedge clk)
    if (param_valid && (pending_count != 2'd2 || activate)) pending[write_slot] <= param_track;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending_count <= 2'd0;
      write_slot    <= 1'b0;
      read_slot     <= 1'b0;
    end else begin
      if (param_valid && (pending_count != 2'd2 || activate)) write_slot <= !write_slot;
      if (activate) read_slot <= !read_slot;
      case ({param_valid && (pending_count != 2'd2 || activate), activate})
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
  logic [INDEX_WIDTH+5:0]         position_c;
  logic [TAG_WIDTH-1:0]           tag_ahead_c;
  logic [31:0]                    phase_acc;
  logic [55:0]                    freq_acc;
  logic                           stage_enable;
  logic [LAST_STAGE:2]            stage_on;
  logic [2*SAMPLE_WIDTH-1:0]      gain_queue [QUEUE_DEPTH];  // {gain_q, gain_i} from stage 1 to stage 11
  logic [QUEUE_WIDTH-1:0]         gain_write;
  logic [QUEUE_WIDTH-1:0]         gain_read;
  logic signed [SAMPLE_WIDTH-1:0] gain_i_late;
  logic signed [SAMPLE_WIDTH-1:0] gain_q_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase_acc <= '0;
      freq_acc  <= '0;
    end else if (stage_valid[1]) begin
      if (activated) begin
        phase_acc <= active.phase;
        freq_acc  <= {active.freq, 24'd0};
      end else begin
        phase_acc <= phase_acc + freq_acc[55:24];
        freq_acc  <= freq_acc + 56'(active.rate);
      end
    end

  always_ff @(posedge clk) begin
    stage_enable   <= entry_enable[ENTRY_STAGES-1];
    position_c     <= {stage_index[1], 6'b000000} - active.peak;
    tag_ahead_c    <= active.tag_ahead;
    if (stage_valid[1]) gain_queue[gain_write] <= {active.gain_q, active.gain_i};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gain_write <= '0;
      gain_read  <= '0;
    end else begin
      if (stage_valid[1])  gain_write <= gain_write + 1'b1;
      if (stage_valid[11]) gain_read  <= gain_read + 1'b1;
    end

  assign {gain_q_late, gain_i_late} = gain_queue[gain_read];

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_on <= '0;
    else     stage_on <= {stage_on[LAST_STAGE-1:2], stage_valid[1] && stage_enable && active.enable};

  // WINDOW AND TABLE ADDRESSES
  logic [13:0]          symbol_offset;
  logic [TAG_WIDTH-1:0] newest_d;
  logic [8:0]           address_a_d;
  logic [8:0]           address_b_d;
  logic [8:0]           phase_index;
  logic [1:0]           quadrant;
  logic [8:0]           cos_address [3:7];
  logic [8:0]           sin_address [3:8];
  logic [9:3]           cos_negate;
  logic [10:3]          sin_negate;

  assign symbol_offset = position_c[INDEX_WIDTH+5:8];
  assign quadrant      = phase_acc[31:30];
  assign phase_index   = phase_acc[29:21];

  always_ff @(posedge clk) begin
    newest_d       <= tag_ahead_c + {{2{symbol_offset[13]}}, symbol_offset};
    address_a_d    <= {1'b0, position_c[7:0]};
    address_b_d    <= 9'd256 - {1'b0, position_c[7:0]};
    cos_address[3] <= quadrant[0] ? phase_index : ~phase_index;
    cos_negate[3]  <= quadrant[0] ^ quadrant[1];
    sin_address[3] <= quadrant[0] ? ~phase_index : phase_index;
    sin_negate[3]  <= quadrant[1];
    for (int k = 4; k <= 7; k++) cos_address[k] <= cos_address[k-1];
    for (int k = 4; k <= 8; k++) sin_address[k] <= sin_address[k-1];
    cos_negate[9:4]  <= cos_negate[8:3];
    sin_negate[10:4] <= sin_negate[9:3];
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
  // Words 0-511 hold {life, tag[15:9], Q, I} by tag[8:0], words 512-1023 the quarter-wave sine.
  logic [17:0]                buffer [1024];
  logic [9:0]                 port_a_address;
  logic [17:0]                port_a_data;
  logic [9:0]                 port_b_address;
  logic [17:0]                port_b_data;
  logic [PULSE_WORD_BITS-1:0] pulse_rom [512];
  logic [8:0]                 pulse_address;
  logic [PULSE_WORD_BITS-1:0] pulse_data;

  initial begin
    for (int k = 0; k < 512; k++) buffer[k] = '0;
    for (int k = 0; k < 512; k++) buffer[512 + k] = SINE[k];
    for (int k = 0; k < 512; k++) pulse_rom[k] = (k < PULSE_WORDS) ? PULSE[k] : '0;
  end

  assign port_a_address = fetch_now ? {1'b0, newest_d[8:0]} : {1'b0, write_address};
  assign port_b_address = stage_valid[7] ? {1'b1, cos_address[7]} : {1'b1, sin_address[8]};
  assign pulse_address  = stage_valid[4] ? address_a_e : address_b_f;

  always_ff @(posedge clk)
    if (write_now) buffer[port_a_address] <= {life, write_data};
    else           port_a_data <= buffer[port_a_address];

  always_ff @(posedge clk) port_b_data <= buffer[port_b_address];

  always_ff @(posedge clk) pulse_data <= pulse_rom[pulse_address];

  // RAM OUTPUT REGISTERS
  logic [17:0]        entry_f;
  logic signed [17:0] trig_f;
  logic               fetch_f;
  logic               flush_f;
  logic [15:9]        newest_slot_f;

  always_ff @(posedge clk) begin
    entry_f       <= port_a_data;
    trig_f        <= port_b_data;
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
  // of negative symbols is added once per request.
  logic [LAST_STAGE:7] stage_late;
  logic [4:0]          restore_i [7:10];
  logic [4:0]          restore_q [7:10];

  function automatic logic [4:0] count_negative(input logic [WINDOW-1:0] negative);
    logic [4:0] count;
    count = '0;
    for (int k = 0; k < WINDOW; k++) count = count + 5'(negative[k]);
    return count;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_late <= '0;
    else     stage_late <= {stage_late[LAST_STAGE-1:7], stage_valid[6] && !(&slot_valid)};

  always_ff @(posedge clk) begin
    logic [WINDOW-1:0] negative_i;
    logic [WINDOW-1:0] negative_q;
    for (int k = 0; k < WINDOW; k++) begin
      negative_i[k] = slot_value[k][3];
      negative_q[k] = slot_value[k][7];
    end
    restore_i[7] <= count_negative(negative_i);
    restore_q[7] <= count_negative(negative_q);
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
      .a(coefficient), .a_control({W{operand[0]}}), .b(doubled), .b_control({W{operand[1]}}), .sum(rows_i_sum)
    );
    remod_fused_adder #(.WIDTH(W)) rows_q_adder (
      .a(coefficient), .a_control({W{operand[4]}}), .b(doubled), .b_control({W{operand[5]}}), .sum(rows_q_sum)
    );

    remod_fused_adder #(.WIDTH(W)) product_i_adder (
      .a(rows_i_sum), .a_control('1), .b(quadrupled), .b_control({W{operand[2]}}), .sum(product_i_sum)
    );
    remod_fused_adder #(.WIDTH(W)) product_q_adder (
      .a(rows_q_sum), .a_control('1), .b(quadrupled), .b_control({W{operand[6]}}), .sum(product_q_sum)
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
  logic signed [SUM_WIDTH-1:0] first_half_i;
  logic signed [SUM_WIDTH-1:0] first_half_q;
  logic signed [17:0]          pulse_sum_i;  // held one more stage, so the next request can start its sum
  logic signed [17:0]          pulse_sum_q;
  logic signed [17:0]          pulse_i;
  logic signed [17:0]          pulse_q;

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    remod_fused_adder #(.WIDTH(15), .INVERT(1'b1)) upper_i_adder (
      .a(15'(product_i[2*pair])), .a_control({15{negative_i[2*pair]}}),
      .b(15'(product_i[2*pair+1])), .b_control({15{negative_i[2*pair+1]}}), .sum(upper_pair_i_sum[pair])
    );
    remod_fused_adder #(.WIDTH(15), .INVERT(1'b1)) upper_q_adder (
      .a(15'(product_q[2*pair])), .a_control({15{negative_q[2*pair]}}),
      .b(15'(product_q[2*pair+1])), .b_control({15{negative_q[2*pair+1]}}), .sum(upper_pair_q_sum[pair])
    );
    remod_fused_adder #(.WIDTH(10), .INVERT(1'b1)) lower_i_adder (
      .a(10'(product_i[4+2*pair])), .a_control({10{negative_i[4+2*pair]}}),
      .b(10'(product_i[5+2*pair])), .b_control({10{negative_i[5+2*pair]}}), .sum(lower_pair_i_sum[pair])
    );
    remod_fused_adder #(.WIDTH(10), .INVERT(1'b1)) lower_q_adder (
      .a(10'(product_q[4+2*pair])), .a_control({10{negative_q[4+2*pair]}}),
      .b(10'(product_q[5+2*pair])), .b_control({10{negative_q[5+2*pair]}}), .sum(lower_pair_q_sum[pair])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      upper_pair_i[k] <= upper_pair_i_sum[k];
      upper_pair_q[k] <= upper_pair_q_sum[k];
      lower_pair_i[k] <= lower_pair_i_sum[k];
      lower_pair_q[k] <= lower_pair_q_sum[k];
    end
    upper_i      <= upper_pair_i[0] + upper_pair_i[1];
    upper_q      <= upper_pair_q[0] + upper_pair_q[1];
    lower_i      <= lower_pair_i[0] + lower_pair_i[1];
    lower_q      <= lower_pair_q[0] + lower_pair_q[1];
    half_i       <= SUM_WIDTH'(upper_i) + SUM_WIDTH'(lower_i);
    half_q       <= SUM_WIDTH'(upper_q) + SUM_WIDTH'(lower_q);
    first_half_i <= half_i + SUM_WIDTH'(restore_i[10]);
    first_half_q <= half_q + SUM_WIDTH'(restore_q[10]);
    if (stage_valid[11]) begin
      pulse_sum_i <= 18'(first_half_i) + 18'(half_i);
      pulse_sum_q <= 18'(first_half_q) + 18'(half_q);
    end
    if (stage_valid[12]) begin
      pulse_i <= pulse_sum_i;
      pulse_q <= pulse_sum_q;
    end
  end

  // ROTATION AND GAIN
  // Four multipliers serve two complex products per request, the gain times the oscillator
  // at stage 12 and that times the pulse sum at stage 15. The odd distance keeps them apart
  // as long as requests come on one cycle parity.
  logic signed [17:0] cos_value;
  logic signed [17:0] sin_value;
  logic signed [17:0] mult_a [4];
  logic signed [17:0] mult_b [4];
  logic signed [35:0] mult_p [4];
  logic signed [36:0] diff_re;
  logic signed [36:0] diff_im;
  logic signed [36:0] full_re;
  logic signed [36:0] full_im;
  logic signed [17:0] k_i;
  logic signed [17:0] k_q;

  always_ff @(posedge clk) begin
    if (stage_valid[9])  cos_value <= cos_negate[9] ? -trig_f : trig_f;
    if (stage_valid[10]) sin_value <= sin_negate[10] ? -trig_f : trig_f;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[11]) begin
      mult_a[0] <= gain_i_late; mult_b[0] <= cos_value;
      mult_a[1] <= gain_q_late; mult_b[1] <= sin_value;
      mult_a[2] <= gain_i_late; mult_b[2] <= sin_value;
      mult_a[3] <= gain_q_late; mult_b[3] <= cos_value;
    end else if (stage_valid[14]) begin
      mult_a[0] <= k_i; mult_b[0] <= pulse_i;
      mult_a[1] <= k_q; mult_b[1] <= pulse_q;
      mult_a[2] <= k_i; mult_b[2] <= pulse_q;
      mult_a[3] <= k_q; mult_b[3] <= pulse_i;
    end
    for (int k = 0; k < 4; k++) mult_p[k] <= mult_a[k] * mult_b[k];
  end

  assign diff_re = 37'(mult_p[0]) - 37'(mult_p[1]);
  assign diff_im = 37'(mult_p[2]) + 37'(mult_p[3]);

  always_ff @(posedge clk) begin
    if (stage_valid[13]) begin
      k_i <= diff_re[34:17];
      k_q <= diff_im[34:17];
    end
    if (stage_valid[16]) begin
      full_re <= diff_re;
      full_im <= diff_im;
    end
  end

  // OUTPUT
  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd131071)       return 18'sd131071;
    else if (value < -22'sd131072) return -18'sd131072;
    else                           return value[SAMPLE_WIDTH-1:0];
  endfunction

  logic signed [21:0]             rounded_i;
  logic signed [21:0]             rounded_q;
  logic                           out_strobe;
  logic [INDEX_WIDTH-1:0]         out_index;
  logic signed [SAMPLE_WIDTH-1:0] out_i;
  logic signed [SAMPLE_WIDTH-1:0] out_q;

  assign rounded_i = full_re[33:12] + 22'(full_re[11]);
  assign rounded_q = full_im[33:12] + 22'(full_im[11]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_strobe <= 1'b0;
      late_event <= 1'b0;
    end else begin
      out_strobe <= stage_valid[LAST_STAGE];
      late_event <= stage_valid[LAST_STAGE] && stage_on[LAST_STAGE] && stage_late[LAST_STAGE];
    end

  always_ff @(posedge clk) begin
    if (stage_valid[LAST_STAGE]) out_index <= index_queue[output_slot];
    out_i     <= stage_on[LAST_STAGE] ? saturate(rounded_i) : '0;
    out_q     <= stage_on[LAST_STAGE] ? saturate(rounded_q) : '0;
  end

  assign remodulated = '{strobe: out_strobe, index: out_index, i: out_i, q: out_q};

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
