#pragma once
// Port records of the units composition, written as text files that the unit and top-level testbenches read.
#include <cstdio>
#include <string>
#include <vector>

#include "cli.hpp"
#include "fsic/receiver.hpp"

namespace fsic_ports {

// One 'step cycle record' line per record, the record as the packed SystemVerilog struct in hex.
template <typename Record>
void write_trace(const std::string& path, const std::string& stamp, const std::vector<fsic::Traced<Record>>& records) {
  FILE* file = fsic_cli::open_output(path);
  std::fprintf(file, "// %s\n// step cycle record\n", stamp.c_str());
  for (const fsic::Traced<Record>& traced : records)
    std::fprintf(file, "%lld %d %s\n", static_cast<long long>(traced.time), traced.cycle, fsic::pack(traced.record).c_str());
  fsic_cli::close_output(file, path);
}

// demod/pass<P>_link<K>_{assist,meas,symbols}.txt, estimator/stage<S>_link<K>_param.txt,
// remod/stage<S>_link<K>_remodulated.txt, subtractor/stage<S>_link<K>_residual.txt and
// subtractor/stage<S>_{request,residual_all,composite_delayed}.txt, and run.txt with the number of composite
// samples that the run took, drain included. Needs a units run with trace set.
inline void write_unit_ports(const std::string& folder, const std::string& stamp, const fsic::ReceiverRun& run) {
  using namespace fsic;
  for (const char* part : {"/demod", "/estimator", "/remod", "/subtractor"}) fsic_cli::make_directories(folder + part);
  const std::string run_path = folder + "/run.txt";
  FILE* run_file = fsic_cli::open_output(run_path);
  std::fprintf(run_file, "samples %zu\n// %s\n", run.remodulated[0][0].size(), stamp.c_str());
  fsic_cli::close_output(run_file, run_path);
  const ReceiverTrace& trace = run.trace;
  for (int k = 0; k < kLinks; ++k) {
    for (int pass = 0; pass < kPasses; ++pass) {
      const std::string name = "pass" + std::to_string(pass + 1) + "_link" + std::to_string(k);
      write_trace(folder + "/demod/" + name + "_assist.txt", stamp, trace.assist[pass][k]);
      write_trace(folder + "/demod/" + name + "_meas.txt", stamp, trace.meas[pass][k]);
      std::vector<Traced<SymbolRecord>> symbols;
      for (const TimedSymbol& timed : run.symbols[pass][k]) symbols.push_back({timed.time, 0, timed.record});
      write_trace(folder + "/demod/" + name + "_symbols.txt", stamp, symbols);
    }
    for (int stage = 0; stage < kStages; ++stage) {
      const std::string name = "stage" + std::to_string(stage + 1) + "_link" + std::to_string(k);
      write_trace(folder + "/estimator/" + name + "_param.txt", stamp, trace.param[stage][k]);
      write_trace(folder + "/remod/" + name + "_remodulated.txt", stamp, trace.remodulated[stage][k]);
      write_trace(folder + "/subtractor/" + name + "_residual.txt", stamp, trace.residual[stage][k]);
    }
  }
  for (int stage = 0; stage < kStages; ++stage) {
    const std::string name = "stage" + std::to_string(stage + 1);
    write_trace(folder + "/subtractor/" + name + "_request.txt", stamp, trace.request[stage]);
    write_trace(folder + "/subtractor/" + name + "_residual_all.txt", stamp, trace.residual_all[stage]);
    write_trace(folder + "/subtractor/" + name + "_composite_delayed.txt", stamp, trace.composite_delayed[stage]);
  }
}

}  // namespace fsic_ports
