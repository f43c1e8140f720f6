#include <cmath>

#include "check.hpp"
#include "fsic/channel.hpp"

using namespace fsic;

namespace {

Scenario single_link(double delay_us, double doppler_hz, bool noise) {
  Scenario s;
  s.name = "test";
  s.slots = 1;
  s.frames = 1;
  s.noise = noise;
  s.esn0_db = 10.0;
  s.links[0].present = true;
  s.links[0].delay_us = delay_us;
  s.links[0].doppler_hz = doppler_hz;
  return s;
}

// Samples where every present link is fully on the air.
void active_range(const ChannelOutput& out, int64_t& first, int64_t& last) {
  first = 0;
  last = out.samples - 1;
  for (const TxLink& tx : out.links) {
    if (!tx.present) continue;
    first = std::max<int64_t>(first, static_cast<int64_t>(tx.truth.peak_sample(0)) + 40 * kSamplesPerSymbol);
    last = std::min<int64_t>(last, static_cast<int64_t>(tx.truth.peak_sample(static_cast<int64_t>(tx.symbols.size()) - 1)) - 40 * kSamplesPerSymbol);
  }
}

double db(double ratio) { return 10.0 * std::log10(ratio); }

}  // namespace

TEST(channel_power_and_back_off) {
  Scenario s;
  s.name = "levels";
  s.slots = 2;
  s.frames = 1;
  s.esn0_db = 16.0;
  const double levels[4] = {0.0, -6.0, -12.0, -18.0};
  for (int k = 0; k < kLinks; ++k) {
    s.links[k].present = true;
    s.links[k].level_db = levels[k];
    s.links[k].delay_us = 1.0 + 7.3 * k;
    s.links[k].doppler_hz = 3000.0 * (k - 1.5);
  }
  const ChannelOutput out = run_channel(s);
  int64_t first = 0, last = 0;
  active_range(out, first, last);
  CHECK(last - first > 3000);

  double composite = 0.0;
  for (int64_t n = first; n <= last; ++n) {
    const AdcSample& a = out.adc[static_cast<size_t>(n)];
    composite += 256.0 * (double(a.i) * a.i + double(a.q) * a.q);
  }
  composite /= static_cast<double>(last - first + 1);
  // Per-component RMS of the composite sits at the back-off below full scale
  CHECK_NEAR(db(composite / 2.0 / (kFullScale * kFullScale)), -s.back_off_db, 0.3);

  for (int k = 0; k < kLinks; ++k) {
    double power = 0.0;
    for (int64_t n = first; n <= last; ++n) power += std::norm(out.component[k][static_cast<size_t>(n)]);
    power /= static_cast<double>(last - first + 1);
    CHECK_NEAR(db(power / out.links[k].power), 0.0, 0.25);
    CHECK_NEAR(db(out.links[k].power / out.links[0].power), levels[k], 1e-9);
  }
  CHECK_EQ(out.clipped, 0);
}

TEST(channel_esn0) {
  const ChannelOutput out = run_channel(single_link(2.0, 0.0, true));
  int64_t first = 0, last = 0;
  active_range(out, first, last);
  double noise = 0.0;
  for (int64_t n = first; n <= last; ++n) {
    const AdcSample& a = out.adc[static_cast<size_t>(n)];
    noise += std::norm(Complex(a.i, a.q) * 16.0 - out.component[0][static_cast<size_t>(n)]);
  }
  noise /= static_cast<double>(last - first + 1);
  CHECK_NEAR(db(4.0 * out.links[0].power / noise), 10.0, 0.25);
  CHECK_NEAR(db(noise / out.noise_variance), 0.0, 0.25);
}

