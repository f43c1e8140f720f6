#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "fsic/adc.hpp"
#include "fsic/channel.hpp"
#include "fsic/datagram.hpp"
#include "fsic/records.hpp"

namespace fsic {

struct ReceiverConfig {
  int slots = kMaxSlots;
  int delay1 = 2600;  // D1, samples
  int delay2 = 2600;  // D2, samples
  bool pilot_only = false;
  bool hard_decisions = false;
  bool successive = false;         // reference receiver only: power-ordered successive cancellation
  std::array<bool, kLinks> link_enable{{true, true, true, true}};
  NetworkConfig network;
  CorrectionSettings correction;   // front end, at its reset values
  int release_lag = 576;           // symbols from a decision to its release, as in the demodulator
  double mac_start_us = 1.5;       // deframer end to the MAC's first preamble byte when the port is idle
  double measure_from_us = 0.0;    // SER and suppression count from this composite time on
  bool trace = false;              // keep the port records of the units composition
};

ReceiverConfig receiver_config(const Scenario& scenario);

// A symbol record and the global sample time at which its unit emitted it.
struct TimedSymbol {
  int64_t time = 0;
  SymbolRecord record;
};

// A record at a unit port, with the global sample step and the dsp cycle (0 or 1) within it.
template <typename Record>
struct Traced {
  int64_t time = 0;
  int cycle = 0;
  Record record;
};

// Port records of the units composition, kept when ReceiverConfig::trace is set.
struct ReceiverTrace {
  std::array<std::array<std::vector<Traced<DemodAssist>>, kLinks>, kPasses> assist;
  std::array<std::array<std::vector<Traced<DemodMeas>>, kLinks>, kPasses> meas;
  std::array<std::array<std::vector<Traced<RemodParam>>, kLinks>, kStages> param;
  std::array<std::vector<Traced<RemodRequest>>, kStages> request;
  std::array<std::array<std::vector<Traced<SampleRecord>>, kLinks>, kStages> remodulated;
  std::array<std::array<std::vector<Traced<SampleRecord>>, kLinks>, kStages> residual;
  std::array<std::vector<Traced<SampleRecord>>, kStages> residual_all;
  std::array<std::vector<Traced<SampleRecord>>, kStages> composite_delayed;
  std::array<std::array<std::vector<int64_t>, kLinks>, kStages> late;  // composite index of each late answer
};

struct ReceiverRun {
  std::string name;
  std::array<std::array<std::vector<TimedSymbol>, kLinks>, kPasses> symbols;
  // Remodulated link as subtracted, per stage and link, indexed by composite sample.
  std::array<std::array<std::vector<Complex>, kLinks>, kStages> remodulated;
  std::vector<std::string> notes;
  bool acquires = false;                                  // the receiver finds its links itself
  std::array<double, kLinks> acquired_us{{-1, -1, -1, -1}};  // first time the estimator reported the link acquired
  std::array<std::array<int, kLinks>, kStages> late_events{};
  std::array<int, kStages> misalign_events{};
  ReceiverTrace trace;
};

// Known-parameter receiver of the same structure: matched filter, decisions and remodulation use the true delay,
// Doppler and gain of every link. It bounds what the units can reach and exercises the framework.
ReceiverRun run_reference_receiver(const ChannelOutput& channel, const ReceiverConfig& config);

#if FSIC_WITH_UNITS
// Bit-exact composition of the unit models on a global sample clock. The stream is the corrected composite,
// drain included, and the run ends with it, as the subtractors stop when their input stops.
ReceiverRun run_unit_receiver(const std::vector<SampleRecord>& composite, const ReceiverConfig& config);
#endif

// Corrected composite as the demodulators see it: the ADC codes through the front-end correction, followed by
// zero codes for D1 + D2, the release lag and 128 symbols, so the last frames drain.
std::vector<SampleRecord> corrected_composite(const ChannelOutput& channel, const ReceiverConfig& config);

// Runs the receiver of that name (reference, reference-hard, reference-successive, units) and throws for a name
// that this build does not have.
ReceiverRun run_receiver(const std::string& name, const ChannelOutput& channel, ReceiverConfig config);

// The units composition when the build has it, otherwise the reference receiver.
std::string default_receiver();

// MEASUREMENT

struct ErrorCount {
  int64_t symbols = 0;
  int64_t errors = 0;
  double rate() const { return symbols ? static_cast<double>(errors) / static_cast<double>(symbols) : 1.0; }
};

struct FrameResult {
  int link = 0;
  uint32_t frame_count = 0;
  uint8_t status = 0;
  int tx_frame = -1;              // transmitted frame that the last symbol maps to
  int64_t last_symbol_sample = 0; // ADC sample of the frame's last symbol
  int64_t complete_time = 0;      // global sample time of the deframer's last symbol
  double header_time_us = 0.0;    // first receiver-header byte at the RGMII pins
  double latency_us = 0.0;
  bool payload_matches = false;
  std::vector<uint8_t> datagram;  // destination MAC through FCS
};

struct Measurement {
  std::array<std::array<ErrorCount, kLinks>, kPasses> ser;  // data symbols
  std::array<std::array<double, kLinks>, kStages> suppression_db{};
  std::array<std::array<bool, kLinks>, kStages> suppression_valid{};
  std::vector<FrameResult> frames;  // in the order they leave the port
  // Frames that end after measure_from_us: transmitted, and received matching a transmitted frame.
  std::array<int, kLinks> frames_sent{};
  std::array<int, kLinks> frames_expected{};
};

Measurement measure(const ChannelOutput& channel, const ReceiverRun& run, const ReceiverConfig& config);

// Orders frames by completion (ties in link order) and sends them one after another on the port, filling in the
// header time and the latency.
void schedule_port(std::vector<FrameResult>& frames, const ReceiverConfig& config);

std::string report(const ChannelOutput& channel, const ReceiverRun& run, const Measurement& measurement);

// RESIDUAL DIAGNOSIS
// Splits each stage's residual of each link into error terms, slot by slot, by a least-squares fit of the
// remodulated link against the channel's own component: complex gain, timing (derivative term), frequency
// (phase ramp term), samples with a zero answer, and what is left (wrong or missing symbols, pulse shape).
// Every parameter record is compared with the channel truth at its index. Needs a units run with trace set.

struct ResidualTerms {
  double power = 0.0;     // link power over the window
  double total = 0.0;     // residual energy
  double zero = 0.0;      // link energy where the answer was exactly zero
  double gain = 0.0;      // complex gain error, after the fit
  double timing = 0.0;
  double frequency = 0.0;
  double other = 0.0;
  int late = 0;           // late answers
  int zero_samples = 0;
  Complex fit_gain{1.0, 0.0};
  double fit_timing = 0.0;     // samples, positive when the answer leads the link
  double fit_frequency = 0.0;  // Hz, of the answer against the link
};

struct RecordError {
  int64_t time = 0;        // global sample step at which the record left the estimator
  int64_t index = 0;       // composite index, unwrapped
  bool enable = false;
  double timing = 0.0;     // samples, record peak less the true peak of the nearest slot start
  int slot_offset = 0;     // tag slot count less the true slot number, modulo 128
  double phase_deg = 0.0;  // record gain and phase against the true complex gain at the index
  double gain_db = 0.0;
  double frequency_hz = 0.0;
};

struct LinkDiagnosis {
  bool valid = false;
  std::vector<int64_t> window_start;
  std::vector<ResidualTerms> windows;
  ResidualTerms sum;
  std::vector<RecordError> records;
  int demod_slot_offset = -1;    // most common slot offset of the feeding pass's symbol records
  int demod_offset_misses = 0;   // symbol records with another offset
};

struct Diagnosis {
  int window = 2048;
  std::array<std::array<LinkDiagnosis, kLinks>, kStages> stage;
  // Demodulator meas records against the truth at their instant, gain_db holding the record's SNR in dB.
  std::array<std::array<std::vector<RecordError>, kLinks>, kPasses> meas;
  int64_t from = 0;
};

Diagnosis diagnose(const ChannelOutput& channel, const ReceiverRun& run, const ReceiverConfig& config);
std::string diagnosis_summary(const Diagnosis& diagnosis);
std::string diagnosis_detail(const Diagnosis& diagnosis);

}  // namespace fsic
