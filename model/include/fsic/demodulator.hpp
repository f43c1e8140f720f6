#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <utility>

#include "fsic/records.hpp"

namespace fsic {

// Bit-exact model of link_demodulator. An assist record is given before the sample it precedes, and
// symbol and meas records queue in the order in which the RTL sends them.
class LinkDemodulator {
 public:
  // LOOP AND RELEASE CONSTANTS
  static constexpr int kCarrierProportionalShift = 13;
  static constexpr int kCarrierIntegralShift = 3;
  static constexpr int kTimingProportionalShift = 8;
  static constexpr int kTimingIntegralRightShift = 1;
  static constexpr int kErrorLimit = 2047;
  static constexpr int kErrorSlots = 4;
  static constexpr int kLoopLag = 3;           // a job uses the error of the job three before it
  static constexpr int kReleaseLag = 576;      // symbols between a decision and its release
  static constexpr int kBufferDepth = 1024;
  static constexpr int kRingDepth = 48;
  static constexpr int kJobOffset = 9;         // job starts with sample floor(instant) + 9
  static constexpr int kMinimumGap = 3;        // samples between job starts
  static constexpr int kLockOn = 768;          // 3 dB in 8.8
  static constexpr int kLockOff = 256;         // 1 dB in 8.8
  static constexpr int kSnrOffset = 969;       // 10 log10((98.94 / 64)^2) in 8.8
  static constexpr uint64_t kPeriodNominal = uint64_t{4} << 24;
  static constexpr uint64_t kPeriodMin = kPeriodNominal - (uint64_t{1} << 18);
  static constexpr uint64_t kPeriodMax = kPeriodNominal + (uint64_t{1} << 18);
  static constexpr uint64_t kRecordDelay = 11;   // samples a job is in flight
  static constexpr uint64_t kBlockDelay = 96;    // samples from a block's last pilot job to its results

  LinkDemodulator(int link, int pass);

  // Registers with a reset value return to it, and records already sent stay in the queues.
  void reset();
  void set_enable(bool enable);
  void set_slots_per_frame(int slots);
  // A record given with last_cycle arrives in the cycle just before the strobe of the next sample. It
  // replaces the pending record but cannot act at that sample.
  void assist(const DemodAssist& record, bool last_cycle = false);
  void step(const SampleRecord& sample);
  // Releases the records of jobs in flight at the end of a run.
  void drain();

  std::deque<SymbolRecord> symbols;
  std::deque<DemodMeas> meas;

  bool locked() const { return locked_; }
  uint16_t snr() const { return static_cast<uint16_t>(snr_average_); }
  bool running() const { return running_; }

 private:
  struct Complex {
    int64_t re = 0;
    int64_t im = 0;
  };

  void restart(const DemodAssist& record);
  void stop();
  void cancel();
  static int exponent_of(const Complex& c);
  void job(int current, int late, uint32_t phase, int32_t frequency);
  void block_end();
  void release();
  Complex matched_filter(int base, int phase) const;
  bool pilot_bit(int frame_slot, int position, int dimension) const;

  int link_;
  int pass_;
  bool enable_ = false;
  int slots_per_frame_ = 12;

  // WORK IN FLIGHT
  uint64_t sample_count_ = 0;
  std::deque<std::pair<uint64_t, SymbolRecord>> held_;
  bool block_pending_ = false;
  uint64_t block_due_ = 0;
  Complex block_c_pending_{};
  int64_t block_spread_pending_ = 0;
  DemodMeas block_meas_pending_{};

  // INPUT RING
  std::array<Complex, kRingDepth> ring_{};
  int write_position_ = 0;

  // ASSIST
  bool assist_pending_ = false;
  bool assist_blocked_ = false;
  uint16_t index_ahead_ = 0;        // previous sample index plus one, kept through a reset
  DemodAssist pending_{};

  // CARRIER NCO
  uint32_t nco_phase_ = 0;
  int64_t nco_frequency_fine_ = 0;  // 2^-24 phase units per sample
  int32_t nco_rate_ = 0;            // second accumulator input, zero until rate tracking
  uint32_t phase_step_ = 0;
  int64_t frequency_step_ = 0;

  // TIMING
  bool running_ = false;
  uint64_t instant_ = 0;            // 16.24 samples, wraps with the sample index
  uint64_t period_ = kPeriodNominal;
  int gap_ = 7;
  uint16_t tag_ = 0;
  int frame_slot_ = 0;
  uint32_t sequence_ = 0;           // jobs since power-up, low 10 bits address the buffer
  int jobs_in_track_ = 0;

  // LOOP ERRORS
  std::array<int32_t, kErrorSlots> phase_error_{};
  std::array<int32_t, kErrorSlots> timing_error_{};
  bool loop_active_ = false;
  bool block_below_ = false;        // latest block of the track below the good threshold
  int amplitude_shift_ = 0;
  bool previous_valid_ = false;
  Complex previous_z_{};
  Complex previous_d_{};

  // PILOT BLOCK
  Complex correlation_{};
  int64_t spread_ = 0;
  Complex previous_r_{};
  DemodMeas block_meas_{};

  // BLOCK RESULTS
  bool block_valid_ = false;
  Complex block_weight_{};
  int block_weight_exponent_ = 16;
  bool locked_ = false;
  int good_count_ = 0;
  int bad_count_ = 0;
  int32_t snr_average_ = 0;
  bool first_block_ = true;

  // RELEASE
  std::array<Complex, kBufferDepth> buffer_{};
  struct Pair {
    Complex first{};
    Complex second{};
    int exponent = 0;
    bool locked = false;
  };
  Pair next_pair_{};
  Pair active_pair_{};
  Complex interpolation_{};
  uint16_t release_tag_ = 0;
  int release_frame_slot_ = 0;
};

}  // namespace fsic
