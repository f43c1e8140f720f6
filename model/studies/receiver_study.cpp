#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <mutex>
#include <sstream>
#include <string>
#include <vector>

#include "study.hpp"

using namespace study;

namespace {

struct Options {
  std::vector<Receiver> receivers;
  std::string errors = "design";
  long symbols = 1000000;
  uint64_t seed = 1;
  int threads = 4;
  bool suppression = false;
  Scenario scenario;
};

[[noreturn]] void usage(const char* message) {
  std::fprintf(stderr, "receiver_study: %s\n", message);
  std::fprintf(stderr,
               "usage: receiver_study [--receivers a,b,...|all] [--errors design|ideal] [--symbols N]\n"
               "                      [--seed S] [--threads T] [--suppression] [--weakest-esn0 DB]\n"
               "                      [--roll-off R]\n");
  std::exit(2);
}

double number(const char* text, const char* option) {
  char* end = nullptr;
  const double value = std::strtod(text, &end);
  if (end == text || *end != '\0') usage((std::string("bad value for ") + option).c_str());
  return value;
}

Options parse(int argc, char** argv) {
  Options options;
  std::string receivers = "all";
  for (int i = 1; i < argc; ++i) {
    const std::string option = argv[i];
    auto value = [&]() -> const char* {
      if (i + 1 >= argc) usage(("missing value for " + option).c_str());
      return argv[++i];
    };
    if (option == "--receivers") receivers = value();
    else if (option == "--errors") options.errors = value();
    else if (option == "--symbols") options.symbols = static_cast<long>(number(value(), "--symbols"));
    else if (option == "--seed") options.seed = static_cast<uint64_t>(number(value(), "--seed"));
    else if (option == "--threads") options.threads = static_cast<int>(number(value(), "--threads"));
    else if (option == "--suppression") options.suppression = true;
    else if (option == "--weakest-esn0") options.scenario.weakest_esn0_db = number(value(), "--weakest-esn0");
    else if (option == "--roll-off") options.scenario.roll_off = number(value(), "--roll-off");
    else usage(("unknown option " + option).c_str());
  }
  if (options.errors != "design" && options.errors != "ideal") usage("--errors must be design or ideal");
  if (options.threads < 1 || options.threads > 4) usage("--threads must be 1 to 4");
  if (options.symbols < 1) usage("--symbols must be positive");
  if (options.scenario.roll_off <= 0.0 || options.scenario.roll_off > 1.0) usage("--roll-off must be in (0, 1]");

  const char* every = "parallel-soft,parallel-hard,parallel-gated,successive-soft,successive-hard,joint-soft,"
                      "alone,genie,stronger-removed,joint-all-synchronous";
  std::stringstream list(receivers == "all" ? every : receivers);
  std::string name;
  while (std::getline(list, name, ',')) {
    Receiver receiver;
    if (!parse_receiver(name, receiver)) usage(("unknown receiver " + name).c_str());
    options.receivers.push_back(receiver);
  }
  if (options.receivers.empty() && !options.suppression) usage("no receiver given");
  return options;
}

std::string ser_text(const PassResult& entry) {
  if (entry.counted == 0) return "-";
  char text[64];
  if (entry.errors == 0) {
    std::snprintf(text, sizeof text, "< %.1e", 1.0 / static_cast<double>(entry.counted));
  } else {
    std::snprintf(text, sizeof text, "%.2e", static_cast<double>(entry.errors) / static_cast<double>(entry.counted));
  }
  return text;
}

double sinr_db(const PassResult& entry) { return 10.0 * std::log10(entry.sinr_sum / entry.blocks); }

// RECEIVER TABLE
void print_receivers(const Options& options, long blocks, const std::vector<Result>& results) {
  std::printf("| Receiver | Link | Symbols per pass | Pass 1 SER | Pass 2 SER | Pass 3 SER | "
              "Pass 1 SINR (dB) | Pass 2 SINR (dB) | Pass 3 SINR (dB) |\n");
  std::printf("|---|---|---|---|---|---|---|---|---|\n");
  for (size_t r = 0; r < options.receivers.size(); ++r) {
    for (int k = 0; k < kLinks; ++k) {
      const auto& passes = results[r][k];
      std::printf("| %s | %d | %ld |", receiver_name(options.receivers[r]).c_str(), k, passes[0].counted);
      for (int p = 0; p < kPasses; ++p) std::printf(" %s |", ser_text(passes[p]).c_str());
      for (int p = 0; p < kPasses; ++p) {
        if (passes[p].blocks == 0) std::printf(" - |");
        else std::printf(" %.2f |", sinr_db(passes[p]));
      }
      std::printf("\n");
    }
  }
  std::printf("\nerrors %s, seed %llu, %ld blocks of %d symbols\n", options.errors.c_str(),
              static_cast<unsigned long long>(options.seed), blocks, options.scenario.block_symbols);

  // Error counts
  for (size_t r = 0; r < options.receivers.size(); ++r) {
    std::printf("%s errors per pass:", receiver_name(options.receivers[r]).c_str());
    for (int k = 0; k < kLinks; ++k) {
      const auto& passes = results[r][k];
      std::printf(" link %d", k);
      for (int p = 0; p < kPasses; ++p) {
        if (passes[p].counted > 0) std::printf("%s%ld", p == 0 ? " " : "/", passes[p].errors);
      }
      std::printf(" of %ld", passes[0].counted);
      if (passes[kPasses - 1].counted > 0) std::printf(" (%ld also in pass 1)", passes[kPasses - 1].repeated);
    }
    std::printf("\n");
  }
}

// SUPPRESSION TABLE
void print_suppression(const Options& options, long blocks) {
  std::printf("| Errors | Allowance | Residual | Link 0 S1 | Link 1 S1 | Link 2 S1 | Link 3 S1 | Link 0 S2 | "
              "Link 1 S2 | Link 2 S2 | Link 3 S2 | Worst (dB) |\n");
  std::printf("|---|---|---|---|---|---|---|---|---|---|---|---|\n");
  for (const SuppressionCase& entry : suppression_cases(options.scenario)) {
    const Suppression total = run_suppression(options.scenario, entry.errors, options.seed, blocks, options.threads);
    double worst = 1e9;
    std::printf("| %s | %.2e | %.2e |", entry.name.c_str(), entry.allowance, mean_residual(total));
    for (int s = 0; s < 2; ++s) {
      for (int k = 0; k < kLinks; ++k) {
        const double db = 10.0 * std::log10(total.signal[k][s] / total.residual[k][s]);
        worst = std::min(worst, db);
        std::printf(" %.1f |", db);
      }
    }
    std::printf(" %.1f |\n", worst);
  }
  std::printf("\nseed %llu, %ld blocks of %d symbols per link and stage\n",
              static_cast<unsigned long long>(options.seed), blocks, options.scenario.block_symbols);
}

}  // namespace

