#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vestimator_harness.h"
#include "fsic/channel.hpp"
#include "fsic/estimator.hpp"
#include "fsic/scenario.hpp"
#include "verilated.h"
#include "verilated_cov.h"

#ifndef TB_LINK
#define TB_LINK 0
#endif

#ifndef TB_CASES
#define TB_CASES "tests/cases"
#endif

namespace {

constexpr int kLink = TB_LINK;
constexpr int kPasses = 3;
constexpr int kStages = 2;
constexpr double kTurn = 4294967296.0;
constexpr long kAcquisitionBound = 169988;  // samples of pass 3 input, link present from the start
constexpr double kAliasMargin = 9765.625;   // half the block-to-block ambiguity, Hz
constexpr long kMeasDelay = 200;            // samples from a pilot block to its stand-in measurement
constexpr double kRateLsb = fsic::kSampleRate * fsic::kSampleRate / 72057594037927936.0;  // Hz/s, 40e6^2 / 2^56
constexpr long kStepCycles = 508;           // launch of a track step to the write of its stage 1 record

// LOOP NOISE OF THE RATE TRACK
// Record noise for measurement noise alone and rate noise, by measurement SNR, from the
// specification's Doppler-rate tracking gains. Settling is counted from a track start (the rate
// pulled in from zero) in slots, and "at once" is zero.
struct LoopNoise {
  double snr_db;
  const char* loop_class;
  double gain_phase_percent[2];  // stage 1, stage 2
  double rate_hz_s;
  long settle_slots;
};
constexpr LoopNoise kLoopNoise[] = {
    {4.8, "low", {5.00, 4.97}, 312.0, 508},
    {10.0, "low", {2.75, 2.73}, 171.0, 508},
    {12.0, "middle", {3.08, 2.43}, 140.0, 0},
    {16.0, "high", {2.61, 1.91}, 93.0, 0},
};
constexpr long kReversalSettle = 754;   // slots, low class, after +5,000 to -5,000 Hz/s
constexpr double kNoiseMargin = 1.25;   // rms over a finite run against the steady-state figure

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
  void note(const std::string& text) {
    std::printf("%s\n", text.c_str());
    std::fflush(stdout);
  }
  int report() const {
    int passed = 0, failed = 0;
    for (const auto& check : checks_) {
      if (check.failed == 0 && check.compared > 0) {
        std::printf("PASS %-40s %ld compared\n", check.name.c_str(), check.compared);
        ++passed;
      } else {
        if (check.compared == 0)
          std::printf("FAIL %-40s never exercised\n", check.name.c_str());
        else
          std::printf("FAIL %-40s %ld of %ld, first at %s\n", check.name.c_str(), check.failed, check.compared,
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
};

Tally tally;

double wrap_turn(double radians) { return radians - 2.0 * M_PI * std::round(radians / (2.0 * M_PI)); }
int64_t signed16(int64_t value) { return static_cast<int16_t>(static_cast<uint16_t>(value)); }

std::string epoch_tag_line(const std::string& tag) { return tag + ": "; }

std::string text(const fsic::DemodAssist& r) {
  char buffer[160];
  std::snprintf(buffer, sizeof buffer, "acq %d index %04x tag %04x slot %d delay %04x.%02x phase %08x freq %d", r.acquired,
                r.index, r.tag, r.frame_slot, r.delay_int, r.delay_frac, r.phase, r.freq);
  return buffer;
}

std::string text(const fsic::RemodParam& r) {
  char buffer[200];
  std::snprintf(buffer, sizeof buffer,
                "en %d index %04x tag %04x slot %d delay %04x.%02x phase %08x freq %d rate %d gain %d %d", r.enable,
                r.index, r.tag, r.frame_slot, r.delay_int, r.delay_frac, r.phase, r.freq, r.rate, r.gain_i, r.gain_q);
  return buffer;
}

struct Case {
  std::string name;
  std::string file;
  int d1 = 2600;
  int d2 = 2600;
  long run_slots = 70;         // pass 1 slots simulated
  int frames = 0;              // frames of the channel when not those of the case file
  bool tracking = false;       // check the settled parameter records
  long reset_at_sample = -1;   // reset of the unit alone, pass 1 sample number
  long step_slot = -1;         // first slot whose measurements carry the step below
  double step_samples = 0.0;   // timing step of the measurements, negative is earlier
  double step_phase_deg = 0.0; // carrier phase step that comes with it
  int unlocked_slots = 0;      // slots before the step whose measurements are unlocked
  long halt_events = 0;        // track events that must be taken at the first pass 2 strobe after a halt
  long late_records = 0;       // records per stage that may leave late, their index passed before their step

  // DOPPLER RATE
  struct RateChange {
    long slot;       // pass 1 slot from which the measurements carry the change
    double rate;     // Hz/s added to the channel's rate
    long settle;     // slots before the rate is checked again
  };
  bool rate_case = false;             // run the rate checks below
  double meas_snr_db = 0.0;           // stand-in measurements with phase and gain noise at this SNR
  std::vector<RateChange> rate_changes;
  long fade_slot = -1;                // first pass 1 slot without measurements
  int fade_slots = 0;
  long first_track_start_settle = -1; // slots, -1 for the class figure
};

template <typename Record>
struct Seen {
  long cycle;
  long sample;  // pass 1 sample number when it left
  Record record;
};

class Bench {
 public:
  explicit Bench(const Case& test) : test_(test), context_(new VerilatedContext), model_(kLink) {
    top_.reset(new Vestimator_harness{context_.get()});
    scenario_ = fsic::load_scenario(std::string(TB_CASES) + "/" + test.file);
    if (test.frames) scenario_.frames = test.frames;
    channel_ = fsic::run_channel(scenario_);
    link_ = &channel_.links[kLink];
    offset_ = {0, test.d1, test.d1 + test.d2};
    noise_.seed(scenario_.seed * 7919 + 17 + (std::getenv("TB_NOISE_SEED") ? std::atol(std::getenv("TB_NOISE_SEED")) : 0));
  }
  ~Bench() { top_->final(); }

  void run();
  void finish_coverage(const std::string& path) {
#if VM_COVERAGE
    context_->coveragep()->write(path.c_str());
#else
    (void)path;
#endif
  }

 private:
  const Case test_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vestimator_harness> top_;
  fsic::Estimator model_;
  fsic::Scenario scenario_;
  fsic::ChannelOutput channel_;
  const fsic::TxLink* link_ = nullptr;
  std::array<long, kPasses> offset_{};
  long cycle_ = 0;
  int epoch_ = 0;  // counts resets, records are compared within one epoch

  // stand-in demodulators, one per pass, started by the unit's assists
  struct Demod {
    bool running = false;
    long first_slot = 0;
    uint16_t first_tag = 0;
    int first_frame_slot = 0;
    long next_slot = 0;
  };
  std::array<Demod, kPasses> demod_{};

  std::array<std::vector<Seen<fsic::DemodAssist>>, kPasses> rtl_assist_, model_assist_;
  std::array<std::vector<Seen<fsic::RemodParam>>, kStages> rtl_param_, model_param_;
  std::vector<std::pair<long, int>> rtl_state_, model_state_;
  long acquired_at_ = -1;  // pass 3 samples from its first one to acquisition
  long pass3_start_ = 0;

  // program runs, seen through the sequencer's busy flag
  bool busy_ = false;
  long halted_at_ = -1;
  long halt_events_ = 0;
  long first_cycle_events_ = 0;
  long first_strobe_ = -1;
  long shortest_gap_ = 1 << 30;

  std::mt19937_64 noise_{0};
  std::normal_distribution<double> normal_{0.0, 1.0};

  long absolute(long near, uint16_t index) const { return near + signed16(index - static_cast<uint16_t>(near)); }

  // channel truth with the case's rate changes on top of the scenario's constant rate
  double extra_rate(double n) const {
    double rate = 0.0;
    for (const auto& change : test_.rate_changes)
      if (n >= change.slot * 2048.0) rate += change.rate;
    return rate;
  }
  double extra_doppler(double n) const {
    double hz = 0.0;
    for (const auto& change : test_.rate_changes) {
      const double t = (n - change.slot * 2048.0) / fsic::kSampleRate;
      if (t > 0) hz += change.rate * t;
    }
    return hz;
  }
  double extra_phase(double n) const {
    double radians = 0.0;
    for (const auto& change : test_.rate_changes) {
      const double t = (n - change.slot * 2048.0) / fsic::kSampleRate;
      if (t > 0) radians += M_PI * change.rate * t * t;
    }
    return radians;
  }
  double true_phase(double n) const { return link_->truth.carrier_phase(n) + extra_phase(n); }
  double true_doppler(double n) const { return link_->truth.doppler(n) + extra_doppler(n); }
  double true_rate(double n) const { return scenario_.links[kLink].doppler_rate_hz_s + extra_rate(n); }
  bool faded(long slot) const {
    return test_.fade_slot >= 0 && slot >= test_.fade_slot && slot < test_.fade_slot + test_.fade_slots;
  }

  void rate_checks(const std::array<std::vector<Seen<fsic::DemodAssist>>, kPasses>& assists,
                   const std::array<std::vector<Seen<fsic::RemodParam>>, kStages>& params, const std::string& side);

  fsic::DemodMeas meas_for(int pass, long slot) {
    const Demod& demod = demod_[pass];
    const bool stepped = test_.step_slot >= 0 && slot >= test_.step_slot;
    const double true_peak = link_->truth.peak_sample(slot * fsic::kSlotSymbols);
    const double peak = true_peak + (stepped ? test_.step_samples : 0.0);
    const long whole = static_cast<long>(std::floor(peak));
    fsic::DemodMeas m;
    m.strobe = true;
    m.tag = static_cast<uint16_t>(demod.first_tag + (slot - demod.first_slot) * fsic::kSlotSymbols);
    m.index = static_cast<uint16_t>(whole);
    m.frac = static_cast<uint8_t>(std::min<long>(255, std::lround((peak - whole) * 256.0)));
    const double amplitude = link_->truth.amplitude(peak) * fsic::rrc(0.0);
    // A block measures phase and relative gain with a deviation of 1 / sqrt(64 Es/N0) each.
    double noise_i = 0.0, noise_q = 0.0;
    if (test_.meas_snr_db > 0) {
      const char* scale = std::getenv("TB_NOISE_SCALE");  // probe runs only
      const double sigma = (scale ? std::atof(scale) : 1.0) / std::sqrt(64.0 * std::pow(10.0, test_.meas_snr_db / 10.0));
      noise_i = sigma * normal_(noise_);
      noise_q = sigma * normal_(noise_);
    }
    m.pilot_i = static_cast<int32_t>(std::lround(amplitude * (1.0 + noise_i)));
    m.pilot_q = static_cast<int32_t>(std::lround(amplitude * noise_q));
    const double phase = true_phase(peak) + (stepped ? test_.step_phase_deg * M_PI / 180.0 : 0.0);
    m.phase = static_cast<uint32_t>(static_cast<int64_t>(std::llround(phase / (2.0 * M_PI) * kTurn)));
    m.freq = static_cast<int32_t>(std::llround(true_doppler(peak) / fsic::kSampleRate * kTurn));
    m.snr = test_.meas_snr_db > 0 ? static_cast<uint16_t>(std::lround(test_.meas_snr_db * 256))
                                  : static_cast<uint16_t>((10 + 2 * pass) * 256);
    m.locked = !(test_.step_slot >= 0 && slot < test_.step_slot && slot >= test_.step_slot - test_.unlocked_slots);
    return m;
  }

  void start_demod(int pass, const fsic::DemodAssist& assist, long pass_sample) {
    Demod& demod = demod_[pass];
    if (!assist.acquired) {
      demod.running = false;
      return;
    }
    const double peak = absolute(pass_sample, assist.delay_int) + assist.delay_frac / 256.0;
    demod.running = true;
    demod.first_slot = std::lround(link_->truth.symbol_time(peak) / fsic::kSlotSymbols);
    demod.first_tag = assist.tag;
    demod.first_frame_slot = assist.frame_slot;
    demod.next_slot = demod.first_slot;
  }

  void step(long k, bool in_reset, std::array<fsic::DemodMeas, kPasses>& meas_now);
  void collect(long k, bool in_reset);
  void check();
};

void Bench::run() {
  top_->enable = 1;
  top_->slots_per_frame = static_cast<uint8_t>(scenario_.slots);
  top_->rst = 1;
  for (int n = 0; n < 4; ++n) {
    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    ++cycle_;
  }
  top_->rst = 0;
  pass3_start_ = offset_[2];

  const long samples = std::min<long>(static_cast<long>(channel_.adc.size()), test_.run_slots * 2048 + offset_[2]);
  long reset_left = 0;
  for (long k = 0; k < samples; ++k) {
    if (k == test_.reset_at_sample) reset_left = 20;
    for (int half = 0; half < 2; ++half) {
      const bool in_reset = reset_left > 0;
      std::array<fsic::DemodMeas, kPasses> meas_now{};
      std::array<fsic::SampleRecord, kPasses> inputs{};
      top_->rst = in_reset;

      // pass inputs, pass p carries the composite delayed by its offset
      for (int p = 0; p < kPasses; ++p) {
        const long n = k - offset_[p];
        fsic::SampleRecord record;
        if (half == 0 && n >= 0) record = fsic::to_sample_record(channel_.adc[n], static_cast<uint16_t>(n));
        inputs[p] = record;
        top_->input_strobe[p] = record.strobe;
        top_->input_index[p] = record.index;
        top_->input_i[p] = static_cast<uint32_t>(record.i) & 0x3FFFF;
        top_->input_q[p] = static_cast<uint32_t>(record.q) & 0x3FFFF;
      }

      // stand-in measurements on the odd cycle, so that a meas never shares a cycle with a sample
      for (int p = 0; p < kPasses; ++p) {
        Demod& demod = demod_[p];
        const long n = k - offset_[p];
        if (half == 1 && demod.running && n >= 0) {
          const double peak = link_->truth.peak_sample(demod.next_slot * fsic::kSlotSymbols);
          if (n >= static_cast<long>(std::floor(peak)) + kMeasDelay) {
            if (!faded(demod.next_slot)) meas_now[p] = meas_for(p, demod.next_slot);
            ++demod.next_slot;
          }
        }
        const fsic::DemodMeas& m = meas_now[p];
        top_->meas_strobe[p] = m.strobe;
        top_->meas_tag[p] = m.tag;
        top_->meas_index[p] = m.index;
        top_->meas_frac[p] = m.frac;
        top_->meas_pilot_i[p] = static_cast<uint32_t>(m.pilot_i) & 0x3FFFF;
        top_->meas_pilot_q[p] = static_cast<uint32_t>(m.pilot_q) & 0x3FFFF;
        top_->meas_phase[p] = m.phase;
        top_->meas_freq[p] = static_cast<uint32_t>(m.freq);
        top_->meas_snr[p] = m.snr;
        top_->meas_locked[p] = m.locked;
      }

      // model, one step per cycle with the same records
      if (!in_reset) {
        model_.step(inputs, meas_now, true, scenario_.slots);
        for (int p = 0; p < kPasses; ++p)
          if (model_.assist[p].strobe) model_assist_[p].push_back({cycle_, k, model_.assist[p]});
        for (int s = 0; s < kStages; ++s)
          if (model_.param[s].strobe) model_param_[s].push_back({cycle_, k, model_.param[s]});
        const int state = (model_.acquired() << 4) | model_.state();
        if (model_state_.empty() || model_state_.back().second != state) model_state_.emplace_back(k, state);
      }

      top_->clk = 0;
      top_->eval();
      context_->timeInc(1);
      collect(k, in_reset);
      top_->clk = 1;
      top_->eval();
      context_->timeInc(1);
      ++cycle_;

      if (in_reset && --reset_left == 0) {
        // The model restarts with the unit, and the first cycle after reset carries a pass 3
        // sample and a measurement.
        check();
        model_.reset();
        ++epoch_;
        for (auto& list : rtl_assist_) list.clear();
        for (auto& list : model_assist_) list.clear();
        for (auto& list : rtl_param_) list.clear();
        for (auto& list : model_param_) list.clear();
        rtl_state_.clear();
        model_state_.clear();
        acquired_at_ = -1;
        pass3_start_ = -1;
      }
    }
  }
  check();
}

void Bench::collect(long k, bool in_reset) {
  bool any = false;
  for (int p = 0; p < kPasses; ++p) {
    if (!top_->assist_strobe[p]) continue;
    any = true;
    fsic::DemodAssist r;
    r.strobe = true;
    r.acquired = top_->assist_acquired[p];
    r.index = top_->assist_index[p];
    r.tag = top_->assist_tag[p];
    r.frame_slot = top_->assist_frame_slot[p];
    r.delay_int = top_->assist_delay_int[p];
    r.delay_frac = top_->assist_delay_frac[p];
    r.phase = top_->assist_phase[p];
    r.freq = static_cast<int32_t>(top_->assist_freq[p]);
    if (!in_reset) {
      rtl_assist_[p].push_back({cycle_, k, r});
      start_demod(p, r, k - offset_[p]);
    }
  }
  for (int s = 0; s < kStages; ++s) {
    if (!top_->param_strobe[s]) continue;
    any = true;
    fsic::RemodParam r;
    r.strobe = true;
    r.enable = top_->param_enable[s];
    r.index = top_->param_index[s];
    r.tag = top_->param_tag[s];
    r.frame_slot = top_->param_frame_slot[s];
    r.delay_int = top_->param_delay_int[s];
    r.delay_frac = top_->param_delay_frac[s];
    r.phase = top_->param_phase[s];
    r.freq = static_cast<int32_t>(top_->param_freq[s]);
    r.rate = static_cast<int32_t>(top_->param_rate[s]);
    r.gain_i = fsic::sign_extend(top_->param_gain_i[s], 18);
    r.gain_q = fsic::sign_extend(top_->param_gain_q[s], 18);
    if (!in_reset) rtl_param_[s].push_back({cycle_, k, r});
  }
  if (in_reset) {
    tally.expect("no transfer in reset", !any, cycle_, "record during reset [" + test_.name + "]");
    return;
  }
  // A step launched within two cycles of the first pass 2 strobe after a halt had its event taken at
  // that strobe, while the event logic saw the program's last writes. A later strobe would launch it
  // four cycles or more after the first one.
  if (busy_ && !top_->program_busy) {
    halted_at_ = cycle_;
    first_strobe_ = -1;
  }
  if (!top_->program_busy && halted_at_ >= 0 && first_strobe_ < 0 && top_->event_strobe) first_strobe_ = cycle_;
  if (!busy_ && top_->program_busy && halted_at_ >= 0 && first_strobe_ >= 0 && top_->state >= 5) {
    const long gap = cycle_ - halted_at_;
    shortest_gap_ = std::min(shortest_gap_, gap);
    if (cycle_ - first_strobe_ <= 2) {
      ++halt_events_;
      if (first_strobe_ == halted_at_) ++first_cycle_events_;
    }
  }
  busy_ = top_->program_busy;

  const int state = (top_->acquired << 4) | top_->state;
  if (rtl_state_.empty() || rtl_state_.back().second != state) {
    rtl_state_.emplace_back(k, state);
    if (top_->acquired && acquired_at_ < 0 && pass3_start_ >= 0) acquired_at_ = k - pass3_start_;
  }
  if (pass3_start_ < 0) pass3_start_ = k - offset_[2];
}

void Bench::check() {
  const std::string where = " [" + test_.name + (epoch_ ? ", after reset" : "") + "]";
  const std::string epoch_tag = test_.name + (epoch_ ? " after reset" : "");

  // bit-exact, record for record; stage 1 records may leave later in the RTL
  long worst_lag = 0;
  for (int p = 0; p < kPasses; ++p) {
    const auto& rtl = rtl_assist_[p];
    const auto& model = model_assist_[p];
    tally.expect("bitexact assist count", rtl.size() == model.size(), cycle_,
                 std::to_string(rtl.size()) + " rtl, " + std::to_string(model.size()) + " model" + where);
    for (size_t n = 0; n < std::min(rtl.size(), model.size()); ++n) {
      tally.expect("bitexact assist", text(rtl[n].record) == text(model[n].record), rtl[n].cycle,
                   "rtl " + text(rtl[n].record) + ", model " + text(model[n].record) + where);
      worst_lag = std::max(worst_lag, std::labs(rtl[n].cycle - model[n].cycle));
    }
  }
  tally.expect("assist within 6 cycles of the model", worst_lag <= 6, cycle_,
               "lag " + std::to_string(worst_lag) + " cycles" + where);
  tally.note(epoch_tag_line(epoch_tag) + "assist " + std::to_string(worst_lag) + " cycles apart from the model");
  long worst_stage1 = 0, worst_stage2 = 0;
  for (int s = 0; s < kStages; ++s) {
    const auto& rtl = rtl_param_[s];
    const auto& model = model_param_[s];
    const bool counts = rtl.size() == model.size() || (rtl.size() + 1 == model.size() && s == 0);
    tally.expect("bitexact param count", counts, cycle_,
                 "stage " + std::to_string(s + 1) + ": " + std::to_string(rtl.size()) + " rtl, " +
                     std::to_string(model.size()) + " model" + where);
    for (size_t n = 0; n < std::min(rtl.size(), model.size()); ++n) {
      tally.expect("bitexact param", text(rtl[n].record) == text(model[n].record), rtl[n].cycle,
                   "stage " + std::to_string(s + 1) + " rtl " + text(rtl[n].record) + ", model " +
                       text(model[n].record) + where);
      long& worst = s == 0 ? worst_stage1 : worst_stage2;
      worst = std::max(worst, std::labs(rtl[n].cycle - model[n].cycle));
    }
  }
  tally.note(epoch_tag_line(epoch_tag) + "stage 2 param " + std::to_string(worst_stage2) +
             " cycles apart from the model, stage 1 " + std::to_string(worst_stage1));
  long late = 0;
  for (size_t n = 0; n < std::min(rtl_param_[0].size(), model_param_[0].size()); ++n)
    if (std::labs(rtl_param_[0][n].cycle - model_param_[0][n].cycle) > 60) ++late;
  if (test_.late_records > 0) {
    tally.note(epoch_tag_line(epoch_tag) + std::to_string(late) + " stage 1 records more than 60 cycles after the model");
    tally.expect("stage 1 param within 60 cycles of the model", late <= test_.late_records, cycle_,
                 std::to_string(late) + " late, lag " + std::to_string(worst_stage1) + " cycles" + where);
  } else {
    tally.expect("stage 1 param within 60 cycles of the model", worst_stage1 <= 60, cycle_,
                 "lag " + std::to_string(worst_stage1) + " cycles" + where);
  }
  if (test_.halt_events > 0) {
    tally.note(epoch_tag_line(epoch_tag) + std::to_string(halt_events_) + " track events at the first pass 2 strobe after a halt, " +
               std::to_string(first_cycle_events_) + " of them in the first cycle after it, shortest gap " +
               std::to_string(shortest_gap_) + " cycles");
    tally.expect("track event at the first strobe after a halt", halt_events_ >= test_.halt_events, cycle_,
                 std::to_string(halt_events_) + " steps" + where);
  }
  {
    bool ok = rtl_state_.size() == model_state_.size();
    long lag = 0;
    for (size_t n = 0; ok && n < rtl_state_.size(); ++n) {
      ok = rtl_state_[n].second == model_state_[n].second;
      lag = std::max(lag, std::labs(rtl_state_[n].first - model_state_[n].first));
    }
    tally.note(epoch_tag_line(epoch_tag) + "state changes " + std::to_string(lag) + " samples apart from the model");
    tally.expect("bitexact state and acquired", ok, cycle_,
                 std::to_string(rtl_state_.size()) + " rtl changes, " + std::to_string(model_state_.size()) +
                     " model changes, lag " + std::to_string(lag) + " samples" + where);
  }

  if (test_.rate_case) {
    rate_checks(rtl_assist_, rtl_param_, "");
    rate_checks(model_assist_, model_param_, " (model)");
  }

  // acquisition time and the assist content against the channel truth
  const bool present_from_start = epoch_ == 0;
  if (present_from_start) {
    tally.expect("acquired within 169,988 pass 3 samples", acquired_at_ >= 0 && acquired_at_ <= kAcquisitionBound,
                 cycle_, "acquired after " + std::to_string(acquired_at_) + " samples" + where);
  } else {
    tally.expect("reacquired after reset", acquired_at_ >= 0, cycle_, "never" + where);
  }
  const auto& assists = rtl_assist_[0];
  if (assists.empty()) {
    tally.expect("assist content", false, cycle_, "no assist" + where);
    return;
  }
  const auto& first = assists.front();
  const long pass1 = first.sample - offset_[0];
  const double at = absolute(pass1, first.record.index);
  const double peak = absolute(pass1, first.record.delay_int) + first.record.delay_frac / 256.0;
  const double symbol = link_->truth.symbol_time(peak);
  const double slot_peak = link_->truth.peak_sample(std::lround(symbol / 512.0) * 512);
  const double frequency = first.record.freq * fsic::kSampleRate / kTurn;
  const double doppler = link_->truth.doppler(at);
  const double phase_error = wrap_turn(2.0 * M_PI * first.record.phase / kTurn - link_->truth.carrier_phase(at));
  char line[240];
  std::snprintf(line, sizeof line,
                "%s: acquired after %ld pass 3 samples, frequency error %+.0f Hz, timing error %+.3f samples, "
                "phase error %+.1f deg, assist %ld samples ahead of pass 1",
                epoch_tag.c_str(), acquired_at_, frequency - doppler, peak - slot_peak, phase_error * 180.0 / M_PI,
                static_cast<long>(at) - pass1);
  tally.note(line);
  tally.expect("right alias", std::fabs(frequency - doppler) < kAliasMargin, first.cycle, line + where);
  tally.expect("assist timing within half a sample", std::fabs(peak - slot_peak) < 0.5, first.cycle, line + where);
  for (int p = 0; p < kPasses; ++p) {
    for (const auto& seen : rtl_assist_[p]) {
      const long own = seen.sample - offset_[p];
      const long ahead = signed16(seen.record.index - static_cast<uint16_t>(own));
      tally.expect("assist ahead of its index", ahead >= 1, seen.cycle,
                   "pass " + std::to_string(p + 1) + " index " + std::to_string(ahead) + " samples ahead" + where);
      // A demodulator needs the record two cycles before the strobe of its index, and the strobe of
      // sample k falls in cycle 4 + 2 k after the power-up reset.
      const long strobe = 4 + 2 * (seen.sample + ahead);
      tally.expect("assist two cycles before the strobe of its index", strobe - seen.cycle >= 2, seen.cycle,
                   "pass " + std::to_string(p + 1) + " record " + std::to_string(strobe - seen.cycle) +
                       " cycles ahead" + where);
      // the assist of a lost track carries no delay
      if (seen.record.acquired)
        tally.expect("assist 1,024 before delay_int",
                     signed16(seen.record.delay_int - seen.record.index) >= 1024, seen.cycle,
                     text(seen.record) + where);
    }
  }

  // A store sends a record on the first sample of its timeline whose index has reached the record's
  // index less 256, as the model does. Every record of the RTL leaves two cycles after the model's,
  // and after a timing step it must not leave later than that.
  if (test_.step_slot >= 0) {
    for (int s = 0; s < kStages; ++s) {
      const auto& rtl = rtl_param_[s];
      const auto& model = model_param_[s];
      long worst = 0, largest_move = 0, late = 0;
      for (size_t n = 0; n < std::min(rtl.size(), model.size()); ++n) {
        const long lag = rtl[n].cycle - model[n].cycle;
        // a record already due when its step ran leaves when the program writes it
        const bool due = lag > 2 && lag <= 512 && ++late <= test_.late_records;
        if (!due) worst = std::max(worst, lag);
        if (n > 0) {
          const long move = signed16(rtl[n].record.index - rtl[n - 1].record.index - 4 * fsic::kSlotSymbols);
          if (std::labs(move) > std::labs(largest_move)) largest_move = move;
        }
      }
      std::snprintf(line, sizeof line,
                    "stage %d: largest index step %+ld samples, records up to %ld cycles after the model, %ld already due",
                    s + 1, largest_move, worst, late);
      tally.note(epoch_tag_line(epoch_tag) + line);
      tally.expect("param on time after a timing step", worst <= 2 && rtl.size() + (s == 0) >= model.size(), cycle_,
                   line + where);
    }
  }

  // parameter records: ahead of use on their own timeline, and accurate once the track has settled
  // The carrier loop poles have radius 0.968 per slot and the timing loop's 0.935, so 60 updates
  // after the first enabled record leave under 15 % of the acquisition error of a few degrees.
  constexpr long kSettled = 60;
  for (int s = 0; s < kStages; ++s) {
    const int pass = s + 1;  // stage 1 requests follow the pass 2 index, stage 2 the pass 3 index
    long enabled = 0, behind = 0;
    double worst_timing = 0, worst_phase = 0, worst_frequency = 0, worst_gain = 0;
    for (const auto& seen : rtl_param_[s]) {
      const long own = seen.sample - offset_[pass];
      const long ahead = signed16(seen.record.index - static_cast<uint16_t>(own));
      if (ahead < 1 && ++behind <= test_.late_records) {
        tally.note(epoch_tag_line(epoch_tag) + "stage " + std::to_string(s + 1) + " record " +
                   std::to_string(-ahead) + " samples behind its index, named by a step that moved it there");
        continue;
      }
      tally.expect("param ahead of its index", ahead >= 1, seen.cycle,
                   "stage " + std::to_string(s + 1) + " index " + std::to_string(ahead) + " samples ahead" + where);
      if (!seen.record.enable || ++enabled <= kSettled) continue;
      const double record_peak = absolute(own, seen.record.delay_int) + seen.record.delay_frac / 256.0;
      const double true_peak =
          link_->truth.peak_sample(std::lround(link_->truth.symbol_time(record_peak) / 512.0) * 512);
      const double index = absolute(own, seen.record.index);
      worst_timing = std::max(worst_timing, std::fabs(record_peak - true_peak));
      worst_phase = std::max(worst_phase, std::fabs(wrap_turn(2.0 * M_PI * seen.record.phase / kTurn -
                                                              link_->truth.carrier_phase(index))));
      worst_frequency =
          std::max(worst_frequency, std::fabs(seen.record.freq * fsic::kSampleRate / kTurn - link_->truth.doppler(index)));
      const double amplitude = link_->truth.amplitude(index) * fsic::rrc(0.0);
      worst_gain = std::max(worst_gain, std::fabs(std::hypot(seen.record.gain_i, seen.record.gain_q) / amplitude - 1.0));
    }
    if (!test_.tracking || epoch_ == 0) continue;
    if (enabled <= kSettled) {
      tally.expect("tracked param records", false, cycle_,
                   "stage " + std::to_string(s + 1) + ": " + std::to_string(enabled) + " enabled records" + where);
      continue;
    }
    std::snprintf(line, sizeof line,
                  "%s stage %d: %ld enabled records, worst after 60: timing %.4f samples, phase %.2f deg, "
                  "frequency %.0f Hz, gain %.2f %%",
                  epoch_tag.c_str(), s + 1, enabled, worst_timing, worst_phase * 180.0 / M_PI, worst_frequency,
                  100.0 * worst_gain);
    tally.note(line);
    // stand-in measurements are exact, so only the unit's own quantization and loop lag remain
    tally.expect("tracked param records", worst_timing < 0.02 && worst_phase < 1.5 * M_PI / 180.0 &&
                                              worst_frequency < 20.0 && worst_gain < 0.01,
                 cycle_, line + where);
  }
}

// RATE CHECKS
// The enabled records after the settling of their class are compared with the channel: the rms of
// their rate error within 3 times the rate noise, and the rms gain and phase error of each stage
// against the loop noise. The rate error is taken as an rms because the rate state is correlated
// over tens of slots, and the loop of the specification's gains leaves single records beyond 3 sigma
// in about a third of its steady-state runs of this length. The first record of every track carries no rate, because a track starts with R = 0 and
// neither its first measurement nor a coasting step changes it.
void Bench::rate_checks(const std::array<std::vector<Seen<fsic::DemodAssist>>, kPasses>& assists,
                        const std::array<std::vector<Seen<fsic::RemodParam>>, kStages>& params, const std::string& side) {
  const std::string name = test_.name + side + ": ";
  char line[320];

  const LoopNoise* noise = nullptr;
  for (const auto& entry : kLoopNoise)
    if (std::fabs(entry.snr_db - test_.meas_snr_db) < 0.01) noise = &entry;
  if (noise == nullptr) {
    tally.expect(name + "loop noise of its class", false, cycle_, "no figure at this SNR");
    return;
  }
  const long start_settle = test_.first_track_start_settle >= 0 ? test_.first_track_start_settle : noise->settle_slots;

  // TRACK STARTS
  std::vector<long> starts;  // pass 1 sample at which an acquired assist left
  for (const auto& seen : assists[0])
    if (seen.record.acquired) starts.push_back(seen.sample);
  tally.expect(name + "tracks started", !starts.empty(), cycle_, "no acquired assist");

  for (int s = 0; s < kStages; ++s) {
    const int pass = s + 1;
    const auto& records = params[s];

    // first record of every track
    for (size_t t = 0; t < starts.size(); ++t) {
      auto first = std::find_if(records.begin(), records.end(), [&](const auto& seen) { return seen.sample > starts[t]; });
      const bool found = first != records.end() && (t + 1 == starts.size() || first->sample < starts[t + 1]);
      std::snprintf(line, sizeof line, "stage %d track %zu: %s", s + 1, t + 1,
                    found ? text(first->record).c_str() : "no record");
      tally.expect(name + "first record of a track without rate", found && first->record.rate == 0,
                   found ? first->cycle : cycle_, line);
    }

    // SETTLED RECORDS
    long checked = 0, outside = 0;
    double worst_sigma = 0.0, sum_square = 0.0, sum_rate_error = 0.0, sum_rate_square = 0.0;
    for (const auto& seen : records) {
      if (!seen.record.enable) continue;
      const long own = seen.sample - offset_[pass];
      const double x = absolute(own, seen.record.index);
      long start = -1;
      for (long candidate : starts)
        if (candidate < seen.sample) start = candidate;
      if (start < 0 || x < start + start_settle * 2048.0) continue;
      // Records of the old track between the stepped measurements and the restart are left out,
      // and the restarted track follows the stepped phase.
      double phase_offset = 0.0;
      if (test_.step_slot >= 0 && x >= (test_.step_slot - 1) * 2048.0) {
        if (x < (test_.step_slot + 6) * 2048.0) continue;
        phase_offset = test_.step_phase_deg * M_PI / 180.0;
      }
      bool settled = true;
      for (const auto& change : test_.rate_changes)
        if (x >= change.slot * 2048.0 && x < (change.slot + change.settle) * 2048.0) settled = false;
      if (!settled) continue;

      const double rate_error = seen.record.rate * kRateLsb - true_rate(x);
      const double sigmas = std::fabs(rate_error) / noise->rate_hz_s;
      outside += sigmas > 3.0;
      worst_sigma = std::max(worst_sigma, sigmas);
      sum_rate_error += rate_error;
      sum_rate_square += rate_error * rate_error;

      const double amplitude = link_->truth.amplitude(x) * fsic::rrc(0.0);
      const double gain_error = std::hypot(seen.record.gain_i, seen.record.gain_q) / amplitude - 1.0;
      const double phase_error = wrap_turn(2.0 * M_PI * seen.record.phase / kTurn - true_phase(x) - phase_offset);
      sum_square += gain_error * gain_error + phase_error * phase_error;
      ++checked;
    }
    const double rms = checked ? 100.0 * std::sqrt(sum_square / checked) : 0.0;
    const double limit = kNoiseMargin * noise->gain_phase_percent[s];
    const double rate_rms = checked ? std::sqrt(sum_rate_square / checked) : 0.0;
    std::snprintf(line, sizeof line,
                  "stage %d: %ld settled records, gain and phase %.2f %% rms (loop noise %.2f %%, %s class), "
                  "rate error %.0f Hz/s rms, mean %+.0f, %.2f sigma of %.0f Hz/s, worst %.2f sigma, %ld beyond 3",
                  s + 1, checked, rms, noise->gain_phase_percent[s], noise->loop_class, rate_rms,
                  checked ? sum_rate_error / checked : 0.0, rate_rms / noise->rate_hz_s, noise->rate_hz_s, worst_sigma,
                  outside);
    tally.note(name + line);
    tally.expect(name + "rate within 3 sigma of the channel", checked > 0 && rate_rms <= 3.0 * noise->rate_hz_s, cycle_,
                 line);
    tally.expect(name + "settled records", checked >= 40, cycle_, line);
    tally.expect(name + "record noise within the loop noise of its class", checked > 0 && rms <= limit, cycle_, line);
  }

  // TRACK STEP LENGTH
  if (!side.empty()) return;
  std::snprintf(line, sizeof line, "%u track steps, longest %u cycles from launch to the stage 1 record, %u launches "
                "before the previous record", top_->step_count, top_->step_longest, top_->step_unwritten);
  tally.note(name + line);
  tally.expect(name + "stage 1 record within 508 cycles of its launch",
               top_->step_count > 0 && top_->step_longest <= kStepCycles && top_->step_unwritten == 0, cycle_, line);
}

std::vector<Case> cases() {
  std::vector<Case> list;
  for (const char* name : {"acq_plus_25k", "acq_minus_25k", "acq_plus_9k77", "acq_minus_9k77", "acq_plus_19k5",
                           "acq_minus_19k5"}) {
    Case test;
    test.name = name;
    test.file = std::string(name) + ".txt";
    list.push_back(test);
  }
  for (Case& test : list) test.run_slots = 96;
  list[2].frames = 30;
  // reset in mid-traffic after the first acquisition, which ends near slot 83
  list[2].reset_at_sample = 100 * 2048 + 333;
  list[2].run_slots = 360;
  list[2].tracking = true;
  list[4].d1 = 7800;
  list[4].d2 = 7800;

  // The largest timing change of one track step is a restart on the fourth outlier, 96 samples
  // earlier (see the estimator section of the DSP verification note)
  Case step;
  step.name = "timing step at a restart";
  step.file = "acq_minus_9k77.txt";
  step.frames = 12;
  step.run_slots = 135;
  step.step_slot = 110;
  step.step_samples = -96.0;
  step.step_phase_deg = 90.0;
  list.push_back(step);

  // A restart 1,950 samples early puts the next step's index behind the pass 2 input before the
  // restart's program halts, so that step is taken at the first pass 2 strobe after the halt. The
  // restart's own stage 1 and stage 2 records name indexes already passed and leave when the
  // program writes them.
  Case halt = step;
  halt.name = "track event after a halt";
  halt.step_samples = -1950.0;
  halt.halt_events = 1;
  halt.late_records = 1;
  list.push_back(halt);

  // At D1 = D2 = 2,352 samples the stage 2 record has its least slack, and the restart program is
  // the longest track step (451 cycles against 508 or more).
  Case shortest = step;
  shortest.name = "timing step at a restart, D1 = D2 = 2,352";
  shortest.d1 = 2352;
  shortest.d2 = 2352;
  list.push_back(shortest);
  return list;
}

// DOPPLER-RATE CASES
// Measurements carry phase and gain noise at the stated SNR, so that the track runs in the class
// whose loop noise it is checked against. The first track starts near slot 86 of pass 1.
std::vector<Case> rate_cases() {
  std::vector<Case> list;
  auto add = [&](const std::string& name, const std::string& file, double snr_db, long run_slots) -> Case& {
    Case test;
    test.name = name;
    test.file = file + ".txt";
    test.rate_case = true;
    test.meas_snr_db = snr_db;
    test.run_slots = run_slots;
    list.push_back(test);
    return list.back();
  };

  // CONSTANT RAMPS
  add("ramp +3,000 Hz/s", "rate_ramp_plus_3k", 10.0, 720);
  add("ramp -3,000 Hz/s", "rate_ramp_minus_3k", 10.0, 720);
  add("ramp +5,000 Hz/s", "rate_ramp_plus_5k", 10.0, 720);
  add("ramp -5,000 Hz/s", "rate_ramp_minus_5k", 10.0, 720);
  add("ramp through 0 Hz", "rate_through_zero", 10.0, 720);
  add("ramp ending at +25 kHz", "rate_end_plus_25k", 10.0, 720);
  add("ramp ending at -25 kHz", "rate_end_minus_25k", 10.0, 720);

  // RATE STEP AND REVERSAL IN TRACKING
  add("rate step 0 to 5,000 Hz/s", "rate_flat", 10.0, 720).rate_changes = {{110, 5000.0, 508}};
  add("reversal +5,000 to -5,000 Hz/s", "rate_reversal", 10.0, 1460).rate_changes = {{620, -10000.0, kReversalSettle}};

  // ACQUISITION UNDER A RAMP
  // The +9.77 and -19.5 kHz ramps cross their alias boundary about 2 ms into the search.
  add("acquisition near +9.77 kHz at 3,000 Hz/s", "rate_acq_plus_9k77", 4.8, 720);
  add("acquisition near -19.5 kHz at -3,000 Hz/s", "rate_acq_minus_19k5", 4.8, 720);
  add("acquisition at +25 kHz at -3,000 Hz/s", "rate_acq_plus_25k", 4.8, 720);
  add("acquisition at -25 kHz at 3,000 Hz/s", "rate_acq_minus_25k", 4.8, 720);

  // FADE, LOST TRACK, SECOND ACQUISITION
  Case& fade = add("fade and second acquisition under a ramp", "rate_fade", 10.0, 905);
  fade.fade_slot = 200;
  fade.fade_slots = 40;

  // RESTART BY FOUR OUTLIERS
  // F and R are kept through the restart, so the rate check goes on without a new settling.
  Case& restart = add("restart by four outliers under a ramp", "rate_ramp_plus_3k", 10.0, 720);
  restart.step_slot = 620;
  restart.step_samples = -96.0;
  restart.step_phase_deg = 90.0;

  // At D1 = D2 = 2,352 the stage 2 record has its least slack, with the restart of the largest step.
  Case& shortest = add("D1 = D2 = 2,352, restart under a ramp", "rate_ramp_minus_5k", 10.0, 720);
  shortest.d1 = 2352;
  shortest.d2 = 2352;
  shortest.step_slot = 620;
  shortest.step_samples = -96.0;
  shortest.step_phase_deg = 90.0;

  // MIDDLE AND HIGH CLASSES
  // The specification settles these classes at once after a rate change.
  add("ramp -5,000 Hz/s, middle class", "rate_ramp_minus_5k", 12.0, 260);
  add("ramp +3,000 Hz/s, high class", "rate_ramp_plus_3k", 16.0, 260);
  return list;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  bool rate = false;
  std::string only;
  for (int k = 1; k < argc; ++k) {
    if (std::strcmp(argv[k], "rate") == 0) rate = true;
    if (std::strcmp(argv[k], "--case") == 0 && k + 1 < argc) only = argv[++k];
  }
  int number = 0;
  for (const Case& test : rate ? rate_cases() : cases()) {
    if (!only.empty() && test.name != only) continue;
    Bench bench(test);
    bench.run();
    bench.finish_coverage("coverage_" + std::to_string(number++) + ".dat");
  }
  return tally.report();
}
