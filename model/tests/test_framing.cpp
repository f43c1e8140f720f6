#include <cmath>
#include <complex>
#include <cstring>
#include <random>

#include "check.hpp"
#include "fsic/crc.hpp"
#include "fsic/deframer.hpp"
#include "fsic/frame.hpp"
#include "fsic/scrambler.hpp"
#include "fsic/sequences.hpp"

using namespace fsic;

namespace {

std::vector<uint8_t> random_payload(int slots, uint64_t seed) {
  std::mt19937_64 source(seed);
  std::vector<uint8_t> payload(payload_bytes(slots));
  for (uint8_t& byte : payload) byte = static_cast<uint8_t>(source());
  return payload;
}

std::vector<SymbolRecord> as_records(const std::vector<LineSymbol>& line, int64_t first_slot) {
  std::vector<SymbolRecord> records;
  for (size_t m = 0; m < line.size(); ++m) {
    SymbolRecord r;
    r.strobe = true;
    r.tag = make_tag(first_slot + static_cast<int64_t>(m / kSlotSymbols), static_cast<int>(m % kSlotSymbols));
    r.frame_slot = static_cast<uint8_t>(m / kSlotSymbols);
    r.pilot = m % kSlotSymbols < kPilotSymbols;
    r.hard_i = line[m].bit_i;
    r.hard_q = line[m].bit_q;
    r.soft_i = line[m].bit_i ? -7 : 7;
    r.soft_q = line[m].bit_q ? -7 : 7;
    r.locked = true;
    records.push_back(r);
  }
  return records;
}

int push_all(Deframer& deframer, const std::vector<SymbolRecord>& records) {
  int completed = 0;
  for (const SymbolRecord& r : records) completed += deframer.push(r);
  return completed;
}

std::complex<double> qpsk(uint64_t word, int k) {
  return {((word >> (2 * k)) & 1) ? -1.0 : 1.0, ((word >> (2 * k + 1)) & 1) ? -1.0 : 1.0};
}

double correlation(uint64_t a, uint64_t b, int lag) {
  std::complex<double> sum{};
  for (int k = 0; k < kPilotSymbols; ++k) {
    const int j = k + lag;
    if (j >= 0 && j < kPilotSymbols) sum += qpsk(a, k) * std::conj(qpsk(b, j));
  }
  return std::abs(sum);
}

}  // namespace

// CRC

TEST(crc_check_value) {
  const char* text = "123456789";
  CHECK_EQ(crc32(reinterpret_cast<const uint8_t*>(text), std::strlen(text)), 0xCBF43926u);
  CHECK_EQ(crc32(nullptr, 0), 0u);

  std::vector<uint8_t> data(text, text + 9);
  append_crc32(data);
  CHECK_EQ(static_cast<int>(data[9]), 0x26);
  CHECK_EQ(static_cast<int>(data[12]), 0xCB);
  // The CRC over a message and its appended CRC is the fixed residue of IEEE 802.3.
  Crc32 crc;
  crc.update(data.data(), data.size());
  CHECK_EQ(crc.value() ^ 0xFFFFFFFFu, 0xDEBB20E3u);
}

// SCRAMBLER

TEST(scrambler_sequence) {
  for (int link = 0; link < kLinks; ++link) {
    const uint16_t seed = scrambler_seed(link);
    CHECK_EQ(seed, kScramblerSeed[link]);
    Scrambler scrambler(seed);
    std::vector<uint8_t> out;
    for (int n = 0; n < 40000; ++n) out.push_back(scrambler.next());
    // The first 14 outputs come from the seed alone, the 15th uses the first output.
    bool from_seed = true;
    for (int t = 0; t < 14; ++t) from_seed &= out[t] == (((seed >> (14 - t)) ^ (seed >> (13 - t))) & 1);
    CHECK(from_seed);
    CHECK_EQ(static_cast<int>(out[14]), ((seed & 1) ^ out[0]) & 1);
    bool recurrence = true;
    for (size_t n = 15; n < out.size(); ++n) recurrence &= out[n] == (out[n - 14] ^ out[n - 15]);
    CHECK(recurrence);
    // x^15 + x^14 + 1 is primitive, so the state returns after exactly 2^15 - 1 steps.
    Scrambler lfsr(seed);
    int period = 0;
    do {
      lfsr.next();
      ++period;
    } while (lfsr.state() != seed && period < 70000);
    CHECK_EQ(period, 32767);
  }
}

