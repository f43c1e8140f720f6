#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "fsic/estimator.hpp"
#include "fsic/sequences.hpp"

#ifndef MODEL_ONLY
#include "Vestimator_harness.h"
#include "Vestimator_harness___024root.h"
#include "verilated.h"
#endif

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr double kSampleRate = 40e6;

struct Case {
  std::string name;
  double freq;          // Hz at the start
  double freq_rate;     // Hz/s
  double delay;         // samples, first pilot symbol of slot 0
  double delay_rate;    // samples per sample
  double amplitude;     // pulse peak of a unit symbol, sample units
  double gain_rate;     // relative change per second
  double es_n0_db;
  double meas_snr_db;   // Es/N0 reported and used by the demodulator stand-in
  int slots;
  int d1, d2;
  int link;
  int run_slots;
  std::vector<std::array<int, 2>> off = {};  // slot ranges [first, last) without the link
  unsigned seed = 0;
  std::array<double, 3> pass_snr_offset = {0, 0, 0};  // dB added to meas_snr_db per pass
  int pass3_unlocked_from = -1;                      // pass 3 reports unlocked from this slot on
  std::array<int, 2> disabled = {-1, -1};             // pass 3 slots [first, last) with enable low
  int early = 0;                                      // samples taken off the timing of glitched blocks
  // Doppler-rate cases, read from tests/cases/estimator_rate_dev.txt
  struct RateChange {
    int slot;         // slot of the link from which the rate changes
    double rate;      // Hz/s added
    int settle;       // slots before the rate is checked again
  };
  std::vector<RateChange> rate_changes = {};
  bool rate_case = false;     // Doppler-rate checks of the records
  bool from_file = false;     // named PASS and FAIL lines, and the track step check
  int timing_window = 0;      // enabled records per rms of the timing error from the first, 0 for none
};

constexpr double kRateLsb = kSampleRate * kSampleRate / 72057594037927936.0;  // Hz/s, 40e6^2 / 2^56
constexpr unsigned kStepCycles = 508;   // launch of a track step to the write of its stage 1 record

// Rate noise of the records and the settling of the rate from a track start, by class, from the
// specification's Doppler-rate tracking figures. The middle and high classes settle at once.
struct RateNoise {
  double snr_db;
  double rate_hz_s;
  int settle_slots;
};
constexpr RateNoise kRateNoise[] = {{4.8, 312.0, 508}, {10.0, 171.0, 508}, {12.0, 140.0, 0}, {16.0, 93.0, 0}};

// CHANNEL
class Channel {
 public:
  explicit Channel(const Case& c) : c_(c), rng_(1234 + c.link + 7919 * c.seed) {
    double energy = 0;
    for (int k = -32; k <= 32; ++k) energy += pulse(k / 4.0) * pulse(k / 4.0);
    const double es_n0 = std::pow(10.0, c.es_n0_db / 10);
    sigma_ = std::sqrt(2 * c.amplitude * c.amplitude * energy / es_n0 / 2);
  }

  static double pulse(double t) {
    const double beta = 0.25;
    if (std::fabs(t) < 1e-9) return 1 - beta + 4 * beta / kPi;
    if (std::fabs(std::fabs(4 * beta * t) - 1) < 1e-9)
      return beta / std::sqrt(2.0) * ((1 + 2 / kPi) * std::sin(kPi / (4 * beta)) + (1 - 2 / kPi) * std::cos(kPi / (4 * beta)));
    return (std::sin(kPi * t * (1 - beta)) + 4 * beta * t * std::cos(kPi * t * (1 + beta))) /
           (kPi * t * (1 - 16 * beta * beta * t * t));
  }

  double instant(long symbol) const { return c_.delay + 4.0 * symbol * (1 + c_.delay_rate); }
  double phase(double n) const {
    const double t = n / kSampleRate;
    double turns = c_.freq * t + 0.5 * c_.freq_rate * t * t;
    for (const auto& change : c_.rate_changes) {
      const double after = (n - change_sample(change)) / kSampleRate;
      if (after > 0) turns += 0.5 * change.rate * after * after;
    }
    return 0.7 + 2 * kPi * turns;
  }
  double freq_at(double n) const {
    double hz = c_.freq + c_.freq_rate * n / kSampleRate;
    for (const auto& change : c_.rate_changes) {
      const double after = (n - change_sample(change)) / kSampleRate;
      if (after > 0) hz += change.rate * after;
    }
    return hz;
  }
  double rate_at(double n) const {
    double rate = c_.freq_rate;
    for (const auto& change : c_.rate_changes)
      if (n >= change_sample(change)) rate += change.rate;
    return rate;
  }
  double change_sample(const Case::RateChange& change) const { return c_.delay + 2048.0 * change.slot; }
  bool settled(double n, int start_settle, double start) const {
    if (n < start + 2048.0 * start_settle) return false;
    for (const auto& change : c_.rate_changes)
      if (n >= change_sample(change) && n < change_sample(change) + 2048.0 * change.settle) return false;
    return true;
  }
  double amplitude(double n) const {
    const double slot = (n - c_.delay) / 2048.0;
    for (const auto& range : c_.off)
      if (slot >= range[0] - 0.02 && slot < range[1] + 0.02) return 0.0;
    return c_.amplitude * (1 + c_.gain_rate * n / kSampleRate);
  }

