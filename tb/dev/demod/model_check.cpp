#include <cstdio>
#include <cstdlib>
#include <string>

#include "fsic/demodulator.hpp"
#include "link_source.hpp"

int main(int argc, char** argv) {
  demod_dev::SourceSettings settings;
  long samples = 40000;
  double timing_error = 0.3;
  for (int n = 1; n + 1 < argc; n += 2) {
    const std::string key = argv[n];
    const double value = std::atof(argv[n + 1]);
    if (key == "-esn0") settings.es_n0_db = value;
    else if (key == "-amp") settings.amplitude = value;
    else if (key == "-freq") settings.frequency_hz = value;
    else if (key == "-ppm") settings.rate_ppm = value;
    else if (key == "-samples") samples = static_cast<long>(value);
    else if (key == "-seed") settings.seed = static_cast<unsigned>(value);
    else if (key == "-instant") settings.first_instant = value;
    else if (key == "-terr") timing_error = value;
    else {
      std::fprintf(stderr, "model_check: unknown option %s\n", key.c_str());
      return 2;
    }
  }
  demod_dev::LinkSource source(settings);
  fsic::LinkDemodulator demod(settings.link, 1);
  demod.set_enable(true);
  demod.set_slots_per_frame(settings.slots_per_frame);

  const long start_symbol = 512;
  const long apply = static_cast<long>(source.instant(start_symbol)) - 40;
  long errors = 0;
  long counted = 0;
  for (long n = 0; n < samples; ++n) {
    if (n == apply - 1) demod.assist(source.assist(start_symbol, apply, timing_error, 0.2, 400.0));
    demod.step(source.sample(n));
    while (!demod.meas.empty()) {
      const fsic::DemodMeas m = demod.meas.front();
      demod.meas.pop_front();
      const long k = (m.tag >> 9) * 512 + (m.tag & 511);
      const double truth = source.instant(k) + settings.first_index;
      const double measured = m.index + m.frac / 256.0 + (truth > 65536 && m.index < 32768 ? 65536 : 0);
      std::printf("meas tag %5u timing %+.3f pilot %7d %7d |A| %.0f snr %6.2f dB locked %d freq %.1f Hz\n", m.tag,
                  measured - truth, m.pilot_i, m.pilot_q, std::hypot(m.pilot_i, m.pilot_q),
                  static_cast<int16_t>(m.snr) / 256.0, m.locked, m.freq * fsic::kSampleRate / 4294967296.0);
    }
    while (!demod.symbols.empty()) {
      const fsic::SymbolRecord s = demod.symbols.front();
      demod.symbols.pop_front();
      const long k = (s.tag >> 9) * 512 + (s.tag & 511);
      if (s.soft_i == -8 || s.soft_q == -8) std::printf("soft -8 at tag %u\n", s.tag);
      ++counted;
      errors += (s.hard_i != source.bit(k, 0)) || (s.hard_q != source.bit(k, 1));
    }
  }
  std::printf("symbols %ld errors %ld ser %.2e snr %.2f locked %d\n", counted, errors,
              counted ? static_cast<double>(errors) / counted : 1.0, static_cast<int16_t>(demod.snr()) / 256.0,
              demod.locked());
  return 0;
}
