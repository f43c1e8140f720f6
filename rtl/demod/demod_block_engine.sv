// Pilot block arithmetic for the link demodulator: SNR, lock, meas record and the correction pair.
module demod_block_engine
  import fsic_pkg::*;
  import demod_tables_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                strobe,
  input  logic                start,
  input  logic                restart,
  input  logic                stop,
  input  logic signed [23:0]  correlation_re,
  input  logic signed [23:0]  correlation_im,
  input  logic [25:0]         spread,
  input  logic [15:0]         context_tag,
  input  logic [15:0]         context_index,
  input  logic [7:0]          context_frac,
  input  logic [31:0]         context_phase,
  input  logic [31:0]         context_freq,
  output logic [4:0]          exponent,
  output demod_meas_t         meas,
  output logic                locked,
  output logic signed [15:0]  snr_average,
  output logic signed [17:0]  pair_first_re,
  output logic signed [17:0]  pair_first_im,
  output logic signed [17:0]  pair_second_re,
  output logic signed [17:0]  pair_second_im,
  output logic [4:0]          pair_exponent
);

  // Results commit with the 96th sample after the block's last pilot job, the 86th strobe after start.
  localparam logic [6:0] DUE_STROBES = 7'd86;
  localparam logic [11:0] SNR_SCALE = 12'd3083;    // 10 log10(2) in 1/1024
  localparam logic [4:0] SQUARE_FIRST = 5'd9;
  localparam logic [4:0] SQUARE_LAST = SQUARE_FIRST + 5'd23;   // wraps to 0
  localparam logic [4:0] SQUARE_AFTER = SQUARE_LAST + 5'd1;

  // SMALL COUNTERS
  // Counters and comparisons of a few bits are written as plain logic, because yosys gives every sum
  // a carry chain, and the packer adds a carry cell at each end of every chain.
  function automatic logic [6:0] count_step(input logic [6:0] value, input logic down);
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < 7; k++) begin
      count_step[k] = value[k] ^ carry;
      carry = carry && (value[k] ^ down);
    end
  endfunction

  function automatic logic greater(input logic [4:0] left, input logic [4:0] right);
    greater = 1'b0;
    for (int k = 0; k < 5; k++) greater = left[k] && !right[k] || !(left[k] ^ right[k]) && greater;
  endfunction

  typedef enum logic [3:0] {IDLE, SQUARE, LOG_POWER, LOG_SPREAD, SCALE, SNR, LOCK, LOAD, DIVIDE, STORE, PREPARE, ALIGN,
                            WAIT} state_t;
  state_t state;

  // BLOCK STATE
  logic [1:0]         good_count, bad_count;
  logic               first_block;

  // WORK
  logic               busy;
  logic [6:0]         due_count;
  logic [4:0]         work_exponent;
  logic [4:0]         step_count;

  logic [47:0]        accumulator;     // sum of squares, the normalised logs, the division remainder
  logic [47:0]        power;
  logic [23:0]        magnitude_re, magnitude_im;
  logic [5:0]         normal_position; // 47 less the shifts so far
  logic [15:0]        log_power;
  logic signed [15:0] snr_block;
  logic               locked_new;
  logic signed [15:0] average_new;
  logic               division;        // 0 for the real part, 1 for the imaginary part
  logic [15:0]        quotient;
  logic signed [17:0] quotient_held;   // signed quotient of the last division step
  logic signed [17:0] weight_re, weight_im;   // weight of the latest block, kept for the next pair
  logic [4:0]         weight_exponent;
  logic signed [17:0] first_re, first_im, second_re, second_im;
  logic [4:0]         first_exponent, second_exponent;

  // The correlation, the spread and the meas context stay unchanged until the last job of the slot,
  // long after the commit, so they are used here in place without a copy.

  logic [23:0] correlation_magnitude_re, correlation_magnitude_im;
