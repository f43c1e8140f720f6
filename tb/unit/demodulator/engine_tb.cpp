#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vengine_harness.h"
#include "fsic/demod_tables.hpp"
#include "verilated.h"

namespace {

// The engine's table, in the byte order of the harness
constexpr int kSteps = 7;
const char* const kStepNames[kSteps] = {"squares", "log of P", "log of S", "SNR scale",
                                        "dividend", "division", "alignment"};
constexpr int kStepBudget[kSteps] = {24, 16, 15, 12, 10, 29, 14};
constexpr int kRunBudget = 165;
constexpr int kRecordDelay = 173;   // 172 cycles from the start to the commit, and the registered strobe

// The demodulator's correlation sums 32 terms of at most 2 * 65535 per part.
constexpr int64_t kUnitCorrelationLimit = 32 * 2 * 65535;

// CHECK TALLY
struct Check {
  std::string name;
  long compared = 0;
  long failed = 0;
  std::string first;
};

class Tally {
 public:
  void expect(const std::string& name, bool ok, const std::string& detail) {
    Check& check = find(name);
    ++check.compared;
    if (ok) return;
    if (check.failed++ == 0) check.first = detail;
    if (std::getenv("TB_VERBOSE")) std::printf("miss %s: %s\n", name.c_str(), detail.c_str());
  }
  int report() const {
    int passed = 0, failed = 0;
    for (const auto& check : checks_) {
      if (check.failed == 0 && check.compared > 0) {
        std::printf("PASS %-52s %ld compared\n", check.name.c_str(), check.compared);
        ++passed;
      } else {
        std::printf("FAIL %-52s %ld of %ld, first at %s\n", check.name.c_str(), check.failed, check.compared,
                    check.first.c_str());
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
  std::vector<Check> checks_;
};

Tally tally;

struct Block {
  int64_t re = 0;
  int64_t im = 0;
  int64_t spread = 0;
  std::string label;
};

// REFERENCE
// The block results of the demodulator note: the log, the SNR, the lock counts, the average, the
// weight and the pair. The log mantissa is the generated table that the model and the RTL share.
int floor_log2(uint64_t value) {
  int result = 0;
  while (value >> (result + 1)) ++result;
  return result;
}

int64_t log2_fixed(uint64_t value) {
  if (value == 0) return 0;
  const int leading = floor_log2(value);
  const uint64_t mantissa = leading >= 5 ? (value >> (leading - 5)) & 31 : (value << (5 - leading)) & 31;
  return int64_t{leading} * 256 + fsic::demod_tables::kLogMantissa[mantissa];
}

int64_t limit(int64_t value, int64_t low, int64_t high) { return std::min(std::max(value, low), high); }

struct Result {
  int exponent = 0;
  int64_t snr = 0;
  bool locked = false;
  int64_t average = 0;
  int64_t pilot_i = 0, pilot_q = 0;
  int64_t first_re = 0, first_im = 0, second_re = 0, second_im = 0;
  int pair_exponent = 0;
};

class Reference {
 public:
  Result block(const Block& b) {
    Result r;
    const uint64_t magnitude = static_cast<uint64_t>(std::llabs(b.re) + std::llabs(b.im));
    r.exponent = magnitude ? floor_log2(magnitude) : 0;
    const uint64_t power = static_cast<uint64_t>(b.re * b.re + b.im * b.im);

    r.snr = 32767;
    if (b.spread != 0) {
      const int64_t difference = log2_fixed(power) - 2 * log2_fixed(static_cast<uint64_t>(b.spread));
      r.snr = limit(((difference * 3083) >> 10) + 969, -32768, 32767);
    }

    good_ = r.snr >= 768 ? std::min(good_ + 1, 3) : 0;
    bad_ = r.snr < 256 ? std::min(bad_ + 1, 3) : 0;
    locked_ = locked_ ? bad_ < 3 : good_ >= 2;
    average_ = first_ ? r.snr : average_ + ((r.snr - average_) >> 2);
    first_ = false;
    r.locked = locked_;
    r.average = average_;
    r.pilot_i = b.re >> 6;
    r.pilot_q = b.im >> 6;

    const int x = std::max(r.exponent, 10) + 6;
    int64_t w_re = 0, w_im = 0;
    if (r.exponent >= 10) {
      w_re = quotient(b.re, power, x);
      w_im = -quotient(b.im, power, x);
    }
    const int shift = std::min(x, exponent_);
    r.first_re = weight_re_ >> (exponent_ - shift);
    r.first_im = weight_im_ >> (exponent_ - shift);
    r.second_re = w_re >> (x - shift);
    r.second_im = w_im >> (x - shift);
    r.pair_exponent = shift;
    weight_re_ = w_re;
    weight_im_ = w_im;
    exponent_ = x;
    return r;
  }

 private:
  // 448 * 2^x * part / P, truncated toward zero
  static int64_t quotient(int64_t part, uint64_t power, int x) {
    const uint64_t magnitude = (static_cast<uint64_t>(std::llabs(part)) * 448) << x;
    const int64_t q = static_cast<int64_t>(magnitude / power);
    return part < 0 ? -q : q;
  }

  int good_ = 0, bad_ = 0;
  bool locked_ = false;
  bool first_ = true;
  int64_t average_ = 0;
  int64_t weight_re_ = 0, weight_im_ = 0;
  int exponent_ = 16;   // the pair of a first block is never used, so this start value is not compared
};

int64_t sign_extend(uint64_t value, int bits) {
  const uint64_t sign = uint64_t{1} << (bits - 1);
  value &= (sign << 1) - 1;
  return static_cast<int64_t>(value ^ sign) - static_cast<int64_t>(sign);
}

std::vector<Block> read_blocks(const char* path) {
  std::vector<Block> blocks;
  std::ifstream in(path);
  if (!in) {
    std::printf("FAIL cannot read %s\n", path);
    std::exit(1);
  }
  std::string line, label = "unlabelled";
  int number = 0;
  while (std::getline(in, line)) {
    ++number;
    if (line.rfind("#", 0) == 0) {
      label = line.substr(line.find_first_not_of("# "));
      continue;
    }
    if (line.find_first_not_of(" \t") == std::string::npos) continue;
    std::istringstream fields(line);
    Block b;
    std::string rest;
    if (!(fields >> b.re >> b.im >> b.spread) || (fields >> rest) || b.re < -(1 << 23) || b.re >= (1 << 23) ||
        b.im < -(1 << 23) || b.im >= (1 << 23) || b.spread < 0 || b.spread >= (1 << 26) ||
        std::llabs(b.re) + std::llabs(b.im) >= (1 << 24)) {
      std::printf("FAIL %s line %d not a block: %s\n", path, number, line.c_str());
      std::exit(1);
    }
    b.label = label;
    blocks.push_back(b);
  }
  return blocks;
}

// Correlations of every leading-one position, with spreads spread over their range on a log scale.
std::vector<Block> random_blocks(int count) {
  std::mt19937_64 random(2027);
  std::vector<Block> blocks;
  auto part = [&random](int bits) {
    if (bits == 0) return int64_t{0};
    const int64_t low = int64_t{1} << (bits - 1);
    const int64_t value = low + static_cast<int64_t>(random() % static_cast<uint64_t>(low));
    return random() & 1 ? -value : value;
  };
  for (int k = 0; k < count; ++k) {
    Block b;
    b.re = part(static_cast<int>(random() % 24));
    b.im = part(static_cast<int>(random() % 24));
    const int spread_bits = static_cast<int>(random() % 27);
    b.spread = spread_bits ? (int64_t{1} << (spread_bits - 1)) + static_cast<int64_t>(random() % (uint64_t{1} << (spread_bits - 1))) : 0;
    b.label = "random";
    blocks.push_back(b);
  }
  return blocks;
}

class Bench {
 public:
  Bench() : context_(new VerilatedContext), top_(new Vengine_harness{context_.get()}) {}
  ~Bench() { top_->final(); }

  void reset() {
    top_->rst = 1;
    for (int k = 0; k < 4; ++k) tick();
    top_->rst = 0;
    tick();
  }

  // One block from a start in a strobe cycle to its meas record, and a few idle cycles after it.
  void run(const Block& b, int number) {
    top_->correlation_re = static_cast<uint32_t>(b.re) & 0xFFFFFF;
    top_->correlation_im = static_cast<uint32_t>(b.im) & 0xFFFFFF;
    top_->spread = static_cast<uint32_t>(b.spread);
    top_->context_tag = static_cast<uint16_t>(number << 9);
    top_->context_index = static_cast<uint16_t>(0x1000 + 2048 * number);
    top_->context_frac = static_cast<uint8_t>(37 * number);
    top_->context_phase = 0x9E3779B9u * static_cast<uint32_t>(number + 1);
    top_->context_freq = 0x00A5F00Du + 977u * static_cast<uint32_t>(number);

    if (cycle_ % 2 == 0) tick();
    top_->start = 1;
    const long started = cycle_;
    tick();
    top_->start = 0;
    while (!seen_ && cycle_ < started + 400) tick();
    char where[160];
    std::snprintf(where, sizeof where, "block %d (%s): C %lld %lld, S %lld", number, b.label.c_str(),
                  static_cast<long long>(b.re), static_cast<long long>(b.im), static_cast<long long>(b.spread));
    tally.expect("meas record 173 cycles after the start", seen_ && seen_cycle_ - started == kRecordDelay,
                 std::string(where) + ", record after " + std::to_string(seen_cycle_ - started) + " cycles");
    if (seen_) compare(b, number, where);
    seen_ = false;
    for (int k = 0; k < 3; ++k) tick();
  }

  long commits() const { return top_->engine_commits; }
  long late() const { return top_->engine_late_commits; }
  long over() const { return top_->engine_budget_commits; }
  long least_wait() const { return top_->engine_least_wait; }
  int longest(int step) const { return static_cast<int>((top_->engine_longest >> (8 * step)) & 0xFF); }

  // longest steps of the directed blocks, and of those within the unit's reach
  std::vector<int> directed_longest = std::vector<int>(kSteps + 1, 0);
  std::vector<int> unit_longest = std::vector<int>(kSteps + 1, 0);
  std::vector<std::string> lines;

 private:
  void tick() {
    top_->strobe = cycle_ % 2;
    top_->clk = 0;
    top_->eval();
    if (top_->meas_strobe) {
      seen_ = true;
      seen_cycle_ = cycle_;
      run_ = top_->engine_run;
      meas_ = {top_->meas_tag, top_->meas_index, top_->meas_frac, sign_extend(top_->meas_pilot_i, 18),
               sign_extend(top_->meas_pilot_q, 18), top_->meas_phase, top_->meas_freq,
               sign_extend(top_->meas_snr, 16), top_->meas_locked};
    }
    top_->clk = 1;
    top_->eval();
    ++cycle_;
  }

  void compare(const Block& b, int number, const char* where) {
    const Result r = reference_.block(b);
    char line[400];
    std::snprintf(line, sizeof line,
                  "%s: rtl snr %lld locked %d pilot %lld %lld, note snr %lld locked %d pilot %lld %lld", where,
                  static_cast<long long>(meas_.snr), meas_.locked, static_cast<long long>(meas_.pilot_i),
                  static_cast<long long>(meas_.pilot_q), static_cast<long long>(r.snr), r.locked,
                  static_cast<long long>(r.pilot_i), static_cast<long long>(r.pilot_q));
    const bool context = meas_.tag == static_cast<uint16_t>(number << 9) &&
                         meas_.index == static_cast<uint16_t>(0x1000 + 2048 * number) &&
                         meas_.frac == static_cast<uint8_t>(37 * number) &&
                         meas_.phase == 0x9E3779B9u * static_cast<uint32_t>(number + 1) &&
                         meas_.freq == 0x00A5F00Du + 977u * static_cast<uint32_t>(number);
    tally.expect("meas record against the note's arithmetic",
                 context && meas_.snr == r.snr && meas_.locked == r.locked && meas_.pilot_i == r.pilot_i &&
                     meas_.pilot_q == r.pilot_q,
                 line);

    const int64_t average = sign_extend(top_->snr_average, 16);
    std::snprintf(line, sizeof line, "%s: rtl exponent %d locked %d average %lld, note %d %d %lld", where,
                  top_->exponent, top_->locked, static_cast<long long>(average), r.exponent, r.locked,
                  static_cast<long long>(r.average));
    tally.expect("exponent, lock and average ports against the note",
                 top_->exponent == r.exponent && top_->locked == r.locked && average == r.average, line);

    if (number > 0) {
      const int64_t first_re = sign_extend(top_->pair_first_re, 18), first_im = sign_extend(top_->pair_first_im, 18);
      const int64_t second_re = sign_extend(top_->pair_second_re, 18), second_im = sign_extend(top_->pair_second_im, 18);
      std::snprintf(line, sizeof line, "%s: rtl pair %lld %lld, %lld %lld >> %d, note %lld %lld, %lld %lld >> %d", where,
                    static_cast<long long>(first_re), static_cast<long long>(first_im),
                    static_cast<long long>(second_re), static_cast<long long>(second_im), top_->pair_exponent,
                    static_cast<long long>(r.first_re), static_cast<long long>(r.first_im),
                    static_cast<long long>(r.second_re), static_cast<long long>(r.second_im), r.pair_exponent);
      tally.expect("correction pair against the note",
                   first_re == r.first_re && first_im == r.first_im && second_re == r.second_re &&
                       second_im == r.second_im && top_->pair_exponent == r.pair_exponent,
                   line);
    }

    // Step lengths of this run. The alignment also depends on the block before.
    const bool inside = std::llabs(b.re) <= kUnitCorrelationLimit && std::llabs(b.im) <= kUnitCorrelationLimit;
    const bool reachable = inside && previous_inside_;
    previous_inside_ = inside;
    const bool random = b.label == "random";
    std::string steps;
    for (int step = 0; step <= kSteps; ++step) {
      const int cycles = static_cast<int>((run_ >> (8 * step)) & 0xFF);
      if (!random) directed_longest[step] = std::max(directed_longest[step], cycles);
      if (!random && reachable) unit_longest[step] = std::max(unit_longest[step], cycles);
      steps += " " + std::to_string(cycles);
    }
    if (!random) {
      std::snprintf(line, sizeof line, "block %2d %-44s C %9lld %9lld S %8lld, steps%s%s", number, b.label.c_str(),
                    static_cast<long long>(b.re), static_cast<long long>(b.im), static_cast<long long>(b.spread),
                    steps.c_str(), inside ? (reachable ? "" : ", after a block beyond the unit's correlation") : ", beyond the unit's correlation");
      lines.push_back(line);
    }
  }

  struct Meas {
    uint16_t tag, index;
    uint8_t frac;
    int64_t pilot_i, pilot_q;
    uint32_t phase, freq;
    int64_t snr;
    bool locked;
  };

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vengine_harness> top_;
  Reference reference_;
  long cycle_ = 0;
  bool seen_ = false;
  long seen_cycle_ = 0;
  uint64_t run_ = 0;
  Meas meas_{};
  bool previous_inside_ = true;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::printf("FAIL no block file given\n");
    return 1;
  }
  std::vector<Block> blocks = read_blocks(argv[1]);
  const size_t directed = blocks.size();
  for (const Block& b : random_blocks(400)) blocks.push_back(b);

  Bench bench;
  bench.reset();
  for (size_t k = 0; k < blocks.size(); ++k) bench.run(blocks[k], static_cast<int>(k));

  for (const auto& line : bench.lines) std::printf("%s\n", line.c_str());
  std::printf("steps: %s, whole run\n", "squares, log of P, log of S, SNR scale, dividend, division, alignment");
  std::printf("%zu directed and %zu random blocks, %ld commits, fewest cycles in WAIT %ld\n", directed,
              blocks.size() - directed, bench.commits(), bench.least_wait());

  tally.expect("block engine in WAIT with its margin at every commit",
               bench.commits() == static_cast<long>(blocks.size()) && bench.late() == 0,
               std::to_string(bench.late()) + " of " + std::to_string(bench.commits()) + " commits late, " +
                   std::to_string(bench.over()) + " with a step over its budget");
  // The directed blocks alone must take every row to its budget. The random blocks widen the
  // comparison with the note and may reach the budgets as well.
  for (int step = 0; step < kSteps; ++step) {
    const int cycles = bench.directed_longest[step];
    char line[200];
    std::snprintf(line, sizeof line, "%-18s longest %2d of %2d cycles, %2d within the unit's correlation, %2d over all blocks",
                  kStepNames[step], cycles, kStepBudget[step], bench.unit_longest[step], bench.longest(step));
    std::printf("%s\n", line);
    tally.expect("directed blocks take every step to its full length", cycles == kStepBudget[step], line);
  }
  std::printf("%-18s longest %3d of %3d cycles, %3d within the unit's correlation, %3d over all blocks\n", "whole run",
              bench.directed_longest[kSteps], kRunBudget, bench.unit_longest[kSteps], bench.longest(kSteps));
  tally.expect("whole run within 165 cycles", bench.longest(kSteps) > 0 && bench.longest(kSteps) <= kRunBudget,
               "longest run " + std::to_string(bench.longest(kSteps)));
  return tally.report();
}