  std::array<double, 2> symbol(long m) {
    while (long(symbols_.size()) <= m) {
      const long k = long(symbols_.size());
      const long slot = k / 512;
      const int position = int(k % 512);
      double i, q;
      if (position < 32) {
        const uint64_t word = (slot % c_.slots == 0) ? fsic::kFrameStartPilot[c_.link] : fsic::kRegularPilot[c_.link];
        i = (word >> (2 * position)) & 1 ? -1 : 1;
        q = (word >> (2 * position + 1)) & 1 ? -1 : 1;
      } else {
        i = (rng_() & 1) ? -1 : 1;
        q = (rng_() & 1) ? -1 : 1;
      }
      symbols_.push_back({i, q});
    }
    return symbols_[m];
  }

  std::array<int32_t, 2> sample(long n) {
    while (long(samples_.size()) <= n) {
      const long x = long(samples_.size());
      const long centre = long(std::floor((x - c_.delay) / 4.0));
      double re = 0, im = 0;
      for (long m = centre - 9; m <= centre + 9; ++m) {
        if (m < 0) continue;
        const double t = (x - instant(m)) / 4.0;
        if (std::fabs(t) > 8) continue;
        const auto s = symbol(m);
        const double h = pulse(t) / pulse(0);
        re += s[0] * h;
        im += s[1] * h;
      }
      const double a = amplitude(x), p = phase(x);
      double out_i = a * (re * std::cos(p) - im * std::sin(p)) + sigma_ * normal_(rng_);
      double out_q = a * (re * std::sin(p) + im * std::cos(p)) + sigma_ * normal_(rng_);
      auto quantize = [](double v) { return int32_t(std::lround(std::fmax(-131072, std::fmin(131071, v)))); };
      samples_.push_back({quantize(out_i), quantize(out_q)});
    }
    return samples_[n];
  }

  int frame_slot(long slot) const { return int(slot % c_.slots); }

 private:
  Case c_;
  std::mt19937_64 rng_;
  std::normal_distribution<double> normal_{0.0, 1.0};
  double sigma_;
  std::vector<std::array<double, 2>> symbols_;
  std::vector<std::array<int32_t, 2>> samples_;
};

// DEMODULATOR STAND-IN
// Reports each pilot block from the true channel with the noise a demodulator at the stated
// SNR would leave, 300 samples after the block on its own pass.
class StandIn {
 public:
  StandIn(const Case& c, Channel& channel, int pass) : c_(c), channel_(channel), rng_(77 + pass), pass_(pass) {
    snr_db_ = c.meas_snr_db + c.pass_snr_offset[pass];
    const double snr = std::pow(10.0, snr_db_ / 10);
    sigma_ = 1.0 / std::sqrt(2.0 * 32 * snr);
  }

  void assist(const fsic::DemodAssist& record) { pending_ = record; has_pending_ = true; }

  // Absolute sample number n of this pass at this cycle.
  bool step(long n, fsic::DemodMeas& out) {
    if (has_pending_ && uint16_t(n) == pending_.index) {
      has_pending_ = false;
      running_ = pending_.acquired;
      if (running_) {
        const double target = pending_.delay_int + pending_.delay_frac / 256.0;
        long best = 0;
        double best_error = 1e9;
        for (long slot = 0; slot < 4096; ++slot) {
          const double t = channel_.instant(slot * 512);
          if (std::fabs(t - n) >= 32768) continue;
          double error = std::fabs(std::remainder(t - target, 65536.0));
          if (error < best_error) { best_error = error; best = slot; }
        }
        slot_ = best;
        tag_slot_ = pending_.tag >> 9;
        blocks_ = 0;
      }
    }
    if (!running_) return false;
    const double t = channel_.instant(slot_ * 512);
    if (n < long(std::floor(t)) + 300) return false;
    // Blocks 2 to 5 of every 24 are glitched when the case asks for it: early by c.early samples and
    // half a turn off in phase, so that the fourth restarts the track.
    const bool glitch = c_.early != 0 && blocks_ % 24 >= 2 && blocks_ % 24 <= 5;
    const double timing = t + 0.02 * normal_(rng_) - (glitch ? c_.early : 0);
    const double residual = 0.05 * normal_(rng_);
    const double a = channel_.amplitude(t);
    out = {};
    out.strobe = true;
    out.tag = uint16_t((tag_slot_ & 127) << 9);
    out.index = uint16_t(long(std::floor(timing)));
    out.frac = uint8_t(int(std::floor((timing - std::floor(timing)) * 256)));
    const double nco = channel_.phase(timing) - residual + (glitch ? kPi : 0);
    out.phase = uint32_t(int64_t(std::llround(std::remainder(nco, 2 * kPi) / (2 * kPi) * 4294967296.0)));
    const double pi = a * (std::cos(residual) + sigma_ * normal_(rng_));
    const double pq = a * (std::sin(residual) + sigma_ * normal_(rng_));
    out.pilot_i = int32_t(std::lround(pi));
    out.pilot_q = int32_t(std::lround(pq));
    out.freq = int32_t(std::llround(channel_.freq_at(t) / kSampleRate * 4294967296.0));
    out.snr = uint16_t(int16_t(std::lround(snr_db_ * 256)));
    out.locked = blocks_ >= 2 && a > 0 && !(pass_ == 2 && c_.pass3_unlocked_from >= 0 && slot_ >= c_.pass3_unlocked_from);
    ++blocks_;
    ++slot_;
    tag_slot_ = (tag_slot_ + 1) & 127;
    return true;
  }

