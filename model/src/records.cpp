#include "fsic/records.hpp"

#include <vector>

namespace fsic {

namespace {

class BitPacker {
 public:
  void put(uint64_t value, int width) {
    for (int bit = width - 1; bit >= 0; --bit) bits_.push_back((value >> bit) & 1);
  }

  std::string hex() const {
    static const char* digits = "0123456789abcdef";
    const int pad = (4 - static_cast<int>(bits_.size()) % 4) % 4;
    std::string text;
    int nibble = 0;
    int count = pad;
    for (bool bit : bits_) {
      nibble = (nibble << 1) | bit;
      if (++count == 4) {
        text.push_back(digits[nibble]);
        nibble = 0;
        count = 0;
      }
    }
    return text;
  }

 private:
  std::vector<bool> bits_;
};

uint64_t field(int64_t value, int width) {
  return static_cast<uint64_t>(value) & ((uint64_t{1} << width) - 1);
}

}  // namespace

std::string pack(const SampleRecord& r) {
  BitPacker p;
  p.put(r.strobe, 1);
  p.put(r.index, 16);
  p.put(field(r.i, 18), 18);
  p.put(field(r.q, 18), 18);
  return p.hex();
}

std::string pack(const SymbolRecord& r) {
  BitPacker p;
  p.put(r.strobe, 1);
  p.put(r.tag, 16);
  p.put(field(r.frame_slot, 4), 4);
  p.put(r.pilot, 1);
  p.put(field(r.soft_i, 4), 4);
  p.put(field(r.soft_q, 4), 4);
  p.put(r.hard_i & 1, 1);
  p.put(r.hard_q & 1, 1);
  p.put(r.locked, 1);
  return p.hex();
}

std::string pack(const DemodMeas& r) {
  BitPacker p;
  p.put(r.strobe, 1);
  p.put(r.tag, 16);
  p.put(r.index, 16);
  p.put(r.frac, 8);
  p.put(field(r.pilot_i, 18), 18);
  p.put(field(r.pilot_q, 18), 18);
  p.put(r.phase, 32);
  p.put(field(r.freq, 32), 32);
  p.put(r.snr, 16);
  p.put(r.locked, 1);
  return p.hex();
}

std::string pack(const DemodAssist& r) {
  BitPacker p;
  p.put(r.strobe, 1);
  p.put(r.acquired, 1);
  p.put(r.index, 16);
  p.put(r.tag, 16);
  p.put(field(r.frame_slot, 4), 4);
  p.put(r.delay_int, 16);
  p.put(r.delay_frac, 8);
  p.put(r.phase, 32);
  p.put(field(r.freq, 32), 32);
  return p.hex();
}

std::string pack(const RemodParam& r) {
  BitPacker p;
  p.put(r.strobe, 1);
  p.put(r.enable, 1);
  p.put(r.index, 16);
  p.put(r.tag, 16);
  p.put(field(r.frame_slot, 4), 4);
  p.put(r.delay_int, 16);
  p.put(r.delay_frac, 8);
  p.put(r.phase, 32);
  p.put(field(r.freq, 32), 32);
  p.put(field(r.rate, 32), 32);
  p.put(field(r.gain_i, 18), 18);
  p.put(field(r.gain_q, 18), 18);
  return p.hex();
}

std::string pack(const RemodRequest& r) {
  BitPacker p;
  p.put(r.strobe, 1);
  p.put(r.index, 16);
  return p.hex();
}

std::string pack(const FrameDescriptor& r) {
  BitPacker p;
  p.put(field(r.link, 2), 2);
  p.put(r.buffer & 1, 1);
  p.put(field(r.length, 11), 11);
  p.put(r.frame_count, 32);
  p.put(r.status, 8);
  return p.hex();
}

}  // namespace fsic
