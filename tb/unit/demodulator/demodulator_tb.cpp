#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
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
  int track_ = 0;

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
  ++track_;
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

  const long samples = static_cast<long>(channel_.adc.size());
  long reset_left = 0;
  bool restart_due = false;
  for (long n = 0; n < samples; ++n) {
    const fsic::SampleRecord sample = fsic::to_sample_record(channel_.adc[n], static_cast<uint16_t>(n));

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
      if (strobe && !in_reset) {
        strobe_cycle_[n] = cycle_;
        model_.step(sample);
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
  tally.expect("link locks", locked_seen, cycle_, "no locked symbol record" + where);
  if (test_.noisy && data_symbols > 0) {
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
    if (!test_.noisy) {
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
    if (k < 4 || test_.noisy) continue;
    char line[200];
    std::snprintf(line, sizeof line, "timing %+.3f samples, frequency %+.0f Hz, carrier phase %+.2f deg", instant - peak,
                  frequency - doppler, degrees(wrap_turn(measured - carrier)));
    tally.expect("pull-in within four blocks", std::fabs(instant - peak) < 0.05 && std::fabs(frequency - doppler) < 100.0,
                 rtl_meas_[k].cycle, line + where);
    tally.expect("meas carrier phase", std::fabs(degrees(wrap_turn(measured - carrier))) < 3.0, rtl_meas_[k].cycle,
                 line + where);
  }
  tally.expect("meas records seen", rtl_meas_.size() >= 6, cycle_,
               std::to_string(rtl_meas_.size()) + " meas records" + where);

  // steady-state jitter of the carrier and timing loops at the pilot instants
  if (test_.noisy && phase_errors.size() >= 8) {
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
  return tally.report();
}