 private:
  Case c_;
  Channel& channel_;
  std::mt19937_64 rng_;
  std::normal_distribution<double> normal_{0.0, 1.0};
  double sigma_;
  int pass_;
  double snr_db_;
  fsic::DemodAssist pending_{};
  bool has_pending_ = false;
  bool running_ = false;
  long slot_ = 0;
  int tag_slot_ = 0;
  int blocks_ = 0;
};

// RECORD TEXT
std::string text(const fsic::DemodAssist& r) {
  char b[256];
  std::snprintf(b, sizeof b, "acq=%d index=%u tag=%04x fs=%u delay=%u.%03u phase=%08x freq=%d", r.acquired, r.index,
                r.tag, r.frame_slot, r.delay_int, r.delay_frac, r.phase, r.freq);
  return b;
}

std::string text(const fsic::RemodParam& r) {
  char b[256];
  std::snprintf(b, sizeof b, "en=%d index=%u tag=%04x fs=%u delay=%u.%03u phase=%08x freq=%d rate=%d gain=%d,%d",
                r.enable, r.index, r.tag, r.frame_slot, r.delay_int, r.delay_frac, r.phase, r.freq, r.rate, r.gain_i,
                r.gain_q);
  return b;
}

[[maybe_unused]] bool same(const fsic::DemodAssist& a, const fsic::DemodAssist& b) { return text(a) == text(b); }
[[maybe_unused]] bool same(const fsic::RemodParam& a, const fsic::RemodParam& b) { return text(a) == text(b); }

double wrap_turns(double x) { return x - std::round(x); }

struct Errors {
  std::vector<double> phase_deg, timing_pct, gain_pct, freq_hz;
  void add(const Channel& ch, const fsic::RemodParam& r, long base) {
    // base is the absolute sample number closest to the record's 16-bit index
    long x = base + int16_t(uint16_t(r.index - uint16_t(base)));
    if (ch.amplitude(x) == 0) return;
    const double t = double(long(x + 1024) + int16_t(uint16_t(r.delay_int - uint16_t(x + 1024)))) + r.delay_frac / 256.0;
    long best = 0;
    double best_error = 1e9;
    for (long slot = std::max(0L, long((t - 8000) / 2048)); slot < long((t + 8000) / 2048) + 2; ++slot) {
      const double error = std::fabs(ch.instant(slot * 512) - t);
      if (error < best_error) { best_error = error; best = slot; }
    }
    timing_pct.push_back((t - ch.instant(best * 512)) / 4 * 100);
    phase_deg.push_back(wrap_turns(r.phase / 4294967296.0 - ch.phase(x) / (2 * kPi)) * 360);
    gain_pct.push_back((r.gain_i / ch.amplitude(x) - 1) * 100);
    freq_hz.push_back(r.freq * kSampleRate / 4294967296.0 - ch.freq_at(x));
  }
  static double rms(const std::vector<double>& v, size_t skip) {
    double s = 0;
    size_t n = 0;
    for (size_t k = skip; k < v.size(); ++k, ++n) s += v[k] * v[k];
    return n ? std::sqrt(s / n) : NAN;
  }
};

// ACQUISITION STATISTICS
// Model only: repeated acquisitions of one link at 4.8 dB with random delay and phase, and the
// delay rate given in ppm.
int monte_carlo(int runs, double delay_rate_ppm) {
  std::mt19937_64 rng(99);
  const double freqs[] = {25000, -25000, 19500, -19500, 9760, -9760, 0};
  int wrong_alias = 0, late_timing = 0, wrong_frame = 0, missing = 0, total = 0;
  double worst_timing = 0, timing_square = 0, freq_square = 0;
  int right_alias = 0;
  for (int run = 0; run < runs; ++run) {
    for (int link = 0; link < 4; ++link) {
      for (double f : freqs) {
        Case c{"mc", f, 0, 100 + 1900 * std::uniform_real_distribution<double>(0, 1)(rng), delay_rate_ppm * 1e-6, 4000, 0, 4.8, 4.8, 12,
               0, 0, link, 100};
        c.seed = unsigned(rng());
        Channel channel(c);
        fsic::Estimator model(link);
        bool found = false;
        for (long k = 0; k < 100L * 2048 && !found; ++k) {
          const auto x = channel.sample(k);
          std::array<fsic::SampleRecord, 3> in{};
          in[2] = {true, uint16_t(k), x[0], x[1]};
          model.step(in, {}, true, c.slots);
          if (!model.assist[0].strobe) continue;
          found = true;
          const auto& a = model.assist[0];
          const double t = a.delay_int + a.delay_frac / 256.0;
          long best = 0;
          double best_error = 1e9;
          for (long slot = 0; slot < 200; ++slot) {
            const double error = std::fabs(std::remainder(channel.instant(slot * 512) - t, 65536.0));
            if (std::fabs(channel.instant(slot * 512) - k) < 32768 && error < best_error) {
              best_error = error;
              best = slot;
            }
          }
          const double timing = std::remainder(t - channel.instant(best * 512), 65536.0);
          const double freq_error = a.freq * kSampleRate / 4294967296.0 - f;
          worst_timing = std::max(worst_timing, std::fabs(timing));
          if (std::fabs(freq_error) > 5000) {
            ++wrong_alias;
            std::printf("  wrong alias: link %d, %.0f Hz, error %.0f Hz, timing %+.3f\n", link, f, freq_error, timing);
          } else {
            ++right_alias;
            timing_square += timing * timing;
            freq_square += freq_error * freq_error;
          }
          if (std::fabs(timing) > 0.5) ++late_timing;
          if (a.frame_slot != channel.frame_slot(best)) ++wrong_frame;
        }
        if (!found) ++missing;
        ++total;
      }
    }
  }
  std::printf("monte carlo: %d acquisitions at 4.8 dB and %+.1f ppm, %d not acquired in 100 slots, %d wrong alias, "
              "%d timing beyond 0.5 sample (worst %.3f), %d wrong frame slot\n",
              total, delay_rate_ppm, missing, wrong_alias, late_timing, worst_timing, wrong_frame);
  if (right_alias)
    std::printf("  right alias: timing %.3f sample rms, frequency %.1f Hz rms\n", std::sqrt(timing_square / right_alias),
                std::sqrt(freq_square / right_alias));
  return (missing || wrong_alias || wrong_frame) ? 1 : 0;
}

}  // namespace

