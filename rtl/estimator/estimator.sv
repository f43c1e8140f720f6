// Delay, Doppler and gain estimator of one link.
module estimator
  import fsic_pkg::*;
  import sequences_pkg::*;
  import estimator_bias_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic           clk,
  input  logic           rst,
  input  sample_stream_t pass_input [PASSES],
  input  demod_meas_t    meas [PASSES],
  input  logic           enable,
  input  logic [3:0]     slots_per_frame,
  output demod_assist_t  assist [PASSES],
  output remod_param_t   param [STAGES],
  output logic           acquired,
  output logic [2:0]     state
);

  localparam logic [63:0] REGULAR = REGULAR_PILOT[LINK];
  localparam logic [63:0] FRAME_START = FRAME_START_PILOT[LINK];
  localparam logic signed [17:0] SLOPE_REGULAR = 18'(bias_slope(LINK, 1'b0));
  localparam logic signed [17:0] SLOPE_FRAME = 18'(bias_slope(LINK, 1'b1));

  localparam int TIMING_BLOCKS = 8;
  localparam int COARSE_END = 71;       // last of the 64 coarse blocks
  localparam int LAST_BLOCK = 79;       // last of the 8 fine blocks
  localparam int CONSUME_OFFSET = 512;
  localparam int RECORD_LEAD = 256;
  localparam int ASSIST_DELAY = 256;
  localparam int ENABLE_COUNT = 4;
  localparam logic signed [15:0] HIGH_SNR = 16'sd3584;    // 14 dB in 8.8
  localparam logic signed [15:0] MIDDLE_SNR = 16'sd2816;  // 11 dB
  localparam int LOST_SLOTS = 32;
  localparam int START_SLOTS = 64;
  localparam logic signed [23:0] FREQ_LIMIT = 24'sh7f_ffff;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    SEARCH = 3'd1,
    TIMING = 3'd2,
    COARSE = 3'd3,
    FINE   = 3'd4,
    WAIT   = 3'd5,
    TRACK  = 3'd6
  } mode_t;

  typedef enum logic [5:0] {
    F_IDLE,
    F_ARGMAX, F_SHIFT,
    F_FIRST, F_FIRST2, F_GAP, F_SECOND, F_BLOCK, F_EARLY, F_LATE, F_SIDE, F_SUMS, F_SUMS2, F_SUMS3,
    F_SPREAD, F_SIGN, F_SHIFTED, F_DIVIDE, F_BIAS, F_BIAS2, F_BIAS3,
    F_FINISH, F_FINISH2, F_FRAMES, F_FINISH3, F_FINISH4, F_FINISH5, F_FINISH6, F_FINISH7, F_FINISH8,
    F_PREDICT, F_PREDICT2, F_PREDICT3, F_PREDICT4, F_VECTOR, F_VECTOR2, F_ERROR, F_PRODUCT, F_PRODUCT2,
    F_STEPS, F_UPDATE, F_MOVE, F_ANCHOR, F_WAIT, F_COMMIT,
    F_RECORD, F_RECORD2, F_RECORD3, F_RECORD4, F_EMIT
  } step_t;

  typedef struct packed {
    logic [15:0]        tag;
    logic signed [15:0] snr;
  } head_t;

  typedef struct packed {
    logic [15:0]        index;
    logic [7:0]         frac;
    logic signed [17:0] pilot_i;
    logic signed [17:0] pilot_q;
    logic [31:0]        phase;
  } stored_t;

  typedef struct packed {
    logic               enable;
    logic [15:0]        index;
    logic [6:0]         slot;
    logic [3:0]         frame_slot;
    logic [15:0]        delay_int;
    logic [7:0]         delay_frac;
    logic [31:0]        phase;
    logic signed [23:0] freq;
    logic signed [17:0] gain;
  } record_t;

  function automatic logic signed [15:0] difference(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b);
  endfunction

  function automatic logic [3:0] next_frame_slot(input logic [3:0] frame_slot, input logic [3:0] slots);
    return frame_slot + 4'd1 >= slots ? 4'd0 : frame_slot + 4'd1;
  endfunction

  // Squares come from a table so that they stay out of the multipliers.
  typedef logic [12:0] square_table_t [65];
  function automatic square_table_t build_squares();
    for (int v = 0; v < 65; v++) build_squares[v] = 13'(v * v);
  endfunction
  localparam square_table_t SQUARES = build_squares();

  function automatic logic [12:0] square(input logic signed [7:0] value);
    logic [6:0] size;
    size = value < 0 ? 7'(-value) : 7'(value);
    return size > 7'd64 ? 13'd0 : SQUARES[size];
  endfunction

  mode_t mode;
  (* fsm_encoding = "one-hot" *) step_t step;
  logic  busy;
  assign busy = step != F_IDLE;

  logic [3:0] slots;
  assign slots = (slots_per_frame == 4'd0 || slots_per_frame > 4'd12) ? 4'd12 : slots_per_frame;

  // INPUT REGISTERS
  logic           pass3_strobe, pass2_strobe, pass2d_strobe, pass2e_strobe;
  sample_stream_t pass3;
  logic [15:0]    pass2_index;
  logic           enable_in, enable_d, enable_e;
  logic [15:0]    index_d, index_e;
  logic [15:0]    event_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pass3_strobe <= 1'b0;
      pass2_strobe <= 1'b0;
      pass2d_strobe <= 1'b0;
      pass2e_strobe <= 1'b0;
    end else begin
      pass3_strobe <= pass_input[2].strobe;
      pass2_strobe <= pass_input[1].strobe;
      pass2d_strobe <= pass2_strobe;
      pass2e_strobe <= pass2d_strobe;
    end
  end

  always_ff @(posedge clk) begin
    pass3 <= pass_input[2];
    pass2_index <= pass_input[1].index;
    enable_in <= enable;
    enable_d <= enable_in;
    enable_e <= enable_d;
    index_d <= pass2_index;
    index_e <= index_d;
  end

  // BOXCAR AND SIGN DELAY LINE
  logic signed [17:0] history_i [3];
  logic signed [17:0] history_q [3];
  logic signed [19:0] boxcar_i, boxcar_q;
  logic [1:0]         signs [125];
  logic [7:0]         fill;
  logic [15:0]        index1;
  logic               enable1, path1, full1;
  logic [6:0]         valid;                  // pipeline position of the newest sample

  wire signed [19:0] sum_i = (20'(pass3.i) + 20'(history_i[0])) + (20'(history_i[1]) + 20'(history_i[2]));
  wire signed [19:0] sum_q = (20'(pass3.q) + 20'(history_q[0])) + (20'(history_q[1]) + 20'(history_q[2]));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
      for (int k = 0; k < 125; k++) signs[k] <= '0;
      fill <= '0;
      valid <= '0;
    end else begin
      valid <= {valid[5:0], pass3_strobe};
      if (pass3_strobe) begin
        history_i <= '{pass3.i, history_i[0], history_i[1]};
        history_q <= '{pass3.q, history_q[0], history_q[1]};
        for (int k = 124; k > 0; k--) signs[k] <= signs[k-1];
        signs[0] <= {sum_q < 0, sum_i < 0};
        if (fill != 8'd128) fill <= fill + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass3_strobe) begin
      boxcar_i <= sum_i;
      boxcar_q <= sum_q;
      index1 <= pass3.index;
      enable1 <= enable_in;
      full1 <= fill >= 8'd127;
      path1 <= mode < WAIT;
    end
  end

  // SIGN CORRELATOR
  // The regular sequence is correlated in the first cycle of a sample and the frame-start
  // sequence in the second, on one popcount tree.
  logic [63:0] sequence_word;
  logic [63:0] word;
  logic [31:0] plus, minus;
  logic [6:0]  word_count;
  logic [5:0]  plus_count, minus_count;

  assign sequence_word = valid[1] ? FRAME_START : REGULAR;
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      word[2*k]   = sequence_word[2*k] ^ signs[124-4*k][0];
      word[2*k+1] = sequence_word[2*k+1] ^ signs[124-4*k][1];
      plus[k]     = sequence_word[2*k+1] ^ signs[124-4*k][0];
      minus[k]    = sequence_word[2*k] ^ signs[124-4*k][1];
    end
  end

  estimator_popcount popcount (
    .clk, .word, .plus, .minus, .word_count, .plus_count, .minus_count
  );

  logic signed [7:0] in_phase, quadrature;
  logic [13:0]       metric_regular, metric_frame;

  always_ff @(posedge clk) begin
    in_phase <= 8'sd64 - $signed({word_count, 1'b0});
    quadrature <= $signed({1'b0, plus_count, 1'b0}) - $signed({1'b0, minus_count, 1'b0});
    if (valid[3]) metric_regular <= {1'b0, square(in_phase)} + {1'b0, square(quadrature)};
    if (valid[4]) metric_frame <= {1'b0, square(in_phase)} + {1'b0, square(quadrature)};
  end

  // Sample attributes travel beside the metrics to the decision stage.
  logic [15:0] index_a, index_b, index_c;
  logic        enable_a, enable_b, enable_c, path_a, path_b, path_c, full_a, full_b, full_c;
  logic               window_c, window_first_c, window_last_c;
  logic [2:0]         window_offset_c;
  logic [15:0] block_end, tap_base;
  logic signed [15:0] window_distance;
  assign window_distance = difference(index_b, block_end);

  always_ff @(posedge clk) begin
    if (valid[1]) {index_a, enable_a, path_a, full_a} <= {index1, enable1, path1, full1};
    if (valid[3]) {index_b, enable_b, path_b, full_b} <= {index_a, enable_a, path_a, full_a};
    if (valid[4]) begin
      {index_c, enable_c, path_c, full_c} <= {index_b, enable_b, path_b, full_b};
      window_c <= (window_distance[15:2] == '0 && window_distance[1:0] != 2'd3) || &window_distance[15:1];
      window_first_c <= window_distance == -16'sd2;
      window_last_c <= window_distance == 16'sd2;
      window_offset_c <= 3'(window_distance + 16'sd2);
    end
  end

  // BLOCK ACCUMULATORS
  // Taps one sample early, on time and one sample late follow each other within a symbol.
  // Each sequence keeps its four complex sums in distributed RAM, one copy for the taps and one
  // that the sequencer reads, so that its state stays off the accumulation path.
  localparam int ACC_WIDTH = 26;

  logic [15:0]        tap_offset;
  logic               tap_valid, tap_first;
  logic [1:0]         tap_kind;
  logic [4:0]         tap_symbol;
  logic signed [19:0] hold_boxcar_i, hold_boxcar_q;
  logic [1:0]         fsm_address, tap_address;
  logic [2*ACC_WIDTH-1:0] acc_read [2];
  logic [2*ACC_WIDTH-1:0] acc_copy [2];
  logic signed [ACC_WIDTH-1:0] acc_i, acc_q;
  logic               acc_write, fsm_sequence;

  always_ff @(posedge clk) tap_base <= block_end - 16'd125;
  assign tap_offset = index1 - tap_base;
  assign acc_write = tap_valid && valid[3];
  assign tap_address = {tap_kind != 2'd1, tap_kind == 2'd1 ? tap_symbol[4] : tap_kind[1]};
  // The sequencer reads a registered copy, one cycle after it sets the address.
  always_ff @(posedge clk) begin
    acc_i <= $signed(acc_copy[fsm_sequence][2*ACC_WIDTH-1:ACC_WIDTH]);
    acc_q <= $signed(acc_copy[fsm_sequence][ACC_WIDTH-1:0]);
  end

  always_ff @(posedge clk)
    if (valid[1]) begin
      tap_valid <= (mode == COARSE || mode == FINE) && path1 && tap_offset[15:7] == '0 && tap_offset[1:0] != 2'd3;
      tap_kind <= tap_offset[1:0];
      tap_symbol <= tap_offset[6:2];
      tap_first <= tap_offset[1:0] == 2'd1 ? tap_offset[5:2] == 4'd0 : tap_offset[6:2] == 5'd0;
      hold_boxcar_i <= boxcar_i;
      hold_boxcar_q <= boxcar_q;
    end

  // Chains 0 to 3 form the derotated terms and chains 4 to 7 add them to the sums. A negated
  // operand is inverted in its chain and gets its one in a carry, the term's second one in
  // the accumulator chain that follows.
  localparam int CHAINS = 8;

  logic [ACC_WIDTH-1:0] chain_a [CHAINS];
  logic [ACC_WIDTH-1:0] chain_a_control [CHAINS];
  logic [ACC_WIDTH-1:0] chain_b [CHAINS];
  logic [ACC_WIDTH-1:0] chain_b_control [CHAINS];
  logic                 chain_carry [CHAINS];
  logic [ACC_WIDTH-1:0] chain_sum [CHAINS];
  logic [ACC_WIDTH-1:0] term [4];
  logic [3:0]           term_carry;

  for (genvar s = 0; s < 2; s++) begin : terms
    logic a, b;
    logic [ACC_WIDTH-1:0] old_i, old_q;
    logic [2*ACC_WIDTH-1:0] bank [4];
    logic [2*ACC_WIDTH-1:0] copy [4];

    assign a = s == 0 ? REGULAR[2*tap_symbol] : FRAME_START[2*tap_symbol];
    assign b = s == 0 ? REGULAR[2*tap_symbol+1] : FRAME_START[2*tap_symbol+1];

    // in phase, then quadrature
    assign chain_a[2*s] = ACC_WIDTH'(hold_boxcar_i);
    assign chain_a_control[2*s] = {ACC_WIDTH{a}};
    assign chain_b[2*s] = ACC_WIDTH'(hold_boxcar_q);
    assign chain_b_control[2*s] = {ACC_WIDTH{b}};
    assign chain_carry[2*s] = a;
    assign chain_a[2*s+1] = ACC_WIDTH'(hold_boxcar_q);
    assign chain_a_control[2*s+1] = {ACC_WIDTH{a}};
    assign chain_b[2*s+1] = ACC_WIDTH'(hold_boxcar_i);
    assign chain_b_control[2*s+1] = {ACC_WIDTH{!b}};
    assign chain_carry[2*s+1] = a;

    always_ff @(posedge clk) begin
      term[2*s] <= chain_sum[2*s];
      term[2*s+1] <= chain_sum[2*s+1];
      term_carry[2*s] <= b;
      term_carry[2*s+1] <= !b;
    end

    assign acc_read[s] = bank[tap_address];
    assign acc_copy[s] = copy[fsm_address];
    assign old_i = acc_read[s][2*ACC_WIDTH-1:ACC_WIDTH];
    assign old_q = acc_read[s][ACC_WIDTH-1:0];

    for (genvar c = 0; c < 2; c++) begin : sums
      assign chain_a[4+2*s+c] = c == 0 ? old_i : old_q;
      assign chain_a_control[4+2*s+c] = {ACC_WIDTH{!tap_first}};
      assign chain_b[4+2*s+c] = term[2*s+c];
      assign chain_b_control[4+2*s+c] = '1;
      assign chain_carry[4+2*s+c] = term_carry[2*s+c];
    end

    always_ff @(posedge clk)
      if (acc_write) begin
        bank[tap_address] <= {chain_sum[4+2*s], chain_sum[4+2*s+1]};
        copy[tap_address] <= {chain_sum[4+2*s], chain_sum[4+2*s+1]};
      end
  end

  // FUSED CARRY CHAINS
  // Chains below 4 add a ^ a_control and b ^ b_control, the others a & a_control and b & b_control.
  // Under FSIC_FUSED_CARRY the gates sit in the carry cells, whose generate is the first operand
  // because the second is zero where C and D are low.
