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
  output logic [4:0]          pair_exponent,
  output logic                pair_locked
);

  // Results commit with the 96th sample after the block's last pilot job, the 86th strobe after start.
  localparam logic [6:0] DUE_STROBES = 7'd86;
  localparam logic signed [15:0] LOCK_ON = 16'sd768;
  localparam logic signed [15:0] LOCK_OFF = 16'sd256;
  localparam logic [11:0] SNR_SCALE = 12'd3083;    // 10 log10(2) in 1/1024

  typedef enum logic [3:0] {IDLE, SQUARE, LOG_POWER, LOG_SPREAD, SCALE, SNR, LOCK, LOAD, DIVIDE, PREPARE, ALIGN, WAIT}
    state_t;
  state_t state;

  // BLOCK STATE
  logic               block_valid;
  logic signed [17:0] block_weight_re, block_weight_im;
  logic [4:0]         block_weight_exponent;
  logic [1:0]         good_count, bad_count;
  logic               first_block;

  // WORK
  logic               busy;
  logic [6:0]         due_count;
  logic signed [23:0] work_re, work_im;
  logic [25:0]        work_spread;
  logic [4:0]         work_exponent;
  logic [15:0]        work_tag, work_index;
  logic [7:0]         work_frac;
  logic [31:0]        work_phase, work_freq;
  logic               pair_wanted;
  logic [4:0]         step_count;

  logic [47:0]        accumulator;     // sum of squares, then the remainder of the divisions
  logic [47:0]        power;
  logic [23:0]        shift_re, shift_im;
  logic [23:0]        magnitude_re, magnitude_im;
  logic [47:0]        normalized;
  logic [5:0]         normal_shifts;
  logic [15:0]        log_power;
  logic signed [27:0] scale_term, scale_sum;
  logic signed [15:0] snr_block;
  logic               locked_new;
  logic [1:0]         good_new, bad_new;
  logic signed [15:0] average_new;
  logic               division;        // 0 for the real part, 1 for the imaginary part
  logic [15:0]        quotient;
  logic signed [17:0] weight_re, weight_im;
  logic [4:0]         weight_exponent;
  logic signed [17:0] first_re, first_im, second_re, second_im;
  logic [4:0]         first_exponent, second_exponent;

  function automatic logic [23:0] magnitude(input logic signed [23:0] value);
    return value[23] ? 24'(-value) : 24'(value);
  endfunction

  // BLOCK EXPONENT
  // Leading one of |C_re| + |C_im|, ready three cycles after start.
  logic [23:0] magnitude_sum;
  logic [4:0]  leading_one;
  always_comb begin
    leading_one = '0;
    for (int n = 0; n < 24; n++) if (magnitude_sum[n]) leading_one = 5'(n);
  end

  always_ff @(posedge clk) begin
    if (state == SQUARE && step_count == 5'd0) magnitude_sum <= magnitude_re + magnitude_im;
    if (state == SQUARE && step_count == 5'd1) work_exponent <= leading_one;
  end
  assign exponent = work_exponent;

  // NORMALISATION AND LOG
  logic        normal_done;
  logic [15:0] normal_log;
  assign normal_done = normalized[47] || normalized == '0;
  assign normal_log = normalized == '0 ? 16'd0
                    : {2'b00, 6'd47 - normal_shifts, 8'd0} + 16'(LOG_MANTISSA[normalized[46:42]]);

  // DIVISION STEP
  logic        weight_zero;
  logic [4:0]  division_steps;
  logic [48:0] doubled;
  logic [48:0] trial;
  logic [23:0] division_magnitude;
  assign weight_zero = work_exponent < 5'd10 || power == '0;
  assign division_steps = work_exponent + 5'd6;
  assign doubled = {accumulator, 1'b0};
  assign trial = doubled - {1'b0, power};
  assign division_magnitude = division ? magnitude_im : magnitude_re;

  logic [15:0]        quotient_final;
  logic signed [17:0] quotient_signed;
  assign quotient_final = {quotient[14:0], !trial[48]};
  assign quotient_signed = ((division ? work_im[23] : work_re[23]) ^ division) ? -$signed({2'b00, quotient_final})
                                                                               : $signed({2'b00, quotient_final});

  logic [1:0] good_next, bad_next;
  assign good_next = snr_block >= LOCK_ON ? (good_count == 2'd3 ? 2'd3 : good_count + 2'd1) : 2'd0;
  assign bad_next = snr_block < LOCK_OFF ? (bad_count == 2'd3 ? 2'd3 : bad_count + 2'd1) : 2'd0;

  logic commit;
  assign commit = busy && strobe && due_count == 7'd1;

  // CONTROL
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      due_count <= '0;
    end else begin
      if (busy && strobe) due_count <= due_count - 7'd1;

      unique case (state)
        IDLE: if (start) state <= SQUARE;
        SQUARE: if (step_count == 5'd23) state <= LOG_POWER;
        LOG_POWER: if (step_count != 5'd24 && normal_done) state <= LOG_SPREAD;
        LOG_SPREAD: if (normal_done) state <= SCALE;
        SCALE: if (step_count == 5'd11) state <= SNR;
        SNR: state <= LOCK;
        LOCK: state <= LOAD;
        LOAD: state <= weight_zero ? PREPARE : DIVIDE;
        DIVIDE: if (step_count == division_steps - 5'd1) state <= division ? PREPARE : LOAD;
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

  // ARITHMETIC
  always_ff @(posedge clk) begin
    unique case (state)
      IDLE: begin
        work_re <= correlation_re;
        work_im <= correlation_im;
        work_spread <= spread;
        work_tag <= context_tag;
        work_index <= context_index;
        work_frac <= context_frac;
        work_phase <= context_phase;
        work_freq <= context_freq;
        pair_wanted <= block_valid;
        accumulator <= '0;
        shift_re <= magnitude(correlation_re);
        shift_im <= magnitude(correlation_im);
        magnitude_re <= magnitude(correlation_re);
        magnitude_im <= magnitude(correlation_im);
        step_count <= '0;
        division <= 1'b0;
      end

      // Both squares in one accumulator, most significant multiplier bit first.
      SQUARE: begin
        accumulator <= (accumulator << 1) + (shift_re[23] ? 48'(magnitude_re) : 48'd0)
                                          + (shift_im[23] ? 48'(magnitude_im) : 48'd0);
        shift_re <= shift_re << 1;
        shift_im <= shift_im << 1;
        step_count <= step_count + 5'd1;
        normal_shifts <= '0;
      end

      LOG_POWER: begin
        if (step_count == 5'd24) begin
          power <= accumulator;
          normalized <= accumulator;
          step_count <= '0;
        end else if (normal_done) begin
          log_power <= normal_log;
          normalized <= 48'(work_spread);
          normal_shifts <= '0;
        end else if (normalized[47:44] == 4'd0) begin
          normalized <= normalized << 4;
          normal_shifts <= normal_shifts + 6'd4;
        end else begin
          normalized <= normalized << 1;
          normal_shifts <= normal_shifts + 6'd1;
        end
      end

      LOG_SPREAD: begin
        if (normal_done) begin
          scale_term <= 28'($signed({1'b0, log_power})) - 28'($signed({normal_log, 1'b0}));
          scale_sum <= '0;
          step_count <= '0;
        end else if (normalized[47:44] == 4'd0) begin
          normalized <= normalized << 4;
          normal_shifts <= normal_shifts + 6'd4;
        end else begin
          normalized <= normalized << 1;
          normal_shifts <= normal_shifts + 6'd1;
        end
      end

      SCALE: begin
        if (SNR_SCALE[step_count[3:0]]) scale_sum <= scale_sum + scale_term;
        scale_term <= scale_term <<< 1;
        step_count <= step_count + 5'd1;
      end

      SNR: begin
        if (work_spread == '0 || (scale_sum >>> 10) + 28'sd969 > 28'sd32767) snr_block <= 16'sd32767;
        else if ((scale_sum >>> 10) + 28'sd969 < -28'sd32768) snr_block <= -16'sd32768;
        else snr_block <= 16'((scale_sum >>> 10) + 28'sd969);
      end

      LOCK: begin
        good_new <= good_next;
        bad_new <= bad_next;
        locked_new <= locked ? bad_next != 2'd3 : good_next >= 2'd2;
        average_new <= first_block ? snr_block : 16'(snr_average + 16'((17'(snr_block) - 17'(snr_average)) >>> 2));
        weight_exponent <= (work_exponent < 5'd10 ? 5'd10 : work_exponent) + 5'd6;
        weight_re <= '0;
        weight_im <= '0;
        first_re <= block_weight_re;
        first_im <= block_weight_im;
        first_exponent <= block_weight_exponent;
      end

      LOAD: begin
        accumulator <= (48'(division_magnitude) << 9) - (48'(division_magnitude) << 6);
        quotient <= '0;
        step_count <= '0;
      end

      // Long division of the magnitude times 448 times 2^exponent by the block power.
      DIVIDE: begin
        accumulator <= trial[48] ? doubled[47:0] : trial[47:0];
        quotient <= quotient_final;
        step_count <= step_count + 5'd1;
        if (step_count == division_steps - 5'd1) begin
          if (division) weight_im <= quotient_signed;
          else weight_re <= quotient_signed;
          division <= 1'b1;
        end
      end

      PREPARE: begin
        second_re <= weight_re;
        second_im <= weight_im;
        second_exponent <= weight_exponent;
      end

      // The weight with the larger exponent is shifted down until both share one.
      ALIGN: begin
        if (first_exponent > second_exponent) begin
          first_re <= first_re >>> 1;
          first_im <= first_im >>> 1;
          first_exponent <= first_exponent - 5'd1;
        end else if (second_exponent > first_exponent) begin
          second_re <= second_re >>> 1;
          second_im <= second_im >>> 1;
          second_exponent <= second_exponent - 5'd1;
        end
      end

      default: ;
    endcase
  end

  // COMMIT
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      meas <= '0;
      block_valid <= 1'b0;
      locked <= 1'b0;
      good_count <= '0;
      bad_count <= '0;
      first_block <= 1'b1;
      snr_average <= '0;
      block_weight_exponent <= 5'd16;
    end else begin
      meas.strobe <= 1'b0;
      if (commit) begin
        meas.strobe <= 1'b1;
        meas.tag <= work_tag;
        meas.index <= work_index;
        meas.frac <= work_frac;
        meas.pilot_i <= 18'(work_re >>> 6);
        meas.pilot_q <= 18'(work_im >>> 6);
        meas.phase <= work_phase;
        meas.freq <= work_freq;
        meas.snr <= snr_block;
        meas.locked <= locked_new;
        block_valid <= 1'b1;
        locked <= locked_new;
        good_count <= good_new;
        bad_count <= bad_new;
        first_block <= 1'b0;
        snr_average <= average_new;
        block_weight_exponent <= weight_exponent;
      end
      if (stop || restart) begin
        locked <= 1'b0;
        good_count <= '0;
        bad_count <= '0;
      end
      if (restart) begin
        block_valid <= 1'b0;
        first_block <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      block_weight_re <= weight_re;
      block_weight_im <= weight_im;
      if (pair_wanted) begin
        pair_first_re <= first_re;
        pair_first_im <= first_im;
        pair_second_re <= second_re;
        pair_second_im <= second_im;
        pair_exponent <= first_exponent;
        pair_locked <= locked_new;
      end
    end
  end

endmodule
