#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vremodulator_harness.h"
#include "fsic/remodulator.hpp"
#include "fsic/remodulator_tables.hpp"
#include "fsic/sequences.hpp"
#include "verilated.h"
#include "verilated_cov.h"

#ifndef TB_LINK
#define TB_LINK 0
#endif

namespace {

constexpr int kLink = TB_LINK;
constexpr int kLatency = fsic::kRemodLatency;
constexpr int kSymbolVisible = 6;  // a symbol this many cycles after a request is still seen by it
constexpr int kParamVisible = 4;
constexpr int kSlotsPerFrame = 3;

// CHECK TALLY
struct Check {
  std::string name;
  long compared = 0;
  long failed = 0;
  std::string first;
  std::map<std::string, long> by_segment;  // failures per stimulus segment
};

class Tally {
 public:
  void expect(const std::string& name, bool ok, long cycle, const std::string& detail) {
    Check& check = find(name);
    ++check.compared;
    if (ok) return;
    if (check.failed++ == 0) check.first = "cycle " + std::to_string(cycle) + ": " + detail;
    if (std::getenv("TB_VERBOSE")) std::printf("miss %s cycle %ld: %s\n", name.c_str(), cycle, detail.c_str());
    const size_t open = detail.rfind('[');
    if (open != std::string::npos) ++check.by_segment[detail.substr(open + 1, detail.size() - open - 2)];
  }
  void declare(const std::string& name) { find(name); }
  int report() const {
    int passed = 0, failed = 0;
    for (const auto& check : checks_) {
      if (check.failed == 0 && check.compared > 0) {
        std::printf("PASS %-34s %ld compared\n", check.name.c_str(), check.compared);
        ++passed;
      } else {
        if (check.compared == 0)
          std::printf("FAIL %-34s never exercised\n", check.name.c_str());
        else
          std::printf("FAIL %-34s %ld of %ld, first at %s\n", check.name.c_str(), check.failed, check.compared,
                      check.first.c_str());
        for (const auto& [segment, count] : check.by_segment) std::printf("       %5ld in %s\n", count, segment.c_str());
        ++failed;
      }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
  }

 private:
  Check& find(const std::string& name) {
    for (auto& check : checks_)
      if (check.name == name) return check;
    checks_.push_back({name});
    return checks_.back();
  }
  std::deque<Check> checks_;
};

int64_t floor_div(int64_t value, int64_t divisor) {
  int64_t quotient = value / divisor;
  if ((value % divisor != 0) && ((value < 0) != (divisor < 0))) --quotient;
  return quotient;
}

int32_t saturate(int64_t value) { return static_cast<int32_t>(std::clamp<int64_t>(value, -131072, 131071)); }

// PULSE AND SINE FROM THEIR DEFINITIONS
// Root raised cosine, roll-off 0.25, 4 samples per symbol, unit peak.
double rrc(double samples) {
  const double beta = 0.25;
  const double x = samples / 4.0;
  const double peak = 1.0 - beta + 4.0 * beta / M_PI;
  if (std::fabs(x) < 1e-12) return 1.0;
  if (std::fabs(std::fabs(x) - 1.0 / (4.0 * beta)) < 1e-12) {
    const double edge = beta / std::sqrt(2.0) *
                        ((1.0 + 2.0 / M_PI) * std::sin(M_PI / (4.0 * beta)) +
                         (1.0 - 2.0 / M_PI) * std::cos(M_PI / (4.0 * beta)));
    return edge / peak;
  }
  const double numerator = std::sin(M_PI * x * (1.0 - beta)) + 4.0 * beta * x * std::cos(M_PI * x * (1.0 + beta));
  const double denominator = M_PI * x * (1.0 - std::pow(4.0 * beta * x, 2));
  return numerator / denominator / peak;
}

struct Tables {
  std::array<int, 2049> coefficient{};  // by distance in 1/64 sample
  std::array<int, 512> sine{};
  Tables() {
    for (int e = 0; e <= 2048; ++e) coefficient[e] = static_cast<int>(std::lround(1024.0 * rrc(e / 64.0)));
    for (int k = 0; k < 512; ++k)
      sine[k] = static_cast<int>(std::lround(std::sin(2.0 * M_PI * (k + 0.5) / 2048.0) * 524288.0 / 7.0));
  }
};

const Tables& tables() {
  static const Tables instance;
  return instance;
}

// SPECIFICATION REFERENCE
// Written from the remodulator note: symbol store, parameter queue, oscillator and arithmetic. It
// does not model the window registers, so it is compared only where every window symbol is present.
class Reference {
 public:
  struct Out {
    bool active = false;
    bool on = false;
    bool present = false;
    bool activated = false;
    int32_t i = 0;
    int32_t q = 0;
    int nonzero = 0;
    double ideal_i = 0.0;
    double ideal_q = 0.0;
    double gain = 0.0;
    int distance = 0;  // of the last non-zero window symbol, 1/64 sample
  };

