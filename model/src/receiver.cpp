#include "fsic/receiver.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <sstream>
#include <stdexcept>

#include "fsic/deframer.hpp"
#include "fsic/frame.hpp"

#ifndef FSIC_WITH_UNITS
#define FSIC_WITH_UNITS 0
#endif

#if FSIC_WITH_UNITS
#include <memory>

#include "fsic/demodulator.hpp"
#include "fsic/estimator.hpp"
#include "fsic/remodulator.hpp"
#include "fsic/subtractor.hpp"
#endif

namespace fsic {

namespace {

constexpr int kFilterSpan = 8;  // symbols either side, matched filter and remodulator
constexpr double kByteTimeUs = 0.008;

struct Decision {
  Complex estimate;
  int8_t soft_i = 0;
  int8_t soft_q = 0;
  uint8_t hard_i = 0;
  uint8_t hard_q = 0;
};

int8_t soft_code(double value, double variance, bool hard) {
  if (hard) return value < 0 ? -7 : 7;
  const double code = std::nearbyint(7.0 * std::tanh(value / variance));
  return static_cast<int8_t>(std::clamp(code, -7.0, 7.0));
}

int64_t pass_offset(int pass, const ReceiverConfig& config) {
  if (pass == 0) return 0;
  if (pass == 1) return config.delay1;
  return config.delay1 + config.delay2;
}

// Index range of symbols whose pulse reaches sample time x (in symbols).
void symbol_range(double x, int64_t count, int64_t& first, int64_t& last) {
  first = std::max<int64_t>(0, static_cast<int64_t>(std::ceil(x - kFilterSpan)));
  last = std::min<int64_t>(count - 1, static_cast<int64_t>(std::floor(x + kFilterSpan)));
}

std::vector<Decision> decide(const TxLink& tx, const std::vector<Complex>& input, const std::vector<Complex>& gains,
                             const PulseTable& pulse, bool hard) {
  const int64_t samples = static_cast<int64_t>(input.size());
  std::vector<Decision> decisions(tx.symbols.size());

  // MATCHED FILTER WITH KNOWN PARAMETERS
  for (size_t m = 0; m < tx.symbols.size(); ++m) {
    const double peak = tx.truth.peak_sample(static_cast<int64_t>(m));
    const int64_t first = std::max<int64_t>(0, static_cast<int64_t>(std::ceil(peak - kFilterSpan * kSamplesPerSymbol)));
    const int64_t last = std::min<int64_t>(samples - 1, static_cast<int64_t>(std::floor(peak + kFilterSpan * kSamplesPerSymbol)));
    Complex sum{};
    double norm = 0.0;
    for (int64_t n = first; n <= last; ++n) {
      const double weight = pulse(tx.truth.symbol_time(static_cast<double>(n)) - static_cast<double>(m));
      const Complex gain = gains[static_cast<size_t>(n)];
      sum += input[static_cast<size_t>(n)] * std::conj(gain) * weight;
      norm += std::norm(gain) * weight * weight;
    }
    decisions[m].estimate = norm > 0 ? sum / norm : Complex{};
  }

  // NOISE VARIANCE FROM PILOTS
  double error = 0.0;
  int64_t count = 0;
  for (size_t m = 0; m < tx.symbols.size(); ++m) {
    if (tx.symbols[m].position >= kPilotSymbols) continue;
    error += std::norm(decisions[m].estimate - tx.symbols[m].value());
    ++count;
  }
  const double variance = std::max(1e-6, count ? error / (2.0 * static_cast<double>(count)) : 1.0);

  for (Decision& d : decisions) {
    d.hard_i = d.estimate.real() < 0;
    d.hard_q = d.estimate.imag() < 0;
    d.soft_i = soft_code(d.estimate.real(), variance, hard);
    d.soft_q = soft_code(d.estimate.imag(), variance, hard);
  }
  return decisions;
}

// Every symbol is released a fixed number of symbols after its own, which covers the wait of a data block for
// the following pilot block and keeps the decision latency constant.
std::vector<TimedSymbol> emit(const TxLink& tx, const std::vector<Decision>& decisions, int64_t offset, int release_lag) {
  std::vector<TimedSymbol> out;
  out.reserve(decisions.size());
  const int64_t count = static_cast<int64_t>(tx.symbols.size());
  for (int64_t m = 0; m < count; ++m) {
    const TxSymbol& symbol = tx.symbols[static_cast<size_t>(m)];
    const int64_t time = static_cast<int64_t>(std::ceil(tx.truth.peak_sample(m + release_lag))) + offset;

    TimedSymbol timed;
    timed.time = time;
    SymbolRecord& r = timed.record;
    const Decision& d = decisions[static_cast<size_t>(m)];
    r.strobe = true;
    r.tag = make_tag(m / kSlotSymbols, symbol.position);
    r.frame_slot = static_cast<uint8_t>(symbol.frame_slot);
    r.pilot = symbol.position < kPilotSymbols;
    r.soft_i = d.soft_i;
    r.soft_q = d.soft_q;
    r.hard_i = d.hard_i;
    r.hard_q = d.hard_q;
    r.locked = true;
    out.push_back(timed);
  }
  return out;
}

std::vector<Complex> remodulate(const TxLink& tx, const std::vector<Decision>& decisions, const std::vector<Complex>& gains,
                                const PulseTable& pulse, bool pilot_only) {
  const int64_t samples = static_cast<int64_t>(gains.size());
  const int64_t count = static_cast<int64_t>(tx.symbols.size());

  // SYMBOL VALUES
  std::vector<Complex> values(tx.symbols.size());
  for (size_t m = 0; m < tx.symbols.size(); ++m) {
    const TxSymbol& symbol = tx.symbols[m];
    if (symbol.position < kPilotSymbols || pilot_only) values[m] = symbol.value();
    else values[m] = Complex(decisions[m].soft_i, decisions[m].soft_q) / 7.0;
  }

  // PULSE SHAPING, DELAY, ROTATION AND GAIN
  std::vector<Complex> out(static_cast<size_t>(samples));
  for (int64_t n = 0; n < samples; ++n) {
    const double x = tx.truth.symbol_time(static_cast<double>(n));
    int64_t first = 0, last = 0;
    symbol_range(x, count, first, last);
    Complex sum{};
    for (int64_t m = first; m <= last; ++m) sum += values[static_cast<size_t>(m)] * pulse(x - static_cast<double>(m));
    out[static_cast<size_t>(n)] = sum * gains[static_cast<size_t>(n)];
  }
  return out;
}

}  // namespace

ReceiverConfig receiver_config(const Scenario& scenario) {
  ReceiverConfig config;
  config.slots = scenario.slots;
  config.delay1 = scenario.delay1;
  config.delay2 = scenario.delay2;
  config.pilot_only = scenario.pilot_only;
  config.measure_from_us = scenario.measure_from_us;
  return config;
}

// REFERENCE RECEIVER

ReceiverRun run_reference_receiver(const ChannelOutput& channel, const ReceiverConfig& config) {
  ReceiverRun run;
  run.name = std::string("reference, ") + (config.hard_decisions ? "hard " : "soft ") +
             (config.successive ? "successive cancellation" : "parallel cancellation");
  const size_t samples = static_cast<size_t>(channel.samples);
  const PulseTable pulse(kFilterSpan);

  std::vector<Complex> composite(samples);
  for (size_t n = 0; n < samples; ++n)
    composite[n] = Complex(channel.adc[n].i, channel.adc[n].q) * static_cast<double>(1 << kAdcToSampleShift);

  std::array<std::vector<Complex>, kLinks> gains;
  std::array<bool, kLinks> active{};
  for (int k = 0; k < kLinks; ++k) {
    active[k] = channel.links[k].present && config.link_enable[k];
    if (!active[k]) continue;
    gains[k].resize(samples);
    for (size_t n = 0; n < samples; ++n) gains[k][n] = channel.links[k].truth.gain(static_cast<double>(n));
  }

  std::array<std::vector<Complex>, kLinks> input;
  for (int k = 0; k < kLinks; ++k)
    if (active[k]) input[k] = composite;

  // Successive cancellation demodulates the links strongest first, each on the composite less the stronger
  // links of this pass and the weaker links of the previous pass.
  std::vector<int> order;
  for (int k = 0; k < kLinks; ++k)
    if (active[k]) order.push_back(k);
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return channel.links[a].power > channel.links[b].power; });

  std::array<std::vector<Complex>, kLinks> previous;
  for (int pass = 0; pass < kPasses; ++pass) {
    std::array<std::vector<Decision>, kLinks> decisions;
    std::array<std::vector<Complex>, kLinks> current;
    for (size_t place = 0; place < order.size(); ++place) {
      const int k = order[place];
      if (config.successive) {
        input[k] = composite;
        for (size_t other = 0; other < order.size(); ++other) {
          const std::vector<Complex>& taken = other < place ? current[order[other]] : previous[order[other]];
          if (other == place || taken.empty()) continue;
          for (size_t n = 0; n < samples; ++n) input[k][n] -= taken[n];
        }
      }
      decisions[k] = decide(channel.links[k], input[k], gains[k], pulse, config.hard_decisions);
      run.symbols[pass][k] = emit(channel.links[k], decisions[k], pass_offset(pass, config), config.release_lag);
      if (pass < kPasses - 1 || config.successive)
        current[k] = remodulate(channel.links[k], decisions[k], gains[k], pulse, config.pilot_only);
    }
    if (pass == kPasses - 1) break;
    run.remodulated[pass] = current;
    previous = current;

    // SUBTRACTION
    // The delayed composite of either stage is the composite itself, because the model indexes by composite sample.
    if (config.successive) continue;
    for (int k = 0; k < kLinks; ++k) {
      if (!active[k]) continue;
      input[k] = composite;
      for (int j = 0; j < kLinks; ++j) {
        if (j == k || !active[j]) continue;
        for (size_t n = 0; n < samples; ++n) input[k][n] -= current[j][n];
      }
    }
  }
  if (config.successive) run.notes.push_back("successive cancellation needs more stages than the hardware has, so its latency is not representative");

  // CAUSALITY
  for (int pass = 0; pass < kStages; ++pass) {
    const int64_t allowed = pass == 0 ? config.delay1 : config.delay2;
    for (int k = 0; k < kLinks; ++k) {
      if (!active[k]) continue;
      const TxLink& tx = channel.links[k];
      int64_t worst = 0;
      for (size_t m = 0; m < run.symbols[pass][k].size(); ++m)
        worst = std::max<int64_t>(worst, run.symbols[pass][k][m].time - pass_offset(pass, config) -
                                             static_cast<int64_t>(std::floor(tx.truth.peak_sample(static_cast<int64_t>(m)))));
      worst += kFilterSpan * kSamplesPerSymbol + kRemodLatency / kCyclesPerSample;
      if (worst > allowed) {
        run.notes.push_back("stage " + std::to_string(pass + 1) + " delay " + std::to_string(allowed) + " below link " +
                            std::to_string(k) + " decision and remodulation latency " + std::to_string(worst) + " samples");
      }
    }
  }
  return run;
}

