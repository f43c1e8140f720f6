#include "fsic/remodulator.hpp"

#include "fsic/remodulator_tables.hpp"
#include "fsic/sequences.hpp"

namespace fsic {

namespace {

constexpr int kHalf = 8;
constexpr int kAddressBits = 11;
constexpr int kAddressMask = kRemodBufferDepth - 1;
constexpr uint64_t kFrequencyMask = (uint64_t{1} << 56) - 1;
static_assert(kRemodBufferDepth == 1 << kAddressBits);

// Low `width` bits of value as a two's complement number
int64_t wrap(int64_t value, int width) {
  const uint64_t mask = (uint64_t{1} << width) - 1;
  uint64_t bits = static_cast<uint64_t>(value) & mask;
  if (bits >> (width - 1)) bits |= ~mask;
  return static_cast<int64_t>(bits);
}

int64_t floor_div(int64_t value, int64_t divisor) {
  const int64_t quotient = value / divisor;
  return (value % divisor != 0 && (value < 0) != (divisor < 0)) ? quotient - 1 : quotient;
}

uint8_t hard(int line_bit) { return line_bit ? 0xF : 0x7; }

// -8 is taken as -7, the RTL flags it in simulation
uint8_t sign_magnitude(int soft) {
  const int value = static_cast<int>(wrap(soft, 4));
  if (value >= 0) return static_cast<uint8_t>(value);
  return static_cast<uint8_t>(0x8 | (value == -8 ? 7 : -value));
}

int32_t saturate(int64_t value) {
  if (value > 131071) return 131071;
  if (value < -131072) return -131072;
  return static_cast<int32_t>(value);
}

// One tap: coefficient times the symbol magnitude, in the tap's own width
int64_t tap_product(int coefficient, int width, uint8_t level) {
  const int w = width + 3;
  const int64_t c = coefficient;
  const int64_t rows = wrap(((level & 1) ? c : 0) + ((level & 2) ? c * 2 : 0), w);
  return wrap(rows + ((level & 4) ? c * 4 : 0), w);
}

// Pair sum with each product inverted for a negative symbol
int64_t inverted_pair(int64_t first, bool first_negative, int64_t second, bool second_negative, int width) {
  const int64_t a = first_negative ? ~wrap(first, width) : wrap(first, width);
  const int64_t b = second_negative ? ~wrap(second, width) : wrap(second, width);
  return wrap(a + b, width);
}

}  // namespace

Remodulator::Remodulator(int link, int stage) : link_(link), stage_(stage) { reset(); }

// The RTL clears every buffer word after a reset, before it takes a symbol again
void Remodulator::reset() {
  buffer_.fill(0);
  scrambler_ = 0;
  seeded_ = false;
  pending_ = {};
  pending_count_ = 0;
  active_ = Track{};
  dropped_params_ = 0;
  phase_acc_ = 0;
  freq_acc_ = 0;
  has_previous_ = false;
  previous_index_ = 0;
  realign_left_ = 0;
  realign_phase_ = 0;
  realign_freq_ = 0;
  window_live_ = false;
  last_newest_ = 0;
  slot_value_.fill(0);
  slot_valid_.fill(false);
}

void Remodulator::push_symbol(const SymbolRecord& symbol, bool pilot_only) {
  if (!symbol.strobe) return;
  const int position = symbol.tag & 0x1FF;
  const int frame_slot = symbol.frame_slot & 0xF;
  const bool pilot_position = position < kPilotSymbols;
  const bool frame_start = position == kPilotSymbols && frame_slot == 0;

  // SCRAMBLER
  const uint16_t now = frame_start ? kScramblerSeed[link_] : scrambler_;
  const int line_i = ((now >> 14) ^ (now >> 13)) & 1;
  const uint16_t mid = static_cast<uint16_t>(((now << 1) | line_i) & 0x7FFF);
  const int line_q = ((mid >> 14) ^ (mid >> 13)) & 1;
  if (!pilot_position) {
    scrambler_ = static_cast<uint16_t>(((mid << 1) | line_q) & 0x7FFF);
    seeded_ = seeded_ || frame_start;
  }

  // STORED VALUE
  uint8_t value_i = 0;
  uint8_t value_q = 0;
  if (pilot_position) {
    const uint64_t word = frame_slot == 0 ? kFrameStartPilot[link_] : kRegularPilot[link_];
    value_i = hard((word >> (2 * (position & 31))) & 1);
    value_q = hard((word >> (2 * (position & 31) + 1)) & 1);
  } else if (pilot_only) {
    const bool known = seeded_;  // already includes this frame start
    value_i = known ? hard(line_i) : 0;
    value_q = known ? hard(line_q) : 0;
  } else if (!symbol.locked) {
    value_i = 0;  // decision of an unlocked pass
    value_q = 0;
  } else {
    value_i = sign_magnitude(symbol.soft_i);
    value_q = sign_magnitude(symbol.soft_q);
  }

  buffer_[symbol.tag & kAddressMask] =
      (uint32_t{1} << 13) | (static_cast<uint32_t>(symbol.tag >> kAddressBits) << 8) | (value_q << 4) | value_i;
}

void Remodulator::push_param(const RemodParam& param) {
  if (!param.strobe) return;
  Track track;
  track.enable = param.enable;
  track.index = param.index;
  track.tag_ahead = static_cast<uint16_t>(param.tag + kHalf);
  track.peak = ((static_cast<uint32_t>(param.delay_int) << 6) + ((static_cast<uint32_t>(param.delay_frac) + 2) >> 2)) &
               0x3FFFFF;
  track.phase = param.phase;
  track.freq = param.freq;
  track.rate = param.rate;
  track.gain_i = static_cast<int32_t>(wrap(param.gain_i, 18));
  track.gain_q = static_cast<int32_t>(wrap(param.gain_q, 18));
  if (pending_count_ == 2) {
    ++dropped_params_;
    return;
  }
  pending_[pending_count_++] = track;
}

int32_t Remodulator::half_sum(int word, bool mirrored, bool quadrature) const {
  const auto& coefficients = remod_tables::kPulse[word];
  int64_t upper = 0;
  int64_t lower = 0;
  std::array<int64_t, kHalf> product{};
  std::array<bool, kHalf> negative{};
  for (int tap = 0; tap < kHalf; ++tap) {
    const int slot = mirrored ? kHalf + tap : kHalf - 1 - tap;
    const uint8_t level = quadrature ? (slot_value_[slot] >> 4) & 0xF : slot_value_[slot] & 0xF;
    product[tap] = tap_product(coefficients[tap], remod_tables::kTapWidth[tap], level);
    negative[tap] = level & 0x8;
  }
  upper = wrap(inverted_pair(product[0], negative[0], product[1], negative[1], 15) +
                   inverted_pair(product[2], negative[2], product[3], negative[3], 15),
               15);
  lower = wrap(inverted_pair(product[4], negative[4], product[5], negative[5], 10) +
                   inverted_pair(product[6], negative[6], product[7], negative[7], 10),
               10);
  return static_cast<int32_t>(wrap(upper + lower, 16));
}

RemodOutput Remodulator::request(const RemodRequest& request, bool enable) {
  RemodOutput out;
  if (!request.strobe) return out;
  const uint16_t index = request.index;

  // ACTIVATION
  bool activated = false;
  if (pending_count_ > 0 && ((static_cast<uint16_t>(index - pending_[0].index) & 0x8000) == 0)) {
    active_ = pending_[0];
    pending_[0] = pending_[1];
    --pending_count_;
    activated = true;
  }
  const bool on = enable && active_.enable;

  // RE-ALIGNMENT
  // A jump of the request index, or an activation away from the record's index, restarts it.
  // The values are those of the request that follows the zero answers, so k counts to that one.
  const bool follows = has_previous_ && index == static_cast<uint16_t>(previous_index_ + 1);
  const bool restart = activated ? index != active_.index : has_previous_ && !follows;
  has_previous_ = true;
  previous_index_ = index;
  bool load_realigned = false;
  if (restart) {
    realign_left_ = kRemodRealignRequests;
    const int k = static_cast<int16_t>(index + kRemodRealignRequests - active_.index);
    const int64_t magnitude = (k < 0 ? -k : k) & 0x7FFF;  // -2^15 counts as 0
    const int64_t signed_k = k < 0 ? -magnitude : magnitude;
    const int64_t square = floor_div(int64_t{active_.rate} * magnitude * magnitude, int64_t{1} << 25);
    realign_phase_ = active_.phase + static_cast<uint32_t>(active_.freq) * static_cast<uint32_t>(signed_k) +
                     static_cast<uint32_t>(square);
    realign_freq_ = ((static_cast<uint64_t>(static_cast<uint32_t>(active_.freq)) << 24) +
                     static_cast<uint64_t>(int64_t{active_.rate} * signed_k)) &
                    kFrequencyMask;
  } else if (activated) {
    realign_left_ = 0;
  } else if (realign_left_ > 0) {
    load_realigned = --realign_left_ == 0;
  }
  const bool blank = realign_left_ > 0;

  // OSCILLATOR
  if (activated) {
    phase_acc_ = active_.phase;
    freq_acc_ = (static_cast<uint64_t>(static_cast<uint32_t>(active_.freq)) << 24) & kFrequencyMask;
  } else if (load_realigned) {
    phase_acc_ = realign_phase_;
    freq_acc_ = realign_freq_;
  } else {
    phase_acc_ += static_cast<uint32_t>(freq_acc_ >> 24);
    freq_acc_ = (freq_acc_ + static_cast<uint64_t>(static_cast<int64_t>(active_.rate))) & kFrequencyMask;
  }

  // POSITION
  const uint32_t position = ((static_cast<uint32_t>(index) << 6) - active_.peak) & 0x3FFFFF;
  const int32_t offset = static_cast<int32_t>(wrap(position >> 8, 14));
  const int r = position & 0xFF;
  const uint16_t newest = static_cast<uint16_t>(active_.tag_ahead + offset);

  // WINDOW
  const uint16_t advance_by = static_cast<uint16_t>(newest - last_newest_);
  const bool advance = window_live_ && advance_by == 1;
  const bool hold = window_live_ && advance_by == 0;
  window_live_ = true;
  last_newest_ = newest;
  if (!hold) {
    const uint32_t entry = buffer_[newest & kAddressMask];
    const bool ok = ((entry >> 13) & 1) && ((entry >> 8) & 0x1F) == static_cast<uint32_t>(newest >> kAddressBits);
    for (int k = 0; k < kWindow - 1; ++k) {
      slot_value_[k] = advance ? slot_value_[k + 1] : 0;
      slot_valid_[k] = advance ? slot_valid_[k + 1] : false;
    }
    slot_value_[kWindow - 1] = ok ? static_cast<uint8_t>(entry & 0xFF) : 0;
    slot_valid_[kWindow - 1] = ok;
  }
  bool late = false;
  int negative_i = 0;
  int negative_q = 0;
  for (int k = 0; k < kWindow; ++k) {
    late = late || !slot_valid_[k];
    negative_i += (slot_value_[k] >> 3) & 1;
    negative_q += (slot_value_[k] >> 7) & 1;
  }

  // PULSE SUM
  const int32_t first_i = static_cast<int32_t>(wrap(half_sum(r, false, false) + negative_i, 16));
  const int32_t first_q = static_cast<int32_t>(wrap(half_sum(r, false, true) + negative_q, 16));
  const int64_t pulse_i = wrap(int64_t{first_i} + half_sum(256 - r, true, false), 18);
  const int64_t pulse_q = wrap(int64_t{first_q} + half_sum(256 - r, true, true), 18);

  // OSCILLATOR TABLE
  const int quadrant = phase_acc_ >> 30;
  const int phase_index = (phase_acc_ >> 21) & 0x1FF;
  const int cos_address = (quadrant & 1) ? phase_index : (~phase_index & 0x1FF);
  const int sin_address = (quadrant & 1) ? (~phase_index & 0x1FF) : phase_index;
  const bool cos_negate = ((quadrant ^ (quadrant >> 1)) & 1) != 0;
  const bool sin_negate = (quadrant >> 1) & 1;
  const int64_t cos_value = cos_negate ? -remod_tables::kSine[cos_address] : remod_tables::kSine[cos_address];
  const int64_t sin_value = sin_negate ? -remod_tables::kSine[sin_address] : remod_tables::kSine[sin_address];

  // GAIN TIMES OSCILLATOR, TRUNCATED
  const int64_t k_re = int64_t{active_.gain_i} * cos_value - int64_t{active_.gain_q} * sin_value;
  const int64_t k_im = int64_t{active_.gain_i} * sin_value + int64_t{active_.gain_q} * cos_value;
  const int64_t k_i = wrap(wrap(k_re, 37) >> 17, 18);
  const int64_t k_q = wrap(wrap(k_im, 37) >> 17, 18);

  // TIMES PULSE SUM, ROUNDED
  const int64_t y_re = wrap(k_i * pulse_i - k_q * pulse_q, 37);
  const int64_t y_im = wrap(k_i * pulse_q + k_q * pulse_i, 37);
  const int64_t rounded_i = wrap(wrap(y_re >> 12, 22) + ((y_re >> 11) & 1), 22);
  const int64_t rounded_q = wrap(wrap(y_im >> 12, 22) + ((y_im >> 11) & 1), 22);

  out.sample.strobe = true;
  out.sample.index = index;
  out.sample.i = on && !blank ? saturate(rounded_i) : 0;
  out.sample.q = on && !blank ? saturate(rounded_q) : 0;
  out.late_event = on && (late || blank);
  return out;
}

}  // namespace fsic
