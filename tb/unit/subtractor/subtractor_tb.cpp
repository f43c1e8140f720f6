#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vsubtractor_harness.h"
#include "fsic/subtractor.hpp"
#include "verilated.h"
#include "verilated_cov.h"

using fsic::kLinks;

namespace {

constexpr int kOutputs = kLinks + 2;
constexpr int kRequestCycle = 2;
constexpr int kAnswerLatency = fsic::kRemodLatency;
constexpr int kOutputCycle = 31;
constexpr int kMaxApplied = 8180;

// CHECK TALLY
struct Check {
  std::string name;
  long compared = 0;
  long failed = 0;
  std::string first;
};

class Tally {
 public:
  Check& operator[](const std::string& name) {
    for (auto& check : checks_)
      if (check.name == name) return check;
    checks_.push_back({name});
    return checks_.back();
  }
  void expect(const std::string& name, bool ok, long cycle, const std::string& detail) {
    Check& check = (*this)[name];
    ++check.compared;
    if (ok) return;
    if (check.failed++ == 0) check.first = "cycle " + std::to_string(cycle) + ": " + detail;
  }
  int report() const {
    int passed = 0, failed = 0;
    for (const auto& check : checks_) {
      if (check.failed == 0 && check.compared > 0) {
        std::printf("PASS %-28s %ld compared\n", check.name.c_str(), check.compared);
        ++passed;
      } else if (check.compared == 0) {
        std::printf("FAIL %-28s never exercised\n", check.name.c_str());
        ++failed;
      } else {
        std::printf("FAIL %-28s %ld of %ld, first at %s\n", check.name.c_str(), check.failed, check.compared,
                    check.first.c_str());
        ++failed;
      }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
  }

 private:
  std::deque<Check> checks_;
};

std::string text(const fsic::SampleRecord& record) {
  char buffer[64];
  std::snprintf(buffer, sizeof buffer, "%d %04x %d %d", record.strobe, record.index, record.i, record.q);
  return buffer;
}

int32_t saturate(int64_t value) { return static_cast<int32_t>(std::clamp<int64_t>(value, -131072, 131071)); }

// ANSWER PLAN
// What the testbench, standing in for the four remodulators, returns for one request.
enum class Fault { none, wrong_index, no_strobe, late };

struct Answer {
  Fault fault = Fault::none;
  int32_t i = 0;
  int32_t q = 0;
};

struct Expected {
  long input_cycle = 0;
  uint16_t request_index = 0;
  std::array<Answer, kLinks> answers{};
  fsic::SubtractorOutput model;
  std::array<fsic::SampleRecord, kOutputs> reference{};
  std::array<bool, kLinks> misaligned{};
};

struct Drive {
  bool strobe = false;
  uint16_t index = 0;
  int32_t i = 0;
  int32_t q = 0;
};

class Bench {
 public:
  Bench(int argc, char** argv) : context_(new VerilatedContext), top_(nullptr), model_(1) {
    context_->commandArgs(argc, argv);
    top_.reset(new Vsubtractor_harness{context_.get()});
  }

  ~Bench() { top_->final(); }

  VerilatedContext& context() { return *context_; }

  Tally tally;
  std::mt19937_64 random{0x5ab7};

  // STIMULUS CONTROLS
  uint16_t delay = 300;
  double fault_rate = 0.0;
  bool disabled_links = false;
  int amplitude = 131071;
  uint16_t next_index = 65000;

  void reset_cycles(int cycles, bool keep_streaming) {
    for (int n = 0; n < cycles; ++n) {
      top_->rst = 1;
      const bool sample = keep_streaming && (cycle_ % 2 == parity_);
      step(sample, true);
    }
    top_->rst = 0;
  }

  // Samples on the even cycle parity, with optional even pauses
  void samples(int count, int pause_every = 0) {
    for (int n = 0; n < count;) {
      if (cycle_ % 2 != parity_) {
        step(false, false);
        continue;
      }
      const bool pause = pause_every && (random() % pause_every == 0);
      step(!pause, false);
      if (!pause) ++n;
    }
  }

  void idle(int cycles) {
    for (int n = 0; n < cycles; ++n) step(false, false);
  }

  void first_cycle_sample() {
    // Shift the parity so that a sample lands in this exact cycle.
    parity_ = static_cast<int>(cycle_ % 2);
    step(true, false);
  }

  // Breaks the one-parity rule on purpose, for the assertion check
  void odd_gap_sample() {
    if (cycle_ % 2 == parity_) step(true, false);
    step(true, false);
  }