#if FSIC_WITH_UNITS

// UNIT COMPOSITION

ReceiverRun run_unit_receiver(const std::vector<SampleRecord>& composite, const ReceiverConfig& config) {
  ReceiverRun run;
  run.acquires = true;
  const int64_t samples = static_cast<int64_t>(composite.size());

  std::array<std::array<std::unique_ptr<LinkDemodulator>, kLinks>, kPasses> demodulators;
  std::array<std::unique_ptr<Estimator>, kLinks> estimators;
  for (int k = 0; k < kLinks; ++k) {
    estimators[k] = std::make_unique<Estimator>(k);
    for (int pass = 0; pass < kPasses; ++pass) {
      demodulators[pass][k] = std::make_unique<LinkDemodulator>(k, pass + 1);
      demodulators[pass][k]->set_enable(config.link_enable[k]);
      demodulators[pass][k]->set_slots_per_frame(config.slots);
    }
  }

  run.name = "units: demodulator, estimator, remodulator, subtractor";
  std::array<std::unique_ptr<ResidualSubtractor>, kStages> subtractors;
  std::array<std::array<std::unique_ptr<Remodulator>, kLinks>, kStages> remodulators;
  std::array<int, kStages> misaligned{};
  std::array<std::array<int, kLinks>, kStages> late{};
  for (int stage = 0; stage < kStages; ++stage) {
    subtractors[stage] = std::make_unique<ResidualSubtractor>(stage + 1);
    for (int k = 0; k < kLinks; ++k) {
      remodulators[stage][k] = std::make_unique<Remodulator>(k, stage + 1);
      run.remodulated[stage][k].assign(static_cast<size_t>(samples), Complex{});
    }
  }
  const std::array<int, kStages> delays = {config.delay1, config.delay2};

  for (int64_t t = 0; t < samples; ++t) {
    std::array<std::array<SampleRecord, kLinks>, kPasses> input;
    input[0].fill(composite[static_cast<size_t>(t)]);

    // SUBTRACTORS AND REMODULATORS
    // Symbol and parameter records of earlier steps are pushed before the request, so a request sees records
    // from two to four cycles later than in the RTL, which looks up to six cycles ahead. Records lead their
    // use by far more than that.
    SampleRecord stage_input = composite[static_cast<size_t>(t)];
    for (int stage = 0; stage < kStages; ++stage) {
      const RemodRequest request = subtractors[stage]->request(stage_input, static_cast<uint16_t>(delays[stage]));
      if (config.trace && request.strobe) run.trace.request[stage].push_back({t, 0, request});
      std::array<SampleRecord, kLinks> remodulated{};
      const int64_t position = t - (stage == 0 ? config.delay1 : config.delay1 + config.delay2);
      for (int k = 0; k < kLinks; ++k) {
        const RemodOutput out = remodulators[stage][k]->request(request, config.link_enable[k]);
        remodulated[k] = out.sample;
        if (config.trace && out.sample.strobe) run.trace.remodulated[stage][k].push_back({t, 0, out.sample});
        late[stage][k] += out.late_event;
        if (config.trace && out.late_event) run.trace.late[stage][k].push_back(position);
        if (out.sample.strobe && position >= 0 && position < samples && out.sample.index == static_cast<uint16_t>(position))
          run.remodulated[stage][k][static_cast<size_t>(position)] = Complex(out.sample.i, out.sample.q);
      }
      const SubtractorOutput out = subtractors[stage]->finish(remodulated);
      for (int k = 0; k < kLinks; ++k) {
        input[stage + 1][k] = out.residual[k];
        misaligned[stage] += out.misalign_event[k];
        if (config.trace && out.residual[k].strobe) run.trace.residual[stage][k].push_back({t, 0, out.residual[k]});
      }
      if (config.trace && out.residual_all.strobe) run.trace.residual_all[stage].push_back({t, 0, out.residual_all});
      if (config.trace && out.composite_delayed.strobe) run.trace.composite_delayed[stage].push_back({t, 0, out.composite_delayed});
      stage_input = out.composite_delayed;
    }

    for (int cycle = 0; cycle < kCyclesPerSample; ++cycle) {
      for (int k = 0; k < kLinks; ++k) {
        // ESTIMATOR
        std::array<SampleRecord, kPasses> samples_now{};
        std::array<DemodMeas, kPasses> meas{};
        for (int pass = 0; pass < kPasses; ++pass) {
          if (cycle == 0) samples_now[pass] = input[pass][k];
          std::deque<DemodMeas>& queue = demodulators[pass][k]->meas;
          if (!queue.empty()) {
            meas[pass] = queue.front();
            queue.pop_front();
            if (config.trace) run.trace.meas[pass][k].push_back({t, cycle, meas[pass]});
          }
        }
        Estimator& estimator = *estimators[k];
        estimator.step(samples_now, meas, config.link_enable[k], config.slots);
        if (estimator.acquired() && run.acquired_us[k] < 0) run.acquired_us[k] = static_cast<double>(t) / kSampleRate * 1e6;
        for (int pass = 0; pass < kPasses; ++pass) {
          if (!estimator.assist[pass].strobe) continue;
          demodulators[pass][k]->assist(estimator.assist[pass]);
          if (config.trace) run.trace.assist[pass][k].push_back({t, cycle, estimator.assist[pass]});
        }
        for (int stage = 0; stage < kStages; ++stage)
          if (estimator.param[stage].strobe) {
            remodulators[stage][k]->push_param(estimator.param[stage]);
            if (config.trace) run.trace.param[stage][k].push_back({t, cycle, estimator.param[stage]});
          }

        // DEMODULATORS
        if (cycle != 0) continue;
        for (int pass = 0; pass < kPasses; ++pass) {
          LinkDemodulator& demodulator = *demodulators[pass][k];
          demodulator.step(input[pass][k]);
          while (!demodulator.symbols.empty()) {
            const SymbolRecord symbol = demodulator.symbols.front();
            demodulator.symbols.pop_front();
            run.symbols[pass][k].push_back({t, symbol});
            if (pass < kStages) remodulators[pass][k]->push_symbol(symbol, config.pilot_only);
          }
        }
      }
    }
  }

  run.late_events = late;
  run.misalign_events = misaligned;
  for (int stage = 0; stage < kStages; ++stage) {
    if (misaligned[stage]) run.notes.push_back("subtractor " + std::to_string(stage + 1) + " misalign events: " + std::to_string(misaligned[stage]));
    for (int k = 0; k < kLinks; ++k)
      if (late[stage][k])
        run.notes.push_back("stage " + std::to_string(stage + 1) + " link " + std::to_string(k) +
                            " remodulator late events: " + std::to_string(late[stage][k]));
  }
  return run;
}

