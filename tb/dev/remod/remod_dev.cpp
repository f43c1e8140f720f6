#include <array>
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vremod_dev_top.h"
#include "fsic/remodulator.hpp"
#include "fsic/sequences.hpp"
#include "fsic/subtractor.hpp"
#include "verilated.h"

#ifndef DEV_LINK
#error "DEV_LINK must match the LINK parameter of remod_dev_top"
#endif

namespace {

using Complex = std::complex<double>;

constexpr int kResetCycles = 8;
constexpr int kSymbolVisible = 6;  // symbols up to this many cycles after a request are seen by it
constexpr int kParamVisible = 5;

struct Stimulus {
  bool reset = false;
  bool symbol = false;
  fsic::SymbolRecord s;
  bool param = false;
  fsic::RemodParam p;
  bool request = false;
  uint16_t index = 0;
  bool enable = true;
  bool pilot_only = false;
};

int32_t wrap18(int64_t value) { return fsic::sign_extend(value, 18); }

class Bench {
 public:
  // Every timeline starts once the buffer clear after the power-up reset is over
  Bench() : top_(new Vremod_dev_top) {
    top_->rst = 1;
    for (int k = 0; k < kResetCycles; ++k) tick();
    top_->rst = 0;
    for (int k = 0; k < fsic::kRemodClearCycles; ++k) tick();
  }
  ~Bench() { top_->final(); }

  Vremod_dev_top& top() { return *top_; }

  // Applies this cycle's inputs at the rising edge; outputs then show the next cycle's values.
  void tick() {
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
  }