  // Every word reads as missing after a reset
  void reset() {
    buffer_.fill(Entry{});
    have_first_ = false;
    scrambler_ = 0;
    seeded_ = false;
    queue_.clear();
    active_ = false;
  }

  void symbol(const fsic::SymbolRecord& record, bool pilot_only) {
    const int position = record.tag & 0x1FF;
    const bool pilot_position = position < 32;
    Entry entry;
    entry.written = true;
    entry.tag = record.tag;
    if (pilot_position) {
      const uint64_t word = record.frame_slot == 0 ? fsic::kFrameStartPilot[kLink] : fsic::kRegularPilot[kLink];
      const int k = record.tag & 31;
      entry.i = ((word >> (2 * k)) & 1) ? -7 : 7;
      entry.q = ((word >> (2 * k + 1)) & 1) ? -7 : 7;
    } else {
      if (position == 32 && record.frame_slot == 0) {
        scrambler_ = fsic::kScramblerSeed[kLink];
        seeded_ = true;
      }
      const int bit_i = scramble();
      const int bit_q = scramble();
      if (pilot_only) {
        entry.i = seeded_ ? (bit_i ? -7 : 7) : 0;
        entry.q = seeded_ ? (bit_q ? -7 : 7) : 0;
      } else {
        entry.i = record.soft_i == -8 ? -7 : record.soft_i;
        entry.q = record.soft_q == -8 ? -7 : record.soft_q;
      }
    }
    if (!record.locked && !pilot_only && !pilot_position) entry.i = entry.q = 0;
    buffer_[record.tag % kBufferWords] = entry;
    if (!have_first_) {
      have_first_ = true;
      first_ = record.tag;
    }
  }

  void param(const fsic::RemodParam& record) {
    if (queue_.size() < 2) queue_.push_back(record);
  }

  Out request(uint16_t index, bool enable) {
    Out out;
    if (!queue_.empty() && ((static_cast<uint16_t>(index - queue_.front().index) & 0x8000) == 0)) {
      record_ = queue_.front();
      queue_.pop_front();
      active_ = true;
      out.activated = true;
      phase_ = record_.phase;
      accumulator_ = (static_cast<uint64_t>(static_cast<uint32_t>(record_.freq)) << 24) & kMask56;
    } else {
      phase_ += static_cast<uint32_t>(accumulator_ >> 24);
      accumulator_ = (accumulator_ + static_cast<uint64_t>(static_cast<int64_t>(record_.rate))) & kMask56;
    }
    out.active = active_;
    out.on = active_ && enable && record_.enable;
    if (!active_) return out;

    // window and pulse sum
    const uint32_t peak = ((static_cast<uint32_t>(record_.delay_int) << 6) + ((record_.delay_frac + 2u) >> 2)) & 0x3FFFFF;
    uint32_t raw = ((static_cast<uint32_t>(index) << 6) - peak) & 0x3FFFFF;
    const int32_t position = (raw & 0x200000) ? static_cast<int32_t>(raw) - 0x400000 : static_cast<int32_t>(raw);
    const int32_t q = static_cast<int32_t>(floor_div(position, 256));
    const int32_t r = position - 256 * q;
    int64_t z_i = 0, z_q = 0;
    double ideal_i = 0.0, ideal_q = 0.0;
    out.present = true;
    for (int j = -7; j <= 8; ++j) {
      const uint16_t tag = static_cast<uint16_t>(record_.tag + q + j);
      const int distance = std::abs(r - 256 * j);
      const Entry& entry = buffer_[tag % kBufferWords];
      const bool valid = entry.written && entry.tag == tag && have_first_ &&
                         ((static_cast<uint16_t>(tag - first_) & 0x8000) == 0);
      if (!valid) {
        out.present = false;
        continue;
      }
      z_i += int64_t{entry.i} * tables().coefficient[distance];
      z_q += int64_t{entry.q} * tables().coefficient[distance];
      if (entry.i || entry.q) ++out.nonzero;
      ideal_i += entry.i / 7.0 * rrc((r - 256 * j) / 64.0);
      if (entry.i || entry.q) out.distance = r - 256 * j;
      ideal_q += entry.q / 7.0 * rrc((r - 256 * j) / 64.0);
    }

    // oscillator
    const int quadrant = phase_ >> 30;
    const int bin = (phase_ >> 21) & 0x1FF;
    const int64_t sine = ((quadrant & 1) ? tables().sine[511 - bin] : tables().sine[bin]) * ((quadrant & 2) ? -1 : 1);
    const int64_t cosine =
        ((quadrant & 1) ? tables().sine[bin] : tables().sine[511 - bin]) * ((quadrant == 1 || quadrant == 2) ? -1 : 1);

    // gain, rotation and rounding
    const int64_t gain_i = fsic::sign_extend(record_.gain_i, 18);
    const int64_t gain_q = fsic::sign_extend(record_.gain_q, 18);
    const int64_t k_i = floor_div(gain_i * cosine - gain_q * sine, 1 << 17);
    const int64_t k_q = floor_div(gain_i * sine + gain_q * cosine, 1 << 17);
    out.i = saturate(floor_div(k_i * z_i - k_q * z_q + 2048, 4096));
    out.q = saturate(floor_div(k_i * z_q + k_q * z_i + 2048, 4096));

    const double angle = 2.0 * M_PI * phase_ / 4294967296.0;
    const double rotated_i = gain_i * std::cos(angle) - gain_q * std::sin(angle);
    const double rotated_q = gain_i * std::sin(angle) + gain_q * std::cos(angle);
    out.ideal_i = rotated_i * ideal_i - rotated_q * ideal_q;
    out.ideal_q = rotated_i * ideal_q + rotated_q * ideal_i;
    out.gain = std::hypot(double(gain_i), double(gain_q));
    if (!out.on) out.i = out.q = 0;
    return out;
  }