// PILOTS

TEST(pilot_sequences) {
  for (int link = 0; link < kLinks; ++link) {
    for (int k = 0; k < kPilotSymbols; ++k) {
      const LineSymbol regular = pilot_symbol(link, false, k);
      const LineSymbol start = pilot_symbol(link, true, k);
      CHECK_EQ(static_cast<int>(regular.bit_i), static_cast<int>((kRegularPilot[link] >> (2 * k)) & 1));
      CHECK_EQ(static_cast<int>(regular.bit_q), static_cast<int>((kRegularPilot[link] >> (2 * k + 1)) & 1));
      CHECK_EQ(static_cast<int>(start.bit_i), static_cast<int>((kFrameStartPilot[link] >> (2 * k)) & 1));
      CHECK_EQ(static_cast<int>(start.bit_q), static_cast<int>((kFrameStartPilot[link] >> (2 * k + 1)) & 1));
    }
  }

  std::vector<uint64_t> all(kRegularPilot.begin(), kRegularPilot.end());
  all.insert(all.end(), kFrameStartPilot.begin(), kFrameStartPilot.end());
  double worst_side = 0.0, worst_cross = 0.0;
  for (size_t a = 0; a < all.size(); ++a) {
    CHECK_NEAR(correlation(all[a], all[a], 0), 64.0, 1e-9);
    for (int lag = 1; lag < kPilotSymbols; ++lag) worst_side = std::max(worst_side, correlation(all[a], all[a], lag));
    for (size_t b = a + 1; b < all.size(); ++b)
      for (int lag = -kPilotSymbols + 1; lag < kPilotSymbols; ++lag) worst_cross = std::max(worst_cross, correlation(all[a], all[b], lag));
  }
  CHECK(worst_side < 16.0);
  CHECK(worst_cross <= 24.0);

  // Pilot placement in a frame
  const int slots = 3;
  const std::vector<LineSymbol> line = frame_symbols(2, build_frame_data(2, 7, random_payload(slots, 1), slots), slots);
  CHECK_EQ(static_cast<int>(line.size()), 3 * 512);
  bool placed = true;
  for (int slot = 0; slot < slots; ++slot)
    for (int k = 0; k < kPilotSymbols; ++k) {
      const LineSymbol expected = pilot_symbol(2, slot == 0, k);
      placed &= line[slot * 512 + k].bit_i == expected.bit_i && line[slot * 512 + k].bit_q == expected.bit_q;
    }
  CHECK(placed);
}

// FRAMING

TEST(frame_layout) {
  const std::vector<uint8_t> payload = random_payload(12, 2);
  const std::vector<uint8_t> data = build_frame_data(3, 0x01020304u, payload, 12);
  CHECK_EQ(static_cast<int>(data.size()), 1440);
  CHECK_EQ(payload_bytes(12), 1428);
  CHECK_EQ(static_cast<int>(data[0]), 3);
  CHECK_EQ(static_cast<int>(data[1]), 0);
  CHECK_EQ((data[2] << 8) | data[3], 1428);
  CHECK_EQ(static_cast<int>(data[4]), 1);
  CHECK_EQ(static_cast<int>(data[7]), 4);
  const FrameHeader header = parse_header(data);
  CHECK_EQ(header.frame_count, 0x01020304u);
  uint32_t trailer = 0;
  for (int k = 0; k < 4; ++k) trailer |= uint32_t{data[1436 + k]} << (8 * k);
  CHECK_EQ(trailer, crc32(data.data(), 1436));

  // First data symbol: the header's first two bits, MSB first, scrambled from the seed
  const std::vector<LineSymbol> line = frame_symbols(3, data, 12);
  Scrambler scrambler(scrambler_seed(3));
  const uint8_t first = scrambler.next();
  const uint8_t second = scrambler.next();
  CHECK_EQ(static_cast<int>(line[32].bit_i), ((data[0] >> 7) & 1) ^ first);
  CHECK_EQ(static_cast<int>(line[32].bit_q), ((data[0] >> 6) & 1) ^ second);
}

