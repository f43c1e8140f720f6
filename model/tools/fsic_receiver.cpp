#include <cmath>
#include <cstdio>
#include <exception>

#include "cli.hpp"
#include "ports.hpp"
#include "fsic/receiver.hpp"

using namespace fsic;

namespace {

const char* kUsage =
    "usage: fsic_receiver --scenario FILE [--composite FILE] [--receiver NAME] [--out DIR] [checks]\n"
    "\n"
    "Runs the receiver on the scenario's composite and measures it against the channel's known symbols\n"
    "and parameters. Prints the report and writes into DIR:\n"
    "  report.txt      the printed report\n"
    "  results.txt     'ser PASS LINK SYMBOLS ERRORS', 'suppression STAGE LINK DB', 'frame LINK COUNT STATUS LATENCY_US'\n"
    "  datagrams.txt   expected datagrams in port order: link, frame count, status, frame bytes in hex\n"
    "  datagram_frames.txt  the same datagrams: link, frame count, status, transmitted frame (-1 for none)\n"
    "\n"
    "  --composite FILE        composite.bin of fsic_channel, checked against the scenario\n"
    "  --receiver NAME         reference, reference-hard, reference-successive, units; units by default\n"
    "                          when the build has them, otherwise reference\n"
    "  --min-suppression DB    fail unless every stage suppresses every link by at least DB\n"
    "  --max-ser RATE          fail unless every link's pass-3 SER is below RATE\n"
    "  --max-latency-us US     fail unless every frame's latency is at most US\n"
    "  --max-variation-us US   fail unless the latency varies by at most US\n"
    "  --all-frames            fail unless every frame that ends after measure_from_us arrives with status 0\n"
    "                          and its payload\n"
    "  --acquired              fail unless the receiver acquires every link of the scenario\n"
    "  --no-late               fail on any remodulator late event or subtractor misalign event\n"
    "  --diagnose FILE         units receiver only: split each stage's residual into error terms, compare the\n"
    "                          parameter records with the channel truth, print the summary and write the\n"
    "                          per-slot figures and records to FILE\n"
    "  --ports DIR             units receiver only: write the records at the unit ports into DIR, as fsic_vectors\n"
    "                          does (demod/, estimator/, remod/, subtractor/)\n"
    "  --taps FILE             run no receiver: measure the suppression of each stage from the remodulated links\n"
    "                          in FILE, lines 'stage link position i q' (stage 1 or 2, position the composite\n"
    "                          sample), as a simulation of the RTL writes them; only --min-suppression applies\n";

std::vector<AdcSample> read_composite(const std::string& path) {
  FILE* file = std::fopen(path.c_str(), "rb");
  if (!file) throw std::runtime_error("cannot read " + path);
  std::vector<AdcSample> samples;
  uint8_t bytes[4];
  size_t got = 0;
  while ((got = std::fread(bytes, 1, 4, file)) == 4)
    samples.push_back({static_cast<int16_t>(bytes[0] | (bytes[1] << 8)), static_cast<int16_t>(bytes[2] | (bytes[3] << 8))});
  std::fclose(file);
  if (got != 0) throw std::runtime_error(path + ": length is not a whole number of samples");
  return samples;
}

// Remodulated links of another implementation, indexed by composite sample like ReceiverRun::remodulated.
// Every line must parse and every stage and link must appear, so that a truncated file cannot pass.
void read_taps(const std::string& path, const ChannelOutput& channel, const ReceiverConfig& config, ReceiverRun& run) {
  FILE* file = std::fopen(path.c_str(), "r");
  if (!file) throw std::runtime_error("cannot read " + path);
  const size_t samples = corrected_composite(channel, config).size();
  for (auto& stage : run.remodulated)
    for (auto& link : stage) link.assign(samples, Complex{});
  std::array<std::array<long long, kLinks>, kStages> count{};
  char line[256];
  int number = 0;
  while (std::fgets(line, sizeof line, file)) {
    ++number;
    if (line[0] == '#' || line[0] == '\n') continue;
    int stage = 0, link = 0;
    long long position = 0, i = 0, q = 0;
    if (std::sscanf(line, "%d %d %lld %lld %lld", &stage, &link, &position, &i, &q) != 5 || stage < 1 || stage > kStages ||
        link < 0 || link >= kLinks)
      throw std::runtime_error(path + " line " + std::to_string(number) + " does not parse");
    ++count[stage - 1][link];
    if (position >= 0 && static_cast<size_t>(position) < samples)
      run.remodulated[stage - 1][link][static_cast<size_t>(position)] = Complex(static_cast<double>(i), static_cast<double>(q));
  }
  std::fclose(file);
  for (int stage = 0; stage < kStages; ++stage)
    for (int k = 0; k < kLinks; ++k)
      if (count[stage][k] == 0)
        throw std::runtime_error(path + " has no record of stage " + std::to_string(stage + 1) + " link " + std::to_string(k));
  run.name = "remodulated taps of " + path;
}

double number(const fsic_cli::Options& options, const std::string& name) {
  try {
    return std::stod(options.get(name));
  } catch (const std::exception&) {
    fsic_cli::Options::fail(kUsage, name + " needs a number");
  }
}

}  // namespace

