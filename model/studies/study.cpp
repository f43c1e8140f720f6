#include "study.hpp"

#include <algorithm>
#include <cmath>
#include <mutex>

namespace study {

namespace {

// POLYPHASE TAPS
// taps[phase][d + span + 1] holds the pulse at (d + phase / 4 - offset), zero beyond +/-span.
struct Polyphase {
  int reach = 0;
  std::array<std::vector<double>, kSamplesPerSymbol> taps;
};

Polyphase polyphase(int span, double roll_off, double offset) {
  Polyphase result;
  result.reach = span + 1;
  for (int phase = 0; phase < kSamplesPerSymbol; ++phase) {
    result.taps[phase].assign(2 * result.reach + 1, 0.0);
    for (int d = -result.reach; d <= result.reach; ++d) {
      const double t = d + static_cast<double>(phase) / kSamplesPerSymbol - offset;
      if (std::fabs(t) <= span) result.taps[phase][d + result.reach] = rrc(t, roll_off);
    }
  }
  return result;
}

// Sum of values[m - d] * taps[phase][d] for every sample 4m + phase.
std::vector<Complex> synthesize(const std::vector<Complex>& values, const Polyphase& filter, int symbols) {
  std::vector<Complex> out(static_cast<size_t>(symbols) * kSamplesPerSymbol);
  for (int m = 0; m < symbols; ++m) {
    for (int phase = 0; phase < kSamplesPerSymbol; ++phase) {
      const std::vector<double>& taps = filter.taps[phase];
      double re = 0.0;
      double im = 0.0;
      const int low = std::max(-filter.reach, m - symbols + 1);
      const int high = std::min(filter.reach, m);
      for (int d = low; d <= high; ++d) {
        const double tap = taps[d + filter.reach];
        re += values[m - d].real() * tap;
        im += values[m - d].imag() * tap;
      }
      out[static_cast<size_t>(m) * kSamplesPerSymbol + phase] = Complex(re, im);
    }
  }
  return out;
}

Complex mul(Complex a, Complex b) {
  return Complex(a.real() * b.real() - a.imag() * b.imag(), a.real() * b.imag() + a.imag() * b.real());
}

Complex qpsk(uint64_t bits) { return Complex((bits & 1) ? -1.0 : 1.0, (bits & 2) ? -1.0 : 1.0); }

double quantize_code(double value) { return std::clamp(std::round(7.0 * value), -7.0, 7.0); }

int own_sample(const LinkState& link, int n) {
  return n * kSamplesPerSymbol + static_cast<int>(std::lround(link.timing * kSamplesPerSymbol));
}

}  // namespace

// ERROR BUDGET
ErrorBudget ErrorBudget::design() {
  ErrorBudget budget;
  budget.gain_phase = std::sqrt(2.0e-4);
  budget.timing = 0.005;
  budget.prediction = std::sqrt(1.4e-4);
  budget.remod_span = 8;
  budget.round_output = true;
  return budget;
}

ErrorBudget ErrorBudget::ideal() { return ErrorBudget(); }

// PULSE
double rrc(double t, double roll_off) {
  const double b = roll_off;
  if (std::fabs(t) < 1e-12) return 1.0 - b + 4.0 * b / kPi;
  if (std::fabs(std::fabs(t) - 1.0 / (4.0 * b)) < 1e-9) {
    return b / std::sqrt(2.0) *
           ((1.0 + 2.0 / kPi) * std::sin(kPi / (4.0 * b)) + (1.0 - 2.0 / kPi) * std::cos(kPi / (4.0 * b)));
  }
  const double numerator = std::sin(kPi * t * (1.0 - b)) + 4.0 * b * t * std::cos(kPi * t * (1.0 + b));
  return numerator / (kPi * t * (1.0 - (4.0 * b * t) * (4.0 * b * t)));
}

double raised_cosine(double t, double roll_off) {
  const double sinc = std::fabs(t) < 1e-12 ? 1.0 : std::sin(kPi * t) / (kPi * t);
  const double edge = 2.0 * roll_off * t;
  if (std::fabs(std::fabs(edge) - 1.0) < 1e-9) return kPi / 4.0 * sinc;
  return sinc * std::cos(kPi * roll_off * t) / (1.0 - edge * edge);
}

// RANDOM SOURCE
double Random::uniform() { return static_cast<double>(engine_() >> 11) * 0x1.0p-53; }

double Random::gaussian() {
  if (have_spare_) {
    have_spare_ = false;
    return spare_;
  }
  double u1 = 0.0;
  do u1 = uniform(); while (u1 <= 0.0);
  const double u2 = uniform();
  const double radius = std::sqrt(-2.0 * std::log(u1));
  spare_ = radius * std::sin(2.0 * kPi * u2);
  have_spare_ = true;
  return radius * std::cos(2.0 * kPi * u2);
}

uint64_t block_seed(uint64_t seed, uint64_t block, uint64_t stream) {
  uint64_t x = seed * 0x9e3779b97f4a7c15ull + block * 0xbf58476d1ce4e5b9ull + stream * 0x94d049bb133111ebull;
  x ^= x >> 31;
  x *= 0xd6e8feb86d1b4a5bull;
  x ^= x >> 29;
  return x;
}

// CHANNEL BLOCK
Block make_block(const Scenario& scenario, uint64_t seed, uint64_t index) {
  Block block;
  block.symbols = scenario.block_symbols + 2 * scenario.guard_symbols;
  block.samples = block.symbols * kSamplesPerSymbol;
  Random random(block_seed(seed, index, 0));

  const double weakest_es = std::pow(10.0, scenario.power_db[kLinks - 1] / 10.0);
  block.noise_n0 = weakest_es / std::pow(10.0, scenario.weakest_esn0_db / 10.0);

  block.composite.assign(block.samples, Complex());
  for (int k = 0; k < kLinks; ++k) {
    LinkState& link = block.links[k];
    link.amplitude = std::sqrt(std::pow(10.0, scenario.power_db[k] / 10.0) / 2.0);
    link.timing = random.uniform();
    link.phase = 2.0 * kPi * random.uniform();
    link.frequency = (2.0 * random.uniform() - 1.0) * scenario.doppler_max_hz / scenario.symbol_rate;
    link.frequency_rate = (2.0 * random.uniform() - 1.0) * scenario.doppler_rate_max_hz_s /
                          (scenario.symbol_rate * scenario.symbol_rate);
    link.drift_depth = scenario.gain_drift_db;
    link.drift_period = 1000.0 + 19000.0 * random.uniform();
    link.drift_phase = 2.0 * kPi * random.uniform();

    link.symbols.resize(block.symbols);
    for (Complex& symbol : link.symbols) symbol = qpsk(random.bits());

    link.gain.resize(block.samples);
    link.rotation.resize(block.samples);
    for (int i = 0; i < block.samples; ++i) {
      const double t = static_cast<double>(i) / kSamplesPerSymbol;
      const double drift_db = link.drift_depth * std::sin(2.0 * kPi * t / link.drift_period + link.drift_phase);
      link.gain[i] = link.amplitude * std::pow(10.0, drift_db / 20.0);
      const double theta = link.phase + 2.0 * kPi * (link.frequency * t + 0.5 * link.frequency_rate * t * t);
      link.rotation[i] = Complex(std::cos(theta), std::sin(theta));
    }

    const Polyphase pulse = polyphase(scenario.transmit_span, scenario.roll_off, link.timing);
    link.waveform = synthesize(link.symbols, pulse, block.symbols);
    for (int i = 0; i < block.samples; ++i) {
      link.waveform[i] = mul(link.waveform[i], link.rotation[i]) * link.gain[i];
      block.composite[i] += link.waveform[i];
    }
  }

  // Sample noise power is four times N0 because the matched filter has unit energy at 4 samples per symbol.
  Random noise_source(block_seed(seed, index, 1));
  const double sigma = std::sqrt(2.0 * block.noise_n0);
  block.noise.resize(block.samples);
  for (int i = 0; i < block.samples; ++i) {
    const double re = noise_source.gaussian();
    block.noise[i] = Complex(re, noise_source.gaussian()) * sigma;
    block.composite[i] += block.noise[i];
  }
  return block;
}

// MATCHED FILTER
std::vector<Complex> matched_filter(const Scenario& scenario, const Block& block, int link,
                                    const std::vector<Complex>& input) {
  const LinkState& state = block.links[link];
  const int span = scenario.channel_span;
  const int reach = (span + 1) * kSamplesPerSymbol;
  std::vector<double> taps(2 * reach + 1, 0.0);
  double energy = 0.0;
  for (int j = -reach; j <= reach; ++j) {
    const double t = static_cast<double>(j) / kSamplesPerSymbol - state.timing;
    if (std::fabs(t) <= span) taps[j + reach] = rrc(t, scenario.roll_off);
    energy += taps[j + reach] * taps[j + reach];
  }
  energy /= kSamplesPerSymbol;

  std::vector<Complex> derotated(block.samples);
  for (int i = 0; i < block.samples; ++i) derotated[i] = mul(input[i], std::conj(state.rotation[i]));

  std::vector<Complex> z(block.symbols);
  for (int n = 0; n < block.symbols; ++n) {
    const int centre = n * kSamplesPerSymbol;
    double re = 0.0;
    double im = 0.0;
    const int low = std::max(-reach, -centre);
    const int high = std::min(reach, block.samples - 1 - centre);
    for (int j = low; j <= high; ++j) {
      re += derotated[centre + j].real() * taps[j + reach];
      im += derotated[centre + j].imag() * taps[j + reach];
    }
    const int own = std::clamp(own_sample(state, n), 0, block.samples - 1);
    z[n] = Complex(re, im) / (kSamplesPerSymbol * energy * state.gain[own]);
  }
  return z;
}

// REMODULATOR
std::vector<Complex> remodulate(const Scenario& scenario, const Block& block, int link,
                                const std::vector<Complex>& values, const ErrorBudget& errors,
                                Random& random) {
  const LinkState& state = block.links[link];
  const Complex gain_error = errors.gain_phase * std::polar(1.0, 2.0 * kPi * random.uniform());
  const double timing_error = random.uniform() < 0.5 ? -errors.timing : errors.timing;
  const double prediction_phase = 2.0 * kPi * random.uniform();
  const double prediction_turns = 0.5 + random.uniform();

  const Polyphase pulse = polyphase(errors.remod_span, scenario.roll_off, state.timing + timing_error);
  std::vector<Complex> out = synthesize(values, pulse, block.symbols);

  double scale = 0.0;
  if (errors.round_output) {
    double power = 4.0 * block.noise_n0;
    for (const LinkState& other : block.links) power += 2.0 * other.amplitude * other.amplitude;
    scale = 8192.0 / std::sqrt(power);
  }

  for (int i = 0; i < block.samples; ++i) {
    const double angle = prediction_phase + 2.0 * kPi * prediction_turns * i / block.samples;
    const Complex error = gain_error + errors.prediction * Complex(std::cos(angle), std::sin(angle));
    out[i] = mul(mul(out[i], state.rotation[i]), Complex(1.0, 0.0) + error) * state.gain[i];
    if (errors.round_output) {
      out[i] = Complex(std::round(out[i].real() * scale), std::round(out[i].imag() * scale)) / scale;
    }
  }
  return out;
}

// DECISIONS
int soft_code(double z, double sinr, SoftMode mode) {
  const double reliability = std::tanh(z * sinr);
  switch (mode) {
    case SoftMode::hard:
      return z < 0.0 ? -7 : 7;
    case SoftMode::gated:
      if (std::fabs(reliability) < 0.75) return 0;
      return z < 0.0 ? -7 : 7;
    case SoftMode::soft:
      break;
  }
  return static_cast<int>(quantize_code(reliability));
}

Decisions decide(const Scenario& scenario, const Block& block, int link, const std::vector<Complex>& z,
                 SoftMode mode) {
  Decisions result;
  const std::vector<Complex>& truth = block.links[link].symbols;
  double squared = 0.0;
  for (int n = scenario.guard_symbols; n < block.symbols - scenario.guard_symbols; ++n) {
    const bool wrong_i = (z[n].real() < 0.0) != (truth[n].real() < 0.0);
    const bool wrong_q = (z[n].imag() < 0.0) != (truth[n].imag() < 0.0);
    result.errors += (wrong_i || wrong_q) ? 1 : 0;
    result.wrong.push_back(wrong_i || wrong_q);
    result.counted += 1;
    squared += std::norm(z[n] - truth[n]);
  }

  // The SINR that sets the soft mapping is measured against known symbols, as a pilot-based
  // estimate over many blocks would give it.
  result.sinr = 2.0 * result.counted / squared;
  result.values.resize(block.symbols);
  for (int n = 0; n < block.symbols; ++n) {
    const int code_i = soft_code(z[n].real(), result.sinr, mode);
    const int code_q = soft_code(z[n].imag(), result.sinr, mode);
    result.values[n] = Complex(code_i, code_q) / 7.0;
  }
  return result;
}

// RECEIVERS
namespace {

struct ReceiverName {
  Receiver receiver;
  const char* name;
};

constexpr ReceiverName kReceiverNames[] = {
    {Receiver::parallel_soft, "parallel-soft"},     {Receiver::parallel_hard, "parallel-hard"},
    {Receiver::parallel_gated, "parallel-gated"},   {Receiver::successive_soft, "successive-soft"},
    {Receiver::successive_hard, "successive-hard"}, {Receiver::joint_soft, "joint-soft"},
    {Receiver::alone, "alone"},                     {Receiver::genie, "genie"},
    {Receiver::stronger_removed, "stronger-removed"},
    {Receiver::joint_all_synchronous, "joint-all-synchronous"},
};

void record(Result& result, int link, int pass, const Decisions& decisions,
            const std::vector<bool>* first_wrong = nullptr) {
  PassResult& entry = result[link][pass];
  entry.errors += decisions.errors;
  entry.counted += decisions.counted;
  entry.sinr_sum += decisions.sinr;
  entry.blocks += 1;
  if (first_wrong == nullptr) return;
  for (size_t n = 0; n < decisions.wrong.size(); ++n) {
    if (decisions.wrong[n] && (*first_wrong)[n]) entry.repeated += 1;
  }
}

// Errors of one remodulator are drawn from its own stream, so every receiver sees the same draws.
Random stage_random(uint64_t seed, uint64_t index, int stage, int link) {
  return Random(block_seed(seed, index, 100 + 8 * stage + link));
}

std::vector<Complex> residual_for(const Block& block, const std::vector<Complex>& total,
                                  const std::vector<Complex>& own) {
  std::vector<Complex> residual(block.samples);
  for (int i = 0; i < block.samples; ++i) residual[i] = block.composite[i] - total[i] + own[i];
  return residual;
}

std::array<Decisions, kLinks> first_pass(const Scenario& scenario, const Block& block, SoftMode mode) {
  std::array<Decisions, kLinks> decisions;
  for (int k = 0; k < kLinks; ++k) {
    decisions[k] = decide(scenario, block, k, matched_filter(scenario, block, k, block.composite), mode);
  }
  return decisions;
}

// A genie stage remodulates the known symbols instead of the decisions.
void parallel_stages(const Scenario& scenario, const Block& block, const ErrorBudget& errors, uint64_t seed,
                     uint64_t index, SoftMode mode, bool genie, std::array<Decisions, kLinks> decisions,
                     Result& result) {
  std::array<std::vector<bool>, kLinks> first_wrong;
  for (int k = 0; k < kLinks; ++k) first_wrong[k] = decisions[k].wrong;
  for (int stage = 1; stage < kPasses; ++stage) {
    std::array<std::vector<Complex>, kLinks> remodulated;
    std::vector<Complex> total(block.samples, Complex());
    for (int k = 0; k < kLinks; ++k) {
      Random random = stage_random(seed, index, stage, k);
      const std::vector<Complex>& values = genie ? block.links[k].symbols : decisions[k].values;
      remodulated[k] = remodulate(scenario, block, k, values, errors, random);
      for (int i = 0; i < block.samples; ++i) total[i] += remodulated[k][i];
    }
    for (int k = 0; k < kLinks; ++k) {
      const std::vector<Complex> z = matched_filter(scenario, block, k, residual_for(block, total, remodulated[k]));
      decisions[k] = decide(scenario, block, k, z, mode);
      record(result, k, stage, decisions[k], &first_wrong[k]);
    }
  }
}

// Gauss-Seidel sweeps in power order. Every link is decided on the composite less the latest remodulated
// copy of every other link, and its own copy is replaced before the next link is decided.
void successive(const Scenario& scenario, const Block& block, const ErrorBudget& errors, uint64_t seed,
                uint64_t index, SoftMode mode, Result& result) {
  std::array<std::vector<Complex>, kLinks> remodulated;
  for (auto& waveform : remodulated) waveform.assign(block.samples, Complex());
  std::vector<Complex> total(block.samples, Complex());
  std::array<std::vector<bool>, kLinks> first_wrong;
  int stage = 1;
  for (int sweep = 0; sweep < kPasses; ++sweep) {
    for (int k = 0; k < kLinks; ++k) {
      const std::vector<Complex> z = matched_filter(scenario, block, k, residual_for(block, total, remodulated[k]));
      const Decisions decisions = decide(scenario, block, k, z, mode);
      if (sweep == 0) first_wrong[k] = decisions.wrong;
      record(result, k, sweep, decisions, sweep == 0 ? nullptr : &first_wrong[k]);
      if (sweep == kPasses - 1 && k == kLinks - 1) break;

      Random random = stage_random(seed, index, stage++, k);
      std::vector<Complex> update = remodulate(scenario, block, k, decisions.values, errors, random);
      for (int i = 0; i < block.samples; ++i) total[i] += update[i] - remodulated[k][i];
      remodulated[k] = std::move(update);
    }
  }
}

// Joint detection of links 0 and 1 over their 16 symbol pairs. Link 0 symbol n is paired with the link 1
// symbol nearest in time. Earlier symbols of the other link are removed with their soft values, later
// ones and links 2 and 3 are treated as Gaussian noise.
std::array<Decisions, 2> joint_first_pass(const Scenario& scenario, const Block& block) {
  constexpr int kWindow = 6;
  const LinkState& link_a = block.links[0];
  const LinkState& link_b = block.links[1];
  const std::vector<Complex> za = matched_filter(scenario, block, 0, block.composite);
  const std::vector<Complex> zb = matched_filter(scenario, block, 1, block.composite);
  const int offset = static_cast<int>(std::lround(link_a.timing - link_b.timing));

  double weak_power = block.noise_n0;
  for (int k = 2; k < kLinks; ++k) weak_power += 2.0 * block.links[k].amplitude * block.links[k].amplitude *
                                                 (1.0 - scenario.roll_off / 4.0);
  const double base_a = weak_power / (link_a.amplitude * link_a.amplitude);
  const double base_b = weak_power / (link_b.amplitude * link_b.amplitude);

  // Cross coefficient of a symbol of link "from" in the normalized output of link "to" at that output's instant.
  auto ratio = [&](const LinkState& to, const LinkState& from, int n) {
    const int i = std::clamp(own_sample(to, n), 0, block.samples - 1);
    return mul(from.rotation[i], std::conj(to.rotation[i])) * (from.gain[i] / to.gain[i]);
  };

  std::vector<Complex> soft_a(block.symbols, Complex());
  std::vector<Complex> soft_b(block.symbols, Complex());
  std::vector<Complex> hard_a(block.symbols, Complex());
  std::vector<Complex> hard_b(block.symbols, Complex());
  static const Complex kSymbols[4] = {{1, 1}, {-1, 1}, {1, -1}, {-1, -1}};

  for (int n = 0; n < block.symbols; ++n) {
    const int m = n + offset;
    if (m < 0 || m >= block.symbols) continue;

    const Complex ratio_ab = ratio(link_a, link_b, n);
    const Complex ratio_ba = ratio(link_b, link_a, m);
    Complex ya = za[n];
    Complex yb = zb[m];
    double var_a = base_a;
    double var_b = base_b;
    for (int d = -kWindow; d <= kWindow; ++d) {
      if (d == 0) continue;
      const int mb = m + d;
      if (mb >= 0 && mb < block.symbols) {
        const Complex c = ratio_ab * raised_cosine(n + link_a.timing - mb - link_b.timing, scenario.roll_off);
        if (d < 0) ya -= mul(c, soft_b[mb]);
        else var_a += 2.0 * std::norm(c);
      }
      const int na = n + d;
      if (na >= 0 && na < block.symbols) {
        const Complex c = ratio_ba * raised_cosine(m + link_b.timing - na - link_a.timing, scenario.roll_off);
        if (d < 0) yb -= mul(c, soft_a[na]);
        else var_b += 2.0 * std::norm(c);
      }
    }
    const Complex cross_ab = ratio_ab * raised_cosine(n + link_a.timing - m - link_b.timing, scenario.roll_off);
    const Complex cross_ba = ratio_ba * raised_cosine(m + link_b.timing - n - link_a.timing, scenario.roll_off);

    // Pair metrics, subtracting the smallest to keep the exponentials in range
    double metric[16];
    double best = 1e300;
    int best_pair = 0;
    for (int pair = 0; pair < 16; ++pair) {
      const Complex a = kSymbols[pair & 3];
      const Complex b = kSymbols[pair >> 2];
      metric[pair] = std::norm(ya - a - mul(cross_ab, b)) / var_a + std::norm(yb - b - mul(cross_ba, a)) / var_b;
      if (metric[pair] < best) {
        best = metric[pair];
        best_pair = pair;
      }
    }
    double weight_sum = 0.0;
    Complex mean_a;
    Complex mean_b;
    for (int pair = 0; pair < 16; ++pair) {
      const double weight = std::exp(best - metric[pair]);
      weight_sum += weight;
      mean_a += weight * kSymbols[pair & 3];
      mean_b += weight * kSymbols[pair >> 2];
    }
    mean_a /= weight_sum;
    mean_b /= weight_sum;
    soft_a[n] = Complex(quantize_code(mean_a.real()), quantize_code(mean_a.imag())) / 7.0;
    soft_b[m] = Complex(quantize_code(mean_b.real()), quantize_code(mean_b.imag())) / 7.0;
    hard_a[n] = kSymbols[best_pair & 3];
    hard_b[m] = kSymbols[best_pair >> 2];
  }

  // Error counts from the joint decisions, SINR from the plain matched filter
  std::array<Decisions, 2> result;
  const std::vector<Complex>* hard[2] = {&hard_a, &hard_b};
  const std::vector<Complex>* soft[2] = {&soft_a, &soft_b};
  const std::vector<Complex>* z[2] = {&za, &zb};
  for (int k = 0; k < 2; ++k) {
    result[k] = decide(scenario, block, k, *z[k], SoftMode::soft);
    result[k].errors = 0;
    result[k].wrong.clear();
    const std::vector<Complex>& truth = block.links[k].symbols;
    for (int n = scenario.guard_symbols; n < block.symbols - scenario.guard_symbols; ++n) {
      const bool wrong = (*hard[k])[n] != truth[n];
      result[k].errors += wrong ? 1 : 0;
      result[k].wrong.push_back(wrong);
    }
    result[k].values = *soft[k];
  }
  return result;
}

// Maximum-likelihood detection of all four links over their 256 symbol combinations, with the links made
// symbol-synchronous. Each link keeps its own gain and rotation at its symbol instant, and the noise is
// white at N0 per symbol. This is a reference for the per-symbol joint detector, not a structure that fits.
void joint_all_synchronous(const Scenario& scenario, const Block& block, uint64_t seed, uint64_t index,
                           Result& result) {
  Random noise(block_seed(seed, index, 2));
  const double sigma = std::sqrt(block.noise_n0 / 2.0);
  std::array<long, kLinks> errors{};
  std::array<Complex, kLinks> channel;
  static const Complex kSymbols[4] = {{1, 1}, {-1, 1}, {1, -1}, {-1, -1}};

  for (int n = scenario.guard_symbols; n < block.symbols - scenario.guard_symbols; ++n) {
    const int i = n * kSamplesPerSymbol;
    Complex received;
    for (int k = 0; k < kLinks; ++k) {
      channel[k] = block.links[k].rotation[i] * block.links[k].gain[i];
      received += mul(channel[k], block.links[k].symbols[n]);
    }
    const double re = noise.gaussian();
    received += Complex(re, noise.gaussian()) * sigma;

    int best = 0;
    double best_metric = 1e300;
    for (int combination = 0; combination < 256; ++combination) {
      Complex sum;
      for (int k = 0; k < kLinks; ++k) sum += mul(channel[k], kSymbols[(combination >> (2 * k)) & 3]);
      const double metric = std::norm(received - sum);
      if (metric < best_metric) {
        best_metric = metric;
        best = combination;
      }
    }
    for (int k = 0; k < kLinks; ++k) {
      if (kSymbols[(best >> (2 * k)) & 3] != block.links[k].symbols[n]) errors[k] += 1;
    }
  }

  const long counted = block.symbols - 2 * scenario.guard_symbols;
  for (int k = 0; k < kLinks; ++k) {
    PassResult& entry = result[k][0];
    entry.errors += errors[k];
    entry.counted += counted;
  }
}

}  // namespace

std::string receiver_name(Receiver receiver) {
  for (const ReceiverName& entry : kReceiverNames) {
    if (entry.receiver == receiver) return entry.name;
  }
  return "unknown";
}

bool parse_receiver(const std::string& name, Receiver& receiver) {
  for (const ReceiverName& entry : kReceiverNames) {
    if (name == entry.name) {
      receiver = entry.receiver;
      return true;
    }
  }
  return false;
}

void run_receiver(Receiver receiver, const Scenario& scenario, const Block& block, const ErrorBudget& errors,
                  uint64_t seed, uint64_t index, Result& result) {
  switch (receiver) {
    case Receiver::parallel_soft:
    case Receiver::parallel_hard:
    case Receiver::parallel_gated: {
      const SoftMode mode = receiver == Receiver::parallel_soft   ? SoftMode::soft
                            : receiver == Receiver::parallel_hard ? SoftMode::hard
                                                                  : SoftMode::gated;
      const std::array<Decisions, kLinks> decisions = first_pass(scenario, block, mode);
      for (int k = 0; k < kLinks; ++k) record(result, k, 0, decisions[k]);
      parallel_stages(scenario, block, errors, seed, index, mode, false, decisions, result);
      break;
    }
    case Receiver::successive_soft:
      successive(scenario, block, errors, seed, index, SoftMode::soft, result);
      break;
    case Receiver::successive_hard:
      successive(scenario, block, errors, seed, index, SoftMode::hard, result);
      break;
    case Receiver::joint_soft: {
      std::array<Decisions, kLinks> decisions = first_pass(scenario, block, SoftMode::soft);
      const std::array<Decisions, 2> joint = joint_first_pass(scenario, block);
      decisions[0] = joint[0];
      decisions[1] = joint[1];
      for (int k = 0; k < kLinks; ++k) record(result, k, 0, decisions[k]);
      parallel_stages(scenario, block, errors, seed, index, SoftMode::soft, false, decisions, result);
      break;
    }
    case Receiver::alone:
      for (int k = 0; k < kLinks; ++k) {
        std::vector<Complex> input(block.samples);
        for (int i = 0; i < block.samples; ++i) input[i] = block.links[k].waveform[i] + block.noise[i];
        record(result, k, 0, decide(scenario, block, k, matched_filter(scenario, block, k, input), SoftMode::hard));
      }
      break;
    case Receiver::stronger_removed:
      for (int k = 0; k < kLinks; ++k) {
        std::vector<Complex> input = block.composite;
        for (int j = 0; j < k; ++j) {
          Random random = stage_random(seed, index, 1, j);
          const std::vector<Complex> copy = remodulate(scenario, block, j, block.links[j].symbols, errors, random);
          for (int i = 0; i < block.samples; ++i) input[i] -= copy[i];
        }
        record(result, k, 0, decide(scenario, block, k, matched_filter(scenario, block, k, input), SoftMode::hard));
      }
      break;
    case Receiver::joint_all_synchronous:
      joint_all_synchronous(scenario, block, seed, index, result);
      break;
    case Receiver::genie: {
      const std::array<Decisions, kLinks> decisions = first_pass(scenario, block, SoftMode::hard);
      for (int k = 0; k < kLinks; ++k) record(result, k, 0, decisions[k]);
      parallel_stages(scenario, block, errors, seed, index, SoftMode::hard, true, decisions, result);
      break;
    }
  }
}

// PILOT-ONLY SUPPRESSION
void measure_suppression(const Scenario& scenario, const Block& block, const ErrorBudget& errors, uint64_t seed,
                         uint64_t index, Suppression& total) {
  const int first = scenario.guard_symbols * kSamplesPerSymbol;
  const int last = block.samples - first;
  for (int stage = 1; stage <= 2; ++stage) {
    for (int k = 0; k < kLinks; ++k) {
      Random random = stage_random(seed, index, stage, k);
      const std::vector<Complex> copy = remodulate(scenario, block, k, block.links[k].symbols, errors, random);
      for (int i = first; i < last; ++i) {
        total.signal[k][stage - 1] += std::norm(block.links[k].waveform[i]);
        total.residual[k][stage - 1] += std::norm(block.links[k].waveform[i] - copy[i]);
      }
    }
  }
}

std::vector<SuppressionCase> suppression_cases(const Scenario& scenario) {
  const ErrorBudget design = ErrorBudget::design();
  ErrorBudget single = ErrorBudget::ideal();
  single.remod_span = scenario.transmit_span;
  std::vector<SuppressionCase> cases;
  cases.push_back({"design budget", design, 5.0e-4});
  cases.push_back({"gain and phase", single, 2.0e-4});
  cases.back().errors.gain_phase = design.gain_phase;
  cases.push_back({"timing", single, 3.4 * design.timing * design.timing});
  cases.back().errors.timing = design.timing;
  cases.push_back({"pulse span", single, 0.7e-4});
  cases.back().errors.remod_span = design.remod_span;
  cases.push_back({"prediction", single, 1.4e-4});
  cases.back().errors.prediction = design.prediction;
  cases.push_back({"output rounding", single, 0.0});
  cases.back().errors.round_output = true;
  return cases;
}

Suppression run_suppression(const Scenario& scenario, const ErrorBudget& errors, uint64_t seed, long blocks,
                            int threads) {
  Suppression total;
  std::mutex lock;
  for_each_block(blocks, threads, [&](uint64_t index) {
    const Block block = make_block(scenario, seed, index);
    Suppression local;
    measure_suppression(scenario, block, errors, seed, index, local);
    std::lock_guard<std::mutex> guard(lock);
    for (int k = 0; k < kLinks; ++k) {
      for (int s = 0; s < 2; ++s) {
        total.signal[k][s] += local.signal[k][s];
        total.residual[k][s] += local.residual[k][s];
      }
    }
  });
  return total;
}

double mean_residual(const Suppression& suppression) {
  double sum = 0.0;
  for (int k = 0; k < kLinks; ++k) {
    for (int s = 0; s < 2; ++s) sum += suppression.residual[k][s] / suppression.signal[k][s];
  }
  return sum / (2 * kLinks);
}

// ANALYTIC FIGURES
double qpsk_ser(double esn0) {
  const double q = 0.5 * std::erfc(std::sqrt(esn0 / 2.0));
  return 2.0 * q - q * q;
}

// Pass-1 SINR of an asynchronous link. A link at a uniformly random fractional delay puts on average
// (1 - roll-off / 4) of its power into another link's matched-filter samples.
double pass1_sinr(const Scenario& scenario, int link) {
  const double weakest = std::pow(10.0, scenario.power_db[kLinks - 1] / 10.0);
  double interference = weakest / std::pow(10.0, scenario.weakest_esn0_db / 10.0);
  for (int k = 0; k < kLinks; ++k) {
    if (k != link) interference += std::pow(10.0, scenario.power_db[k] / 10.0) * (1.0 - scenario.roll_off / 4.0);
  }
  return std::pow(10.0, scenario.power_db[link] / 10.0) / interference;
}

}  // namespace study
