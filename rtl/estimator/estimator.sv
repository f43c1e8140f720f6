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
  localparam int HALF_END = 39;         // last block of COARSE half A
  localparam int COARSE_END = 71;       // last of the 64 coarse blocks
  localparam int LAST_BLOCK = 79;       // last of the 8 fine blocks
  localparam int RECORD_LEAD = 256;
  localparam int ASSIST_DELAY = 256;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    SEARCH = 3'd1,
    TIMING = 3'd2,
    COARSE = 3'd3,
    FINE   = 3'd4,
    WAIT   = 3'd5,
    TRACK  = 3'd6
  } mode_t;

  typedef struct packed {
    logic [2:0]         slot;             // slot count above the ring address
    logic               start;            // tag at position 0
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
    logic signed [19:0] rate;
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
  logic  busy;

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
      full1 <= fill[7] || &fill[6:0];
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
  logic [1:0]         read_address;
  logic               running;            // sequencer program active
  logic               next_part;          // low read field bit of the word being fetched
  logic [2*ACC_WIDTH-1:0] acc_read [2];
  logic signed [ACC_WIDTH-1:0] acc_word;
  logic               acc_write, fsm_sequence;

  always_ff @(posedge clk) tap_base <= block_end - 16'd125;
  assign tap_offset = index1 - tap_base;
  assign acc_write = tap_valid && valid[3];
  assign tap_address = {tap_kind != 2'd1, tap_kind == 2'd1 ? tap_symbol[4] : tap_kind[1]};
  // The sequencer takes over the read address while its program runs, which is never during
  // a block window, and gets the sums one cycle after it sets the address.
  assign read_address = running ? fsm_address : tap_address;
  // The word being fetched picks the in-phase or quadrature sum, so that it is ready when the
  // word runs.
  always_ff @(posedge clk)
    acc_word <= next_part ? acc_read[fsm_sequence][ACC_WIDTH-1:0] : acc_read[fsm_sequence][2*ACC_WIDTH-1:ACC_WIDTH];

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

    assign acc_read[s] = bank[read_address];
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

  // CORDIC AND MULTIPLIERS
  logic               cordic_start, cordic_done, cordic_pending;
  logic signed [29:0] cordic_x, cordic_y, pilot_x, pilot_y;
  logic               pilot_select;
  logic signed [17:0] multiply_a, multiply_b;
  logic [17:0]        magnitude_half;
  logic signed [35:0] product;
  logic [33:0]        amplitude_product;
  logic signed [29:0] cordic_magnitude;
  logic [31:0]        cordic_angle, rotation;
  logic [4:0]         rotation_step;

  estimator_cordic cordic (
    .clk, .rst, .start(cordic_start), .x_in(pilot_select ? pilot_x : cordic_x),
    .y_in(pilot_select ? pilot_y : cordic_y),
    .done(cordic_done), .angle(cordic_angle), .magnitude(cordic_magnitude),
    .rotation_step, .rotation
  );

  // MEASUREMENT RINGS
  // A measurement is written on the cycle it arrives. The selection below is three registers
  // deep, the track event is formed from it three cycles after its sample and applied in the
  // fourth, so a sample never uses a measurement that arrived with it.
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

  // A payload is written at least two cycles before a track step reads it, so the read-first
  // bypass is left out.
  (* ram_style = "block", no_rw_check *) stored_t payloads [32];

  for (genvar p = 0; p < 2; p++) begin : rings
    head_t heads [16];
    always_ff @(posedge clk)
      if (meas[p].strobe) begin
        heads[meas[p].tag[12:9]] <= '{meas[p].tag[15:13], meas[p].tag[8:0] == '0, $signed(meas[p].snr)};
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
  logic [3:0]         tag_q [2];
  logic signed [15:0] snr_q [2];
  logic signed [15:0] snr_s [2];
  stored_t            chosen_read, chosen;

  // The chosen entry is read one cycle after the track event sets its pass and slot, and
  // registered once more because the block RAM output is slow.
  always_ff @(posedge clk) begin
    if (arrived_valid[write_pass]) payloads[{write_pass, arrived_slot[write_pass]}] <= arrived[write_pass];
    chosen_read <= payloads[{chosen_pass, slot[3:0]}];
    chosen <= chosen_read;
  end

  // later pass wins a tie
  assign select_pass = candidate[1] && (!candidate[0] || one_over_zero);

  // The class thresholds of 14 dB and 11 dB (3584 and 2816 in 8.8) have a zero low byte, so they
  // are checked on the top bits without a carry chain.
  logic signed [15:0] chosen_snr;
  assign chosen_snr = snr_s[select_pass];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      tag_q[p] <= {head[p].slot, head[p].start};
      snr_q[p] <= head[p].snr;
      locked_q[p] <= ring_locked[p][next_slot[3:0]];
      candidate[p] <= locked_q[p] && tag_q[p] == {next_slot[6:4], 1'b1};
    end
    one_over_zero <= snr_q[1] >= snr_q[0];
    snr_s <= snr_q;
    chosen_valid <= |candidate;
    select_q <= select_pass;
    high_q <= !chosen_snr[15] && (|chosen_snr[14:12] || &chosen_snr[11:9]);
    middle_q <= !chosen_snr[15] && (|chosen_snr[14:12] || (chosen_snr[11] && (chosen_snr[10] || &chosen_snr[9:8])));
  end


  // TRACK STATE
  logic [3:0]         frame_slot;
  logic signed [23:0] freq;
  logic signed [19:0] rate;
  logic signed [17:0] amp;
  logic               started;
  logic [6:0]         good;
  logic [6:0]         miss;

  // DECISIONS
  logic        event_now, use_now, lost_now;
  logic        track_event, use_measurement, lost;     // registered, applied one cycle later
  logic        event_pass, event_high, event_middle, event_enable;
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
  logic [16:0] timing_sum, timing_program_sum;
  logic [4:0]  timing_written;
  logic [2:0]  timing_address;
  logic [16:0] timing_sums [8];
  logic        block_event, decision_event, accept_q, frame_q;

  assign event_now = pass2e_strobe && difference(index_e, event_index) >= 0 && mode >= WAIT && !busy;
  assign use_now = enable_e && chosen_valid;
  // miss + 1 reaching 32 slots (started) or 64 slots in seven bits
  logic [1:0] miss_limit;
  assign miss_limit = {(miss[6] || &miss[5:0]) && !(&miss), (|miss[6:5] || &miss[4:0]) && !(&miss)};
  assign lost_now = !use_now && (!enable_e || (started ? miss_limit[0] : miss_limit[1]));

  // EVENT REGISTERS
  // The selection results are taken with the event, because the pipeline behind them moves on
  // in the cycle before the event is applied. Nothing else writes started, miss or next_slot in
  // that cycle, since block decisions and the search run only below WAIT.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      track_event <= 1'b0;
      use_measurement <= 1'b0;
      lost <= 1'b0;
      event_pass <= 1'b0;
      event_high <= 1'b0;
      event_middle <= 1'b0;
      event_enable <= 1'b0;
    end else begin
      track_event <= event_now;
      use_measurement <= use_now;
      lost <= lost_now;
      event_pass <= select_q;
      event_high <= high_q;
      event_middle <= middle_q;
      event_enable <= enable_e;
    end
  end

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


  // WINDOW SUMS
  // The first sample of a window clears each sum inside its adder.
  logic [17:0] window_old [2];
  logic [17:0] window_term [2];
  logic [17:0] window_total [2];

  assign window_old = '{18'(block_regular), 18'(block_frame)};
  assign window_term = '{18'(regular_c), 18'(frame_c)};

`ifdef FSIC_FUSED_CARRY
  for (genvar n = 0; n < 2; n++) begin : window_chains
    localparam logic [15:0] FUNCTION = chain_function(1'b0);
    logic [9:0] carry;
    assign carry[0] = 1'b0;
    for (genvar k = 0; k < 9; k++) begin : cells
      CCU2C #(.INIT0(FUNCTION), .INIT1(FUNCTION), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(carry[k]),
        .A0(window_old[n][2*k]), .B0(!window_first_c), .C0(window_term[n][2*k]), .D0(1'b1),
        .A1(window_old[n][2*k+1]), .B1(!window_first_c), .C1(window_term[n][2*k+1]), .D1(1'b1),
        .S0(window_total[n][2*k]), .S1(window_total[n][2*k+1]),
        .COUT(carry[k+1])
      );
    end
  end
`else
  for (genvar n = 0; n < 2; n++) begin : window_chains
    assign window_total[n] = (window_first_c ? '0 : window_old[n]) + window_term[n];
  end
`endif

  // SEQUENCER CONTROL
  logic               shift_step, frames_run;
  logic signed [2:0]  shift;
  logic signed [7:0]  hop_offset;       // COARSE taps after the TIMING grid, samples
  logic signed [12:0] hop_sum;          // hop offsets of the current COARSE half
  logic [1:0]         outlier_count;
  logic [3:0]         frame_next, frame_assist, frame_count;
  logic [3:0]         frame_steps;
  logic               emitter_reset;

  // The five timing sums sit in distributed RAM, read at the window offset and by the search
  // for the largest. A sum not yet written in this acquisition reads as zero.
  assign timing_sum = timing_written[timing_address] ? timing_sums[timing_address] : '0;

  // The program reads a sum one cycle late from a register. Its address load is followed by
  // a spare word, and the sums are written only in TIMING, where no program runs.
  always_ff @(posedge clk) begin
    if (in_window && mode == TIMING) timing_sums[window_offset_c] <= timing_sum + 17'(larger);
    timing_program_sum <= timing_sum;
  end

  logic         record_enable;
  demod_assist_t assist_record;
  logic         assist_pending, stop_pending, stop_release;
  logic [15:0]  assist_release;
  logic [7:0]   store_written, store_final;    // stage 2 store, by slot
  logic         held_written, held_final;      // stage 1 register

  // SEQUENCER PROGRAM
  // BEGIN MICROCODE, generated by tools/gen_estimator_microcode.py
  localparam int PROGRAM_WORDS = 955;
  localparam logic [9:0] BLOCK_ENTRY = 10'd51;
  localparam logic [9:0] TRACK_ENTRY = 10'd465;
  localparam logic [9:0] TIMING_ENTRY = 10'd0;
  localparam logic [35:0] PROGRAM [PROGRAM_WORDS] = '{
    36'h081e00000, 36'h09fa00ffe, 36'h981c00000, 36'h981fd0000, 36'h981e00000, 36'h1a1e00000,
    36'hc1be00000, 36'h981e0200c, 36'h981e00000, 36'h1a1e00000, 36'h09fa00ffe, 36'h981c00000,
    36'h981fd0001, 36'h981e00000, 36'h1a1e00000, 36'hc1be00000, 36'h981e02015, 36'h981e00000,
    36'h1a1e00000, 36'h09fa00fff, 36'h981c00000, 36'h981fd0002, 36'h981e00000, 36'h1a1e00000,
    36'hc1be00000, 36'h981e0201e, 36'h981e00000, 36'h1a1e00000, 36'h081a00000, 36'h981c00000,
    36'h981fd0003, 36'h981e00000, 36'h1a1e00000, 36'hc1be00000, 36'h981e02027, 36'h981e00000,
    36'h1a1e00000, 36'h081a00001, 36'h981c00000, 36'h981fd0004, 36'h981e00000, 36'h1a1e00000,
    36'hc1be00000, 36'h981e02030, 36'h981e00000, 36'h1a1e00000, 36'h081a00002, 36'h981c00000,
    36'h01de00000, 36'h981fe0000, 36'h981e04000, 36'h981e60000, 36'h981e0605b, 36'h981e00000,
    36'h0e1e00000, 36'h0e3a00000, 36'h981c60001, 36'h981e00000, 36'h0e1e00000, 36'h81be00000,
    36'h0e3a00000, 36'h81de00000, 36'h01bc00000, 36'h01de10000, 36'h981e20000, 36'h981e05041,
    36'h981e00000, 36'h017e00000, 36'h0c0200000, 36'he03600000, 36'he0be00000, 36'h041e00000,
    36'h041e00000, 36'h041e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h80de00000, 36'h980c00000, 36'h981e09138, 36'h981e00000,
    36'h981e04000, 36'h0e1e00000, 36'h0e3e10000, 36'h981e20000, 36'h981e60001, 36'h981e00000,
    36'h0e1e00000, 36'h0e3a00000, 36'h981c00000, 36'h981e05063, 36'h981e00000, 36'h0c1e00000,
    36'h01a000000, 36'h01de10000, 36'h981e20000, 36'h981e60000, 36'h981e00000, 36'h0e1e00000,
    36'h81be00000, 36'h0e3a00000, 36'h81de00000, 36'h981c00000, 36'h981e05070, 36'h981e00000,
    36'h0c1e00000, 36'he01e00000, 36'h041e00000, 36'h041e00000, 36'h041e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h981e07086,
    36'h981e00000, 36'h80be00000, 36'h01aa00000, 36'h01de10000, 36'h981e20000, 36'h981e60002,
    36'h981e0508a, 36'h981e00000, 36'h017e00000, 36'h0c0200000, 36'h0c3600000, 36'h0e0400000,
    36'h0e3e10000, 36'h981e20000, 36'h981e60003, 36'h981e05093, 36'h981e00000, 36'h0c3e00000,
    36'h0e0600000, 36'h0e3e10000, 36'h981e20000, 36'h981e05099, 36'h981e00000, 36'h005e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h0c3a00000,
    36'he05e00000, 36'hc1be00000, 36'h981e030ac, 36'h007e00000, 36'he05e00000, 36'hc1be00000,
    36'h981e030ad, 36'h581e00000, 36'h181e010ad, 36'h981e00000, 36'h381e00000, 36'h981fe0000,
    36'h981e070ba, 36'h981e00000, 36'h0c3e00000, 36'h813e00000, 36'h007200000, 36'h80fe00000,
    36'h004e00000, 36'h811e00000, 36'h141000000, 36'h815e00000, 36'h9814010bf, 36'h981e00000,
    36'h0c3e00000, 36'h007200000, 36'h004e00000, 36'h141000000, 36'h981400000, 36'h081e00000,
    36'h980c00000, 36'h981e080c4, 36'h981e00000, 36'h981e04000, 36'h013e00000, 36'he0fe00000,
    36'h010000000, 36'h811e00000, 36'he0fe00000, 36'he13e00000, 36'he80200001, 36'h981e020fd,
    36'h981e00000, 36'h001e00000, 36'h981e030d1, 36'h981e00000, 36'h601e00000, 36'h041e00000,
    36'h041e00000, 36'h021e00000, 36'h002400000, 36'h041e00000, 36'h041e00000, 36'h004600000,
    36'he07e00000, 36'h981e030f4, 36'h981e00000, 36'h081e00000, 36'h980800000, 36'h081e00080,
    36'h981a00000, 36'h007e00000, 36'h021e00000, 36'h004600000, 36'he07e00000, 36'h981e020e8,
    36'h981e00000, 36'h008400000, 36'h81be00000, 36'h980800000, 36'h01be00000, 36'h021e00000,
    36'he81a00001, 36'h981e030df, 36'h981e00000, 36'h001e00000, 36'h981e020f2, 36'h981e00000,
    36'h009e010fe, 36'h981e00000, 36'h609e010fe, 36'h981e00000, 36'h001e00000, 36'h981e020fa,
    36'h981e00000, 36'h081e00100, 36'h981e010fe, 36'h981e00000, 36'h09fe00f00, 36'h981e010fe,
    36'h981e00000, 36'h081e00000, 36'h980800000, 36'h041e00000, 36'h041e00000, 36'h041e00000,
    36'h041e00000, 36'h041e00000, 36'h021e00000, 36'h015e30000, 36'h021e00000, 36'h981e40000,
    36'h981e00000, 36'h121e00000, 36'h041e00000, 36'h041e00000, 36'h1c1a00000, 36'h809e00000,
    36'h1e0000000, 36'he81e00038, 36'h981e02130, 36'h00be00000, 36'h021e00000, 36'h81be00000,
    36'h000a00000, 36'he19e00000, 36'h040200000, 36'h021c00000, 36'hc82e00c71, 36'h981e03120,
    36'h00fe00000, 36'h883e00c71, 36'h981e03122, 36'h09de0038f, 36'h980e01122, 36'h981e00000,
    36'h083e00c71, 36'h980e00000, 36'h01de00000, 36'h81de00000, 36'h81de00000, 36'he03e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h801e00000, 36'hfc3e00000, 36'h981800000, 36'h981e04000, 36'h81be00000, 36'h81be00000,
    36'h000a00000, 36'h181800000, 36'h980e00000, 36'h981000000, 36'h981200000, 36'h981404000,
    36'h00dfa0000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h80be00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h981a00000, 36'hea1e00080,
    36'h981e03153, 36'h981e00000, 36'h01be00000, 36'hcbfe00f80, 36'h981e02156, 36'h981e00000,
    36'h01be00000, 36'h981e01157, 36'h981e00000, 36'h4bfe00f80, 36'h981e01157, 36'h981e00000,
    36'h2bfe00f80, 36'h980600000, 36'h981ea0000, 36'h161e00000, 36'h8bfe00f82, 36'h019c00000,
    36'h881e00080, 36'h041a00000, 36'h041e00000, 36'h81de00000, 36'h006000000, 36'h041e00000,
    36'h041e00000, 36'h021e00000, 36'h021e00000, 36'he07e00000, 36'h007c00000, 36'h021e00000,
    36'h01c400000, 36'he05e00000, 36'h017c00000, 36'he1de00000, 36'h01a200000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h007e40000, 36'h041e00000, 36'h021e00000, 36'h007e30000, 36'h061e00000,
    36'h121c00000, 36'h041e00000, 36'h041e00000, 36'h041e00000, 36'h041e00000, 36'h01da00000,
    36'h041e00000, 36'h041e00000, 36'h041e00000, 36'h041e00000, 36'h041e00000, 36'h021e00000,
    36'h981e30000, 36'h01be00000, 36'h921e00000, 36'h803e00000, 36'h980200000, 36'h00fe00000,
    36'h041e00000, 36'h021e00000, 36'h981000000, 36'h80fe00000, 36'h980400000, 36'h007e00000,
    36'h041e00000, 36'h041e00000, 36'h041e00000, 36'h021e00000, 36'h021e00000, 36'h041a00000,
    36'h803e00000, 36'h81a200000, 36'h981a00000, 36'h001e00000, 36'h061e00000, 36'h805e00000,
    36'h981e021a5, 36'hea1e00001, 36'h981e021a8, 36'h01be00000, 36'h807e00000, 36'h981a011a8,
    36'h981e00000, 36'h01be00000, 36'he07e00000, 36'h981a00000, 36'h01be00000, 36'h001e90000,
    36'h8a9e00800, 36'h805e00000, 36'h881a00080, 36'h01be80000, 36'h8bfe00c00, 36'h011e70000,
    36'h980400000, 36'h001e00000, 36'h061e00000, 36'h805e00000, 36'h981e021bb, 36'hea1e00001,
    36'h981e021be, 36'h003e00000, 36'h807e00000, 36'h9802011be, 36'h981e00000, 36'h003e00000,
    36'he07e00000, 36'h980200000, 36'h001e00000, 36'h8a9e00000, 36'h805e00000, 36'h8a0000a00,
    36'h00ff10000, 36'h006400000, 36'h041e00000, 36'h041e00000, 36'h041e00000, 36'h041e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h080600000, 36'h981800000, 36'h980930000,
    36'h981f90000, 36'h981f60000, 36'h981e04000, 36'h981fb0000, 36'h001e00000, 36'h8a1e00800,
    36'h805e00000, 36'h006a00000, 36'h021e00000, 36'h021e00000, 36'h803e00000, 36'h019000000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h811e00000, 36'h007000000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h981600000, 36'h001e00000, 36'h061e00000, 36'h805e00000, 36'h981e021f7, 36'hea1e00001,
    36'h981e021fa, 36'h011e00000, 36'h817e00000, 36'h9810011fa, 36'h981e00000, 36'h011e00000,
    36'he17e00000, 36'h981000000, 36'h007e00000, 36'h819e00000, 36'h980600000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h981600000, 36'hea1e00080, 36'h981e03213, 36'h017e00000, 36'hcbfe00f80, 36'h981e0321e,
    36'h2bfe00f80, 36'h981e01214, 36'h981e00000, 36'h4bfe00f80, 36'h981600000, 36'h041e00000,
    36'h041e00000, 36'h041e00000, 36'h041e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h080600000, 36'h981800000, 36'h981e0a37d, 36'h981e00000, 36'h101e00000, 36'he0be00000,
    36'h041e00000, 36'h041e00000, 36'h041e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h80b400000, 36'h980c00000, 36'h00be00000,
    36'h061e00000, 36'h901e00000, 36'he0be00000, 36'h041e00000, 36'h041e00000, 36'h041e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h981a00000, 36'hea1e00002, 36'h981e03259, 36'h981e00000,
    36'h01be00000, 36'h8a1e00002, 36'h981e0225c, 36'h981e00000, 36'h01be00000, 36'h981e0125d,
    36'h981e00000, 36'h4bfe00ffe, 36'h981e0125d, 36'h981e00000, 36'h0bfe00ffe, 36'h007e40000,
    36'h981e30000, 36'h981e00000, 36'h121e00000, 36'h021e00000, 36'h021e00000, 36'h811e00000,
    36'h981200000, 36'h981e05265, 36'h0c1e00000, 36'h903e00000, 36'he13e00000, 36'h041e00000,
    36'h041e00000, 36'h041e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h0c3200000, 36'h881e00400, 36'h981a00000, 36'hea5e00000,
    36'h981e03282, 36'h01be00000, 36'h981e02285, 36'h981e00000, 36'h981e51287, 36'h981e00000,
    36'h4bde00000, 36'h981e51287, 36'h981e00000, 36'h081e00000, 36'h981e50000, 36'h981e00000,
    36'h123e00000, 36'h881e00001, 36'h021e00000, 36'h981a00000, 36'hea1e00002, 36'h981e02290,
    36'h4bfe00ffe, 36'h981a00000, 36'h01be00000, 36'he09e00000, 36'h981c00000, 36'h981e0b2ac,
    36'h981e00000, 36'h013e00000, 36'hca3e00000, 36'h981e032a8, 36'h013e00000, 36'h8a3e00000,
    36'h981e022a8, 36'h009e00000, 36'h021e00000, 36'h021e00000, 36'he1de00000, 36'h981e022a8,
    36'h009e00000, 36'h021e00000, 36'h021e00000, 36'h81de00000, 36'h981e022a8, 36'h981e00000,
    36'h981e012da, 36'h981e00000, 36'h981e0e2ac, 36'h981e00000, 36'h981f8137d, 36'h981e00000,
    36'h011f90000, 36'h813e00000, 36'h01b000000, 36'h980930000, 36'h00be00000, 36'h061e00000,
    36'h80de00000, 36'he0be00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h981c00000, 36'hc8fe00fff, 36'h981e032d6, 36'h981e00000, 36'h01de00000, 36'he81e00080,
    36'h981e032d3, 36'h981e00000, 36'h01de00000, 36'h881e00080, 36'h981e022d6, 36'h981e00000,
    36'h01de00000, 36'h981e012d7, 36'h981e00000, 36'h081e0007f, 36'h981e012d7, 36'h981e00000,
    36'h09fe00f80, 36'h00de40000, 36'h980a01373, 36'h981e00000, 36'h015f90000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h80bc00000, 36'h00ae00000, 36'h061e00000,
    36'h81de00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h981c00000,
    36'he81e00080, 36'h981e032fe, 36'h981e00000, 36'h01de00000, 36'h881e00080, 36'h981e02301,
    36'h981e00000, 36'h01de00000, 36'h981e01302, 36'h981e00000, 36'h081e0007f, 36'h981e01302,
    36'h981e00000, 36'h09fe00f80, 36'h015e40000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h805e00000,
    36'hc8f400fff, 36'h981e03315, 36'h981e00000, 36'h015e00000, 36'h88fe00fff, 36'h981e02318,
    36'h981e00000, 36'h981e0131a, 36'h981e00000, 36'h08fe00fff, 36'h98140131a, 36'h981e00000,
    36'h091e00001, 36'h981400000, 36'h00fe00000, 36'h014a00000, 36'h012400000, 36'h021e00000,
    36'h811e00000, 36'h013000000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h819e00000, 36'h981800000, 36'hea1e00008, 36'h981e03336,
    36'h019e00000, 36'hcbfe00ff8, 36'h981e03338, 36'h2bfe00ff8, 36'h981e01337, 36'h981e00000,
    36'h4bfe00ff8, 36'h981800000, 36'h013e00000, 36'h981e0c344, 36'h813e00000, 36'h013e00000,
    36'h981e0d344, 36'h981e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h807e00000, 36'h980600000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h981600000,
    36'hea1e00080, 36'h981e0335c, 36'h017e00000, 36'hcbfe00f80, 36'h981e03367, 36'h2bfe00f80,
    36'h981e0135d, 36'h981e00000, 36'h4bfe00f80, 36'h981600000, 36'h041e00000, 36'h041e00000,
    36'h041e00000, 36'h041e00000, 36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h080600000,
    36'h981800000, 36'h01be00000, 36'he09e00000, 36'h981e0c36f, 36'h981e00000, 36'h881e00002,
    36'h021e00000, 36'h021e01371, 36'h981e00000, 36'h881e00001, 36'h021e00000, 36'h809e00000,
    36'h980930000, 36'h007e00000, 36'h981e30000, 36'h981e00000, 36'h121e00000, 36'h041e00000,
    36'h041e00000, 36'h021e00000, 36'h021e00000, 36'h811e00000, 36'h981000000, 36'h00be00000,
    36'h010000000, 36'h980200000, 36'h001e00000, 36'h8bfe00c00, 36'h001eb0000, 36'h881e00080,
    36'h019ec0000, 36'h021ff0000, 36'h006a00000, 36'he0be00000, 36'h00bf20000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h021e00000, 36'h803e00000, 36'h006e00000, 36'h021e00000,
    36'h021e00000, 36'h021e00000, 36'h00ec00000, 36'he0de00000, 36'h001ed0000, 36'h8a1f40800,
    36'h805e00000, 36'h8bfc00c00, 36'h8bfee0f00, 36'h01dfc0000, 36'h881e00080, 36'h01def0000,
    36'h8a1e00200, 36'h007f10000, 36'h80be00000, 36'h00ff20000, 36'h80de00000, 36'h981c00000,
    36'h001e00000, 36'h061e00000, 36'h805e00000, 36'h981e023ac, 36'hea1e00001, 36'h981e023af,
    36'h01de00000, 36'h817e00000, 36'h981c013af, 36'h981e00000, 36'h01de00000, 36'he17e00000,
    36'h981c00000, 36'h01de00000, 36'h981f00000, 36'h981f50000, 36'h981e0f3b5, 36'h981e00000,
    36'h981e04000, 36'h001e00000, 36'h8a9e00400, 36'h081f70000, 36'h981e80000, 36'h981e90000,
    36'h981ea4000
  };
  localparam logic [31:0] ARCTANGENT [32] = '{
    32'd536870912, 32'd316933406, 32'd167458907, 32'd85004756, 32'd42667331, 32'd21354465,
    32'd10679838, 32'd5340245, 32'd2670163, 32'd1335087, 32'd667544, 32'd333772,
    32'd166886, 32'd83443, 32'd41722, 32'd20861, 32'd10430, 32'd5215,
    32'd2608, 32'd1304, 32'd652, 32'd326, 32'd163, 32'd81,
    32'd81, 32'd81, 32'd81, 32'd81, 32'd81, 32'd81,
    32'd81, 32'd81
  };
  // END MICROCODE

  typedef enum logic [2:0] {
    OP_LOAD, OP_INC, OP_NOT, OP_NEG, OP_ADD, OP_ADD1, OP_SUBB, OP_SUB
  } operation_t;

  typedef enum logic [3:0] {
    S_REGISTER, S_RIGHT, S_LEFT4, S_LOW, S_IMMEDIATE, S_HIGH,
    S_CORDIC, S_BLOCK, S_MEASUREMENT, S_PRODUCT, S_SLOPE, S_BLOCK_LAST, S_ZERO, S_TIMING,
    S_HOP, S_BLOCK_COUNT
  } source_t;

  typedef enum logic [4:0] {
    L_NONE, L_CORDIC_X, L_CORDIC_Y, L_MULTIPLY_A, L_MULTIPLY_B, L_MAGNITUDE, L_ADDRESS,
    L_ASSIST_INDEX, L_ASSIST_DELAY, L_ASSIST_PHASE, L_ASSIST_FREQ,
    L_RECORD_INDEX, L_RECORD_DELAY, L_RECORD_PHASE, L_HELD_INDEX, L_HELD_DELAY, L_HELD_PHASE,
    L_EVENT, L_FREQ, L_AMP, L_EMIT_NOW, L_EMIT_NEXT, L_ASSIST, L_STOP, L_OUTLIER, L_OUTLIER_CLEAR,
    L_FRAMES, L_CORDIC_PILOT, L_HELD_TARGET, L_TIMING_ADDRESS, L_SHIFT, L_RATE
  } load_t;

  typedef enum logic [3:0] {
    C_NONE, C_ALWAYS, C_NEGATIVE, C_POSITIVE, C_HALT, C_CORDIC, C_COARSE, C_FIRST, C_SPREAD,
    C_LAST, C_NO_MEASUREMENT, C_FIRST_MEASUREMENT, C_HIGH, C_MIDDLE, C_OUTLIERS, C_FINAL
  } condition_t;

  typedef struct packed {
    operation_t op;
    source_t    source;
    logic [3:0] read;
    logic [3:0] write;
    load_t      load;
    condition_t condition;
    logic [11:0] low;
  } word_t;

  localparam int WIDTH = 44;

  (* ram_style = "block" *) logic [35:0] program_rom [1024];
  initial
    for (int k = 0; k < 1024; k++)
      program_rom[k] = k < PROGRAM_WORDS ? PROGRAM[k] : k >= 992 ? 36'(ARCTANGENT[k - 992]) : '0;

  // The CORDIC reads its arctangent table through the second port, with a register behind the
  // block RAM output to keep its slow clock-to-out off the z adder.
  logic [35:0] rotation_word;
  always_ff @(posedge clk) begin
    rotation_word <= program_rom[{5'b11111, rotation_step}];
    rotation <= rotation_word[31:0];
  end

  logic [35:0]  fetched;
  word_t        instruction;
  logic [9:0]   program_counter, fetch_address;
  logic         launching, launch;
  logic [9:0]   launch_address;
  logic         taken, condition_met;

  logic signed [WIDTH-1:0] accumulator, operand, alu_sum;
  logic [WIDTH-1:0]        registers [16];
  logic [WIDTH-1:0]        register_read;
  logic signed [15:0]      immediate;
  load_t                   load;

  assign busy = running || launching || launch;
  assign immediate = {instruction.read, instruction.low};
  assign load = running ? instruction.load : L_NONE;

  // FETCH
  // The block RAM address register is the program counter, so a branch takes effect after
  // one delay slot.
  always_comb begin
    case (instruction.condition)
      C_ALWAYS:            condition_met = 1'b1;
      C_NEGATIVE:          condition_met = accumulator[WIDTH-1];
      C_POSITIVE:          condition_met = !accumulator[WIDTH-1];
      C_CORDIC:            condition_met = cordic_pending;
      C_COARSE:            condition_met = coarse_block;
      C_FIRST:             condition_met = first_block;
      C_SPREAD:            condition_met = spread_block;
      C_LAST:              condition_met = last_block;
      C_NO_MEASUREMENT:    condition_met = !chosen_enable;
      C_FIRST_MEASUREMENT: condition_met = first_measurement;
      C_HIGH:              condition_met = high_snr;
      C_MIDDLE:            condition_met = middle_snr;
      C_OUTLIERS:          condition_met = outlier_count == 2'd3;
      C_FINAL:             condition_met = final_record;
      default:             condition_met = 1'b0;
    endcase
  end

  assign taken = running && condition_met;
  assign fetch_address = launch ? launch_address : taken ? instruction.low[9:0] : program_counter + 10'd1;

  always_ff @(posedge clk) begin
    fetched <= program_rom[fetch_address];
    instruction <= fetched;
    program_counter <= fetch_address;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running <= 1'b0;
      launching <= 1'b0;
    end else begin
      launching <= launch;
      if (launching) running <= 1'b1;
      else if (running && instruction.condition == C_HALT) running <= 1'b0;
    end
  end

  // FETCH-SIDE SELECTS
  // instruction takes fetched on every edge, so a select decoded from fetched and registered is
  // the decode of instruction in the following cycle. Only the live values stay combinational.
  word_t fetched_word;
  assign fetched_word = fetched;
  assign next_part = fetched_word.read[0];

  logic take_register, take_right, take_left, take_low, take_immediate, take_high;
  logic take_angle, take_magnitude, take_block, take_time, take_phase, take_product, take_amplitude;
  logic take_slope, take_block_last, take_timing, take_hop_sum, take_hop, take_count;

  always_ff @(posedge clk) begin
    take_register <= fetched_word.source == S_REGISTER;
    take_right <= fetched_word.source == S_RIGHT;
    take_left <= fetched_word.source == S_LEFT4;
    take_low <= fetched_word.source == S_LOW;
    take_immediate <= fetched_word.source == S_IMMEDIATE;
    take_high <= fetched_word.source == S_HIGH;
    take_angle <= fetched_word.source == S_CORDIC && !fetched_word.read[0];
    take_magnitude <= fetched_word.source == S_CORDIC && fetched_word.read[0];
    take_block <= fetched_word.source == S_BLOCK;
    take_time <= fetched_word.source == S_MEASUREMENT && !fetched_word.read[0];
    take_phase <= fetched_word.source == S_MEASUREMENT && fetched_word.read[0];
    take_product <= fetched_word.source == S_PRODUCT && !fetched_word.read[0];
    take_amplitude <= fetched_word.source == S_PRODUCT && fetched_word.read[0];
    take_slope <= fetched_word.source == S_SLOPE;
    take_block_last <= fetched_word.source == S_BLOCK_LAST;
    take_timing <= fetched_word.source == S_TIMING;
    take_hop_sum <= fetched_word.source == S_HOP && !fetched_word.read[0];
    take_hop <= fetched_word.source == S_HOP && fetched_word.read[0];
    take_count <= fetched_word.source == S_BLOCK_COUNT;
  end

  // A track step starts its CORDIC on the pilot correlation straight from the measurement.
  assign pilot_x = 30'($signed({chosen.pilot_i, 10'd0}));
  assign pilot_y = 30'($signed({chosen.pilot_q, 10'd0}));

  always_ff @(posedge clk)
    if (load == L_CORDIC_PILOT) pilot_select <= 1'b1;
    else if (load == L_CORDIC_Y) pilot_select <= 1'b0;

  // OPERAND
  // Every source is gated by its own select and the terms are ORed. Signed sources are
  // sign-extended to the full width.
  logic signed [17:0] slope;
  logic [WIDTH-1:0]   shifted, external;
  assign slope = frame_block ? SLOPE_FRAME : SLOPE_REGULAR;
  assign register_read = registers[instruction.read];

  always_comb begin
    shifted = ({accumulator[WIDTH-1], accumulator[WIDTH-1:1]} & {WIDTH{take_right}})
            | ({accumulator[WIDTH-5:0], 4'd0} & {WIDTH{take_left}})
            | (WIDTH'(accumulator[15:0]) & {WIDTH{take_low}});
    external = (WIDTH'(immediate) & {WIDTH{take_immediate}})
             | (WIDTH'($signed({immediate, 16'd0})) & {WIDTH{take_high}})
             | (WIDTH'(cordic_angle) & {WIDTH{take_angle}})
             | (WIDTH'(cordic_magnitude) & {WIDTH{take_magnitude}})
             | (WIDTH'(acc_word) & {WIDTH{take_block}})
             | (WIDTH'({chosen.index, chosen.frac, 8'd0}) & {WIDTH{take_time}})
             | (WIDTH'(chosen.phase) & {WIDTH{take_phase}})
             | (WIDTH'(product) & {WIDTH{take_product}})
             | (WIDTH'(amplitude_product[33:14]) & {WIDTH{take_amplitude}})
             | (WIDTH'(slope) & {WIDTH{take_slope}})
             | (WIDTH'({block_last, 16'd0}) & {WIDTH{take_block_last}})
             | (WIDTH'(timing_program_sum) & {WIDTH{take_timing}})
             | (WIDTH'($signed({hop_sum, 3'd0})) & {WIDTH{take_hop_sum}})
             | (WIDTH'($signed({hop_offset, 8'd0})) & {WIDTH{take_hop}})
             | (WIDTH'(block) & {WIDTH{take_count}});
    operand = (register_read & {WIDTH{take_register}}) | shifted | external;
  end

  // ADDER
  // One carry chain gives load, negate, add and subtract. The accumulator is gated and the
  // operand inverted inside the carry cells.
  logic gate, invert, carry_in;
  assign {gate, invert, carry_in} = instruction.op;

`ifdef FSIC_FUSED_CARRY
  function automatic logic [15:0] alu_function();
    for (int k = 0; k < 16; k++) alu_function[k] = (k[0] & k[1]) ^ k[2] ^ k[3];
  endfunction
  localparam logic [15:0] ALU_FUNCTION = alu_function();

  logic [WIDTH/2:0] alu_carry;
  assign alu_carry[0] = carry_in;
  for (genvar k = 0; k < WIDTH / 2; k++) begin : alu_cells
    CCU2C #(.INIT0(ALU_FUNCTION), .INIT1(ALU_FUNCTION), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
      .CIN(alu_carry[k]),
      .A0(accumulator[2*k]), .B0(gate), .C0(operand[2*k]), .D0(invert),
      .A1(accumulator[2*k+1]), .B1(gate), .C1(operand[2*k+1]), .D1(invert),
      .S0(alu_sum[2*k]), .S1(alu_sum[2*k+1]),
      .COUT(alu_carry[k+1])
    );
  end
`else
  assign alu_sum = (accumulator & {WIDTH{gate}}) + (operand ^ {WIDTH{invert}}) + WIDTH'(carry_in);
`endif

  // REGISTER FILE
  // Stores and loads take the accumulator as it was before the instruction, the result of the instruction
  // before it.
  always_ff @(posedge clk) begin
    accumulator <= alu_sum;
    if (running && instruction.write != 4'hf) registers[instruction.write] <= accumulator;
  end

  // CORDIC AND MULTIPLIER INPUTS

  always_ff @(posedge clk) begin
    case (load)
      L_CORDIC_X:   cordic_x <= accumulator[29:0];
      L_CORDIC_Y:   cordic_y <= accumulator[29:0];
      L_MULTIPLY_A: multiply_a <= accumulator[36:19];
      L_MULTIPLY_B: multiply_b <= accumulator[17:0];
      L_MAGNITUDE:  magnitude_half <= accumulator[28:11];
      L_ADDRESS:    fsm_address <= instruction.low[1:0];
      default: ;
    endcase
  end

  // The timing sum address follows the window offset, and a running program holds its own.
  // TIMING windows and programs never overlap, so the window read needs no select.
  always_ff @(posedge clk)
    if (load == L_TIMING_ADDRESS) timing_address <= instruction.low[2:0];
    else if (valid[4] && !running) timing_address <= 3'(window_distance + 16'sd2);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cordic_start <= 1'b0;
      cordic_pending <= 1'b0;
    end else begin
      cordic_start <= load == L_CORDIC_Y || load == L_CORDIC_PILOT;
      if (load == L_CORDIC_Y || load == L_CORDIC_PILOT) cordic_pending <= 1'b1;
      else if (cordic_done) cordic_pending <= 1'b0;
    end
  end

  // SHARED MULTIPLIERS

  // The amplitude scale also removes the gain that the pilot sequence gives the demodulators'
  // short matched filter, so it depends on the measured slot's sequence. The choice is
  // registered to keep it off the multiplier path, and frame_slot settles long before a step
  // reaches its amplitude.
  localparam logic [33:0] SCALE_REGULAR = 34'(amplitude_scale(LINK, 1'b0));
  localparam logic [33:0] SCALE_FRAME = 34'(amplitude_scale(LINK, 1'b1));
  logic [33:0] scale;

  always_ff @(posedge clk) begin
    scale <= frame_slot == '0 ? SCALE_FRAME : SCALE_REGULAR;
    product <= multiply_a * multiply_b;
    amplitude_product <= magnitude_half * scale;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mode <= IDLE;
      acquired <= 1'b0;
      launch <= 1'b0;
      launch_address <= '0;
      shift_step <= 1'b0;
      hop_offset <= '0;
      hop_sum <= '0;
      frames_run <= 1'b0;
      outlier_count <= '0;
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
      emitter_reset <= 1'b0;
      assist_record <= '0;
      assist_pending <= 1'b0;
      stop_pending <= 1'b0;
      assist_release <= '0;
    end else begin
      launch <= 1'b0;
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
          acquired <= 1'b0;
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
          spread_block <= block == 7'(HALF_END) || block == 7'(COARSE_END);
          if (mode == COARSE)
            hop_sum <= block == 7'(TIMING_BLOCKS) || block == 7'(HALF_END + 1) ? 13'(hop_offset)
                     : hop_sum + 13'(hop_offset);
          last_block <= final_block;
          if (final_block) begin
            mode <= WAIT;
            acquired <= 1'b1;
            block_last <= block_end;
            slot <= 7'(LAST_BLOCK + 8);
            next_slot <= 7'(LAST_BLOCK + 9);
            frame_slot <= frame_q ? 4'd0 : 4'(frame_distance);
            started <= 1'b0;
            good <= '0;
            miss <= '0;
          end else begin
            block <= block + 7'd1;
            block_end <= block_end + 16'd2048;
            if (block == 7'(TIMING_BLOCKS - 1)) begin
              mode <= COARSE;
              hop_offset <= '0;
            end
            if (block == 7'(COARSE_END)) mode <= FINE;
          end
          if (mode != TIMING) begin
            launch <= 1'b1;
            launch_address <= BLOCK_ENTRY;
          end else if (block == 7'(TIMING_BLOCKS - 1)) begin
            launch <= 1'b1;
            launch_address <= TIMING_ENTRY;
          end
          fsm_sequence <= frame_q;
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
          acquired <= 1'b0;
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
        block_regular <= window_total[0][16:0];
        block_frame <= window_total[1][16:0];
        if (window_first_c || larger > block_peak) block_peak <= larger;
        if (mode == TIMING) timing_written[window_offset_c] <= 1'b1;
      end

      // TRACK EVENT
      if (track_event) begin
        slot <= next_slot;
        next_slot <= next_slot + 7'd1;
        frame_slot <= next_frame_slot(frame_slot, slots);
        frame_next <= next_frame_slot(frame_next, slots);
        chosen_pass <= event_pass;
        chosen_enable <= use_measurement;
        first_measurement <= !started;
        high_snr <= event_high;
        middle_snr <= event_middle;
        final_record <= lost;
        if (use_measurement) begin
          started <= 1'b1;
          if (good != 7'd127) good <= good + 7'd1;
          miss <= '0;
        end else if (miss != 7'd127) begin
          miss <= miss + 7'd1;
        end
        if (lost) begin
          mode <= event_enable ? SEARCH : IDLE;
          acquired <= 1'b0;
          window_count <= '0;
          best_metric <= '0;
        end else begin
          mode <= (started || use_measurement) ? TRACK : WAIT;
        end
        launch <= 1'b1;
        launch_address <= TRACK_ENTRY;
      end

      // TIMING SHIFT AND TAP HOPS
      // Both land long before the next block's first tap, about 1,900 samples after the decision.
      if (shift_step) begin
        block_end <= block_end + 16'($signed(shift));
        if (coarse_block) hop_offset <= hop_offset + 8'($signed(shift));
        shift_step <= 1'b0;
      end

      // FRAME SLOTS OF THE TRACK START AND OF THE ASSISTED SLOT, 8 AND 9 AHEAD
      if (load == L_FRAMES) begin
        frame_count <= frame_slot;
        frame_steps <= '0;
        frames_run <= 1'b1;
      end
      if (frames_run) begin
        frame_count <= next_frame_slot(frame_count, slots);
        frame_steps <= frame_steps + 4'd1;
        if (frame_steps == 4'd7) frame_slot <= next_frame_slot(frame_count, slots);
        if (frame_steps == 4'd8) begin
          frame_next <= next_frame_slot(frame_count, slots);
          frame_assist <= next_frame_slot(frame_count, slots);
          frames_run <= 1'b0;
        end
      end

      // PROGRAM LOADS
      case (load)
        L_ASSIST_INDEX: assist_record.index <= accumulator[31:16];
        L_ASSIST_DELAY: {assist_record.delay_int, assist_record.delay_frac} <= accumulator[31:8];
        L_ASSIST_PHASE: assist_record.phase <= accumulator[31:0];
        L_ASSIST_FREQ:  assist_record.freq <= accumulator[31:0];
        L_EVENT:        event_index <= accumulator[31:16];
        L_OUTLIER:      outlier_count <= outlier_count + 2'd1;
        L_OUTLIER_CLEAR: outlier_count <= '0;
        L_SHIFT: begin
          shift <= accumulator[2:0];
          shift_step <= 1'b1;
        end
        L_ASSIST: begin
          // The track starts on the slot before the assisted one, eight slots on.
          assist_record.acquired <= 1'b1;
          assist_record.tag <= {7'(LAST_BLOCK + 9), 9'd0};
          assist_record.frame_slot <= frame_assist;
          assist_pending <= 1'b1;
          assist_release <= block_last + 16'(2 + ASSIST_DELAY);
          stop_pending <= 1'b0;
          emitter_reset <= 1'b1;
        end
        L_STOP: begin
          assist_record.acquired <= 1'b0;
          assist_record.index <= accumulator[31:16];
          assist_record.tag <= {slot + 7'd9, 9'd0};
          assist_record.frame_slot <= '0;
          stop_pending <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // STORE AND RING FLAGS
  // These flags are cleared when a track starts and read only while it runs, so they need no
  // reset, and the clear is the flip-flops' own synchronous reset. A measurement that arrives
  // in the cycle of the clear is dropped.
  logic clear_locked;
  assign clear_locked = decision_event && accept_q && final_block;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 16; k++)
        if (clear_locked) ring_locked[p][k] <= 1'b0;
        else if (meas[p].strobe && meas[p].tag[12:9] == 4'(k)) ring_locked[p][k] <= meas[p].locked;

    if (load == L_ASSIST) begin
      store_written <= '0;
      held_written <= 1'b0;
    end else if (load == L_EMIT_NOW) begin
      store_written[slot[2:0]] <= 1'b1;
    end else if (load == L_EMIT_NEXT) begin
      held_written <= 1'b1;
    end
    if (load == L_EMIT_NOW) store_final[slot[2:0]] <= final_record;
    if (load == L_EMIT_NEXT) held_final <= final_record;
  end

  // RECORD FIELDS
  // A record frequency is the whole part of F with half a slot of rate, which can pass the
  // frequency clamp by 32, so it saturates at the clamp instead of wrapping in its 24 bits.
  logic signed [24:0] freq_whole;
  logic signed [23:0] record_freq;
  assign freq_whole = accumulator[37:13];
  assign record_freq = freq_whole > 25'sd8388607 ? 24'sd8388607
                     : freq_whole < -25'sd8388607 ? -24'sd8388607 : freq_whole[23:0];

  logic [15:0] record_index, held_index, held_target;
  logic [23:0] record_delay, held_delay;
  logic [31:0] record_phase, held_phase;

  always_ff @(posedge clk) begin
    case (load)
      L_RECORD_INDEX: record_index <= accumulator[31:16];
      L_RECORD_DELAY: record_delay <= accumulator[31:8];
      L_RECORD_PHASE: record_phase <= accumulator[31:0];
      L_HELD_INDEX:   held_index <= accumulator[31:16];
      L_HELD_TARGET:  held_target <= accumulator[31:16];
      L_HELD_DELAY:   held_delay <= accumulator[31:8];
      L_HELD_PHASE:   held_phase <= accumulator[31:0];
      L_FREQ:         freq <= record_freq;
      L_RATE:         rate <= accumulator[19:0];
      L_AMP:          amp <= accumulator[17:0];
      default: ;
    endcase
  end

  assign record_enable = !final_record && started && |good[6:2];   // at least four updates

  // RECORD EMITTERS
  // Stage 1 records leave on the pass 2 timeline and stage 2 records on pass 3, each 256 samples
  // before their index. The target index and tag match of the next entry are registered, so an
  // emitter waits one cycle after every record for them to follow the new slot.
  logic [1:0] emitter_fire;

  // A stage 1 record leaves 256 samples after its step and before the next one, so its store
  // is one register. Stage 2 records wait up to D2 and are kept by slot in distributed RAM. The
  // output fields stay at the record last sent until the next step (stage 1) or for at least
  // two slots (stage 2), so only the strobe is added to them.
  for (genvar k = 0; k < STAGES; k++) begin : emitters
    logic         active, ready, fired, strobe, sent;
    logic [6:0]   emitter_slot;
    logic [2:0]   out_slot;
    logic [15:0]  target, index;
    logic [22:0]  next_head;                // index and slot for the emitter
    record_t      record;

    if (k == 0) begin : single
      logic               held_enable;
      logic [6:0]         held_slot;
      logic [3:0]         held_frame_slot;
      logic signed [23:0] held_freq;
      logic signed [19:0] held_rate;
      logic signed [17:0] held_gain;
      always_ff @(posedge clk)
        if (load == L_EMIT_NEXT)
          {held_enable, held_slot, held_frame_slot, held_freq, held_rate, held_gain}
            <= {record_enable, slot + 7'd1, frame_next, freq, rate, amp};
      assign record = '{held_enable, held_index, held_slot, held_frame_slot, held_delay[23:8],
                        held_delay[7:0], held_phase, held_freq, held_rate, held_gain};
      assign next_head = {held_index, held_slot};
      assign target = held_target;   // index less RECORD_LEAD, from the program
    end else begin : store
      typedef struct packed {
        logic               enable;
        logic [3:0]         frame_slot;
        logic [15:0]        delay_int;
        logic [7:0]         delay_frac;
        logic [31:0]        phase;
        logic signed [23:0] freq;
        logic signed [19:0] rate;
        logic signed [17:0] gain;
      } body_t;

      // The store is kept out of block RAM because its read runs to the remodulators across the
      // die, and an EBR output without its register was the slowest dsp path of the image. A
      // write never meets a read of the same slot, so the read-first bypass is left out.
      (* ram_style = "distributed", no_rw_check *) body_t bodies [8];
      logic [19:0] heads [8];             // index and the slot count above the store address
      logic [22:0] out_head;
      body_t       body;

      always_ff @(posedge clk)
        if (load == L_EMIT_NOW) begin
          bodies[slot[2:0]] <= '{record_enable, frame_slot, record_delay[23:8], record_delay[7:0],
                                 record_phase, freq, rate, amp};
          heads[slot[2:0]] <= {record_index, slot[6:3]};
        end

      // The store is read into a register at the slot being sent, so the record is ready with
      // the strobe.
      always_ff @(posedge clk) begin
        body <= bodies[emitter_fire[k] ? emitter_slot[2:0] : out_slot];
        if (emitter_fire[k]) out_head <= next_head;
      end

      assign next_head = {heads[emitter_slot[2:0]], emitter_slot[2:0]};
      always_ff @(posedge clk) target <= {next_head[22:15] - 8'(RECORD_LEAD >> 8), next_head[14:7]};
      always_comb begin
        record = '{body.enable, out_head[22:7], out_head[6:0], body.frame_slot, body.delay_int,
                   body.delay_frac, body.phase, body.freq, body.rate, body.gain};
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
      param[k].rate = 32'(record.rate);
      param[k].gain_i = record.gain;
    end

    always_ff @(posedge clk) begin
      ready <= (k == 0 ? held_written : store_written[emitter_slot[2:0]]) && next_head[6:0] == emitter_slot;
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
          if (k == 0 ? held_final : store_final[emitter_slot[2:0]]) active <= 1'b0;
        end
      end
    end
  end

  // The stop assist leaves with the last stage 1 record.
  assign stop_release = emitter_fire[0] && held_final && stop_pending;

  for (genvar p = 0; p < PASSES; p++) begin : assists
    assign assist[p] = assist_record;
  end

  assign state = mode;

  // CHECKS
`ifndef SYNTHESIS
  logic step_open;                        // event applied, its program not yet halted
  logic block_launch;
  logic [1:0] halted;                     // a program halted one or two cycles ago
  int unsigned events;
  int unsigned events_after_halt /*verilator public_flat_rd*/;

  assign block_launch = decision_event && accept_q && (mode != TIMING || block == 7'(TIMING_BLOCKS - 1));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step_open <= 1'b0;
      halted <= '0;
      events <= 0;
      events_after_halt <= 0;
    end else begin
      assert (acquired == (mode >= WAIT))
        else $error("estimator %0d: acquired flag %0d in state %0d", LINK, acquired, mode);
      assert (!(event_now && (track_event || step_open)))
        else $error("estimator %0d: track event for slot %0d taken twice", LINK, next_slot);
      assert (!(track_event && block_launch) && !(launch && (running || launching)))
        else $error("estimator %0d: launch at %0d collides with another", LINK, launch_address);
      if (track_event) step_open <= 1'b1;
      else if (running && instruction.condition == C_HALT) step_open <= 1'b0;
      halted <= {halted[0], running && instruction.condition == C_HALT};
      if (event_now) events <= events + 1;
      if (event_now && |halted) events_after_halt <= events_after_halt + 1;
      assert (!(in_window && mode == TIMING && timing_address != window_offset_c))
        else $error("estimator %0d: timing sum read at %0d for a window write at %0d", LINK, timing_address,
                    window_offset_c);
      assert (!(running && take_timing && timing_program_sum != timing_sum))
        else $error("estimator %0d: registered timing sum %0d differs from the sum %0d at address %0d", LINK,
                    timing_program_sum, timing_sum, timing_address);
    end

  // PROGRAM RUN LENGTHS
  // Cycles from a launch to the stage 1 record load of a track step, kept apart for restarts, and
  // to the armed assist of block 79. The record is due 508 cycles after the launch.
  int unsigned program_cycles;
  logic        track_program, restart_program;
  int unsigned longest_step /*verilator public_flat_rd*/;
  int unsigned longest_restart /*verilator public_flat_rd*/;
  int unsigned longest_arm /*verilator public_flat_rd*/;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      program_cycles <= 0;
      track_program <= 1'b0;
      restart_program <= 1'b0;
      longest_step <= 0;
      longest_restart <= 0;
      longest_arm <= 0;
    end else begin
      program_cycles <= launch ? 0 : program_cycles + 1;
      if (launch) begin
        track_program <= launch_address == TRACK_ENTRY;
        restart_program <= 1'b0;
      end else if (taken && (instruction.condition == C_FIRST_MEASUREMENT || instruction.condition == C_OUTLIERS)) begin
        restart_program <= 1'b1;
      end
      if (load == L_EMIT_NEXT && track_program) begin
        if (restart_program && program_cycles > longest_restart) longest_restart <= program_cycles;
        if (!restart_program && program_cycles > longest_step) longest_step <= program_cycles;
      end
      if (load == L_ASSIST && program_cycles > longest_arm) longest_arm <= program_cycles;
      assert (!(load == L_EMIT_NEXT && track_program && program_cycles > 508))
        else $error("estimator %0d: stage 1 record for slot %0d written %0d cycles after the launch", LINK,
                    slot + 7'd1, program_cycles);
    end

`ifdef ESTIMATOR_EVENT_COUNT
  final
    if (events > 0)
      $display("  estimator %0d: %0d track events, %0d at the first strobe after a halt, longest step %0d cycles, restart %0d, block 79 armed after %0d",
               LINK, events, events_after_halt, longest_step, longest_restart, longest_arm);
`endif
`endif

endmodule
