#include "fsic/crc.hpp"

#include <array>

namespace fsic {

namespace {

std::array<uint32_t, 256> make_table() {
  std::array<uint32_t, 256> table{};
  for (uint32_t n = 0; n < 256; ++n) {
    uint32_t c = n;
    for (int k = 0; k < 8; ++k) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
    table[n] = c;
  }
  return table;
}

const std::array<uint32_t, 256> kTable = make_table();

}  // namespace

void Crc32::update(uint8_t byte) { state_ = kTable[(state_ ^ byte) & 0xFF] ^ (state_ >> 8); }

void Crc32::update(const uint8_t* data, size_t length) {
  for (size_t n = 0; n < length; ++n) update(data[n]);
}

uint32_t crc32(const uint8_t* data, size_t length) {
  Crc32 crc;
  crc.update(data, length);
  return crc.value();
}

uint32_t crc32(const std::vector<uint8_t>& data) { return crc32(data.data(), data.size()); }

void append_crc32(std::vector<uint8_t>& data) {
  const uint32_t value = crc32(data);
  for (int k = 0; k < 4; ++k) data.push_back(static_cast<uint8_t>(value >> (8 * k)));
}

}  // namespace fsic