 private:
  static constexpr uint64_t kMask56 = (uint64_t{1} << 56) - 1;
  struct Entry {
    bool written = false;
    uint16_t tag = 0;
    int i = 0;
    int q = 0;
  };

  int scramble() {
    const int out = ((scrambler_ >> 14) ^ (scrambler_ >> 13)) & 1;
    scrambler_ = static_cast<uint16_t>(((scrambler_ << 1) | out) & 0x7FFF);
    return out;
  }

  static constexpr int kBufferWords = 2048;
  std::array<Entry, kBufferWords> buffer_{};
  bool have_first_ = false;
  uint16_t first_ = 0;
  uint16_t scrambler_ = 0;
  bool seeded_ = false;
  std::deque<fsic::RemodParam> queue_;
  bool active_ = false;
  fsic::RemodParam record_{};
  uint32_t phase_ = 0;
  uint64_t accumulator_ = 0;
};

// SCHEDULE
struct Cycle {
  bool rst = false;
  bool symbol = false;
  fsic::SymbolRecord record;
  bool pilot_only = false;
  fsic::RemodParam param;
  fsic::RemodRequest request;
  bool enable = true;
  bool compare_reference = true;
  int expect_late = -1;  // -1 free, else the required late_event
  std::string late_check;
  bool ideal = false;    // compare with the floating-point pulse
  std::string segment;
};

enum class Symbols { lead, just_in_time };

// Requests sit on even cycles. Symbols keep two cycles apart.
class Generator {
 public:
  std::vector<Cycle> cycles;
  std::mt19937_64 random{0x7e30d};

  // stimulus state
  Symbols mode = Symbols::lead;
  int lead = 70;
  int late_offset = kSymbolVisible;
  bool pilot_only = false;
  bool locked = true;
  bool enable = true;
  bool isolated = false;
  bool compare_reference = true;
  int expect_late = -1;
  std::string late_check;
  std::string segment = "start";

  size_t cursor = 0;        // cycle of the next request, always even
  int64_t next_symbol = 0;  // absolute symbol number, tag is its low 16 bits
  uint16_t next_index = 0;
  fsic::RemodParam track{};  // record the generator plans with
  int64_t track_symbol = 0;  // absolute symbol number of track.tag

  Cycle& at(size_t cycle) {
    if (cycles.size() <= cycle) cycles.resize(cycle + 1);
    return cycles[cycle];
  }

  fsic::RemodParam record(uint16_t index, int64_t reference_symbol, uint32_t delay_int, int delay_frac, uint32_t phase,
                          int32_t freq, int32_t rate, int32_t gain_i, int32_t gain_q, bool enabled = true) {
    fsic::RemodParam param;
    param.strobe = true;
    param.enable = enabled;
    param.index = index;
    param.tag = static_cast<uint16_t>(reference_symbol);
    param.frame_slot = static_cast<uint8_t>((reference_symbol >> 9) % kSlotsPerFrame);
    param.delay_int = static_cast<uint16_t>(delay_int);
    param.delay_frac = static_cast<uint8_t>(delay_frac);
    param.phase = phase;
    param.freq = freq;
    param.rate = rate;
    param.gain_i = gain_i;
    param.gain_q = gain_q;
    return param;
  }

