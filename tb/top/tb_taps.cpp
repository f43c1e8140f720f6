// INTERNAL TAPS AGAINST THE MODEL
// The testbench hands every record of the demodulator decisions, measurements and assists (3 passes x 4 links),
// the parameter records, remodulated links and per-link residuals (2 stages x 4 links) and the subtractor
// requests (2 stages) to model_tap or model_tap_wide. Each stream is compared in order with the port records that
// fsic_receiver --ports wrote for the same case. A record carries the composite sample count at which the RTL gave
// it, which sets the lag against the model's step and, at the end, which model records the RTL must have given by
// then.
#include <algorithm>
#include <cinttypes>
#include <climits>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <utility>
#include <vector>

#include "svdpi.h"

namespace {

constexpr int kLinks = 4;
constexpr int kPasses = 3;
constexpr int kStages = 2;

// STREAM NUMBERS
constexpr int kDecisions = 0;     // + pass * 4 + link
constexpr int kRemodulated = 12;  // + stage * 4 + link
constexpr int kResidual = 20;     // + stage * 4 + link
constexpr int kRequest = 28;      // + stage
constexpr int kMeas = 30;         // + pass * 4 + link
constexpr int kAssist = 42;       // + pass * 4 + link
constexpr int kParam = 54;        // + stage * 4 + link
constexpr int kStreams = 62;

constexpr int kWords = 4;          // 64-bit words of the widest record
constexpr int64_t kMargin = 64;    // samples of lag allowed either way
constexpr int kShown = 3;          // differences printed per stream
constexpr int64_t kCorruptAt = 1000;

struct Record {
  uint64_t word[kWords] = {};
  bool operator==(const Record& other) const { return std::memcmp(word, other.word, sizeof word) == 0; }
  bool operator!=(const Record& other) const { return !(*this == other); }
  uint64_t field(int low, int width) const {
    uint64_t value = word[low / 64] >> (low % 64);
    if (low % 64 + width > 64) value |= word[low / 64 + 1] << (64 - low % 64);
    return width == 64 ? value : value & ((uint64_t{1} << width) - 1);
  }
};

struct Kind {
  int first;
  int width;
  const char* file;   // printf pattern of pass or stage, then link
  const char* label;
};

const Kind kKinds[] = {
    {kDecisions, 33, "/demod/pass%d_link%d_symbols.txt", "pass %d link %d decisions"},
    {kRemodulated, 53, "/remod/stage%d_link%d_remodulated.txt", "stage %d link %d remodulated"},
    {kResidual, 53, "/subtractor/stage%d_link%d_residual.txt", "stage %d link %d residual"},
    {kRequest, 17, "/subtractor/stage%d_request.txt", "stage %d requests"},
    {kMeas, 158, "/demod/pass%d_link%d_meas.txt", "pass %d link %d measurements"},
    {kAssist, 126, "/demod/pass%d_link%d_assist.txt", "pass %d link %d assists"},
    {kParam, 194, "/estimator/stage%d_link%d_param.txt", "stage %d link %d parameters"},
};

// Groups as model_taps_group numbers them: first stream and number of streams
const std::pair<int, int> kGroups[] = {
    {kDecisions, 4}, {kDecisions + 4, 4}, {kDecisions + 8, 4}, {kRemodulated, 4}, {kRemodulated + 4, 4},
    {kResidual, 4},  {kResidual + 4, 4},  {kRequest, 1},       {kRequest + 1, 1},  {kParam, 4},
    {kParam + 4, 4}, {kMeas, 4},          {kMeas + 4, 4},      {kMeas + 8, 4},     {kAssist, 4},
    {kAssist + 4, 4}, {kAssist + 8, 4},
};

struct Stream {
  std::string path;
  std::string name;
  FILE* file = nullptr;
  int width = 0;
  bool have_next = false;  // model record read ahead
  int64_t next_step = 0;
  Record next_value;
  bool ended = false;      // model file exhausted
  int64_t compared = 0, differ = 0, extra = 0, missing = 0;
  int64_t lag_min = INT64_MAX, lag_max = INT64_MIN;
  int shown = 0;
};

// Parameter records as one remodulator takes them, to place each remodulated sample in its slot
struct Track {
  std::deque<Record> pending;
  bool active = false;
  bool enable = false;
  uint32_t peak = 0;  // 1/64 sample, 22 bits
};

std::vector<Stream> streams;
bool ready = false;
bool cut = false;
int64_t model_samples = -1;
int64_t delays[kStages] = {0, 0};
std::vector<std::pair<int, int64_t>> corruptions;  // stream, record number
FILE* remodulated_out = nullptr;
FILE* decisions_out = nullptr;
std::string failure;  // a file that could not be read or parsed

Track tracks[kStages][kLinks];
int64_t locked_decisions[kPasses][kLinks] = {};
int64_t enabled_records[kStages][kLinks] = {};
int64_t data_records[kStages][kLinks] = {};

const Kind& kind_of(int stream) {
  const Kind* found = &kKinds[0];
  for (const Kind& kind : kKinds)
    if (stream >= kind.first) found = &kind;
  return *found;
}

Record parse_hex(const char* text) {
  Record record;
  const int length = static_cast<int>(std::strlen(text));
  for (int digit = 0; digit < length && digit < 16 * kWords; ++digit) {
    const char c = text[length - 1 - digit];
    const uint64_t nibble = c >= 'a' ? c - 'a' + 10 : c >= 'A' ? c - 'A' + 10 : c - '0';
    record.word[digit / 16] |= nibble << (4 * (digit % 16));
  }
  return record;
}

std::string hex(const Record& record, int width) {
  std::string text;
  for (int digit = (width + 3) / 4 - 1; digit >= 0; --digit)
    text.push_back("0123456789abcdef"[record.field(4 * digit, 4)]);
  return text;
}

void mask(Record& record, int width) {
  for (int word = 0; word < kWords; ++word) {
    const int low = 64 * word;
    if (width <= low) record.word[word] = 0;
    else if (width < low + 64) record.word[word] &= (uint64_t{1} << (width - low)) - 1;
  }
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
    char text[80];
    if (std::sscanf(line, "%lld %d %79s", &step, &cycle, text) != 3 || std::strlen(text) != static_cast<size_t>((s.width + 3) / 4)) {
      if (failure.empty()) failure = s.path + ": unparsed line " + line;
      s.ended = true;
      return;
    }
    s.next_step = step;
    s.next_value = parse_hex(text);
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

int32_t signed_field(const Record& record, int low, int width) {
  const uint64_t value = record.field(low, width);
  return static_cast<int32_t>(static_cast<int64_t>(value << (64 - width)) >> (64 - width));
}

// DATA PATH
// A remodulated sample counts as made from data decisions when its remodulator was enabled, its answer is not
// zero and all 16 symbols of its window lie in the data part of one slot. The window is placed with the
// remodulator's own rule: the oldest queued parameter record becomes active once the index reaches its own.
void count_data_path(int stream, const Record& value) {
  if (stream >= kParam) {
    const int stage = (stream - kParam) / 4;
    Track& track = tracks[stage][(stream - kParam) % 4];
    if (track.pending.size() < 2) track.pending.push_back(value);
    return;
  }
  if (stream >= kDecisions && stream < kRemodulated) {
    if (value.field(0, 1) && !value.field(11, 1)) ++locked_decisions[stream / 4][stream % 4];
    return;
  }
  if (stream < kRemodulated || stream >= kResidual) return;
  const int stage = (stream - kRemodulated) / 4;
  const int link = stream % 4;
  Track& track = tracks[stage][link];
  const uint32_t index = static_cast<uint32_t>(value.field(36, 16));
  if (!track.pending.empty()) {
    const Record& next = track.pending.front();
    if (((index - next.field(176, 16)) & 0xFFFF) < 0x8000) {
      track.active = true;
      track.enable = next.field(192, 1);
      track.peak = static_cast<uint32_t>(((next.field(140, 16) << 6) + ((next.field(132, 8) + 2) >> 2)) & 0x3FFFFF);
      track.pending.pop_front();
    }
  }
  if (!track.active || !track.enable || value.field(0, 36) == 0) return;
  ++enabled_records[stage][link];
  int32_t position = static_cast<int32_t>(((index << 6) - track.peak) & 0x3FFFFF);
  if (position >= (1 << 21)) position -= 1 << 22;
  const int32_t symbol = position >> 8;
  const int oldest = (((symbol - 7) % 512) + 512) % 512;
  if (oldest >= 32 && oldest + 15 < 512) ++data_records[stage][link];
}

void tap(int stream, long long count, Record rtl) {
  if (!ready || cut || stream < 0 || stream >= kStreams) return;
  Stream& s = streams[stream];
  mask(rtl, s.width);
  count_data_path(stream, rtl);

  // Remodulated links go to the suppression file, placed by their index near the position the request asked for
  if (remodulated_out && stream >= kRemodulated && stream < kResidual) {
    const int stage = (stream - kRemodulated) / 4;
    const uint64_t index = rtl.field(36, 16);
    const int64_t position = nearest_position(index, count - delays[stage]);
    std::fprintf(remodulated_out, "%d %d %lld %d %d\n", stage + 1, stream % 4, static_cast<long long>(position),
                 signed_field(rtl, 18, 18), signed_field(rtl, 0, 18));
  }
  if (decisions_out && stream < kRemodulated)
    std::fprintf(decisions_out, "%d %d %lld %s\n", stream / 4 + 1, stream % 4, count, hex(rtl, s.width).c_str());

  for (const auto& corruption : corruptions)
    if (corruption.first == stream && corruption.second == s.compared) rtl.word[0] ^= 1;  // failure evidence

  if (!s.have_next) {
    // The RTL runs on after the model's composite and its drain. Before that, a record the model lacks differs.
    if (count < model_samples - kMargin) {
      ++s.extra;
      if (s.shown < kShown) {
        std::printf("tap %s: RTL record %s at composite sample %lld, the model has no more\n", s.name.c_str(),
                    hex(rtl, s.width).c_str(), count);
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
      std::printf("tap %s record %lld: RTL %s at composite sample %lld, model %s at step %lld\n", s.name.c_str(),
                  static_cast<long long>(s.compared - 1), hex(rtl, s.width).c_str(), count,
                  hex(s.next_value, s.width).c_str(), static_cast<long long>(s.next_step));
      ++s.shown;
    }
  }
  advance(s);
}

}  // namespace

// Opens the model's port records in dir. Returns 1 when every file is there and carries its sample count.
// corrupt lists the RTL records to alter for the failure evidence, "STREAM" or "STREAM:RECORD" separated by commas.
extern "C" int model_taps_open(const char* dir, int delay1, int delay2, const char* corrupt, const char* remodulated_path,
                               const char* decisions_path) {
  streams.assign(kStreams, Stream{});
  delays[0] = delay1;
  delays[1] = delay1 + delay2;
  corruptions.clear();
  for (const char* item = corrupt; item && *item;) {
    char* end = nullptr;
    const long stream = std::strtol(item, &end, 10);
    long long record = kCorruptAt;
    if (end == item) {
      failure = std::string("cannot read tap_corrupt ") + corrupt;
      return 0;
    }
    if (*end == ':') record = std::strtoll(end + 1, &end, 10);
    corruptions.push_back({static_cast<int>(stream), record});
    item = *end == ',' ? end + 1 : end;
  }

  const std::string folder = dir;
  for (int stream = 0; stream < kStreams; ++stream) {
    Stream& s = streams[stream];
    const Kind& kind = kind_of(stream);
    const int offset = stream - kind.first;
    const int unit = kind.first == kRequest ? offset + 1 : offset / 4 + 1;
    char text[96];
    std::snprintf(text, sizeof text, kind.file, unit, offset % 4);
    s.path = folder + text;
    std::snprintf(text, sizeof text, kind.label, unit, offset % 4);
    s.name = text;
    s.width = kind.width;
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
  if (decisions_path && decisions_path[0]) {
    decisions_out = std::fopen(decisions_path, "w");
    if (!decisions_out) {
      failure = std::string("cannot write ") + decisions_path;
      return 0;
    }
    std::fprintf(decisions_out, "# decisions of the RTL: pass link composite_sample record\n");
  }
  ready = true;
  return 1;
}

// One RTL record of a stream of up to 64 bits, given while the composite sample count was `count`.
extern "C" void model_tap(int stream, long long count, long long value) {
  Record record;
  record.word[0] = static_cast<uint64_t>(value);
  tap(stream, count, record);
}

// One RTL record of up to 256 bits.
extern "C" void model_tap_wide(int stream, long long count, const svBitVecVal* value) {
  Record record;
  for (int word = 0; word < kWords; ++word)
    record.word[word] = static_cast<uint64_t>(value[2 * word]) | (static_cast<uint64_t>(value[2 * word + 1]) << 32);
  tap(stream, count, record);
}

// Ends the comparison at the composite sample count `count`: every model record more than the margin before it
// must have been compared, and records after it are ignored.
extern "C" void model_taps_cut(long long count) {
  if (!ready || cut) return;
  cut = true;
  for (Stream& s : streams) {
    while (s.have_next && s.next_step < count - kMargin) {
      ++s.missing;
      if (s.shown < kShown) {
        std::printf("tap %s: model record at step %lld not given by the RTL before composite sample %lld\n", s.name.c_str(),
                    static_cast<long long>(s.next_step), count);
        ++s.shown;
      }
      advance(s);
    }
  }
  for (FILE** file : {&remodulated_out, &decisions_out})
    if (*file) {
      std::fclose(*file);
      *file = nullptr;
    }
}

// Totals of a group of streams: decisions of pass 1..3 (group 0..2), remodulated of stage 1..2 (3..4), residual
// of stage 1..2 (5..6), requests of stage 1..2 (7..8), parameters of stage 1..2 (9..10), measurements of pass 1..3
// (11..13), assists of pass 1..3 (14..16). Returns 0 when the taps never opened or a file failed.
extern "C" int model_taps_group(int group, long long* compared, long long* differ, long long* missing, long long* extra,
                                long long* lag_min, long long* lag_max) {
  *compared = *differ = *missing = *extra = 0;
  *lag_min = 0;
  *lag_max = 0;
  if (!ready || !failure.empty() || group < 0 || group >= static_cast<int>(sizeof kGroups / sizeof kGroups[0])) {
    if (!failure.empty()) std::printf("taps: %s\n", failure.c_str());
    return 0;
  }
  int64_t low = INT64_MAX, high = INT64_MIN;
  for (int stream = kGroups[group].first; stream < kGroups[group].first + kGroups[group].second; ++stream) {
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

// Data path of one link and pass up to the cut: locked data decisions of the pass, and for pass 1 and 2 the
// remodulated records of the stage that takes them, enabled and not zero, and those made from data decisions only.
extern "C" void model_taps_data(int pass, int link, long long* locked, long long* enabled, long long* data) {
  const bool valid = pass >= 0 && pass < kPasses && link >= 0 && link < kLinks;
  *locked = valid ? locked_decisions[pass][link] : 0;
  *enabled = valid && pass < kStages ? enabled_records[pass][link] : 0;
  *data = valid && pass < kStages ? data_records[pass][link] : 0;
}