 private:
  std::unique_ptr<Vremod_dev_top> top_;
};

void drive_remodulator(Vremod_dev_top& top, const Stimulus& in) {
  top.symbol_strobe = in.symbol;
  top.symbol_tag = in.s.tag;
  top.symbol_frame_slot = in.s.frame_slot & 0xF;
  top.symbol_soft_i = static_cast<uint8_t>(in.s.soft_i) & 0xF;
  top.symbol_soft_q = static_cast<uint8_t>(in.s.soft_q) & 0xF;
  top.symbol_locked = in.s.locked;
  top.param_strobe = in.param;
  top.param_enable = in.p.enable;
  top.param_index = in.p.index;
  top.param_tag = in.p.tag;
  top.param_frame_slot = in.p.frame_slot & 0xF;
  top.param_delay_int = in.p.delay_int;
  top.param_delay_frac = in.p.delay_frac;
  top.param_phase = in.p.phase;
  top.param_freq = static_cast<uint32_t>(in.p.freq);
  top.param_rate = static_cast<uint32_t>(in.p.rate);
  top.param_gain_i = static_cast<uint32_t>(in.p.gain_i) & 0x3FFFF;
  top.param_gain_q = static_cast<uint32_t>(in.p.gain_q) & 0x3FFFF;
  top.enable = in.enable;
  top.pilot_only = in.pilot_only;
  top.request_strobe = in.request;
  top.request_index = in.index;
}

struct Expected {
  long cycle;
  fsic::RemodOutput out;
};

struct RemodResult {
  long resets = 0;
  long dropped = 0;  // symbols that came during a buffer clear
  long compared = 0;
  long mismatches = 0;
  long late = 0;
  long nonzero = 0;
  std::vector<std::pair<uint16_t, Complex>> rtl;
  std::vector<std::pair<uint16_t, Complex>> model;
  std::vector<bool> rtl_late;
  std::vector<std::pair<uint32_t, uint64_t>> oscillator;  // phase and frequency accumulator of each request
  std::vector<std::pair<uint32_t, uint64_t>> model_oscillator;
};

// Runs the timeline through the RTL and the model, and compares every remodulated sample.
RemodResult run_remodulator(const std::vector<Stimulus>& timeline, bool verbose) {
  Bench bench;
  fsic::Remodulator model(DEV_LINK, 1);
  RemodResult result;
  std::deque<Expected> expected;
  const long total = static_cast<long>(timeline.size()) + 64;
  long release = -fsic::kRemodClearCycles;  // first cycle after the last reset

  for (long t = 0; t < total; ++t) {
    const Stimulus idle;
    const Stimulus& in = t < static_cast<long>(timeline.size()) ? timeline[t] : idle;
    drive_remodulator(bench.top(), in);
    bench.top().rst = in.reset;
    bench.tick();

    // A reset drops the requests in flight and everything the model has not yet taken
    if (in.reset && (t == 0 || !timeline[t - 1].reset)) {
      model.reset();
      expected.clear();
      ++result.resets;
    }
    if (in.reset) release = t + 1;

    // MODEL IN RTL ORDER
    // A symbol that arrives while the buffer is being cleared is not taken
    if (in.symbol && !in.reset) {
      if (t - release >= fsic::kRemodClearCycles)
        model.push_symbol(in.s, in.pilot_only);
      else
        ++result.dropped;
    }
    if (t >= kSymbolVisible - kParamVisible) {
      const long p = t - (kSymbolVisible - kParamVisible);
      if (p < static_cast<long>(timeline.size()) && timeline[p].param) model.push_param(timeline[p].p);
    }
    if (t >= kSymbolVisible) {
      const long c = t - kSymbolVisible;
      if (c < static_cast<long>(timeline.size()) && timeline[c].request) {
        fsic::RemodRequest request;
        request.strobe = true;
        request.index = timeline[c].index;
        expected.push_back({c + fsic::kRemodLatency - 1, model.request(request, timeline[c].enable)});
        result.model_oscillator.push_back({model.phase_accumulator(), model.frequency_accumulator()});
      }
    }

    // COMPARE
    auto& top = bench.top();
    if (top.osc_strobe) result.oscillator.push_back({top.osc_phase, top.osc_freq});
    if (top.remod_strobe) {
      if (expected.empty() || expected.front().cycle != t) {
        std::printf("FAIL remodulated sample at cycle %ld with no request %d cycles before\n", t + 1, fsic::kRemodLatency);
        ++result.mismatches;
        continue;
      }
      const fsic::RemodOutput want = expected.front().out;
      expected.pop_front();
      const int32_t got_i = wrap18(top.remod_i);
      const int32_t got_q = wrap18(top.remod_q);
      const bool same = top.remod_index == want.sample.index && got_i == want.sample.i && got_q == want.sample.q &&
                        static_cast<bool>(top.late_event) == want.late_event;
      ++result.compared;
      result.late += want.late_event;
      if (std::getenv("REMOD_DEV_TRACE") && result.compared % 250 == 0) {
        std::printf("trace index %u late %d value %d %d\n", want.sample.index, want.late_event ? 1 : 0,
                    want.sample.i, want.sample.q);
      }
      result.nonzero += (want.sample.i != 0 || want.sample.q != 0);
      result.rtl.push_back({top.remod_index, Complex(got_i, got_q)});
      result.rtl_late.push_back(top.late_event);
      result.model.push_back({want.sample.index, Complex(want.sample.i, want.sample.q)});
      if (!same) {
        ++result.mismatches;
        if (verbose && result.mismatches <= 10) {
          std::printf("MISMATCH index %u: rtl %d %d late %d, model %d %d late %d\n", want.sample.index, got_i, got_q,
                      static_cast<int>(top.late_event), want.sample.i, want.sample.q, want.late_event ? 1 : 0);
        }
      }
    } else if (!expected.empty() && expected.front().cycle == t) {
      std::printf("FAIL no remodulated sample %d cycles after the request for index %u\n", fsic::kRemodLatency,
                  expected.front().out.sample.index);
      expected.pop_front();
      ++result.mismatches;
    }
  }
  if (!expected.empty()) {
    std::printf("FAIL %zu requests never answered\n", expected.size());
    result.mismatches += static_cast<long>(expected.size());
  }
  return result;
}

// LINK TIMELINE
// Symbols come one per 8 cycles from tag kStartTag, which is the first symbol of a frame.
constexpr uint16_t kStartTag = 100 * 512;
constexpr int kSlotsPerFrame = 3;
constexpr uint16_t kFirstIndex = 1000;
constexpr int kLeadSamples = 100;  // pulse peak of the first symbol, samples after the first request index
constexpr long kResetRequest = 20000;  // the reset starts where this request would have been

fsic::SymbolRecord make_symbol(long number, std::mt19937& random, bool hard) {
  fsic::SymbolRecord s;
  s.strobe = true;
  s.tag = static_cast<uint16_t>(kStartTag + number);
  s.frame_slot = static_cast<uint8_t>(((s.tag >> 9) - (kStartTag >> 9)) % kSlotsPerFrame);
  s.pilot = (s.tag & 0x1FF) < 32;
  s.locked = true;
  if (hard) {
    s.soft_i = (random() & 1) ? 7 : -7;
    s.soft_q = (random() & 1) ? 7 : -7;
  } else {
    s.soft_i = static_cast<int8_t>(static_cast<int>(random() % 15) - 7);
    s.soft_q = static_cast<int8_t>(static_cast<int>(random() % 15) - 7);
  }
  return s;
}

fsic::RemodParam make_param(uint16_t index, long reference_symbol, double peak, uint32_t phase, int32_t freq,
                            int32_t rate, int32_t gain_i, int32_t gain_q, bool enable) {
  fsic::RemodParam p;
  p.strobe = true;
  p.enable = enable;
  p.index = index;
  p.tag = static_cast<uint16_t>(kStartTag + reference_symbol);
  p.frame_slot = static_cast<uint8_t>(((p.tag >> 9) - (kStartTag >> 9)) % kSlotsPerFrame);
  const double whole = std::floor(peak);
  p.delay_int = static_cast<uint16_t>(static_cast<long>(whole) & 0xFFFF);
  p.delay_frac = static_cast<uint8_t>(std::lround((peak - whole) * 256.0) & 0xFF);
  p.phase = phase;
  p.freq = freq;
  p.rate = rate;
  p.gain_i = gain_i;
  p.gain_q = gain_q;
  return p;
}

void put_param(std::vector<Stimulus>& timeline, long cycle, const fsic::RemodParam& p) {
  while (timeline[cycle].param) ++cycle;
  timeline[cycle].param = true;
  timeline[cycle].p = p;
}

// Cycle of the request that names index, which must come exactly once
long request_cycle(const std::vector<Stimulus>& timeline, uint16_t index) {
  long found = -1;
  for (long t = 0; t < static_cast<long>(timeline.size()); ++t) {
    if (!timeline[t].request || timeline[t].index != index) continue;
    if (found >= 0) throw std::runtime_error("request index named twice");
    found = t;
  }
  if (found < 0) throw std::runtime_error("request index not named");
  return found;
}

// A record that must arrive in exactly this cycle
void put_param_exact(std::vector<Stimulus>& timeline, long cycle, const fsic::RemodParam& p) {
  if (timeline[cycle].param) throw std::runtime_error("two records in one cycle");
  timeline[cycle].param = true;
  timeline[cycle].p = p;
}

// Request k at cycle 40 + 2k names index kFirstIndex + k, symbol j arrives at cycle 8j + 3.
std::vector<Stimulus> bit_exact_timeline() {
  std::mt19937 random(7);
  const long requests = 30000;
  std::vector<Stimulus> timeline(40 + 2 * requests + 200);
  const double peak0 = kFirstIndex + kLeadSamples + 0.2148;

  // SYMBOLS
  // A gap of 40 tags, a stall of 1,000 cycles with catch-up at twice the rate, hard codes in
  // every third slot, slots 2 and 10 unlocked, and pilot-only mode over 2,000 symbols, which
  // covers slot 10.
  for (long j = 0; 8 * j + 3 < static_cast<long>(timeline.size()); ++j) {
    if (j >= 1500 && j < 1540) continue;
    long when = 8 * j + 3;
    if (j >= 3000) when = std::max(when, 8 * 3000 + 3 + 1000 + 4 * (j - 3000));
    if (when >= static_cast<long>(timeline.size())) break;
    const bool hard = ((j / 512) % 3) == 1;
    timeline[when].symbol = true;
    timeline[when].s = make_symbol(j, random, hard);
    timeline[when].s.locked = j / 512 != 2 && j / 512 != 10;
    timeline[when].pilot_only = j >= 4000 && j < 6000;
  }
  for (std::size_t t = 1; t < timeline.size(); ++t) {
    if (!timeline[t].symbol) timeline[t].pilot_only = timeline[t - 1].pilot_only;
  }

  // RESET IN MID-TRAFFIC
  // Traffic stops 40 cycles ahead, and a symbol, a request and a record come in the first
  // cycle after the reset ends. The symbol and the next 255 fall in the buffer clear.
  const long reset_cycle = 40 + 2 * kResetRequest;
  for (long t = reset_cycle - 40; t < reset_cycle + kResetCycles; ++t) {
    timeline[t].symbol = false;
    timeline[t].reset = t >= reset_cycle;
  }
  const long after_reset = reset_cycle + kResetCycles;
  timeline[after_reset].symbol = true;
  timeline[after_reset].s = make_symbol((after_reset - 3) / 8 + 1, random, false);
  timeline[after_reset].pilot_only = false;
  for (long t = after_reset + 1; t < after_reset + 8; ++t) timeline[t].symbol = false;

  // REQUESTS
  // Consecutive indexes, a pause of 100 samples, then a jump back of 300 in the index.
  uint16_t index = kFirstIndex;
  for (long k = 0; k < requests; ++k) {
    const long when = 40 + 2 * k;
    if (k >= 7000 && k < 7100) continue;
    if (k >= kResetRequest - 20 && k < kResetRequest + kResetCycles / 2) {
      ++index;
      continue;
    }
    if (k == 7100) index = static_cast<uint16_t>(index - 300);
    timeline[when].request = true;
    timeline[when].index = index;
    timeline[when].enable = !(index >= 4000 && index < 4200);
    ++index;
  }

  // PARAMETERS
  // Start, a change of delay, phase, frequency, rate and gain at index 6000, a disabled span,
  // a delay jump of -37.3 samples, and two records queued together.
  put_param(timeline, 5, make_param(kFirstIndex, 0, peak0, 0x12345678, 1321528, 0, 1800, -700, true));
  put_param(timeline, 2 * (5800 - kFirstIndex) + 40,
            make_param(6000, 1200, peak0 + 4 * 1200 + 1.3711, 0x9ABCDEF0, -2100000, -3000, -2500, 1200, true));
  put_param(timeline, 2 * (8900 - kFirstIndex) + 40,
            make_param(9000, 1200, peak0 + 4 * 1200 + 1.3711, 0x11111111, 800000, 0, 2000, 0, false));
  put_param(timeline, 2 * (9400 - kFirstIndex) + 40,
            make_param(9500, 1200, peak0 + 4 * 1200 - 35.9297, 0x2468ACE0, 800000, 2500, 2000, 300, true));
  put_param(timeline, 2 * (11500 - kFirstIndex) + 40,
            make_param(12000, 2500, peak0 + 4 * 2500 - 35.5, 0x7FFFFFFF, -40000, 0, -131072, 131071, true));
  put_param(timeline, 2 * (11500 - kFirstIndex) + 40,
            make_param(12500, 2500, peak0 + 4 * 2500 - 35.0117, 0x00000000, 40000, 100000, 30000, -30000, true));
  // Records that arrive in the cycle the head is taken, first with two waiting (index 12000)
  // and then with one (index 12800), so that each moves in behind the one taken
  put_param_exact(timeline, request_cycle(timeline, 12000) + kSymbolVisible,
                  make_param(12800, 2500, peak0 + 4 * 2500 - 34.75, 0x13572468, 60000, -50000, -20000, 25000, true));
  put_param_exact(timeline, request_cycle(timeline, 12800) + kSymbolVisible,
                  make_param(13200, 2500, peak0 + 4 * 2500 - 34.5, 0x0F0F0F0F, -60000, 0, 12000, 9000, true));
  put_param(timeline, after_reset,
            make_param(timeline[after_reset].index, 2500, peak0 + 4 * 2500 - 35.0117, 0x40000000, 40000, 0, 30000,
                       -30000, true));
  return timeline;
}

// FLOATING-POINT REFERENCE LINK
double rrc(double t) {
  const double b = 0.25;
  if (std::fabs(t) < 1e-12) return 1.0 - b + 4.0 * b / M_PI;
  if (std::fabs(std::fabs(4.0 * b * t) - 1.0) < 1e-12) {
    return b / std::sqrt(2.0) * ((1 + 2 / M_PI) * std::sin(M_PI / (4 * b)) + (1 - 2 / M_PI) * std::cos(M_PI / (4 * b)));
  }
  return (std::sin(M_PI * t * (1 - b)) + 4 * b * t * std::cos(M_PI * t * (1 + b))) / (M_PI * t * (1 - (4 * b * t) * (4 * b * t)));
}

// Line symbols of pilot-only data, written from the frame format rather than taken from the model
std::vector<Complex> known_symbols(int link, long count, int slots_per_frame) {
  std::vector<Complex> symbols(count);
  uint32_t state = 0;
  for (long j = 0; j < count; ++j) {
    const long slot = j / 512;
    const int position = static_cast<int>(j % 512);
    const bool frame_start_slot = slot % slots_per_frame == 0;
    int bit_i = 0;
    int bit_q = 0;
    if (position < 32) {
      const uint64_t word = frame_start_slot ? fsic::kFrameStartPilot[link] : fsic::kRegularPilot[link];
      bit_i = (word >> (2 * position)) & 1;
      bit_q = (word >> (2 * position + 1)) & 1;
    } else {
      if (position == 32 && frame_start_slot) state = fsic::kScramblerSeed[link];
      for (int b = 0; b < 2; ++b) {
        const int out = ((state >> 14) ^ (state >> 13)) & 1;
        state = ((state << 1) | out) & 0x7FFF;
        (b == 0 ? bit_i : bit_q) = out;
      }
    }
    symbols[j] = Complex(bit_i ? -1.0 : 1.0, bit_q ? -1.0 : 1.0);
  }
  return symbols;
}

struct SuppressionCase {
  double peak;
  uint32_t phase;
  int32_t freq;
  int32_t rate;
  int32_t gain_i;
  int32_t gain_q;
};

struct Suppression {
  double rtl_db = 0;
  double model_db = 0;
  long samples = 0;
  long mismatches = 0;
  long late = 0;
};

Suppression run_suppression(const SuppressionCase& setup) {
  std::mt19937 random(11);
  const long requests = 12000;
  const long symbols_sent = requests / 4 + 200;
  std::vector<Stimulus> timeline(40 + 2 * requests + 200);
  for (long j = 0; j < symbols_sent && 8 * j + 3 < static_cast<long>(timeline.size()); ++j) {
    fsic::SymbolRecord s = make_symbol(j, random, false);
    s.frame_slot = static_cast<uint8_t>((j / 512) % kSlotsPerFrame);
    timeline[8 * j + 3].symbol = true;
    timeline[8 * j + 3].s = s;
  }
  for (auto& cycle : timeline) cycle.pilot_only = true;
  for (long k = 0; k < requests; ++k) {
    timeline[40 + 2 * k].request = true;
    timeline[40 + 2 * k].index = static_cast<uint16_t>(kFirstIndex + k);
  }
  fsic::RemodParam p = make_param(kFirstIndex, 0, setup.peak, setup.phase, setup.freq, setup.rate, setup.gain_i,
                                  setup.gain_q, true);
  p.frame_slot = 0;
  put_param(timeline, 5, p);

  const RemodResult run = run_remodulator(timeline, true);

  // REFERENCE
  const std::vector<Complex> known = known_symbols(DEV_LINK, symbols_sent + 64, kSlotsPerFrame);
  const double exact_peak = std::floor(setup.peak) + p.delay_frac / 256.0;
  const double scale = 1.0 / rrc(0.0);
  const Complex gain(setup.gain_i, setup.gain_q);
  double signal = 0;
  double residual_rtl = 0;
  double residual_model = 0;
  Suppression out;
  for (std::size_t n = 0; n < run.rtl.size(); ++n) {
    const long k = static_cast<long>(n);
    if (k < 200 || k > requests - 200) continue;
    const double t = (kFirstIndex + k) - exact_peak;  // samples after the pulse peak of symbol 0
    const long centre = static_cast<long>(std::floor(t / 4.0));
    Complex sum = 0;
    for (long m = centre - 64; m <= centre + 64; ++m) {
      if (m < 0 || m >= static_cast<long>(known.size())) continue;
      sum += known[m] * rrc((t - 4.0 * m) / 4.0) * scale;
    }
    const double turns = (setup.phase + static_cast<double>(setup.freq) * k +
                          static_cast<double>(setup.rate) / 16777216.0 * 0.5 * k * (k - 1)) / 4294967296.0;
    const Complex reference = gain * std::polar(1.0, 2 * M_PI * turns) * sum;
    signal += std::norm(reference);
    residual_rtl += std::norm(reference - run.rtl[n].second);
    residual_model += std::norm(reference - run.model[n].second);
    ++out.samples;
  }
  out.rtl_db = 10 * std::log10(signal / residual_rtl);
  out.model_db = 10 * std::log10(signal / residual_model);
  out.mismatches = run.mismatches;
  out.late = run.late;
  return out;
}

// SUBTRACTOR
struct SubtractorResult {
  long resets = 0;
  long compared = 0;
  long mismatches = 0;
  long misaligned = 0;
  long saturated = 0;
};

SubtractorResult run_subtractor() {
  Bench bench;
  fsic::ResidualSubtractor model(1);
  std::mt19937 random(3);
  SubtractorResult result;
  struct Answer {
    long cycle;
    std::array<fsic::SampleRecord, fsic::kLinks> links;
  };
  struct Pending {
    long cycle;
    fsic::SubtractorOutput out;
  };
  std::deque<Answer> answers;
  std::deque<Pending> expected;
  std::deque<uint16_t> requests;
  const long samples = 30000;
  const long total = 60 + 2 * samples + 100;
  uint16_t index = 20000;

  auto random_sample = [&](bool extreme) {
    if (extreme) return (random() & 1) ? 131071 : -131072;
    return static_cast<int32_t>(random() % 65536) - 32768;
  };

  // Reset in mid-traffic, quiet for 40 cycles before it, a sample in the first cycle after it
  const long reset_cycle = 60 + 2 * 12000;
  for (long t = 0; t < total; ++t) {
    auto& top = bench.top();
    const long k = (t - 60) / 2;
    const bool in_reset = t >= reset_cycle && t < reset_cycle + 4;
    const bool quiet = t >= reset_cycle - 40 && t < reset_cycle + 4;
    const bool sample = t >= 60 && (t - 60) % 2 == 0 && k < samples && !quiet;
    top.rst = in_reset;
    if (t == reset_cycle) {
      model.reset();
      answers.clear();
      expected.clear();
      requests.clear();
      ++result.resets;
    }
    fsic::SampleRecord composite;
    uint16_t delay = 300;
    if (k >= 10000) delay = 16383;
    if (k >= 14000) delay = 8180;
    if (k >= 20000) delay = 0;
    if (k >= 25000) delay = 45;
    if (sample) {
      if (k == 15000) index = static_cast<uint16_t>(index + 777);
      composite.strobe = true;
      composite.index = index++;
      composite.i = random_sample(random() % 50 == 0);
      composite.q = random_sample(random() % 50 == 0);
    }
    top.composite_strobe = composite.strobe;
    top.composite_index = composite.index;
    top.composite_i = static_cast<uint32_t>(composite.i) & 0x3FFFF;
    top.composite_q = static_cast<uint32_t>(composite.q) & 0x3FFFF;
    top.delay = delay;

    // REMODULATOR ANSWERS
    top.link_strobe = 0;
    if (!answers.empty() && answers.front().cycle == t) {
      const auto& a = answers.front();
      for (int l = 0; l < fsic::kLinks; ++l) {
        top.link_strobe |= a.links[l].strobe << l;
        top.link_index[l] = a.links[l].index;
        top.link_i[l] = static_cast<uint32_t>(a.links[l].i) & 0x3FFFF;
        top.link_q[l] = static_cast<uint32_t>(a.links[l].q) & 0x3FFFF;
      }
      answers.pop_front();
    }

    // MODEL
    if (sample) {
      const fsic::RemodRequest request = model.request(composite, delay);
      requests.push_back(request.index);
      std::array<fsic::SampleRecord, fsic::kLinks> links;
      for (int l = 0; l < fsic::kLinks; ++l) {
        links[l].strobe = !(l == 3 && k % 97 == 5);
        links[l].index = static_cast<uint16_t>(request.index + ((l == 2 && k % 89 == 7) ? 1 : 0));
        links[l].i = random_sample(random() % 20 == 0);
        links[l].q = random_sample(random() % 20 == 0);
      }
      // the request leaves two cycles after the sample arrives
      answers.push_back({t + 2 + fsic::kRemodLatency, links});
      expected.push_back({t + 30, model.finish(links)});
    }

    bench.tick();

    // REQUEST CHECK
    if (top.sub_request_strobe) {
      if (requests.empty() || requests.front() != top.sub_request_index) {
        std::printf("FAIL subtractor request for index %u not expected\n", top.sub_request_index);
        ++result.mismatches;
      }
      if (!requests.empty()) requests.pop_front();
    }

    // OUTPUT CHECK
    if (top.out_strobe) {
      if (expected.empty() || expected.front().cycle != t) {
        std::printf("FAIL subtractor output at cycle %ld not expected\n", t + 1);
        ++result.mismatches;
        continue;
      }
      const fsic::SubtractorOutput want = expected.front().out;
      expected.pop_front();
      bool same = top.out_index == want.residual_all.index && wrap18(top.all_i) == want.residual_all.i &&
                  wrap18(top.all_q) == want.residual_all.q && wrap18(top.delayed_i) == want.composite_delayed.i &&
                  wrap18(top.delayed_q) == want.composite_delayed.q;
      for (int l = 0; l < fsic::kLinks; ++l) {
        same = same && wrap18(top.residual_i[l]) == want.residual[l].i && wrap18(top.residual_q[l]) == want.residual[l].q &&
               ((top.misalign_event >> l) & 1) == want.misalign_event[l];
        result.misaligned += want.misalign_event[l];
        result.saturated += std::abs(want.residual[l].i) == 131072 || want.residual[l].i == 131071;
      }
      ++result.compared;
      if (!same) {
        ++result.mismatches;
        if (result.mismatches <= 10) {
          std::printf("MISMATCH subtractor index %u: all rtl %d %d model %d %d, delayed rtl %d model %d\n",
                      want.residual_all.index, wrap18(top.all_i), wrap18(top.all_q), want.residual_all.i,
                      want.residual_all.q, wrap18(top.delayed_i), want.composite_delayed.i);
        }
      }
    } else if (!expected.empty() && expected.front().cycle == t) {
      std::printf("FAIL no subtractor output for index %u\n", expected.front().out.residual_all.index);
      expected.pop_front();
      ++result.mismatches;
    }
  }
  result.mismatches += static_cast<long>(expected.size());
  return result;
}

// BUFFER VALIDITY
// Tags here are absolute symbol numbers from 0, so the first slot has slot count 0. Every phase
// keeps the window a fixed distance from the head of the stream, and the record is renewed every
// 8,192 requests because one record spans at most 2^15 samples.
constexpr int kWrapResets = 7;  // a 3-bit life in 1 to 7 comes round after this many

struct BufferPhase {
  const char* name;
  long first;  // answers checked, counted from 0
  long last;
  bool late;   // required late_event
};

struct BufferTimeline {
  std::vector<Stimulus> timeline;
  std::vector<BufferPhase> phases;
};

fsic::SymbolRecord buffer_symbol(long number, std::mt19937& random) {
  fsic::SymbolRecord s;
  s.strobe = true;
  s.tag = static_cast<uint16_t>(number);
  s.frame_slot = static_cast<uint8_t>((number >> 9) % kSlotsPerFrame);
  s.pilot = (number & 0x1FF) < 32;
  s.locked = true;
  s.soft_i = static_cast<int8_t>(static_cast<int>(random() % 15) - 7);
  s.soft_q = static_cast<int8_t>(static_cast<int>(random() % 15) - 7);
  return s;
}

// Record at request index `index` whose window has newest symbol `newest` there and advances one
// symbol per four requests
fsic::RemodParam window_param(uint16_t index, long newest) {
  fsic::RemodParam p;
  p.strobe = true;
  p.enable = true;
  p.index = index;
  p.tag = static_cast<uint16_t>(newest - 8);
  p.frame_slot = static_cast<uint8_t>(((newest - 8) >> 9) % kSlotsPerFrame);
  p.delay_int = index;
  p.phase = 0x0F0F0F0F;
  p.freq = 700000;
  p.gain_i = 4000;
  p.gain_q = -1500;
  return p;
}

BufferTimeline buffer_timeline() {
  std::mt19937 random(5);
  constexpr long kHoldFirst = 100;     // symbols written before the window is sent ahead
  constexpr long kLastSymbol = 34000;  // past 2^15 symbols after the first tag
  constexpr long kRepeat = 400;        // tags written before the reset and again after it
  constexpr long kRenew = 8192;
  BufferTimeline out;
  std::vector<Stimulus>& timeline = out.timeline;
  auto at = [&](long cycle) -> Stimulus& {
    if (static_cast<long>(timeline.size()) <= cycle) timeline.resize(cycle + 1);
    return timeline[cycle];
  };
  long issued = 0;
  auto request = [&](long k) {
    ++issued;
    Stimulus& cycle = at(40 + 2 * k);
    cycle.request = true;
    cycle.index = static_cast<uint16_t>(kFirstIndex + k);
  };
  auto record = [&](long k, long newest, long ahead = 10) {
    at(40 + 2 * k - ahead);
    put_param(timeline, 40 + 2 * k - ahead, window_param(static_cast<uint16_t>(kFirstIndex + k), newest));
  };

  // POWER-UP, WINDOW AHEAD OF THE STREAM
  // Words 185 to 300 were never written and hold zero, which has slot count 0.
  for (long j = 0; j < kHoldFirst; ++j) {
    at(3 + 8 * j).symbol = true;
    at(3 + 8 * j).s = buffer_symbol(j, random);
  }
  record(0, 200);
  for (long k = 0; k < 400; ++k) request(k);
  out.phases.push_back({"never written", 0, 399, true});

  // LONG RUN, WINDOW 25 SYMBOLS BEHIND THE HEAD
  const long start_b = 400;
  for (long j = kHoldFirst; j <= kLastSymbol; ++j) {
    at(801 + 8 * (j - kHoldFirst)).symbol = true;
    at(801 + 8 * (j - kHoldFirst)).s = buffer_symbol(j, random);
  }
  const long end_b = start_b + 4 * (kLastSymbol - 25 - 80);
  for (long k = start_b; k < end_b; k += kRenew) record(k, 80 + (k - start_b) / 4);
  for (long k = start_b; k < end_b; ++k) request(k);
  out.phases.push_back({"run past 2^15 symbols", start_b + 64, end_b - 1, false});

  // RESET, TAGS REPEATED
  // Requests start in the first cycle after the reset and run through the clear. The stream
  // restarts 400 tags back once the clear is over, and the window then runs 100 tags ahead of it,
  // over words that hold exactly those tags from before the reset.
  const long reset_cycle = 40 + 2 * end_b + 40;
  for (long t = reset_cycle; t < reset_cycle + kResetCycles; ++t) at(t).reset = true;
  const long restart = kLastSymbol - kRepeat;
  const long start_c = (reset_cycle + kResetCycles - 40) / 2 + 1;
  const long clear_requests = fsic::kRemodClearCycles / 2;
  const long first_symbol_cycle = 40 + 2 * (start_c + clear_requests) + 1;
  const long symbols_c = 1200;
  for (long m = 0; m < symbols_c; ++m) {
    at(first_symbol_cycle + 8 * m).symbol = true;
    at(first_symbol_cycle + 8 * m).s = buffer_symbol(restart + m, random);
  }
  record(start_c, restart + 100 - clear_requests / 4, 0);
  const long answer_c = issued;
  for (long k = start_c; k < start_c + clear_requests + 400; ++k) request(k);
  out.phases.push_back({"written before the reset", answer_c, answer_c + clear_requests + 399, true});

  // SAME LIFE, WINDOW BEHIND THE HEAD AGAIN
  const long start_d = start_c + clear_requests + 400;
  record(start_d, restart + 100 - 25);
  const long answer_d = issued;
  for (long k = start_d; k < start_d + 3200; ++k) request(k);
  out.phases.push_back({"written after the reset", answer_d + 64, answer_d + 3199, false});

  // SEVEN MORE RESETS, NO WRITES
  // The window goes back over words written in the life above, which no later record has
  // touched. They must read as missing however many resets have passed.
  long cursor = 40 + 2 * (start_d + 3200) + 100;
  for (int n = 0; n < kWrapResets; ++n) {
    for (long t = cursor; t < cursor + kResetCycles; ++t) at(t).reset = true;
    cursor += kResetCycles + 40;
  }
  const long start_e = (cursor - 40) / 2 + 1;
  record(start_e, restart + 600, 0);
  const long answer_e = issued;
  for (long k = start_e; k < start_e + clear_requests + 400; ++k) request(k);
  out.phases.push_back({"written seven resets ago", answer_e, answer_e + clear_requests + 399, true});
  at(40 + 2 * (start_e + clear_requests + 400) + 100);
  return out;
}

// BUFFER EDGE
// The window trails the stream by about the buffer depth, so the symbol that overwrites the
// newest word of a window reaches the port within a few cycles of its fetch. Each run sets the
// lead in symbols and the cycle of the symbols against the requests, and a delay step half way
// flushes the window, which then reads only its newest word.
std::vector<Stimulus> edge_timeline(long lead, int phase) {
  std::mt19937 random(11 + static_cast<unsigned>(phase));
  const long requests = 4 * (lead + 1500);
  std::vector<Stimulus> timeline(40 + 2 * requests + 200);
  for (long j = 0; 8 * j + 3 + phase < static_cast<long>(timeline.size()); ++j) {
    const long when = 8 * j + 3 + phase;
    timeline[when].symbol = true;
    timeline[when].s = make_symbol(j, random, false);
  }
  for (long k = 0; k < requests; ++k) {
    timeline[40 + 2 * k].request = true;
    timeline[40 + 2 * k].index = static_cast<uint16_t>(kFirstIndex + k);
  }

  // Request k needs symbol (k - 68) / 4 - shift, which arrived lead symbols earlier
  const long shift = lead - 22;
  const double peak = kFirstIndex + kLeadSamples + 4 * shift + 0.5;
  put_param(timeline, 5, make_param(kFirstIndex, 0, peak, 0x12345678, 1321528, 0, 1800, -700, true));
  const long step = requests - 2000;
  put_param(timeline, 40 + 2 * step - 20,
            make_param(static_cast<uint16_t>(kFirstIndex + step), 0, peak + 8.25, 0x12345678, 1321528, 0, 1800, -700,
                       true));
  return timeline;
}

// LOCK
// Four slots: locked, unlocked, locked, and unlocked in pilot-only mode. An answer whose window
// lies wholly in the data of the unlocked slot must be zero and on time, the others must carry
// the link.
constexpr int kLockSlots = 4;

std::vector<Stimulus> lock_timeline() {
  std::mt19937 random(13);
  const long symbols = kLockSlots * fsic::kSlotSymbols + 64;
  const long requests = 4 * symbols;
  std::vector<Stimulus> timeline(40 + 2 * requests + 200);
  for (long j = 0; j < symbols; ++j) {
    const long slot = j / fsic::kSlotSymbols;
    Stimulus& cycle = timeline[8 * j + 3];
    cycle.symbol = true;
    cycle.s = make_symbol(j, random, false);
    cycle.s.locked = slot % 2 == 0 || slot >= kLockSlots;
    cycle.pilot_only = slot == 3;
  }
  for (std::size_t t = 1; t < timeline.size(); ++t)
    if (!timeline[t].symbol) timeline[t].pilot_only = timeline[t - 1].pilot_only;
  for (long k = 0; k < requests; ++k) {
    timeline[40 + 2 * k].request = true;
    timeline[40 + 2 * k].index = static_cast<uint16_t>(kFirstIndex + k);
  }
  put_param(timeline, 5, make_param(kFirstIndex, 0, kFirstIndex + kLeadSamples + 0.5, 0x12345678, 1321528, 0, 1800,
                                    -700, true));
  return timeline;
}

// DOPPLER RATE
// Records come from a track with frequency F (13 fraction bits) and rate R, advanced slot by slot
// without corrections, and extrapolated by k = 1,024 (stage 1) or k = -1,024 (stage 2).
constexpr int64_t kAccumulatorMask = (int64_t{1} << 56) - 1;
constexpr double kRateLsb = 40e6 * 40e6 / 72057594037927936.0;  // Hz/s
constexpr long kRealignRequests = 16;
constexpr long kRampPhaseUnits = 4160;
constexpr long kRampFrequencyLsb = 2;
constexpr long kRealignPhaseUnits = 4096;

struct RateTrack {
  uint32_t theta;
  int64_t frequency;  // F = f 2^13
  int64_t rate;       // R
};

int32_t signed32(int64_t value) { return static_cast<int32_t>(static_cast<uint32_t>(value)); }

fsic::RemodParam track_record(const RateTrack& track, int stage, uint16_t index, long reference_symbol, double peak) {
  const int64_t sign = stage == 1 ? 1 : -1;
  const uint32_t phase = static_cast<uint32_t>(track.theta + sign * (track.frequency >> 3) + (track.rate >> 5));
  const int32_t freq = static_cast<int32_t>((track.frequency + sign * (track.rate >> 1)) >> 13);
  return make_param(index, reference_symbol, peak, phase, freq, static_cast<int32_t>(track.rate), 1800, -700, true);
}

// Oscillator rule at a request that does not activate a record or re-align
std::pair<uint32_t, uint64_t> oscillator_step(const std::pair<uint32_t, uint64_t>& before, int32_t rate) {
  const uint32_t phase = before.first + static_cast<uint32_t>(before.second >> 24);
  const uint64_t freq = (before.second + static_cast<uint64_t>(static_cast<int64_t>(rate))) & kAccumulatorMask;
  return {phase, freq};
}

struct RampSetup {
  int stage;
  double start_hz;
  double rate_hz_s;
};

struct RampTimeline {
  std::vector<Stimulus> timeline;
  std::vector<fsic::RemodParam> records;
  std::vector<uint16_t> requests;  // index of each request in order
};

RampTimeline ramp_timeline(const RampSetup& setup) {
  std::mt19937 random(17);
  constexpr long kRecords = 28;
  const long requests = 512 + 2048 * kRecords + 1000;
  RampTimeline out;
  out.timeline.resize(40 + 2 * requests + 200);
  auto& timeline = out.timeline;
  for (long j = 0; 8 * j + 3 < static_cast<long>(timeline.size()); ++j) {
    timeline[8 * j + 3].symbol = true;
    timeline[8 * j + 3].s = make_symbol(j, random, false);
  }
  for (long k = 0; k < requests; ++k) {
    timeline[40 + 2 * k].request = true;
    timeline[40 + 2 * k].index = static_cast<uint16_t>(kFirstIndex + k);
    out.requests.push_back(static_cast<uint16_t>(kFirstIndex + k));
  }

  RateTrack track;
  track.theta = 0x2468ACE0;
  track.frequency = std::llround(setup.start_hz / 40e6 * 4294967296.0 * 8192.0);
  track.rate = std::llround(setup.rate_hz_s / kRateLsb);
  const double peak0 = kFirstIndex + kLeadSamples + 0.2148;
  for (long m = 0; m < kRecords; ++m) {
    const long index = kFirstIndex + 512 + 2048 * m;
    const fsic::RemodParam record = track_record(track, setup.stage, static_cast<uint16_t>(index), 512 * m, peak0 + 2048.0 * m);
    put_param(timeline, std::max(5L, 40 + 2 * (index - 600 - kFirstIndex)), record);
    out.records.push_back(record);
    track.theta += static_cast<uint32_t>((track.frequency >> 2) + (track.rate >> 3));
    track.frequency += track.rate;
  }
  return out;
}

struct RateReport {
  int passed = 0;
  int failed = 0;
  void expect(const std::string& name, bool ok, const std::string& detail) {
    std::printf("%s %s: %s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.c_str());
    ++(ok ? passed : failed);
  }
};

// Every new record against the running accumulator at its index, and the accumulator at every
// request against the oscillator rule
void run_ramp(RateReport& report) {
  const RampSetup setups[] = {{1, -12000.0, 3000.0}, {2, 20000.0, -3000.0}};
  for (const auto& setup : setups) {
    char name[80];
    std::snprintf(name, sizeof name, "ramp stage %d form, %+.0f Hz/s from %+.0f Hz", setup.stage, setup.rate_hz_s,
                  setup.start_hz);
    const RampTimeline ramp = ramp_timeline(setup);
    const RemodResult r = run_remodulator(ramp.timeline, true);
    char line[240];
    std::snprintf(line, sizeof line, "%ld answers, %ld not zero, %ld mismatches with the model", r.compared, r.nonzero,
                  r.mismatches);
    report.expect(std::string(name) + " bitexact", r.mismatches == 0 && r.nonzero > 50000, line);

    for (const bool model_side : {false, true}) {
    const auto& osc = model_side ? r.model_oscillator : r.oscillator;
    const std::string side = model_side ? " (model)" : " (RTL)";
    long rule_checked = 0, rule_wrong = 0, records_checked = 0, records_wrong = 0;
    long worst_phase = 0, worst_freq = 0;
    size_t next = 0;
    bool active = false;
    int32_t rate = 0;
    for (size_t i = 0; i < osc.size() && i < ramp.requests.size(); ++i) {
      const bool activation = next < ramp.records.size() && ramp.requests[i] == ramp.records[next].index;
      if (activation) {
        const fsic::RemodParam& record = ramp.records[next++];
        if (active) {
          const auto running = oscillator_step(osc[i - 1], rate);
          const long phase_error = signed32(static_cast<int64_t>(record.phase) - running.first);
          const long freq_error = signed32(static_cast<int64_t>(record.freq) - static_cast<int64_t>(running.second >> 24));
          worst_phase = std::max(worst_phase, std::labs(phase_error));
          worst_freq = std::max(worst_freq, std::labs(freq_error));
          ++records_checked;
          records_wrong += std::labs(phase_error) > kRampPhaseUnits || std::labs(freq_error) > kRampFrequencyLsb;
        }
        const uint64_t loaded = (static_cast<uint64_t>(static_cast<uint32_t>(record.freq)) << 24) & kAccumulatorMask;
        ++rule_checked;
        rule_wrong += osc[i].first != record.phase || osc[i].second != loaded;
        active = true;
        rate = record.rate;
      } else if (active) {
        ++rule_checked;
        const bool off = osc[i] != oscillator_step(osc[i - 1], rate);
        if (off && rule_wrong < 3 && std::getenv("REMOD_DEV_TRACE"))
          std::printf("off the rule at request %zu index %u, record %zu: %08x %014lx after %08x %014lx, rate %d\n", i,
                      ramp.requests[i], next, osc[i].first, static_cast<unsigned long>(osc[i].second), osc[i - 1].first,
                      static_cast<unsigned long>(osc[i - 1].second), rate);
        rule_wrong += off;
      }
    }
    std::snprintf(line, sizeof line, "%ld requests, %ld off the rule", rule_checked, rule_wrong);
    report.expect(std::string(name) + " oscillator rule" + side, rule_checked > 50000 && rule_wrong == 0, line);
    std::snprintf(line, sizeof line,
                  "%ld records, %ld outside, worst %ld phase units (limit %ld) and %ld LSB of frequency (limit %ld)",
                  records_checked, records_wrong, worst_phase, kRampPhaseUnits, worst_freq, kRampFrequencyLsb);
    report.expect(std::string(name) + " records on the running accumulator" + side,
                  records_checked >= 20 && records_wrong == 0, line);
    }
  }
}

// RE-ALIGNMENT
// Each jump J makes the next request name the previous index plus 1 + J. The symbol stream leads
// the requests by about 1,700 symbols, so that the window stays in the buffer after the jumps of
// +/-5,580 samples. The last two jumps reach k = 32,751 and -32,767 from a record at the rate
// clamp, so that the request after the zero answers still lies within 2^15 of the record.
struct Jump {
  long request;      // request number that carries the new index
  long offset;       // J, or the k to reach from the active record when absolute
  bool absolute_k;
};

struct RealignTimeline {
  std::vector<Stimulus> timeline;
  std::vector<uint16_t> requests;
  std::vector<long> unwrapped;  // request index without the wrap at 2^16
  std::vector<int> active;      // record active at each request, by number in records
  std::vector<fsic::RemodParam> records;
  std::vector<long> planned_index;
  std::vector<Jump> jumps;
};

RealignTimeline realign_timeline() {
  std::mt19937 random(19);
  constexpr long kRequests = 21000;
  constexpr double kLead = 4.0 * 1680;
  RealignTimeline out;
  out.timeline.resize(40 + 2 * kRequests + 200);
  auto& timeline = out.timeline;
  for (long j = 0; 8 * j + 3 < static_cast<long>(timeline.size()); ++j) {
    timeline[8 * j + 3].symbol = true;
    timeline[8 * j + 3].s = make_symbol(j, random, false);
  }
  const double peak0 = kFirstIndex + kLeadSamples + kLead + 0.2148;

  // Record A from the start, B after the first jump, C at the rate clamp before the last two jumps
  struct Planned {
    long index;
    long reference_symbol;
    uint32_t phase;
    int32_t freq;
    int32_t rate;
  };
  out.jumps = {{3000, 5580, false}, {9000, -5580, false}, {12000, 1, false}, {15000, -1, false},
               {18000, 32751, true}, {19500, -32767, true}};
  std::vector<Planned> planned = {
      {kFirstIndex, 0, 0x12345678, 1321528, 135107},
      {13000, 3000, 0x9ABCDEF0, -1700000, -135107},
      {0, 0, 0x0F0F0F0F, 2684355, 524287},
  };

  long index = kFirstIndex;
  size_t jump = 0;
  int active = -1;
  for (long k = 0; k < kRequests; ++k) {
    if (k > 0) ++index;
    if (k == 16000) {
      planned[2].index = index + 500;
      planned[2].reference_symbol = std::lround((index + 500 - peak0) / 4.0);
    }
    if (jump < out.jumps.size() && out.jumps[jump].request == k) {
      index = out.jumps[jump].absolute_k ? planned[active].index + out.jumps[jump].offset : index + out.jumps[jump].offset;
      ++jump;
    }
    for (size_t m = 0; m < planned.size(); ++m)
      if (static_cast<long>(m) == active + 1 && planned[m].index == index && (m == 0 || k > 0)) active = static_cast<int>(m);
    timeline[40 + 2 * k].request = true;
    timeline[40 + 2 * k].index = static_cast<uint16_t>(index);
    out.requests.push_back(static_cast<uint16_t>(index));
    out.unwrapped.push_back(index);
    out.active.push_back(active);
  }
  for (const auto& record : planned) {
    const double peak = peak0 + 4.0 * record.reference_symbol;
    fsic::RemodParam p = make_param(static_cast<uint16_t>(record.index), record.reference_symbol, peak, record.phase,
                                    record.freq, record.rate, 1800, -700, true);
    out.records.push_back(p);
    out.planned_index.push_back(record.index);
  }
  // each record arrives 400 requests before its index, the first at the start
  put_param(timeline, 5, out.records[0]);
  for (size_t m = 1; m < planned.size(); ++m) {
    long when = -1;
    for (size_t k = 0; k < out.requests.size(); ++k)
      if (out.active[k] == static_cast<int>(m)) { when = static_cast<long>(k); break; }
    if (when < 400) throw std::runtime_error("record never activated");
    put_param(timeline, 40 + 2 * (when - 400), out.records[m]);
  }
  return out;
}

long wrapped_phase_error(uint32_t phase, long double reference) {
  const long double turn = 4294967296.0L;
  long double error = static_cast<long double>(phase) - std::fmod(reference, turn);
  error = std::fmod(error, turn);
  if (error > turn / 2) error -= turn;
  if (error < -turn / 2) error += turn;
  return static_cast<long>(std::llround(error));
}

void run_realign(RateReport& report) {
  const RealignTimeline setup = realign_timeline();
  const RemodResult r = run_remodulator(setup.timeline, true);
  char line[320];
  std::snprintf(line, sizeof line, "%ld answers, %ld not zero, %ld late, %ld mismatches with the model", r.compared,
                r.nonzero, r.late, r.mismatches);
  report.expect("realign bitexact", r.mismatches == 0 && r.compared == static_cast<long>(setup.requests.size()) &&
                                        r.nonzero > 10000, line);

  for (const auto& jump : setup.jumps) {
    const long k0 = jump.request;
    const int number = setup.active[k0];
    const fsic::RemodParam& record = setup.records[number];
    char name[80];
    if (jump.absolute_k)
      std::snprintf(name, sizeof name, "realign to k = %+ld", jump.offset);
    else
      std::snprintf(name, sizeof name, "realign after a jump of %+ld", jump.offset);

    // zero with late_event while the oscillator re-aligns, the model's answers included
    long zero_late = 0, model_zero = 0;
    for (long k = k0; k < k0 + kRealignRequests && k < static_cast<long>(r.rtl.size()); ++k) {
      zero_late += r.rtl[k].second == Complex(0, 0) && r.rtl_late[k];
      model_zero += r.model[k].second == Complex(0, 0);
    }
    zero_late = std::min(zero_late, model_zero);
    std::snprintf(line, sizeof line, "%ld of the %ld answers from index %u zero with late_event", zero_late,
                  kRealignRequests, setup.requests[k0]);
    report.expect(std::string(name) + " zero output", zero_late == kRealignRequests, line);

    // phase and frequency of the first request after it
    const long after = k0 + kRealignRequests;
    for (const bool model_side : {false, true}) {
    const auto& osc = model_side ? r.model_oscillator : r.oscillator;
    const std::string side = model_side ? " (model)" : " (RTL)";
    if (after >= static_cast<long>(osc.size())) {
      report.expect(std::string(name) + " phase" + side, false, "no request after the re-alignment");
      continue;
    }
    // The requests after k = 32,767 go on past 2^15 without a wrap of the oscillator.
    const long k = setup.unwrapped[after] - setup.planned_index[number];
    const long double reference = static_cast<long double>(record.phase) + static_cast<long double>(record.freq) * k +
                                  static_cast<long double>(record.rate) * k * k / 33554432.0L;
    const long phase_error = wrapped_phase_error(osc[after].first, reference);
    const int64_t freq_exact = (static_cast<int64_t>(record.freq) << 24) + static_cast<int64_t>(record.rate) * k;
    const long freq_error = signed32((static_cast<int64_t>(osc[after].second) >> 24) - (freq_exact >> 24));
    std::snprintf(line, sizeof line,
                  "k = %ld at index %u: phase %ld units from phase + freq k + R k^2 / 2^25 (limit %ld), frequency %ld LSB "
                  "from freq + R k / 2^24, rate %d",
                  k, setup.requests[after], phase_error, kRealignPhaseUnits, freq_error, record.rate);
    report.expect(std::string(name) + " phase" + side,
                  std::labs(phase_error) <= kRealignPhaseUnits && std::labs(freq_error) <= 2, line);
    }
  }
}

int usage() {
  std::printf("usage: remod_dev --test bitexact|subtractor|suppression|buffer|edge|lock|minus8|ramp|realign|rate\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string test;
  for (int k = 1; k < argc; ++k) {
    if (std::strcmp(argv[k], "--test") == 0 && k + 1 < argc) test = argv[++k];
  }
  if (test.empty()) return usage();

  if (test == "bitexact") {
    const RemodResult r = run_remodulator(bit_exact_timeline(), true);
    std::printf("remodulator link %d: %ld samples compared, %ld nonzero, %ld late, %ld resets, %ld symbols in the "
                "buffer clear, %ld mismatches\n", DEV_LINK, r.compared, r.nonzero, r.late, r.resets, r.dropped,
                r.mismatches);
    const bool pass = r.mismatches == 0 && r.compared > 29000 && r.late > 0 && r.nonzero > 20000 && r.resets == 1 &&
                      r.dropped > 0;
    std::printf("%s bitexact\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
  }

  if (test == "subtractor") {
    const SubtractorResult r = run_subtractor();
    std::printf("subtractor: %ld samples compared, %ld misaligned links, %ld saturated residuals, %ld resets, "
                "%ld mismatches\n", r.compared, r.misaligned, r.saturated, r.resets, r.mismatches);
    const bool pass = r.mismatches == 0 && r.compared == 29978 && r.misaligned > 0 && r.saturated > 0 && r.resets == 1;
    std::printf("%s subtractor\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
  }

  if (test == "suppression") {
    // Truncation allowance 0.7e-4 plus 0.2e-4 for the remodulator's own arithmetic
    const double bound_db = -10 * std::log10(0.9e-4);
    const SuppressionCase cases[] = {
        {kFirstIndex + kLeadSamples + 0.2148, 0x12345678, 1321528, 0, 1800, -700},
        {kFirstIndex + kLeadSamples + 0.6602, 0xC0000000, -2684355, 0, -300, 400},
        {kFirstIndex + kLeadSamples + 0.9922, 0x01000000, 2684355, 4000, 9000, 5000},
    };
    bool pass = true;
    for (const auto& setup : cases) {
      const Suppression s = run_suppression(setup);
      const bool ok = s.rtl_db >= bound_db && s.mismatches == 0;
      pass = pass && ok;
      std::printf("link %d gain %d%+dj, freq %d, rate %d, frac %.4f: suppression %.2f dB RTL, %.2f dB model, "
                  "%ld samples, %ld late at start-up (bound %.2f dB) %s\n",
                  DEV_LINK, setup.gain_i, setup.gain_q, setup.freq, setup.rate, setup.peak - std::floor(setup.peak),
                  s.rtl_db, s.model_db, s.samples, s.late, bound_db, ok ? "ok" : "MISS");
    }
    std::printf("%s suppression\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
  }

  if (test == "buffer") {
    const BufferTimeline setup = buffer_timeline();
    const RemodResult r = run_remodulator(setup.timeline, true);
    bool pass = r.mismatches == 0 && r.resets == 1 + kWrapResets;
    std::printf("buffer: %zu samples compared, %ld late, %ld resets, %ld mismatches with the model\n",
                r.rtl_late.size(), r.late, r.resets, r.mismatches);
    for (const auto& phase : setup.phases) {
      long checked = 0;
      long wrong = 0;
      for (long k = phase.first; k <= phase.last; ++k) {
        ++checked;
        if (k >= static_cast<long>(r.rtl_late.size()) || r.rtl_late[k] != phase.late) ++wrong;
      }
      const bool ok = checked > 0 && wrong == 0;
      pass = pass && ok;
      std::printf("%-26s late_event %d required on %ld answers, %ld wrong %s\n", phase.name, phase.late ? 1 : 0,
                  checked, wrong, ok ? "ok" : "MISS");
    }
    std::printf("%s buffer\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
  }

  if (test == "edge") {
    long runs = 0, failed = 0, late_runs = 0, clean_runs = 0;
    for (long lead = fsic::kRemodBufferDepth - 2; lead <= fsic::kRemodBufferDepth + 2; ++lead) {
      for (int phase = 0; phase < 8; ++phase) {
        const RemodResult r = run_remodulator(edge_timeline(lead, phase), false);
        ++runs;
        failed += r.mismatches > 0;
        const long settled = static_cast<long>(r.rtl_late.size()) - 4000;
        long late = 0;
        for (long k = settled; k < settled + 2000; ++k) late += r.rtl_late[k];
        late_runs += late > 0;
        clean_runs += late == 0;
        if (r.mismatches > 0)
          std::printf("lead %ld phase %d: %ld compared, %ld late before the step, %ld mismatches\n", lead, phase, r.compared,
                      late, r.mismatches);
      }
    }
    std::printf("edge: %ld runs, %ld with late answers before the step, %ld without, %ld with mismatches\n", runs, late_runs,
                clean_runs, failed);
    const bool pass = failed == 0 && late_runs > 0 && clean_runs > 0;
    std::printf("%s edge\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
  }

  if (test == "lock") {
    // Windows wholly inside the data of one slot, and windows wholly inside the pilot block of the
    // unlocked slot, whose known pilots are still remodulated
    constexpr int kGroups = kLockSlots + 1;
    const RemodResult r = run_remodulator(lock_timeline(), true);
    std::array<long, kGroups> answers{}, nonzero{}, late{};
    for (std::size_t n = 0; n < r.rtl.size(); ++n) {
      const long centre = static_cast<long>(std::floor((static_cast<double>(n) - kLeadSamples - 0.5) / 4.0));
      if (centre < 9) continue;
      const long slot = (centre - 9) / fsic::kSlotSymbols;
      const long first = (centre - 9) % fsic::kSlotSymbols;
      const long last = first + 18;
      int group = -1;
      if (slot < kLockSlots && first >= 32 && last < fsic::kSlotSymbols) group = static_cast<int>(slot);
      if (slot == 1 && last < 32) group = kLockSlots;
      if (group < 0) continue;
      ++answers[group];
      nonzero[group] += r.rtl[n].second != Complex(0, 0);
      late[group] += r.rtl_late[n];
    }
    const char* names[kGroups] = {"locked data", "unlocked data", "locked data", "unlocked data, pilot-only",
                                  "unlocked pilots"};
    bool pass = r.mismatches == 0;
    for (int group = 0; group < kGroups; ++group) {
      const bool zero = group == 1;
      const long least = group == kLockSlots ? 40 : 1500;
      const bool ok = answers[group] >= least && late[group] == 0 &&
                      (zero ? nonzero[group] == 0 : nonzero[group] > answers[group] * 9 / 10);
      pass = pass && ok;
      std::printf("%-26s %ld answers, %ld not zero, %ld late %s\n", names[group], answers[group], nonzero[group],
                  late[group], ok ? "ok" : "MISS");
    }
    std::printf("lock: %ld samples compared, %ld mismatches with the model\n", r.compared, r.mismatches);
    std::printf("%s lock\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
  }

  if (test == "ramp" || test == "realign" || test == "rate") {
    RateReport report;
    if (test != "realign") run_ramp(report);
    if (test != "ramp") run_realign(report);
    std::printf("%d passed, %d failed\n", report.passed, report.failed);
    return report.failed ? 1 : 0;
  }

  if (test == "minus8") {
    // The RTL must stop on its assertion before this returns
    std::vector<Stimulus> timeline(200);
    timeline[20].symbol = true;
    timeline[20].s.strobe = true;
    timeline[20].s.tag = 5;
    timeline[20].s.soft_i = -8;
    run_remodulator(timeline, false);
    std::printf("FAIL minus8: soft value -8 was accepted without an assertion\n");
    return 1;
  }
  return usage();
}
