#pragma once
#include <cstddef>
#include <cstdint>
#include <vector>

namespace fsic {

// IEEE 802.3 CRC-32, reflected polynomial 0xEDB88320, initial value and final xor 0xFFFFFFFF.
class Crc32 {
 public:
  void reset() { state_ = 0xFFFFFFFFu; }
  void update(uint8_t byte);
  void update(const uint8_t* data, size_t length);
  uint32_t value() const { return state_ ^ 0xFFFFFFFFu; }

 private:
  uint32_t state_ = 0xFFFFFFFFu;
};

uint32_t crc32(const uint8_t* data, size_t length);
uint32_t crc32(const std::vector<uint8_t>& data);

// Appends the CRC least significant byte first, as on the line and in the frame trailer.
void append_crc32(std::vector<uint8_t>& data);

}  // namespace fsic
