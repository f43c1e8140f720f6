#include "fsic/channel.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace fsic {

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr int kTableSteps = 1024;

}  // namespace

double rrc(double t, double roll_off) {
  const double b = roll_off;
  if (std::fabs(t) < 1e-12) return 1.0 - b + 4.0 * b / kPi;
  if (std::fabs(std::fabs(t) - 1.0 / (4.0 * b)) < 1e-9) {
    return b / std::sqrt(2.0) * ((1.0 + 2.0 / kPi) * std::sin(kPi / (4.0 * b)) + (1.0 - 2.0 / kPi) * std::cos(kPi / (4.0 * b)));
  }
  const double numerator = std::sin(kPi * t * (1.0 - b)) + 4.0 * b * t * std::cos(kPi * t * (1.0 + b));
  const double denominator = kPi * t * (1.0 - (4.0 * b * t) * (4.0 * b * t));
  return numerator / denominator;
}

PulseTable::PulseTable(int span_symbols, double roll_off) : span_(span_symbols) {
  table_.resize(static_cast<size_t>(2 * span_ * kTableSteps + 2));
  for (size_t k = 0; k < table_.size(); ++k) table_[k] = rrc(static_cast<double>(k) / kTableSteps - span_, roll_off);
}

double PulseTable::operator()(double t) const {
  if (t <= -span_ || t >= span_) return 0.0;
  const double position = (t + span_) * kTableSteps;
  const size_t k = static_cast<size_t>(position);
  const double fraction = position - static_cast<double>(k);
  return table_[k] + fraction * (table_[k + 1] - table_[k]);
}

double Gaussian::next() {
  if (have_spare_) {
    have_spare_ = false;
    return spare_;
  }
  double u1 = 0.0;
  do u1 = static_cast<double>(engine_() >> 11) * 0x1.0p-53; while (u1 <= 0.0);
  const double u2 = static_cast<double>(engine_() >> 11) * 0x1.0p-53;
  const double radius = std::sqrt(-2.0 * std::log(u1));
  spare_ = radius * std::sin(2.0 * kPi * u2);
  have_spare_ = true;
  return radius * std::cos(2.0 * kPi * u2);
}

// LINK TRUTH

LinkTruth::LinkTruth(const LinkScenario& link, double amplitude) : link_(link), amplitude_(amplitude) {}

double LinkTruth::delay(double n) const {
  const double t = n / kSampleRate;
  return (link_.delay_us * 1e-6 + link_.delay_rate_ppm * 1e-6 * t) * kSampleRate;
}

double LinkTruth::symbol_time(double n) const { return (n - delay(n)) / kSamplesPerSymbol; }

double LinkTruth::peak_sample(int64_t symbol) const {
  const double rate = link_.delay_rate_ppm * 1e-6;
  return (static_cast<double>(symbol) * kSamplesPerSymbol + link_.delay_us * 1e-6 * kSampleRate) / (1.0 - rate);
}

double LinkTruth::doppler(double n) const { return link_.doppler_hz + link_.doppler_rate_hz_s * n / kSampleRate; }

double LinkTruth::carrier_phase(double n) const {
  const double t = n / kSampleRate;
  const double drift = 2.0 * kPi * t / (link_.ripple_period_ms * 1e-3);
  return link_.phase_deg * kPi / 180.0 + 2.0 * kPi * (link_.doppler_hz * t + 0.5 * link_.doppler_rate_hz_s * t * t) +
         link_.phase_ripple_deg * kPi / 180.0 * std::sin(drift + 1.0);
}

double LinkTruth::amplitude(double n) const {
  const double t = n / kSampleRate;
  const double drift = 2.0 * kPi * t / (link_.ripple_period_ms * 1e-3);
  return amplitude_ * std::pow(10.0, link_.gain_ripple_db * std::sin(drift) / 20.0);
}

// CHANNEL