int main(int argc, char** argv) {
  const Options options = parse(argc, argv);
  const long blocks = (options.symbols + options.scenario.block_symbols - 1) / options.scenario.block_symbols;

  if (options.suppression) {
    print_suppression(options, blocks);
    return 0;
  }

  ErrorBudget errors = options.errors == "design" ? ErrorBudget::design() : ErrorBudget::ideal();
  if (options.errors == "ideal") errors.remod_span = options.scenario.transmit_span;

  std::vector<Result> results(options.receivers.size(), Result{});
  std::mutex lock;
  for_each_block(blocks, options.threads, [&](uint64_t index) {
    const Block block = make_block(options.scenario, options.seed, index);
    std::vector<Result> local(options.receivers.size(), Result{});
    for (size_t r = 0; r < options.receivers.size(); ++r) {
      run_receiver(options.receivers[r], options.scenario, block, errors, options.seed, index, local[r]);
    }
    std::lock_guard<std::mutex> guard(lock);
    for (size_t r = 0; r < results.size(); ++r) {
      for (int k = 0; k < kLinks; ++k) {
        for (int p = 0; p < kPasses; ++p) {
          PassResult& to = results[r][k][p];
          const PassResult& from = local[r][k][p];
          to.errors += from.errors;
          to.counted += from.counted;
          to.sinr_sum += from.sinr_sum;
          to.blocks += from.blocks;
          to.repeated += from.repeated;
        }
      }
    }
  });

  print_receivers(options, blocks, results);
  return 0;
}
