#pragma once
#include <cstdint>

namespace fsic {

// Additive scrambler x^15 + x^14 + 1. Line bit = data bit ^ next().
class Scrambler {
 public:
  explicit Scrambler(uint16_t seed = 1) { load(seed); }

  void load(uint16_t seed) { state_ = seed & 0x7FFF; }

  uint8_t next() {
    const uint8_t out = ((state_ >> 14) ^ (state_ >> 13)) & 1;
    state_ = static_cast<uint16_t>(((state_ << 1) | out) & 0x7FFF);
    return out;
  }

  uint16_t state() const { return state_; }

 private:
  uint16_t state_ = 1;
};

// Seed of a link, from the generated sequence table.
uint16_t scrambler_seed(int link);

}  // namespace fsic
