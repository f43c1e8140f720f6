#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "fsic/records.hpp"

namespace fsic {

constexpr int kAdcBits = 12;
constexpr int kAdcMax = 2047;
constexpr int kAdcMin = -2048;
constexpr double kFullScale = 32768.0;  // ADC full scale in sample units
constexpr int kLaneBitsPerSample = 6;
constexpr uint8_t kFramePattern = 0x38;  // 111000, first bit time in bit 5

struct AdcSample {
  int16_t i = 0;  // 12-bit two's complement code
  int16_t q = 0;
};

// Rounds a value in sample units to the nearest code and saturates at the 12-bit range.
int16_t quantize(double sample_units, bool* clipped = nullptr);

inline SampleRecord to_sample_record(const AdcSample& adc, uint16_t index) {
  SampleRecord record;
  record.strobe = true;
  record.index = index;
  record.i = adc.i * (1 << kAdcToSampleShift);
  record.q = adc.q * (1 << kAdcToSampleShift);
  return record;
}

// FRONT-END CORRECTION
// Per-sample model of the DC removal, IQ imbalance correction and gain after the sample FIFO. The reset values
// of the registers are DC removal on, no IQ correction and unity gain.
struct CorrectionSettings {
  bool dc_removal = true;
  int16_t iq_gain = 0;     // Q amplitude correction, 2^-15 units
  int16_t iq_phase = 0;    // quadrature correction, 2^-15 units
  uint16_t gain = 0x1000;  // 2^-12 units
};

class FrontEndCorrection {
 public:
  explicit FrontEndCorrection(const CorrectionSettings& settings = {}) : settings_(settings) {}
  SampleRecord step(const AdcSample& adc, uint16_t index);

 private:
  static constexpr int kDcShift = 14;
  CorrectionSettings settings_;
  int64_t dc_accumulator_i_ = 0;  // 32-bit two's complement
  int64_t dc_accumulator_q_ = 0;
};

// LANE FORMAT
// One 5-bit word per bit time: bit 4 FCO, bits 3..0 D3..D0. D0 = I[11:6], D1 = I[5:0], D2 = Q[11:6],
// D3 = Q[5:0], MSB first.
std::array<uint8_t, kLaneBitsPerSample> pack_lanes(const AdcSample& sample);

// Throws when the FCO bits of the six words are not 111000.
AdcSample unpack_lanes(const std::array<uint8_t, kLaneBitsPerSample>& words);

// Text file for $readmemb, one bit time per line.
void write_lane_file(const std::string& path, const std::vector<AdcSample>& samples, const std::string& generator);
std::vector<AdcSample> read_lane_file(const std::string& path);

}  // namespace fsic