#endif

ReceiverRun run_receiver(const std::string& name, const ChannelOutput& channel, ReceiverConfig config) {
  if (name == "reference" || name == "reference-hard" || name == "reference-successive") {
    config.hard_decisions = name == "reference-hard";
    config.successive = name == "reference-successive";
    return run_reference_receiver(channel, config);
  }
  if (name == "units") {
#if FSIC_WITH_UNITS
    return run_unit_receiver(corrected_composite(channel, config), config);
#else
    throw std::runtime_error("this build has no unit models, rebuild with make UNITS=1");
#endif
  }
  throw std::runtime_error("unknown receiver " + name);
}

std::vector<SampleRecord> corrected_composite(const ChannelOutput& channel, const ReceiverConfig& config) {
  // The subtractors move only with their input, so the drain covers D1 + D2 as well. What reaches pass 3 is
  // shorter than a slot, so a closing frame-start block cannot grow into a frame of noise alone.
  const int64_t drain = static_cast<int64_t>(config.delay1 + config.delay2) +
                        static_cast<int64_t>(config.release_lag + 4 * kPilotSymbols) * kSamplesPerSymbol;
  FrontEndCorrection correction(config.correction);
  std::vector<SampleRecord> out;
  out.reserve(static_cast<size_t>(channel.samples + drain));
  for (int64_t n = 0; n < channel.samples + drain; ++n)
    out.push_back(correction.step(n < channel.samples ? channel.adc[static_cast<size_t>(n)] : AdcSample{}, static_cast<uint16_t>(n)));
  return out;
}