`ifdef FSIC_FUSED_CARRY
  // Independent sums share carry chains, split by a bit whose operands both equal the carry in of the
  // upper sum, because the packer adds carry cells at both ends of every chain.
  logic [48:0] magnitude_pair;
  remod_fused_adder #(.WIDTH(49), .MODE(1)) magnitude_adder (
    .a({correlation_im, correlation_im[23], correlation_re}),
    .a_control({{24{correlation_im[23]}}, 1'b0, {24{correlation_re[23]}}}), .b({24'd0, correlation_im[23], 24'd0}),
    .b_control('0), .carry_in(correlation_re[23]), .sum(magnitude_pair));
  assign correlation_magnitude_re = magnitude_pair[23:0];
  assign correlation_magnitude_im = magnitude_pair[48:25];
`else
  assign correlation_magnitude_re = correlation_re[23] ? 24'(-correlation_re) : 24'(correlation_re);
  assign correlation_magnitude_im = correlation_im[23] ? 24'(-correlation_im) : 24'(correlation_im);
`endif

  // SHARED SUMS
  logic [24:0]        magnitude_total;
  logic signed [17:0] snr_wide;
  logic signed [16:0] average_difference;
  logic signed [17:0] scale_next;
  logic [15:0]        normal_log;
`ifndef FSIC_FUSED_CARRY
  assign snr_wide = $signed(accumulator[27:10]) + 18'sd969;
  assign average_difference = 17'(snr_block) - 17'(snr_average);
  assign scale_next = 18'($signed({1'b0, log_power})) - 18'($signed({normal_log, 1'b0}));
  assign magnitude_total = 25'(correlation_magnitude_re) + 25'(correlation_magnitude_im);
`endif

  // BLOCK EXPONENT
  // Leading one of |C_re| + |C_im|, ready three cycles after start.
  logic [27:0] magnitude_sum;         // |C_re| + |C_im|, then the scale term
  logic        normal_done;            // leading one at bit 47, or a zero accumulator
  logic [4:0]  leading_one;
  always_comb begin
    leading_one = '0;
    for (int n = 0; n < 24; n++) if (magnitude_sum[n]) leading_one = 5'(n);
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) magnitude_sum <= 28'(magnitude_total);
    if (state == LOG_SPREAD && normal_done) magnitude_sum <= 28'(scale_next);
    if (state == SQUARE && step_count == SQUARE_FIRST) work_exponent <= leading_one;
  end
  assign exponent = work_exponent;

  // Both squares share one adder, whose addend is picked by one bit of each magnitude. The bits are
  // selected a step ahead to keep the bit select out of the adder path. The step count of the squares
  // starts at 9, so that the complement of the count is the bit index 22 less the step and no
  // subtractor is needed.
  logic [1:0]  square_bits;
  logic [27:0] square_addend;
  always_ff @(posedge clk) begin
    if (state == IDLE) square_bits <= {correlation_magnitude_im[23], correlation_magnitude_re[23]};
    else if (state == SQUARE) square_bits <= {magnitude_im[~step_count], magnitude_re[~step_count]};
    else if (state == LOAD && step_count[4:2] == '0 && step_count[1:0] != 2'd3) square_bits <= {division, !division};
    else if (state == LOG_SPREAD) square_bits <= {2{normal_done && SNR_SCALE[11]}};
    else if (state == SCALE) square_bits <= {2{step_count != 5'd11 && SNR_SCALE[4'd10 - step_count[3:0]]}};
    else square_bits <= '0;
  end

  always_comb begin
    unique case (square_bits)
      2'b00: square_addend = '0;
      2'b01: square_addend = 28'(magnitude_re);
      2'b10: square_addend = 28'(magnitude_im);
      default: square_addend = magnitude_sum;
    endcase
  end

  // NORMALISATION AND LOG
  assign normal_done = accumulator[47] || accumulator == '0;
  assign normal_log = accumulator == '0 ? 16'd0 : {2'b00, normal_position, LOG_MANTISSA[accumulator[46:42]]};

  // The position steps down by four while the top four bits are clear and by one otherwise.
  logic [5:0] normal_step;
  always_comb begin
    logic borrow;
    borrow = 1'b0;
    for (int k = 0; k < 6; k++) begin
      logic bit_step;
      bit_step = k == 2 ? accumulator[47:44] == 4'd0 : k == 0 ? accumulator[47:44] != 4'd0 : 1'b0;
      normal_step[k] = normal_position[k] ^ bit_step ^ borrow;
      borrow = !normal_position[k] && (bit_step || borrow) || bit_step && borrow;
    end
  end

  // DIVISION STEP
  logic        weight_zero;
  logic [48:0] doubled;
  logic [48:0] trial;
  // A zero power has a zero correlation and so an exponent of zero, which needs no test of its own.
  assign weight_zero = work_exponent < 5'd10;
  // The division does not restore. A negative partial remainder stays in the accumulator and the next
  // step adds the power, which gives the same quotient bits and leaves no select behind the adder.
  // The sign of the remainder is kept in a register of its own, which takes it off the adder path.
  logic subtract;
  assign doubled = {accumulator, 1'b0};
`ifdef FSIC_FUSED_CARRY
  remod_fused_adder #(.WIDTH(49), .MODE(1)) division_adder (
    .a(doubled), .a_control('0), .b({1'b0, power}), .b_control({49{subtract}}), .carry_in(subtract), .sum(trial));