`ifdef FSIC_FUSED_CARRY
  function automatic logic [15:0] chain_function(input logic invert);
    for (int k = 0; k < 16; k++)
      chain_function[k] = invert ? k[0] ^ k[1] ^ k[2] ^ k[3] : (k[0] & k[1]) ^ (k[2] & k[3]);
  endfunction

  localparam int CELLS = ACC_WIDTH / 2;

  for (genvar n = 0; n < CHAINS; n++) begin : chains
    localparam logic [15:0] FUNCTION = chain_function(n < 4);
    logic [CELLS:0] carry;
    assign carry[0] = chain_carry[n];
    for (genvar k = 0; k < CELLS; k++) begin : cells
      CCU2C #(.INIT0(FUNCTION), .INIT1(FUNCTION), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(carry[k]),
        .A0(chain_a[n][2*k]), .B0(chain_a_control[n][2*k]), .C0(chain_b[n][2*k]), .D0(chain_b_control[n][2*k]),
        .A1(chain_a[n][2*k+1]), .B1(chain_a_control[n][2*k+1]), .C1(chain_b[n][2*k+1]), .D1(chain_b_control[n][2*k+1]),
        .S0(chain_sum[n][2*k]), .S1(chain_sum[n][2*k+1]),
        .COUT(carry[k+1])
      );
    end
  end
`else
  for (genvar n = 0; n < CHAINS; n++) begin : chains
    if (n < 4) begin : invert
      assign chain_sum[n] = (chain_a[n] ^ chain_a_control[n]) + (chain_b[n] ^ chain_b_control[n])
                          + ACC_WIDTH'(chain_carry[n]);
    end else begin : gate
      assign chain_sum[n] = (chain_a[n] & chain_a_control[n]) + (chain_b[n] & chain_b_control[n])
                          + ACC_WIDTH'(chain_carry[n]);
    end
  end