std::string default_receiver() { return FSIC_WITH_UNITS ? "units" : "reference"; }

// MEASUREMENT

Measurement measure(const ChannelOutput& channel, const ReceiverRun& run, const ReceiverConfig& config) {
  Measurement result;
  const int64_t frame_length = frame_symbols_count(config.slots);
  const double measure_from = config.measure_from_us * 1e-6 * kSampleRate;

  // Maps a record to the transmitted symbol of the same frame position nearest to its input time less the release
  // lag. The lag is subtracted because it is longer than a frame of one slot.
  auto locate = [&](const TxLink& tx, int pass, const TimedSymbol& timed) -> int64_t {
    const int64_t in_frame = static_cast<int64_t>(timed.record.frame_slot) * kSlotSymbols + (timed.record.tag & 0x1FF);
    const double now = tx.truth.symbol_time(static_cast<double>(timed.time - pass_offset(pass, config)));
    const double sent = now - config.release_lag;
    const int64_t frame = std::llround((sent - static_cast<double>(in_frame)) / static_cast<double>(frame_length));
    const int64_t m = frame * frame_length + in_frame;
    if (frame < 0 || m >= static_cast<int64_t>(tx.symbols.size())) return -1;
    return m;
  };

  // SYMBOL ERRORS
  for (int pass = 0; pass < kPasses; ++pass) {
    for (int k = 0; k < kLinks; ++k) {
      const TxLink& tx = channel.links[k];
      if (!tx.present) continue;
      ErrorCount& count = result.ser[pass][k];
      for (const TimedSymbol& timed : run.symbols[pass][k]) {
        if (!timed.record.strobe || !timed.record.locked || timed.record.pilot) continue;
        const int64_t m = locate(tx, pass, timed);
        if (m < 0 || tx.truth.peak_sample(m) < measure_from) continue;
        const TxSymbol& symbol = tx.symbols[static_cast<size_t>(m)];
        ++count.symbols;
        count.errors += (timed.record.hard_i != symbol.bits.bit_i) || (timed.record.hard_q != symbol.bits.bit_q);
      }
    }
  }

  // SUPPRESSION
  for (int stage = 0; stage < kStages; ++stage) {
    for (int k = 0; k < kLinks; ++k) {
      const std::vector<Complex>& remodulated = run.remodulated[stage][k];
      const std::vector<Complex>& component = channel.component[k];
      if (!channel.links[k].present || remodulated.size() < component.size()) continue;
      // The sum stops at the link's last symbol. In pilot-only mode a remodulator keeps regenerating symbols after
      // the link has ended, and that power would count as residual although no link is left to cancel.
      const TxLink& tx = channel.links[k];
      const size_t end = std::min(component.size(), static_cast<size_t>(tx.truth.peak_sample(static_cast<int64_t>(tx.symbols.size()) - 1)));
      double power = 0.0, remaining = 0.0;
      for (size_t n = static_cast<size_t>(std::max(0.0, std::ceil(measure_from))); n < end; ++n) {
        power += std::norm(component[n]);
        remaining += std::norm(component[n] - remodulated[n]);
      }
      if (power <= 0.0) continue;
      result.suppression_valid[stage][k] = true;
      result.suppression_db[stage][k] = remaining > 0.0 ? 10.0 * std::log10(power / remaining) : 300.0;
    }
  }

  // DEFRAMERS
  std::vector<FrameResult> frames;
  for (int k = 0; k < kLinks; ++k) {
    const TxLink& tx = channel.links[k];
    if (!tx.present) continue;
    if (config.link_enable[k])
      for (size_t f = 0; f < tx.frames.size(); ++f)
        result.frames_expected[k] += tx.truth.peak_sample(static_cast<int64_t>((f + 1) * frame_length) - 1) >= measure_from;
    Deframer deframer(k, config.slots);
    for (const TimedSymbol& timed : run.symbols[kPasses - 1][k]) {
      if (!deframer.push(timed.record)) continue;
      const DeframedFrame& deframed = deframer.frame();
      FrameResult frame;
      frame.link = k;
      frame.frame_count = deframed.frame_count;
      frame.status = deframed.status;
      frame.complete_time = timed.time;
      const int64_t m = locate(tx, kPasses - 1, timed);
      if (m >= 0) {
        frame.tx_frame = tx.symbols[static_cast<size_t>(m)].frame;
        frame.last_symbol_sample = static_cast<int64_t>(std::ceil(tx.truth.peak_sample(m)));
        if (frame.tx_frame < static_cast<int>(tx.frames.size()))
          frame.payload_matches = deframed.data == tx.frames[static_cast<size_t>(frame.tx_frame)];
      }
      frame.datagram = build_datagram(config.network, k, deframed.status, deframed.frame_count, deframed.payload);
      frames.push_back(frame);
    }
  }

  schedule_port(frames, config);
  for (const FrameResult& frame : frames)
    if (frame.tx_frame >= 0 && static_cast<double>(frame.last_symbol_sample) >= measure_from) ++result.frames_sent[frame.link];
  result.frames = frames;
  return result;
}

