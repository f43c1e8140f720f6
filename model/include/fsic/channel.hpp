#pragma once
#include <array>
#include <complex>
#include <cstdint>
#include <random>
#include <vector>

#include "fsic/adc.hpp"
#include "fsic/frame.hpp"
#include "fsic/scenario.hpp"

namespace fsic {

using Complex = std::complex<double>;

// PULSE
// Root raised cosine of unit energy, time in symbols.
double rrc(double t, double roll_off = 0.25);

// Tabulated pulse, linear interpolation at 1/1024 symbol, zero outside +/-span.
class PulseTable {
 public:
  explicit PulseTable(int span_symbols, double roll_off = 0.25);
  double operator()(double t) const;
  int span() const { return span_; }

 private:
  int span_;
  std::vector<double> table_;
};

// Gaussian source with a fixed algorithm (Box-Muller on mt19937_64), so runs repeat on every library.
class Gaussian {
 public:
  explicit Gaussian(uint64_t seed) : engine_(seed) {}
  double next();

 private:
  std::mt19937_64 engine_;
  bool have_spare_ = false;
  double spare_ = 0.0;
};

// LINK TRUTH
// The channel parameters of one link as functions of the composite sample time n.
class LinkTruth {
 public:
  LinkTruth() = default;
  LinkTruth(const LinkScenario& link, double amplitude);

  double delay(double n) const;         // samples
  double symbol_time(double n) const;   // symbol number whose pulse peaks at sample n
  double peak_sample(int64_t symbol) const;
  double doppler(double n) const;       // Hz
  double carrier_phase(double n) const; // radians, Doppler and phase drift
  double amplitude(double n) const;     // unit-symbol amplitude in sample units, unit-energy pulse
  Complex gain(double n) const { return std::polar(amplitude(n), carrier_phase(n)); }
  double nominal_amplitude() const { return amplitude_; }

 private:
  LinkScenario link_;
  double amplitude_ = 0.0;
};

struct TxSymbol {
  int frame = 0;        // frame number from the link's first frame, the trailing pilot block has frames
  int frame_slot = 0;
  int position = 0;
  LineSymbol bits;
  Complex value() const { return {bits.bit_i ? -1.0 : 1.0, bits.bit_q ? -1.0 : 1.0}; }
};

struct TxLink {
  bool present = false;
  LinkTruth truth;
  std::vector<TxSymbol> symbols;             // frames followed by one frame-start pilot block
  std::vector<std::vector<uint8_t>> frames;  // header, payload and CRC per frame
  std::vector<uint32_t> frame_counts;
  double power = 0.0;                        // mean sample power, sample units squared
};

struct ChannelOutput {
  Scenario scenario;
  int64_t samples = 0;
  std::vector<AdcSample> adc;
  std::array<std::vector<Complex>, kLinks> component;  // noiseless link at the ADC input, sample units
  std::array<TxLink, kLinks> links;
  double noise_variance = 0.0;  // complex, per sample, sample units squared
  int64_t clipped = 0;          // I or Q codes at the ADC limit
};

constexpr int kChannelSpan = 32;  // symbols either side of the peak

ChannelOutput run_channel(const Scenario& scenario);

}  // namespace fsic
