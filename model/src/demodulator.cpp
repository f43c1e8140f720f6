#include "fsic/demodulator.hpp"

#include <algorithm>
#include <cstdlib>
#include <utility>

#include "fsic/demod_tables.hpp"
#include "fsic/sequences.hpp"

namespace fsic {

namespace {

int64_t clamp(int64_t value, int64_t low, int64_t high) { return std::min(std::max(value, low), high); }

int64_t saturate17(int64_t value) { return clamp(value, -65535, 65535); }

// One's complement magnitude, -x - 1 for negative x.
int64_t ones_magnitude(int64_t value) { return value < 0 ? -value - 1 : value; }

int floor_log2(uint64_t value) {
  int result = 0;
  while (value >> (result + 1)) ++result;
  return result;
}

// log2 in 8.8 from the leading one and the five bits below it
int64_t log2_fixed(uint64_t value) {
  if (value == 0) return 0;
  const int exponent = floor_log2(value);
  const uint64_t mantissa = exponent >= 5 ? (value >> (exponent - 5)) & 31 : (value << (5 - exponent)) & 31;
  return int64_t{exponent} * 256 + demod_tables::kLogMantissa[mantissa];
}

int64_t correction_component(int64_t component, uint64_t power, int exponent, bool negate) {
  if (power == 0) return 0;
  const uint64_t magnitude = static_cast<uint64_t>(std::llabs(component));
  const int64_t quotient = static_cast<int64_t>(((magnitude * 448) << exponent) / power);
  const bool negative = (component < 0) != negate;
  return negative ? -quotient : quotient;
}

}  // namespace

LinkDemodulator::LinkDemodulator(int link, int pass) : link_(link), pass_(pass) {}

void LinkDemodulator::set_enable(bool enable) { enable_ = enable; }

void LinkDemodulator::reset() {
  LinkDemodulator fresh(link_, pass_);
  fresh.enable_ = enable_;
  fresh.slots_per_frame_ = slots_per_frame_;
  fresh.index_ahead_ = index_ahead_;
  fresh.symbols = std::move(symbols);
  fresh.meas = std::move(meas);
  *this = std::move(fresh);
}

void LinkDemodulator::drain() {
  for (const auto& entry : held_) symbols.push_back(entry.second);
  held_.clear();
}

void LinkDemodulator::set_slots_per_frame(int slots) { slots_per_frame_ = slots; }

void LinkDemodulator::assist(const DemodAssist& record, bool last_cycle) {
  if (!record.strobe || !enable_) return;
  pending_ = record;
  assist_pending_ = true;
  assist_blocked_ = last_cycle;
}

void LinkDemodulator::cancel() {
  while (!held_.empty() && held_.back().first + kRecordDelay >= sample_count_) held_.pop_back();
  block_pending_ = false;
}

void LinkDemodulator::stop() {
  cancel();
  running_ = false;
  locked_ = false;
  good_count_ = 0;
  bad_count_ = 0;
}

void LinkDemodulator::restart(const DemodAssist& record) {
  cancel();
  tag_ = record.tag;
  frame_slot_ = record.frame_slot;
  release_tag_ = record.tag;
  release_frame_slot_ = record.frame_slot;
  period_ = kPeriodNominal;
  phase_error_.fill(0);
  timing_error_.fill(0);
  loop_active_ = false;
  block_below_ = false;
  amplitude_shift_ = 0;
  previous_valid_ = false;
  jobs_in_track_ = 0;
  block_valid_ = false;
  locked_ = false;
  good_count_ = 0;
  bad_count_ = 0;
  first_block_ = true;
  running_ = true;
}

bool LinkDemodulator::pilot_bit(int frame_slot, int position, int dimension) const {
  const uint64_t sequence = frame_slot == 0 ? kFrameStartPilot[link_] : kRegularPilot[link_];
  return (sequence >> (2 * position + dimension)) & 1;
}

LinkDemodulator::Complex LinkDemodulator::matched_filter(int base, int phase) const {
  Complex acc{2048, 2048};
  for (int tap = 0; tap < demod_tables::kTaps; ++tap) {
    const Complex& x = ring_[(base - tap + kRingDepth) % kRingDepth];
    const int64_t coefficient = demod_tables::kMatchedFilter[phase][tap];
    acc.re += coefficient * x.re;
    acc.im += coefficient * x.im;
  }
  return {saturate17(acc.re >> demod_tables::kCoefShift), saturate17(acc.im >> demod_tables::kCoefShift)};
}

void LinkDemodulator::step(const SampleRecord& sample) {
  if (!sample.strobe) return;
  const uint16_t index = sample.index;
  ++sample_count_;

  // FINISHED WORK
  while (!held_.empty() && held_.front().first + kRecordDelay < sample_count_) {
    symbols.push_back(held_.front().second);
    held_.pop_front();
  }
  if (block_pending_ && sample_count_ == block_due_) {
    block_pending_ = false;
    block_end();
  }

  // ENABLE AND ASSIST
  // The RTL compares the record with the previous index plus one, which differs from this index only
  // where the stream index jumps.
  const bool due = assist_pending_ && !assist_blocked_ && pending_.index == index_ahead_;
  assist_blocked_ = false;
  index_ahead_ = static_cast<uint16_t>(index + 1);
  bool applied = false;
  if (!enable_) {
    stop();
    assist_pending_ = false;
  } else if (due) {
    assist_pending_ = false;
    const DemodAssist& record = pending_;
    const int16_t late = static_cast<int16_t>(index - record.delay_int - kJobOffset);
    if (!record.acquired) {
      stop();
      applied = true;
    } else if ((record.tag & 511) == 0 && late <= 8) {
      const bool continuation = running_ && record.tag == tag_ && record.frame_slot == frame_slot_;
      if (!continuation) restart(record);
      instant_ = (uint64_t{record.delay_int} << 24) | (uint64_t{record.delay_frac} << 16);
      applied = true;
    }
  }

  // INPUT RING
  const int current = write_position_;
  ring_[current] = {sample.i, sample.q};
  write_position_ = (write_position_ + 1) % kRingDepth;

  // JOB AND NCO
  const uint32_t phase = nco_phase_;
  const int32_t frequency = static_cast<int32_t>(nco_frequency_fine_ >> 24);
  phase_step_ = 0;
  frequency_step_ = 0;
  bool started = false;
  if (!applied && running_ && gap_ >= kMinimumGap) {
    const int16_t late = static_cast<int16_t>(index - static_cast<uint16_t>(instant_ >> 24) - kJobOffset);
    if (late >= 0) {
      job(current, late, phase, frequency);
      started = true;
    }
  }
  if (applied && pending_.acquired) {
    nco_phase_ = pending_.phase - (static_cast<uint32_t>(pending_.freq) << 3);
    nco_frequency_fine_ = static_cast<int64_t>(pending_.freq) * (int64_t{1} << 24);
  } else {
    nco_phase_ = phase + static_cast<uint32_t>(frequency) + phase_step_;
    nco_frequency_fine_ += nco_rate_ + frequency_step_ * (int64_t{1} << 24);
  }
  gap_ = started ? 1 : std::min(gap_ + 1, 7);
}

void LinkDemodulator::job(int current, int late, uint32_t phase, int32_t frequency) {
  const uint32_t sequence = sequence_;
  const int position = tag_ & 511;
  const bool pilot = position < kPilotSymbols;

  // MATCHED FILTER
  const int base = (current - late + kRingDepth) % kRingDepth;
  const int mf_phase = static_cast<int>((instant_ >> 19) & 31);
  const Complex y = matched_filter(base, mf_phase);

  // DEROTATION
  const int angle = static_cast<int>(phase >> 24);
  const int quadrant = angle >> 6;
  const int offset = angle & 63;
  const int64_t low = demod_tables::kQuarterSine[offset];
  const int64_t high = demod_tables::kQuarterSine[63 - offset];
  int64_t sine = 0;
  int64_t cosine = 0;
  switch (quadrant) {
    case 0: sine = low; cosine = high; break;
    case 1: sine = high; cosine = -low; break;
    case 2: sine = -low; cosine = -high; break;
    default: sine = -high; cosine = low; break;
  }
  const int64_t c = cosine;
  const int64_t d = -sine;
  const int64_t k1 = c * (y.re + y.im);
  const int64_t k2 = y.re * (d - c);
  const int64_t k3 = y.im * (c + d);
  const Complex z{saturate17((k1 - k3 + (1 << 14)) >> 15), saturate17((k1 + k2 + (1 << 14)) >> 15)};

  // DECISION AND ERRORS
  Complex decision;
  if (pilot) {
    decision.re = pilot_bit(frame_slot_, position, 0) ? -1 : 1;
    decision.im = pilot_bit(frame_slot_, position, 1) ? -1 : 1;
  } else {
    decision.re = z.re < 0 ? -1 : 1;
    decision.im = z.im < 0 ? -1 : 1;
  }
  const int64_t phase_raw = z.im * decision.re - z.re * decision.im;
  int64_t timing_raw = 0;
  if (previous_valid_) {
    timing_raw = (previous_d_.re * z.re + previous_d_.im * z.im) - (decision.re * previous_z_.re + decision.im * previous_z_.im);
  }
  int32_t phase_error = 0;
  int32_t timing_error = 0;
  if (loop_active_ && !block_below_) {
    // Errors scale as raw * 2^15 / 2^shift, with the shift held at 10 or more.
    const int shift = std::max(amplitude_shift_, 10) - 10;
    phase_error = static_cast<int32_t>(clamp((phase_raw * 32) >> shift, -kErrorLimit - 1, kErrorLimit));
    timing_error = static_cast<int32_t>(clamp((timing_raw * 32) >> shift, -kErrorLimit - 1, kErrorLimit));
  }

  // LOOP UPDATE
  const int lagged = (sequence + kErrorSlots - kLoopLag) % kErrorSlots;
  const int64_t carrier = phase_error_[lagged];
  const int64_t timing = timing_error_[lagged];
  phase_step_ = static_cast<uint32_t>(carrier * (int64_t{1} << kCarrierProportionalShift));
  frequency_step_ = carrier * (int64_t{1} << kCarrierIntegralShift);
  const int64_t step = static_cast<int64_t>(period_) + timing * (int64_t{1} << kTimingProportionalShift);
  period_ = static_cast<uint64_t>(clamp(static_cast<int64_t>(period_) + (timing >> kTimingIntegralRightShift),
                                        kPeriodMin, kPeriodMax));
  phase_error_[sequence % kErrorSlots] = phase_error;
  timing_error_[sequence % kErrorSlots] = timing_error;

  // PILOT CORRELATION
  const Complex r{z.re * decision.re + z.im * decision.im, z.im * decision.re - z.re * decision.im};
  if (position == 0) {
    correlation_ = r;
    spread_ = 0;
    block_meas_ = DemodMeas{};
    block_meas_.strobe = true;
    block_meas_.tag = tag_;
    block_meas_.index = static_cast<uint16_t>(instant_ >> 24);
    block_meas_.frac = static_cast<uint8_t>(instant_ >> 16);
    block_meas_.phase = phase;
    block_meas_.freq = frequency;
  } else if (pilot) {
    correlation_.re += r.re;
    correlation_.im += r.im;
    spread_ += ones_magnitude(r.re - previous_r_.re) + ones_magnitude(r.im - previous_r_.im);
  }
  previous_r_ = r;

  // DECISION BUFFER
  buffer_[sequence % kBufferDepth] = z;
  previous_z_ = z;
  previous_d_ = decision;
  previous_valid_ = true;

  if (jobs_in_track_ >= kReleaseLag) release();
  if (position == kPilotSymbols - 1) {
    block_c_pending_ = correlation_;
    block_spread_pending_ = spread_;
    block_meas_pending_ = block_meas_;
    block_pending_ = true;
    block_due_ = sample_count_ + kBlockDelay;
    amplitude_shift_ = exponent_of(correlation_);
    loop_active_ = true;
  }
  jobs_in_track_ = std::min(jobs_in_track_ + 1, kReleaseLag);

  // NEXT SYMBOL
  instant_ = (instant_ + static_cast<uint64_t>(step)) & ((uint64_t{1} << 40) - 1);
  if (position == kSlotSymbols - 1) {
    tag_ = static_cast<uint16_t>(((tag_ >> 9) + 1) << 9);
    frame_slot_ = frame_slot_ + 1 >= slots_per_frame_ ? 0 : frame_slot_ + 1;
  } else {
    tag_ = static_cast<uint16_t>(tag_ + 1);
  }
  sequence_ = (sequence_ + 1) % kBufferDepth;
}

int LinkDemodulator::exponent_of(const Complex& c) {
  const uint64_t l1 = static_cast<uint64_t>(std::llabs(c.re) + std::llabs(c.im));
  return l1 ? floor_log2(l1) : 0;
}

void LinkDemodulator::block_end() {
  const Complex c = block_c_pending_;
  const int exponent = exponent_of(c);
  const int64_t spread = block_spread_pending_;

  // SNR
  const uint64_t power = static_cast<uint64_t>(c.re * c.re + c.im * c.im);
  int64_t snr = 32767;
  if (spread != 0) {
    const int64_t difference = log2_fixed(power) - 2 * log2_fixed(static_cast<uint64_t>(spread));
    snr = clamp(((difference * 3083) >> 10) + kSnrOffset, -32768, 32767);
  }

  // LOCK AND LOOP HOLD
  block_below_ = snr < kLockOn;
  good_count_ = snr >= kLockOn ? std::min(good_count_ + 1, 3) : 0;
  bad_count_ = snr < kLockOff ? std::min(bad_count_ + 1, 3) : 0;
  locked_ = locked_ ? bad_count_ < 3 : good_count_ >= 2;
  snr_average_ = first_block_ ? static_cast<int32_t>(snr)
                              : static_cast<int32_t>(snr_average_ + ((snr - snr_average_) >> 2));
  first_block_ = false;

  DemodMeas record = block_meas_pending_;
  record.pilot_i = static_cast<int32_t>(clamp(c.re >> 6, -131072, 131071));
  record.pilot_q = static_cast<int32_t>(clamp(c.im >> 6, -131072, 131071));
  record.snr = static_cast<uint16_t>(static_cast<int16_t>(snr));
  record.locked = locked_;
  meas.push_back(record);

  // CORRECTION PAIR
  // Each block keeps its own weight and exponent, and the pair is aligned to the smaller exponent.
  const int own_exponent = std::max(exponent, 10) + 6;
  Complex own{};
  if (exponent >= 10 && power != 0) {
    own = {correction_component(c.re, power, own_exponent, false), correction_component(c.im, power, own_exponent, true)};
  }
  if (block_valid_) {
    const int shift = std::min(block_weight_exponent_, own_exponent);
    next_pair_.first = {block_weight_.re >> (block_weight_exponent_ - shift),
                        block_weight_.im >> (block_weight_exponent_ - shift)};
    next_pair_.second = {own.re >> (own_exponent - shift), own.im >> (own_exponent - shift)};
    next_pair_.exponent = shift;
    next_pair_.locked = locked_;
  }
  block_weight_ = own;
  block_weight_exponent_ = own_exponent;
  block_valid_ = true;
}

void LinkDemodulator::release() {
  const Complex z = buffer_[(sequence_ + kBufferDepth - kReleaseLag) % kBufferDepth];
  const int position = release_tag_ & 511;
  if (position == 0) active_pair_ = next_pair_;
  const Pair& pair = active_pair_;
  const Complex delta{pair.second.re - pair.first.re, pair.second.im - pair.first.im};

  // INTERPOLATED CORRECTION
  Complex w = pair.first;
  if (position == kPilotSymbols - 1) {
    interpolation_ = {pair.first.re * 512 + 15 * delta.re, pair.first.im * 512 + 15 * delta.im};
  } else if (position >= kPilotSymbols) {
    interpolation_.re += delta.re;
    interpolation_.im += delta.im;
    w = {interpolation_.re >> 9, interpolation_.im >> 9};
  }

  // SOFT DECISION
  const int64_t k1 = w.re * (z.re + z.im);
  const int64_t k2 = z.re * (w.im - w.re);
  const int64_t k3 = z.im * (w.re + w.im);
  const int64_t u_re = k1 - k3;
  const int64_t u_im = k1 + k2;
  const int64_t half = int64_t{1} << (pair.exponent - 1);

  SymbolRecord record;
  record.strobe = true;
  record.tag = release_tag_;
  record.frame_slot = static_cast<uint8_t>(release_frame_slot_);
  record.pilot = position < kPilotSymbols;
  record.soft_i = static_cast<int8_t>(clamp((u_re + half) >> pair.exponent, -7, 7));
  record.soft_q = static_cast<int8_t>(clamp((u_im + half) >> pair.exponent, -7, 7));
  record.hard_i = u_re < 0;
  record.hard_q = u_im < 0;
  record.locked = pair.locked;
  held_.emplace_back(sample_count_, record);

  if (position == kSlotSymbols - 1) {
    release_tag_ = static_cast<uint16_t>(((release_tag_ >> 9) + 1) << 9);
    release_frame_slot_ = release_frame_slot_ + 1 >= slots_per_frame_ ? 0 : release_frame_slot_ + 1;
  } else {
    release_tag_ = static_cast<uint16_t>(release_tag_ + 1);
  }
}

}  // namespace fsic