// CASE FILE
// One case per line: a name, then key value pairs. Fields not given keep the defaults below.
std::vector<Case> read_cases(const std::string& path, bool rate_checks) {
  std::ifstream file(path);
  if (!file) {
    std::printf("FAIL cannot read %s\n", path.c_str());
    std::exit(1);
  }
  std::vector<Case> list;
  std::string text;
  int number = 0;
  while (std::getline(file, text)) {
    ++number;
    if (text.empty() || text[0] == '#') continue;
    std::istringstream words(text);
    Case c{"", 0, 0, 1000.5, 0, 3000, 0, 4.8, 10, 12, 2600, 2600, 0, 720};
    c.rate_case = rate_checks;
    c.from_file = true;
    words >> c.name;
    std::string key;
    while (words >> key) {
      double value = 0;
      if (!(words >> value)) {
        std::printf("FAIL %s:%d: no value for %s\n", path.c_str(), number, key.c_str());
        std::exit(1);
      }
      if (key == "freq") c.freq = value;
      else if (key == "freq_rate") c.freq_rate = value;
      else if (key == "delay") c.delay = value;
      else if (key == "delay_rate_ppm") c.delay_rate = value * 1e-6;
      else if (key == "es_n0_db") c.es_n0_db = value;
      else if (key == "meas_snr_db") c.meas_snr_db = value;
      else if (key == "d1") c.d1 = int(value);
      else if (key == "d2") c.d2 = int(value);
      else if (key == "link") c.link = int(value);
      else if (key == "run_slots") c.run_slots = int(value);
      else if (key == "seed") c.seed = unsigned(value);
      else if (key == "early") c.early = int(value);
      else if (key == "off_first") c.off.push_back({int(value), int(value)});
      else if (key == "off_last" && !c.off.empty()) c.off.back()[1] = int(value);
      else if (key == "change_slot") c.rate_changes.push_back({int(value), 0.0, 0});
      else if (key == "change_rate" && !c.rate_changes.empty()) c.rate_changes.back().rate = value;
      else if (key == "change_settle" && !c.rate_changes.empty()) c.rate_changes.back().settle = int(value);
      else if (key == "timing_window") c.timing_window = std::max(0, int(value));
      else {
        std::printf("FAIL %s:%d: unknown key %s\n", path.c_str(), number, key.c_str());
        std::exit(1);
      }
    }
    list.push_back(c);
  }
  return list;
}

