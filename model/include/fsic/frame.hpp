#pragma once
#include <cstdint>
#include <vector>

#include "fsic/records.hpp"

namespace fsic {

// Line bits of one symbol, 0 maps to +1 and 1 to -1.
struct LineSymbol {
  uint8_t bit_i = 0;
  uint8_t bit_q = 0;
};

struct FrameHeader {
  uint8_t link = 0;
  uint8_t flags = 0;
  uint16_t length = 0;  // payload bytes
  uint32_t frame_count = 0;
};

inline int frame_bytes(int slots) { return kBytesPerSlot * slots; }
inline int payload_bytes(int slots) { return kBytesPerSlot * slots - kFrameHeaderBytes - kCrcBytes; }
inline int frame_symbols_count(int slots) { return kSlotSymbols * slots; }

// PILOTS
LineSymbol pilot_symbol(int link, bool frame_start, int position);

// FRAME CONTENT
// Header, payload and CRC-32 of one frame, 120 * slots bytes.
std::vector<uint8_t> build_frame_data(int link, uint32_t frame_count, const std::vector<uint8_t>& payload,
                                      int slots);

// All-zero frame content of pilot-only mode, so the line bits of data symbols are the scrambler output.
std::vector<uint8_t> pilot_only_frame_data(int slots);

FrameHeader parse_header(const std::vector<uint8_t>& data);

// LINE SYMBOLS
// 512 * slots symbols: every slot starts with its pilot block, data bits are scrambled.
std::vector<LineSymbol> frame_symbols(int link, const std::vector<uint8_t>& data, int slots);

// Position of a symbol inside a frame.
struct FramePosition {
  int frame_slot = 0;
  int position = 0;  // 0..511, pilots below 32
  bool pilot() const { return position < kPilotSymbols; }
};

inline FramePosition frame_position(int64_t symbol_in_frame) {
  return {static_cast<int>(symbol_in_frame / kSlotSymbols), static_cast<int>(symbol_in_frame % kSlotSymbols)};
}

// Tag of a symbol: [8:0] position in slot, [15:9] slot count modulo 128.
inline uint16_t make_tag(int64_t slot_count, int position) {
  return static_cast<uint16_t>(((slot_count & 0x7F) << 9) | (position & 0x1FF));
}

}  // namespace fsic
