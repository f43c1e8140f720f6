#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vdemodulator_harness.h"
#include "fsic/channel.hpp"
#include "fsic/demodulator.hpp"
#include "fsic/frame.hpp"
#include "verilated.h"
#include "verilated_cov.h"

#ifndef TB_LINK
#define TB_LINK 1
#endif

namespace {

constexpr int kLink = TB_LINK;
constexpr double kTurn = 4294967296.0;
constexpr int kNominalLatency = 4649;  // cycles from the strobe of the sample at a symbol's instant
constexpr int kSlotBase = 40;           // slot count given to the link's slot 0

// CHECK TALLY
struct Check {
  std::string name;
  long compared = 0;
  long failed = 0;
  std::string first;
};

class Tally {
 public:
  void expect(const std::string& name, bool ok, long cycle, const std::string& detail) {
    Check& check = find(name);
    ++check.compared;
    if (ok) return;
    if (check.failed++ == 0) check.first = "cycle " + std::to_string(cycle) + ": " + detail;
    if (std::getenv("TB_VERBOSE")) std::printf("miss %s cycle %ld: %s\n", name.c_str(), cycle, detail.c_str());
  }
  void note(const std::string& text) { notes_.push_back(text); }
  int report() const {
    for (const auto& text : notes_) std::printf("%s\n", text.c_str());
    int passed = 0, failed = 0;
    for (const auto& check : checks_) {
      if (check.failed == 0 && check.compared > 0) {
        std::printf("PASS %-44s %ld compared\n", check.name.c_str(), check.compared);
        ++passed;
      } else {
        if (check.compared == 0)
          std::printf("FAIL %-44s never exercised\n", check.name.c_str());
        else
          std::printf("FAIL %-44s %ld of %ld, first at %s\n", check.name.c_str(), check.failed, check.compared,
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
  std::deque<Check> checks_;
  std::vector<std::string> notes_;
};

Tally tally;

// block engine commits over the whole run
long engine_commits = 0;
long engine_least_wait = -1;
// longest squares, log of P, log of S, SNR scale, dividend, division, alignment and whole run
std::array<int, 8> engine_longest{};

double wrap_turn(double radians) { return radians - 2.0 * M_PI * std::round(radians / (2.0 * M_PI)); }
double degrees(double radians) { return radians * 180.0 / M_PI; }

std::string text(const fsic::SymbolRecord& r) {
  char buffer[96];
  std::snprintf(buffer, sizeof buffer, "tag %04x slot %d pilot %d soft %d %d hard %d %d locked %d", r.tag, r.frame_slot,
                r.pilot, r.soft_i, r.soft_q, r.hard_i, r.hard_q, r.locked);
  return buffer;
}

std::string text(const fsic::DemodMeas& r) {
  char buffer[160];
  std::snprintf(buffer, sizeof buffer, "tag %04x index %04x.%02x pilot %d %d phase %08x freq %d snr %d locked %d", r.tag,
                r.index, r.frac, r.pilot_i, r.pilot_q, r.phase, r.freq, r.snr, r.locked);
  return buffer;
}

bool same(const fsic::SymbolRecord& a, const fsic::SymbolRecord& b) { return text(a) == text(b); }
bool same(const fsic::DemodMeas& a, const fsic::DemodMeas& b) { return text(a) == text(b); }

// CASE
// A record sent at a chosen cycle before the strobe of its own index. The index is the floor of the
// true instant of the slot's first pilot symbol plus apply_offset.
struct Delivery {
  long slot = 0;
  int apply_offset = -40;
  int cycles_ahead = 2;         // 2 is the strobe cycle of the sample before, 1 the cycle after it
  double timing_error = 0.0;    // samples
  double frequency_error = 0.0; // Hz
  int tag_offset = 0;           // slots added to the tag, so that this record's track is told apart
  long acts_after = 0;          // samples from the index to the action, 65536 at the next match, -1 never
  bool restart = true;          // the action starts a new track
  bool seamless = false;        // a re-centre that must carry on at the named instant, phase and frequency
};

struct Case {
  std::string name;
  fsic::Scenario scenario;
  int start_slot = 1;         // slot of the first assist
  double timing_error = 0.0;  // samples, in the first assist
  double frequency_error = 0.0;
  double phase_error_deg = 0.0;
  long reset_at_sample = -1;  // reset of the unit alone, then a restart in the first cycle after it
  int reset_cycles = 30;
  long restart_at_sample = -1;  // restart assist to the running link, no reset
  bool noisy = false;
  std::vector<Delivery> deliveries;
  bool steady = true;           // lock after two blocks, decisions, SER and jitter of a steady link apply
  bool locks = true;
  long fade_from = -1;          // samples from here to fade_to carry noise alone
  long fade_to = -1;
  double fade_sigma = 8000.0;   // per component, sample units
  bool hold_expected = false;   // the case must exercise the hold assertions
  long short_runs_expected = 0; // re-centres that must give three jobs six cycles apart
  long nco_window = 0;          // samples after a start over which the peak NCO error is taken
  double nco_peak_bound = 0.0;  // degrees
  long recentres_after_job = 0; // re-centres that must act in the sample after a job start
};

struct Scheduled {
  Delivery plan;
  fsic::DemodAssist record;
  long index_sample = 0;
  long arrival_sample = 0;
  int arrival_half = 0;
  long act_sample = -1;
};

struct Emitted {
  long cycle;
  fsic::SymbolRecord record;
};

struct MeasEmitted {
  long cycle;
  fsic::DemodMeas record;
};

class Bench {
 public:
  explicit Bench(const Case& test) : test_(test), context_(new VerilatedContext), model_(kLink, 1) {
    top_.reset(new Vdemodulator_harness{context_.get()});
    channel_ = fsic::run_channel(test.scenario);
    link_ = &channel_.links[kLink];
    slots_ = test.scenario.slots;
  }
  ~Bench() { top_->final(); }

  void run();

  void finish_coverage(const char* path) {
#if VM_COVERAGE
    context_->coveragep()->write(path);
#else
    (void)path;
#endif
  }

 private:
  const Case test_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vdemodulator_harness> top_;
  fsic::LinkDemodulator model_;
  fsic::ChannelOutput channel_;
  const fsic::TxLink* link_ = nullptr;
  int slots_ = 12;
  long cycle_ = 0;

  // outputs of the current track
  std::vector<Emitted> rtl_symbols_;
  std::vector<MeasEmitted> rtl_meas_;
  std::deque<fsic::SymbolRecord> model_symbols_;
  std::deque<fsic::DemodMeas> model_meas_;
  size_t compared_symbols_ = 0;
  size_t compared_meas_ = 0;
  std::vector<std::pair<long, int>> rtl_port_changes_;    // sample number, {locked, snr} packed
  std::vector<std::pair<long, int>> model_port_changes_;
  std::map<long, long> strobe_cycle_;                      // sample number to its strobe cycle
  fsic::DemodAssist start_{};
  long start_slot_ = 0;
  long start_sample_ = -1;
  int track_ = 0;

  // scheduled records and what the RTL did with them
  std::vector<Scheduled> scheduled_;
  std::vector<MeasEmitted> all_meas_;
  std::vector<long> all_symbol_cycles_;
  std::mt19937 fade_random_{97};

  // NCO against the carrier of the channel
  double nco_peak_ = 0.0;
  long nco_peak_at_ = -1;
  double nco_square_ = 0.0;
  long nco_settled_ = 0;

  fsic::DemodAssist assist_at(long slot, long apply, double timing_error, double frequency_error) const {
    const int64_t symbol = slot * fsic::kSlotSymbols;
    const double peak = link_->truth.peak_sample(symbol) + timing_error;
    const int64_t whole = static_cast<int64_t>(std::floor(peak));
    int64_t fraction = std::lround((peak - whole) * 256.0);
    int64_t delay_int = whole;
    if (fraction == 256) {
      fraction = 0;
      ++delay_int;
    }
    fsic::DemodAssist assist;
    assist.strobe = true;
    assist.acquired = true;
    assist.index = static_cast<uint16_t>(apply);
    assist.tag = fsic::make_tag(kSlotBase + slot, 0);
    assist.frame_slot = static_cast<uint8_t>(slot % slots_);
    assist.delay_int = static_cast<uint16_t>(delay_int);
    assist.delay_frac = static_cast<uint8_t>(fraction);
    const double at = static_cast<double>(apply);
    const double phase = link_->truth.carrier_phase(at);
    assist.phase = static_cast<uint32_t>(static_cast<int64_t>(std::llround(phase / (2.0 * M_PI) * kTurn)));
    assist.freq =
        static_cast<int32_t>(std::llround((link_->truth.doppler(at) + frequency_error) / fsic::kSampleRate * kTurn));
    return assist;
  }

  void schedule();
  void check_schedule();
  void check_seamless(const Scheduled& entry, const MeasEmitted* first, const char* label);
  void watch_nco(long sample_number);

  fsic::DemodAssist assist_for(long slot, double timing_error, double frequency_error, double phase_error) const {
    const int64_t symbol = slot * fsic::kSlotSymbols;
    const double peak = link_->truth.peak_sample(symbol) + timing_error;
    const int64_t whole = static_cast<int64_t>(std::floor(peak));
    int64_t fraction = std::lround((peak - whole) * 256.0);
    int64_t delay_int = whole;
    if (fraction == 256) {
      fraction = 0;
      ++delay_int;
    }
    fsic::DemodAssist assist;
    assist.strobe = true;
    assist.acquired = true;
    assist.index = static_cast<uint16_t>(delay_int - 40);
    assist.tag = fsic::make_tag(kSlotBase + slot, 0);
    assist.frame_slot = static_cast<uint8_t>(slot % slots_);
    assist.delay_int = static_cast<uint16_t>(delay_int);
    assist.delay_frac = static_cast<uint8_t>(fraction);
    const double at = static_cast<double>(delay_int - 40);
    const double phase = link_->truth.carrier_phase(at) + phase_error;
    assist.phase = static_cast<uint32_t>(static_cast<int64_t>(std::llround(phase / (2.0 * M_PI) * kTurn)));
    assist.freq =
        static_cast<int32_t>(std::llround((link_->truth.doppler(at) + frequency_error) / fsic::kSampleRate * kTurn));
    return assist;
  }

  void drive_assist(const fsic::DemodAssist& assist) {
    top_->assist_strobe = assist.strobe;
    top_->assist_acquired = assist.acquired;
    top_->assist_index = assist.index;
    top_->assist_tag = assist.tag;
    top_->assist_frame_slot = assist.frame_slot;
    top_->assist_delay_int = assist.delay_int;
    top_->assist_delay_frac = assist.delay_frac;
    top_->assist_phase = assist.phase;
    top_->assist_freq = static_cast<uint32_t>(assist.freq);
  }

  void collect(long sample_number, bool in_reset);
  void compare_records(bool final_pass);
  void check_hold_assertions();
  void check_engine_deadline();
  void check_recentre_reach();
  void check_track();
  void new_track(const fsic::DemodAssist& assist, long slot);
};

void Bench::new_track(const fsic::DemodAssist& assist, long slot) {
  if (track_ > 0) check_track();
  rtl_symbols_.clear();
  rtl_meas_.clear();
  model_symbols_.clear();
  model_meas_.clear();
  compared_symbols_ = compared_meas_ = 0;
  rtl_port_changes_.clear();
  model_port_changes_.clear();
  start_ = assist;
  start_slot_ = slot;
  start_sample_ = -1;
  nco_peak_ = 0.0;
  nco_peak_at_ = -1;
  nco_square_ = 0.0;
  nco_settled_ = 0;
  ++track_;
}

// The record for each delivery is built when the run starts, and its arrival is counted in half
// samples back from the strobe of its index.
void Bench::schedule() {
  for (const Delivery& plan : test_.deliveries) {
    Scheduled entry;
    entry.plan = plan;
    const long peak = static_cast<long>(std::floor(link_->truth.peak_sample(plan.slot * fsic::kSlotSymbols)));
    entry.index_sample = peak + plan.apply_offset;
    const long act = plan.acts_after < 0 ? -1 : entry.index_sample + plan.acts_after;
    entry.record = assist_at(plan.slot, act < 0 ? entry.index_sample : act, plan.timing_error, plan.frequency_error);
    entry.record.index = static_cast<uint16_t>(entry.index_sample);
    entry.record.tag = fsic::make_tag(kSlotBase + plan.slot + plan.tag_offset, 0);
    const long half = 2 * entry.index_sample - plan.cycles_ahead;
    entry.arrival_sample = half / 2;
    entry.arrival_half = static_cast<int>(half % 2);
    entry.act_sample = act;
    scheduled_.push_back(entry);
  }
}

// A record acts at a sample when the first meas record with its tag carries the start phase advanced
// by the start frequency over the samples from that one, as the carrier loop is idle up to then.
void Bench::check_schedule() {
  const std::string where = " [" + test_.name + "]";
  for (const Scheduled& entry : scheduled_) {
    const fsic::DemodAssist& record = entry.record;
    char label[120];
    std::snprintf(label, sizeof label, "record for slot %ld, index %ld, %d cycles ahead", entry.plan.slot,
                  entry.index_sample, entry.plan.cycles_ahead);
    const MeasEmitted* first = nullptr;
    for (const auto& seen : all_meas_)
      if (seen.record.tag == record.tag) {
        first = &seen;
        break;
      }
    if (entry.plan.seamless) {
      check_seamless(entry, first, label);
      continue;
    }
    if (!entry.plan.restart) continue;
    if (entry.act_sample < 0) {
      tally.expect("replaced or late record does not act", first == nullptr, first ? first->cycle : cycle_,
                   std::string(label) + " acted" + where);
      continue;
    }
    bool ok = first != nullptr;
    std::string detail = std::string(label) + ": no meas record of its track";
    if (first) {
      const int16_t samples = static_cast<int16_t>(static_cast<uint16_t>(first->record.index - record.index));
      const uint32_t phase = record.phase + static_cast<uint32_t>(record.freq) * static_cast<uint32_t>(samples);
      const auto strobe = strobe_cycle_.find(entry.act_sample);
      const bool after = strobe != strobe_cycle_.end() && first->cycle > strobe->second;
      ok = first->record.freq == record.freq && first->record.phase == phase && after;
      char line[200];
      std::snprintf(line, sizeof line, ": first meas %s, expected phase %08x for an action at sample %ld", 
                    text(first->record).c_str(), phase, entry.act_sample);
      detail = label + std::string(line);
    }
    const char* name = entry.plan.acts_after > 0      ? "late record acts at the next match of its index"
                       : entry.plan.cycles_ahead == 2 ? "record two cycles ahead acts at its sample"
                                                      : "replacing record acts at its sample";
    tally.expect(name, ok, first ? first->cycle : cycle_, detail + where);
    if (entry.plan.acts_after > 0) {
      // nothing of its track may appear before the sample at which it acts
      bool early = false;
      const auto strobe = strobe_cycle_.find(entry.act_sample);
      for (const auto& seen : all_meas_)
        if (seen.record.tag == record.tag && strobe != strobe_cycle_.end() && seen.cycle < strobe->second) early = true;
      tally.expect("record one cycle ahead does not act at its sample", !early && strobe != strobe_cycle_.end(), cycle_,
                   std::string(label) + where);
    }
  }

  // three jobs six cycles apart after each re-centre that moves the instant back by eight samples
  if (test_.short_runs_expected > 0) {
    long runs = 0;
    for (const Scheduled& entry : scheduled_) {
      if (entry.plan.restart || entry.plan.timing_error != 0.0) continue;
      const auto strobe = strobe_cycle_.find(entry.index_sample);
      if (strobe == strobe_cycle_.end()) continue;
      long longest = 0, current = 0, previous = -1000;
      for (long at : all_symbol_cycles_) {
        if (at < strobe->second || at > strobe->second + 120) continue;
        current = at - previous == 6 ? current + 1 : 0;
        longest = std::max(longest, current);
        previous = at;
      }
      // the latest block ahead of the run must keep the loops running
      const MeasEmitted* latest = nullptr;
      for (const auto& seen : all_meas_)
        if (seen.cycle < strobe->second) latest = &seen;
      const bool running = latest && latest->record.locked && static_cast<int16_t>(latest->record.snr) >= 768;
      char line[240];
      std::snprintf(line, sizeof line, "re-centre at sample %ld: %ld gaps of six cycles in a row, latest block %s",
                    entry.index_sample, longest, latest ? text(latest->record).c_str() : "none");
      tally.expect("loops running at the re-centre", running, strobe->second, line + where);
      if (longest >= 3) ++runs;
      tally.note(line);
    }
    tally.note(test_.name + ": " + std::to_string(runs) + " runs of three or more jobs six cycles apart");
    tally.expect("three jobs six cycles apart", runs >= test_.short_runs_expected, cycle_,
                 std::to_string(runs) + " runs" + where);
  }
}

// A seamless re-centre names the first symbol of a slot, which is the track's next one. That job
// starts at delay_int + 9, or in the sample after the record when the record acts there. Nothing of
// the jobs before the record may reach the loaded values, so the slot's meas record carries the named
// instant and frequency, and the loaded phase advanced to that job.
void Bench::check_seamless(const Scheduled& entry, const MeasEmitted* first, const char* label) {
  const std::string where = " [" + test_.name + "]";
  const fsic::DemodAssist& record = entry.record;
  const int offset = static_cast<int16_t>(static_cast<uint16_t>(record.index - record.delay_int));
  const int advance = std::max(9 - offset, 1) - 9;
  const uint32_t phase = record.phase + static_cast<uint32_t>(record.freq) * static_cast<uint32_t>(advance);
  char line[240];
  std::snprintf(line, sizeof line, "%s, index - delay_int = %d: first meas %s, expected index %04x.%02x phase %08x freq %d",
                label, offset, first ? text(first->record).c_str() : "none", record.delay_int, record.delay_frac, phase,
                record.freq);
  const bool ok = first && first->record.index == record.delay_int && first->record.frac == record.delay_frac &&
                  first->record.freq == record.freq && first->record.phase == phase;
  tally.expect("seamless re-centre carries on at the named instant", ok, first ? first->cycle : cycle_, line + where);

  const auto strobe = strobe_cycle_.find(entry.index_sample);
  const MeasEmitted* latest = nullptr;
  for (const auto& seen : all_meas_)
    if (strobe != strobe_cycle_.end() && seen.cycle < strobe->second) latest = &seen;
  const bool running = latest && latest->record.locked && static_cast<int16_t>(latest->record.snr) >= 768;
  tally.expect("loops running at the re-centre", running, cycle_,
               std::string(label) + ", latest block " + (latest ? text(latest->record) : std::string("none")) + where);
}

// The NCO register holds the carrier phase of the sample nine before the next strobe.
void Bench::watch_nco(long sample_number) {
  if (test_.nco_window <= 0 || start_sample_ < 0 || sample_number <= start_sample_) return;
  const double nco = 2.0 * M_PI * top_->nco_phase_tap / kTurn;
  const double error = std::fabs(degrees(wrap_turn(nco - link_->truth.carrier_phase(sample_number - 9.0))));
  if (sample_number - start_sample_ < test_.nco_window) {
    if (error > nco_peak_) {
      nco_peak_ = error;
      nco_peak_at_ = sample_number - start_sample_;
    }
  } else {
    nco_square_ += error * error;
    ++nco_settled_;
  }
}

void Bench::check_hold_assertions() {
  const std::string where = " [" + test_.name + "]";
  const long checks = top_->hold_checks, failures = top_->hold_failures;
  const long period_checks = top_->period_checks, period_failures = top_->period_failures;
  if (checks > 0 || test_.hold_expected) {
    char line[160];
    std::snprintf(line, sizeof line, "%s: hold assertions %ld of %ld failed, period %ld of %ld failed",
                  test_.name.c_str(), failures, checks, period_failures, period_checks);
    tally.note(line);
    tally.expect("hold assertion on the RTL, frequency and phase", checks > 0 && failures == 0, cycle_, line + where);
    tally.expect("hold assertion on the RTL, period", period_checks > 0 && period_failures == 0, cycle_, line + where);
  }
}

// The case must place its re-centres where they test the drop of the job's corrections. The count
// comes from the RTL, because a job start is not visible at the ports.
void Bench::check_recentre_reach() {
  if (test_.recentres_after_job <= 0) return;
  const long reached = top_->recentre_after_job, corrections = top_->recentre_corrections;
  char line[200];
  std::snprintf(line, sizeof line, "%s: %ld re-centres in the sample after a job start, %ld of them with a carrier error to drop",
                test_.name.c_str(), reached, corrections);
  tally.note(line);
  tally.expect("re-centre in the sample after a job start", reached >= test_.recentres_after_job && corrections > 0,
               cycle_, line + std::string(" [") + test_.name + "]");
}

void Bench::check_engine_deadline() {
  const long commits = top_->engine_commits, late = top_->engine_late_commits;
  const long over = top_->engine_budget_commits;
  const long least = commits ? static_cast<long>(top_->engine_least_wait) : -1;
  char line[200];
  std::snprintf(line, sizeof line,
                "%s: block engine late at %ld of %ld commits, %ld with a step over its budget, fewest cycles in WAIT %s",
                test_.name.c_str(), late, commits, over, commits ? std::to_string(least).c_str() : "none");
  tally.note(line);
  tally.expect("block engine in WAIT with its margin at every commit", commits > 0 && late == 0, cycle_,
               line + std::string(" [") + test_.name + "]");
  engine_commits += commits;
  if (commits && (engine_least_wait < 0 || least < engine_least_wait)) engine_least_wait = least;
  for (int step = 0; step < 8; ++step)
    engine_longest[step] = std::max(engine_longest[step], static_cast<int>((top_->engine_longest >> (8 * step)) & 0xFF));
}

void Bench::run() {
  top_->enable = 1;
  top_->slots_per_frame = static_cast<uint8_t>(slots_);
  model_.set_enable(true);
  model_.set_slots_per_frame(slots_);

  // power-up reset
  top_->rst = 1;
  for (int n = 0; n < 4; ++n) {
    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    ++cycle_;
  }
  top_->rst = 0;

  const fsic::DemodAssist first =
      assist_for(test_.start_slot, test_.timing_error, test_.frequency_error, test_.phase_error_deg * M_PI / 180.0);
  new_track(first, test_.start_slot);
  bool assist_due = true;
  fsic::DemodAssist pending = first;

  schedule();
  const long samples = static_cast<long>(channel_.adc.size());
  long reset_left = 0;
  bool restart_due = false;
  for (long n = 0; n < samples; ++n) {
    fsic::SampleRecord sample = fsic::to_sample_record(channel_.adc[n], static_cast<uint16_t>(n));

    // fade, noise alone
    if (n >= test_.fade_from && n < test_.fade_to) {
      std::normal_distribution<double> noise(0.0, test_.fade_sigma);
      sample.i = static_cast<int32_t>(std::lround(noise(fade_random_)));
      sample.q = static_cast<int32_t>(std::lround(noise(fade_random_)));
    }

    // A scheduled record starts a track one sample ahead of its action, so that the port history of
    // both sides begins with the old state.
    for (const Scheduled& entry : scheduled_)
      if (entry.plan.restart && entry.act_sample == n + 1)
        new_track(entry.record, entry.plan.slot + entry.plan.acts_after / 2048);
    if (start_sample_ < 0 && static_cast<uint16_t>(n) == start_.index) start_sample_ = n;
    watch_nco(n);

    // reset of the unit alone, samples keep coming
    if (n == test_.reset_at_sample) reset_left = test_.reset_cycles;

    for (int half = 0; half < 2; ++half) {
      const bool strobe = half == 0;
      const bool in_reset = reset_left > 0;
      top_->rst = in_reset;
      top_->sample_strobe = strobe;
      top_->sample_index = sample.index;
      top_->sample_i = static_cast<uint32_t>(sample.i) & 0x3FFFF;
      top_->sample_q = static_cast<uint32_t>(sample.q) & 0x3FFFF;
      drive_assist({});

      if (!in_reset && restart_due) {
        // restart on the first cycle after reset, naming a slot well after it
        const long slot = static_cast<long>(std::ceil((n + 200 - link_->truth.delay(n)) / 2048.0));
        pending = assist_for(slot, 0.0, 0.0, 0.0);
        pending.index = static_cast<uint16_t>(n + 2);
        model_ = fsic::LinkDemodulator(kLink, 1);
        model_.set_enable(true);
        model_.set_slots_per_frame(slots_);
        new_track(pending, slot);
        restart_due = false;
        assist_due = true;
      }
      // restart of the running link, naming a slot after the one in progress
      if (strobe && n == test_.restart_at_sample) {
        const long slot = static_cast<long>(std::ceil((n + 200 - link_->truth.delay(n)) / 2048.0));
        pending = assist_for(slot, 0.0, 0.0, 0.0);
        new_track(pending, slot);
        assist_due = true;
      }
      if (!in_reset && assist_due && (!strobe || n > 0)) {
        drive_assist(pending);
        model_.assist(pending);
        assist_due = false;
      }
      // The model takes a record of the strobe cycle after that sample, and one of the cycle after
      // the strobe as arriving just before the next strobe.
      const Scheduled* arriving = nullptr;
      for (const Scheduled& entry : scheduled_)
        if (entry.arrival_sample == n && entry.arrival_half == half) arriving = &entry;
      if (arriving && !in_reset) {
        drive_assist(arriving->record);
        if (half == 1) model_.assist(arriving->record, true);
      }
      if (strobe && !in_reset) {
        strobe_cycle_[n] = cycle_;
        model_.step(sample);
        if (arriving) model_.assist(arriving->record, false);
        while (!model_.symbols.empty()) {
          model_symbols_.push_back(model_.symbols.front());
          model_.symbols.pop_front();
        }
        while (!model_.meas.empty()) {
          model_meas_.push_back(model_.meas.front());
          model_.meas.pop_front();
        }
        const int ports = (model_.locked() << 16) | model_.snr();
        if (model_port_changes_.empty() || model_port_changes_.back().second != ports)
          model_port_changes_.emplace_back(n, ports);
      }

      top_->clk = 0;
      top_->eval();
      context_->timeInc(1);
      collect(n, in_reset);
      top_->clk = 1;
      top_->eval();
      context_->timeInc(1);
      ++cycle_;

      if (in_reset && --reset_left == 0) restart_due = true;
    }
    compare_records(false);
  }
  compare_records(true);
  check_track();
  check_schedule();
  check_hold_assertions();
  check_recentre_reach();
  check_engine_deadline();
}

void Bench::collect(long sample_number, bool in_reset) {
  if (in_reset) {
    tally.expect("no transfer in reset", !top_->symbol_strobe && !top_->meas_strobe, cycle_, "record during reset");
    return;
  }
  if (top_->symbol_strobe) {
    fsic::SymbolRecord r;
    r.strobe = true;
    r.tag = top_->symbol_tag;
    r.frame_slot = top_->symbol_frame_slot;
    r.pilot = top_->symbol_pilot;
    r.soft_i = static_cast<int8_t>(fsic::sign_extend(top_->symbol_soft_i, 4));
    r.soft_q = static_cast<int8_t>(fsic::sign_extend(top_->symbol_soft_q, 4));
    r.hard_i = top_->symbol_hard_i;
    r.hard_q = top_->symbol_hard_q;
    r.locked = top_->symbol_locked;
    rtl_symbols_.push_back({cycle_, r});
    all_symbol_cycles_.push_back(cycle_);
  }
  if (top_->meas_strobe) {
    fsic::DemodMeas r;
    r.strobe = true;
    r.tag = top_->meas_tag;
    r.index = top_->meas_index;
    r.frac = top_->meas_frac;
    r.pilot_i = fsic::sign_extend(top_->meas_pilot_i, 18);
    r.pilot_q = fsic::sign_extend(top_->meas_pilot_q, 18);
    r.phase = top_->meas_phase;
    r.freq = static_cast<int32_t>(top_->meas_freq);
    r.snr = top_->meas_snr;
    r.locked = top_->meas_locked;
    rtl_meas_.push_back({cycle_, r});
    all_meas_.push_back({cycle_, r});
  }
  const int ports = (top_->locked << 16) | top_->snr;
  if (rtl_port_changes_.empty() || rtl_port_changes_.back().second != ports)
    rtl_port_changes_.emplace_back(sample_number, ports);
}

void Bench::compare_records(bool final_pass) {
  const std::string where = " [" + test_.name + " track " + std::to_string(track_) + "]";
  while (compared_symbols_ < rtl_symbols_.size() && !model_symbols_.empty()) {
    const auto& rtl = rtl_symbols_[compared_symbols_++];
    const fsic::SymbolRecord model = model_symbols_.front();
    model_symbols_.pop_front();
    tally.expect("bitexact symbols", same(rtl.record, model), rtl.cycle,
                 "rtl " + text(rtl.record) + ", model " + text(model) + where);
  }
  while (compared_meas_ < rtl_meas_.size() && !model_meas_.empty()) {
    const auto& rtl = rtl_meas_[compared_meas_++];
    const fsic::DemodMeas model = model_meas_.front();
    model_meas_.pop_front();
    tally.expect("bitexact meas", same(rtl.record, model), rtl.cycle,
                 "rtl " + text(rtl.record) + ", model " + text(model) + where);
  }
  if (!final_pass) return;
  // Records still in flight at the end of the samples may be missing on either side.
  const long extra_rtl = static_cast<long>(rtl_symbols_.size() - compared_symbols_);
  const long extra_model = static_cast<long>(model_symbols_.size());
  tally.expect("bitexact symbols", extra_rtl <= 4 && extra_model <= 4, cycle_,
               std::to_string(extra_rtl) + " rtl and " + std::to_string(extra_model) + " model records unmatched" + where);
  tally.expect("bitexact meas", rtl_meas_.size() - compared_meas_ <= 1 && model_meas_.size() <= 1, cycle_,
               "unmatched meas records" + where);
}

// PROPERTIES OF ONE TRACK
void Bench::check_track() {
  const std::string where = " [" + test_.name + " track " + std::to_string(track_) + "]";
  const int64_t first_symbol = start_slot_ * fsic::kSlotSymbols;

  // port changes, in order, within two samples of the model
  {
    bool ok = rtl_port_changes_.size() == model_port_changes_.size();
    long worst = 0;
    for (size_t k = 0; ok && k < rtl_port_changes_.size(); ++k) {
      ok = rtl_port_changes_[k].second == model_port_changes_[k].second;
      if (k > 0) worst = std::max(worst, std::labs(rtl_port_changes_[k].first - model_port_changes_[k].first));
    }
    tally.expect("bitexact locked and snr ports", ok && worst <= 2, cycle_,
                 std::to_string(rtl_port_changes_.size()) + " rtl changes, " +
                     std::to_string(model_port_changes_.size()) + " model changes, worst lag " +
                     std::to_string(worst) + " samples" + where);
  }

  // symbols: range, hard bits, decisions, release after the following pilot block, latency
  long data_symbols = 0, errors = 0, measured_latency = 0;
  long worst_latency = 0;
  size_t meas_seen = 0;
  bool locked_seen = false;
  for (const auto& entry : rtl_symbols_) {
    const fsic::SymbolRecord& r = entry.record;
    tally.expect("soft values in -7..+7", r.soft_i >= -7 && r.soft_i <= 7 && r.soft_q >= -7 && r.soft_q <= 7,
                 entry.cycle, text(r) + where);
    tally.expect("hard bit is the sign", (r.soft_i == 0 || (r.soft_i < 0) == r.hard_i) &&
                                             (r.soft_q == 0 || (r.soft_q < 0) == r.hard_q),
                 entry.cycle, text(r) + where);
    const uint16_t delta = static_cast<uint16_t>(r.tag - start_.tag);
    const int64_t symbol = first_symbol + (delta >> 9) * fsic::kSlotSymbols + (delta & 0x1FF);
    if (symbol < 0 || symbol >= static_cast<int64_t>(link_->symbols.size())) continue;
    const fsic::TxSymbol& sent = link_->symbols[symbol];
    tally.expect("tag, frame slot and pilot flag", r.frame_slot == sent.frame_slot && r.pilot == (sent.position < 32) &&
                                                       (r.tag & 0x1FF) == sent.position,
                 entry.cycle, text(r) + " sent slot " + std::to_string(sent.frame_slot) + where);

    // a data symbol of slot s leaves after the meas record of slot s + 1
    while (meas_seen < rtl_meas_.size() && rtl_meas_[meas_seen].cycle < entry.cycle) ++meas_seen;
    const int64_t slot = symbol / fsic::kSlotSymbols;
    bool following_seen = false;
    for (size_t k = 0; k < meas_seen; ++k) {
      const uint16_t block = static_cast<uint16_t>(rtl_meas_[k].record.tag - start_.tag);
      if (first_symbol / fsic::kSlotSymbols + (block >> 9) == slot + 1) following_seen = true;
    }
    if (!r.pilot) tally.expect("data released after the following pilot block", following_seen, entry.cycle,
                               text(r) + where);

    locked_seen = locked_seen || r.locked;
    if (r.locked && !test_.noisy) {
      ++data_symbols;
      const bool wrong = r.hard_i != sent.bits.bit_i || r.hard_q != sent.bits.bit_q;
      if (wrong) ++errors;
      tally.expect("clean link decisions", !wrong, entry.cycle, text(r) + where);
    } else if (r.locked) {
      ++data_symbols;
      if (r.hard_i != sent.bits.bit_i || r.hard_q != sent.bits.bit_q) ++errors;
    }

    // latency from the strobe of the sample at the symbol's instant
    const long instant = static_cast<long>(std::floor(link_->truth.peak_sample(symbol)));
    auto found = strobe_cycle_.find(instant);
    if (found != strobe_cycle_.end() && r.locked && !test_.noisy) {
      const long latency = entry.cycle - found->second;
      worst_latency = std::max(worst_latency, std::labs(latency - kNominalLatency));
      ++measured_latency;
    }
  }
  if (measured_latency) {
    tally.note(test_.name + " track " + std::to_string(track_) + ": decision latency within " +
               std::to_string(worst_latency) + " cycles of 4649 over " + std::to_string(measured_latency) + " symbols");
    tally.expect("decision latency 4649 cycles", worst_latency <= 16, cycle_,
                 "worst deviation " + std::to_string(worst_latency) + " cycles" + where);
  }
  if (test_.locks) {
    tally.expect("link locks", locked_seen, cycle_, "no locked symbol record" + where);
  } else {
    bool meas_locked = false;
    for (const auto& entry : rtl_meas_) meas_locked = meas_locked || entry.record.locked;
    tally.expect("link below lock never locks", !locked_seen && !meas_locked, cycle_, "locked record" + where);
  }
  if (test_.nco_window > 0 && start_sample_ >= 0) {
    char line[200];
    std::snprintf(line, sizeof line,
                  "%s track %d: peak NCO error %.2f deg at %ld samples after the start, %.2f deg rms after %ld samples",
                  test_.name.c_str(), track_, nco_peak_, nco_peak_at_, nco_settled_ ? std::sqrt(nco_square_ / nco_settled_) : 0.0,
                  test_.nco_window);
    tally.note(line);
    tally.expect("frequency step pulled in, peak NCO error", nco_peak_at_ > 0 && nco_peak_ < test_.nco_peak_bound, cycle_,
                 line + where);
  }
  if (test_.noisy && test_.steady && data_symbols > 0) {
    const double ser = static_cast<double>(errors) / data_symbols;
    char line[160];
    std::snprintf(line, sizeof line, "%s: SER %.2e over %ld locked symbols at Es/N0 %.1f dB", test_.name.c_str(), ser,
                  data_symbols, test_.scenario.esn0_db);
    tally.note(line);
    // QPSK at 10 dB has a symbol error rate of 1.6e-3 with ideal tracking
    tally.expect("noisy link symbol error rate", ser < 4e-3, cycle_, line + where);
  }

  // A track starts with no loop errors, so up to its first pilot block the NCO runs at the start
  // frequency from the start phase, and that block's meas record carries both unchanged.
  if (!rtl_meas_.empty()) {
    const fsic::DemodMeas& m = rtl_meas_[0].record;
    const int16_t samples = static_cast<int16_t>(static_cast<uint16_t>(m.index - start_.index));
    const uint32_t phase = start_.phase + static_cast<uint32_t>(start_.freq) * static_cast<uint32_t>(samples);
    char line[120];
    std::snprintf(line, sizeof line, ", start phase %08x freq %d, expected phase %08x", start_.phase, start_.freq, phase);
    tally.expect("carrier loop idle before the first pilot block", m.freq == start_.freq && m.phase == phase,
                 rtl_meas_[0].cycle, text(m) + line + where);
  }

  // meas records: one per pilot block, lock after two good blocks, accuracy after pull-in
  std::vector<double> phase_errors, timing_errors;
  for (size_t k = 0; k < rtl_meas_.size(); ++k) {
    const fsic::DemodMeas& m = rtl_meas_[k].record;
    const uint16_t block = static_cast<uint16_t>(m.tag - start_.tag);
    tally.expect("one meas per pilot block", block == (k << 9), rtl_meas_[k].cycle, text(m) + where);
    const int64_t symbol = first_symbol + static_cast<int64_t>(k) * fsic::kSlotSymbols;
    if (!test_.noisy && test_.steady) {
      if (k == 0) tally.expect("lock after the second good block", !m.locked, rtl_meas_[k].cycle, text(m) + where);
      if (k >= 1) tally.expect("lock after the second good block", m.locked, rtl_meas_[k].cycle, text(m) + where);
    }
    const double peak = link_->truth.peak_sample(symbol);
    double instant = m.index + m.frac / 256.0;
    instant += 65536.0 * std::round((peak - instant) / 65536.0);
    const double carrier = link_->truth.carrier_phase(peak);
    const double nco = 2.0 * M_PI * m.phase / kTurn;
    const double measured = nco + std::atan2(static_cast<double>(m.pilot_q), static_cast<double>(m.pilot_i));
    const double frequency = m.freq * fsic::kSampleRate / kTurn;
    const double doppler = link_->truth.doppler(peak);
    if (k >= 4) {
      phase_errors.push_back(wrap_turn(nco - carrier));
      timing_errors.push_back(instant - peak);
    }
    if (k < 4 || test_.noisy || !test_.steady) continue;
    char line[200];
    std::snprintf(line, sizeof line, "timing %+.3f samples, frequency %+.0f Hz, carrier phase %+.2f deg", instant - peak,
                  frequency - doppler, degrees(wrap_turn(measured - carrier)));
    tally.expect("pull-in within four blocks", std::fabs(instant - peak) < 0.05 && std::fabs(frequency - doppler) < 100.0,
                 rtl_meas_[k].cycle, line + where);
    tally.expect("meas carrier phase", std::fabs(degrees(wrap_turn(measured - carrier))) < 3.0, rtl_meas_[k].cycle,
                 line + where);
  }
  // After the fade the first good block lets the loops run again, and two good blocks lock the link.
  if (test_.fade_from >= 0) {
    bool resumed = false, relocked = false, held = false;
    for (size_t k = 2; k < rtl_meas_.size(); ++k) {
      const auto& before = rtl_meas_[k - 2].record;
      const auto& good = rtl_meas_[k - 1].record;
      const auto& next = rtl_meas_[k].record;
      if (static_cast<int16_t>(before.snr) < 768) held = true;
      if (held && static_cast<int16_t>(before.snr) < 768 && static_cast<int16_t>(good.snr) >= 768)
        resumed = resumed || next.freq != good.freq;
      if (held && next.locked) relocked = true;
    }
    tally.expect("loops run again after a good block", held && resumed, cycle_, "no frequency change" + where);
    tally.expect("link locks again after the fade", relocked, cycle_, "still unlocked" + where);
  }
  if (!test_.locks && rtl_meas_.size() > 2) {
    bool constant = true;
    for (size_t k = 2; k < rtl_meas_.size(); ++k) constant = constant && rtl_meas_[k].record.freq == rtl_meas_[1].record.freq;
    char line[160];
    std::snprintf(line, sizeof line, "%s: frequency %d at the first block, %d from the second block on%s",
                  test_.name.c_str(), rtl_meas_[0].record.freq, rtl_meas_[1].record.freq, constant ? "" : " and moving");
    tally.note(line);
    tally.expect("loops held below lock", constant, cycle_, line + where);
  }

  tally.expect("meas records seen", rtl_meas_.size() >= 6, cycle_,
               std::to_string(rtl_meas_.size()) + " meas records" + where);

  // steady-state jitter of the carrier and timing loops at the pilot instants
  if (test_.noisy && test_.steady && phase_errors.size() >= 8) {
    auto spread = [](const std::vector<double>& values) {
      double mean = 0.0, square = 0.0;
      for (double v : values) mean += v;
      mean /= values.size();
      for (double v : values) square += (v - mean) * (v - mean);
      return std::sqrt(square / (values.size() - 1));
    };
    const double esn0 = std::pow(10.0, test_.scenario.esn0_db / 10.0);
    // decision-directed loop: phase variance Bn T / (Es/N0), Bn T from 0.0033 (g = 0.71) to 0.0078 (g = 2)
    const double low = std::sqrt(0.0033 / esn0), high = std::sqrt(0.0078 / esn0);
    // Mueller and Mueller detector: slope 4 A 0.943 per symbol, noise 4 sigma^2, so the variance is
    // 2 Bn T 0.281 / (Es/N0) symbols^2, Bn T from 0.0018 (g = 0.71) to 0.0044 (g = 2)
    const double timing_low = 4.0 * std::sqrt(2.0 * 0.0018 * 0.281 / esn0);
    const double timing_high = 4.0 * std::sqrt(2.0 * 0.0044 * 0.281 / esn0);
    const double phase = spread(phase_errors);
    const double timing = spread(timing_errors);
    char line[260];
    std::snprintf(line, sizeof line,
                  "%s: carrier jitter %.2f deg rms (loop prediction %.2f to %.2f), timing jitter %.4f samples rms "
                  "(prediction %.4f to %.4f), %zu blocks",
                  test_.name.c_str(), degrees(phase), degrees(low), degrees(high), timing, timing_low, timing_high,
                  phase_errors.size());
    tally.note(line);
    tally.expect("carrier jitter against loop bandwidth", phase > 0.5 * low && phase < 2.0 * high, cycle_, line + where);
    tally.expect("timing jitter against loop bandwidth", timing > 0.5 * timing_low && timing < 2.0 * timing_high,
                 cycle_, line + where);
  }
}

std::vector<Case> cases() {
  std::vector<Case> list;

  Case clean;
  clean.name = "clean +14 kHz";
  clean.scenario.seed = 11;
  clean.scenario.slots = 2;
  clean.scenario.frames = 8;
  clean.scenario.noise = false;
  clean.scenario.links[kLink] = {true, 0.0, 12.3, 0.0, 14000.0, 3000.0, 40.0};
  clean.timing_error = 0.3;
  clean.frequency_error = 1500.0;
  clean.phase_error_deg = 20.0;
  clean.scenario.links[kLink].present = true;
  clean.reset_at_sample = 9 * 2048 + 700;
  list.push_back(clean);

  Case negative;
  negative.name = "clean -22 kHz, delay drift";
  negative.scenario.seed = 12;
  negative.scenario.slots = 3;
  negative.scenario.frames = 4;
  negative.scenario.noise = false;
  negative.scenario.links[kLink] = {true, 0.0, 7.615, 2.0, -22000.0, -2000.0, -130.0};
  negative.timing_error = -0.4;
  negative.frequency_error = -2000.0;
  negative.phase_error_deg = -30.0;
  list.push_back(negative);

  Case noisy;
  noisy.name = "10 dB, +5 kHz";
  noisy.noisy = true;
  noisy.scenario.seed = 13;
  noisy.scenario.slots = 4;
  noisy.scenario.frames = 7;
  noisy.scenario.esn0_db = 10.0;
  noisy.scenario.links[kLink] = {true, 0.0, 3.1, 0.0, 5000.0, 0.0, 75.0};
  noisy.restart_at_sample = 14 * 2048 + 1000;
  list.push_back(noisy);

  // ASSIST ARRIVAL
  // A restart two cycles ahead of its index acts there. A pending restart is replaced by a later
  // record. A restart in the cycle just before its strobe does not act, stays pending and acts when
  // the index comes round again 65,536 samples later, 32 slots on, where the link without delay drift
  // has the same instant.
  Case arrival;
  arrival.name = "assist arrival";
  arrival.scenario.seed = 14;
  arrival.scenario.slots = 4;
  arrival.scenario.frames = 15;
  arrival.scenario.noise = false;
  arrival.scenario.links[kLink] = {true, 0.0, 20.1, 0.0, -9000.0, 0.0, 15.0};
  arrival.timing_error = 0.2;
  arrival.frequency_error = 800.0;
  arrival.phase_error_deg = 10.0;
  {
    Delivery two_ahead;
    two_ahead.slot = 8;
    two_ahead.timing_error = 0.1;
    two_ahead.frequency_error = 200.0;
    arrival.deliveries.push_back(two_ahead);

    Delivery replaced;
    replaced.slot = 15;
    replaced.cycles_ahead = 600;
    replaced.tag_offset = 100;
    replaced.acts_after = -1;
    arrival.deliveries.push_back(replaced);

    Delivery replacing;
    replacing.slot = 16;
    replacing.cycles_ahead = 2 * (2048 + 100);
    replacing.frequency_error = -300.0;
    arrival.deliveries.push_back(replacing);

    Delivery one_ahead;
    one_ahead.slot = 19;
    one_ahead.cycles_ahead = 1;
    one_ahead.tag_offset = 64;
    one_ahead.acts_after = 65536;
    arrival.deliveries.push_back(one_ahead);
  }
  list.push_back(arrival);

  // JOBS SIX CYCLES APART
  // A re-centre moves the instant eight samples later before the job of position 0 starts, and a
  // second one moves it back, so that eight jobs start three samples apart with the loops running.
  Case close;
  close.name = "jobs six cycles apart, 12 dB";
  close.noisy = true;
  close.steady = false;
  close.scenario.seed = 15;
  close.scenario.slots = 4;
  close.scenario.frames = 6;
  close.scenario.esn0_db = 12.0;
  close.scenario.links[kLink] = {true, 0.0, 9.9, 0.0, 7000.0, 0.0, 120.0};
  for (long slot : {5, 7, 9, 11, 13, 15}) {
    Delivery later;
    later.slot = slot;
    later.apply_offset = 7;
    later.timing_error = 8.0;
    later.restart = false;
    close.deliveries.push_back(later);
    Delivery back;
    back.slot = slot;
    back.apply_offset = 15;
    back.restart = false;
    close.deliveries.push_back(back);
  }
  // A restart two cycles ahead of a sample in the middle of the last run, which it cuts short.
  Delivery restart;
  restart.slot = 16;
  restart.apply_offset = 23 - 2048;
  close.deliveries.push_back(restart);
  close.short_runs_expected = 5;
  list.push_back(close);

  // SEAMLESS RE-CENTRES
  // Re-centres at index - delay_int of 6 to 9 on a locked link with the loops running, most of them at
  // 6. With the instant tracked, the job of the symbol before the named one starts one sample ahead
  // of a record at 6, so the record arrives before that job's carrier correction and instant step.
  Case recentre;
  recentre.name = "seamless re-centres";
  recentre.scenario.seed = 20;
  recentre.scenario.slots = 4;
  recentre.scenario.frames = 6;
  recentre.scenario.noise = false;
  recentre.scenario.links[kLink] = {true, 0.0, 10.3125, 0.0, 6000.0, 1500.0, 50.0};
  recentre.timing_error = 0.2;
  recentre.frequency_error = 400.0;
  recentre.phase_error_deg = 15.0;
  const std::array<int, 8> offsets = {6, 7, 8, 9, 6, 6, 6, 6};
  for (size_t k = 0; k < offsets.size(); ++k) {
    Delivery record;
    record.slot = 6 + 2 * static_cast<long>(k);
    record.apply_offset = offsets[k];
    record.restart = false;
    record.seamless = true;
    recentre.deliveries.push_back(record);
  }
  recentre.recentres_after_job = 5;
  list.push_back(recentre);

  // LOOP HOLD
  // Five slots of noise alone put five blocks below the good threshold.
  Case fade;
  fade.name = "loop hold in a fade, 14 dB";
  fade.noisy = true;
  fade.steady = false;
  fade.scenario.seed = 16;
  fade.scenario.slots = 4;
  fade.scenario.frames = 5;
  fade.scenario.esn0_db = 14.0;
  fade.scenario.links[kLink] = {true, 0.0, 5.5, 0.0, -12000.0, 2000.0, 200.0};
  fade.fade_from = 7 * 2048;
  fade.fade_to = 12 * 2048;
  fade.hold_expected = true;
  list.push_back(fade);

  // FREQUENCY STEP
  // The only step a loop meets is the error of the start assist, at most 500 Hz by the estimator's
  // bound. At g = 0.21 the loop design gives a peak of 3.5 degrees for it, and the NCO also runs
  // open over the first pilot block (0.6 degrees at 500 Hz). With noise the bound is the 45 degrees
  // at which the decision-directed detector slips.
  Case step;
  step.name = "assist 500 Hz off, clean";
  step.scenario.seed = 17;
  step.scenario.slots = 4;
  step.scenario.frames = 2;
  step.scenario.noise = false;
  step.scenario.links[kLink] = {true, 0.0, 14.7, 0.0, 9760.0, 2000.0, 300.0};
  step.frequency_error = 500.0;
  step.nco_window = 2048;
  step.nco_peak_bound = 3.5 + 0.6;
  list.push_back(step);

  Case weak = step;
  weak.name = "assist 500 Hz off, 4.8 dB";
  weak.noisy = true;
  weak.steady = false;
  weak.scenario.seed = 18;
  weak.scenario.noise = true;
  weak.scenario.esn0_db = 4.8;
  weak.scenario.frames = 3;
  weak.frequency_error = -500.0;
  weak.nco_peak_bound = 45.0;
  list.push_back(weak);

  // PASS 1 BELOW LOCK
  // The link 20 dB below another and beside two more at its own level never locks, and its loops
  // hold from the first block result on.
  Case below;
  below.name = "pass 1 at -20 dB";
  below.noisy = true;
  below.steady = false;
  below.locks = false;
  below.hold_expected = true;
  below.scenario.seed = 19;
  below.scenario.slots = 4;
  below.scenario.frames = 4;
  below.scenario.esn0_db = 16.0;
  const std::array<fsic::LinkScenario, 3> others = {{{true, 0.0, 3.0, 0.0, 11300.0, 2000.0, 10.0},
                                                     {true, -20.0, 71.23, 0.0, 4300.0, 800.0, 200.0},
                                                     {true, -20.0, 101.0, 0.0, -9760.0, 1200.0, 300.0}}};
  for (int k = 1; k < fsic::kLinks; ++k) below.scenario.links[(kLink + k) % fsic::kLinks] = others[k - 1];
  below.scenario.links[kLink] = {true, -20.0, 37.55, 0.0, -17800.0, -1500.0, 95.0};
  list.push_back(below);
  return list;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  int number = 0;
  for (const Case& test : cases()) {
    Bench bench(test);
    bench.run();
    bench.finish_coverage(("coverage_" + std::to_string(number++) + ".dat").c_str());
  }
  tally.note("block engine: " + std::to_string(engine_commits) + " commits checked, fewest cycles in WAIT before a commit " +
             (engine_commits ? std::to_string(engine_least_wait) : std::string("none")));
  char steps[200];
  std::snprintf(steps, sizeof steps,
                "block engine longest steps: squares %d, log of P %d, log of S %d, SNR scale %d, dividend %d, division %d, "
                "alignment %d, whole run %d",
                engine_longest[0], engine_longest[1], engine_longest[2], engine_longest[3], engine_longest[4],
                engine_longest[5], engine_longest[6], engine_longest[7]);
  tally.note(steps);
  tally.expect("block engine commits checked", engine_commits > 0, 0, "no commit in the run");
  return tally.report();
}
