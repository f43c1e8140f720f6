#pragma once
#include <array>
#include <atomic>
#include <complex>
#include <cstdint>
#include <random>
#include <string>
#include <thread>
#include <vector>

namespace study {

using Complex = std::complex<double>;
constexpr int kLinks = 4;
constexpr int kPasses = 3;
constexpr int kSamplesPerSymbol = 4;
constexpr double kPi = 3.14159265358979323846;

// SCENARIO
struct Scenario {
  std::array<double, kLinks> power_db = {0.0, -6.0, -12.0, -18.0};
  double weakest_esn0_db = 16.0;
  double roll_off = 0.25;
  int transmit_span = 32;             // symbols each side
  int channel_span = 16;              // matched filter, symbols each side
  double symbol_rate = 10e6;
  double doppler_max_hz = 25e3;
  double doppler_rate_max_hz_s = 1e3;
  double gain_drift_db = 0.2;         // peak, slow sinusoid
  int block_symbols = 4096;           // counted symbols per block
  int guard_symbols = 24;             // each end, not counted
};

// Remodulator errors of one stage. The gain and prediction errors are complex and relative to the link's
// own gain. The prediction error keeps its magnitude while its phase turns slowly, so that on average it
// adds in power to the fixed gain error.
struct ErrorBudget {
  double gain_phase = 0.0;            // |relative complex gain error|
  double timing = 0.0;                // symbols
  double prediction = 0.0;            // |relative complex error|
  int remod_span = 16;                // symbols each side
  bool round_output = false;          // integer sample units at a composite rms of 2^13
  static ErrorBudget design();        // 33 dB allowance
  static ErrorBudget ideal();
};

// PULSE
double rrc(double t, double roll_off);
double raised_cosine(double t, double roll_off);

// RANDOM SOURCE
// Box-Muller on mt19937_64 so that a seed gives the same run with every library.
class Random {
 public:
  explicit Random(uint64_t seed) : engine_(seed) {}
  double uniform();
  double gaussian();
  uint64_t bits() { return engine_(); }

 private:
  std::mt19937_64 engine_;
  bool have_spare_ = false;
  double spare_ = 0.0;
};

uint64_t block_seed(uint64_t seed, uint64_t block, uint64_t stream);

// LINK AND BLOCK
struct LinkState {
  double amplitude = 0.0;             // per dimension, symbols are (+/-1) + j(+/-1)
  double timing = 0.0;                // symbols, uniform in [0, 1)
  double phase = 0.0;                 // radians
  double frequency = 0.0;             // cycles per symbol
  double frequency_rate = 0.0;        // cycles per symbol^2
  double drift_depth = 0.0;
  double drift_period = 1.0;          // symbols
  double drift_phase = 0.0;
  std::vector<Complex> symbols;
  std::vector<double> gain;           // per sample
  std::vector<Complex> rotation;      // per sample, unit magnitude
  std::vector<Complex> waveform;      // per sample, transmitted at 4 samples per symbol
};

struct Block {
  int symbols = 0;                    // total, guards included
  int samples = 0;
  double noise_n0 = 0.0;              // after the matched filter
  std::array<LinkState, kLinks> links;
  std::vector<Complex> noise;
  std::vector<Complex> composite;
};

Block make_block(const Scenario& scenario, uint64_t seed, uint64_t index);

// Matched filter of one link at its own symbol instants, normalized so that its own symbol has unit gain.
std::vector<Complex> matched_filter(const Scenario& scenario, const Block& block, int link,
                                    const std::vector<Complex>& input);

// Remodulated waveform of one link from per-dimension symbol values (soft codes / 7, or known symbols).
std::vector<Complex> remodulate(const Scenario& scenario, const Block& block, int link,
                                const std::vector<Complex>& values, const ErrorBudget& errors,
                                Random& random);

// DECISIONS
enum class SoftMode { soft, hard, gated };

struct Decisions {
  std::vector<Complex> values;        // codes / 7 per dimension
  long errors = 0;
  long counted = 0;
  double sinr = 0.0;                  // linear, measured against the known symbols
  std::vector<bool> wrong;            // per counted symbol
};

int soft_code(double z, double sinr, SoftMode mode);
Decisions decide(const Scenario& scenario, const Block& block, int link, const std::vector<Complex>& z,
                 SoftMode mode);

// RECEIVERS
enum class Receiver { parallel_soft, parallel_hard, parallel_gated, successive_soft, successive_hard,
                      joint_soft, alone, genie, stronger_removed, joint_all_synchronous };

struct PassResult {
  long errors = 0;
  long counted = 0;
  double sinr_sum = 0.0;              // linear SINR summed over blocks
  long blocks = 0;
  long repeated = 0;                  // errors on symbols that were also wrong in pass 1
};

using Result = std::array<std::array<PassResult, kPasses>, kLinks>;

std::string receiver_name(Receiver receiver);
bool parse_receiver(const std::string& name, Receiver& receiver);
void run_receiver(Receiver receiver, const Scenario& scenario, const Block& block, const ErrorBudget& errors,
                  uint64_t seed, uint64_t index, Result& result);

// PILOT-ONLY SUPPRESSION
struct Suppression {
  std::array<std::array<double, 2>, kLinks> signal{};
  std::array<std::array<double, 2>, kLinks> residual{};
};

void measure_suppression(const Scenario& scenario, const Block& block, const ErrorBudget& errors, uint64_t seed,
                         uint64_t index, Suppression& total);

struct SuppressionCase {
  std::string name;
  ErrorBudget errors;
  double allowance;                   // residual power of the design budget, relative
};

std::vector<SuppressionCase> suppression_cases(const Scenario& scenario);
Suppression run_suppression(const Scenario& scenario, const ErrorBudget& errors, uint64_t seed, long blocks,
                            int threads);
double mean_residual(const Suppression& suppression);

// BLOCK LOOP
// Blocks are handed out one at a time, and every block draws from its own seeds, so a result does not
// depend on the number of threads.
template <typename Work>
void for_each_block(long blocks, int threads, Work work) {
  std::atomic<long> next{0};
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; ++t) {
    pool.emplace_back([&]() {
      for (long index = next++; index < blocks; index = next++) work(static_cast<uint64_t>(index));
    });
  }
  for (std::thread& thread : pool) thread.join();
}

// ANALYTIC FIGURES
double qpsk_ser(double esn0);
double pass1_sinr(const Scenario& scenario, int link);

}  // namespace study