int main(int argc, char** argv) {
  if (argc > 2 && std::string(argv[1]) == "--monte-carlo")
    return monte_carlo(std::atoi(argv[2]), argc > 3 ? std::atof(argv[3]) : 0.0);
  std::vector<Case> cases = {
      {"acq_plus25k", 25000, 0, 1234.3, 0, 4000, 0, 4.8, 4.8, 12, 2600, 2600, 0, 400},
      {"acq_minus25k", -25000, 0, 777.8, 0, 4000, 0, 4.8, 4.8, 12, 2600, 2600, 1, 400},
      {"acq_near9k77", 9760, 0, 300.6, 0, 4000, 0, 4.8, 4.8, 12, 2600, 2600, 2, 400},
      {"acq_near19k5", 19500, 0, 1900.1, 0, 4000, 0, 4.8, 4.8, 12, 2600, 2600, 3, 400},
      {"track_drift", -12345, 300, 512.25, 2e-6, 3000, 0.5, 16, 16, 4, 2600, 6000, 1, 400},
      {"short_frame", 5000, 0, 100.0, 0, 2000, 0, 10, 10, 1, 3000, 3000, 2, 400},
      {"fade_reacquire", -7000, 0, 1500.5, 0, 3000, 0, 12, 12, 6, 2600, 2600, 0, 400, {{150, 200}}},
      {"burst_then_link", 15000, 0, 800.2, 0, 3000, 0, 12, 12, 3, 2600, 2600, 3, 300, {{0, 12}, {18, 40}}},
      {"pass_select", 3000, 100, 640.7, 1e-6, 3000, 0, 16, 16, 12, 2600, 2600, 1, 400, {}, 0, {-9, -3, 0}, 250},
      {"enable_toggle", -15000, 0, 1111.1, 0, 3000, 0, 14, 14, 8, 2600, 2600, 2, 400, {}, 0, {0, 0, 0}, -1, {150, 160}},
      // A track restarted 1,950 samples early has its next step due before the restart's program
      // halts, so that step is taken at the first pass 2 strobe after the halt.
      {"event_after_halt", -3000, 0, 900.4, 0, 3000, 0, 12, 8, 12, 2600, 2600, 0, 600, {}, 0, {0, 0, 0}, -1,
       {-1, -1}, 1950},
  };
  const char* only = argc > 1 ? argv[1] : nullptr;
  if (argc > 2 && (std::string(argv[1]) == "--cases" || std::string(argv[1]) == "--delay-cases")) {
    // Delay-rate cases take the checks of the built-in cases, without the Doppler-rate ones.
    cases = read_cases(argv[2], std::string(argv[1]) == "--cases");
    only = argc > 3 ? argv[3] : nullptr;
  }

#ifndef MODEL_ONLY
  Verilated::commandArgs(argc, argv);
#endif

  int failures = 0, runs = 0;
  for (const Case& c : cases) {
    if (only && c.name != only) continue;
    ++runs;
    Channel channel(c);
    std::array<StandIn, 3> standin = {StandIn(c, channel, 0), StandIn(c, channel, 1), StandIn(c, channel, 2)};
    fsic::Estimator model(c.link);

#ifndef MODEL_ONLY
    auto dut = std::make_unique<Vestimator_harness>();
    dut->link = c.link;
    dut->rst = 1;
    dut->clk = 0;
    dut->eval();
    for (int k = 0; k < 4; ++k) { dut->clk = 1; dut->eval(); dut->clk = 0; dut->eval(); }
    dut->rst = 0;
#endif

    std::array<std::deque<fsic::DemodAssist>, 3> model_assist, rtl_assist;
    std::array<std::deque<fsic::RemodParam>, 2> model_param, rtl_param;
    [[maybe_unused]] long mismatches = 0, compared = 0;
    std::vector<fsic::RemodParam> params[2];
    std::vector<long> param_base[2];
    std::vector<long> param_time[2];  // composite sample at which each record left
    std::vector<long> track_starts;   // composite sample of every acquired assist
    std::string missed;               // failed checks of a rate case
    fsic::DemodAssist first_assist{};
    long assist_cycle = -1, pass3_start = -1;
    long acquire_pass3 = -1;
    int acquisitions = 0, losses = 0;

    const long offset3 = c.d1 + c.d2;
    const long total = offset3 + long(c.run_slots) * 2048;
    std::array<std::deque<fsic::DemodMeas>, 3> pending_meas;
    for (long cycle = 0; cycle < 2 * total; ++cycle) {
      const bool strobe = (cycle & 1) == 0;
      const long k = cycle / 2;
      std::array<fsic::SampleRecord, 3> in{};
      std::array<fsic::DemodMeas, 3> meas{};
      const long n_pass[3] = {k, k - c.d1, k - offset3};
      for (int p = 0; p < 3; ++p) {
        if (strobe && n_pass[p] >= 0) {
          const auto s = channel.sample(n_pass[p]);
          in[p] = {true, uint16_t(n_pass[p]), s[0], s[1]};
          fsic::DemodMeas m;
          if (standin[p].step(n_pass[p], m)) pending_meas[p].push_back(m);
        }
        // meas leave on the cycle between strobes
        if (!strobe && !pending_meas[p].empty()) {
          meas[p] = pending_meas[p].front();
          pending_meas[p].pop_front();
        }
      }
      if (pass3_start < 0 && in[2].strobe) pass3_start = k;

      const long slot3 = long(std::floor((n_pass[2] - c.delay) / 2048.0));
      const bool enable = !(slot3 >= c.disabled[0] && slot3 < c.disabled[1]);
      model.step(in, meas, enable, c.slots);
      for (int p = 0; p < 3; ++p) {
        if (model.assist[p].strobe) {
          model_assist[p].push_back(model.assist[p]);
          standin[p].assist(model.assist[p]);
          if (p == 0) ++(model.assist[p].acquired ? acquisitions : losses);
          if (p == 0 && model.assist[p].acquired) track_starts.push_back(k);
          if (p == 0 && model.assist[p].acquired && assist_cycle < 0) {
            assist_cycle = cycle;
            first_assist = model.assist[p];
            acquire_pass3 = n_pass[2];
          }
        }
      }
      for (int s = 0; s < 2; ++s) {
        if (model.param[s].strobe) {
          model_param[s].push_back(model.param[s]);
          params[s].push_back(model.param[s]);
          param_base[s].push_back(n_pass[s + 1]);
          param_time[s].push_back(k);
        }
      }

#ifndef MODEL_ONLY
      auto put_sample = [&](int p, uint32_t* word) {
        // sample_stream_t packed: strobe, index[15:0], i[17:0], q[17:0]
        uint64_t v = (uint64_t(in[p].strobe) << 52) | (uint64_t(in[p].index) << 36) |
                     (uint64_t(uint32_t(in[p].i) & 0x3ffff) << 18) | (uint64_t(uint32_t(in[p].q) & 0x3ffff));
        word[0] = uint32_t(v);
        word[1] = uint32_t(v >> 32);
      };
      put_sample(0, reinterpret_cast<uint32_t*>(&dut->pass1));
      put_sample(1, reinterpret_cast<uint32_t*>(&dut->pass2));
      put_sample(2, reinterpret_cast<uint32_t*>(&dut->pass3));
      auto put_meas = [&](const fsic::DemodMeas& m, VlWide<5>& w) {
        // demod_meas_t packed, 158 bits, strobe in the top bit
        std::array<uint32_t, 5> word{};
        int bit = 0;
        auto push = [&](uint64_t value, int width) {
          for (int b = 0; b < width; ++b, ++bit)
            if ((value >> b) & 1) word[bit / 32] |= 1u << (bit % 32);
        };
        push(m.locked, 1);
        push(m.snr, 16);
        push(uint32_t(m.freq), 32);
        push(m.phase, 32);
        push(uint32_t(m.pilot_q) & 0x3ffff, 18);
        push(uint32_t(m.pilot_i) & 0x3ffff, 18);
        push(m.frac, 8);
        push(m.index, 16);
        push(m.tag, 16);
        push(m.strobe, 1);
        for (int x = 0; x < 5; ++x) w[x] = word[x];
      };
      put_meas(meas[0], dut->meas1);
      put_meas(meas[1], dut->meas2);
      put_meas(meas[2], dut->meas3);
      dut->enable = enable;
      dut->slots_per_frame = c.slots;
      dut->clk = 1;
      dut->eval();

      auto field = [](const uint32_t* w, int low, int width) {
        uint64_t v = 0;
        for (int b = 0; b < width; ++b)
          if ((w[(low + b) / 32] >> ((low + b) % 32)) & 1) v |= uint64_t(1) << b;
        return v;
      };
      auto sext = [](uint64_t v, int width) { return int32_t(int64_t(v << (64 - width)) >> (64 - width)); };
      for (int p = 0; p < 3; ++p) {
        const uint32_t* w = p == 0 ? dut->assist1.data() : p == 1 ? dut->assist2.data() : dut->assist3.data();
        // demod_assist_t packed, 126 bits
        if (field(w, 125, 1)) {
          fsic::DemodAssist r;
          r.strobe = true;
          r.acquired = field(w, 124, 1);
          r.index = uint16_t(field(w, 108, 16));
          r.tag = uint16_t(field(w, 92, 16));
          r.frame_slot = uint8_t(field(w, 88, 4));
          r.delay_int = uint16_t(field(w, 72, 16));
          r.delay_frac = uint8_t(field(w, 64, 8));
          r.phase = uint32_t(field(w, 32, 32));
          r.freq = sext(field(w, 0, 32), 32);
          rtl_assist[p].push_back(r);
        }
      }
      for (int s = 0; s < 2; ++s) {
        const uint32_t* w = s == 0 ? dut->param1.data() : dut->param2.data();
        // remod_param_t packed, 194 bits
        if (field(w, 193, 1)) {
          fsic::RemodParam r;
          r.strobe = true;
          r.enable = field(w, 192, 1);
          r.index = uint16_t(field(w, 176, 16));
          r.tag = uint16_t(field(w, 160, 16));
          r.frame_slot = uint8_t(field(w, 156, 4));
          r.delay_int = uint16_t(field(w, 140, 16));
          r.delay_frac = uint8_t(field(w, 132, 8));
          r.phase = uint32_t(field(w, 100, 32));
          r.freq = sext(field(w, 68, 32), 32);
          r.rate = sext(field(w, 36, 32), 32);
          r.gain_i = sext(field(w, 18, 18), 18);
          r.gain_q = sext(field(w, 0, 18), 18);
          rtl_param[s].push_back(r);
        }
      }
      dut->clk = 0;
      dut->eval();

      for (int p = 0; p < 3; ++p) {
        while (!model_assist[p].empty() && !rtl_assist[p].empty()) {
          ++compared;
          if (!same(model_assist[p].front(), rtl_assist[p].front())) {
            if (mismatches < 6)
              std::printf("  MISMATCH assist[%d]\n    model %s\n    rtl   %s\n", p, text(model_assist[p].front()).c_str(),
                          text(rtl_assist[p].front()).c_str());
            ++mismatches;
          }
          model_assist[p].pop_front();
          rtl_assist[p].pop_front();
        }
      }
      for (int s = 0; s < 2; ++s) {
        while (!model_param[s].empty() && !rtl_param[s].empty()) {
          ++compared;
          if (!same(model_param[s].front(), rtl_param[s].front())) {
            if (mismatches < 6)
              std::printf("  MISMATCH param[%d]\n    model %s\n    rtl   %s\n", s, text(model_param[s].front()).c_str(),
                          text(rtl_param[s].front()).c_str());
            ++mismatches;
          }
          model_param[s].pop_front();
          rtl_param[s].pop_front();
        }
      }
#else
      for (auto& q : model_assist) q.clear();
      for (auto& q : model_param) q.clear();
#endif
    }

#ifndef MODEL_ONLY
    dut->final();
    const unsigned after_halt[4] = {
        dut->rootp->estimator_harness__DOT__links__BRA__0__KET____DOT__unit__DOT__events_after_halt,
        dut->rootp->estimator_harness__DOT__links__BRA__1__KET____DOT__unit__DOT__events_after_halt,
        dut->rootp->estimator_harness__DOT__links__BRA__2__KET____DOT__unit__DOT__events_after_halt,
        dut->rootp->estimator_harness__DOT__links__BRA__3__KET____DOT__unit__DOT__events_after_halt};
#endif
    bool ok = true;
    std::printf("%s: f=%.0f Hz rate=%.0f Hz/s Es/N0=%.1f dB slots=%d D1=%d D2=%d link=%d\n", c.name.c_str(), c.freq,
                c.freq_rate, c.es_n0_db, c.slots, c.d1, c.d2, c.link);
#ifndef MODEL_ONLY
    long left = 0;
    for (auto& q : model_assist) left += long(q.size());
    for (auto& q : rtl_assist) left += long(q.size());
    for (auto& q : model_param) left += long(q.size());
    for (auto& q : rtl_param) left += long(q.size());
    std::printf("  rtl against model: %ld records compared, %ld mismatches, %ld unmatched\n", compared, mismatches, left);
    if (mismatches || left > 2 || compared == 0) {
      ok = false;
      missed += " bitexact;";
    }
    if (c.early != 0 && !c.rate_case && after_halt[c.link] == 0) ok = false;
    if (c.from_file) {
      std::printf("  track steps: %u, longest %u cycles from launch to the stage 1 record, %u launches before the "
                  "previous record\n", dut->step_count, dut->step_longest, dut->step_unwritten);
      if (dut->step_count == 0 || dut->step_longest > kStepCycles || dut->step_unwritten != 0) {
        ok = false;
        missed += " stage 1 record within 508 cycles of its launch;";
      }
    }
#endif
    std::printf("  %d acquisitions, %d losses\n", acquisitions, losses);
    if (c.early != 0) {
      if (acquisitions < 1 || losses > acquisitions) ok = false;
    } else {
      const int expected = c.rate_case ? 1 + int(c.off.size())
                                       : (c.name == "fade_reacquire" || c.name == "enable_toggle") ? 2 : 1;
      if (acquisitions != expected || losses != expected - 1) {
        ok = false;
        missed += " acquisitions;";
      }
    }
    if (assist_cycle < 0) {
      std::printf("  acquisition: none\n");
      ok = false;
      missed += " acquisition;";
    } else {
      const long acquire_samples = acquire_pass3 - 0;
      const double t = first_assist.delay_int + first_assist.delay_frac / 256.0;
      long best = 0;
      double best_error = 1e9;
      for (long slot = 0; slot < 4096; ++slot) {
        if (std::fabs(channel.instant(slot * 512) - acquire_pass3) >= 32768) continue;
        const double error = std::fabs(std::remainder(channel.instant(slot * 512) - t, 65536.0));
        if (error < best_error) { best_error = error; best = slot; }
      }
      const double timing_error = std::remainder(t - channel.instant(best * 512), 65536.0);
      const double freq_error = first_assist.freq * kSampleRate / 4294967296.0 - channel.freq_at(acquire_pass3);
      const bool frame_ok = first_assist.frame_slot == channel.frame_slot(best);
      std::printf("  acquisition: %.3f ms of pass-3 input (%ld samples), assist applies %.3f ms later\n",
                  acquire_samples / kSampleRate * 1e3, acquire_samples,
                  (int16_t(uint16_t(first_assist.index - uint16_t(acquire_pass3)))) / kSampleRate * 1e3);
      std::printf("  assist: timing error %+.3f samples, frequency error %+.1f Hz, frame slot %d (%s)\n", timing_error,
                  freq_error, first_assist.frame_slot, frame_ok ? "right" : "WRONG");
      if (std::fabs(timing_error) > 1.0 || std::fabs(freq_error) > 500 || !frame_ok) {
        ok = false;
        missed += " assist within one sample and 500 Hz with the right frame slot;";
      }
    }
    // Expected rms of the gain and phase error for the loop gains that the stand-in's SNR selects: the
    // steady-state covariance of the phase, advance and rate loop (a posteriori for stage 2, one slot
    // ahead for stage 1) plus the gain filter's, with per-block noise 1 / (64 Es/N0) in each of phase
    // and relative gain.
    double loop_noise[2];
    {
      // The track takes the better of passes 1 and 2.
      const double snr_db = c.meas_snr_db + std::max(c.pass_snr_offset[0], c.pass_snr_offset[1]);
      const double snr = std::pow(10.0, snr_db / 10), noise = 1.0 / (64 * snr);
      const bool high = snr_db >= 14, middle = snr_db >= 11;
      const double k[3] = {0.5, high ? 0.5 : (middle ? 0.25 : 1.0 / 256), 1.0 / 16384};
      const double gain = high ? 0.5 : 0.25;
      const double a[3][3] = {{1, 1, 0.5}, {0, 1, 1}, {0, 0, 1}};
      double p[3][3] = {}, q[3][3] = {};
      for (int n = 0; n < 4000; ++n) {
        double t[3][3] = {};
        for (int i = 0; i < 3; ++i)
          for (int j = 0; j < 3; ++j)
            for (int l = 0; l < 3; ++l) t[i][j] += a[i][l] * p[l][j];
        for (int i = 0; i < 3; ++i)
          for (int j = 0; j < 3; ++j) {
            q[i][j] = 0;
            for (int l = 0; l < 3; ++l) q[i][j] += t[i][l] * a[j][l];
          }
        for (int i = 0; i < 3; ++i)
          for (int j = 0; j < 3; ++j)
            p[i][j] = q[i][j] - k[i] * q[0][j] - k[j] * q[i][0] + k[i] * k[j] * (q[0][0] + noise);
      }
      const double gain_variance = gain / (2 - gain) * noise;
      loop_noise[0] = 100 * std::sqrt(q[0][0] + gain_variance);
      loop_noise[1] = 100 * std::sqrt(p[0][0] + gain_variance);
    }
    // RATE OF THE RECORDS
    // The first record of every track carries no rate, and the rms rate error of the enabled records
    // after the settling of their class is within 3 times the class's rate noise.
    const RateNoise* rate_noise = nullptr;
    std::vector<bool> in_window[2];
    if (c.rate_case) {
      const double snr_db = c.meas_snr_db + std::max(c.pass_snr_offset[0], c.pass_snr_offset[1]);
      for (const auto& entry : kRateNoise)
        if (std::fabs(entry.snr_db - snr_db) < 0.01) rate_noise = &entry;
      if (rate_noise == nullptr) {
        ok = false;
        missed += " no rate noise figure at this SNR;";
      }
    }
    for (int s = 0; s < 2 && rate_noise != nullptr; ++s) {
      long first_with_rate = 0, checked = 0, outside = 0;
      double worst = 0, sum = 0, square = 0;
      for (long start : track_starts) {
        size_t k = 0;
        while (k < params[s].size() && param_time[s][k] <= start) ++k;
        if (k == params[s].size() || params[s][k].rate != 0) ++first_with_rate;
      }
      in_window[s].assign(params[s].size(), false);
      for (size_t k = 0; k < params[s].size(); ++k) {
        const fsic::RemodParam& r = params[s][k];
        if (!r.enable) continue;
        long start = -1;
        for (long candidate : track_starts)
          if (candidate < param_time[s][k]) start = candidate;
        const long base = param_base[s][k];
        const double x = double(base + int16_t(uint16_t(r.index - uint16_t(base))));
        if (start < 0 || !channel.settled(x, rate_noise->settle_slots, double(start)) || channel.amplitude(x) == 0) continue;
        in_window[s][k] = true;
        const double error = r.rate * kRateLsb - channel.rate_at(x);
        worst = std::max(worst, std::fabs(error));
        sum += error;
        square += error * error;
        outside += std::fabs(error) > 3 * rate_noise->rate_hz_s;
        ++checked;
      }
      const double rms = checked ? std::sqrt(square / checked) : 0.0;
      std::printf("  stage %d rate: %zu track starts, %ld first records with a rate, %ld settled records, error %.0f Hz/s "
                  "rms (%.2f sigma), mean %+.0f, worst %.0f, %ld beyond 3 x %.0f Hz/s\n",
                  s + 1, track_starts.size(), first_with_rate, checked, rms, rms / rate_noise->rate_hz_s,
                  checked ? sum / checked : 0.0, worst, outside, rate_noise->rate_hz_s);
      if (first_with_rate) {
        ok = false;
        missed += " first record of a track without rate;";
      }
      if (checked < 40 || rms > 3 * rate_noise->rate_hz_s) {
        ok = false;
        missed += " rate within 3 sigma of the channel;";
      }
    }

    Errors errors[2];
    for (int s = 0; s < 2; ++s) {
      for (size_t k = 0; k < params[s].size(); ++k)
        if (params[s][k].enable && (!c.rate_case || (!in_window[s].empty() && in_window[s][k])))
          errors[s].add(channel, params[s][k], param_base[s][k]);
      const size_t skip = c.rate_case ? 0 : 120;
      const double ph = Errors::rms(errors[s].phase_deg, skip), ti = Errors::rms(errors[s].timing_pct, skip);
      const double ga = Errors::rms(errors[s].gain_pct, skip), fr = Errors::rms(errors[s].freq_hz, skip);
      const double combined = std::sqrt(ga * ga + std::pow(ph * kPi / 180 * 100, 2));
      std::printf("  stage %d: %zu enabled records, rms after %zu: phase %.3f deg, timing %.3f %% symbol, gain %.3f %%, "
                  "gain and phase %.3f %% (loop noise %.3f %%), freq %.1f Hz\n",
                  s + 1, errors[s].phase_deg.size(), skip, ph, ti, ga, combined, loop_noise[s], fr);
      const bool noise_checked = c.rate_case ? c.early == 0 : c.off.empty() && c.meas_snr_db >= 10;
      if (noise_checked && (errors[s].phase_deg.size() <= skip || !(combined < 1.25 * loop_noise[s]) || !(ti < 0.5))) {
        ok = false;
        missed += " record noise within the loop noise of its class;";
      }
    }

    // TIMING FROM THE TRACK START
    // Every run of timing_window consecutive enabled records, from the first, keeps the rms timing error below
    // 0.5 % of a symbol. A track that starts off the delay ramp fails here long before the settled window.
    for (int s = 0; s < 2 && c.timing_window > 0; ++s) {
      Errors all;
      for (size_t k = 0; k < params[s].size(); ++k)
        if (params[s][k].enable) all.add(channel, params[s][k], param_base[s][k]);
      const size_t span = size_t(c.timing_window), count = all.timing_pct.size();
      double worst = -1;
      size_t worst_first = 0;
      for (size_t first = 0; first + span <= count; ++first) {
        double square = 0;
        for (size_t k = first; k < first + span; ++k) square += all.timing_pct[k] * all.timing_pct[k];
        const double rms = std::sqrt(square / double(span));
        if (rms > worst) {
          worst = rms;
          worst_first = first;
        }
      }
      std::printf("  stage %d timing from the first enabled record: %zu records, worst rms over %zu of them %.3f %% "
                  "symbol from record %zu\n", s + 1, count, span, worst, worst_first);
      if (count < span || !(worst < 0.5)) {
        ok = false;
        missed += " timing within 0.5 % of a symbol from the track start;";
      }
    }

    if (c.from_file)
      std::printf("%s %s%s\n", ok ? "PASS" : "FAIL", c.name.c_str(), ok ? "" : (":" + missed).c_str());
    else
      std::printf("  %s\n", ok ? "PASS" : "FAIL");
    if (!ok) ++failures;
  }
  std::printf("%d passed, %d failed\n", runs - failures, failures);
  return failures ? 1 : 0;
}