void schedule_port(std::vector<FrameResult>& frames, const ReceiverConfig& config) {
  std::stable_sort(frames.begin(), frames.end(), [](const FrameResult& a, const FrameResult& b) {
    return a.complete_time != b.complete_time ? a.complete_time < b.complete_time : a.link < b.link;
  });
  double port_free_us = -1e9;
  for (FrameResult& frame : frames) {
    const double ready_us = static_cast<double>(frame.complete_time) / kSampleRate * 1e6 + config.mac_start_us;
    const double start_us = std::max(ready_us, port_free_us);
    frame.header_time_us = start_us + (kPreambleBytes + kReceiverHeaderOffset) * kByteTimeUs;
    port_free_us = start_us + wire_byte_times(frame.datagram) * kByteTimeUs;
    frame.latency_us = frame.header_time_us - static_cast<double>(frame.last_symbol_sample) / kSampleRate * 1e6;
  }
}

std::string report(const ChannelOutput& channel, const ReceiverRun& run, const Measurement& m) {
  std::ostringstream out;
  char line[256];
  out << describe(channel.scenario) << "\n";
  out << "receiver " << run.name << "\n";
  std::snprintf(line, sizeof line, "samples %lld, noise variance %.1f, ADC codes clipped %lld\n",
                static_cast<long long>(channel.samples), channel.noise_variance, static_cast<long long>(channel.clipped));
  out << line;

  out << "\nSER (data symbols)\n";
  out << "link  level_dB  pass1            pass2            pass3\n";
  for (int k = 0; k < kLinks; ++k) {
    if (!channel.links[k].present) continue;
    std::snprintf(line, sizeof line, "%4d  %8.1f", k, channel.scenario.links[k].level_db);
    out << line;
    for (int pass = 0; pass < kPasses; ++pass) {
      const ErrorCount& e = m.ser[pass][k];
      std::snprintf(line, sizeof line, "  %.3e/%-6lld", e.rate(), static_cast<long long>(e.symbols));
      out << line;
    }
    out << "\n";
  }

  out << "\nsuppression_dB\nlink  stage1  stage2\n";
  for (int k = 0; k < kLinks; ++k) {
    if (!channel.links[k].present) continue;
    std::snprintf(line, sizeof line, "%4d", k);
    out << line;
    for (int stage = 0; stage < kStages; ++stage) {
      if (m.suppression_valid[stage][k]) std::snprintf(line, sizeof line, "  %6.1f", m.suppression_db[stage][k]);
      else std::snprintf(line, sizeof line, "  %6s", "none");
      out << line;
    }
    out << "\n";
  }

  out << "\nframes\nlink  count       status  tx_frame  payload  latency_us\n";
  double low = 1e9, high = -1e9;
  int timed = 0;
  for (const FrameResult& frame : m.frames) {
    std::snprintf(line, sizeof line, "%4d  %10u  0x%02x    %8d  %-7s  %10.2f\n", frame.link, frame.frame_count, frame.status,
                  frame.tx_frame, frame.payload_matches ? "match" : "differ", frame.latency_us);
    out << line;
    if (frame.tx_frame < 0) continue;
    ++timed;
    low = std::min(low, frame.latency_us);
    high = std::max(high, frame.latency_us);
  }
  if (timed != static_cast<int>(m.frames.size()))
    out << "frames with tx_frame -1 grew from a link's closing frame-start block and the other links' signal, and are\n"
           "left out of the latency\n";
  if (timed) {
    std::snprintf(line, sizeof line, "latency_us min %.2f max %.2f variation %.2f\n", low, high, high - low);
    out << line;
  }
  for (int k = 0; k < kLinks; ++k)
    if (channel.links[k].present) out << "link " << k << " frames sent " << m.frames_sent[k] << " of " << m.frames_expected[k] << "\n";
  if (run.acquires) {
    for (int k = 0; k < kLinks; ++k) {
      if (!channel.links[k].present) continue;
      if (run.acquired_us[k] < 0) out << "link " << k << " not acquired\n";
      else {
        const double offset_us = (channel.scenario.delay1 + channel.scenario.delay2) / kSampleRate * 1e6;
        std::snprintf(line, sizeof line, "link %d acquired at %.1f us, composite time %.1f us at the pass-3 input\n", k,
                      run.acquired_us[k], run.acquired_us[k] - offset_us);
        out << line;
      }
    }
  }
  for (const std::string& note : run.notes) out << "note: " << note << "\n";
  return out.str();
}

// RESIDUAL DIAGNOSIS

