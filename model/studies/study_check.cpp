#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <mutex>
#include <string>

#include "study.hpp"

using namespace study;

namespace {

int failures = 0;

void expect_db(const char* name, double measured, double expected, double tolerance_db) {
  const double difference = 10.0 * std::log10(measured / expected);
  const bool pass = std::isfinite(difference) && std::fabs(difference) <= tolerance_db;
  std::printf("%s %-40s measured %.4g expected %.4g (%+.2f dB, limit %.2f dB)\n", pass ? "PASS" : "FAIL", name,
              measured, expected, difference, tolerance_db);
  if (!pass) ++failures;
}

Result run(Receiver receiver, const Scenario& scenario, const ErrorBudget& errors, long blocks) {
  Result result{};
  std::mutex lock;
  for_each_block(blocks, 4, [&](uint64_t index) {
    const Block block = make_block(scenario, 7, index);
    Result local{};
    run_receiver(receiver, scenario, block, errors, 7, index, local);
    std::lock_guard<std::mutex> guard(lock);
    for (int k = 0; k < kLinks; ++k) {
      for (int p = 0; p < kPasses; ++p) {
        result[k][p].errors += local[k][p].errors;
        result[k][p].counted += local[k][p].counted;
        result[k][p].sinr_sum += local[k][p].sinr_sum;
        result[k][p].blocks += local[k][p].blocks;
      }
    }
  });
  return result;
}

}  // namespace

int main(int argc, char** argv) {
  Scenario scenario;
  for (int i = 1; i < argc; ++i) {
    const std::string option = argv[i];
    if (option == "--roll-off" && i + 1 < argc) {
      scenario.roll_off = std::atof(argv[++i]);
      if (scenario.roll_off <= 0.0 || scenario.roll_off > 1.0) {
        std::fprintf(stderr, "study_check: roll-off must be in (0, 1]\n");
        return 2;
      }
    } else {
      std::fprintf(stderr, "usage: study_check [--roll-off R]\n");
      return 2;
    }
  }

  // ALONE BOUND AGAINST THEORY
  // Link 3 at 4 dB and link 2 at 10 dB Es/N0 give about 36,000 and 500 errors.
  Scenario low = scenario;
  low.weakest_esn0_db = 4.0;
  const Result alone = run(Receiver::alone, low, ErrorBudget::ideal(), 80);
  for (int k = 2; k < kLinks; ++k) {
    const double esn0 = std::pow(10.0, (4.0 + low.power_db[k] - low.power_db[kLinks - 1]) / 10.0);
    const double measured = static_cast<double>(alone[k][0].errors) / alone[k][0].counted;
    expect_db(k == 2 ? "alone SER, link 2 at 10 dB" : "alone SER, link 3 at 4 dB", measured, qpsk_ser(esn0),
              k == 2 ? 0.5 : 0.1);
  }

  // PASS-1 SINR OF ASYNCHRONOUS LINKS
  ErrorBudget exact = ErrorBudget::ideal();
  exact.remod_span = scenario.transmit_span;
  const Result genie = run(Receiver::genie, scenario, exact, 40);
  for (int k = 0; k < kLinks; ++k) {
    const std::string name = "pass-1 SINR, link " + std::to_string(k);
    expect_db(name.c_str(), genie[k][0].sinr_sum / genie[k][0].blocks, pass1_sinr(scenario, k), 0.15);
  }

  // EXACT CANCELLATION
  // Known symbols through an error-free remodulator must leave every link alone in its noise.
  for (int k = 0; k < kLinks; ++k) {
    const std::string name = "pass-3 SINR with exact genie, link " + std::to_string(k);
    const double esn0_db = scenario.weakest_esn0_db + scenario.power_db[k] - scenario.power_db[kLinks - 1];
    const double esn0 = std::pow(10.0, esn0_db / 10.0);
    expect_db(name.c_str(), genie[k][2].sinr_sum / genie[k][2].blocks, esn0, 0.1);
  }

  // SUPPRESSION AGAINST THE 33 DB BUDGET
  for (const SuppressionCase& entry : suppression_cases(scenario)) {
    if (entry.allowance <= 0.0) continue;
    const Suppression total = run_suppression(scenario, entry.errors, 7, 30, 4);
    const std::string name = "suppression residual, " + entry.name;
    expect_db(name.c_str(), mean_residual(total), entry.allowance, entry.name == "pulse span" ? 0.6 : 0.3);
  }

  std::printf("%s: %d failed\n", failures == 0 ? "PASS" : "FAIL", failures);
  return failures == 0 ? 0 : 1;
}
