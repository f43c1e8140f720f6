// Link demodulator: matched filter, timing and carrier loops, pilot phase correction and soft decisions.
module link_demodulator
  import fsic_pkg::*;
  import demod_tables_pkg::*;
  import sequences_pkg::*;
#(
  parameter int LINK = 0,
  parameter int PASS = 1
) (
  input  logic           clk,
  input  logic           rst,
  input  sample_stream_t samples,
  input  demod_assist_t  assist,
  input  logic           enable,
  input  logic [3:0]     slots_per_frame,
  output symbol_stream_t symbols,
  output demod_meas_t    meas,
  output logic           locked,
  output logic [15:0]    snr
);

  // LOOP CONSTANTS
  localparam int CARRIER_PROPORTIONAL_SHIFT = 13;
  localparam int CARRIER_INTEGRAL_SHIFT = 3;
  localparam int TIMING_PROPORTIONAL_SHIFT = 8;
  localparam logic [26:0] PERIOD_NOMINAL = 27'd4 << 24;
  localparam logic [26:0] PERIOD_MIN = PERIOD_NOMINAL - (27'd1 << 18);
  localparam logic [26:0] PERIOD_MAX = PERIOD_NOMINAL + (27'd1 << 18);
  localparam logic [9:0]  RELEASE_LAG = 10'd576;
  localparam logic [15:0] JOB_OFFSET = 16'd9;

  // Pilot sequences of this link.
  localparam logic [63:0] REGULAR = REGULAR_PILOT[LINK];
  localparam logic [63:0] FRAME_START = FRAME_START_PILOT[LINK];

  // JOB CONTEXT
  typedef struct packed {
    logic [9:0] sequence_number;
    logic       pilot;
    logic       pilot_i;
    logic       pilot_q;
    logic       first;
    logic       last;
    logic       releasing;
    logic [7:0] angle;            // carrier phase at the instant, 256 steps per turn
    logic [4:0] exponent;
    logic       pair_locked;
  } job_context_t;

  job_context_t context0, context1, context2, context3;
  logic [23:1] at;              // at[k] is high k cycles after a job start

  // BLOCK AND RELEASE STATE
  logic [15:0] meas_index;
  logic [7:0]  meas_frac;
  logic [31:0] meas_phase, meas_freq;
  logic [4:0]  block_exponent;
  logic signed [17:0] active_first_re, active_first_im, active_second_re, active_second_im;
  logic [4:0]         active_exponent;
  logic               active_locked;

  // Limit to +/-65535 by testing the high bits, which is cheaper than two wide comparisons.
  function automatic logic signed [16:0] saturate17(input logic signed [23:0] value);
    if (!value[23] && value[22:16] != '0) return 17'sd65535;
    if (value[23] && (value[22:16] != '1 || value[15:0] == '0)) return -17'sd65535;
    return 17'(value);
  endfunction

  // ASSIST AND START
  demod_assist_t assist_held;
  logic          assist_pending;

  logic [15:0] assist_late, job_late;
  logic apply_hit, acquire, release_stop, stop, restart, continuation, job_start;

  logic        running;
  logic [1:0]  write_bank;
  logic [3:0]  write_address;
  logic [39:0] instant;         // 16.24 samples
  logic [26:0] period;          // 3.24 samples per symbol
  logic [2:0]  gap;
  logic [15:0] tag;
  logic [3:0]  frame_slot;
  logic [9:0]  sequence_number;
  logic [9:0]  jobs_in_track;
  logic [8:0]  release_position;    // advanced by the release of a decision, cycle 12
  logic [15:0] output_tag;          // advanced after the symbol record, cycle 24
  logic [3:0]  output_frame_slot;
  logic        symbol_strobe;

  // Comparisons against the arriving sample are registered, and the sample is acted on in the next cycle.
  // The carrier and timing of an acquiring record are loaded already in the strobe cycle, from the held
  // record, so that a record arriving in that cycle can overwrite the held one without a second copy.
  logic        act;                // cycle after a sample strobe
  logic        enable_q, waiting_q;
  logic        acquire_now, acquire_q, release_stop_q, continuation_q;
  logic [15:0] restart_tag;
  logic [3:0]  restart_frame_slot;
  logic [1:0]  candidate_bank;
  logic [3:0]  candidate_address;

  // A record acts at the sample it names, so its lateness follows from the record alone.
  assign assist_late = assist_held.index - assist_held.delay_int - JOB_OFFSET;
  assign apply_hit = samples.strobe && enable && assist_pending && assist_held.index == samples.index;
  assign job_late = samples.index - instant[39:24] - JOB_OFFSET;
  assign acquire_now = apply_hit && assist_held.acquired && assist_held.tag[8:0] == 9'd0
                       && $signed(assist_late) <= 16'sd8;

  assign acquire = acquire_q;
  assign release_stop = release_stop_q;
  assign stop = act && (!enable_q || release_stop);
  assign continuation = continuation_q;
  assign restart = acquire && !continuation;
  assign job_start = act && enable_q && !acquire && !release_stop && running && gap >= 3'd3 && !waiting_q;

  // A job never starts more than eleven samples late, so the low bits of the lateness give its base.
  logic [3:0] late_q;
  logic [1:0] sample_bank_q;
  logic [3:0] sample_address_q;
  logic [3:0] late_rows;
  logic [1:0] late_banks;
  assign late_rows = 4'(late_q / 4'd3);
  assign late_banks = 2'(late_q % 4'd3);
  assign candidate_bank = sample_bank_q >= late_banks ? sample_bank_q - late_banks : sample_bank_q + 2'd3 - late_banks;
  assign candidate_address = sample_address_q - late_rows - {3'd0, sample_bank_q < late_banks};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      act <= 1'b0;
      acquire_q <= 1'b0;
      release_stop_q <= 1'b0;
    end else begin
      act <= samples.strobe;
      acquire_q <= acquire_now;
      release_stop_q <= apply_hit && !assist_held.acquired;
    end
  end

  always_ff @(posedge clk) begin
    if (assist.strobe && enable) assist_held <= assist;
    if (samples.strobe) begin
      enable_q <= enable;
      waiting_q <= job_late[15];
      late_q <= job_late[3:0];
      sample_bank_q <= write_bank;
      sample_address_q <= write_address;
      continuation_q <= running && assist_held.tag == tag && assist_held.frame_slot == frame_slot;
      restart_tag <= assist_held.tag;
      restart_frame_slot <= assist_held.frame_slot;
    end
  end

  // CARRIER NCO
  logic [31:0] nco_phase;
  logic signed [55:0] nco_fine;      // frequency with 24 fraction bits
  logic signed [31:0] nco_freq;
  logic signed [31:0] nco_rate;      // second accumulator input, held at zero until rate tracking
  assign nco_freq = nco_fine[55:24];
  assign nco_rate = '0;

  // LOOP ERRORS
  logic signed [11:0] phase_error [4];    // distributed RAM, cleared through the valid bits
  logic signed [11:0] timing_error [4];
  logic [3:0]         phase_valid, timing_valid;
  logic               loop_active;
  logic [3:0]         amplitude_shift;   // block exponent less 10, floored at zero
  logic signed [11:0] symbol_error, carrier_error;
  logic signed [31:0] phase_step, freq_step;

  logic [26:0]        period_next_wide;
  logic [26:0]        period_next;
  logic [39:0]        timing_step;
  assign period_next_wide = period + 27'(symbol_error >>> 1);
  // The period stays within 4 +/- 2^-6 samples and a step is below 2^10, so the limits are found from
  // the bits around 2^26 instead of two wide comparisons.
  logic period_low, period_high;
  assign period_low = !period_next_wide[26] && period_next_wide[25:18] != 8'hff;
  assign period_high = period_next_wide[26] && (period_next_wide[25:19] != '0 || (period_next_wide[18] && period_next_wide[17:0] != '0));
  assign period_next = period_low ? PERIOD_MIN : period_high ? PERIOD_MAX : period_next_wide[26:0];
  logic signed [27:0] timing_step_short;
  assign timing_step_short = $signed({1'b0, period}) + (28'(symbol_error) <<< TIMING_PROPORTIONAL_SHIFT);
  assign timing_step = 40'(timing_step_short);
  assign phase_step = (32'(carrier_error) <<< CARRIER_PROPORTIONAL_SHIFT) + (32'(carrier_error) <<< CARRIER_INTEGRAL_SHIFT);
  assign freq_step = 32'(carrier_error) <<< CARRIER_INTEGRAL_SHIFT;

  // The errors of the job three back are read two cycles after a job starts and applied in the next
  // cycle. The sequence number has already moved on by one, so its low bits name that job's entry.
  always_ff @(posedge clk) begin
    if (at[2]) begin
      symbol_error <= timing_valid[sequence_number[1:0]] ? timing_error[sequence_number[1:0]] : 12'sd0;
      carrier_error <= phase_valid[sequence_number[1:0]] ? phase_error[sequence_number[1:0]] : 12'sd0;
    end
  end

  // A re-centre in the cycle before replaces the track, so the job's correction is dropped.
  logic acquired_last, correct_now;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) acquired_last <= 1'b0;
    else acquired_last <= acquire;
  end
  assign correct_now = at[3] && !acquired_last;

  // INPUT RING
  // Three banks of sixteen, so that the three taps a cycle needs sit in different banks.
  logic [35:0] ring_bank0 [16];
  logic [35:0] ring_bank1 [16];
  logic [35:0] ring_bank2 [16];

  always_ff @(posedge clk) begin
    if (samples.strobe) begin
      unique case (write_bank)
        2'd0: ring_bank0[write_address] <= {samples.i, samples.q};
        2'd1: ring_bank1[write_address] <= {samples.i, samples.q};
        default: ring_bank2[write_address] <= {samples.i, samples.q};
      endcase
    end
  end

  // CONTROL STATE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      assist_pending <= 1'b0;
      running <= 1'b0;
      gap <= 3'd7;
      write_bank <= '0;
      write_address <= '0;
      sequence_number <= '0;
      jobs_in_track <= '0;
      at <= '0;
      loop_active <= 1'b0;
    end else begin
      if (assist.strobe && enable) begin
        assist_pending <= 1'b1;
      end else if (apply_hit || (samples.strobe && !enable)) begin
        assist_pending <= 1'b0;
      end

      at <= {at[22:1], job_start};
      if (stop || restart) at <= '0;

      if (act) gap <= job_start ? 3'd1 : (gap == 3'd7 ? 3'd7 : gap + 3'd1);
      if (samples.strobe) begin
        write_bank <= write_bank == 2'd2 ? 2'd0 : write_bank + 2'd1;
        if (write_bank == 2'd2) write_address <= write_address + 4'd1;
      end

      if (job_start) begin
        sequence_number <= sequence_number + 10'd1;
        if (jobs_in_track != RELEASE_LAG) jobs_in_track <= jobs_in_track + 10'd1;
      end

      if (at[23] && context3.last) loop_active <= 1'b1;

      if (stop) running <= 1'b0;
      if (restart) begin
        running <= 1'b1;
        jobs_in_track <= '0;
        loop_active <= 1'b0;
      end
    end
  end

  // TRACK STATE
  always_ff @(posedge clk) begin
    // NCO, with the loop correction of a job applied with the following sample. An acquiring record
    // overrides a correction in its strobe cycle and holds the NCO through the act cycle.
    if (acquire_now) begin
      nco_phase <= assist_held.phase - (assist_held.freq << 3);
      nco_fine <= {assist_held.freq, 24'd0};
    end else if (!acquire && (act || correct_now)) begin
      nco_phase <= nco_phase + (act ? nco_freq : phase_step);
      nco_fine <= nco_fine + (act ? 56'(nco_rate) : {freq_step, 24'd0});
    end

    // Timing, with the proportional step taken from the period before its own update
    if (acquire_now) instant <= {assist_held.delay_int, assist_held.delay_frac, 16'd0};
    else if (correct_now) instant <= instant + timing_step;
    if (restart) period <= PERIOD_NOMINAL;
    else if (at[3]) period <= period_next;

    if (restart) begin
      tag <= restart_tag;
      frame_slot <= restart_frame_slot;
    end else if (job_start) begin
      if (tag[8:0] == 9'd511) begin
        tag <= {tag[15:9] + 7'd1, 9'd0};
        frame_slot <= frame_slot + 4'd1 >= slots_per_frame ? 4'd0 : frame_slot + 4'd1;
      end else begin
        tag <= tag + 16'd1;
      end
    end

    // Releases follow the decisions in order and a restart clears every job in flight, so the
    // release side keeps its own counters instead of carrying the tag through the pipeline. The output
    // counters move on after the record has been shown.
    if (restart) begin
      release_position <= '0;
      output_tag <= restart_tag;
      output_frame_slot <= restart_frame_slot;
    end else begin
      if (at[12] && context1.releasing) release_position <= release_position + 9'd1;
      if (symbol_strobe) begin
        if (output_tag[8:0] == 9'd511) begin
          output_tag <= {output_tag[15:9] + 7'd1, 9'd0};
          output_frame_slot <= output_frame_slot + 4'd1 >= slots_per_frame ? 4'd0 : output_frame_slot + 4'd1;
        end else begin
          output_tag <= output_tag + 16'd1;
        end
      end
    end
  end

  // JOB CAPTURE
  // The filter reads run in cycles 2 to 7, so their base is taken in cycle 1, where the next job
  // cannot have started yet. The inputs of the base are unchanged since the job start.
  logic [1:0] base_bank;
  logic [3:0] base_address;
  logic [4:0] filter_phase;

  always_ff @(posedge clk) begin
    if (job_start) begin
      context0.sequence_number <= sequence_number;
      context0.pilot <= tag[8:5] == 4'd0;
      context0.pilot_i <= frame_slot == 4'd0 ? FRAME_START[{tag[4:0], 1'b0}] : REGULAR[{tag[4:0], 1'b0}];
      context0.pilot_q <= frame_slot == 4'd0 ? FRAME_START[{tag[4:0], 1'b1}] : REGULAR[{tag[4:0], 1'b1}];
      context0.first <= tag[8:0] == 9'd0;
      context0.last <= tag[8:0] == 9'd31;
      context0.releasing <= jobs_in_track == RELEASE_LAG;
      context0.angle <= nco_phase[31:24];
      context0.exponent <= '0;
      context0.pair_locked <= 1'b0;
    end
    if (at[1]) begin
      base_bank <= candidate_bank;
      base_address <= candidate_address;
      filter_phase <= instant[23:19];
    end
    if (at[6]) context1 <= context0;
    if (at[12]) context2 <= context1;
    if (at[18]) begin
      context3 <= context2;
      context3.exponent <= active_exponent;
      context3.pair_locked <= active_locked;
    end
  end

  // The meas context is taken at the start of the block's first job. The block before it has
  // committed long before, and a cancelled job also cancels its block.
  always_ff @(posedge clk) begin
    if (job_start && tag[8:0] == 9'd0) begin
      meas_index <= instant[39:24];
      meas_frac <= instant[23:16];
      meas_phase <= nco_phase;
      meas_freq <= nco_freq;
    end
  end

  // DEROTATION CONSTANTS
  // Read in cycles 11 to 13 for the three products of the derotation.
  logic [17:0] trig_rom [1024];
  logic [17:0] trig_word;
  logic [7:0]  trig_angle;
  initial begin
    for (int n = 0; n < 1024; n++) trig_rom[n] = TRIG_ROM[n];
  end

  assign trig_angle = at[13] ? context2.angle : context1.angle;
  always_ff @(posedge clk) trig_word <= trig_rom[{trig_angle, at[13], at[12]}];

  // MATCHED FILTER
  logic [2:0]  filter_cycle, coefficient_cycle;
  logic [6:0]  coefficient_row;
  logic [35:0] filter_word, coefficient_word;
  logic signed [17:0] tap_i [3], tap_q [3];
  logic signed [29:0] product_i [3], product_q [3];
  logic signed [31:0] sum_i, sum_q;
  logic signed [34:0] accumulator_i, accumulator_q;
  logic signed [16:0] filtered_i, filtered_q;

  logic [35:0] filter_rom [1024];
  initial begin
    for (int n = 0; n < 1024; n++) filter_rom[n] = MF_ROM[n];
  end

  // Reads of one job never overlap those of the next, so the cycle number is a plain encoding.
  assign filter_cycle = {at[6] || at[7], at[4] || at[5], at[3] || at[5] || at[7]};

  // The coefficient ROM is read a cycle ahead of the ring and registered once more, because the EBR
  // output is too slow to feed a multiplier directly. Its first read takes the base before capture.
  assign coefficient_cycle = {at[5] || at[6], at[3] || at[4], at[2] || at[4] || at[6]};
  assign coefficient_row = at[1] ? {instant[23:19], candidate_bank} : {filter_phase, base_bank};

  function automatic logic [3:0] lane_address(input logic [1:0] lane, input logic [1:0] bank,
                                              input logic [3:0] address, input logic [2:0] cycle);
    return (lane <= bank ? address : address - 4'd1) - 4'(cycle);
  endfunction

  logic [35:0] lane_word [3];
  assign lane_word[0] = ring_bank0[lane_address(2'd0, base_bank, base_address, filter_cycle)];
  assign lane_word[1] = ring_bank1[lane_address(2'd1, base_bank, base_address, filter_cycle)];
  assign lane_word[2] = ring_bank2[lane_address(2'd2, base_bank, base_address, filter_cycle)];

  always_ff @(posedge clk) begin
    filter_word <= filter_rom[{coefficient_row, coefficient_cycle}];
    coefficient_word <= filter_word;
    for (int r = 0; r < 3; r++) begin
      tap_i[r] <= lane_word[r][35:18];
      tap_q[r] <= lane_word[r][17:0];
      product_i[r] <= tap_i[r] * $signed(coefficient_word[12 * r +: 12]);
      product_q[r] <= tap_q[r] * $signed(coefficient_word[12 * r +: 12]);
    end
    sum_i <= 32'(product_i[0]) + 32'(product_i[1]) + 32'(product_i[2]);
    sum_q <= 32'(product_q[0]) + 32'(product_q[1]) + 32'(product_q[2]);
    accumulator_i <= (at[5] ? 35'sd2048 : accumulator_i) + 35'(sum_i);
    accumulator_q <= (at[5] ? 35'sd2048 : accumulator_q) + 35'(sum_q);
    if (at[11]) begin
      filtered_i <= saturate17(24'(accumulator_i >>> 12));
      filtered_q <= saturate17(24'(accumulator_q >>> 12));
    end
  end

  // ROTATION MULTIPLIER
  // One multiplier does the three products of the derotation and then those of the pilot correction.
  logic signed [17:0] operand_a, operand_b;
  logic signed [35:0] rotation_product, rotation_k1, rotation_k2;
  logic signed [16:0] z_i, z_q;

  logic signed [16:0] release_i, release_q;
  logic signed [17:0] release_sum;
  logic signed [17:0] weight_i, weight_q, weight_sum, weight_diff;
  logic signed [37:0] correction_i, correction_q;

  always_ff @(posedge clk) begin
    unique case (1'b1)
      at[12]: begin operand_a <= trig_word; operand_b <= 18'(filtered_i) + 18'(filtered_q); end
      at[13]: begin operand_a <= 18'(filtered_i); operand_b <= trig_word; end
      at[14]: begin operand_a <= 18'(filtered_q); operand_b <= trig_word; end
      at[15]: begin operand_a <= weight_i; operand_b <= release_sum; end
      at[16]: begin operand_a <= 18'(release_i); operand_b <= weight_diff; end
      at[17]: begin operand_a <= 18'(release_q); operand_b <= weight_sum; end
      default: ;
    endcase
    rotation_product <= operand_a * operand_b;

    // The rounding constant of z rides on k1, so that z needs only a two-input add.
    if (at[14]) rotation_k1 <= rotation_product + 36'sd16384;
    if (at[17]) rotation_k1 <= rotation_product;
    if (at[15] || at[18]) rotation_k2 <= rotation_product;
    if (at[16]) begin
      z_i <= saturate17(24'((37'(rotation_k1) - 37'(rotation_product)) >>> 15));
      z_q <= saturate17(24'((37'(rotation_k1) + 37'(rotation_k2)) >>> 15));
    end
    if (at[19]) begin
      correction_i <= 38'(rotation_k1) - 38'(rotation_product);
      correction_q <= 38'(rotation_k1) + 38'(rotation_k2);
    end
  end

  // DECISIONS AND ERRORS
  // z conj(d) takes one of +/-(z_i + z_q) and +/-(z_q - z_i) per component, picked by the decision.
  logic               decision_i, decision_q;   // 1 for -1
  logic               decision_i_q, decision_q_q, previous_i, previous_q, previous_valid;
  logic signed [17:0] sum_z, difference_z, previous_sum, previous_difference;
  logic signed [17:0] phase_raw, correlation_term_i;
  logic signed [18:0] timing_raw;
  logic signed [17:0] phase_next;
  logic signed [23:0] correlation_i, correlation_q;
  logic [25:0]        spread;
  logic signed [17:0] term_i_q, term_q_q;

  assign decision_i = context2.pilot ? context2.pilot_i : z_i[16];
  assign decision_q = context2.pilot ? context2.pilot_q : z_q[16];
  assign sum_z = 18'(z_i) + 18'(z_q);
  assign difference_z = 18'(z_q) - 18'(z_i);

  function automatic logic signed [17:0] negate_if(input logic signed [17:0] value, input logic negate);
    return negate ? -value : value;
  endfunction

  // One's complement magnitude, as in the model.
  function automatic logic [18:0] ones_magnitude(input logic signed [18:0] value);
    return value[18] ? 19'(~value) : 19'(value);
  endfunction

  logic signed [17:0] timing_current, timing_previous;
  assign timing_current = negate_if(previous_i == previous_q ? sum_z : difference_z, previous_q);
  assign timing_previous = negate_if(decision_i_q == decision_q_q ? previous_sum : previous_difference, decision_q_q);
  assign timing_raw = previous_valid ? 19'(timing_current) - 19'(timing_previous) : 19'sd0;
  assign phase_next = negate_if(decision_i == decision_q ? difference_z : sum_z, decision_i);

  always_ff @(posedge clk) begin
    if (at[17]) begin
      correlation_term_i <= negate_if(decision_i == decision_q ? sum_z : difference_z, decision_q);
      phase_raw <= phase_next;
      decision_i_q <= decision_i;
      decision_q_q <= decision_q;
    end
    if (at[18]) begin
      previous_sum <= sum_z;
      previous_difference <= difference_z;
      previous_i <= decision_i_q;
      previous_q <= decision_q_q;
    end
    if (at[18] && context2.pilot) begin
      term_i_q <= correlation_term_i;
      term_q_q <= phase_raw;
      if (context2.first) begin
        correlation_i <= 24'(correlation_term_i);
        correlation_q <= 24'(phase_raw);
        spread <= '0;
      end else begin
        correlation_i <= correlation_i + 24'(correlation_term_i);
        correlation_q <= correlation_q + 24'(phase_raw);
        spread <= spread + 26'(ones_magnitude(19'(correlation_term_i) - 19'(term_i_q)))
                         + 26'(ones_magnitude(19'(phase_raw) - 19'(term_q_q)));
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else begin
      if (at[18]) previous_valid <= 1'b1;
      if (restart) previous_valid <= 1'b0;
    end
  end

  // ERROR NORMALISATION
  // The phase error is scaled in the cycle after the decision and the timing error in the next, both
  // from one register so that no select sits in front of the shifter.
  logic signed [24:0] error_input, error_shifted;
  logic signed [11:0] error_result;
  logic               error_fits;

  always_ff @(posedge clk) begin
    if (at[17]) error_input <= 25'(phase_next) <<< 5;
    if (at[18]) error_input <= 25'(timing_raw) <<< 5;
  end

  assign error_shifted = error_input >>> amplitude_shift;
  assign error_fits = error_shifted[24:11] == '0 || error_shifted[24:11] == '1;
  assign error_result = error_fits ? error_shifted[11:0] : (error_shifted[24] ? -12'sd2048 : 12'sd2047);

  always_ff @(posedge clk) begin
    if (at[18]) phase_error[context2.sequence_number[1:0]] <= loop_active ? error_result : 12'sd0;
    if (at[19]) timing_error[context3.sequence_number[1:0]] <= loop_active ? error_result : 12'sd0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase_valid <= '0;
      timing_valid <= '0;
      amplitude_shift <= '0;
    end else begin
      if (at[18]) phase_valid[context2.sequence_number[1:0]] <= 1'b1;
      if (at[19]) timing_valid[context3.sequence_number[1:0]] <= 1'b1;
      if (at[23] && context3.last) amplitude_shift <= block_exponent < 5'd10 ? 4'd0 : 4'(block_exponent - 5'd10);
      if (restart) begin
        phase_valid <= '0;
        timing_valid <= '0;
      end
    end
  end

  // SOFT SCALING
  // floor((u + 2^(X-1)) / 2^X) is formed as (floor(u / 2^(X-1)) + 1) / 2, which needs no wide adder.
  // The real part is shifted in cycle 21 and limited in 22, the imaginary part one cycle later.
  logic signed [22:0] soft_input, soft_shifted;
  assign soft_input = 23'((at[22] ? correction_q : correction_i) >>> 15);
  logic signed [4:0]  soft_limited;
  logic signed [3:0]  soft_value, soft_i_q;

  always_comb begin
    if (!soft_shifted[22] && (soft_shifted[21:4] != '0 || soft_shifted[3:0] > 4'd13)) soft_limited = 5'sd13;
    else if (soft_shifted[22] && (soft_shifted[21:4] != '1 || soft_shifted[3:0] == 4'd0)) soft_limited = -5'sd15;
    else soft_limited = 5'(soft_shifted);
    soft_value = 4'((soft_limited + 5'sd1) >>> 1);
  end

  always_ff @(posedge clk) begin
    if (at[21] || at[22]) soft_shifted <= soft_input >>> (context3.exponent - 5'd16);
    if (at[22]) soft_i_q <= soft_value;
  end

  // BLOCK ENGINE
  logic signed [15:0] snr_average;
  logic signed [17:0] pair_first_re, pair_first_im, pair_second_re, pair_second_im;
  logic [4:0]         pair_exponent;

  demod_block_engine block_engine (
    .clk,
    .rst,
    .strobe          (act),
    .start           (at[20] && context3.last),
    .restart,
    .stop,
    .correlation_re  (correlation_i),
    .correlation_im  (correlation_q),
    .spread,
    .exponent        (block_exponent),
    .context_tag     ({tag[15:9], 9'd0}),    // still the block's slot when the record leaves
    .context_index   (meas_index),
    .context_frac    (meas_frac),
    .context_phase   (meas_phase),
    .context_freq    (meas_freq),
    .meas,
    .locked,
    .snr_average,
    .pair_first_re,
    .pair_first_im,
    .pair_second_re,
    .pair_second_im,
    .pair_exponent
  );
  assign snr = snr_average;

  // DECISION BUFFER
  logic [33:0] decision_buffer [1024];
  logic [33:0] buffer_word;
  logic [9:0]  buffer_read_address;
  assign buffer_read_address = context1.sequence_number - RELEASE_LAG;

  always_ff @(posedge clk) begin
    if (at[17]) decision_buffer[context2.sequence_number] <= {z_i, z_q};
    if (at[12]) buffer_word <= decision_buffer[buffer_read_address];
  end

  // The buffer output holds until the next job's read in cycle 12, so it is used in place.
  assign release_i = buffer_word[33:17];
  assign release_q = buffer_word[16:0];

  // PILOT CORRECTION
  logic signed [18:0] delta_re, delta_im;
  logic signed [27:0] interpolation_re, interpolation_im;
  assign delta_re = 19'(active_second_re) - 19'(active_first_re);
  assign delta_im = 19'(active_second_im) - 19'(active_first_im);

  logic release_in_pilot;

  always_ff @(posedge clk) begin
    if (at[12] && context1.releasing) begin
      if (release_position == 9'd0) begin
        active_first_re <= pair_first_re;
        active_first_im <= pair_first_im;
        active_second_re <= pair_second_re;
        active_second_im <= pair_second_im;
        active_exponent <= pair_exponent;
        active_locked <= locked;
      end
      // Position 16 starts the ramp, so that position p gets first + (p - 16) * delta / 512.
      if (release_position == 9'd16) begin
        interpolation_re <= 28'(active_first_re) <<< 9;
        interpolation_im <= 28'(active_first_im) <<< 9;
      end else if (release_position > 9'd16) begin
        interpolation_re <= interpolation_re + 28'(delta_re);
        interpolation_im <= interpolation_im + 28'(delta_im);
      end
    end
    if (at[12]) release_in_pilot <= release_position < 9'd32;
    if (at[13]) begin
      weight_i <= release_in_pilot ? active_first_re : 18'(interpolation_re >>> 9);
      weight_q <= release_in_pilot ? active_first_im : 18'(interpolation_im >>> 9);
      release_sum <= 18'($signed(buffer_word[33:17])) + 18'($signed(buffer_word[16:0]));
    end
    if (at[14]) begin
      weight_sum <= weight_i + weight_q;
      weight_diff <= weight_q - weight_i;
    end
  end

  // SYMBOL OUTPUT
  // Only the strobe and the last soft value are registered for the record. The other fields hold until
  // the end of the next job's cycle 18, which is never earlier than the cycle of the record.
  logic signed [3:0]  soft_q_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) symbol_strobe <= 1'b0;
    else symbol_strobe <= at[23] && context3.releasing;
  end

  always_ff @(posedge clk) begin
    if (at[23]) soft_q_q <= soft_value;
  end

  assign symbols = '{strobe: symbol_strobe, tag: output_tag, frame_slot: output_frame_slot,
                     pilot: output_tag[8:5] == 4'd0, soft_i: soft_i_q, soft_q: soft_q_q,
                     hard_i: correction_i[37], hard_q: correction_q[37], locked: context3.pair_locked};

endmodule
