#include "fsic/subtractor.hpp"

#include <algorithm>

namespace fsic {

namespace {

int32_t saturate(int64_t value) { return static_cast<int32_t>(std::clamp<int64_t>(value, -131072, 131071)); }

}  // namespace

ResidualSubtractor::ResidualSubtractor(int stage) : stage_(stage), line_(kDelayLineDepth, 0) { reset(); }

void ResidualSubtractor::reset() {
  write_address_ = 0;
  fill_ = 0;
  pending_ = false;
  delayed_index_ = 0;
  delayed_i_ = 0;
  delayed_q_ = 0;
}

RemodRequest ResidualSubtractor::request(const SampleRecord& composite, uint16_t delay) {
  RemodRequest out;
  pending_ = composite.strobe;
  if (!composite.strobe) return out;

  const uint32_t applied = std::min<uint32_t>(delay & 0x3FFF, kMaxDelay);
  const bool ready = fill_ >= applied;
  const uint64_t word = (static_cast<uint64_t>(composite.q & 0x3FFFF) << 18) | static_cast<uint64_t>(composite.i & 0x3FFFF);
  line_[write_address_] = word;
  const uint64_t read = line_[(write_address_ - applied) & (kDelayLineDepth - 1)];
  write_address_ = (write_address_ + 1) & (kDelayLineDepth - 1);
  fill_ = std::min<uint32_t>(fill_ + 1, kDelayLineDepth);

  delayed_index_ = static_cast<uint16_t>(composite.index - applied);
  delayed_i_ = ready ? sign_extend(static_cast<int64_t>(read & 0x3FFFF), 18) : 0;
  delayed_q_ = ready ? sign_extend(static_cast<int64_t>(read >> 18), 18) : 0;

  out.strobe = true;
  out.index = delayed_index_;
  return out;
}

SubtractorOutput ResidualSubtractor::finish(const std::array<SampleRecord, kLinks>& remodulated) {
  SubtractorOutput out;
  if (!pending_) return out;
  pending_ = false;

  std::array<int64_t, kLinks> used_i{};
  std::array<int64_t, kLinks> used_q{};
  for (int k = 0; k < kLinks; ++k) {
    const bool aligned = remodulated[k].strobe && remodulated[k].index == delayed_index_;
    used_i[k] = aligned ? sign_extend(remodulated[k].i, 18) : 0;
    used_q[k] = aligned ? sign_extend(remodulated[k].q, 18) : 0;
    out.misalign_event[k] = !aligned;
  }
  const int64_t all_i = delayed_i_ - (used_i[0] + used_i[1] + used_i[2] + used_i[3]);
  const int64_t all_q = delayed_q_ - (used_q[0] + used_q[1] + used_q[2] + used_q[3]);

  for (int k = 0; k < kLinks; ++k) {
    out.residual[k] = {true, delayed_index_, saturate(all_i + used_i[k]), saturate(all_q + used_q[k])};
  }
  out.residual_all = {true, delayed_index_, saturate(all_i), saturate(all_q)};
  out.composite_delayed = {true, delayed_index_, delayed_i_, delayed_q_};
  return out;
}

}  // namespace fsic
