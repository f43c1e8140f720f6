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
  localparam int CARRIER_SHIFT_GAP = CARRIER_PROPORTIONAL_SHIFT - CARRIER_INTEGRAL_SHIFT;
  localparam int TIMING_PROPORTIONAL_SHIFT = 8;
  localparam logic signed [19:0] PERIOD_LIMIT = 20'sd1 <<< 18;   // 2^-6 samples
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
    logic       slot_end;         // position 511
    logic       releasing;
    logic [7:0] angle;            // carrier phase at the instant, 256 steps per turn
    logic [4:0] exponent;
    logic       pair_locked;
    logic       hold;             // latest block below the good threshold at cycle 2
  } job_context_t;

  job_context_t context0, context1, context2, context3;
  logic [23:1] at;              // at[k] is high k cycles after a job start

  // BLOCK AND RELEASE STATE
  logic [15:0] meas_index;
  logic [7:0]  meas_frac;
  logic [31:0] meas_phase, meas_freq;
  logic [4:0]  block_exponent;
  logic signed [17:0] active_first_re, active_first_im;
  logic [4:0]         active_exponent;
  logic               active_locked;

  // Limit to +/-65535 by testing the high bits, which is cheaper than two wide comparisons. The limit is
  // formed from the sign rather than as two constants, so that yosys puts less of the overflow test on
  // the slow LSR inputs of the result flip-flops.
  function automatic logic signed [16:0] saturate17(input logic signed [23:0] value);
    logic overflow;
    overflow = value[23] ? value[22:16] != '1 || value[15:0] == '0 : value[22:16] != '0;
    return overflow ? {value[23], {15{!value[23]}}, 1'b1} : 17'(value);
  endfunction

  // ASSIST AND START
  demod_assist_t assist_held;
  logic          assist_pending;
  logic [15:0]   index_ahead;     // index of the next sample
  logic          assist_due;      // held record names the next sample

  logic [15:0] assist_offset, job_offset;
  logic        assist_near, job_waiting;
  logic [3:0]  job_late_low;
  logic apply_hit, acquire, release_stop, stop, restart, continuation, job_start;

  logic        running;
  logic [1:0]  write_bank;
  logic [3:0]  write_address;
  logic [39:0] instant;         // 16.24 samples
  logic signed [19:0] period_offset;   // period less 4 samples, 2^-24 samples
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

  // Lateness of the job base in samples, and its row and bank steps in the ring
  logic [3:0] late_q;
  logic [1:0] sample_bank_q;
  logic [3:0] sample_address_q;
  logic [3:0] late_rows;
  logic [1:0] late_banks;
  logic       row_borrow;
  logic [31:0] assist_start_phase, held_start_phase;   // NCO register value that a record loads
  logic [9:0]  sequence_next, jobs_next;
  logic [8:0]  release_next;

  // A record acts at the sample it names, so its lateness follows from the record alone. Lateness is
  // index - delay - 9 as a signed 16-bit value. Its tests are written as bit tests on index - delay
  // (at most 8 late is 0 to 17 or 32,777 up, waiting is 0 to 8 or 32,777 up), so that neither a
  // three-input adder nor a comparator is built.
`ifdef FSIC_FUSED_CARRY
  // Independent sums share one carry chain where they can, because the packer adds carry cells at both
  // ends of every chain. A bit whose two operands both equal the upper sum's carry in separates them.
  // The job counters ride below the offsets.
  logic [99:0] offset_pair;
  remod_fused_adder #(.WIDTH(100), .MODE(1)) offset_adder (
    .a({assist.phase[31:3], 1'b1, sample_address_q, row_borrow, samples.index, 1'b1, assist.index, 1'b1,
        release_position, 1'b1, jobs_in_track, 1'b1, sequence_number}), .a_control('0),
    .b({assist.freq[28:0], 1'b1, late_rows, row_borrow, instant[39:24], 1'b1, assist.delay_int, 1'b1,
        9'd0, 1'b1, 10'd0, 1'b1, 10'd0}),
    .b_control({{29{1'b1}}, 1'b0, 4'hf, 1'b0, 16'hffff, 1'b0, 16'hffff, 1'b0, 31'd0}), .carry_in(1'b1),
    .sum(offset_pair));
  assign sequence_next = offset_pair[9:0];
  assign jobs_next = offset_pair[20:11];
  assign release_next = offset_pair[30:22];
  assign assist_offset = offset_pair[47:32];
  assign job_offset = offset_pair[64:49];
  assign candidate_address = offset_pair[69:66];
  assign assist_start_phase = {offset_pair[99:71], assist.phase[2:0]};
`else
  assign assist_offset = assist.index - assist.delay_int;
  assign job_offset = samples.index - instant[39:24];
  assign assist_start_phase = assist.phase - (assist.freq << 3);
`endif
  assign apply_hit = samples.strobe && enable && assist_pending && assist_due;
  assign job_waiting = job_offset[15:4] == '0 && (!job_offset[3] || job_offset[2:0] == '0)     // 0 to 8
                       || job_offset[15] && (job_offset[14:4] != '0 || job_offset[3] && job_offset[2:0] != '0);
  assign job_late_low = job_offset[3:0] - JOB_OFFSET[3:0];
  assign acquire_now = apply_hit && assist_held.acquired && assist_held.tag[8:0] == 9'd0 && assist_near;

  assign acquire = acquire_q;
  assign release_stop = release_stop_q;
  assign stop = act && (!enable_q || release_stop);
  assign continuation = continuation_q;
  assign restart = acquire && !continuation;
  assign job_start = act && enable_q && !acquire && !release_stop && running && gap >= 3'd3 && !waiting_q;

  // A job never starts more than eleven samples late, so the low bits of the lateness give its base.
  always_comb begin
    late_rows = '0;
    late_banks = '0;
    for (int late = 0; late < 16; late++)
      if (late_q == 4'(late)) begin
        late_rows = 4'(late / 3);
        late_banks = 2'(late % 3);
      end
  end
  assign candidate_bank = sample_bank_q >= late_banks ? sample_bank_q - late_banks : sample_bank_q + 2'd3 - late_banks;
  assign row_borrow = sample_bank_q >= late_banks;
`ifndef FSIC_FUSED_CARRY
  assign candidate_address = sample_address_q - late_rows - {3'd0, !row_borrow};
`endif

  // The index compare is made a cycle ahead against the previous index plus one, so that the track adder
  // select comes from a flip-flop. A record taken in the cycle just before a strobe clears it and cannot
  // act at that sample, which is why a record must arrive two cycles ahead.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      act <= 1'b0;
      acquire_q <= 1'b0;
      release_stop_q <= 1'b0;
      assist_due <= 1'b0;
    end else begin
      act <= samples.strobe;
      acquire_q <= acquire_now;
      release_stop_q <= apply_hit && !assist_held.acquired;
      assist_due <= !(assist.strobe && enable) && assist_held.index == index_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (assist.strobe && enable) begin
      assist_held <= assist;
      held_start_phase <= assist_start_phase;
      assist_near <= assist_offset[15:5] == '0 && (!assist_offset[4] || assist_offset[3:1] == '0)
                     || assist_offset[15] && (assist_offset[14:4] != '0 || assist_offset[3] && assist_offset[2:0] != '0);
    end
    if (samples.strobe) begin
      index_ahead <= samples.index + 16'd1;
      enable_q <= enable;
      waiting_q <= job_waiting;
      late_q <= job_late_low;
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
  logic               block_below, restart_last;
  logic [3:0]         amplitude_shift;   // block exponent less 10, floored at zero
  logic signed [11:0] symbol_error, carrier_error;
  logic signed [31:0] phase_step, freq_step;

  logic [39:0]        instant_next;
  logic signed [19:0] period_next_wide, period_next;
  logic [39:0]        timing_step;
  logic signed [12:0] timing_step_high, phase_step_high;
  // The period is kept as its offset from 4 samples, which it never leaves by more than 2^-6 samples,
  // so that its sums are 20 bits wide instead of 27.
`ifdef FSIC_FUSED_CARRY
  logic [47:0] period_pair;
  remod_fused_adder #(.WIDTH(48), .MODE(1)) period_adder (
    .a({13'(carrier_error), 1'b0, 13'($signed(period_offset[19:TIMING_PROPORTIONAL_SHIFT])), 1'b0, period_offset}),
    .a_control('0),
    .b({13'(carrier_error >>> CARRIER_SHIFT_GAP), 1'b0, 13'(symbol_error), 1'b0, 20'(symbol_error >>> 1)}),
    .b_control('0), .carry_in(1'b0), .sum(period_pair));
  assign period_next_wide = period_pair[19:0];
  assign timing_step_high = period_pair[33:21];
  assign phase_step_high = period_pair[47:35];
`else
  assign phase_step_high = 13'(carrier_error) + 13'(carrier_error >>> CARRIER_SHIFT_GAP);
  assign period_next_wide = period_offset + 20'(symbol_error >>> 1);
  assign timing_step_high = 13'($signed(period_offset[19:TIMING_PROPORTIONAL_SHIFT])) + 13'(symbol_error);
`endif
  // A step is below 2^10, so the limits are found from the top bits instead of two wide comparisons.
  logic period_low, period_high;
  assign period_low = period_next_wide[19:18] == 2'b10;
  assign period_high = period_next_wide[19:18] == 2'b01 && period_next_wide[17:0] != '0;
  assign period_next = period_low ? -PERIOD_LIMIT : period_high ? PERIOD_LIMIT : period_next_wide;

  // The proportional step of the timing is 4 + offset + e 2^8 samples, positive and below 2^27.
  assign timing_step = {13'd0, !timing_step_high[12], {6{timing_step_high[12]}}, timing_step_high[11:0],
                        period_offset[TIMING_PROPORTIONAL_SHIFT - 1:0]};

  // Under FSIC_FUSED_CARRY the selects, gates and inversions in front of an adder are folded into its
  // CCU2C tables, because yosys leaves them in LUTs of their own. Simulation uses the plain form.
`ifndef FSIC_FUSED_CARRY
  assign instant_next = acquire_now ? {assist_held.delay_int, assist_held.delay_frac, 16'd0} : instant + timing_step;
`endif
  // The proportional and integral terms e 2^13 + e 2^3 overlap only above bit 13, where they add up to
  // e + (e >>> 10), so a 13-bit sum does.
  assign phase_step = {(32 - CARRIER_PROPORTIONAL_SHIFT)'(phase_step_high), carrier_error[CARRIER_SHIFT_GAP - 1:0],
                       CARRIER_INTEGRAL_SHIFT'(0)};
  assign freq_step = 32'(carrier_error) <<< CARRIER_INTEGRAL_SHIFT;

  logic [31:0] nco_phase_next;
  logic [55:0] fine_step;
  logic [24:0] fine_low_next;     // carry and fraction bits
  logic        fine_carry;
  assign fine_carry = fine_low_next[24] && !acquire_now;
  logic [31:0] fine_high_next;    // frequency, or the loaded one
  assign fine_step = (act ? 56'(nco_rate) : 56'd0) + {freq_step, 24'd0};
  assign fine_low_next = {1'b0, nco_fine[23:0]} + {1'b0, fine_step[23:0]};
`ifndef FSIC_FUSED_CARRY
  assign nco_phase_next = nco_phase + (act ? nco_freq : phase_step);
  assign fine_high_next = acquire_now ? assist_held.freq : nco_fine[55:24] + fine_step[55:24] + 32'(fine_low_next[24]);
`endif

  // The errors of the job three back are read in cycles 2 (carrier) and 3 (timing) and applied in the
  // cycle after each. The sequence number has already moved on by one, so its low bits name that job's
  // entry. The carrier error is held for the correction cycle only, so that it is zero in every act
  // cycle and the frequency step needs no gate there. A job cancelled after its read leaves nothing
  // behind.
  always_ff @(posedge clk) begin
    if (at[3]) symbol_error <= timing_valid[sequence_number[1:0]] ? timing_error[sequence_number[1:0]] : 12'sd0;
    carrier_error <= at[2] && phase_valid[sequence_number[1:0]] ? phase_error[sequence_number[1:0]] : 12'sd0;
  end

  // A record loaded in cycle 1 or 3 replaces the instant, so the timing step of cycle 4 is dropped, and
  // one loaded in cycle 1 also drops the carrier correction of cycle 3.
  logic acquired_last, correct_now, timing_due, step_now;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      acquired_last <= 1'b0;
      timing_due <= 1'b0;
    end else begin
      acquired_last <= acquire;
      timing_due <= correct_now;
    end
  end
  assign correct_now = at[3] && !acquired_last;
  assign step_now = timing_due && !acquire;

  // INPUT RING
  // Three banks of sixteen, so that the three taps a cycle needs sit in different banks. Banks 1 and 2
  // are block RAMs, which cost fewer logic cells than distributed RAM even at this depth.
  logic [35:0] ring_bank0 [16];
  (* ram_style = "block", no_rw_check *) logic [35:0] ring_bank1 [16];
  (* ram_style = "block", no_rw_check *) logic [35:0] ring_bank2 [16];

  always_ff @(posedge clk) begin
    if (samples.strobe) begin
      unique case (write_bank)
        2'd0: ring_bank0[write_address] <= {samples.i, samples.q};
        2'd1: ring_bank1[write_address] <= {samples.i, samples.q};
        default: ring_bank2[write_address] <= {samples.i, samples.q};
      endcase
    end
  end

  // COUNTERS
`ifndef FSIC_FUSED_CARRY
  assign sequence_next = sequence_number + 10'd1;
  assign jobs_next = jobs_in_track + 10'd1;
  assign release_next = release_position + 9'd1;
`endif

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
        sequence_number <= sequence_next;
        if (jobs_in_track != RELEASE_LAG) jobs_in_track <= jobs_next;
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
  logic [15:0] tag_next, output_tag_next;
`ifdef FSIC_FUSED_CARRY
  // The tag counters, the NCO frequency and the instant share one chain, with the instant at the top
  // because its step comes late from the period sums.
  logic [106:0] track_sum;
  remod_fused_adder #(.WIDTH(107), .MODE(2)) track_adder (
    .a({instant, 1'b0, nco_fine[55:24], fine_carry, output_tag, 1'b0, tag}),
    .a_control({{40{acquire_now}}, 1'b0, {32{acquire_now}}, 1'b0, {16{restart}}, 1'b0, {16{restart}}}),
    .b({assist_held.delay_int, assist_held.delay_frac, 16'd0, 1'b0, assist_held.freq, 1'b0, restart_tag, 1'b0,
        restart_tag}),
    .b_control({timing_step, 1'b0, fine_step[55:24], fine_carry, 16'd1, 1'b0, 16'd1}), .carry_in(1'b0),
    .sum(track_sum));
  assign tag_next = track_sum[15:0];
  assign output_tag_next = track_sum[32:17];
  assign fine_high_next = track_sum[65:34];
  assign instant_next = track_sum[106:67];
`else
  assign tag_next = restart ? restart_tag : tag + 16'd1;
  assign output_tag_next = restart ? restart_tag : output_tag + 16'd1;
`endif

  always_ff @(posedge clk) begin
    // NCO, with the loop correction of a job applied with the following sample. An acquiring record
    // overrides a correction in its strobe cycle and holds the NCO through the act cycle.
    if (acquire_now) begin
      nco_phase <= held_start_phase;
      nco_fine <= {fine_high_next, 24'd0};
    end else if (!acquire && (act || correct_now)) begin
      nco_phase <= nco_phase_next;
      nco_fine <= {fine_high_next, fine_low_next[23:0]};
    end

    // Timing, with the proportional step taken from the period before its own update. The instant is
    // next read at the strobe of cycle 5.
    if (acquire_now || step_now) instant <= instant_next;
    if (restart) period_offset <= '0;
    else if (at[4]) period_offset <= period_next;

    // A tag steps by one, which carries from position 511 into the slot count.
    if (restart || job_start) tag <= tag_next;
    if (restart) frame_slot <= restart_frame_slot;
    else if (job_start && tag[8:0] == 9'd511) frame_slot <= frame_slot + 4'd1 >= slots_per_frame ? 4'd0 : frame_slot + 4'd1;

    // Releases follow the decisions in order and a restart clears every job in flight, so the
    // release side keeps its own counters instead of carrying the tag through the pipeline. The output
    // counters move on after the record has been shown.
    if (restart || symbol_strobe) output_tag <= output_tag_next;
    if (restart) begin
      release_position <= '0;
      output_frame_slot <= restart_frame_slot;
    end else begin
      if (at[12] && context1.releasing) release_position <= release_next;
      if (symbol_strobe && output_tag[8:0] == 9'd511)
        output_frame_slot <= output_frame_slot + 4'd1 >= slots_per_frame ? 4'd0 : output_frame_slot + 4'd1;
    end
  end

  // JOB CAPTURE
  // The filter addresses are formed in cycles 1 to 6, so their base is taken at the job start and
  // holds until the next job, at least six cycles later.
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
      context0.slot_end <= tag[8:0] == 9'd511;
      context0.releasing <= jobs_in_track == RELEASE_LAG;
      context0.angle <= nco_phase[31:24];
      context0.exponent <= '0;
      context0.pair_locked <= 1'b0;
    end
    if (at[2]) context0.hold <= block_below;
    if (job_start) begin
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
  logic signed [16:0] data_i, data_q;     // rotation data pair, see below
  logic signed [17:0] data_operand;
  logic               data_pair;
  assign data_pair = at[12] || at[15];
  logic [2:0]  coefficient_cycle;
  logic [6:0]  coefficient_row;
  logic [35:0] filter_word, coefficient_word;
  logic signed [17:0] tap_i [3], tap_q [3];
  logic signed [28:0] product_i [3], product_q [3];
  logic signed [29:0] sum_i, sum_q;
  logic signed [30:0] accumulator_i, accumulator_q;

  logic [35:0] filter_rom [1024];
  initial begin
    for (int n = 0; n < 1024; n++) filter_rom[n] = MF_ROM[n];
  end

  // Reads of one job never overlap those of the next, so the cycle number is a plain encoding. The
  // coefficient ROM and the ring are addressed a cycle ahead of the taps, because the block RAM outputs
  // are too slow to feed a multiplier directly. The ROM word is registered once more for the same reason.
  assign coefficient_cycle = {at[5] || at[6], at[3] || at[4], at[2] || at[4] || at[6]};
  assign coefficient_row = {filter_phase, base_bank};

  function automatic logic [3:0] lane_address(input logic [1:0] lane, input logic [1:0] bank,
                                              input logic [3:0] address, input logic [2:0] cycle);
    return (lane <= bank ? address : address - 4'd1) - 4'(cycle);
  endfunction

  // Bank 0 is read through an address register so that its tap arrives with those of the block RAMs.
  logic [3:0]  lane_address_0;
  logic [35:0] ring_word1, ring_word2;
  logic [35:0] lane_word [3];
  always_ff @(posedge clk) begin
    lane_address_0 <= lane_address(2'd0, base_bank, base_address, coefficient_cycle);
    ring_word1 <= ring_bank1[lane_address(2'd1, base_bank, base_address, coefficient_cycle)];
    ring_word2 <= ring_bank2[lane_address(2'd2, base_bank, base_address, coefficient_cycle)];
  end
  assign lane_word[0] = ring_bank0[lane_address_0];
  assign lane_word[1] = ring_word1;
  assign lane_word[2] = ring_word2;

  // Coefficients are at most 1,169 and sum to at most 6,401 per phase, so a product fits 29 bits, a
  // cycle's sum 30 and the accumulator 31.
  logic signed [30:0] accumulator_next_i, accumulator_next_q;
  logic signed [29:0] pair_i, pair_q;
  logic signed [29:0] sum_next_i, sum_next_q;
`ifdef FSIC_FUSED_CARRY
  // The pair sums are carry cells of their own, so that yosys builds two ripple adders for the three
  // products rather than a carry-save tree, which costs more LUTs. The I and Q sums of each step share
  // one chain.
  logic [60:0] pair_both, sum_both;
  logic [114:0] accumulator_both;
  remod_fused_adder #(.WIDTH(61), .MODE(4)) pair_adder (
    .a({30'(product_q[0]), 1'b0, 30'(product_i[0])}), .a_control('0), .b('0),
    .b_control({30'(product_q[1]), 1'b0, 30'(product_i[1])}), .carry_in(1'b0), .sum(pair_both));
  assign pair_i = pair_both[29:0];
  assign pair_q = pair_both[60:31];
  remod_fused_adder #(.WIDTH(61), .MODE(1)) sum_adder (
    .a({pair_q, 1'b0, pair_i}), .a_control('0), .b({30'(product_q[2]), 1'b0, 30'(product_i[2])}), .b_control('0),
    .carry_in(1'b0), .sum(sum_both));
  assign sum_next_i = sum_both[29:0];
  assign sum_next_q = sum_both[60:31];
  // The operand b sum of the rotation multiplier rides below the accumulators, and the NCO phase above.
  remod_fused_adder #(.WIDTH(115), .MODE(4)) accumulator_adder (
    .a({nco_phase, 1'b0, 31'(sum_q), 1'b0, 31'(sum_i), 1'b0, 18'(data_i)}),
    .a_control({{32{act}}, 1'b0, {31{at[5]}}, 1'b0, {31{at[5]}}, 1'b0, {18{data_pair}}}),
    .b({nco_freq, 1'b0, 31'sd2048, 1'b0, 31'sd2048, 1'b0, 18'(data_q)}),
    .b_control({phase_step, 1'b0, accumulator_q, 1'b0, accumulator_i, 1'b0, 18'd0}), .carry_in(1'b0),
    .sum(accumulator_both));
  assign data_operand = accumulator_both[17:0];
  assign accumulator_next_i = accumulator_both[49:19];
  assign accumulator_next_q = accumulator_both[81:51];
  assign nco_phase_next = accumulator_both[114:83];
`else
  assign pair_i = 30'(product_i[0]) + 30'(product_i[1]);
  assign pair_q = 30'(product_q[0]) + 30'(product_q[1]);
  assign sum_next_i = pair_i + 30'(product_i[2]);
  assign sum_next_q = pair_q + 30'(product_q[2]);
  assign accumulator_next_i = (at[5] ? 31'sd2048 : accumulator_i) + 31'(sum_i);
  assign accumulator_next_q = (at[5] ? 31'sd2048 : accumulator_q) + 31'(sum_q);
`endif

  always_ff @(posedge clk) begin
    filter_word <= filter_rom[{coefficient_row, coefficient_cycle}];
    coefficient_word <= filter_word;
    for (int r = 0; r < 3; r++) begin
      tap_i[r] <= lane_word[r][35:18];
      tap_q[r] <= lane_word[r][17:0];
      product_i[r] <= tap_i[r] * $signed(coefficient_word[12 * r +: 12]);
      product_q[r] <= tap_q[r] * $signed(coefficient_word[12 * r +: 12]);
    end
    sum_i <= sum_next_i;
    sum_q <= sum_next_q;
    accumulator_i <= accumulator_next_i;
    accumulator_q <= accumulator_next_q;
  end

  // ROTATION MULTIPLIER
  // One multiplier does the three products of the derotation and then those of the pilot correction.
  // Operand a takes the constants (c, d - c, c + d, then w_i, w_q - w_i, w_q + w_i), and operand b
  // the data (y_i + y_q, y_i, y_q, then the same of the released decision). The data pair is shifted
  // so that operand b is always data_i, plus data_q in cycles 12 and 15, and no select is needed.
  logic signed [17:0] operand_a, operand_b;
  logic signed [35:0] rotation_product, rotation_k1, rotation_k2, rotation_k1_next;
  logic signed [16:0] z_i, z_q;

  logic signed [16:0] release_i, release_q;
  logic signed [17:0] weight_i, weight_q, weight_step;
  logic signed [17:0] weight_next;
  logic signed [37:0] correction_i, correction_q;

`ifdef FSIC_FUSED_CARRY
`else
  assign data_operand = data_pair ? 18'(data_i) + 18'(data_q) : 18'(data_i);
  assign weight_next = at[14] ? weight_i : at[15] ? weight_q - weight_i : weight_q + weight_i;
`endif

  always_ff @(posedge clk) begin
    if (at[11]) begin
      data_i <= saturate17(24'(accumulator_i >>> 12));
      data_q <= saturate17(24'(accumulator_q >>> 12));
    end
    if (at[13] || at[16]) data_i <= data_q;
    if (at[14]) begin
      data_i <= release_i;
      data_q <= release_q;
    end

    if (at[14] || at[15] || at[16]) weight_step <= weight_next;

    if (at[17:12] != '0) begin
      operand_a <= at[12] || at[13] || at[14] ? trig_word : weight_step;
      operand_b <= data_operand;
    end
    rotation_product <= operand_a * operand_b;

    // The rounding constant of z rides on k1, so that z needs only a two-input add.
    if (at[14] || at[17]) rotation_k1 <= rotation_k1_next;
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
  logic               decision_i_q, decision_q_q, previous_i, previous_q;
  logic signed [17:0] sum_z, difference_z, previous_sum, previous_difference;
  logic signed [17:0] phase_raw, correlation_term_i;
  logic signed [18:0] error_operand;
  logic signed [17:0] phase_next;
  logic signed [23:0] correlation_i, correlation_q;
  logic signed [23:0] correlation_next_i, correlation_next_q;
  logic [25:0]        spread;
  logic [19:0]        spread_step;
  logic signed [17:0] term_i_q, term_q_q;

  assign decision_i = context2.pilot ? context2.pilot_i : z_i[16];
  assign decision_q = context2.pilot ? context2.pilot_q : z_q[16];
`ifdef FSIC_FUSED_CARRY
  logic [36:0] z_both;
  remod_fused_adder #(.WIDTH(37), .MODE(1)) z_adder (
    .a({18'(z_q), 1'b1, 18'(z_i)}), .a_control('0), .b({18'(z_i), 1'b1, 18'(z_q)}),
    .b_control({{18{1'b1}}, 1'b0, 18'd0}), .carry_in(1'b0), .sum(z_both));
  assign sum_z = z_both[17:0];
  assign difference_z = z_both[36:19];
`else
  assign sum_z = 18'(z_i) + 18'(z_q);
  assign difference_z = 18'(z_q) - 18'(z_i);
`endif


`ifndef FSIC_FUSED_CARRY
  assign correlation_next_i = correlation_i + 24'(correlation_term_i);
  assign correlation_next_q = correlation_q + 24'(phase_raw);
`endif

  // The spread step is the sum of the one's complement magnitudes (-x - 1 for negative x) of the two
  // differences, as in the model.
  logic signed [18:0] spread_difference_i, spread_difference_q;
  logic [19:0]        spread_step_next;
  logic [25:0]        spread_sum;
`ifdef FSIC_FUSED_CARRY
  logic [38:0] spread_pair;
  remod_fused_adder #(.WIDTH(39), .MODE(1)) difference_adder (
    .a({19'(phase_raw), 1'b1, 19'(correlation_term_i)}), .a_control('0), .b({19'(term_q_q), 1'b1, 19'(term_i_q)}),
    .b_control({{19{1'b1}}, 1'b0, {19{1'b1}}}), .carry_in(1'b1), .sum(spread_pair));
  assign spread_difference_i = spread_pair[18:0];
  assign spread_difference_q = spread_pair[38:20];
  // The correlation rides below the spread sums, whose differences come from another chain.
  logic [96:0] spread_both;
  remod_fused_adder #(.WIDTH(97), .MODE(1)) spread_adder (
    .a({spread, 1'b0, 1'b0, spread_difference_i, 1'b0, correlation_q, 1'b0, correlation_i}),
    .a_control({26'd0, 1'b0, 1'b0, {19{spread_difference_i[18]}}, 1'b0, 24'd0, 1'b0, 24'd0}),
    .b({26'(spread_step), 1'b0, 1'b0, spread_difference_q, 1'b0, 24'(phase_raw), 1'b0, 24'(correlation_term_i)}),
    .b_control({26'd0, 1'b0, 1'b0, {19{spread_difference_q[18]}}, 1'b0, 24'd0, 1'b0, 24'd0}), .carry_in(1'b0),
    .sum(spread_both));
  assign correlation_next_i = spread_both[23:0];
  assign correlation_next_q = spread_both[48:25];
  assign spread_step_next = spread_both[69:50];
  assign spread_sum = spread_both[96:71];
`else
  assign spread_difference_i = 19'(correlation_term_i) - 19'(term_i_q);
  assign spread_difference_q = 19'(phase_raw) - 19'(term_q_q);
  assign spread_step_next = 20'(spread_difference_i ^ {19{spread_difference_i[18]}})
                          + 20'(spread_difference_q ^ {19{spread_difference_q[18]}});
  assign spread_sum = spread + 26'(spread_step);
`endif

  // Each term is a sum or difference of z, negated by a decision bit.
  logic signed [17:0] timing_current, previous_negated, correlation_next;
  logic signed [17:0] current_select, previous_select, phase_select, correlation_select;
  assign current_select = previous_i == previous_q ? sum_z : difference_z;
  assign previous_select = decision_i_q == decision_q_q ? previous_sum : previous_difference;
  assign phase_select = decision_i == decision_q ? difference_z : sum_z;
  assign correlation_select = decision_i == decision_q ? sum_z : difference_z;

`ifdef FSIC_FUSED_CARRY
  // The terms that depend on z sit at the top of their chains, so that no path from z runs along a
  // whole chain.
  logic [36:0] timing_pair, phase_pair;
  remod_fused_adder #(.WIDTH(37), .MODE(1)) timing_negate (
    .a({current_select, previous_q, previous_select}), .a_control({{18{previous_q}}, 1'b0, {18{!decision_q_q}}}),
    .b({18'd0, previous_q, 18'd0}), .b_control('0), .carry_in(!decision_q_q), .sum(timing_pair));
  assign previous_negated = timing_pair[17:0];
  assign timing_current = timing_pair[36:19];
  remod_fused_adder #(.WIDTH(37), .MODE(1)) phase_negate (
    .a({correlation_select, decision_q, phase_select}), .a_control({{18{decision_q}}, 1'b0, {18{decision_i}}}),
    .b({18'd0, decision_q, 18'd0}), .b_control('0), .carry_in(decision_i), .sum(phase_pair));
  assign phase_next = phase_pair[17:0];
  assign correlation_next = phase_pair[36:19];
`else
  assign timing_current = previous_q ? -current_select : current_select;
  assign previous_negated = decision_q_q ? previous_select : -previous_select;
  assign phase_next = decision_i ? -phase_select : phase_select;
  assign correlation_next = decision_q ? -correlation_select : correlation_select;
`endif

  // The error operand is the phase error in cycle 17 and the timing error in 18. The timing error of
  // the first job of a track has no previous job, and it is not zeroed here because no error is stored
  // before the loops are active, which is 32 jobs after a start.
`ifdef FSIC_FUSED_CARRY
  // The error operand shares a chain with the weight sequence and the interpolation, see the pilot
  // correction.
`else
  assign error_operand = at[17] ? 19'(phase_next) : 19'(timing_current) + 19'(previous_negated);
`endif

  always_ff @(posedge clk) begin
    if (at[17]) begin
      correlation_term_i <= correlation_next;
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
    // The correlation is cleared by the last job of a slot and by a restart rather than loaded at
    // position 0, which saves the select in front of its adder. The block engine has committed long
    // before position 511.
    if (restart || at[18] && context2.slot_end) begin
      correlation_i <= '0;
      correlation_q <= '0;
    end else if (at[18] && context2.pilot) begin
      correlation_i <= correlation_next_i;
      correlation_q <= correlation_next_q;
    end

    if (at[18] && context2.pilot) begin
      term_i_q <= correlation_term_i;
      term_q_q <= phase_raw;
      spread_step <= spread_step_next;
    end

    // The spread takes each step a cycle later, long before the block engine reads it.
    if (at[19] && context3.pilot) spread <= context3.first ? '0 : spread_sum;
  end

  // ERROR NORMALISATION
  // The phase error is scaled in the cycle after the decision and the timing error in the next, both
  // from one register so that no select sits in front of the shifter. The shifted error is registered
  // before the limit, so each store is one cycle after its shift.
  logic signed [24:0] error_input, error_shifted;
  logic signed [11:0] error_result;
  logic               error_fits;

  always_ff @(posedge clk) begin
    if (at[17] || at[18]) error_input <= 25'(error_operand) <<< 5;
    if (at[18] || at[19]) error_shifted <= error_input >>> amplitude_shift;
  end

  assign error_fits = error_shifted[24:11] == '0 || error_shifted[24:11] == '1;
  assign error_result = error_fits ? error_shifted[11:0] : (error_shifted[24] ? -12'sd2048 : 12'sd2047);

  always_ff @(posedge clk) begin
    if (at[19]) phase_error[context3.sequence_number[1:0]] <= error_result;
    if (at[20]) timing_error[context3.sequence_number[1:0]] <= error_result;
  end

  // LOOP HOLD
  // The hold follows the SNR of the latest block against the good threshold of the lock rule. The
  // record of a block that commits together with a restart belongs to the old track and is ignored.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      block_below <= 1'b0;
      restart_last <= 1'b0;
    end else begin
      restart_last <= restart;
      if (restart) block_below <= 1'b0;
      else if (meas.strobe && !restart_last)
        block_below <= meas.snr[15] || (meas.snr[14:10] == '0 && meas.snr[9:8] != 2'b11);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase_valid <= '0;
      timing_valid <= '0;
      amplitude_shift <= '0;
    end else begin
      // An error stored before the loops are active, or while they hold, reads as zero through its
      // valid bit.
      if (at[19]) phase_valid[context3.sequence_number[1:0]] <= loop_active && !context3.hold;
      if (at[20]) timing_valid[context3.sequence_number[1:0]] <= loop_active && !context3.hold;
      if (at[23] && context3.last) amplitude_shift <= block_exponent < 5'd10 ? 4'd0 : 4'(block_exponent - 5'd10);
      if (restart) begin
        phase_valid <= '0;
        timing_valid <= '0;
      end
    end
  end

  // SOFT SCALING
  // floor((u + 2^(X-1)) / 2^X) is formed as (floor(u / 2^(X-1)) + 1) / 2, which needs no wide adder.
  // The shift by X - 16 is a product with 2^(31 - X) on a multiplier of its own, whose operands are
  // loaded in cycle 20 for the real part and 21 for the imaginary part. The operand is first limited
  // to 18 bits, which changes no result because anything beyond that limits after a shift of up to 15.
  logic signed [22:0] soft_input, soft_shifted;
  logic signed [17:0] soft_operand;
  logic [15:0]        soft_scale;
  logic signed [34:0] soft_product;
  assign soft_input = 23'((at[21] ? correction_q : correction_i) >>> 15);
  assign soft_product = soft_operand * $signed({1'b0, soft_scale});
  logic signed [4:0]  soft_limited;
  logic signed [3:0]  soft_value, soft_i_q;

  always_comb begin
    if (!soft_shifted[22] && (soft_shifted[21:4] != '0 || soft_shifted[3:0] > 4'd13)) soft_limited = 5'sd13;
    else if (soft_shifted[22] && (soft_shifted[21:4] != '1 || soft_shifted[3:0] == 4'd0)) soft_limited = -5'sd15;
    else soft_limited = 5'(soft_shifted);
    // (x + 1) >>> 1 as plain logic, which yosys would otherwise give a carry chain
    soft_value[0] = soft_limited[1] ^ soft_limited[0];
    soft_value[1] = soft_limited[2] ^ (&soft_limited[1:0]);
    soft_value[2] = soft_limited[3] ^ (&soft_limited[2:0]);
    soft_value[3] = soft_limited[4] ^ (&soft_limited[3:0]);
  end

  always_ff @(posedge clk) begin
    if (at[20] || at[21]) begin
      if (soft_input[22:17] != '0 && soft_input[22:17] != '1) soft_operand <= soft_input[22] ? -18'sd131072 : 18'sd131071;
      else soft_operand <= soft_input[17:0];
      soft_scale <= 16'd1 << ~context3.exponent[3:0];
    end
    if (at[21] || at[22]) soft_shifted <= 23'(soft_product >>> 15);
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

  logic release_in_pilot;
  logic ramp_start;
  logic signed [27:0] interpolation_next_re, interpolation_next_im;
  assign ramp_start = release_position == 9'd16;
  logic signed [18:0] delta_next_re, delta_next_im;
`ifdef FSIC_FUSED_CARRY
  logic [95:0] interpolation_both;
  logic [61:0] delta_both;
  // The weight sequence of the rotation multiplier and the error operand ride above the interpolation.
  // The error operands come late from z, so they sit at the top and do not run along the chain.
  remod_fused_adder #(.WIDTH(96), .MODE(2)) interpolation_adder (
    .a({19'(timing_current), 1'b0, weight_q, at[15], interpolation_im, 1'b0, interpolation_re}),
    .a_control({{19{at[17]}}, 1'b0, {18{at[14]}}, 1'b0, {28{ramp_start}}, 1'b0, {28{ramp_start}}}),
    .b({19'(phase_next), 1'b0, weight_i, 1'b0, 28'(active_first_im) <<< 9, 1'b0, 28'(active_first_re) <<< 9}),
    .b_control({19'(previous_negated), 1'b0, weight_i ^ {18{at[15]}}, at[15], 28'(delta_im), 1'b0, 28'(delta_re)}),
    .carry_in(1'b0), .sum(interpolation_both));
  assign interpolation_next_re = interpolation_both[27:0];
  assign interpolation_next_im = interpolation_both[56:29];
  assign weight_next = interpolation_both[75:58];
  assign error_operand = interpolation_both[95:77];
  // The rounding constant of k1 is added at the top of this chain.
  remod_fused_adder #(.WIDTH(62), .MODE(1)) delta_adder (
    .a({rotation_product[35:14], at[14], 19'(pair_second_im), 1'b1, 19'(pair_second_re)}), .a_control('0),
    .b({22'd0, at[14], 19'(pair_first_im), 1'b1, 19'(pair_first_re)}),
    .b_control({22'd0, 1'b0, {19{1'b1}}, 1'b0, {19{1'b1}}}), .carry_in(1'b1), .sum(delta_both));
  assign delta_next_re = delta_both[18:0];
  assign delta_next_im = delta_both[38:20];
  assign rotation_k1_next = {delta_both[61:40], rotation_product[13:0]};
`else
  assign rotation_k1_next = rotation_product + (at[14] ? 36'sd16384 : 36'sd0);
  assign delta_next_re = 19'(pair_second_re) - 19'(pair_first_re);
  assign delta_next_im = 19'(pair_second_im) - 19'(pair_first_im);
  assign interpolation_next_re = ramp_start ? 28'(active_first_re) <<< 9 : interpolation_re + 28'(delta_re);
  assign interpolation_next_im = ramp_start ? 28'(active_first_im) <<< 9 : interpolation_im + 28'(delta_im);
`endif

  always_ff @(posedge clk) begin
    if (at[12] && context1.releasing) begin
      if (release_position == 9'd0) begin
        active_first_re <= pair_first_re;
        active_first_im <= pair_first_im;
        delta_re <= delta_next_re;
        delta_im <= delta_next_im;
        active_exponent <= pair_exponent;
        active_locked <= locked;
      end
      // Position 16 starts the ramp, so that position p gets first + (p - 16) * delta / 512.
      if (release_position[8:4] != '0) begin
        interpolation_re <= interpolation_next_re;
        interpolation_im <= interpolation_next_im;
      end
    end
    if (at[12]) release_in_pilot <= release_position[8:5] == 4'd0;
    if (at[13]) begin
      weight_i <= release_in_pilot ? active_first_re : 18'(interpolation_re >>> 9);
      weight_q <= release_in_pilot ? active_first_im : 18'(interpolation_im >>> 9);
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
