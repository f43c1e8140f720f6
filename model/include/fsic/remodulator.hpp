#pragma once
#include <array>
#include <cstdint>

#include "fsic/records.hpp"

namespace fsic {

constexpr int kRemodBufferDepth = 2048;  // symbols, addressed by tag[10:0]
constexpr int kRemodClearCycles = kRemodBufferDepth;  // symbol buffer clear after a reset
constexpr int kRemodRealignRequests = 16;  // answered zero while the oscillator re-aligns

struct RemodOutput {
  SampleRecord sample;
  bool late_event = false;
};

// Bit-exact model of remodulator.sv. A request sees every symbol and parameter record pushed
// before it. To follow the RTL cycle by cycle, push the symbols that reach the port up to 6
// cycles after the request, and the parameter records up to 5 cycles after it, before calling
// request(). After reset() the RTL clears its symbol buffer for kRemodClearCycles cycles and
// takes no symbol record that reaches the port in that time, so push none of those.
class Remodulator {
 public:
  Remodulator(int link, int stage);

  void reset();
  void push_symbol(const SymbolRecord& symbol, bool pilot_only);
  void push_param(const RemodParam& param);
  RemodOutput request(const RemodRequest& request, bool enable);

  int link() const { return link_; }
  int stage() const { return stage_; }
  int dropped_params() const { return dropped_params_; }

  // Oscillator after the last request, as the next request steps it
  uint32_t phase_accumulator() const { return phase_acc_; }
  uint64_t frequency_accumulator() const { return freq_acc_; }
  bool realigning() const { return realign_left_ > 0; }

 private:
  struct Track {
    bool enable = false;
    uint16_t index = 0;
    uint16_t tag_ahead = 0;  // reference tag plus 8
    uint32_t peak = 0;       // 22 bits, reference pulse peak in 1/64 sample
    uint32_t phase = 0;
    int32_t freq = 0;
    int32_t rate = 0;
    int32_t gain_i = 0;
    int32_t gain_q = 0;
  };

  static constexpr int kWindow = 16;

  int32_t half_sum(int word, bool mirrored, bool quadrature) const;

  int link_;
  int stage_;

  // symbol side
  std::array<uint32_t, kRemodBufferDepth> buffer_{};  // [13] valid, [12:8] tag[15:11], [7:4] Q, [3:0] I
  uint16_t scrambler_ = 0;
  bool seeded_ = false;

  // parameter side
  std::array<Track, 2> pending_{};
  int pending_count_ = 0;
  Track active_{};
  int dropped_params_ = 0;

  // request side
  uint32_t phase_acc_ = 0;
  uint64_t freq_acc_ = 0;  // 56 bits
  bool has_previous_ = false;
  uint16_t previous_index_ = 0;
  int realign_left_ = 0;          // requests still answered zero
  uint32_t realign_phase_ = 0;    // loaded by the request after them
  uint64_t realign_freq_ = 0;
  bool window_live_ = false;
  uint16_t last_newest_ = 0;
  std::array<uint8_t, kWindow> slot_value_{};
  std::array<bool, kWindow> slot_valid_{};
};

}  // namespace fsic
