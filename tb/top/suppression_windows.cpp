#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <stdexcept>
#include <string>
#include <vector>

#include "fsic/channel.hpp"
#include "fsic/scenario.hpp"

using namespace fsic;

namespace {

const char* kUsage =
    "usage: suppression_windows --scenario FILE --taps FILE --out FILE [--window SAMPLES] [--min-suppression DB]\n"
    "                           [--max-loss-us US] [--baseline-us US]\n"
    "\n"
    "Measures each stage's suppression of each link in windows of answer time from the remodulated links that\n"
    "the testbench wrote through its DELAYS steps (lines 'stage link position i q count', and '# step count d1 d2').\n"
    "Every window of the baseline span before the first step must reach the minimum, and after each step a stage\n"
    "may stay below it for at most the given loss.\n";

struct Window {
  double power = 0.0;
  double remaining = 0.0;
  long long answers = 0;
};

struct Step {
  long long count;
  int d1;
  int d2;
};

[[noreturn]] void usage(const std::string& message) {
  std::fprintf(stderr, "suppression_windows: %s\n%s", message.c_str(), kUsage);
  std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
  std::string scenario_path, taps_path, out_path;
  long long window = 512;
  double min_db = 30.0, max_loss_us = 25.6, baseline_us = 800.0;
  for (int arg = 1; arg < argc; ++arg) {
    const std::string name = argv[arg];
    if (arg + 1 >= argc) usage(name + " needs a value");
    const char* value = argv[++arg];
    if (name == "--scenario") scenario_path = value;
    else if (name == "--taps") taps_path = value;
    else if (name == "--out") out_path = value;
    else if (name == "--window") window = std::atoll(value);
    else if (name == "--min-suppression") min_db = std::atof(value);
    else if (name == "--max-loss-us") max_loss_us = std::atof(value);
    else if (name == "--baseline-us") baseline_us = std::atof(value);
    else usage("unknown option " + name);
  }
  if (scenario_path.empty() || taps_path.empty() || out_path.empty()) usage("--scenario, --taps and --out are needed");
  if (window < 16) usage("--window must be at least 16 samples");

  try {
    const ChannelOutput channel = run_channel(load_scenario(scenario_path));
    std::array<long long, kLinks> first{}, end{};
    for (int k = 0; k < kLinks; ++k) {
      const TxLink& tx = channel.links[k];
      if (!tx.present) continue;
      first[k] = static_cast<long long>(std::ceil(tx.truth.peak_sample(0)));
      end[k] = std::min(static_cast<long long>(channel.component[k].size()),
                        static_cast<long long>(tx.truth.peak_sample(static_cast<int64_t>(tx.symbols.size()) - 1)));
    }

    // READ THE ANSWERS
    FILE* file = std::fopen(taps_path.c_str(), "r");
    if (!file) throw std::runtime_error("cannot read " + taps_path);
    std::vector<std::array<std::array<Window, kLinks>, kStages>> windows;
    std::vector<Step> steps;
    char line[256];
    long long number = 0, answers = 0;
    while (std::fgets(line, sizeof line, file)) {
      ++number;
      if (line[0] == '\n') continue;
      if (line[0] == '#') {
        Step step{};
        if (std::sscanf(line, "# step %lld %d %d", &step.count, &step.d1, &step.d2) == 3) steps.push_back(step);
        continue;
      }
      int stage = 0, link = 0;
      long long position = 0, i = 0, q = 0, count = 0;
      if (std::sscanf(line, "%d %d %lld %lld %lld %lld", &stage, &link, &position, &i, &q, &count) != 6 || stage < 1 ||
          stage > kStages || link < 0 || link >= kLinks || count < 0)
        throw std::runtime_error(taps_path + " line " + std::to_string(number) + " does not parse");
      ++answers;
      if (!channel.links[link].present || position < first[link] || position >= end[link]) continue;
      const size_t slot = static_cast<size_t>(count / window);
      if (slot >= windows.size()) windows.resize(slot + 1);
      Window& w = windows[slot][stage - 1][link];
      const Complex component = channel.component[link][static_cast<size_t>(position)];
      w.power += std::norm(component);
      w.remaining += std::norm(component - Complex(static_cast<double>(i), static_cast<double>(q)));
      ++w.answers;
    }
    std::fclose(file);
    if (answers == 0) throw std::runtime_error(taps_path + " has no answer");
    if (steps.empty()) throw std::runtime_error(taps_path + " has no DELAYS step");

    // Windows with fewer than half their answers inside the link's span are not judged
    auto suppression = [&](size_t slot, int stage, int link, double& db) {
      if (slot >= windows.size()) return false;
      const Window& w = windows[slot][stage][link];
      if (w.answers < window / 2 || w.power <= 0.0) return false;
      db = w.remaining > 0.0 ? 10.0 * std::log10(w.power / w.remaining) : 300.0;
      return true;
    };

    FILE* out = std::fopen(out_path.c_str(), "w");
    if (!out) throw std::runtime_error("cannot write " + out_path);
    std::fprintf(out, "# window_start_count window_start_us, then stage 1 links 0 to 3 and stage 2 links 0 to 3 in dB\n");
    for (size_t slot = 0; slot < windows.size(); ++slot) {
      std::fprintf(out, "%lld %.1f", static_cast<long long>(slot) * window, static_cast<double>(slot * window) / 40.0);
      for (int stage = 0; stage < kStages; ++stage)
        for (int k = 0; k < kLinks; ++k) {
          double db = 0.0;
          if (suppression(slot, stage, k, db)) std::fprintf(out, " %.1f", db);
          else std::fprintf(out, " -");
        }
      std::fprintf(out, "\n");
    }
    std::fclose(out);

    // CHECKS
    int failures = 0;
    auto check = [&](bool condition, const std::string& message) {
      std::printf("%s %s\n", condition ? "check passed:" : "CHECK FAILED:", message.c_str());
      if (!condition) ++failures;
    };
    const double window_us = static_cast<double>(window) / 40.0;
    std::printf("suppression in windows of %lld samples (%.1f us), %zu DELAYS steps, %lld answers\n", window, window_us,
                steps.size(), answers);

    const long long baseline_from = steps[0].count - static_cast<long long>(baseline_us * 40.0);
    for (int stage = 0; stage < kStages; ++stage)
      for (int k = 0; k < kLinks; ++k) {
        if (!channel.links[k].present) continue;
        double lowest = 1e9, db = 0.0;
        int judged = 0;
        for (long long slot = std::max(0LL, baseline_from / window) + 1; (slot + 1) * window <= steps[0].count; ++slot)
          if (suppression(static_cast<size_t>(slot), stage, k, db)) {
            lowest = std::min(lowest, db);
            ++judged;
          }
        char text[200];
        std::snprintf(text, sizeof text, "stage %d link %d before the first step: %d windows, lowest %.1f dB, %.1f dB needed",
                      stage + 1, k, judged, judged ? lowest : 0.0, min_db);
        check(judged > 0 && lowest >= min_db, text);
      }

    for (size_t s = 0; s < steps.size(); ++s) {
      const long long next = s + 1 < steps.size() ? steps[s + 1].count : static_cast<long long>(windows.size()) * window;
      std::printf("step %zu at composite sample %lld (%.2f us) to D1 %d and D2 %d\n", s + 1, steps[s].count,
                  static_cast<double>(steps[s].count) / 40.0, steps[s].d1, steps[s].d2);
      for (int stage = 0; stage < kStages; ++stage)
        for (int k = 0; k < kLinks; ++k) {
          if (!channel.links[k].present) continue;
          double lowest = 1e9, db = 0.0;
          long long last_low_end = -1, first_back = -1;
          int low = 0, judged = 0;
          for (long long slot = steps[s].count / window; (slot + 1) * window <= next; ++slot)
            if (suppression(static_cast<size_t>(slot), stage, k, db)) {
              ++judged;
              lowest = std::min(lowest, db);
              if (db < min_db) {
                ++low;
                last_low_end = (slot + 1) * window;
              } else if (first_back < 0 && slot * window >= steps[s].count) {
                first_back = slot * window;
              }
            }
          const double loss_us = last_low_end < 0 ? 0.0 : static_cast<double>(last_low_end - steps[s].count) / 40.0;
          char back[48] = "never";
          if (first_back >= 0)
            std::snprintf(back, sizeof back, "%.1f us", static_cast<double>(first_back - steps[s].count) / 40.0);
          char text[300];
          std::snprintf(text, sizeof text,
                        "step %zu stage %d link %d: below %.1f dB until %.1f us after the step (%d of %d windows, first window "
                        "back %s after it), lowest %.1f dB, at most %.1f us allowed",
                        s + 1, stage + 1, k, min_db, loss_us, low, judged, back, judged ? lowest : 0.0, max_loss_us);
          check(judged > 0 && loss_us <= max_loss_us, text);
        }
    }
    std::printf("%d checks failed\n", failures);
    return failures == 0 ? 0 : 1;
  } catch (const std::exception& error) {
    std::fprintf(stderr, "suppression_windows: %s\n", error.what());
    return 1;
  }
}