  // A record sent with the next request, which the generator plans with from then on
  void send(const fsic::RemodParam& param, int64_t reference_symbol, size_t offset = 0) {
    at(cursor + offset).param = param;
    track = param;
    track_symbol = reference_symbol;
  }

  // Newest window symbol of a request, as an absolute number
  int64_t newest(uint16_t index) const {
    const int64_t peak = (int64_t{track.delay_int} << 6) + ((track.delay_frac + 2) >> 2);
    int64_t position = (int64_t{index} << 6) - peak;
    position = ((position % 0x400000) + 0x400000) % 0x400000;
    if (position >= 0x200000) position -= 0x400000;
    return track_symbol + floor_div(position, 256) + 8;
  }

  fsic::SymbolRecord make_symbol(int64_t number) {
    fsic::SymbolRecord symbol;
    symbol.strobe = true;
    symbol.tag = static_cast<uint16_t>(number);
    symbol.frame_slot = static_cast<uint8_t>((number >> 9) % kSlotsPerFrame);
    symbol.pilot = (number & 0x1FF) < 32;
    std::uniform_int_distribution<int> soft(-7, 7);
    const bool hard_slot = ((number >> 9) % 4) == 3;
    int value_i = soft(random), value_q = soft(random);
    if (hard_slot) {
      value_i = (random() & 1) ? 7 : -7;
      value_q = (random() & 1) ? 7 : -7;
    }
    if (isolated) {
      value_i = value_q = 0;
      if (number % 40 == 0) {
        value_i = (number / 40) & 1 ? -7 : 7;
        value_q = (number / 80) & 1 ? -7 : 7;
      }
    }
    symbol.soft_i = static_cast<int8_t>(value_i);
    symbol.soft_q = static_cast<int8_t>(value_q);
    symbol.hard_i = value_i < 0;
    symbol.hard_q = value_q < 0;
    symbol.locked = locked;
    return symbol;
  }

  bool symbol_near(size_t cycle) const {
    for (size_t c = cycle > 0 ? cycle - 1 : 0; c <= cycle + 1; ++c)
      if (c < cycles.size() && cycles[c].symbol) return true;
    return false;
  }

  void put_symbol(size_t cycle) {
    Cycle& slot = at(cycle);
    slot.symbol = true;
    slot.record = make_symbol(next_symbol++);
    slot.pilot_only = pilot_only;
  }

  void requests(int count) {
    for (int n = 0; n < count; ++n) {
      Cycle& request = at(cursor);
      request.request = {true, next_index};
      request.enable = enable;
      request.compare_reference = compare_reference;
      request.expect_late = expect_late;
      request.late_check = late_check;
      request.ideal = isolated;
      request.segment = segment;
      const int64_t wanted = newest(next_index);
      if (mode == Symbols::just_in_time && next_symbol <= wanted) {
        next_symbol = wanted;
        put_symbol(cursor + late_offset);
      }
      next_index = static_cast<uint16_t>(next_index + 1);
      for (size_t c = cursor; c < cursor + 2; ++c) {
        at(c).segment = segment;
        if (mode == Symbols::lead && next_symbol - newest(next_index) <= lead && !symbol_near(c)) put_symbol(c);
      }
      cursor += 2;
    }
  }

  void quiet(int pairs) {
    for (int n = 0; n < 2 * pairs; ++n) at(cursor++).segment = segment;
  }

  // Traffic keeps coming on every port while the unit is in reset
  void reset(int pairs) {
    for (int n = 0; n < pairs; ++n) {
      for (int half = 0; half < 2; ++half) {
        Cycle& cycle = at(cursor + half);
        cycle.rst = true;
        cycle.segment = segment;
      }
      Cycle& cycle = at(cursor);
      cycle.symbol = true;
      cycle.record = make_symbol(next_symbol++);
      cycle.request = {true, next_index++};
      at(cursor + 1).param = track;
      cursor += 2;
    }
  }
};

// BENCH
class Bench {
 public:
  Tally tally;

  Bench(int argc, char** argv) : context_(new VerilatedContext), model_(kLink, 1) {
    context_->commandArgs(argc, argv);
    top_.reset(new Vremodulator_harness{context_.get()});
  }
  ~Bench() { top_->final(); }