  void flush() { idle(kOutputCycle + 4); }

  void finish_coverage() {
#if VM_COVERAGE
    context_->coveragep()->write("coverage.dat");
#endif
  }

  long reset_outputs_seen = 0;
  long accepted_in_reset = 0;

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vsubtractor_harness> top_;
  fsic::ResidualSubtractor model_;

  long cycle_ = 0;
  int parity_ = 0;
  bool in_reset_ = false;
  long reset_release_cycle_ = -1;

  std::map<long, Expected> by_output_;          // keyed by the cycle of the expected outputs
  std::deque<Expected*> awaiting_request_;      // expectations in request order
  std::map<long, std::array<Drive, kLinks>> answers_;

  // reference delay line, in arrival order since reset
  std::vector<std::pair<int32_t, int32_t>> history_;

  int32_t random_value() {
    std::uniform_int_distribution<int32_t> pick(-amplitude - 1, amplitude);
    return pick(random);
  }

  void accept(const Drive& sample) {
    Expected expected;
    expected.input_cycle = cycle_;

    // model
    fsic::SampleRecord composite{true, sample.index, sample.i, sample.q};
    const fsic::RemodRequest request = model_.request(composite, delay);
    expected.request_index = request.index;

    // answers of the four stand-in remodulators
    std::array<fsic::SampleRecord, kLinks> answered{};
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    for (int k = 0; k < kLinks; ++k) {
      Answer& answer = expected.answers[k];
      if (chance(random) < fault_rate) answer.fault = static_cast<Fault>(1 + random() % 3);
      answer.i = disabled_links ? 0 : random_value();
      answer.q = disabled_links ? 0 : random_value();
      const bool used = answer.fault == Fault::none;
      answered[k] = {used, static_cast<uint16_t>(request.index), answer.i, answer.q};
      if (answer.fault == Fault::wrong_index) {
        answered[k].strobe = true;
        answered[k].index = static_cast<uint16_t>(request.index + 1 + random() % 1000);
      }
      expected.misaligned[k] = !used;
    }
    expected.model = model_.finish(answered);

    // specification reference
    const uint32_t applied = std::min<uint32_t>(delay & 0x3FFF, kMaxApplied);
    history_.emplace_back(sample.i, sample.q);
    const size_t written_before = history_.size() - 1;
    int64_t c_i = 0, c_q = 0;
    if (written_before >= applied) {
      c_i = history_[written_before - applied].first;
      c_q = history_[written_before - applied].second;
    }
    const uint16_t delayed_index = static_cast<uint16_t>(sample.index - applied);
    int64_t sum_i = 0, sum_q = 0;
    for (int k = 0; k < kLinks; ++k) {
      if (expected.misaligned[k]) continue;
      sum_i += expected.answers[k].i;
      sum_q += expected.answers[k].q;
    }
    for (int k = 0; k < kLinks; ++k) {
      const int64_t own_i = expected.misaligned[k] ? 0 : expected.answers[k].i;
      const int64_t own_q = expected.misaligned[k] ? 0 : expected.answers[k].q;
      expected.reference[k] = {true, delayed_index, saturate(c_i - sum_i + own_i), saturate(c_q - sum_q + own_q)};
    }
    expected.reference[kLinks] = {true, delayed_index, saturate(c_i - sum_i), saturate(c_q - sum_q)};
    expected.reference[kLinks + 1] = {true, delayed_index, static_cast<int32_t>(c_i), static_cast<int32_t>(c_q)};

    auto placed = by_output_.emplace(cycle_ + kOutputCycle, expected);
    awaiting_request_.push_back(&placed.first->second);
  }

  void drop_in_flight() {
    awaiting_request_.clear();
    by_output_.clear();
    history_.clear();
    model_.reset();
  }

