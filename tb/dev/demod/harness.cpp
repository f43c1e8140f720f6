#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vdemod_dev_top.h"
#include "fsic/demodulator.hpp"
#include "link_source.hpp"
#include "verilated.h"

#ifndef HARNESS_LINK
#define HARNESS_LINK 0
#endif

namespace {

struct Event {
  enum Kind { kAssist, kEnable, kReset, kAssistWithSample } kind;
  fsic::DemodAssist assist;
  bool enable = true;
};

bool same(const fsic::SymbolRecord& a, const fsic::SymbolRecord& b) {
  return a.tag == b.tag && a.frame_slot == b.frame_slot && a.pilot == b.pilot && a.soft_i == b.soft_i &&
         a.soft_q == b.soft_q && a.hard_i == b.hard_i && a.hard_q == b.hard_q && a.locked == b.locked;
}

bool same(const fsic::DemodMeas& a, const fsic::DemodMeas& b) {
  return a.tag == b.tag && a.index == b.index && a.frac == b.frac && a.pilot_i == b.pilot_i &&
         a.pilot_q == b.pilot_q && a.phase == b.phase && a.freq == b.freq && a.snr == b.snr && a.locked == b.locked;
}

void print(const char* who, const fsic::SymbolRecord& r) {
  std::printf("  %s tag %04x slot %u pilot %d soft %+d %+d hard %d %d locked %d\n", who, r.tag, r.frame_slot, r.pilot,
              r.soft_i, r.soft_q, r.hard_i, r.hard_q, r.locked);
}

void print(const char* who, const fsic::DemodMeas& r) {
  std::printf("  %s tag %04x index %u frac %u pilot %d %d phase %08x freq %d snr %d locked %d\n", who, r.tag, r.index,
              r.frac, r.pilot_i, r.pilot_q, r.phase, r.freq, static_cast<int16_t>(r.snr), r.locked);
}

}  // namespace