  void run(const std::vector<Cycle>& cycles) {
    size_t symbol_pointer = 0, param_pointer = 0;
    std::deque<std::pair<long, Expected>> expected;
    bool was_in_reset = false;
    long release_cycle = -1;

    for (size_t c = 0; c < cycles.size() + kLatency + 4; ++c) {
      const Cycle idle;
      const Cycle& cycle = c < cycles.size() ? cycles[c] : idle;

      // reset edges, model and reference first
      if (cycle.rst && !was_in_reset) {
        if (c > 0) feed(cycles, symbol_pointer, c - 1, param_pointer, c - 1);
        model_.reset();
        reference_.reset();
        expected.clear();
        symbol_pointer = std::max(symbol_pointer, c);
        param_pointer = std::max(param_pointer, c);
      }
      if (!cycle.rst && was_in_reset) {
        release_cycle = static_cast<long>(c);
        clear_end_ = c + fsic::kRemodClearCycles;
      }
      was_in_reset = cycle.rst;

      // model and reference see the request after the records that are visible to it
      if (cycle.request.strobe && !cycle.rst) {
        feed(cycles, symbol_pointer, c + kSymbolVisible, param_pointer, c + kParamVisible);
        Expected entry;
        entry.cycle = cycle;
        entry.model = model_.request(cycle.request, cycle.enable);
        entry.reference = reference_.request(cycle.request.index, cycle.enable);
        entry.first_after_reset = static_cast<long>(c) == release_cycle;
        expected.emplace_back(static_cast<long>(c) + kLatency, entry);
      }

      drive(cycle);
      top_->clk = 0;
      top_->eval();
      context_->timeInc(1);

      // answer port
      const bool strobe = top_->answer_strobe;
      if (cycle.rst) {
        tally.expect("no transfer in reset", !strobe && !top_->late_event, c, "answer during reset");
      } else if (!expected.empty() && expected.front().first == static_cast<long>(c)) {
        compare(c, expected.front().second);
        expected.pop_front();
      } else {
        tally.expect("latency", !strobe && !top_->late_event, c, "answer with no request 24 cycles before");
      }

      top_->clk = 1;
      top_->eval();
      context_->timeInc(1);
    }
  }

  void finish_coverage() {
#if VM_COVERAGE
    context_->coveragep()->write("coverage.dat");
#endif
  }

 private:
  struct Expected {
    Cycle cycle;
    fsic::RemodOutput model;
    Reference::Out reference;
    bool first_after_reset = false;
  };

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vremodulator_harness> top_;
  fsic::Remodulator model_;
  Reference reference_;
  size_t clear_end_ = 0;  // first cycle that takes a symbol after the last reset

  void feed(const std::vector<Cycle>& cycles, size_t& symbol_pointer, size_t symbol_limit, size_t& param_pointer,
            size_t param_limit) {
    for (; symbol_pointer <= symbol_limit && symbol_pointer < cycles.size(); ++symbol_pointer) {
      const Cycle& cycle = cycles[symbol_pointer];
      if (cycle.rst) continue;
      if (!cycle.symbol) continue;
      if (symbol_pointer < clear_end_) continue;  // the buffer is still being cleared
      model_.push_symbol(cycle.record, cycle.pilot_only);
      reference_.symbol(cycle.record, cycle.pilot_only);
    }
    for (; param_pointer <= param_limit && param_pointer < cycles.size(); ++param_pointer) {
      const Cycle& cycle = cycles[param_pointer];
      if (cycle.rst) continue;
      if (!cycle.param.strobe) continue;
      model_.push_param(cycle.param);
      reference_.param(cycle.param);
    }
  }

  void drive(const Cycle& cycle) {
    top_->rst = cycle.rst;
    const fsic::SymbolRecord& symbol = cycle.record;
    top_->symbol_strobe = cycle.symbol;
    top_->symbol_tag = symbol.tag;
    top_->symbol_frame_slot = symbol.frame_slot;
    top_->symbol_pilot = symbol.pilot;
    top_->symbol_soft_i = static_cast<uint8_t>(symbol.soft_i) & 0xF;
    top_->symbol_soft_q = static_cast<uint8_t>(symbol.soft_q) & 0xF;
    top_->symbol_hard_i = symbol.hard_i;
    top_->symbol_hard_q = symbol.hard_q;
    top_->symbol_locked = symbol.locked;
    const fsic::RemodParam& param = cycle.param;
    top_->param_strobe = param.strobe;
    top_->param_enable = param.enable;
    top_->param_index = param.index;
    top_->param_tag = param.tag;
    top_->param_frame_slot = param.frame_slot;
    top_->param_delay_int = param.delay_int;
    top_->param_delay_frac = param.delay_frac;
    top_->param_phase = param.phase;
    top_->param_freq = static_cast<uint32_t>(param.freq);
    top_->param_rate = static_cast<uint32_t>(param.rate);
    top_->param_gain_i = static_cast<uint32_t>(param.gain_i) & 0x3FFFF;
    top_->param_gain_q = static_cast<uint32_t>(param.gain_q) & 0x3FFFF;
    top_->enable = cycle.enable;
    top_->pilot_only = cycle.pilot_only;
    top_->request_strobe = cycle.request.strobe;
    top_->request_index = cycle.request.index;
  }