TEST(pilot_only_data) {
  const int slots = 2;
  const std::vector<LineSymbol> line = frame_symbols(1, pilot_only_frame_data(slots), slots);
  Scrambler scrambler(scrambler_seed(1));
  bool equal = true;
  for (size_t m = 0; m < line.size(); ++m) {
    if (m % kSlotSymbols < kPilotSymbols) continue;
    equal &= line[m].bit_i == scrambler.next();
    equal &= line[m].bit_q == scrambler.next();
  }
  CHECK(equal);
}

TEST(framing_round_trip) {
  for (int slots : {1, 2, 12}) {
    for (int link = 0; link < kLinks; ++link) {
      const std::vector<uint8_t> payload = random_payload(slots, 10 + link);
      const std::vector<uint8_t> data = build_frame_data(link, 1000u + link, payload, slots);
      std::vector<SymbolRecord> records = as_records(frame_symbols(link, data, slots), 5);
      Deframer deframer(link, slots);
      CHECK_EQ(push_all(deframer, records), 1);
      CHECK_EQ(static_cast<int>(deframer.frame().status), 0);
      CHECK_EQ(deframer.frame().frame_count, 1000u + link);
      CHECK(deframer.frame().payload == payload);
      CHECK(deframer.frame().data == data);
      CHECK_EQ(deframer.frames_ok(), 1);
    }
  }

  // Back-to-back frames
  const int slots = 2;
  std::vector<SymbolRecord> stream;
  for (uint32_t count = 0; count < 3; ++count) {
    const auto records = as_records(frame_symbols(0, build_frame_data(0, count, random_payload(slots, count), slots), slots), 2 * count);
    stream.insert(stream.end(), records.begin(), records.end());
  }
  Deframer deframer(0, slots);
  CHECK_EQ(push_all(deframer, stream), 3);
  CHECK_EQ(deframer.frames_ok(), 3);
  CHECK_EQ(deframer.frame().frame_count, 2u);
}

TEST(deframer_errors) {
  const int slots = 2;
  const std::vector<uint8_t> payload = random_payload(slots, 3);
  const std::vector<LineSymbol> line = frame_symbols(1, build_frame_data(1, 9, payload, slots), slots);

  // A data bit error fails the CRC, the frame is still delivered
  std::vector<SymbolRecord> records = as_records(line, 0);
  records[600].hard_q ^= 1;
  Deframer crc_case(1, slots);
  CHECK_EQ(push_all(crc_case, records), 1);
  CHECK_EQ(static_cast<int>(crc_case.frame().status), static_cast<int>(kStatusCrcError));

  // Another link's frame is a header mismatch, with a valid CRC
  const std::vector<LineSymbol> foreign = frame_symbols(1, build_frame_data(2, 9, payload, slots), slots);
  Deframer header_case(1, slots);
  CHECK_EQ(push_all(header_case, as_records(foreign, 0)), 1);
  CHECK_EQ(static_cast<int>(header_case.frame().status), static_cast<int>(kStatusHeaderMismatch));

  // Frame start found with 4 pilot errors, missed with 5
  for (int errors : {4, 5}) {
    records = as_records(line, 0);
    for (int k = 0; k < errors; ++k) records[3 * k + 1].hard_i ^= 1;
    Deframer sync_case(1, slots);
    CHECK_EQ(push_all(sync_case, records), errors <= 4 ? 1 : 0);
  }

  // A gap in the tags drops the frame
  records = as_records(line, 0);
  records.erase(records.begin() + 700);
  Deframer gap_case(1, slots);
  CHECK_EQ(push_all(gap_case, records), 0);
  CHECK_EQ(gap_case.sync_lost(), 1);

  // Lock loss drops the frame
  records = as_records(line, 0);
  records[800].locked = false;
  Deframer lock_case(1, slots);
  CHECK_EQ(push_all(lock_case, records), 0);
  CHECK_EQ(lock_case.sync_lost(), 1);
}