ChannelOutput run_channel(const Scenario& scenario) {
  check_scenario(scenario);
  ChannelOutput out;
  out.scenario = scenario;

  // LEVELS
  // A unit-energy pulse with unit symbols gives a mean sample power of 2 A^2, and Es/N0 = 4 P / noise.
  double weakest = 1e9;
  for (const LinkScenario& link : scenario.links)
    if (link.present) weakest = std::min(weakest, link.level_db);
  const double noise_relative = scenario.noise ? 4.0 * std::pow(10.0, weakest / 10.0) / std::pow(10.0, scenario.esn0_db / 10.0) : 0.0;
  double total_relative = noise_relative;
  for (const LinkScenario& link : scenario.links)
    if (link.present) total_relative += std::pow(10.0, link.level_db / 10.0);
  const double rms = kFullScale * std::pow(10.0, -scenario.back_off_db / 20.0);
  const double reference_power = 2.0 * rms * rms / total_relative;
  out.noise_variance = noise_relative * reference_power;

  // SYMBOLS AND FRAMES
  const int frame_length = frame_symbols_count(scenario.slots);
  int64_t samples = 0;
  for (int k = 0; k < kLinks; ++k) {
    const LinkScenario& link = scenario.links[k];
    TxLink& tx = out.links[k];
    if (!link.present) continue;
    tx.present = true;
    tx.power = reference_power * std::pow(10.0, link.level_db / 10.0);
    tx.truth = LinkTruth(link, std::sqrt(tx.power / 2.0));

    std::mt19937_64 payload_source(scenario.seed * 0x9E3779B97F4A7C15ull + static_cast<uint64_t>(k) + 1);
    for (int f = 0; f < scenario.frames; ++f) {
      const uint32_t count = link.first_frame_count + static_cast<uint32_t>(f);
      std::vector<uint8_t> data;
      if (scenario.pilot_only) {
        data = pilot_only_frame_data(scenario.slots);
      } else {
        std::vector<uint8_t> payload(payload_bytes(scenario.slots));
        for (uint8_t& byte : payload) byte = static_cast<uint8_t>(payload_source() >> 56);
        data = build_frame_data(k, count, payload, scenario.slots);
      }
      const std::vector<LineSymbol> line = frame_symbols(k, data, scenario.slots);
      for (int m = 0; m < frame_length; ++m) {
        const FramePosition where = frame_position(m);
        tx.symbols.push_back({f, where.frame_slot, where.position, line[m]});
      }
      tx.frames.push_back(data);
      tx.frame_counts.push_back(count);
    }
    for (int position = 0; position < kPilotSymbols; ++position)
      tx.symbols.push_back({scenario.frames, 0, position, pilot_symbol(k, true, position)});

    const double last_peak = tx.truth.peak_sample(static_cast<int64_t>(tx.symbols.size()) - 1);
    samples = std::max(samples, static_cast<int64_t>(std::ceil(last_peak)) + kChannelSpan * kSamplesPerSymbol);
  }
  out.samples = samples;

  // WAVEFORMS
  const PulseTable pulse(kChannelSpan);
  std::vector<Complex> composite(static_cast<size_t>(samples), Complex{});
  for (int k = 0; k < kLinks; ++k) {
    TxLink& tx = out.links[k];
    if (!tx.present) continue;
    std::vector<Complex>& component = out.component[k];
    component.assign(static_cast<size_t>(samples), Complex{});
    const int64_t count = static_cast<int64_t>(tx.symbols.size());
    for (int64_t n = 0; n < samples; ++n) {
      const double x = tx.truth.symbol_time(static_cast<double>(n));
      const int64_t first = std::max<int64_t>(0, static_cast<int64_t>(std::ceil(x - kChannelSpan)));
      const int64_t last = std::min<int64_t>(count - 1, static_cast<int64_t>(std::floor(x + kChannelSpan)));
      if (first > last) continue;
      Complex sum{};
      for (int64_t m = first; m <= last; ++m) sum += tx.symbols[static_cast<size_t>(m)].value() * pulse(x - static_cast<double>(m));
      component[static_cast<size_t>(n)] = sum * tx.truth.gain(static_cast<double>(n));
      composite[static_cast<size_t>(n)] += component[static_cast<size_t>(n)];
    }
  }

  // NOISE AND ADC
  Gaussian gaussian(scenario.seed * 0xD1B54A32D192ED03ull + 7);
  const double sigma = std::sqrt(out.noise_variance / 2.0);
  out.adc.resize(static_cast<size_t>(samples));
  for (int64_t n = 0; n < samples; ++n) {
    Complex value = composite[static_cast<size_t>(n)];
    if (scenario.noise) value += Complex(sigma * gaussian.next(), sigma * gaussian.next());
    bool clip_i = false, clip_q = false;
    out.adc[static_cast<size_t>(n)] = {quantize(value.real(), &clip_i), quantize(value.imag(), &clip_q)};
    out.clipped += clip_i + clip_q;
  }
  return out;
}

}  // namespace fsic