  void step(bool sample_now, bool reset_now) {
    // reset edges
    if (reset_now && !in_reset_) {
      in_reset_ = true;
      drop_in_flight();
    }
    if (!reset_now && in_reset_) {
      in_reset_ = false;
      reset_release_cycle_ = cycle_;
    }

    // composite
    Drive sample;
    if (sample_now) {
      sample = {true, next_index++, random_value(), random_value()};
      if (!reset_now) accept(sample);
    }
    top_->composite_strobe = sample.strobe;
    top_->composite_index = sample.index;
    top_->composite_i = static_cast<uint32_t>(sample.i) & 0x3FFFF;
    top_->composite_q = static_cast<uint32_t>(sample.q) & 0x3FFFF;
    top_->delay = delay & 0x3FFF;

    // answers due now
    std::array<Drive, kLinks> due{};
    auto found = answers_.find(cycle_);
    if (found != answers_.end()) {
      due = found->second;
      answers_.erase(found);
    }
    for (int k = 0; k < kLinks; ++k) {
      top_->answer_strobe[k] = due[k].strobe;
      top_->answer_index[k] = due[k].index;
      top_->answer_i[k] = static_cast<uint32_t>(due[k].i) & 0x3FFFF;
      top_->answer_q[k] = static_cast<uint32_t>(due[k].q) & 0x3FFFF;
    }

    top_->clk = 0;
    top_->eval();
    context_->timeInc(1);
    observe(sample_now && reset_now);
    top_->clk = 1;
    top_->eval();
    context_->timeInc(1);
    ++cycle_;
  }

  void observe(bool sample_in_reset) {
    // request port
    if (top_->request_strobe) {
      if (in_reset_) {
        tally.expect("no transfer in reset", false, cycle_, "request strobe during reset");
      } else if (awaiting_request_.empty()) {
        tally.expect("request timing", false, cycle_, "request with no sample behind it");
      } else {
        Expected* expected = awaiting_request_.front();
        awaiting_request_.pop_front();
        tally.expect("request timing", cycle_ == expected->input_cycle + kRequestCycle, cycle_,
                     "request " + std::to_string(cycle_ - expected->input_cycle) + " cycles after its sample");
        tally.expect("bitexact request", top_->request_index == expected->request_index, cycle_,
                     "rtl " + std::to_string(top_->request_index) + " model " +
                         std::to_string(expected->request_index));
        schedule_answers(*expected, top_->request_index);
      }
    }
    if (!awaiting_request_.empty() && awaiting_request_.front()->input_cycle + kRequestCycle < cycle_) {
      tally.expect("request timing", false, cycle_, "request missing");
      schedule_answers(*awaiting_request_.front(), awaiting_request_.front()->request_index);
      awaiting_request_.pop_front();
    }

    // output ports
    bool any = false;
    for (int k = 0; k < kOutputs; ++k) any = any || top_->out_strobe[k];
    auto found = by_output_.find(cycle_);
    if (in_reset_) {
      tally.expect("no transfer in reset", !any && top_->misalign_event == 0, cycle_, "output during reset");
      if (sample_in_reset) ++accepted_in_reset;
      return;
    }
    if (found == by_output_.end()) {
      tally.expect("output timing", !any && top_->misalign_event == 0, cycle_, "output with no sample behind it");
      return;
    }
    const Expected& expected = found->second;
    std::array<fsic::SampleRecord, kOutputs> rtl{};
    for (int k = 0; k < kOutputs; ++k) {
      rtl[k] = {static_cast<bool>(top_->out_strobe[k]), static_cast<uint16_t>(top_->out_index[k]),
                fsic::sign_extend(top_->out_i[k], 18), fsic::sign_extend(top_->out_q[k], 18)};
    }
    std::array<fsic::SampleRecord, kOutputs> model{};
    for (int k = 0; k < kLinks; ++k) model[k] = expected.model.residual[k];
    model[kLinks] = expected.model.residual_all;
    model[kLinks + 1] = expected.model.composite_delayed;

    bool strobes = true;
    for (int k = 0; k < kOutputs; ++k) strobes = strobes && rtl[k].strobe;
    tally.expect("output timing", strobes, cycle_, "outputs not all strobed 31 cycles after the sample");

    static const char* names[kOutputs] = {"residual[0]", "residual[1]", "residual[2]", "residual[3]",
                                          "residual_all", "composite_delayed"};
    uint8_t model_events = 0, reference_events = 0;
    for (int k = 0; k < kLinks; ++k) {
      model_events |= expected.model.misalign_event[k] << k;
      reference_events |= expected.misaligned[k] << k;
    }
    bool model_ok = top_->misalign_event == model_events;
    std::string detail = "misalign rtl " + std::to_string(top_->misalign_event) + " model " +
                         std::to_string(model_events);
    for (int k = 0; k < kOutputs && model_ok; ++k) {
      if (text(rtl[k]) != text(model[k])) {
        model_ok = false;
        detail = std::string(names[k]) + " rtl " + text(rtl[k]) + " model " + text(model[k]);
      }
    }
    tally.expect("bitexact outputs", model_ok, cycle_, detail);

    // properties straight from the specification
    tally.expect("misalign flagged", top_->misalign_event == reference_events, cycle_,
                 "rtl " + std::to_string(top_->misalign_event) + " expected " + std::to_string(reference_events));
    tally.expect("delay as configured", rtl[kLinks + 1].index == expected.reference[kLinks + 1].index &&
                                            rtl[kLinks + 1].i == expected.reference[kLinks + 1].i &&
                                            rtl[kLinks + 1].q == expected.reference[kLinks + 1].q,
                 cycle_, "composite_delayed rtl " + text(rtl[kLinks + 1]) + " expected " +
                             text(expected.reference[kLinks + 1]));
    for (int k = 0; k <= kLinks; ++k) {
      const auto& want = expected.reference[k];
      tally.expect(k < kLinks ? "residual less the others" : "residual_all less all four",
                   rtl[k].index == want.index && rtl[k].i == want.i && rtl[k].q == want.q, cycle_,
                   std::string(names[k]) + " rtl " + text(rtl[k]) + " expected " + text(want));
    }
    if (reset_release_cycle_ >= 0 && expected.input_cycle == reset_release_cycle_) {
      tally.expect("sample in first cycle after reset", strobes, cycle_, "no output for it");
    }
    by_output_.erase(found);
  }

