// INTERNAL TAPS AGAINST THE MODEL
// The testbench hands every record of the demodulator decisions (3 passes x 4 links), the remodulated links
// (2 stages x 4 links) and the per-link residuals (2 stages x 4 links) to model_tap. Each stream is compared in
// order with the port records that fsic_receiver --ports wrote for the same case. A record carries the composite
// sample count at which the RTL gave it, which sets the lag against the model's step and, at the end, which model
// records the RTL must have given by then.
#include <algorithm>
#include <cinttypes>
#include <climits>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

namespace {

constexpr int kLinks = 4;
constexpr int kDecisionStreams = 12;  // pass * 4 + link
constexpr int kStreams = 28;          // then remodulated 12 + stage * 4 + link, residual 20 + stage * 4 + link
constexpr int64_t kMargin = 64;       // samples of lag allowed either way
constexpr int kShown = 3;             // differences printed per stream

struct Stream {
  std::string path;
  FILE* file = nullptr;
  int width = 0;
  bool have_next = false;  // model record read ahead
  int64_t next_step = 0;
  uint64_t next_value = 0;
  bool ended = false;      // model file exhausted
  int64_t compared = 0, differ = 0, extra = 0, missing = 0;
  int64_t lag_min = INT64_MAX, lag_max = INT64_MIN;
  int shown = 0;
};

std::vector<Stream> streams;
bool ready = false;
bool cut = false;
int64_t cut_count = -1;
int64_t model_samples = -1;
int64_t delays[2] = {0, 0};
int corrupt_stream = -1;
FILE* remodulated_out = nullptr;
std::string failure;  // a file that could not be read or parsed

std::string stream_name(int stream) {
  char text[64];
  if (stream < kDecisionStreams) std::snprintf(text, sizeof text, "pass %d link %d decisions", stream / 4 + 1, stream % 4);
  else if (stream < 20) std::snprintf(text, sizeof text, "stage %d link %d remodulated", (stream - 12) / 4 + 1, stream % 4);
  else std::snprintf(text, sizeof text, "stage %d link %d residual", (stream - 20) / 4 + 1, stream % 4);
  return text;
}

// Reads the next model record of a stream. A line that does not parse ends the comparison with a failure.
void advance(Stream& s) {
  s.have_next = false;
  if (s.ended || !s.file) return;
  char line[256];
  while (std::fgets(line, sizeof line, s.file)) {
    if (line[0] == '/' || line[0] == '\n') continue;
    long long step = 0;
    int cycle = 0;
    char hex[64];
    if (std::sscanf(line, "%lld %d %63s", &step, &cycle, hex) != 3) {
      if (failure.empty()) failure = s.path + ": unparsed line " + line;
      s.ended = true;
      return;
    }
    s.next_step = step;
    s.next_value = std::strtoull(hex, nullptr, 16);
    s.have_next = true;
    return;
  }
  s.ended = true;
}

int64_t nearest_position(uint64_t index, int64_t target) {
  // The composite position that carries this 16-bit index and lies nearest to the target
  const int64_t base = target - ((target % 65536) + 65536) % 65536;
  int64_t best = base + static_cast<int64_t>(index);
  for (int64_t candidate : {best - 65536, best + 65536})
    if (std::llabs(candidate - target) < std::llabs(best - target)) best = candidate;
  return best;
}

}  // namespace

// Opens the model's port records in dir. Returns 1 when every file is there and carries its sample count.
extern "C" int model_taps_open(const char* dir, int delay1, int delay2, int corrupt, const char* remodulated_path) {
  streams.assign(kStreams, Stream{});
  delays[0] = delay1;
  delays[1] = delay1 + delay2;
  corrupt_stream = corrupt;
  const std::string folder = dir;
  for (int stream = 0; stream < kStreams; ++stream) {
    Stream& s = streams[stream];
    char name[96];
    if (stream < kDecisionStreams)
      std::snprintf(name, sizeof name, "/demod/pass%d_link%d_symbols.txt", stream / 4 + 1, stream % 4);
    else if (stream < 20)
      std::snprintf(name, sizeof name, "/remod/stage%d_link%d_remodulated.txt", (stream - 12) / 4 + 1, stream % 4);
    else
      std::snprintf(name, sizeof name, "/subtractor/stage%d_link%d_residual.txt", (stream - 20) / 4 + 1, stream % 4);
    s.path = folder + name;
    s.width = stream < kDecisionStreams ? 33 : 53;
    s.file = std::fopen(s.path.c_str(), "r");
    if (!s.file) {
      failure = "cannot read " + s.path;
      return 0;
    }
    advance(s);
  }
  FILE* run = std::fopen((folder + "/run.txt").c_str(), "r");
  long long samples = -1;
  if (!run || std::fscanf(run, "samples %lld", &samples) != 1 || samples <= 0) {
    failure = "no sample count in " + folder + "/run.txt";
    if (run) std::fclose(run);
    return 0;
  }
  std::fclose(run);
  model_samples = samples;
  if (remodulated_path && remodulated_path[0]) {
    remodulated_out = std::fopen(remodulated_path, "w");
    if (!remodulated_out) {
      failure = std::string("cannot write ") + remodulated_path;
      return 0;
    }
    std::fprintf(remodulated_out, "# remodulated links of the RTL at the subtractor inputs: stage link position i q\n");
  }
  ready = true;
  return 1;
}