namespace {

constexpr double kDegrees = 180.0 / 3.14159265358979323846;

// Solves the complex normal equations of a small least-squares fit in place, by Gaussian elimination.
template <int N>
bool solve(std::array<std::array<Complex, N>, N> a, std::array<Complex, N> b, std::array<Complex, N>& x) {
  for (int col = 0; col < N; ++col) {
    int pivot = col;
    for (int row = col + 1; row < N; ++row)
      if (std::abs(a[row][col]) > std::abs(a[pivot][col])) pivot = row;
    if (std::abs(a[pivot][col]) < 1e-30) return false;
    std::swap(a[col], a[pivot]);
    std::swap(b[col], b[pivot]);
    for (int row = col + 1; row < N; ++row) {
      const Complex f = a[row][col] / a[col][col];
      for (int j = col; j < N; ++j) a[row][j] -= f * a[col][j];
      b[row] -= f * b[col];
    }
  }
  for (int row = N - 1; row >= 0; --row) {
    Complex sum = b[row];
    for (int j = row + 1; j < N; ++j) sum -= a[row][j] * x[j];
    x[row] = sum / a[row][row];
  }
  return true;
}

void add_terms(ResidualTerms& sum, const ResidualTerms& window) {
  sum.power += window.power;
  sum.total += window.total;
  sum.zero += window.zero;
  sum.gain += window.gain;
  sum.timing += window.timing;
  sum.frequency += window.frequency;
  sum.other += window.other;
  sum.late += window.late;
  sum.zero_samples += window.zero_samples;
}

int64_t unwrap(uint16_t value, int64_t near) {
  return near + static_cast<int16_t>(static_cast<uint16_t>(value - static_cast<uint16_t>(near)));
}

double ratio_db(double power, double residual) { return residual > 0.0 ? 10.0 * std::log10(power / residual) : 300.0; }

}  // namespace

Diagnosis diagnose(const ChannelOutput& channel, const ReceiverRun& run, const ReceiverConfig& config) {
  Diagnosis result;
  const int64_t window = result.window;
  const int64_t from = static_cast<int64_t>(std::ceil(config.measure_from_us * 1e-6 * kSampleRate));
  const double peak = rrc(0.0);

  for (int stage = 0; stage < kStages; ++stage) {
    for (int k = 0; k < kLinks; ++k) {
      const TxLink& tx = channel.links[k];
      const std::vector<Complex>& component = channel.component[k];
      const std::vector<Complex>& answer = run.remodulated[stage][k];
      if (!tx.present || answer.size() < component.size()) continue;
      LinkDiagnosis& link = result.stage[stage][k];
      link.valid = true;
      const int64_t samples = static_cast<int64_t>(component.size());

      // REGRESSORS
      // The derivative is taken on the link without its carrier, so a Doppler offset does not leak into timing.
      std::vector<Complex> slope(component.size());
      for (int64_t n = 1; n + 1 < samples; ++n) {
        const Complex g0 = tx.truth.gain(static_cast<double>(n - 1));
        const Complex g1 = tx.truth.gain(static_cast<double>(n + 1));
        const Complex g = tx.truth.gain(static_cast<double>(n));
        if (std::abs(g0) <= 0.0 || std::abs(g1) <= 0.0) continue;
        slope[static_cast<size_t>(n)] = g * (component[static_cast<size_t>(n + 1)] / g1 - component[static_cast<size_t>(n - 1)] / g0) * 0.5;
      }

      // LATE ANSWERS
      std::vector<int> late_count(static_cast<size_t>(samples / window + 1), 0);
      for (int64_t position : run.trace.late[stage][k])
        if (position >= from && position < samples) ++late_count[static_cast<size_t>((position - from) / window)];

      // WINDOW FITS
      // Windows end with the link's last symbol, because the drain after it holds no link power to compare.
      const int64_t end = std::min<int64_t>(samples, static_cast<int64_t>(tx.truth.peak_sample(static_cast<int64_t>(tx.symbols.size()) - 1)));
      for (int64_t start = from; start + window <= end; start += window) {
        ResidualTerms terms;
        terms.late = late_count[static_cast<size_t>((start - from) / window)];
        std::array<std::array<Complex, 3>, 3> normal{};
        std::array<Complex, 3> right{};
        const double middle = static_cast<double>(start) + 0.5 * static_cast<double>(window);
        for (int64_t n = start; n < start + window; ++n) {
          const Complex c = component[static_cast<size_t>(n)];
          const Complex r = answer[static_cast<size_t>(n)];
          terms.power += std::norm(c);
          terms.total += std::norm(c - r);
          if (r == Complex{}) {
            terms.zero += std::norm(c);
            ++terms.zero_samples;
            continue;
          }
          const std::array<Complex, 3> x = {c, slope[static_cast<size_t>(n)],
                                            Complex(0.0, (static_cast<double>(n) - middle) / static_cast<double>(window)) * c};
          for (int i = 0; i < 3; ++i) {
            for (int j = 0; j < 3; ++j) normal[i][j] += std::conj(x[i]) * x[j];
            right[i] += std::conj(x[i]) * r;
          }
        }
        std::array<Complex, 3> fit{};
        if (terms.zero_samples < window && solve<3>(normal, right, fit)) {
          terms.fit_gain = fit[0];
          terms.fit_timing = (fit[1] / fit[0]).real();
          terms.fit_frequency = (fit[2] / fit[0]).real() / (2.0 * 3.14159265358979323846 * static_cast<double>(window)) * kSampleRate;
          double used = 0.0;
          for (int64_t n = start; n < start + window; ++n) {
            const Complex c = component[static_cast<size_t>(n)];
            const Complex r = answer[static_cast<size_t>(n)];
            if (r == Complex{}) continue;
            used += std::norm(c);
            const Complex d = slope[static_cast<size_t>(n)];
            const Complex ramp = Complex(0.0, (static_cast<double>(n) - middle) / static_cast<double>(window)) * c;
            terms.timing += std::norm(fit[1] * d);
            terms.frequency += std::norm(fit[2] * ramp);
            terms.other += std::norm(r - fit[0] * c - fit[1] * d - fit[2] * ramp);
          }
          terms.gain = std::norm(Complex(1.0, 0.0) - fit[0]) * used;
        }
        link.window_start.push_back(start);
        link.windows.push_back(terms);
        add_terms(link.sum, terms);
      }

      // PARAMETER RECORDS AGAINST THE TRUTH
      for (const Traced<RemodParam>& traced : run.trace.param[stage][k]) {
        const RemodParam& p = traced.record;
        RecordError error;
        error.time = traced.time;
        error.enable = p.enable;
        error.index = unwrap(p.index, traced.time);
        const double delay = static_cast<double>(unwrap(p.delay_int, error.index)) + p.delay_frac / 256.0;
        const int64_t slot = static_cast<int64_t>(std::llround(tx.truth.symbol_time(delay) / kSlotSymbols));
        error.timing = delay - tx.truth.peak_sample(slot * kSlotSymbols);
        error.slot_offset = static_cast<int>(((p.tag >> 9) - slot) & 127);
        const double n = static_cast<double>(error.index);
        const Complex record = Complex(p.gain_i, p.gain_q) * std::polar(1.0, p.phase * (2.0 * 3.14159265358979323846 / 4294967296.0));
        const Complex truth = tx.truth.gain(n) * peak;
        error.phase_deg = std::arg(record / truth) * kDegrees;
        error.gain_db = std::abs(record) > 0.0 ? 20.0 * std::log10(std::abs(record) / std::abs(truth)) : -300.0;
        error.frequency_hz = p.freq * (kSampleRate / 4294967296.0) - tx.truth.doppler(n);
        link.records.push_back(error);
      }

      // SLOT COUNT OF THE FEEDING PASS
      std::array<int, 128> offsets{};
      int total = 0;
      for (const TimedSymbol& timed : run.symbols[stage][k]) {
        if (!timed.record.strobe) continue;
        const double now = tx.truth.symbol_time(static_cast<double>(timed.time - pass_offset(stage, config)));
        const int position = timed.record.tag & 0x1FF;
        const double sent = now - config.release_lag;
        const int64_t slot = static_cast<int64_t>(std::llround((sent - position) / kSlotSymbols));
        ++offsets[static_cast<size_t>(((timed.record.tag >> 9) - slot) & 127)];
        ++total;
      }
      const auto best = std::max_element(offsets.begin(), offsets.end());
      if (total) {
        link.demod_slot_offset = static_cast<int>(best - offsets.begin());
        link.demod_offset_misses = total - *best;
      }
    }
  }
  // DEMODULATOR MEAS RECORDS
  // The carrier phase at the instant of pilot symbol 0 is the record's NCO phase plus the angle of its pilot sum.
  result.from = from;
  for (int pass = 0; pass < kPasses; ++pass)
    for (int k = 0; k < kLinks; ++k) {
      const TxLink& tx = channel.links[k];
      if (!tx.present) continue;
      for (const Traced<DemodMeas>& traced : run.trace.meas[pass][k]) {
        const DemodMeas& m = traced.record;
        RecordError error;
        error.time = traced.time;
        error.enable = m.locked;
        error.index = unwrap(m.index, traced.time - pass_offset(pass, config));
        const double instant = static_cast<double>(error.index) + m.frac / 256.0;
        const int64_t slot = static_cast<int64_t>(std::llround(tx.truth.symbol_time(instant) / kSlotSymbols));
        error.timing = instant - tx.truth.peak_sample(slot * kSlotSymbols);
        error.slot_offset = static_cast<int>(((m.tag >> 9) - slot) & 127);
        const double measured = m.phase * (2.0 * 3.14159265358979323846 / 4294967296.0) + std::arg(Complex(m.pilot_i, m.pilot_q));
        error.phase_deg = std::arg(std::polar(1.0, measured - tx.truth.carrier_phase(instant))) * kDegrees;
        error.gain_db = static_cast<int16_t>(m.snr) / 256.0;
        error.frequency_hz = m.freq * (kSampleRate / 4294967296.0) - tx.truth.doppler(instant);
        result.meas[pass][k].push_back(error);
      }
    }
  return result;
}

