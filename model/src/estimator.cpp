#include "fsic/estimator.hpp"

#include "fsic/estimator_bias.hpp"
#include "fsic/sequences.hpp"

namespace fsic {

namespace {

constexpr std::array<uint32_t, 24> kAtan = {
    536870912u, 316933406u, 167458907u, 85004756u, 42667331u, 21354465u, 10679838u, 5340245u,
    2670163u,   1335087u,   667544u,    333772u,   166886u,   83443u,    41722u,    20861u,
    10430u,     5215u,      2608u,      1304u,     652u,      326u,      163u,      81u};

constexpr int32_t kFreqLimit = (1 << 23) - 1;
constexpr int32_t kRateLimit = (1 << 19) - 1;
constexpr int kFreqFraction = 13;
constexpr uint32_t kSlotSamples = 2048;
constexpr int64_t kPhaseGate = int64_t(1) << 28;  // 22.5 degrees
// Nine slots of period stay under one sample, so the assist's whole-sample step is -1, 0 or 1.
constexpr int32_t kPeriodLimit = 7281;

int64_t wrap30(int64_t value) {
  value &= (int64_t(1) << 30) - 1;
  if (value >> 29) value -= int64_t(1) << 30;
  return value;
}

int32_t clamp(int64_t value, int64_t low, int64_t high) {
  return int32_t(value < low ? low : (value > high ? high : value));
}

int16_t diff16(uint16_t a, uint16_t b) { return int16_t(uint16_t(a - b)); }

int advance_slot(int frame_slot, int count, int slots) {
  int value = frame_slot + count;
  while (value >= slots) value -= slots;
  return value;
}

int limit_slots(int slots_per_frame) {
  return (slots_per_frame < 1 || slots_per_frame > 12) ? 12 : slots_per_frame;
}

// Phase of a sample that lies `count` samples later, for small signed counts.
uint32_t times(int64_t freq, int count) { return uint32_t(freq * count); }

// The limit is tested on the whole part of the frequency, and a frequency at its limit drops the
// rate so that a link beyond the range does not wind it up.
void limit_frequency(int64_t& freq, int32_t& rate) {
  const int64_t whole = freq >> kFreqFraction;
  if (whole > kFreqLimit || whole < -kFreqLimit) {
    freq = int64_t(whole > 0 ? kFreqLimit : -kFreqLimit) * (int64_t(1) << kFreqFraction);
    rate = 0;
  }
}

// Peak of a parabola through the early, on-time and late sums, 1/256 sample after the on-time taps.
int64_t parabola(int64_t early, int64_t centre, int64_t late) {
  const int64_t numerator = late - early;
  const int64_t denominator = 2 * centre - early - late;
  if (denominator <= 0) return 0;
  const int64_t size = numerator < 0 ? -numerator : numerator;
  int64_t quotient = (size * 128) / denominator;
  if (quotient > 256) quotient = 256;
  return numerator < 0 ? -quotient : quotient;
}

// Record frequency, the whole part of the track frequency 1,024 samples away. Half a slot of rate
// can take it past the frequency clamp by 32, so it saturates there.
int32_t record_frequency(int64_t freq) { return clamp(freq >> kFreqFraction, -kFreqLimit, kFreqLimit); }

}  // namespace

Estimator::Estimator(int link)
    : link_(link), regular_(kRegularPilot[link]), frame_start_(kFrameStartPilot[link]) {}

void Estimator::reset() { *this = Estimator(link_); }

// VECTORING CORDIC
void Estimator::cordic(int64_t x, int64_t y, uint32_t& angle, int64_t& magnitude) {
  uint32_t z = 0;
  if (x < 0) {
    x = -x;
    y = -y;
    z = 0x80000000u;
  }
  for (int i = 0; i < 24; ++i) {
    const int64_t dx = y >> i;
    const int64_t dy = x >> i;
    if (y >= 0) {
      x += dx;
      y -= dy;
      z += kAtan[i];
    } else {
      x -= dx;
      y += dy;
      z -= kAtan[i];
    }
    x = wrap30(x);
    y = wrap30(y);
  }
  angle = z;
  magnitude = x;
}

void Estimator::correlate(const SampleRecord& sample, int& metric_regular, int& metric_frame) {
  boxcar_i_ = sample.i + history_i_[0] + history_i_[1] + history_i_[2];
  boxcar_q_ = sample.q + history_q_[0] + history_q_[1] + history_q_[2];
  history_i_ = {sample.i, history_i_[0], history_i_[1]};
  history_q_ = {sample.q, history_q_[0], history_q_[1]};
  for (int k = 124; k > 0; --k) signs_[k] = signs_[k - 1];
  signs_[0] = uint8_t((boxcar_i_ < 0 ? 1 : 0) | (boxcar_q_ < 0 ? 2 : 0));
  if (fill_ < 128) ++fill_;

  auto metric = [&](uint64_t sequence) {
    int same_phase = 0, cross_plus = 0, cross_minus = 0;
    for (int k = 0; k < 32; ++k) {
      const int a = int(sequence >> (2 * k)) & 1;
      const int b = int(sequence >> (2 * k + 1)) & 1;
      const int u = signs_[124 - 4 * k] & 1;
      const int v = (signs_[124 - 4 * k] >> 1) & 1;
      same_phase += (a ^ u) + (b ^ v);
      cross_plus += b ^ u;
      cross_minus += a ^ v;
    }
    const int in_phase = 64 - 2 * same_phase;
    const int quadrature = 2 * (cross_plus - cross_minus);
    return in_phase * in_phase + quadrature * quadrature;
  };
  metric_regular = metric(regular_);
  metric_frame = metric(frame_start_);
}

void Estimator::acquisition(const SampleRecord& sample, int metric_regular, int metric_frame,
                            bool enable, int slots_per_frame) {
  const uint16_t n = sample.index;

  if (state_ == kIdle) {
    if (enable && fill_ == 128) {
      state_ = kSearch;
      window_count_ = 0;
      best_metric_ = 0;
      skip_ = false;
    }
    return;
  }

  if (!enable) {
    state_ = kIdle;
    return;
  }

  if (state_ == kSearch) {
    if (skip_) {
      skip_ = false;
      return;
    }
    if (metric_regular > best_metric_) {
      best_metric_ = metric_regular;
      best_index_ = n;
    }
    if (metric_frame > best_metric_) {
      best_metric_ = metric_frame;
      best_index_ = n;
    }
    if (++window_count_ < kSearchWindow) return;
    window_count_ = 0;
    if (best_metric_ >= kSearchThreshold) {
      state_ = kTiming;
      block_ = 0;
      block_end_ = uint16_t(best_index_ + 2 * kSlotSamples);
      timing_sum_ = {};
      coarse_sum_ = 0;
      fine_sum_ = 0;
      last_frame_block_ = -1;
    }
    best_metric_ = 0;
    return;
  }

  // BLOCK ACCUMULATION
  // Taps one sample early, on time and one sample late follow each other within a symbol.
  const uint16_t offset = uint16_t(n - uint16_t(block_end_ - 125));
  if (state_ != kTiming && offset <= 126 && (offset & 3) != 3) {
    const int k = offset >> 2;
    const int kind = offset & 3;
    for (int sequence = 0; sequence < 2; ++sequence) {
      const uint64_t word = sequence ? frame_start_ : regular_;
      const int a = (word >> (2 * k)) & 1 ? -1 : 1;
      const int b = (word >> (2 * k + 1)) & 1 ? -1 : 1;
      const int64_t term_i = int64_t(a) * boxcar_i_ + int64_t(b) * boxcar_q_;
      const int64_t term_q = int64_t(a) * boxcar_q_ - int64_t(b) * boxcar_i_;
      int64_t* target_i;
      int64_t* target_q;
      bool first;
      if (kind == 1) {
        target_i = &half_i_[2 * sequence + (k >> 4)];
        target_q = &half_q_[2 * sequence + (k >> 4)];
        first = (k & 15) == 0;
      } else {
        target_i = &side_i_[2 * sequence + (kind >> 1)];
        target_q = &side_q_[2 * sequence + (kind >> 1)];
        first = k == 0;
      }
      *target_i = first ? term_i : *target_i + term_i;
      *target_q = first ? term_q : *target_q + term_q;
    }
  }

  // BLOCK PEAK WINDOW
  const int distance = int16_t(uint16_t(n - block_end_));
  if (distance < -2 || distance > 2) return;
  const int larger = metric_regular > metric_frame ? metric_regular : metric_frame;
  if (distance == -2) {
    block_regular_ = block_frame_ = 0;
    block_peak_ = 0;
  }
  block_regular_ += metric_regular;
  block_frame_ += metric_frame;
  if (larger > block_peak_) block_peak_ = larger;
  if (state_ == kTiming) timing_sum_[distance + 2] += larger;
  if (distance != 2) return;

  // BLOCK DECISION
  // A rejected block restarts the search one sample late, the time the RTL takes to decide.
  if (block_peak_ < kConfirmThreshold) {
    state_ = kSearch;
    window_count_ = 0;
    best_metric_ = 0;
    skip_ = true;
    return;
  }
  const bool frame_block = block_frame_ > block_regular_;
  if (frame_block) last_frame_block_ = block_;
  const int slots = limit_slots(slots_per_frame);
  if (block_ == kLastBlock && (last_frame_block_ < 0 || kLastBlock - last_frame_block_ >= slots)) {
    state_ = kSearch;
    window_count_ = 0;
    best_metric_ = 0;
    skip_ = true;
    return;
  }

  if (state_ == kTiming) {
    int shift = -2;
    for (int d = -1; d <= 2; ++d)
      if (timing_sum_[d + 2] > timing_sum_[shift + 2]) shift = d;
    ++block_;
    block_end_ = uint16_t(block_end_ + kSlotSamples);
    if (block_ == kTimingBlocks) {
      state_ = kCoarse;
      block_end_ = uint16_t(block_end_ + shift);
      hop_offset_ = 0;
    }
    return;
  }

  const int select = frame_block ? 2 : 0;
  uint32_t first_angle, second_angle, block_angle, side_angle;
  int64_t magnitude, early, late;
  cordic(half_i_[select], half_q_[select], first_angle, magnitude);
  cordic(half_i_[select + 1], half_q_[select + 1], second_angle, magnitude);
  cordic(half_i_[select] + half_i_[select + 1], half_q_[select] + half_q_[select + 1], block_angle, magnitude);

  int hop = 0;
  if (state_ == kCoarse) {
    coarse_sum_ += int32_t(second_angle - first_angle);
    cordic(side_i_[select], side_q_[select], side_angle, early);
    cordic(side_i_[select + 1], side_q_[select + 1], side_angle, late);
    const bool first = block_ == kTimingBlocks || block_ == kTimingBlocks + kHalfBlocks;
    early_sum_ = (first ? 0 : early_sum_) + early;
    centre_sum_ = (first ? 0 : centre_sum_) + magnitude;
    late_sum_ = (first ? 0 : late_sum_) + late;
    slope_sum_ = (first ? 0 : slope_sum_) + kEstimatorBiasSlope[link_][frame_block ? 1 : 0];
    hop_sum_ = (first ? 0 : hop_sum_) + hop_offset_;

    // TAP HOP
    // The magnitude is symmetric about the peak, so a late tap above the on-time tap puts the peak more
    // than half a sample late. The margin of 1/32 of the on-time tap moves the hop out to about 0.65 sample.
    const int64_t margin = magnitude >> 5;
    if (late - magnitude > margin) hop = 1;
    else if (early - magnitude > margin) hop = -1;
    hop_offset_ += hop;
  } else {
    fine_sum_ += int32_t(block_angle - block_angle_ - uint32_t(coarse_sum_));
  }
  block_angle_ = block_angle;

  if (block_ == kLastBlock) {
    finish_acquisition(slots);
    return;
  }
  // HALF A PEAK
  // The bias of the half-block difference at the half's tap lateness is taken out of the coarse sum.
  if (block_ == kTimingBlocks + kHalfBlocks - 1) {
    const int64_t fraction = parabola(early_sum_, centre_sum_, late_sum_);
    position_ = int(fraction) + 8 * hop_sum_;
    correction_ = (fraction * (slope_sum_ >> 1)) << 8;
  }

  // HALF B PEAK, PERIOD AND FRACTION
  // Block 79 lies 23.5 blocks after the centre of half B, and FINE blocks make no hops.
  if (block_ == kTimingBlocks + kCoarseBlocks - 1) {
    const int64_t fraction = parabola(early_sum_, centre_sum_, late_sum_);
    const int position = int(fraction) + 8 * hop_sum_;
    const int delta = position - position_;
    period_ = clamp(int64_t(8) * delta, -kPeriodLimit, kPeriodLimit);
    fraction_ = position - 256 * hop_offset_ + ((47 * delta) >> 6);
    // From here on the coarse sum holds the phase advance per slot, half the sum of 64 differences.
    coarse_sum_ = (coarse_sum_ >> 1) + correction_ + ((fraction * (slope_sum_ >> 1)) << 8);
    state_ = kFine;
  }
  ++block_;
  block_end_ = uint16_t(block_end_ + kSlotSamples + hop);
}

void Estimator::finish_acquisition(int slots) {
  // Whole-turn alias comes from the 37-bit coarse sum, the fraction from the fine residual.
  const int64_t advance = coarse_sum_ + (fine_sum_ >> 3);
  const int32_t freq = clamp(advance >> 11, -kFreqLimit, kFreqLimit);

  const uint16_t last_reference = uint16_t(block_end_ - 126);
  tau_ = ((uint32_t(last_reference) << 16) | 0x8000u) + uint32_t(fraction_ * 256);
  const uint16_t reference = uint16_t(tau_ >> 16);
  const int64_t centre = (int64_t(freq) << 6) - freq - (freq >> 1);
  theta_ = block_angle_ - uint32_t(centre) + times(freq, diff16(reference, last_reference));
  const int frame_slot = block_ - last_frame_block_;

  // DEMODULATOR ASSIST
  const uint32_t tau_assist = tau_ + (uint32_t(kAssistSlots * kSlotSamples) << 16) + uint32_t(kAssistSlots * period_);
  const int assist_step = diff16(uint16_t(tau_assist >> 16), uint16_t(reference + kAssistSlots * kSlotSamples));
  const uint32_t rounded = (tau_assist + 0x80u) >> 8;
  DemodAssist record;
  record.strobe = true;
  record.acquired = true;
  record.index = uint16_t((tau_assist >> 16) - 1024);
  record.tag = uint16_t(((block_ + kAssistSlots) & 127) << 9);
  record.frame_slot = uint8_t(advance_slot(frame_slot, kAssistSlots, slots));
  record.delay_int = uint16_t(rounded >> 8);
  record.delay_frac = uint8_t(rounded);
  record.phase = theta_ + (uint32_t(freq) << 14) + (uint32_t(freq) << 10) + times(freq, assist_step);
  record.freq = freq;
  assist_record_ = record;
  assist_pending_ = true;
  stop_pending_ = false;
  assist_release_ = uint16_t(block_end_ + 2 + kAssistDelay);

  // The track starts on the slot before the assisted one, whose step lies ahead of the pass 2 input
  // for any D1 + D2 within the cap.
  constexpr int kSkip = kAssistSlots - 1;
  tau_ += (uint32_t(kSkip * kSlotSamples) << 16) + uint32_t(kSkip * period_);
  theta_ += (uint32_t(freq) << 14) + times(freq, diff16(uint16_t(tau_ >> 16), uint16_t(reference + kSkip * kSlotSamples)));
  // The rate of an earlier track is never carried into a new one.
  freq_ = int64_t(freq) * (int64_t(1) << kFreqFraction);
  rate_ = 0;
  slot_ = uint8_t((block_ + kSkip) & 127);
  frame_slot_ = uint8_t(advance_slot(frame_slot, kSkip, slots));
  period_delta_ = period_;
  amp_ = 0;
  started_ = false;
  good_ = 0;
  miss_ = 0;
  outliers_ = 0;
  event_index_ = uint16_t((tau_ >> 16) + kSlotSamples + kConsumeOffset);
  state_ = kWait;

  for (auto& pass : ring_)
    for (auto& entry : pass) entry.locked = false;
  for (auto& store : store_)
    for (auto& entry : store) entry.written = false;
  emitter_active_ = {true, true};
  emitter_slot_ = {uint8_t((slot_ + 2) & 127), uint8_t((slot_ + 1) & 127)};
}

void Estimator::track_step(bool enable, int slots_per_frame) {
  const int slots = limit_slots(slots_per_frame);

  // PREDICTION
  const uint16_t reference = uint16_t(tau_ >> 16);
  uint32_t tau = tau_ + (kSlotSamples << 16) + uint32_t(period_delta_);
  const uint16_t predicted = uint16_t(tau >> 16);
  const int step = diff16(predicted, uint16_t(reference + kSlotSamples));
  uint32_t theta = theta_ + uint32_t(freq_ >> 2) + uint32_t(rate_ >> 3) + times(freq_ >> kFreqFraction, step);
  freq_ += rate_;
  limit_frequency(freq_, rate_);
  slot_ = uint8_t((slot_ + 1) & 127);
  frame_slot_ = uint8_t(advance_slot(frame_slot_, 1, slots));

  // MEASUREMENT SELECTION
  int chosen = -1;
  int16_t chosen_snr = 0;
  for (int pass = 0; pass < 2; ++pass) {
    const Stored& entry = ring_[pass][slot_ & 15];
    if (entry.locked && entry.tag == uint16_t(slot_ << 9) && (chosen < 0 || int16_t(entry.snr) >= chosen_snr)) {
      chosen = pass;
      chosen_snr = int16_t(entry.snr);
    }
  }

  if (enable && chosen >= 0) {
    const Stored& m = ring_[chosen][slot_ & 15];
    const uint32_t measured_time = (uint32_t(m.index) << 16) | (uint32_t(m.frac) << 8);
    const int32_t timing_error = int32_t(measured_time - tau);

    uint32_t angle;
    int64_t magnitude;
    cordic(int64_t(m.pilot_i) << 10, int64_t(m.pilot_q) << 10, angle, magnitude);
    const uint32_t measured_phase = m.phase + angle;

    const int32_t offset = clamp(int32_t(measured_time - (uint32_t(predicted) << 16)) >> 8, -131072, 131071);
    const uint32_t correction = uint32_t(((freq_ >> 19) * offset) >> 2);
    const int32_t phase_error = int32_t(measured_phase - (theta + correction));

    const int64_t half_magnitude = clamp((magnitude + 1024) >> 11, 0, 262143);
    // The scale also removes the gain that the pilot sequence gives the demodulator's short matched filter.
    const int64_t scale = kEstimatorAmplitudeScale[link_][frame_slot_ == 0];
    const int32_t amplitude = clamp((half_magnitude * scale + 16384) >> 15, 0, 131071);

    // A measurement far off the track (a block after the link has ended, or a false lock) is not used.
    const int64_t gain_error = int64_t(amplitude) - amp_;
    const bool outlier = int64_t(phase_error) > kPhaseGate || int64_t(phase_error) < -kPhaseGate ||
                         gain_error > (amp_ >> 2) || gain_error < -(amp_ >> 2);

    // Four outliers in a row restart the track from the measurement, so a real step in the channel
    // is followed. A restart keeps the frequency and the rate, because it follows a step of phase,
    // timing or gain.
    if (!started_ || (outlier && outliers_ == kOutlierLimit - 1)) {
      tau += uint32_t(timing_error);
      theta += uint32_t(phase_error);
      amp_ = amplitude;
      outliers_ = 0;
    } else if (outlier) {
      ++outliers_;
    } else {
      outliers_ = 0;
      tau += uint32_t(timing_error >> 4);
      period_delta_ = clamp(int64_t(period_delta_) + (timing_error >> 8), -32767, 32767);
      // Carrier and gain gains follow the measurement's SNR, so that the ripple is followed where the
      // measurement allows it.
      const int high = chosen_snr >= kHighSnr, middle = chosen_snr >= kMiddleSnr;
      const int gain_shift = high ? 1 : 2;
      theta += uint32_t(phase_error >> 1);
      freq_ += high ? int64_t(phase_error) * 2 : (middle ? int64_t(phase_error) : int64_t(phase_error >> 6));
      rate_ = clamp(int64_t(rate_) + (phase_error >> 12), -kRateLimit, kRateLimit);
      limit_frequency(freq_, rate_);
      amp_ += (amplitude - amp_ + (1 << (gain_shift - 1))) >> gain_shift;
    }

    // Re-anchor the phase to the new integer timing.
    const int moved = clamp(diff16(uint16_t(tau >> 16), predicted), -128, 127);
    theta += uint32_t(((freq_ >> 19) * moved) << 6);

    started_ = true;
    if (good_ < 127) ++good_;
    miss_ = 0;
  } else if (miss_ < 127) {
    ++miss_;
  }
  tau_ = tau;
  theta_ = theta;

  const bool lost = !enable || (started_ ? miss_ >= kLostSlots : miss_ >= kStartSlots);
  emit_records(!lost, slots);
  if (lost) {
    // The RTL decides the step after the next pass 3 sample has entered its pipeline, so that
    // sample is not searched.
    state_ = enable ? kSearch : kIdle;
    window_count_ = 0;
    best_metric_ = 0;
    skip_ = true;
  } else {
    state_ = started_ ? kTrack : kWait;
  }
}

void Estimator::emit_records(bool live, int slots) {
  const bool enable = live && started_ && good_ >= kEnableCount;
  const uint16_t reference = uint16_t(tau_ >> 16);

  auto fill = [&](int ahead, uint32_t tau, uint32_t phase, int64_t freq) {
    const uint16_t pilot = uint16_t(tau >> 16);
    const int step = diff16(pilot, uint16_t(reference + ahead * kSlotSamples));
    const uint32_t rounded = (tau + 0x80u) >> 8;
    RemodParam record;
    record.strobe = true;
    record.enable = enable;
    record.index = uint16_t(pilot - 1024);
    record.tag = uint16_t(((slot_ + ahead) & 127) << 9);
    record.frame_slot = uint8_t(advance_slot(frame_slot_, ahead, slots));
    record.delay_int = uint16_t(rounded >> 8);
    record.delay_frac = uint8_t(rounded);
    record.phase = phase + times(freq_ >> kFreqFraction, step);
    record.freq = record_frequency(freq);
    record.rate = rate_;
    record.gain_i = amp_;
    record.gain_q = 0;
    return record;
  };

  // Both records lie 1,024 samples from the track reference, stage 2 before it and stage 1 after.
  const uint32_t rate_phase = theta_ + uint32_t(rate_ >> 5);
  const uint32_t half_slot = uint32_t(freq_ >> 3);

  // STAGE 1, NEXT SLOT
  const uint32_t tau_next = tau_ + (kSlotSamples << 16) + uint32_t(period_delta_);
  Snapshot& next = store_[0][(slot_ + 1) & 7];
  next = {true, !live, fill(1, tau_next, rate_phase + half_slot, freq_ + (rate_ >> 1))};

  // STAGE 2, THIS SLOT
  Snapshot& now = store_[1][slot_ & 7];
  now = {true, !live, fill(0, tau_, rate_phase - half_slot, freq_ - (rate_ >> 1))};

  event_index_ = uint16_t(uint16_t(tau_next >> 16) + kConsumeOffset);

  if (!live) {
    DemodAssist record;
    record.strobe = true;
    record.acquired = false;
    record.index = uint16_t(reference + kAssistSlots * kSlotSamples - 1024);
    record.tag = uint16_t(((slot_ + kAssistSlots) & 127) << 9);
    assist_record_ = record;
    stop_pending_ = true;
  }
}

void Estimator::emitter(int stage, const SampleRecord& sample) {
  if (!emitter_active_[stage]) return;
  const Snapshot& entry = store_[stage][emitter_slot_[stage] & 7];
  if (!entry.written || entry.record.tag != uint16_t(emitter_slot_[stage] << 9)) return;
  if (diff16(sample.index, uint16_t(entry.record.index - kRecordLead)) < 0) return;
  param[stage] = entry.record;
  emitter_slot_[stage] = uint8_t((emitter_slot_[stage] + 1) & 127);
  if (!entry.final) return;
  emitter_active_[stage] = false;
  // The stop assist leaves with the last stage 1 record.
  if (stage == 0 && stop_pending_) {
    assist = {assist_record_, assist_record_, assist_record_};
    stop_pending_ = false;
  }
}

void Estimator::step(const std::array<SampleRecord, 3>& input, const std::array<DemodMeas, 3>& meas,
                     bool enable, int slots_per_frame) {
  assist = {};
  param = {};

  // PASS 3 TIMELINE
  if (input[2].strobe) {
    int metric_regular, metric_frame;
    correlate(input[2], metric_regular, metric_frame);
    if (assist_pending_ && diff16(input[2].index, assist_release_) >= 0) {
      assist = {assist_record_, assist_record_, assist_record_};
      assist_pending_ = false;
    }
    if (state_ < kWait) acquisition(input[2], metric_regular, metric_frame, enable, slots_per_frame);
    emitter(1, input[2]);
  }

  // PASS 2 TIMELINE
  if (input[1].strobe) {
    if (state_ >= kWait && diff16(input[1].index, event_index_) >= 0) track_step(enable, slots_per_frame);
    emitter(0, input[1]);
  }

  // MEASUREMENT STORE
  for (int pass = 0; pass < 2; ++pass) {
    if (!meas[pass].strobe) continue;
    Stored& entry = ring_[pass][(meas[pass].tag >> 9) & 15];
    entry.tag = meas[pass].tag;
    entry.index = meas[pass].index;
    entry.frac = meas[pass].frac;
    entry.pilot_i = meas[pass].pilot_i;
    entry.pilot_q = meas[pass].pilot_q;
    entry.phase = meas[pass].phase;
    entry.snr = meas[pass].snr;
    entry.locked = meas[pass].locked;
  }
}

}  // namespace fsic