// One RTL record of a stream, given while the composite sample count was `count`.
extern "C" void model_tap(int stream, long long count, long long value) {
  if (!ready || stream < 0 || stream >= kStreams) return;
  if (cut) return;
  Stream& s = streams[stream];
  uint64_t rtl = static_cast<uint64_t>(value) & ((uint64_t{1} << s.width) - 1);
  if (stream == corrupt_stream && s.compared == 1000) rtl ^= 1;  // a bad input for the failure evidence

  // Remodulated links go to the suppression file, placed by their index near the position the request asked for
  if (remodulated_out && stream >= 12 && stream < 20) {
    const int stage = (stream - 12) / 4;
    const uint64_t index = (rtl >> 36) & 0xFFFF;
    const int64_t position = nearest_position(index, count - delays[stage]);
    const int32_t i = static_cast<int32_t>(static_cast<int64_t>(rtl << 28) >> 46);
    const int32_t q = static_cast<int32_t>(static_cast<int64_t>(rtl << 46) >> 46);
    std::fprintf(remodulated_out, "%d %d %lld %d %d\n", stage + 1, stream % 4, static_cast<long long>(position), i, q);
  }

  if (!s.have_next) {
    // The RTL runs on after the model's composite and its drain. Before that, a record the model lacks differs.
    if (count < model_samples - kMargin) {
      ++s.extra;
      if (s.shown < kShown) {
        std::printf("tap %s: RTL record %0*" PRIx64 " at composite sample %lld, the model has no more\n",
                    stream_name(stream).c_str(), (s.width + 3) / 4, rtl, count);
        ++s.shown;
      }
    }
    return;
  }
  const int64_t lag = count - s.next_step;
  s.lag_min = std::min(s.lag_min, lag);
  s.lag_max = std::max(s.lag_max, lag);
  ++s.compared;
  if (rtl != s.next_value || lag < -kMargin || lag > kMargin) {
    ++s.differ;
    if (s.shown < kShown) {
      std::printf("tap %s record %lld: RTL %0*" PRIx64 " at composite sample %lld, model %0*" PRIx64 " at step %lld\n",
                  stream_name(stream).c_str(), static_cast<long long>(s.compared - 1), (s.width + 3) / 4, rtl, count,
                  (s.width + 3) / 4, s.next_value, static_cast<long long>(s.next_step));
      ++s.shown;
    }
  }
  advance(s);
}

// Ends the comparison at the composite sample count `count`: every model record more than the margin before it
// must have been compared, and records after it are ignored.
extern "C" void model_taps_cut(long long count) {
  if (!ready || cut) return;
  cut = true;
  cut_count = count;
  for (Stream& s : streams) {
    while (s.have_next && s.next_step < count - kMargin) {
      ++s.missing;
      if (s.shown < kShown) {
        std::printf("tap %s: model record at step %lld not given by the RTL before composite sample %lld\n",
                    stream_name(static_cast<int>(&s - streams.data())).c_str(), static_cast<long long>(s.next_step), count);
        ++s.shown;
      }
      advance(s);
    }
  }
  if (remodulated_out) {
    std::fclose(remodulated_out);
    remodulated_out = nullptr;
  }
}

// Totals of a group of streams: decisions of pass 1..3 (group 0..2), remodulated of stage 1..2 (3..4),
// residual of stage 1..2 (5..6). Returns 0 when the taps never opened or a file failed.
extern "C" int model_taps_group(int group, long long* compared, long long* differ, long long* missing, long long* extra,
                                long long* lag_min, long long* lag_max) {
  *compared = *differ = *missing = *extra = 0;
  *lag_min = 0;
  *lag_max = 0;
  if (!ready || !failure.empty()) {
    if (!failure.empty()) std::printf("taps: %s\n", failure.c_str());
    return 0;
  }
  const int first = group < 3 ? group * 4 : group < 5 ? 12 + (group - 3) * 4 : 20 + (group - 5) * 4;
  int64_t low = INT64_MAX, high = INT64_MIN;
  for (int stream = first; stream < first + kLinks; ++stream) {
    const Stream& s = streams[stream];
    *compared += s.compared;
    *differ += s.differ;
    *missing += s.missing;
    *extra += s.extra;
    if (s.compared) {
      low = std::min(low, s.lag_min);
      high = std::max(high, s.lag_max);
    }
  }
  if (low <= high) {
    *lag_min = low;
    *lag_max = high;
  }
  return 1;
}