std::string diagnosis_summary(const Diagnosis& diagnosis) {
  std::ostringstream out;
  char line[320];
  out << "residual terms, dB below the link (lowest dominates)\n";
  out << "stage link  total   zero   gain  timing  freq   other  late   zero_samples\n";
  for (int stage = 0; stage < kStages; ++stage)
    for (int k = 0; k < kLinks; ++k) {
      const LinkDiagnosis& link = diagnosis.stage[stage][k];
      if (!link.valid) continue;
      const ResidualTerms& s = link.sum;
      std::snprintf(line, sizeof line, "%5d %4d  %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f  %6d %8d\n", stage + 1, k,
                    ratio_db(s.power, s.total), ratio_db(s.power, s.zero), ratio_db(s.power, s.gain), ratio_db(s.power, s.timing),
                    ratio_db(s.power, s.frequency), ratio_db(s.power, s.other), s.late, s.zero_samples);
      out << line;
    }

  out << "\nparameter records against the truth, enabled records after the measurement start\n";
  out << "stage link  records  timing_rms  timing_max  phase_rms  phase_max  gain_rms_dB  freq_rms_Hz  slot_offset  demod_offset/misses\n";
  for (int stage = 0; stage < kStages; ++stage)
    for (int k = 0; k < kLinks; ++k) {
      const LinkDiagnosis& link = diagnosis.stage[stage][k];
      if (!link.valid) continue;
      const int64_t from = link.window_start.empty() ? 0 : link.window_start.front();
      int count = 0;
      double timing = 0, timing_max = 0, phase = 0, phase_max = 0, gain = 0, frequency = 0;
      std::array<int, 128> offsets{};
      const int64_t to = link.window_start.empty() ? 0 : link.window_start.back() + diagnosis.window;
      for (const RecordError& e : link.records) {
        if (!e.enable || e.index < from || e.index >= to) continue;
        ++count;
        timing += e.timing * e.timing;
        timing_max = std::max(timing_max, std::fabs(e.timing));
        phase += e.phase_deg * e.phase_deg;
        phase_max = std::max(phase_max, std::fabs(e.phase_deg));
        gain += e.gain_db * e.gain_db;
        frequency += e.frequency_hz * e.frequency_hz;
        ++offsets[static_cast<size_t>(e.slot_offset)];
      }
      const int offset = static_cast<int>(std::max_element(offsets.begin(), offsets.end()) - offsets.begin());
      const double scale = count ? 1.0 / count : 0.0;
      std::snprintf(line, sizeof line, "%5d %4d  %7d  %10.3f  %10.3f  %9.2f  %9.2f  %11.2f  %11.1f  %5d (%d/%d)  %5d/%d\n", stage + 1, k, count,
                    std::sqrt(timing * scale), timing_max, std::sqrt(phase * scale), phase_max, std::sqrt(gain * scale),
                    std::sqrt(frequency * scale), offset, count ? offsets[static_cast<size_t>(offset)] : 0, count,
                    link.demod_slot_offset, link.demod_offset_misses);
      out << line;
    }

  out << "\ndemodulator meas records against the truth, locked records after the measurement start\n";
  out << "pass link  records  timing_rms  timing_max  phase_mean  phase_rms  phase_max  freq_rms_Hz  snr_mean_dB  slot_offset\n";
  for (int pass = 0; pass < kPasses; ++pass)
    for (int k = 0; k < kLinks; ++k) {
      int count = 0;
      double timing = 0, timing_max = 0, phase_sum = 0, phase = 0, phase_max = 0, frequency = 0, snr = 0;
      std::array<int, 128> offsets{};
      const LinkDiagnosis& link = diagnosis.stage[0][k];
      const int64_t to = link.window_start.empty() ? 0 : link.window_start.back() + diagnosis.window;
      for (const RecordError& e : diagnosis.meas[pass][k]) {
        if (!e.enable || e.index < diagnosis.from || e.index >= to) continue;
        ++count;
        timing += e.timing * e.timing;
        timing_max = std::max(timing_max, std::fabs(e.timing));
        phase_sum += e.phase_deg;
        phase += e.phase_deg * e.phase_deg;
        phase_max = std::max(phase_max, std::fabs(e.phase_deg));
        frequency += e.frequency_hz * e.frequency_hz;
        snr += e.gain_db;
        ++offsets[static_cast<size_t>(e.slot_offset)];
      }
      if (diagnosis.meas[pass][k].empty()) continue;
      const int offset = static_cast<int>(std::max_element(offsets.begin(), offsets.end()) - offsets.begin());
      const double scale = count ? 1.0 / count : 0.0;
      std::snprintf(line, sizeof line, "%4d %4d  %7d  %10.3f  %10.3f  %10.2f  %9.2f  %9.2f  %11.1f  %11.1f  %5d (%d/%d)\n", pass + 1, k, count,
                    std::sqrt(timing * scale), timing_max, phase_sum * scale, std::sqrt(phase * scale), phase_max,
                    std::sqrt(frequency * scale), snr * scale, offset, count ? offsets[static_cast<size_t>(offset)] : 0, count);
      out << line;
    }
  return out.str();
}

