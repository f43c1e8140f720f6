#include "fsic/frame.hpp"

#include <stdexcept>

#include "fsic/crc.hpp"
#include "fsic/scrambler.hpp"
#include "fsic/sequences.hpp"

namespace fsic {

LineSymbol pilot_symbol(int link, bool frame_start, int position) {
  if (link < 0 || link >= kLinks) throw std::out_of_range("pilot_symbol: link");
  if (position < 0 || position >= kPilotSymbols) throw std::out_of_range("pilot_symbol: position");
  const uint64_t word = frame_start ? kFrameStartPilot[link] : kRegularPilot[link];
  return {static_cast<uint8_t>((word >> (2 * position)) & 1), static_cast<uint8_t>((word >> (2 * position + 1)) & 1)};
}

std::vector<uint8_t> build_frame_data(int link, uint32_t frame_count, const std::vector<uint8_t>& payload,
                                      int slots) {
  if (slots < 1 || slots > kMaxSlots) throw std::invalid_argument("build_frame_data: slots out of range");
  const int length = payload_bytes(slots);
  if (static_cast<int>(payload.size()) != length) throw std::invalid_argument("build_frame_data: payload size");

  std::vector<uint8_t> data;
  data.reserve(frame_bytes(slots));
  data.push_back(static_cast<uint8_t>(link));
  data.push_back(0);
  data.push_back(static_cast<uint8_t>(length >> 8));
  data.push_back(static_cast<uint8_t>(length));
  for (int k = 3; k >= 0; --k) data.push_back(static_cast<uint8_t>(frame_count >> (8 * k)));
  data.insert(data.end(), payload.begin(), payload.end());
  append_crc32(data);
  return data;
}

std::vector<uint8_t> pilot_only_frame_data(int slots) { return std::vector<uint8_t>(frame_bytes(slots), 0); }

FrameHeader parse_header(const std::vector<uint8_t>& data) {
  if (data.size() < kFrameHeaderBytes) throw std::invalid_argument("parse_header: short frame");
  FrameHeader header;
  header.link = data[0];
  header.flags = data[1];
  header.length = static_cast<uint16_t>((data[2] << 8) | data[3]);
  header.frame_count = (uint32_t{data[4]} << 24) | (uint32_t{data[5]} << 16) | (uint32_t{data[6]} << 8) | data[7];
  return header;
}

std::vector<LineSymbol> frame_symbols(int link, const std::vector<uint8_t>& data, int slots) {
  if (static_cast<int>(data.size()) != frame_bytes(slots)) throw std::invalid_argument("frame_symbols: data size");

  std::vector<LineSymbol> symbols;
  symbols.reserve(frame_symbols_count(slots));
  Scrambler scrambler(scrambler_seed(link));
  size_t bit_count = 0;
  auto next_bit = [&]() {
    const uint8_t byte = data[bit_count / 8];
    const uint8_t bit = (byte >> (7 - bit_count % 8)) & 1;
    ++bit_count;
    return static_cast<uint8_t>(bit ^ scrambler.next());
  };

  for (int slot = 0; slot < slots; ++slot) {
    for (int position = 0; position < kPilotSymbols; ++position) symbols.push_back(pilot_symbol(link, slot == 0, position));
    for (int position = kPilotSymbols; position < kSlotSymbols; ++position) {
      LineSymbol symbol;
      symbol.bit_i = next_bit();
      symbol.bit_q = next_bit();
      symbols.push_back(symbol);
    }
  }
  return symbols;
}

}  // namespace fsic
