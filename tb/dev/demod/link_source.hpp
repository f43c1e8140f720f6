#pragma once
#include <cmath>
#include <cstdint>
#include <random>
#include <vector>

#include "fsic/records.hpp"
#include "fsic/sequences.hpp"

namespace demod_dev {

struct SourceSettings {
  int link = 0;
  int slots_per_frame = 2;
  double amplitude = 4000.0;      // pulse peak, sample units
  double es_n0_db = 16.0;
  double frequency_hz = 3000.0;
  double phase_rad = 0.7;
  double first_instant = 100.3;   // sample time of symbol 0
  double rate_ppm = 20.0;         // symbol clock offset
  uint16_t first_index = 60000;
  unsigned seed = 1;
};

// One framed QPSK link through a root-raised-cosine pulse, with carrier and symbol clock offsets and noise.
class LinkSource {
 public:
  explicit LinkSource(const SourceSettings& settings) : settings_(settings), random_(settings.seed) {
    const double peak = rrc(0.0);
    for (int n = -4000; n <= 4000; ++n) energy_ += std::pow(rrc(n / 4.0) / peak, 2);
    sigma_ = settings.amplitude * std::sqrt(energy_ / std::pow(10.0, settings.es_n0_db / 10.0));
    period_ = 4.0 * (1.0 - settings.rate_ppm * 1e-6);
  }

  // Line symbol k, bit 0 maps to +1.
  int bit(long k, int dimension) {
    while (static_cast<long>(bits_.size()) <= 2 * k + 1) {
      const long symbol = static_cast<long>(bits_.size()) / 2;
      const long slot = symbol / fsic::kSlotSymbols;
      const int position = static_cast<int>(symbol % fsic::kSlotSymbols);
      const int frame_slot = static_cast<int>(slot % settings_.slots_per_frame);
      for (int dim = 0; dim < 2; ++dim) {
        if (position < fsic::kPilotSymbols) {
          const uint64_t sequence = frame_slot == 0 ? fsic::kFrameStartPilot[settings_.link]
                                                    : fsic::kRegularPilot[settings_.link];
          bits_.push_back((sequence >> (2 * position + dim)) & 1);
        } else {
          bits_.push_back(static_cast<int>(random_() & 1));
        }
      }
    }
    return bits_[2 * k + dimension];
  }

  double instant(long k) const { return settings_.first_instant + k * period_; }

  fsic::SampleRecord sample(long n) {
    std::normal_distribution<double> noise(0.0, sigma_);
    double re = 0.0;
    double im = 0.0;
    const double peak = rrc(0.0);
    const long centre = static_cast<long>(std::floor((n - settings_.first_instant) / period_));
    for (long k = centre - 9; k <= centre + 10; ++k) {
      if (k < 0) continue;
      const double g = rrc((n - instant(k)) / period_) / peak;
      re += g * (bit(k, 0) ? -1.0 : 1.0);
      im += g * (bit(k, 1) ? -1.0 : 1.0);
    }
    const double angle = settings_.phase_rad + 2.0 * M_PI * settings_.frequency_hz * n / fsic::kSampleRate;
    const double out_re = settings_.amplitude * (re * std::cos(angle) - im * std::sin(angle)) + noise(random_);
    const double out_im = settings_.amplitude * (re * std::sin(angle) + im * std::cos(angle)) + noise(random_);
    fsic::SampleRecord record;
    record.strobe = true;
    record.index = static_cast<uint16_t>(settings_.first_index + n);
    record.i = clip(out_re);
    record.q = clip(out_im);
    return record;
  }

  // Assist naming symbol k (a slot's first pilot), applied at sample n_apply, with estimation errors.
  fsic::DemodAssist assist(long k, long n_apply, double timing_error, double phase_error, double frequency_error) const {
    fsic::DemodAssist record;
    record.strobe = true;
    record.acquired = true;
    record.index = static_cast<uint16_t>(settings_.first_index + n_apply);
    const long slot = k / fsic::kSlotSymbols;
    record.tag = static_cast<uint16_t>((slot % 128) << 9);
    record.frame_slot = static_cast<uint8_t>(slot % settings_.slots_per_frame);
    const double when = instant(k) + timing_error;
    const long whole = static_cast<long>(std::floor(when));
    record.delay_int = static_cast<uint16_t>(settings_.first_index + whole);
    record.delay_frac = static_cast<uint8_t>(std::floor((when - whole) * 256.0));
    const double frequency = settings_.frequency_hz + frequency_error;
    const double angle = settings_.phase_rad + phase_error + 2.0 * M_PI * settings_.frequency_hz * n_apply / fsic::kSampleRate;
    const double turns = angle / (2.0 * M_PI);
    record.phase = static_cast<uint32_t>(static_cast<int64_t>(std::llround((turns - std::floor(turns)) * 4294967296.0)));
    record.freq = static_cast<int32_t>(std::llround(frequency / fsic::kSampleRate * 4294967296.0));
    return record;
  }

  const SourceSettings& settings() const { return settings_; }

 private:
  static double rrc(double t) {
    const double a = 0.25;
    if (std::fabs(t) < 1e-9) return 1 - a + 4 * a / M_PI;
    if (std::fabs(std::fabs(t) - 1 / (4 * a)) < 1e-9)
      return a / std::sqrt(2.0) * ((1 + 2 / M_PI) * std::sin(M_PI / (4 * a)) + (1 - 2 / M_PI) * std::cos(M_PI / (4 * a)));
    return (std::sin(M_PI * t * (1 - a)) + 4 * a * t * std::cos(M_PI * t * (1 + a))) / (M_PI * t * (1 - std::pow(4 * a * t, 2)));
  }

  static int32_t clip(double value) {
    const long rounded = std::lround(value);
    return static_cast<int32_t>(std::min(std::max(rounded, -131072L), 131071L));
  }

  SourceSettings settings_;
  std::mt19937 random_;
  std::vector<int> bits_;
  double energy_ = 0.0;
  double sigma_ = 0.0;
  double period_ = 4.0;
};

}  // namespace demod_dev