`else
  assign trial = subtract ? doubled - {1'b0, power} : doubled + {1'b0, power};
`endif

  logic [15:0]        quotient_final;
  logic signed [17:0] quotient_signed;
  logic               quotient_negate;
  assign quotient_final = {quotient[14:0], !trial[48]};
  assign quotient_negate = (division ? correlation_im[23] : correlation_re[23]) ^ division;
`ifdef FSIC_FUSED_CARRY
  // The SNR offset, the average step, the scale term, the magnitude sum and the signed quotient share
  // one chain. The quotient sits at the top because its operand comes late from the division.
  logic [99:0] shared_sum;
  remod_fused_adder #(.WIDTH(100), .MODE(1)) shared_adder (
    .a({2'b00, quotient_final, quotient_negate, 25'(correlation_magnitude_re), 1'b0, 18'({1'b0, log_power}), 1'b1,
        17'(snr_block), 1'b1, accumulator[27:10]}),
    .a_control({{18{quotient_negate}}, 1'b0, 25'd0, 1'b0, 18'd0, 1'b0, 17'd0, 1'b0, 18'd0}),
    .b({18'd0, quotient_negate, 25'(correlation_magnitude_im), 1'b0, 18'($signed({normal_log, 1'b0})), 1'b1,
        17'(snr_average), 1'b1, 18'sd969}),
    .b_control({18'd0, 1'b0, 25'd0, 1'b0, {18{1'b1}}, 1'b0, {17{1'b1}}, 1'b0, 18'd0}), .carry_in(1'b0),
    .sum(shared_sum));
  assign snr_wide = shared_sum[17:0];
  assign average_difference = shared_sum[35:19];
  assign scale_next = shared_sum[54:37];
  assign magnitude_total = shared_sum[80:56];
  assign quotient_signed = shared_sum[99:82];
`else
  assign quotient_signed = quotient_negate ? -$signed({2'b00, quotient_final}) : $signed({2'b00, quotient_final});
`endif

  // The signed quotient is registered beside the chain and the weights load from it in STORE,
  // because the carry path from the scale term to the top of the chain leaves no time for the long
  // net to the weights. It needs no reset, since STORE is only entered from a division step.
  always_ff @(posedge clk) quotient_held <= quotient_signed;

  logic [1:0] good_next, bad_next;
  // The lock thresholds are tested on the high bits, 768 = 3 * 2^8 and 256 = 2^8.
  logic lock_good, lock_bad;
  assign lock_good = !snr_block[15] && (snr_block[14:10] != '0 || snr_block[9:8] == 2'b11);
  assign lock_bad = snr_block[15] || snr_block[14:8] == '0;
  assign good_next = lock_good ? (good_count == 2'd3 ? 2'd3 : good_count + 2'd1) : 2'd0;
  assign bad_next = lock_bad ? (bad_count == 2'd3 ? 2'd3 : bad_count + 2'd1) : 2'd0;

  // The scaled log difference lies within +/-2^17, so 18 bits hold the offset sum.

  // The counts, the average and this block's SNR only change at a commit, so the new values are
  // formed there rather than held from the lock step.
  logic signed [15:0] average_step;
  assign average_step = 16'(average_difference >>> 2);
`ifdef FSIC_FUSED_CARRY
  remod_fused_adder #(.WIDTH(16), .MODE(2)) average_adder (
    .a(snr_average), .a_control({16{first_block}}), .b(snr_block), .b_control(average_step), .carry_in(1'b0),
    .sum(average_new));