TEST(channel_delay) {
  // Integer delay: 10 us is 400 samples
  const ChannelOutput base = run_channel(single_link(0.0, 0.0, false));
  const ChannelOutput late = run_channel(single_link(10.0, 0.0, false));
  double worst = 0.0;
  for (int64_t n = 400; n < base.samples; ++n)
    worst = std::max(worst, std::abs(late.component[0][static_cast<size_t>(n)] - base.component[0][static_cast<size_t>(n - 400)]));
  // The pulse is cut at +/-32 symbols, where it is still 3e-4 of its peak, and a rounding difference in the
  // symbol time can move one tap across that edge.
  CHECK(worst < 1e-3 * std::sqrt(base.links[0].power));
  CHECK_NEAR(late.links[0].truth.peak_sample(0), 400.0, 1e-9);

  // Half-sample delay: the delayed waveform correlates equally with the base at lags 0 and 1
  const ChannelOutput half = run_channel(single_link(0.0125, 0.0, false));
  Complex lag0{}, lag1{};
  for (int64_t n = 1; n < base.samples; ++n) {
    lag0 += half.component[0][static_cast<size_t>(n)] * std::conj(base.component[0][static_cast<size_t>(n)]);
    lag1 += half.component[0][static_cast<size_t>(n)] * std::conj(base.component[0][static_cast<size_t>(n - 1)]);
  }
  CHECK_NEAR(std::abs(lag0) / std::abs(lag1), 1.0, 0.01);

  // Delay differences above 100 us are refused
  Scenario wide = single_link(0.0, 0.0, false);
  wide.links[1] = wide.links[0];
  wide.links[1].delay_us = 100.5;
  bool refused = false;
  try {
    run_channel(wide);
  } catch (const std::exception&) {
    refused = true;
  }
  CHECK(refused);
}

TEST(channel_doppler) {
  const double doppler = 12500.0;
  const double rate = 2.0e6;  // Hz per second
  Scenario s = single_link(0.0, doppler, false);
  s.links[0].doppler_rate_hz_s = rate;
  const ChannelOutput base = run_channel(single_link(0.0, 0.0, false));
  const ChannelOutput moving = run_channel(s);

  // Frequency from the phase of moving / base over two windows
  auto frequency = [&](int64_t start, int64_t span) {
    Complex sum{};
    for (int64_t n = start; n < start + span; ++n) {
      const Complex a = moving.component[0][static_cast<size_t>(n)] * std::conj(base.component[0][static_cast<size_t>(n)]);
      const Complex b = moving.component[0][static_cast<size_t>(n + 1)] * std::conj(base.component[0][static_cast<size_t>(n + 1)]);
      sum += b * std::conj(a);
    }
    return std::arg(sum) * kSampleRate / (2.0 * M_PI);
  };
  const int64_t span = 400;
  const double early = frequency(200, span);
  const double late = frequency(1800, span);
  CHECK_NEAR(early, doppler + rate * (200 + span / 2) / kSampleRate, 1.0);
  CHECK_NEAR(late, doppler + rate * (1800 + span / 2) / kSampleRate, 1.0);
  CHECK_NEAR(moving.links[0].truth.doppler(1800 + span / 2), late, 1.0);

  // Doppler beyond 25 kHz is refused
  bool refused = false;
  try {
    run_channel(single_link(0.0, 25001.0, false));
  } catch (const std::exception&) {
    refused = true;
  }
  CHECK(refused);
}

TEST(scenario_parser) {
  const Scenario s = parse_scenario(
      "seed 3\nslots 2\nframes 1 # one frame\nlink 0 level_db 0 delay_us 1.5\nlink 2 level_db -20 doppler_hz -25000\n", "parsed");
  CHECK_EQ(s.link_count(), 2);
  CHECK_EQ(s.slots, 2);
  CHECK_NEAR(s.links[2].doppler_hz, -25000.0, 0.0);
  CHECK_NEAR(s.links[0].delay_us, 1.5, 0.0);

  int refused = 0;
  for (const char* text : {"slots 2\nlink 0 level_db 0 colour 3\n", "link 0 level_db 0\nlink 1 level_db -20.5\n",
                           "slots 13\nlink 0\n", "link 0 level_db 0\nwobble 1\n", "link 0 level_db 0 doppler_hz 1e5\n",
                           "delay1 8000\ndelay2 8000\nlink 0\n", "link 0 level_db x\n",
                           "slots 12\nframes 48\nlink 0 doppler_hz 24900 doppler_rate_hz_s 5000\n"}) {
    try {
      parse_scenario(text, "bad");
    } catch (const std::exception&) {
      ++refused;
    }
  }
  CHECK_EQ(refused, 8);

  // The rate limit case stays inside +/-25 kHz to its last symbol
  CHECK_EQ(load_scenario(std::string(FSIC_CASES_DIR) + "/pilot_only_rate_limit.txt").link_count(), 4);
}
