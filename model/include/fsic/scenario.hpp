#pragma once
#include <array>
#include <cstdint>
#include <string>

#include "fsic/records.hpp"

namespace fsic {

struct LinkScenario {
  bool present = false;
  double level_db = 0.0;           // power relative to the strongest link
  double delay_us = 0.0;           // peak of the first symbol, after composite sample 0
  double delay_rate_ppm = 0.0;     // delay drift, us per second
  double doppler_hz = 0.0;         // residual Doppler at sample 0
  double doppler_rate_hz_s = 0.0;  // Doppler drift
  double phase_deg = 0.0;          // carrier phase at sample 0
  double gain_ripple_db = 0.0;     // amplitude drift, peak
  double phase_ripple_deg = 0.0;   // phase drift, peak
  double ripple_period_ms = 1.0;   // period of both drifts
  uint32_t first_frame_count = 0;
};

struct Scenario {
  std::string name;
  uint64_t seed = 1;
  int slots = kMaxSlots;
  int frames = 1;
  double esn0_db = 16.0;       // Es/N0 of the weakest link
  bool noise = true;
  double back_off_db = 12.0;   // composite RMS per component below ADC full scale
  bool pilot_only = false;
  int delay1 = 2600;           // subtractor delays D1 and D2, samples
  int delay2 = 2600;
  double measure_from_us = 0.0;
  std::array<LinkScenario, kLinks> links;

  int link_count() const;
};

// Text format: one "key value" pair per line, "link N key value ..." for a link, "#" starts a comment.
Scenario parse_scenario(const std::string& text, const std::string& name = "scenario");
Scenario load_scenario(const std::string& path);

// Throws on a scenario outside the specification's ranges (delay spread 100 us, Doppler 25 kHz, power spread 20 dB).
void check_scenario(const Scenario& scenario);

std::string describe(const Scenario& scenario);

}  // namespace fsic