int main(int argc, char** argv) {
  demod_dev::SourceSettings settings;
  long slots = 20;
  double interferer_db = -100.0;   // level of a second link relative to the wanted one
  std::string scenario = "full";
  for (int n = 1; n + 1 < argc; n += 2) {
    const std::string key = argv[n];
    const std::string value = argv[n + 1];
    if (key == "-esn0") settings.es_n0_db = std::atof(value.c_str());
    else if (key == "-amp") settings.amplitude = std::atof(value.c_str());
    else if (key == "-freq") settings.frequency_hz = std::atof(value.c_str());
    else if (key == "-ppm") settings.rate_ppm = std::atof(value.c_str());
    else if (key == "-seed") settings.seed = static_cast<unsigned>(std::atoi(value.c_str()));
    else if (key == "-slots") slots = std::atol(value.c_str());
    else if (key == "-scenario") scenario = value;
    else if (key == "-interferer") interferer_db = std::atof(value.c_str());
    else if (key == "+verilator") continue;
    else {
      std::fprintf(stderr, "harness: unknown option %s\n", key.c_str());
      return 2;
    }
  }
  settings.link = HARNESS_LINK;

  demod_dev::LinkSource source(settings);
  demod_dev::SourceSettings other = settings;
  other.link = (settings.link + 1) % fsic::kLinks;
  other.amplitude = settings.amplitude * std::pow(10.0, interferer_db / 20.0);
  other.es_n0_db = 200.0;
  other.frequency_hz = settings.frequency_hz - 7300.0;
  other.phase_rad = 2.1;
  other.first_instant = settings.first_instant + 57.6;
  other.rate_ppm = -settings.rate_ppm;
  other.seed = settings.seed + 1000;
  demod_dev::LinkSource interferer(other);
  auto next_sample = [&](long n) {
    fsic::SampleRecord sample = source.sample(n);
    if (interferer_db > -100.0) {
      const fsic::SampleRecord extra = interferer.sample(n);
      sample.i = std::min(std::max(sample.i + extra.i, -131072), 131071);
      sample.q = std::min(std::max(sample.q + extra.q, -131072), 131071);
    }
    return sample;
  };
  fsic::LinkDemodulator model(settings.link, 1);
  model.set_slots_per_frame(settings.slots_per_frame);

  // SCENARIO
  // Events are keyed by the sample before which the RTL and the model receive them.
  std::multimap<long, Event> events;
  auto add_assist = [&](long slot, long apply_offset, double timing, double phase, double frequency) {
    const long symbol = slot * fsic::kSlotSymbols;
    const long apply = static_cast<long>(source.instant(symbol)) + apply_offset;
    Event event{Event::kAssist, source.assist(symbol, apply, timing, phase, frequency), true};
    events.emplace(apply - 20, event);
  };
  auto add_stop = [&](long slot) {
    const long apply = static_cast<long>(source.instant(slot * fsic::kSlotSymbols));
    fsic::DemodAssist record = source.assist(slot * fsic::kSlotSymbols, apply, 0, 0, 0);
    record.acquired = false;
    events.emplace(apply - 20, Event{Event::kAssist, record, true});
  };
  auto add_enable = [&](long slot, bool enable) {
    const long at = static_cast<long>(source.instant(slot * fsic::kSlotSymbols)) + 100;
    Event event{Event::kEnable, {}, enable};
    events.emplace(at, event);
  };
  add_enable(0, true);
  add_assist(1, -40, 0.3, 0.2, 400.0);
  if (scenario == "full") {
    add_assist(4, 7, 0.05, 0.05, 50.0);       // re-centre, continues the track
    add_assist(7, -30, -0.2, 1.0, -300.0);    // restart in mid-track
    add_stop(10);
    add_assist(12, -40, 0.1, -0.5, 200.0);
    add_enable(14, false);
    add_enable(15, true);
    add_assist(16, -40, -0.3, 2.0, -500.0);
  } else if (scenario == "reset") {
    // Domain reset in mid-track and again while a block result is pending, each followed by a start.
    const long first = static_cast<long>(source.instant(4 * fsic::kSlotSymbols + 200));
    events.emplace(first, Event{Event::kReset, {}, true});
    add_assist(6, -40, 0.2, 0.4, 100.0);
    const long second = static_cast<long>(source.instant(9 * fsic::kSlotSymbols + 40));
    events.emplace(second, Event{Event::kReset, {}, true});
    add_assist(11, -40, -0.2, -0.4, -100.0);
  } else if (scenario == "collide") {
    // Records that arrive in the strobe cycle of the sample at which the pending record acts. The
    // pending one must still act, and the new one waits for its own index.
    auto add_with_sample = [&](long at_slot, long at_offset, long slot, long apply_offset, double timing) {
      const long at = static_cast<long>(source.instant(at_slot * fsic::kSlotSymbols)) + at_offset;
      const long symbol = slot * fsic::kSlotSymbols;
      const long apply = static_cast<long>(source.instant(symbol)) + apply_offset;
      events.emplace(at, Event{Event::kAssistWithSample, source.assist(symbol, apply, timing, 0.0, 0.0), true});
    };
    add_assist(4, 7, 0.05, 0.05, 50.0);
    add_with_sample(4, 7, 6, 7, -0.05);
    add_assist(8, -30, -0.2, 1.0, -300.0);
    add_with_sample(8, -30, 10, 7, 0.1);

    // A record in the cycle just before the strobe of its own index does not act.
    const long late_apply = static_cast<long>(source.instant(11 * fsic::kSlotSymbols)) + 7;
    events.emplace(late_apply, Event{Event::kAssist, source.assist(11 * fsic::kSlotSymbols, late_apply, 0.3, 0.0, 0.0), true});

    // A re-centre six samples early with the loops running, so that jobs start three samples apart.
    add_assist(12, 7, -6.0, 0.0, 0.0);

    // A restart that arrives with the sample before its own, two cycles ahead of its strobe, must act.
    add_with_sample(13, -31, 13, -30, 0.2);
  } else if (scenario == "jump") {
    // Continuations that move the instant by six samples, so that jobs start late and catch up.
    add_assist(4, 15, -6.0, 0.0, 0.0);
    add_assist(6, 7 - 6, 6.0, 0.0, 0.0);
    add_assist(8, 7, 0.0, 0.0, 0.0);
  } else if (scenario != "plain") {
    std::fprintf(stderr, "harness: unknown scenario %s\n", scenario.c_str());
    return 2;
  }

  // RTL
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vdemod_dev_top>(context.get());
  top->slots_per_frame = settings.slots_per_frame;
  top->enable = 0;
  top->rst = 1;
  top->clk = 0;
  auto tick = [&]() {
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
  };
  for (int n = 0; n < 8; ++n) tick();
  top->rst = 0;
  tick();

  std::vector<fsic::SymbolRecord> rtl_symbols, model_symbols;
  std::vector<fsic::DemodMeas> rtl_meas, model_meas;
  long cycle = 0;
  long minus_eight = 0;
  long minimum_gap = 1000;
  long last_symbol_cycle = -1000;

  // LOOP ERROR READS
  // After three jobs six cycles apart, the fourth reads the errors of the first in that job's cycles
  // 20 (carrier) and 21 (timing), one cycle after each store. The read must return the stored value.
  std::map<long, int> phase_stored, timing_stored;   // by the start cycle of the writing job
  std::deque<long> starts;
  long carrier_writer = -1, timing_writer = -1;
  long close_carrier = 0, close_timing = 0, close_carrier_nonzero = 0, close_timing_nonzero = 0;
  long close_wrong = 0;
  auto after_three_close = [&](long job) {
    return starts.size() == 4 && starts[0] == job - 18 && starts[1] == job - 12 && starts[2] == job - 6 &&
           starts[3] == job;
  };
  auto check_read = [&](const char* what, long writer, const std::map<long, int>& stored, int read, long& count,
                        long& nonzero) {
    const auto entry = stored.find(writer);
    if (entry == stored.end()) return;
    ++count;
    if (entry->second != 0) ++nonzero;
    if (entry->second != read) {
      ++close_wrong;
      std::printf("FAIL %s read at cycle %ld: %d, stored %d by the job of cycle %ld\n", what, cycle, read,
                  entry->second, writer);
    }
  };
  auto watch_loop_reads = [&]() {
    if (carrier_writer >= 0)
      check_read("carrier", carrier_writer, phase_stored, fsic::sign_extend(top->carrier_read, 12), close_carrier,
                 close_carrier_nonzero);
    if (timing_writer >= 0)
      check_read("timing", timing_writer, timing_stored, fsic::sign_extend(top->timing_read, 12), close_timing,
                 close_timing_nonzero);
    carrier_writer = -1;
    timing_writer = -1;
    const int value = top->store_valid ? fsic::sign_extend(top->store_value, 12) : 0;
    if (top->phase_store) phase_stored[cycle - 19] = value;
    if (top->timing_store) timing_stored[cycle - 20] = value;
    if (top->job_start) {
      starts.push_back(cycle);
      if (starts.size() > 4) starts.pop_front();
    }
    if (top->carrier_read_cycle && after_three_close(cycle - 2)) carrier_writer = cycle - 20;
    if (top->timing_read_cycle && after_three_close(cycle - 3)) timing_writer = cycle - 21;
  };

  auto collect_rtl = [&]() {
    ++cycle;
    watch_loop_reads();
    if (top->symbol_strobe) {
      minimum_gap = std::min(minimum_gap, cycle - last_symbol_cycle);
      last_symbol_cycle = cycle;
      fsic::SymbolRecord r;
      r.strobe = true;
      r.tag = top->symbol_tag;
      r.frame_slot = top->symbol_frame_slot;
      r.pilot = top->symbol_pilot;
      r.soft_i = static_cast<int8_t>(fsic::sign_extend(top->symbol_soft_i, 4));
      r.soft_q = static_cast<int8_t>(fsic::sign_extend(top->symbol_soft_q, 4));
      r.hard_i = top->symbol_hard_i;
      r.hard_q = top->symbol_hard_q;
      r.locked = top->symbol_locked;
      if (r.soft_i == -8 || r.soft_q == -8) ++minus_eight;
      rtl_symbols.push_back(r);
    }
    if (top->meas_strobe) {
      fsic::DemodMeas r;
      r.strobe = true;
      r.tag = top->meas_tag;
      r.index = top->meas_index;
      r.frac = top->meas_frac;
      r.pilot_i = fsic::sign_extend(top->meas_pilot_i, 18);
      r.pilot_q = fsic::sign_extend(top->meas_pilot_q, 18);
      r.phase = top->meas_phase;
      r.freq = static_cast<int32_t>(top->meas_freq);
      r.snr = top->meas_snr;
      r.locked = top->meas_locked;
      rtl_meas.push_back(r);
    }
  };

  auto drive_assist = [&](const fsic::DemodAssist& a) {
    top->assist_strobe = 1;
    top->assist_acquired = a.acquired;
    top->assist_index = a.index;
    top->assist_tag = a.tag;
    top->assist_frame_slot = a.frame_slot;
    top->assist_delay_int = a.delay_int;
    top->assist_delay_frac = a.delay_frac;
    top->assist_phase = a.phase;
    top->assist_freq = static_cast<uint32_t>(a.freq);
  };

  const long samples = static_cast<long>(source.instant(slots * fsic::kSlotSymbols));
  bool enable = false;
  for (long n = 0; n < samples; ++n) {
    // Cycle without a sample, which carries any event due before this sample.
    top->sample_strobe = 0;
    top->assist_strobe = 0;
    auto range = events.equal_range(n);
    const fsic::DemodAssist* with_sample = nullptr;
    for (auto it = range.first; it != range.second; ++it) {
      const Event& event = it->second;
      if (event.kind == Event::kAssistWithSample) {
        with_sample = &event.assist;
      } else if (event.kind == Event::kReset) {
        top->rst = 1;
        tick();
        collect_rtl();
        top->rst = 0;
        model.reset();
      } else if (event.kind == Event::kEnable) {
        enable = event.enable;
        top->enable = enable;
        model.set_enable(enable);
      } else {
        const fsic::DemodAssist& a = event.assist;
        drive_assist(a);
        model.assist(a, true);
      }
    }
    tick();
    collect_rtl();
    top->assist_strobe = 0;

    // Cycle with the sample.
    const fsic::SampleRecord sample = next_sample(n);
    top->sample_strobe = 1;
    top->sample_index = sample.index;
    top->sample_i = static_cast<uint32_t>(sample.i) & 0x3ffff;
    top->sample_q = static_cast<uint32_t>(sample.q) & 0x3ffff;
    if (with_sample) drive_assist(*with_sample);
    tick();
    collect_rtl();
    top->assist_strobe = 0;
    model.step(sample);
    if (with_sample) model.assist(*with_sample);
  }
  // Drain: run idle samples so that work in flight finishes on both sides.
  for (long n = samples; n < samples + 200; ++n) {
    top->sample_strobe = 0;
    tick();
    collect_rtl();
    fsic::SampleRecord sample = next_sample(n);
    top->sample_strobe = 1;
    top->sample_index = sample.index;
    top->sample_i = static_cast<uint32_t>(sample.i) & 0x3ffff;
    top->sample_q = static_cast<uint32_t>(sample.q) & 0x3ffff;
    tick();
    collect_rtl();
    model.step(sample);
  }
  top->sample_strobe = 0;
  for (int n = 0; n < 40; ++n) {
    tick();
    collect_rtl();
  }
  model.drain();
  model_symbols.assign(model.symbols.begin(), model.symbols.end());
  model_meas.assign(model.meas.begin(), model.meas.end());

  // COMPARE
  int failures = 0;
  auto compare = [&](const char* what, const auto& rtl, const auto& ref) {
    const size_t count = std::min(rtl.size(), ref.size());
    size_t first = count;
    for (size_t k = 0; k < count; ++k) {
      if (!same(rtl[k], ref[k])) {
        first = k;
        break;
      }
    }
    if (rtl.size() != ref.size() || first != count || ref.empty()) {
      ++failures;
      std::printf("FAIL %s: rtl %zu model %zu records, first difference at %zu\n", what, rtl.size(), ref.size(), first);
      if (first < count) {
        print("rtl  ", rtl[first]);
        print("model", ref[first]);
      }
    } else {
      std::printf("PASS %s: %zu records match\n", what, ref.size());
    }
  };
  compare("symbols", rtl_symbols, model_symbols);
  if (minus_eight) {
    ++failures;
    std::printf("FAIL soft code -8 in %ld RTL records\n", minus_eight);
  }
  compare("meas", rtl_meas, model_meas);
  std::printf("loop reads after three jobs six cycles apart: carrier %ld (%ld not zero), timing %ld (%ld not zero)\n",
              close_carrier, close_carrier_nonzero, close_timing, close_timing_nonzero);
  if (close_wrong) ++failures;
  if (scenario == "collide" && (close_carrier_nonzero == 0 || close_timing_nonzero == 0)) {
    ++failures;
    std::printf("FAIL collide: no loop error read in cycles 20 and 21 of its writer\n");
  }

  long errors = 0;
  for (const auto& r : model_symbols) {
    const long k = (r.tag >> 9) * fsic::kSlotSymbols + (r.tag & 511);
    errors += (r.hard_i != source.bit(k, 0)) || (r.hard_q != source.bit(k, 1));
  }
  std::printf("scenario %s es/n0 %.1f dB: %zu symbols, %ld symbol errors, %zu meas, minimum record spacing %ld cycles\n",
              scenario.c_str(), settings.es_n0_db, model_symbols.size(), errors, model_meas.size(), minimum_gap);
  for (const auto& m : model_meas)
    std::printf("  meas tag %04x snr %6.2f dB locked %d\n", m.tag, static_cast<int16_t>(m.snr) / 256.0, m.locked);
  return failures ? 1 : 0;
}
