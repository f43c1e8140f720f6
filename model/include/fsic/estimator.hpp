#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "fsic/records.hpp"

namespace fsic {

class Estimator {
 public:
  // STATE CODES
  enum State : int { kIdle = 0, kSearch = 1, kTiming = 2, kCoarse = 3, kFine = 4, kWait = 5, kTrack = 6 };

  // FIXED SETTINGS
  static constexpr int kSearchWindow = 2048;
  static constexpr int kSearchThreshold = 2048;
  static constexpr int kConfirmThreshold = 512;
  static constexpr int kTimingBlocks = 8;
  static constexpr int kCoarseBlocks = 64;
  static constexpr int kHalfBlocks = kCoarseBlocks / 2;
  static constexpr int kFineBlocks = 8;
  static constexpr int kLastBlock = kTimingBlocks + kCoarseBlocks + kFineBlocks - 1;
  static constexpr int kConsumeOffset = 512;
  static constexpr int kRecordLead = 256;
  static constexpr int kAssistSlots = 9;
  static constexpr int kAssistDelay = 256;
  static constexpr int kEnableCount = 4;
  static constexpr int kLostSlots = 32;
  static constexpr int kStartSlots = 64;
  static constexpr int kOutlierLimit = 4;
  static constexpr int kHighSnr = 14 * 256;   // dB in 8.8
  static constexpr int kMiddleSnr = 11 * 256;

  explicit Estimator(int link);
  void reset();

  // One call per dsp clock cycle with the records valid in that cycle.
  void step(const std::array<SampleRecord, 3>& input, const std::array<DemodMeas, 3>& meas,
            bool enable, int slots_per_frame);

  // Records emitted by the last step, at most one per port.
  std::array<DemodAssist, 3> assist{};
  std::array<RemodParam, 2> param{};
  bool acquired() const { return state_ >= kWait; }
  int state() const { return state_; }

  static void cordic(int64_t x, int64_t y, uint32_t& angle, int64_t& magnitude);

 private:
  struct Stored {
    uint16_t tag = 0;
    uint16_t index = 0;
    uint8_t frac = 0;
    int32_t pilot_i = 0;
    int32_t pilot_q = 0;
    uint32_t phase = 0;
    uint16_t snr = 0;
    bool locked = false;
  };

  void correlate(const SampleRecord& sample, int& metric_regular, int& metric_frame);
  void acquisition(const SampleRecord& sample, int metric_regular, int metric_frame, bool enable,
                   int slots_per_frame);
  void finish_acquisition(int slots_per_frame);
  void track_step(bool enable, int slots_per_frame);
  void emit_records(bool live, int slots_per_frame);
  void emitter(int stage, const SampleRecord& sample);

  int link_;
  uint64_t regular_;
  uint64_t frame_start_;

  // CORRELATOR
  std::array<int32_t, 3> history_i_{}, history_q_{};
  std::array<uint8_t, 125> signs_{};  // bit 0 I, bit 1 Q, index 0 newest
  int fill_ = 0;
  int32_t boxcar_i_ = 0, boxcar_q_ = 0;

  // ACQUISITION
  int state_ = kIdle;
  int window_count_ = 0;
  bool skip_ = false;
  int best_metric_ = 0;
  uint16_t best_index_ = 0;
  uint16_t block_end_ = 0;
  int block_ = 0;
  std::array<int64_t, 4> half_i_{}, half_q_{};  // regular H1 H2, frame start H1 H2
  std::array<int64_t, 4> side_i_{}, side_q_{};  // regular early late, frame start early late
  std::array<int64_t, 5> timing_sum_{};         // sign metric at block peak -2 .. +2
  int64_t block_regular_ = 0, block_frame_ = 0;
  int block_peak_ = 0;
  int64_t early_sum_ = 0, centre_sum_ = 0, late_sum_ = 0;
  int64_t slope_sum_ = 0;
  int hop_offset_ = 0;                           // taps after the TIMING grid, samples
  int hop_sum_ = 0;                              // hop offsets of the current half
  int position_ = 0;                             // half A peak after the grid, 1/256 sample
  int64_t correction_ = 0;                       // half A bias of the coarse sum
  int32_t period_ = 0;                           // 2^-16 sample per slot
  int fraction_ = 0;                             // peak after the on-time taps, 1/256 sample
  int64_t coarse_sum_ = 0;
  int64_t fine_sum_ = 0;
  uint32_t block_angle_ = 0;
  int last_frame_block_ = -1;

  // TRACK
  uint8_t slot_ = 0;
  uint8_t frame_slot_ = 0;
  uint32_t tau_ = 0;
  int32_t period_delta_ = 0;
  uint32_t theta_ = 0;
  int64_t freq_ = 0;   // phase units per sample, 13 fraction bits
  int32_t rate_ = 0;   // 2^-24 phase units per sample per sample
  int32_t amp_ = 0;
  bool started_ = false;
  int good_ = 0;
  int miss_ = 0;
  int outliers_ = 0;
  uint16_t event_index_ = 0;

  std::array<std::array<Stored, 16>, 2> ring_{};  // passes 1 and 2

  // ASSIST RELEASE
  DemodAssist assist_record_{};
  bool assist_pending_ = false;
  bool stop_pending_ = false;
  uint16_t assist_release_ = 0;

  // RECORD STORES, STAGE 1 ON THE PASS 2 TIMELINE AND STAGE 2 ON PASS 3
  struct Snapshot {
    bool written = false;
    bool final = false;
    RemodParam record;
  };
  std::array<std::array<Snapshot, 8>, 2> store_{};
  std::array<bool, 2> emitter_active_{};
  std::array<uint8_t, 2> emitter_slot_{};
};

}  // namespace fsic