`endif

  // CORDIC
  logic               cordic_start, cordic_done;
  logic signed [29:0] cordic_x, cordic_y, cordic_magnitude;
  logic [31:0]        cordic_angle;

  estimator_cordic cordic (
    .clk, .rst, .start(cordic_start), .x_in(cordic_x), .y_in(cordic_y),
    .done(cordic_done), .angle(cordic_angle), .magnitude(cordic_magnitude)
  );

  // MEASUREMENT RINGS
  // A measurement is written on the cycle it arrives. The selection below is three registers
  // deep and the track event is decided three cycles after its sample, so a sample never uses
  // a measurement that arrived with it.
  // Only passes 1 and 2 feed the track. Pass 3 measurements arrive D2 after the step that needs them.
  // Tag and SNR sit in their own small RAM for the selection at next_slot, and the sequencer reads
  // the chosen entry at slot during the step, so a measurement for that slot must not arrive while
  // its step runs (it arrives about 200 samples after its block, the step 512 samples after).
  // The payloads of both passes share one block RAM. Each arrival waits in its own register
  // until the write port is free, pass 1 first, which takes at most two cycles.
  logic       ring_locked [2][16];
  head_t      head [2];
  stored_t    arrived [2];
  logic [3:0] arrived_slot [2];
  logic [1:0] arrived_valid;
  logic       write_pass;
  logic [1:0] locked_q;
  logic [6:0] slot, next_slot;

  (* ram_style = "block" *) stored_t payloads [32];

  for (genvar p = 0; p < 2; p++) begin : rings
    head_t heads [16];
    always_ff @(posedge clk)
      if (meas[p].strobe) begin
        heads[meas[p].tag[12:9]] <= '{meas[p].tag, $signed(meas[p].snr)};
        arrived[p] <= '{meas[p].index, meas[p].frac, meas[p].pilot_i, meas[p].pilot_q, meas[p].phase};
        arrived_slot[p] <= meas[p].tag[12:9];
      end
    assign head[p] = heads[next_slot[3:0]];
  end

  assign write_pass = !arrived_valid[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arrived_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++)
        if (meas[p].strobe) arrived_valid[p] <= 1'b1;
        else if (arrived_valid[p] && write_pass == p[0]) arrived_valid[p] <= 1'b0;
    end
  end

  logic [1:0]         candidate;
  logic               one_over_zero;
  logic               chosen_valid, select_pass, select_q, high_q, middle_q, chosen_pass;
  logic [15:0]        tag_q [2];
  logic signed [15:0] snr_q [2];
  logic signed [15:0] snr_s [2];
  stored_t            chosen;

  // The chosen entry is read one cycle after the track event sets its pass and slot.
  always_ff @(posedge clk) begin
    if (arrived_valid[write_pass]) payloads[{write_pass, arrived_slot[write_pass]}] <= arrived[write_pass];
    chosen <= payloads[{chosen_pass, slot[3:0]}];
  end

  // later pass wins a tie
  assign select_pass = candidate[1] && (!candidate[0] || one_over_zero);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      tag_q[p] <= head[p].tag;
      snr_q[p] <= head[p].snr;
      locked_q[p] <= ring_locked[p][next_slot[3:0]];
      candidate[p] <= locked_q[p] && tag_q[p] == {next_slot, 9'd0};
    end
    one_over_zero <= snr_q[1] >= snr_q[0];
    snr_s <= snr_q;
    chosen_valid <= |candidate;
    select_q <= select_pass;
    high_q <= snr_s[select_pass] >= HIGH_SNR;
    middle_q <= snr_s[select_pass] >= MIDDLE_SNR;
  end

  // TRACK STATE
  logic [3:0]         frame_slot;
  logic [31:0]        tau, theta;
  logic signed [15:0] period_delta;
  logic signed [23:0] freq;
  logic signed [17:0] amp;
  logic               started;
  logic [6:0]         good;
  logic [6:0]         miss;

  logic [31:0] freq_word;
  assign freq_word = 32'($signed(freq));

  // DECISIONS
  logic        track_event, use_measurement, lost;
  logic [13:0] best_metric;
  logic [15:0] best_index;
  logic [10:0] window_count;
  logic [6:0]  block, last_frame_block;
  logic        last_frame_seen;
  logic [15:0] block_last;
  logic        in_window, window_end;
  logic [13:0] larger;
  logic [16:0] block_regular, block_frame;
  logic [13:0] block_peak;
  logic [16:0] timing_sum;
  logic [4:0]  timing_written;
  logic [2:0]  timing_address;
  logic [16:0] timing_sums [8];
  logic        block_event, decision_event, accept_q, frame_q;

  assign track_event = pass2e_strobe && difference(index_e, event_index) >= 0 && mode >= WAIT && !busy;
  assign use_measurement = enable_e && chosen_valid;
  assign lost = !use_measurement
              && (!enable_e || (started ? miss + 7'd1 >= 7'(LOST_SLOTS) : miss + 7'd1 >= 7'(START_SLOTS)));

  assign in_window = valid[6] && path_c && enable_c && (mode == TIMING || mode == COARSE || mode == FINE) && window_c;
  assign window_end = in_window && window_last_c;

  logic [13:0] regular_c, frame_c;

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      regular_c <= metric_regular;
      frame_c <= metric_frame;
      larger <= metric_regular > metric_frame ? metric_regular : metric_frame;
    end
  end

  logic        frame_block, coarse_block, first_block, last_block, spread_block;
  logic [6:0]  frame_distance;
  logic        current_frame, block_accept, earlier_frame_ok, final_block;
  // A frame-start last block is always in range, so only the earlier frame start needs checking.
  assign current_frame = block_frame > block_regular;
  assign frame_distance = 7'(LAST_BLOCK) - last_frame_block;
  always_ff @(posedge clk) begin
    earlier_frame_ok <= last_frame_seen && frame_distance < 7'(slots);
    final_block <= block == 7'(LAST_BLOCK);
  end
  assign block_accept = block_peak[13:9] != '0 && !(final_block && !current_frame && !earlier_frame_ok);

  logic        chosen_enable, first_measurement, high_snr, middle_snr, final_record;

  // SEQUENCER DATA
  logic [31:0]        first_angle, second_angle, block_angle, previous_angle;
  logic signed [ACC_WIDTH:0] hold_i, hold_q;
  logic signed [29:0] centre_magnitude, early_magnitude;
  logic signed [35:0] early_sum, centre_sum, late_sum;
  logic signed [18:0] slope_sum;
  logic signed [39:0] coarse_sum, fine_sum;
  logic signed [31:0] half_difference, fine_term;
  logic signed [36:0] numerator, denominator;
  logic [43:0]        dividend, divisor;
  logic [3:0]         divide_bit;
  logic [8:0]         quotient;
  logic               negative;
  logic signed [9:0]  fraction;
  logic [2:0]         argmax;
  logic signed [2:0]  shift;
  logic [16:0]        shift_best;
  logic signed [40:0] advance;
  logic signed [29:0] centre;
  logic signed [15:0] count_step;
  logic [31:0]        tau_work, theta_work, measured_time, measured_phase, predicted_phase, partial;
  logic [15:0]        predicted;
  logic signed [31:0] timing_error, phase_error, offset;
  logic signed [17:0] amplitude;
  logic signed [18:0] amplitude_step, gain_error;
  logic               outlier;
  logic [1:0]         outlier_count;
  logic signed [31:0] theta_step;
  logic signed [24:0] freq_step;
  logic signed [32:0] delta_step;
  logic [3:0]         frame_next, frame_assist, frame_count;
  logic [3:0]         frame_steps;
  logic               emitter_reset;

  // The five timing sums sit in distributed RAM, read at the window offset and by the search
  // for the largest. A sum not yet written in this acquisition reads as zero.
  assign timing_address = step == F_ARGMAX ? argmax : window_offset_c;
  assign timing_sum = timing_written[timing_address] ? timing_sums[timing_address] : '0;

  always_ff @(posedge clk)
    if (in_window && mode == TIMING) timing_sums[window_offset_c] <= timing_sum + 17'(larger);

  // COARSE BLOCK SUMS
  // The first coarse block clears each sum inside its adder, as the taps do above.
  localparam int SUM_WIDTH = 40;

  logic [SUM_WIDTH-1:0] coarse_old [4];
  logic [SUM_WIDTH-1:0] coarse_term [4];
  logic [SUM_WIDTH-1:0] coarse_total [4];

  assign coarse_old = '{40'(early_sum), 40'(centre_sum), 40'(late_sum), coarse_sum};
  assign coarse_term = '{40'(early_magnitude), 40'(centre_magnitude), 40'(cordic_magnitude), 40'(half_difference)};

`ifdef FSIC_FUSED_CARRY
  for (genvar n = 0; n < 4; n++) begin : coarse_chains
    localparam logic [15:0] FUNCTION = chain_function(1'b0);
    logic [SUM_WIDTH/2:0] carry;
    assign carry[0] = 1'b0;
    for (genvar k = 0; k < SUM_WIDTH / 2; k++) begin : cells
      CCU2C #(.INIT0(FUNCTION), .INIT1(FUNCTION), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(carry[k]),
        .A0(coarse_old[n][2*k]), .B0(!first_block), .C0(coarse_term[n][2*k]), .D0(1'b1),
        .A1(coarse_old[n][2*k+1]), .B1(!first_block), .C1(coarse_term[n][2*k+1]), .D1(1'b1),
        .S0(coarse_total[n][2*k]), .S1(coarse_total[n][2*k+1]),
        .COUT(carry[k+1])
      );
    end
  end
`else
  for (genvar n = 0; n < 4; n++) begin : coarse_chains
    assign coarse_total[n] = (first_block ? '0 : coarse_old[n]) + coarse_term[n];
  end
`endif

  // SHARED MULTIPLIERS
  logic signed [17:0] multiply_a, multiply_b;
  logic signed [35:0] product;
  logic [17:0]        magnitude_half;
  logic [33:0]        amplitude_product;

  always_ff @(posedge clk) begin
    product <= multiply_a * multiply_b;
    amplitude_product <= magnitude_half * 34'd39797;
  end

  // RECORDS
  record_t      record_next, record_now;
  // A constant with low zero bits is added only to the bits above them, which keeps the carry
  // chains short.
  logic [31:0]  tau_next;                 // also the assist during acquisition
  logic [23:0]  rounded_next, rounded_now; // delay to 1/256 sample
  logic [31:0]  phase_next, phase_now;

  // SMALL MULTIPLES OF THE FREQUENCY
  // The track start, the prediction and the records need f times a step of -3 to 3, which is
  // added up one f per cycle while the step counts down to zero. A step outside that range
  // counts as zero.
  logic               multiple_done, multiple_negative;
  logic [31:0]        multiple_sum;

  // Range checks against constants read the top bits, which keeps them off the carry chains.
  assign multiple_done = count_step == 16'sd0
                       || (count_step[15] ? !(&count_step[14:2]) || count_step[1:0] == 2'd0
                                           : |count_step[14:2]);
  assign multiple_negative = count_step < 0;
  assign multiple_sum = partial + (freq_word ^ {32{multiple_negative}}) + 32'(multiple_negative);

  // SHARED PHASE ADDER
  // Every phase update of the track and record steps goes through one adder, because no two of
  // them fall in the same cycle.
  logic [31:0] phase_base, phase_addend, phase_sum, time_sum;
  logic        restart;

  assign restart = first_measurement || (outlier && outlier_count == 2'd3);

  always_comb begin
    phase_base = theta;
    phase_addend = partial;
    case (step)
      F_FINISH7: phase_addend = freq_word << 14;
      F_PREDICT: phase_addend = freq_word << 11;
      F_RECORD:  phase_addend = freq_word << 10;
      F_FINISH8: begin
        phase_base = phase_next;
        phase_addend = freq_word << 10;
      end
      F_RECORD4: phase_base = phase_next;
      F_PREDICT4: phase_base = theta_work;
      F_UPDATE: begin
        phase_base = theta_work;
        phase_addend = restart ? phase_error : theta_step;
      end
      F_WAIT: begin
        phase_base = theta_work;
        phase_addend = 32'(product) << 6;
      end
      default: ;
    endcase
  end

  assign phase_sum = phase_base + phase_addend;
  assign time_sum = tau_work + (restart ? timing_error : 32'(timing_error >>> 4));

  logic         record_enable;
  demod_assist_t assist_record;
  logic         assist_pending, stop_pending, stop_release;
  logic [15:0]  assist_release;
  logic [7:0]   store_written [STAGES];
  logic [7:0]   store_final [STAGES];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mode <= IDLE;
      step <= F_IDLE;
      window_count <= '0;
      best_metric <= '0;
      best_index <= '0;
      block <= '0;
      block_end <= '0;
      block_last <= '0;
      slot <= '0;
      next_slot <= 7'd1;
      frame_slot <= '0;
      started <= 1'b0;
      good <= '0;
      miss <= '0;
      last_frame_seen <= 1'b0;
      last_frame_block <= '0;
      block_event <= 1'b0;
      decision_event <= 1'b0;
      event_index <= '0;
      cordic_start <= 1'b0;
      emitter_reset <= 1'b0;
      store_written <= '{default: '0};
      assist_record <= '0;
      assist_pending <= 1'b0;
      stop_pending <= 1'b0;
      assist_release <= '0;
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 16; k++) ring_locked[p][k] <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      emitter_reset <= 1'b0;
      block_event <= window_end;
      assist_record.strobe <= 1'b0;

      // ASSIST RELEASE
      // The acquisition assist leaves on the pass 3 sample 256 samples after the last block window.
      if (assist_pending && pass3_strobe && difference(pass3.index, assist_release) >= 0) begin
        assist_record.strobe <= 1'b1;
        assist_pending <= 1'b0;
      end
      if (stop_release) begin
        assist_record.strobe <= 1'b1;
        stop_pending <= 1'b0;
      end

      // BLOCK DECISION
      // Flags are registered in the cycle after the window and applied in the next one. The
      // sample that arrives meanwhile is outside every window and is not searched.
      decision_event <= block_event;
      if (block_event) begin
        accept_q <= block_accept;
        frame_q <= current_frame;
      end
      if (decision_event) begin
        if (!accept_q) begin
          mode <= SEARCH;
          window_count <= '0;
          best_metric <= '0;
        end else begin
          if (frame_q) begin
            last_frame_block <= block;
            last_frame_seen <= 1'b1;
          end
          frame_block <= frame_q;
          coarse_block <= mode == COARSE;
          first_block <= block == 7'(TIMING_BLOCKS);
          spread_block <= block == 7'(COARSE_END);
          last_block <= final_block;
          if (final_block) begin
            mode <= WAIT;
            block_last <= block_end;
            slot <= 7'(LAST_BLOCK + 8);
            next_slot <= 7'(LAST_BLOCK + 9);
            frame_slot <= frame_q ? 4'd0 : 4'(frame_distance);
            started <= 1'b0;
            good <= '0;
            miss <= '0;
            for (int p = 0; p < 2; p++)
              for (int k = 0; k < 16; k++) ring_locked[p][k] <= 1'b0;
          end else begin
            block <= block + 7'd1;
            if (block == 7'(TIMING_BLOCKS - 1)) mode <= COARSE;
            if (block == 7'(COARSE_END)) mode <= FINE;
            if (block != 7'(TIMING_BLOCKS - 1)) begin
              block_end <= block_end + 16'd2048;
            end
          end
          step <= mode == TIMING ? (block == 7'(TIMING_BLOCKS - 1) ? F_ARGMAX : F_IDLE) : F_FIRST;
          fsm_address <= 2'b00;
          fsm_sequence <= frame_q;
          argmax <= 3'd0;
          shift_best <= '0;
          shift <= -3'sd2;
        end
      end

      // SEARCH AND BLOCK WINDOWS, ONE SAMPLE PER DECISION
      if (valid[6] && path_c && mode < WAIT) begin
        if (mode == IDLE) begin
          if (enable_c && full_c) begin
            mode <= SEARCH;
            window_count <= '0;
            best_metric <= '0;
          end
        end else if (!enable_c) begin
          mode <= IDLE;
        end else if (mode == SEARCH) begin
          logic [13:0] best;
          logic [15:0] where;
          best = best_metric;
          where = best_index;
          if (larger > best) begin
            best = larger;
            where = index_c;
          end
          best_index <= where;
          window_count <= window_count + 11'd1;
          best_metric <= best;
          if (window_count == 11'd2047) begin
            best_metric <= '0;
            if (best[13:11] != '0) begin
              mode <= TIMING;
              block <= '0;
              block_end <= {where[15:12] + 4'd1, where[11:0]};
              last_frame_seen <= 1'b0;
              timing_written <= '0;
            end
          end
        end
      end
      if (in_window) begin
        if (window_first_c) begin
          block_regular <= 17'(regular_c);
          block_frame <= 17'(frame_c);
          block_peak <= larger;
        end else begin
          block_regular <= block_regular + 17'(regular_c);
          block_frame <= block_frame + 17'(frame_c);
          if (larger > block_peak) block_peak <= larger;
        end
        if (mode == TIMING) timing_written[window_offset_c] <= 1'b1;
      end

      // TRACK EVENT
      if (track_event) begin
        slot <= next_slot;
        next_slot <= next_slot + 7'd1;
        frame_slot <= next_frame_slot(frame_slot, slots);
        frame_next <= next_frame_slot(frame_next, slots);
        chosen_pass <= select_q;
        chosen_enable <= use_measurement;
        first_measurement <= !started;
        high_snr <= high_q;
        middle_snr <= middle_q;
        final_record <= lost;
        if (use_measurement) begin
          started <= 1'b1;
          if (good != 7'd127) good <= good + 7'd1;
          miss <= '0;
        end else if (miss != 7'd127) begin
          miss <= miss + 7'd1;
        end
        if (lost) begin
          mode <= enable_e ? SEARCH : IDLE;
          window_count <= '0;
          best_metric <= '0;
        end else begin
          mode <= (started || use_measurement) ? TRACK : WAIT;
        end
        step <= F_PREDICT;
      end

      // measurement store, after any clear above
      for (int p = 0; p < 2; p++)
        if (meas[p].strobe) ring_locked[p][meas[p].tag[12:9]] <= meas[p].locked;

      // SEQUENCER
      case (step)
        F_IDLE: ;

        // TIMING PHASE
        F_ARGMAX: begin
          if (timing_sum > shift_best) begin
            shift_best <= timing_sum;
            shift <= 3'(argmax) - 3'sd2;
          end
          argmax <= argmax + 3'd1;
          if (argmax == 3'd4) step <= F_SHIFT;
        end
        F_SHIFT: begin
          block_end <= block_end + 16'd2048 + 16'($signed(shift));
          step <= F_IDLE;
        end

        // COARSE AND FINE BLOCKS
        F_FIRST: step <= F_FIRST2;
        F_FIRST2: begin
          fsm_address <= 2'b01;
          cordic_x <= 30'(acc_i);
          cordic_y <= 30'(acc_q);
          hold_i <= 27'(acc_i);
          hold_q <= 27'(acc_q);
          cordic_start <= coarse_block;
          step <= F_GAP;
        end
        F_GAP: step <= F_SECOND;
        F_SECOND: if (cordic_done || !coarse_block) begin
          first_angle <= cordic_angle;
          cordic_x <= 30'(acc_i);
          cordic_y <= 30'(acc_q);
          hold_i <= hold_i + 27'(acc_i);
          hold_q <= hold_q + 27'(acc_q);
          cordic_start <= coarse_block;
          fsm_address <= 2'b10;
          step <= F_BLOCK;
        end
        F_BLOCK: if (cordic_done || !coarse_block) begin
          second_angle <= cordic_angle;
          cordic_x <= 30'(hold_i);
          cordic_y <= 30'(hold_q);
          cordic_start <= 1'b1;
          step <= F_EARLY;
        end
        F_EARLY: if (cordic_done) begin
          previous_angle <= block_angle;
          block_angle <= cordic_angle;
          centre_magnitude <= cordic_magnitude;
          fsm_address <= 2'b11;
          cordic_x <= 30'(acc_i);
          cordic_y <= 30'(acc_q);
          cordic_start <= coarse_block;
          step <= coarse_block ? F_LATE : F_SUMS;
        end
        F_LATE: if (cordic_done) begin
          early_magnitude <= cordic_magnitude;
          cordic_x <= 30'(acc_i);
          cordic_y <= 30'(acc_q);
          cordic_start <= 1'b1;
          step <= F_SIDE;
        end
        F_SIDE: if (cordic_done) begin
          early_sum <= 36'(coarse_total[0]);
          centre_sum <= 36'(coarse_total[1]);
          late_sum <= 36'(coarse_total[2]);
          slope_sum <= (first_block ? 19'sd0 : slope_sum) + 19'(frame_block ? SLOPE_FRAME : SLOPE_REGULAR);
          step <= F_SUMS;
        end
        F_SUMS: begin
          half_difference <= $signed(second_angle - first_angle);
          fine_term <= $signed(block_angle - previous_angle);
          step <= F_SUMS2;
        end
        F_SUMS2: begin
          if (coarse_block) begin
            coarse_sum <= coarse_total[3];
            fine_sum <= '0;
          end
          fine_term <= fine_term - $signed(coarse_sum[31:0]);
          step <= F_SUMS3;
        end
        F_SUMS3: begin
          if (!coarse_block) fine_sum <= fine_sum + 40'(fine_term);
          step <= spread_block ? F_SPREAD : last_block ? F_FINISH : F_IDLE;
        end

        // FRACTIONAL TIMING AND BIAS
        F_SPREAD: begin
          numerator <= 37'(late_sum) - 37'(early_sum);
          denominator <= 37'(centre_sum) + 37'(centre_sum) - 37'(early_sum);
          step <= F_SIGN;
        end
        F_SIGN: begin
          logic signed [36:0] size;
          size = numerator < 0 ? -numerator : numerator;
          denominator <= denominator - 37'(late_sum);
          negative <= numerator < 0;
          dividend <= 44'(size) << 7;
          step <= F_SHIFTED;
          divide_bit <= 4'd8;
          quotient <= '0;
        end
        F_SHIFTED: begin
          divisor <= 44'(denominator) << 8;
          step <= F_DIVIDE;
        end
        F_DIVIDE: begin
          // restoring division, a quotient of 256 or more saturates
          logic [44:0] remainder;
          remainder = {1'b0, dividend} - {1'b0, divisor};
          if (denominator[36] || denominator == '0) begin
            quotient <= '0;
            step <= F_BIAS;
          end else if (divide_bit == 4'd8) begin
            if (!remainder[44]) begin
              quotient <= 9'd256;
              step <= F_BIAS;
            end
          end else if (!remainder[44]) begin
            dividend <= remainder[43:0];
            quotient[divide_bit] <= 1'b1;
          end
          divisor <= divisor >> 1;
          divide_bit <= divide_bit - 4'd1;
          if (divide_bit == 4'd0) step <= F_BIAS;
        end
        F_BIAS: begin
          fraction <= negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
          multiply_a <= negative ? -18'($signed({1'b0, quotient})) : 18'($signed({1'b0, quotient}));
          multiply_b <= 18'(slope_sum >>> 1);
          step <= F_BIAS2;
        end
        F_BIAS2: step <= F_BIAS3;
        F_BIAS3: begin
          // from here on the coarse sum holds the phase advance per slot
          coarse_sum <= (coarse_sum >>> 1) + (40'(product) <<< 8);
          step <= F_IDLE;
        end

        // TRACK START AND ACQUISITION ASSIST
        F_FINISH: begin
          advance <= 41'(coarse_sum) + 41'(fine_sum >>> 3);
          step <= F_FINISH2;
        end
        F_FINISH2: begin
          logic signed [40:0] shifted;
          shifted = advance >>> 11;
          if (!shifted[40] && |shifted[39:23]) freq <= FREQ_LIMIT;
          else if (shifted[40] && (!(&shifted[39:23]) || shifted[22:0] == '0)) freq <= -FREQ_LIMIT;
          else freq <= 24'(shifted);
          tau <= {24'({block_last - 16'd126, 8'h80}) + 24'(fraction), 8'h00};
          frame_count <= frame_slot;
          frame_steps <= '0;
          step <= F_FRAMES;
        end
        F_FRAMES: begin
          // frame slots of the track start and of the assisted slot, 8 and 9 ahead
          frame_count <= next_frame_slot(frame_count, slots);
          frame_steps <= frame_steps + 4'd1;
          if (frame_steps == 4'd7) frame_slot <= next_frame_slot(frame_count, slots);
          if (frame_steps == 4'd8) begin
            frame_next <= next_frame_slot(frame_count, slots);
            frame_assist <= next_frame_slot(frame_count, slots);
            step <= F_FINISH3;
          end
        end
        F_FINISH3: begin
          centre <= (30'(freq) <<< 6) - 30'(freq);
          count_step <= difference(tau[31:16], block_last - 16'd126);
          partial <= '0;
          tau_next <= {tau[31:27] + 5'd9, tau[26:0]};
          step <= F_FINISH4;
        end
        F_FINISH4: begin
          centre <= centre - (30'(freq) >>> 1);
          rounded_next <= tau_next[31:8] + 24'(tau_next[7]);
          step <= F_FINISH5;
        end
        F_FINISH5: begin
          theta <= block_angle - 32'(centre);
          if (multiple_done) begin
            step <= F_FINISH6;
          end else begin
            partial <= multiple_sum;
            count_step <= count_step - (multiple_negative ? -16'sd1 : 16'sd1);
          end
        end
        F_FINISH6: begin
          theta <= phase_sum;
          step <= F_FINISH7;
        end
        F_FINISH7: begin
          phase_next <= phase_sum;
          event_index <= {tau_next[31:25] + 7'(CONSUME_OFFSET >> 9), tau_next[24:16]};
          amp <= '0;
          period_delta <= '0;
          outlier_count <= '0;
          step <= F_FINISH8;
        end
        F_FINISH8: begin
          // The track starts on the slot before the assisted one, eight slots on.
          assist_record.acquired <= 1'b1;
          assist_record.index <= {tau_next[31:26] - 6'd1, tau_next[25:16]};
          assist_record.tag <= {7'(LAST_BLOCK + 9), 9'd0};
          assist_record.frame_slot <= frame_assist;
          assist_record.delay_int <= rounded_next[23:8];
          assist_record.delay_frac <= rounded_next[7:0];
          assist_record.phase <= phase_sum;
          assist_record.freq <= freq_word;
          assist_pending <= 1'b1;
          assist_release <= block_last + 16'(2 + ASSIST_DELAY);
          stop_pending <= 1'b0;
          tau <= {tau[31:30] + 2'd1, tau[29:0]};
          theta <= phase_next;
          store_written <= '{default: '0};
          emitter_reset <= 1'b1;
          step <= F_IDLE;
        end

        // TRACK STEP
        F_PREDICT: begin
          tau_work <= tau + (32'd2048 << 16) + 32'($signed(period_delta));
          theta_work <= phase_sum;
          step <= F_PREDICT2;
        end
        F_PREDICT2: begin
          predicted <= tau_work[31:16];
          measured_time <= {chosen.index, chosen.frac, 8'd0};
          count_step <= difference(tau_work[31:16], tau[31:16]) - 16'sd2048;
          partial <= '0;
          cordic_x <= 30'(chosen.pilot_i) <<< 10;
          cordic_y <= 30'(chosen.pilot_q) <<< 10;
          cordic_start <= chosen_enable;
          step <= F_PREDICT3;
        end
        F_PREDICT3: begin
          if (multiple_done) begin
            step <= F_PREDICT4;
          end else begin
            partial <= multiple_sum;
            count_step <= count_step - (multiple_negative ? -16'sd1 : 16'sd1);
          end
        end
        F_PREDICT4: begin
          theta_work <= phase_sum;
          step <= chosen_enable ? F_VECTOR : F_COMMIT;
        end
        F_VECTOR: if (cordic_done) begin
          logic signed [30:0] rounded_magnitude;
          measured_phase <= chosen.phase + cordic_angle;
          timing_error <= $signed(measured_time - tau_work);
          offset <= $signed(measured_time - {predicted, 16'd0}) >>> 8;
          rounded_magnitude = (31'(cordic_magnitude) + 31'sd1024) >>> 11;
          magnitude_half <= !rounded_magnitude[30] && |rounded_magnitude[29:18] ? 18'd262143
                          : rounded_magnitude < 0 ? 18'd0 : 18'(rounded_magnitude);
          step <= F_VECTOR2;
        end
        F_VECTOR2: begin
          multiply_a <= 18'(freq >>> 6);
          multiply_b <= !offset[31] && |offset[30:17] ? 18'sd131071 : offset[31] && !(&offset[30:17]) ? -18'sd131072
                      : 18'(offset);
          step <= F_ERROR;
        end
        F_ERROR: step <= F_PRODUCT;
        F_PRODUCT: begin
          logic [34:0] scaled;
          predicted_phase <= theta_work + 32'(product >>> 2);
          scaled = (35'(amplitude_product) + 35'd16384) >> 15;
          amplitude <= |scaled[34:17] ? 18'sd131071 : 18'(scaled);
          step <= F_PRODUCT2;
        end
        F_PRODUCT2: begin
          phase_error <= $signed(measured_phase - predicted_phase);
          amplitude_step <= 19'(amplitude) - 19'(amp) + (high_snr ? 19'sd1 : 19'sd2);
          gain_error <= 19'(amplitude) - 19'(amp);
          step <= F_STEPS;
        end
        F_STEPS: begin
          // carrier and gain loop gains by SNR class of the measurement
          theta_step <= phase_error >>> (middle_snr ? 1 : 2);
          freq_step <= 25'(phase_error >>> (high_snr ? 12 : middle_snr ? 13 : 16));
          amplitude_step <= amplitude_step >>> (high_snr ? 1 : 2);
          delta_step <= 33'(period_delta) + 33'(timing_error >>> 8);
          // a measurement far off the track is not used
          outlier <= (!phase_error[31] && (|phase_error[30:29] || (phase_error[28] && |phase_error[27:0])))
                  || (phase_error[31] && !(&phase_error[30:28]))
                  || gain_error > 19'(amp >>> 2) || gain_error < -19'(amp >>> 2);
          step <= F_UPDATE;
        end
        F_UPDATE: begin
          // four outliers in a row restart the track from the measurement
          if (restart) begin
            tau_work <= time_sum;
            theta_work <= phase_sum;
            amp <= amplitude;
            outlier_count <= '0;
          end else if (outlier) begin
            outlier_count <= outlier_count + 2'd1;
          end else begin
            logic signed [24:0] next_freq;
            outlier_count <= '0;
            tau_work <= time_sum;
            period_delta <= !delta_step[32] && |delta_step[31:15] ? 16'sd32767
                          : delta_step[32] && (!(&delta_step[31:15]) || delta_step[14:0] == '0) ? -16'sd32767
                          : 16'(delta_step);
            theta_work <= phase_sum;
            next_freq = 25'(freq) + freq_step;
            freq <= !next_freq[24] && next_freq[23] ? FREQ_LIMIT
                  : next_freq[24] && (!next_freq[23] || next_freq[22:0] == '0) ? -FREQ_LIMIT
                  : 24'(next_freq);
            amp <= amp + 18'(amplitude_step);
          end
          step <= F_MOVE;
        end
        F_MOVE: begin
          logic signed [15:0] moved;
          moved = difference(tau_work[31:16], predicted);
          multiply_a <= 18'(freq >>> 6);
          multiply_b <= !moved[15] && |moved[14:7] ? 18'sd127 : moved[15] && !(&moved[14:7]) ? -18'sd128 : 18'(moved);
          step <= F_ANCHOR;
        end
        F_ANCHOR: step <= F_WAIT;
        F_WAIT: begin
          theta_work <= phase_sum;
          step <= F_COMMIT;
        end
        F_COMMIT: begin
          tau <= tau_work;
          theta <= theta_work;
          step <= F_RECORD;
        end
        F_RECORD: begin
          tau_next <= tau + (32'd2048 << 16) + 32'($signed(period_delta));
          rounded_now <= tau[31:8] + 24'(tau[7]);
          phase_next <= phase_sum;
          phase_now <= theta - (freq_word << 10);
          step <= F_RECORD2;
        end
        F_RECORD2: begin
          rounded_next <= tau_next[31:8] + 24'(tau_next[7]);
          count_step <= difference(tau_next[31:16], tau[31:16]) - 16'sd2048;
          partial <= '0;
          step <= F_RECORD3;
        end
        F_RECORD3: begin
          if (multiple_done) begin
            step <= F_RECORD4;
          end else begin
            partial <= multiple_sum;
            count_step <= count_step - (multiple_negative ? -16'sd1 : 16'sd1);
          end
        end
        F_RECORD4: begin
          phase_next <= phase_sum;
          event_index <= {tau_next[31:25] + 7'(CONSUME_OFFSET >> 9), tau_next[24:16]};
          step <= F_EMIT;
        end
        F_EMIT: begin
          store_written[0][slot[2:0] + 3'd1] <= 1'b1;
          store_final[0][slot[2:0] + 3'd1] <= final_record;
          store_written[1][slot[2:0]] <= 1'b1;
          store_final[1][slot[2:0]] <= final_record;
          if (final_record) begin
            assist_record <= '0;
            assist_record.index <= {tau[31:26] + 6'd17, tau[25:16]};
            assist_record.tag <= {slot + 7'd9, 9'd0};
            stop_pending <= 1'b1;
          end
          step <= F_IDLE;
        end
        default: step <= F_IDLE;
      endcase
    end
  end

  assign record_enable = !final_record && started && good >= 7'(ENABLE_COUNT);

  always_comb begin
    record_next.enable = record_enable;
    record_next.index = {tau_next[31:26] - 6'd1, tau_next[25:16]};
    record_next.slot = slot + 7'd1;
    record_next.frame_slot = frame_next;
    record_next.delay_int = rounded_next[23:8];
    record_next.delay_frac = rounded_next[7:0];
    record_next.phase = phase_next;
    record_next.freq = freq;
    record_next.gain = amp;

    record_now = record_next;
    record_now.index = {tau[31:26] - 6'd1, tau[25:16]};
    record_now.slot = slot;
    record_now.frame_slot = frame_slot;
    record_now.delay_int = rounded_now[23:8];
    record_now.delay_frac = rounded_now[7:0];
    record_now.phase = phase_now;
  end

  // RECORD EMITTERS
  // Stage 1 records leave on the pass 2 timeline and stage 2 records on pass 3, each 256 samples
  // before their index. The target index and tag match of the next entry are registered, so an
  // emitter waits one cycle after every record for them to follow the new slot.
  logic [1:0] emitter_fire;

  // A stage 1 record leaves 256 samples after its step and before the next one, so its store
  // is one register. Stage 2 records wait up to D2 and are kept in EBR by slot. The output
  // fields stay at the record last sent until the next step (stage 1) or for at least two
  // slots (stage 2), so only the strobe is a register.
  for (genvar k = 0; k < STAGES; k++) begin : emitters
    logic         active, ready, fired, strobe, sent;
    logic [6:0]   emitter_slot;
    logic [2:0]   out_slot;
    logic [15:0]  target, index;
    logic [22:0]  next_head;                // index and slot for the emitter
    record_t      record, written;
    logic [2:0]   write_slot;

    assign written = k == 0 ? record_next : record_now;
    assign write_slot = k == 0 ? slot[2:0] + 3'd1 : slot[2:0];

    if (k == 0) begin : single
      record_t held;
      always_ff @(posedge clk)
        if (step == F_EMIT) held <= written;
      assign next_head = {held.index, held.slot};
      assign record = held;
    end else begin : store
      typedef struct packed {
        logic               enable;
        logic [3:0]         frame_slot;
        logic [15:0]        delay_int;
        logic [7:0]         delay_frac;
        logic [31:0]        phase;
        logic signed [23:0] freq;
        logic signed [17:0] gain;
      } body_t;

      (* ram_style = "block" *) body_t bodies [8];
      logic [22:0] heads [8];
      logic [22:0] out_head;
      body_t       body;

      always_ff @(posedge clk)
        if (step == F_EMIT) begin
          bodies[write_slot] <= '{written.enable, written.frame_slot, written.delay_int, written.delay_frac,
                                  written.phase, written.freq, written.gain};
          heads[write_slot] <= {written.index, written.slot};
        end

      // The block RAM is read at the slot being sent, so its output is ready with the strobe.
      always_ff @(posedge clk) begin
        body <= bodies[emitter_fire[k] ? emitter_slot[2:0] : out_slot];
        if (emitter_fire[k]) out_head <= next_head;
      end

      assign next_head = heads[emitter_slot[2:0]];
      always_comb begin
        record = '{body.enable, out_head[22:7], out_head[6:0], body.frame_slot, body.delay_int,
                   body.delay_frac, body.phase, body.freq, body.gain};
      end
    end

    assign strobe = k == 0 ? pass2_strobe : pass3_strobe;
    assign index = k == 0 ? pass2_index : pass3.index;
    assign emitter_fire[k] = active && !fired && strobe && ready && difference(index, target) >= 0;

    always_comb begin
      param[k] = '0;
      param[k].strobe = sent;
      param[k].enable = record.enable;
      param[k].index = record.index;
      param[k].tag = {record.slot, 9'd0};
      param[k].frame_slot = record.frame_slot;
      param[k].delay_int = record.delay_int;
      param[k].delay_frac = record.delay_frac;
      param[k].phase = record.phase;
      param[k].freq = 32'(record.freq);
      param[k].gain_i = record.gain;
    end

    always_ff @(posedge clk) begin
      target <= {next_head[22:15] - 8'(RECORD_LEAD >> 8), next_head[14:7]};
      ready <= store_written[k][emitter_slot[2:0]] && next_head[6:0] == emitter_slot;
      if (emitter_fire[k]) out_slot <= emitter_slot[2:0];
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        active <= 1'b0;
        fired <= 1'b0;
        sent <= 1'b0;
        emitter_slot <= '0;
      end else begin
        sent <= emitter_fire[k];
        fired <= 1'b0;
        if (emitter_reset) begin
          active <= 1'b1;
          emitter_slot <= 7'(LAST_BLOCK + 10 - k);
          fired <= 1'b1;
        end else if (emitter_fire[k]) begin
          emitter_slot <= emitter_slot + 7'd1;
          fired <= 1'b1;
          if (store_final[k][emitter_slot[2:0]]) active <= 1'b0;
        end
      end
    end
  end

  // The stop assist leaves with the last stage 1 record.
  assign stop_release = emitter_fire[0] && store_final[0][emitters[0].emitter_slot[2:0]] && stop_pending;

  for (genvar p = 0; p < PASSES; p++) begin : assists
    assign assist[p] = assist_record;
  end

  assign acquired = mode >= WAIT;
  assign state = mode;

endmodule