`else
  assign average_new = first_block ? snr_block : snr_average + average_step;
`endif

  logic commit;
  assign commit = busy && strobe && due_count == 7'd1;

  // CONTROL
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      due_count <= '0;
    end else begin
      if (busy && strobe) due_count <= count_step(due_count, 1'b1);

      unique case (state)
        IDLE: if (start) state <= SQUARE;
        SQUARE: if (step_count == SQUARE_LAST) state <= LOG_POWER;
        LOG_POWER: if (step_count != SQUARE_AFTER && normal_done) state <= LOG_SPREAD;
        LOG_SPREAD: if (normal_done) state <= SCALE;
        SCALE: if (step_count == 5'd11) state <= SNR;
        SNR: state <= LOCK;
        LOCK: state <= LOAD;
        LOAD: if (weight_zero) state <= PREPARE; else if (step_count == 5'd9) state <= DIVIDE;
        DIVIDE: if (5'(count_step(7'(step_count), 1'b0)) == weight_exponent) state <= STORE;
        STORE: state <= division ? PREPARE : LOAD;
        PREPARE: state <= ALIGN;
        ALIGN: if (first_exponent == second_exponent) state <= WAIT;
        WAIT: if (commit) state <= IDLE;
        default: state <= IDLE;
      endcase

      if (commit) busy <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        due_count <= DUE_STROBES;
      end
      if ((restart || stop) && !commit) begin
        busy <= 1'b0;
        state <= IDLE;
      end
    end
  end

  // ACCUMULATOR
  // The squares, the SNR scaling and the dividend 448 |C| share one shift-and-add, each most
  // significant constant bit first. The scale term takes the place of the magnitude sum, whose last
  // use is in the squares. It is extended to 28 bits only, which is enough for the SNR bits 10 to 27
  // that are read, and the accumulator is cleared before its next use. The addend is zero in the log
  // states, which take their shifts by one or by four from the same adder.
  logic        shift_four;
  logic [47:0] shift_sum;
  assign shift_four = (state == LOG_POWER || state == LOG_SPREAD) && accumulator[47:44] == 4'd0;
`ifdef FSIC_FUSED_CARRY
  remod_fused_adder #(.WIDTH(48), .MODE(4)) shift_adder (
    .a(48'(square_addend)), .a_control({48{shift_four}}), .b({accumulator[43:0], 4'd0}),
    .b_control({accumulator[46:0], 1'b0}), .carry_in(1'b0), .sum(shift_sum));
`else
  assign shift_sum = (shift_four ? accumulator << 4 : accumulator << 1) + 48'(square_addend);
`endif

  // The clear and the hold go to the reset and enable of the flip-flops, and the division step is the
  // slowest input, so it is selected last.
  logic accumulator_clear, accumulator_update, spread_load;
  assign accumulator_clear = state == IDLE || state == LOAD && step_count == 5'd0
                             || state == LOG_SPREAD && normal_done;
  assign spread_load = state == LOG_POWER && normal_done;
  assign accumulator_update = state == SQUARE || state == SCALE || state == DIVIDE || state == LOAD
                              || state == LOG_SPREAD || state == LOG_POWER && step_count != SQUARE_AFTER;

  always_ff @(posedge clk) begin
    if (accumulator_clear) accumulator <= '0;
    else if (accumulator_update) accumulator <= state == DIVIDE ? trial[47:0] : spread_load ? 48'(spread) : shift_sum;
  end

  // ARITHMETIC
  always_ff @(posedge clk) begin
    unique case (state)
      IDLE: begin
        magnitude_re <= correlation_magnitude_re;
        magnitude_im <= correlation_magnitude_im;
        step_count <= SQUARE_FIRST;
        division <= 1'b0;
      end

      // Both squares in one accumulator, most significant multiplier bit first.
      SQUARE: begin
        step_count <= 5'(count_step(7'(step_count), 1'b0));
        normal_position <= 6'd47;
      end

      LOG_POWER: begin
        if (step_count == SQUARE_AFTER) begin
          power <= accumulator;
          step_count <= '0;
        end else if (normal_done) begin
          log_power <= normal_log;
          normal_position <= 6'd47;
        end else begin
          normal_position <= normal_step;
        end
      end

      LOG_SPREAD: begin
        if (normal_done) begin
          step_count <= '0;
        end else begin
          normal_position <= normal_step;
        end
      end

      SCALE: step_count <= 5'(count_step(7'(step_count), 1'b0));

      SNR: begin
        if (spread == '0 || (!snr_wide[17] && snr_wide[16:15] != 2'b00)) snr_block <= 16'sd32767;
        else if (snr_wide[17] && snr_wide[16:15] != 2'b11) snr_block <= -16'sd32768;
        else snr_block <= snr_wide[15:0];
      end

      LOCK: begin
        locked_new <= locked ? bad_next != 2'd3 : good_next >= 2'd2;
        weight_re <= '0;
        weight_im <= '0;
        first_re <= weight_re;
        first_im <= weight_im;
        first_exponent <= weight_exponent;
        step_count <= '0;
      end

      // The dividend is cleared in the first step and built from |C| in the next nine.
      LOAD: begin
        quotient <= '0;
        step_count <= step_count == 5'd9 ? '0 : 5'(count_step(7'(step_count), 1'b0));
        subtract <= 1'b1;
      end

      // Long division of the magnitude times 448 times 2^exponent by the block power.
      DIVIDE: begin
        quotient <= quotient_final;
        subtract <= !trial[48];
        step_count <= 5'(count_step(7'(step_count), 1'b0));
        if (5'(count_step(7'(step_count), 1'b0)) == weight_exponent) step_count <= '0;
      end

      STORE: begin
        if (division) weight_im <= quotient_held;
        else weight_re <= quotient_held;
        division <= 1'b1;
      end

      PREPARE: begin
        second_re <= weight_re;
        second_im <= weight_im;
        second_exponent <= weight_exponent;
      end

      // The weight with the larger exponent is shifted down until both share one.
      ALIGN: begin
        if (greater(first_exponent, second_exponent)) begin
          first_re <= first_re >>> 1;
          first_im <= first_im >>> 1;
          first_exponent <= 5'(count_step(7'(first_exponent), 1'b1));
        end else if (greater(second_exponent, first_exponent)) begin
          second_re <= second_re >>> 1;
          second_im <= second_im >>> 1;
          second_exponent <= 5'(count_step(7'(second_exponent), 1'b1));
        end
      end

      default: ;
    endcase
  end

  // The exponent starts at 16 so that the alignment of a first block, whose pair is never used, stays short.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) weight_exponent <= 5'd16;
    else if (state == LOCK) weight_exponent <= (work_exponent < 5'd10 ? 5'd10 : work_exponent) + 5'd6;
  end

  // COMMIT
  // The record fields come from the meas context, the correlation and this block's results, which all
  // hold past the record, so only the strobe is registered here.
  logic meas_strobe;
  assign meas = '{strobe: meas_strobe, tag: context_tag, index: context_index, frac: context_frac,
                  pilot_i: 18'(correlation_re >>> 6), pilot_q: 18'(correlation_im >>> 6),
                  phase: context_phase, freq: context_freq, snr: snr_block, locked: locked_new};

  // The pair is read by the release in place. It is complete before the commit and stays until the
  // lock step of the next block, long after the release has taken it.
  assign pair_first_re = first_re;
  assign pair_first_im = first_im;
  assign pair_second_re = second_re;
  assign pair_second_im = second_im;
  assign pair_exponent = first_exponent;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      meas_strobe <= 1'b0;
      locked <= 1'b0;
      good_count <= '0;
      bad_count <= '0;
      first_block <= 1'b1;
      snr_average <= '0;
    end else begin
      meas_strobe <= commit;
      if (commit) begin
        locked <= locked_new;
        good_count <= good_next;
        bad_count <= bad_next;
        first_block <= 1'b0;
        snr_average <= average_new;
      end
      if (stop || restart) begin
        locked <= 1'b0;
        good_count <= '0;
        bad_count <= '0;
      end
      if (restart) first_block <= 1'b1;
    end
  end

endmodule