std::string diagnosis_detail(const Diagnosis& diagnosis) {
  std::ostringstream out;
  char line[320];
  out << "# window of " << diagnosis.window << " samples: stage link start_ms total zero gain timing freq other (dB below the link) "
         "late fit_gain_dB fit_phase_deg fit_timing fit_freq_Hz\n";
  for (int stage = 0; stage < kStages; ++stage)
    for (int k = 0; k < kLinks; ++k) {
      const LinkDiagnosis& link = diagnosis.stage[stage][k];
      for (size_t w = 0; w < link.windows.size(); ++w) {
        const ResidualTerms& t = link.windows[w];
        std::snprintf(line, sizeof line, "window %d %d %8.3f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %5d %7.2f %7.2f %7.3f %8.1f\n", stage + 1, k,
                      static_cast<double>(link.window_start[w]) / kSampleRate * 1e3, ratio_db(t.power, t.total),
                      ratio_db(t.power, t.zero), ratio_db(t.power, t.gain), ratio_db(t.power, t.timing), ratio_db(t.power, t.frequency),
                      ratio_db(t.power, t.other), t.late, 20.0 * std::log10(std::max(1e-15, std::abs(t.fit_gain))),
                      std::arg(t.fit_gain) * kDegrees, t.fit_timing, t.fit_frequency);
        out << line;
      }
    }
  out << "# record: stage link time_ms index_ms enable timing_samples slot_offset phase_deg gain_dB freq_Hz\n";
  for (int stage = 0; stage < kStages; ++stage)
    for (int k = 0; k < kLinks; ++k)
      for (const RecordError& e : diagnosis.stage[stage][k].records) {
        std::snprintf(line, sizeof line, "record %d %d %8.3f %8.3f %d %8.3f %3d %8.2f %7.2f %8.1f\n", stage + 1, k,
                      static_cast<double>(e.time) / kSampleRate * 1e3, static_cast<double>(e.index) / kSampleRate * 1e3, e.enable,
                      e.timing, e.slot_offset, e.phase_deg, e.gain_db, e.frequency_hz);
        out << line;
      }
  out << "# meas: pass link time_ms index_ms locked timing_samples slot_offset phase_deg snr_dB freq_Hz\n";
  for (int pass = 0; pass < kPasses; ++pass)
    for (int k = 0; k < kLinks; ++k)
      for (const RecordError& e : diagnosis.meas[pass][k]) {
        std::snprintf(line, sizeof line, "meas %d %d %8.3f %8.3f %d %8.3f %3d %8.2f %7.2f %8.1f\n", pass + 1, k,
                      static_cast<double>(e.time) / kSampleRate * 1e3, static_cast<double>(e.index) / kSampleRate * 1e3, e.enable,
                      e.timing, e.slot_offset, e.phase_deg, e.gain_db, e.frequency_hz);
        out << line;
      }
  return out.str();
}

}  // namespace fsic