int main(int argc, char** argv) {
  const fsic_cli::Options options(argc, argv,
                                  {{"--scenario", true}, {"--composite", true}, {"--receiver", true}, {"--out", true},
                                   {"--min-suppression", true}, {"--max-ser", true}, {"--max-latency-us", true},
                                   {"--max-variation-us", true}, {"--all-frames", false},
                                   {"--diagnose", true}, {"--acquired", false}, {"--no-late", false},
                                   {"--ports", true}, {"--taps", true}},
                                  kUsage);
  try {
    const Scenario scenario = load_scenario(options.need("--scenario", kUsage));
    const ChannelOutput channel = run_channel(scenario);
    if (options.has("--composite")) {
      const std::vector<AdcSample> samples = read_composite(options.get("--composite"));
      bool same = samples.size() == channel.adc.size();
      for (size_t n = 0; same && n < samples.size(); ++n) same = samples[n].i == channel.adc[n].i && samples[n].q == channel.adc[n].q;
      if (!same) throw std::runtime_error("composite file does not match the scenario, so the channel truth would not apply");
    }

    // RECEIVER, OR THE TAPS OF ANOTHER IMPLEMENTATION
    // With --taps no receiver runs: the file's remodulated links are measured and only the suppression check applies.
    ReceiverConfig config = receiver_config(scenario);
    const bool taps = options.has("--taps");
    ReceiverRun run;
    std::string name;
    if (taps) {
      for (const char* other : {"--receiver", "--out", "--max-ser", "--max-latency-us", "--max-variation-us", "--all-frames",
                                "--diagnose", "--acquired", "--no-late", "--ports"})
        if (options.has(other)) fsic_cli::Options::fail(kUsage, std::string(other) + " does not apply to --taps");
      read_taps(options.get("--taps"), channel, config, run);
      name = run.name;
    } else {
      config.trace = options.has("--diagnose") || options.has("--ports");
      name = options.get("--receiver", default_receiver());
      if (config.trace && name != "units") throw std::runtime_error("--diagnose and --ports need the units receiver");
      run = run_receiver(name, channel, config);
    }
    const Measurement m = measure(channel, run, config);
    std::string text;
    if (taps) {
      std::printf("suppression from %s, measured from %.0f us\nlink  stage1  stage2\n", options.get("--taps").c_str(),
                  scenario.measure_from_us);
      for (int k = 0; k < kLinks; ++k) {
        if (!channel.links[k].present) continue;
        std::printf("%4d", k);
        for (int stage = 0; stage < kStages; ++stage)
          if (m.suppression_valid[stage][k]) std::printf("  %6.1f", m.suppression_db[stage][k]);
          else std::printf("  %6s", "-");
        std::printf("\n");
      }
    } else {
      text = report(channel, run, m);
      std::fputs(text.c_str(), stdout);
    }

    // PORT RECORDS
    if (options.has("--ports")) {
      if (!run.acquires) throw std::runtime_error("receiver " + name + " has no unit ports");
      fsic_ports::write_unit_ports(options.get("--ports"), "Generated by fsic_receiver --ports from " + options.get("--scenario"), run);
    }

    // DIAGNOSIS
    if (options.has("--diagnose")) {
      const Diagnosis diagnosis = diagnose(channel, run, config);
      std::printf("\n%s", diagnosis_summary(diagnosis).c_str());
      const std::string path = options.get("--diagnose");
      FILE* file = fsic_cli::open_output(path);
      std::fprintf(file, "# Generated by fsic_receiver --diagnose from %s\n%s", options.get("--scenario").c_str(),
                   diagnosis_detail(diagnosis).c_str());
      fsic_cli::close_output(file, path);
    }

    // OUTPUT FILES
    if (options.has("--out")) {
      const std::string folder = options.get("--out");
      fsic_cli::make_directories(folder);
      const std::string stamp = "Generated by fsic_receiver from " + options.get("--scenario") + ", receiver " + name;
      std::string path = folder + "/report.txt";
      FILE* file = fsic_cli::open_output(path);
      std::fputs(text.c_str(), file);
      fsic_cli::close_output(file, path);

      path = folder + "/results.txt";
      file = fsic_cli::open_output(path);
      std::fprintf(file, "# %s\n", stamp.c_str());
      for (int pass = 0; pass < kPasses; ++pass)
        for (int k = 0; k < kLinks; ++k)
          if (channel.links[k].present)
            std::fprintf(file, "ser %d %d %lld %lld\n", pass + 1, k, static_cast<long long>(m.ser[pass][k].symbols),
                         static_cast<long long>(m.ser[pass][k].errors));
      for (int stage = 0; stage < kStages; ++stage)
        for (int k = 0; k < kLinks; ++k)
          if (m.suppression_valid[stage][k]) std::fprintf(file, "suppression %d %d %.2f\n", stage + 1, k, m.suppression_db[stage][k]);
      for (const FrameResult& frame : m.frames)
        std::fprintf(file, "frame %d %u %d %.3f\n", frame.link, frame.frame_count, frame.status, frame.latency_us);
      fsic_cli::close_output(file, path);

      path = folder + "/datagrams.txt";
      file = fsic_cli::open_output(path);
      std::fprintf(file, "# %s\n# link frame_count status bytes from destination MAC through FCS\n", stamp.c_str());
      for (const FrameResult& frame : m.frames)
        std::fprintf(file, "%d %u %d %s\n", frame.link, frame.frame_count, frame.status, fsic_cli::hex(frame.datagram).c_str());
      fsic_cli::close_output(file, path);

      // Pilot-only frames carry a zero counter, so the transmitted frame is named here for the testbench's latency
      path = folder + "/datagram_frames.txt";
      file = fsic_cli::open_output(path);
      std::fprintf(file, "# %s\n# link frame_count status tx_frame\n", stamp.c_str());
      for (const FrameResult& frame : m.frames)
        std::fprintf(file, "%d %u %d %d\n", frame.link, frame.frame_count, frame.status, frame.tx_frame);
      fsic_cli::close_output(file, path);
    }

    // CHECKS
    // Every bound given is one check per link, stage or frame it covers, so the summary line counts them.
    int passed = 0;
    std::vector<std::string> failures;
    auto check = [&](bool good, const std::string& failure) {
      if (good) ++passed;
      else failures.push_back(failure);
    };
    const auto link_name = [](int k) { return "link " + std::to_string(k); };

    if (options.has("--min-suppression")) {
      const double limit = number(options, "--min-suppression");
      for (int stage = 0; stage < kStages; ++stage)
        for (int k = 0; k < kLinks; ++k) {
          if (!channel.links[k].present) continue;
          const std::string where = "stage " + std::to_string(stage + 1) + " " + link_name(k);
          if (!m.suppression_valid[stage][k]) check(false, where + " suppression not measured");
          else check(m.suppression_db[stage][k] >= limit, where + " suppression " + std::to_string(m.suppression_db[stage][k]) + " dB");
        }
    }
    if (options.has("--max-ser")) {
      const double limit = number(options, "--max-ser");
      for (int k = 0; k < kLinks; ++k) {
        if (!channel.links[k].present) continue;
        const ErrorCount& e = m.ser[kPasses - 1][k];
        if (e.symbols == 0) check(false, link_name(k) + " has no pass-3 symbols");
        else check(e.rate() < limit, link_name(k) + " pass-3 SER " + std::to_string(e.rate()));
      }
    }
    double low = 1e9, high = -1e9;
    for (const FrameResult& frame : m.frames) {
      if (frame.tx_frame < 0) continue;
      low = std::min(low, frame.latency_us);
      high = std::max(high, frame.latency_us);
    }
    if (options.has("--max-latency-us")) {
      if (m.frames.empty()) check(false, "no frame to measure latency on");
      else check(high <= number(options, "--max-latency-us"), "latency " + std::to_string(high) + " us");
    }
    if (options.has("--max-variation-us")) {
      if (m.frames.size() < 2) check(false, "fewer than two frames to measure latency variation on");
      else check(high - low <= number(options, "--max-variation-us"), "latency variation " + std::to_string(high - low) + " us");
    }
    if (options.has("--all-frames")) {
      for (int k = 0; k < kLinks; ++k)
        if (channel.links[k].present)
          check(m.frames_sent[k] == m.frames_expected[k] && m.frames_expected[k] > 0,
                link_name(k) + " sent " + std::to_string(m.frames_sent[k]) + " of " + std::to_string(m.frames_expected[k]) + " frames");
      const double from = scenario.measure_from_us * 1e-6 * kSampleRate;
      for (const FrameResult& frame : m.frames)
        if (frame.tx_frame >= 0 && static_cast<double>(frame.last_symbol_sample) >= from)
          check(frame.status == 0 && frame.payload_matches, link_name(frame.link) + " frame " + std::to_string(frame.frame_count) +
                                                                " status " + std::to_string(frame.status) +
                                                                (frame.payload_matches ? "" : ", payload differs"));
    }
    if (options.has("--acquired")) {
      if (!run.acquires) check(false, "receiver " + name + " does not acquire");
      else
        for (int k = 0; k < kLinks; ++k)
          if (channel.links[k].present) check(run.acquired_us[k] >= 0, link_name(k) + " not acquired");
    }
    if (options.has("--no-late")) {
      if (!run.acquires) check(false, "receiver " + name + " has no remodulator events");
      else
        for (int stage = 0; stage < kStages; ++stage) {
          check(run.misalign_events[stage] == 0, "subtractor " + std::to_string(stage + 1) + " misalign events " +
                                                     std::to_string(run.misalign_events[stage]));
          for (int k = 0; k < kLinks; ++k)
            if (channel.links[k].present)
              check(run.late_events[stage][k] == 0, "stage " + std::to_string(stage + 1) + " " + link_name(k) + " late events " +
                                                        std::to_string(run.late_events[stage][k]));
        }
    }
    for (const std::string& failure : failures) std::printf("CHECK FAILED: %s\n", failure.c_str());
    if (passed + failures.size() > 0) std::printf("%d passed, %zu failed\n", passed, failures.size());
    if (!failures.empty()) return 3;
  } catch (const std::exception& error) {
    std::fprintf(stderr, "fsic_receiver: %s\n", error.what());
    return 1;
  }
  return 0;
}