  void schedule_answers(const Expected& expected, uint16_t requested) {
    std::array<Drive, kLinks>& on_time = answers_[cycle_ + kAnswerLatency];
    for (int k = 0; k < kLinks; ++k) {
      const Answer& answer = expected.answers[k];
      Drive drive{true, requested, answer.i, answer.q};
      switch (answer.fault) {
        case Fault::none:
          on_time[k] = drive;
          break;
        case Fault::wrong_index:
          drive.index = static_cast<uint16_t>(requested + 1 + random() % 1000);
          on_time[k] = drive;
          break;
        case Fault::no_strobe:
          drive.strobe = false;
          on_time[k] = drive;
          break;
        case Fault::late:
          answers_[cycle_ + kAnswerLatency + 1][k] = drive;
          break;
      }
    }
  }
};

}  // namespace

// Runs this binary again in another mode and checks that it stops on an RTL assertion, and
// that its control run without the fault does not.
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

int main(int argc, char** argv) {
  const std::string mode = argc > 1 ? argv[1] : "full";
  Bench bench(argc, argv);

  // ASSERTION CHECK
  // A composite sample on the other cycle parity must stop the simulation.
  if (mode == "parity" || mode == "parity-control") {
    bench.reset_cycles(4, false);
    bench.samples(200);
    if (mode == "parity") bench.odd_gap_sample();
    bench.samples(200);
    bench.flush();
    std::printf("simulation ran to the end\n");
    return bench.tally.report();
  }

  // START
  bench.reset_cycles(4, false);

  // STEADY TRAFFIC WITH MISALIGNED ANSWERS
  bench.delay = 300;
  bench.fault_rate = 0.04;
  bench.samples(4000);
  bench.samples(1500, 7);

  // DELAY STEPS
  bench.delay = 0;
  bench.samples(400);
  bench.delay = 1;
  bench.samples(400);
  bench.delay = 45;
  bench.samples(400);

  // FULL DEPTH AND CLAMP
  bench.delay = 8180;
  bench.samples(8600);
  bench.delay = 8181;
  bench.samples(300);
  bench.delay = 16383;
  bench.samples(300);
  bench.delay = 8179;
  bench.samples(300);

  // DISABLED LINKS ANSWER ZERO
  bench.delay = 700;
  bench.fault_rate = 0.0;
  bench.disabled_links = true;
  bench.samples(1000);
  bench.disabled_links = false;

  // INDEX JUMP
  bench.fault_rate = 0.04;
  bench.next_index += 777;
  bench.samples(1200);

  // RESET IN MID-TRAFFIC
  bench.delay = 45;
  bench.samples(500);
  bench.reset_cycles(40, true);
  bench.first_cycle_sample();
  bench.samples(1000);

  // QUIET RESET, THEN AN IMMEDIATE SAMPLE
  bench.flush();
  bench.reset_cycles(3, false);
  bench.first_cycle_sample();
  bench.samples(300);
  bench.flush();

  if (bench.accepted_in_reset == 0) bench.tally.expect("no transfer in reset", false, 0, "no sample driven in reset");
  bench.finish_coverage();
  if (mode == "full") expect_assertion(bench.tally, argv[0], "parity", "parity-control");
  return bench.tally.report();
}