  void compare(long c, const Expected& expected) {
    const bool strobe = top_->answer_strobe;
    const uint16_t index = top_->answer_index;
    const int32_t value_i = fsic::sign_extend(top_->answer_i, 18);
    const int32_t value_q = fsic::sign_extend(top_->answer_q, 18);
    const bool late = top_->late_event;
    const std::string where = " [" + expected.cycle.segment + "]";
    char text[200];
    std::snprintf(text, sizeof text, "rtl %d %04x %d %d late %d, model %d %04x %d %d late %d", strobe, index, value_i,
                  value_q, late, expected.model.sample.strobe, expected.model.sample.index, expected.model.sample.i,
                  expected.model.sample.q, expected.model.late_event);

    tally.expect("latency", strobe && index == expected.cycle.request.index, c, text + where);
    tally.expect("bitexact", strobe == expected.model.sample.strobe && index == expected.model.sample.index &&
                                 value_i == expected.model.sample.i && value_q == expected.model.sample.q &&
                                 late == expected.model.late_event,
                 c, text + where);
    if (expected.first_after_reset) tally.expect("request in first cycle after reset", strobe, c, text + where);

    // properties
    const Reference::Out& want = expected.reference;
    if (!want.on) {
      tally.expect(want.active ? "disabled answers zero" : "no record answers zero",
                   value_i == 0 && value_q == 0 && !late, c, text + where);
    } else if (expected.cycle.compare_reference && !late) {
      std::snprintf(text, sizeof text, "rtl %d %d, specification %d %d, all present %d", value_i, value_q, want.i,
                    want.q, want.present);
      tally.expect("late_event low only when complete", want.present, c, text + where);
      if (want.present && expected.cycle.segment == "unlocked decisions" && want.nonzero == 0)
        tally.expect("unlocked decisions answer zero", value_i == 0 && value_q == 0, c, text + where);
      if (want.present) {
        tally.expect(expected.cycle.pilot_only ? "pilot-only symbols" : "specified arithmetic",
                     value_i == want.i && value_q == want.q, c, text + where);
        if (want.activated)
          tally.expect("record applies from its index", value_i == want.i && value_q == want.q, c, text + where);
      }
    }
    if (expected.cycle.expect_late >= 0 && want.on)
      tally.expect(expected.cycle.late_check, late == (expected.cycle.expect_late == 1), c,
                   "late_event " + std::to_string(late) + where);
    if (expected.cycle.ideal && want.on && want.present && !late && want.nonzero == 1) {
      const double error = std::hypot(value_i - want.ideal_i, value_q - want.ideal_q);
      const double bound = 3.2 + 2.02e-3 * want.gain * std::sqrt(2.0);
      std::snprintf(text, sizeof text, "rtl %d %d, ideal %.2f %.2f at %d/64 sample, error %.2f above %.2f", value_i,
                    value_q, want.ideal_i, want.ideal_q, want.distance, error, bound);
      tally.expect("hard symbol gives pulse times gain", error <= bound, c, text + where);
    }
  }
};

// SCENARIO
void build(Generator& g) {
  std::uniform_int_distribution<int> frac(0, 255);

  // Slot count 0 first, where buffer words never written since power-up carry a matching slot count.
  g.segment = "power-up, symbols 7 cycles late";
  g.at(0).rst = true;
  g.at(1).rst = true;
  g.cursor = 2;
  g.quiet(fsic::kRemodClearCycles / 2);  // no symbol is taken until the power-up clear is over
  g.mode = Symbols::just_in_time;
  g.late_offset = 7;
  g.next_index = 1000;
  g.send(g.record(1000, 0, 1000 + 40, 0, 0, 0, 0, 9000, 0), 0);
  g.requests(80);
  g.expect_late = 1;
  g.late_check = "unwritten word reads as missing";
  g.requests(200);

  g.segment = "symbols 7 cycles late";
  {
    const uint16_t start = g.next_index;
    const int64_t symbol = 5 * 512 + 40;
    g.send(g.record(start, symbol, start + 40, 0, 0, 0, 0, 9000, 0), symbol);
    g.next_symbol = symbol - 8;
    g.expect_late = -1;
    g.requests(80);
    g.expect_late = 1;
    g.late_check = "symbol 7 cycles late is missing";
    g.requests(200);
  }

  g.segment = "symbols 6 cycles late";
  g.expect_late = -1;
  g.late_offset = 6;
  g.requests(80);
  g.expect_late = 0;
  g.late_check = "symbol 6 cycles late is seen";
  g.requests(300);
  g.expect_late = -1;

  // random soft values, hard codes every fourth slot, garbage at pilot positions
  g.segment = "lead 70, soft and hard";
  g.mode = Symbols::lead;
  g.lead = 70;
  g.requests(6000);

  g.segment = "new track at its index";
  {
    const uint16_t start = static_cast<uint16_t>(g.next_index + 200);
    const int64_t symbol = g.newest(start) + 2;
    g.send(g.record(start, symbol, start + 29, 55, 0x9abc0123u, 1321528, 0, -300, 400), symbol);
    g.requests(2500);
  }

  // Same delay and tag, so the window runs on across the change of record
  g.segment = "gain and phase change";
  for (int change = 0; change < 3; ++change) {
    fsic::RemodParam param = g.track;
    param.index = static_cast<uint16_t>(g.next_index + 50 + 13 * change);
    param.phase = 0x2000000u * (change + 3);
    param.freq = -400000 * change;
    param.gain_i = 2500 - 1000 * change;
    param.gain_q = 700 * change;
    g.send(param, g.track_symbol);
    g.requests(300);
  }

  g.segment = "pilot-only";
  g.pilot_only = true;
  g.requests(4 * 512 * 4);
  g.pilot_only = false;

  g.segment = "unlocked decisions";
  g.locked = false;
  g.requests(4 * 512 * 2);
  g.segment = "unlocked, pilot-only";
  g.pilot_only = true;
  g.requests(4 * 512 * 2);
  g.pilot_only = false;
  g.locked = true;

  g.segment = "rate and large gain";
  {
    const uint16_t start = static_cast<uint16_t>(g.next_index + 100);
    const int64_t symbol = g.newest(start);
    g.send(g.record(start, symbol, start + 31, 254, 0x40000000u, 2684354, 4000, 65535, -65536), symbol);
    g.requests(2000);
  }

  g.segment = "two records queued";
  {
    const uint16_t first = static_cast<uint16_t>(g.next_index + 60);
    const uint16_t second = static_cast<uint16_t>(g.next_index + 400);
    const int64_t symbol = g.newest(first);
    g.send(g.record(first, symbol, first + 32, 128, 0x12345678u, -2684354, 0, 1800, -700), symbol);
    g.send(g.record(second, symbol, first + 32, 130, 0x87654321u, -2684354, -9000, 131071, -131072), symbol, 3);
    g.requests(1500);
  }

  g.segment = "record disabled";
  {
    const uint16_t start = static_cast<uint16_t>(g.next_index + 20);
    const int64_t symbol = g.newest(start);
    g.send(g.record(start, symbol, start + 32, 77, 0, 12000, 0, 5000, 5000, false), symbol);
    g.requests(300);
    const uint16_t again = static_cast<uint16_t>(g.next_index + 20);
    g.send(g.record(again, symbol, start + 32, 77, 0x20000000u, 12000, 0, 5000, 5000), symbol);
    g.requests(300);
  }

  g.segment = "enable low";
  g.enable = false;
  g.requests(200);
  g.enable = true;
  g.requests(300);

  g.segment = "isolated hard symbols";
  g.isolated = true;
  for (uint32_t phase : {0u, 0x40000000u, 0x9abcdef0u}) {
    for (int32_t gain : {1000, 9000, -20000}) {
      const uint16_t start = static_cast<uint16_t>(g.next_index + 20);
      const int64_t symbol = g.newest(start);
      g.send(g.record(start, symbol, start + 32, frac(g.random), phase, 0, 0, gain, gain / 3), symbol);
      g.requests(700);
    }
  }
  g.isolated = false;

  g.segment = "request pause";
  g.requests(500);
  g.quiet(150);
  g.requests(400);

  g.segment = "index jump back";
  g.next_index = static_cast<uint16_t>(g.next_index - 300);
  g.requests(600);

  g.segment = "delay jump";
  {
    const uint16_t start = static_cast<uint16_t>(g.next_index + 10);
    const int64_t symbol = g.newest(start);
    g.send(g.record(start, symbol, start + 32 - 37, 20, 0x3000000u, 50000, 0, 7000, 0), symbol);
    g.requests(600);
  }

  // The window keeps what it read while older words are overwritten, so only the model is
  // compared while the lead grows.
  g.segment = "lead beyond the buffer";
  g.compare_reference = false;
  g.lead = 2070;
  g.requests(9600);
  g.expect_late = 1;
  g.late_check = "symbol overwritten after 2048 is missing";
  g.requests(400);
  g.expect_late = -1;
  g.lead = 70;
  g.requests(600);
  g.compare_reference = true;
  g.requests(600);

  // No symbol in the last cycles before the reset, whose write may or may not complete.
  g.segment = "reset in mid-traffic";
  g.requests(400);
  g.lead = -1000;
  g.requests(4);
  g.lead = 70;
  g.reset(10);
  {
    // symbol, record and request together in the first cycle after reset
    const uint16_t start = g.next_index;
    const int64_t symbol = g.newest(start);
    g.send(g.record(start, symbol, start + 32, 99, 0x11111111u, 30000, 0, 3000, -3000), symbol);
    g.put_symbol(g.cursor);
  }
  g.requests(1200);

  // Seven resets in a row with nothing written after them, then a window on words written
  // before the first of them
  g.segment = "seven resets, no writes";
  {
    const int64_t written = g.next_symbol;
    g.lead = -100000;
    for (int n = 0; n < 7; ++n) {
      g.quiet(20);
      g.reset(10);
    }
    g.quiet(20);
    const uint16_t start = g.next_index;
    const int64_t symbol = written - 150;
    g.send(g.record(start, symbol, start + 32, 99, 0x11111111u, 30000, 0, 3000, -3000), symbol);
    g.expect_late = 1;
    g.late_check = "word written before seven resets is missing";
    g.requests(200);
    g.expect_late = -1;
    g.lead = 70;
  }
  g.quiet(20);
}

// Runs this binary again in another mode; it must stop on an RTL assertion, and its control
// run without the fault must not.
void expect_assertion(Tally& tally, const char* self, const std::string& mode, const std::string& control) {
  const std::string log = mode + ".log";
  const int faulty = std::system((std::string(self) + " " + mode + " > " + log + " 2>&1").c_str());
  std::string first_error;
  if (FILE* file = std::fopen(log.c_str(), "r")) {
    char line[512];
    while (std::fgets(line, sizeof line, file))
      if (first_error.empty() && std::string(line).find("%Error") != std::string::npos) first_error = line;
    std::fclose(file);
  }
  tally.expect("assertion " + mode, faulty != 0 && !first_error.empty(), 0,
               "exit " + std::to_string(faulty) + ", no %Error line in " + log);
  if (!first_error.empty()) std::printf("%s: %s", mode.c_str(), first_error.c_str());
  const int clean = std::system((std::string(self) + " " + control + " > " + control + ".log 2>&1").c_str());
  tally.expect("assertion " + mode + " control", clean == 0, 0, "control run failed, see " + control + ".log");
}

void build_soft_value(Generator& g, int value) {
  g.at(0).rst = true;
  g.at(1).rst = true;
  g.cursor = 2;
  g.quiet(fsic::kRemodClearCycles / 2);  // no symbol is taken until the power-up clear is over
  g.next_index = 500;
  g.send(g.record(500, 0, 540, 0, 0, 0, 0, 2000, 0), 0);
  g.requests(400);
  for (size_t c = 0; c < g.cycles.size(); ++c) {
    Cycle& cycle = g.cycles[c];
    if (cycle.symbol && (cycle.record.tag & 0x1FF) == 100) cycle.record.soft_i = static_cast<int8_t>(value);
  }
  g.quiet(20);
}

}  // namespace

int main(int argc, char** argv) {
  const std::string mode = argc > 1 ? argv[1] : "full";
  Bench bench(argc, argv);
  Generator generator;

  // A soft value of -8 must stop the simulation on the input assertion.
  if (mode == "minus8" || mode == "minus7") {
    build_soft_value(generator, mode == "minus8" ? -8 : -7);
    bench.run(generator.cycles);
    std::printf("simulation ran to the end\n");
    return bench.tally.report();
  }

  build(generator);
  bench.run(generator.cycles);
  bench.finish_coverage();
  if (mode == "full") expect_assertion(bench.tally, argv[0], "minus8", "minus7");
  return bench.tally.report();
}
