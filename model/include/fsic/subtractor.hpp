#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "fsic/records.hpp"

namespace fsic {

struct SubtractorOutput {
  std::array<SampleRecord, kLinks> residual;  // composite less the other three links
  SampleRecord residual_all;                  // composite less all four
  SampleRecord composite_delayed;
  std::array<bool, kLinks> misalign_event{};
};

// Bit-exact model of residual_subtractor.sv, stepped once per composite sample: request() takes
// the sample and names the delayed index to remodulate, finish() takes the four answers.
class ResidualSubtractor {
 public:
  static constexpr int kMaxDelay = kDelayLineDepth - 12;

  explicit ResidualSubtractor(int stage);

  void reset();
  RemodRequest request(const SampleRecord& composite, uint16_t delay);
  SubtractorOutput finish(const std::array<SampleRecord, kLinks>& remodulated);

  int stage() const { return stage_; }

 private:
  int stage_;
  std::vector<uint64_t> line_;  // {q, i}, 18 bits each
  uint32_t write_address_ = 0;
  uint32_t fill_ = 0;
  bool pending_ = false;
  uint16_t delayed_index_ = 0;
  int32_t delayed_i_ = 0;
  int32_t delayed_q_ = 0;
};

}  // namespace fsic
