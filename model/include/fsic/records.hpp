#pragma once
#include <cstdint>
#include <string>

namespace fsic {

// SIZES
constexpr int kLinks = 4;
constexpr int kPasses = 3;
constexpr int kStages = 2;

constexpr int kSampleWidth = 18;
constexpr int kIndexWidth = 16;
constexpr int kSoftWidth = 4;
constexpr int kTagWidth = 16;

constexpr int kCyclesPerSample = 2;
constexpr int kSamplesPerSymbol = 4;
constexpr int kCyclesPerSymbol = 8;

constexpr int kPilotSymbols = 32;
constexpr int kSlotSymbols = 512;
constexpr int kDataSymbols = 480;
constexpr int kMaxSlots = 12;
constexpr int kBytesPerSlot = 120;
constexpr int kFrameHeaderBytes = 8;
constexpr int kCrcBytes = 4;
constexpr int kReceiverHeaderBytes = 8;

constexpr int kDelayLineDepth = 8192;
constexpr int kMaxTotalDelay = 15600;
constexpr int kRemodLatency = 24;
constexpr int kAdcToSampleShift = 4;

constexpr double kSampleRate = 40e6;
constexpr double kSymbolRate = 10e6;

// Field widths follow fsic_pkg. Signed fields hold the sign-extended value.

struct SampleRecord {
  bool strobe = false;
  uint16_t index = 0;  // 16 bits, composite sample index
  int32_t i = 0;       // 18 bits signed
  int32_t q = 0;       // 18 bits signed
};

struct SymbolRecord {
  bool strobe = false;
  uint16_t tag = 0;        // 16 bits: [8:0] position in slot, [15:9] slot count mod 128
  uint8_t frame_slot = 0;  // 4 bits
  bool pilot = false;
  int8_t soft_i = 0;       // 4 bits signed, -7..+7
  int8_t soft_q = 0;
  uint8_t hard_i = 0;      // 1 bit, 0 for +1
  uint8_t hard_q = 0;
  bool locked = false;
};

struct DemodMeas {
  bool strobe = false;
  uint16_t tag = 0;       // 16 bits
  uint16_t index = 0;     // 16 bits
  uint8_t frac = 0;       // 8 bits, 1/256 sample
  int32_t pilot_i = 0;    // 18 bits signed
  int32_t pilot_q = 0;    // 18 bits signed
  uint32_t phase = 0;     // 32 bits
  int32_t freq = 0;       // 32 bits signed
  uint16_t snr = 0;       // 16 bits, dB in 8.8
  bool locked = false;
};

struct DemodAssist {
  bool strobe = false;
  bool acquired = false;
  uint16_t index = 0;      // 16 bits
  uint16_t tag = 0;        // 16 bits
  uint8_t frame_slot = 0;  // 4 bits
  uint16_t delay_int = 0;  // 16 bits
  uint8_t delay_frac = 0;  // 8 bits
  uint32_t phase = 0;      // 32 bits
  int32_t freq = 0;        // 32 bits signed
};

struct RemodParam {
  bool strobe = false;
  bool enable = false;
  uint16_t index = 0;      // 16 bits
  uint16_t tag = 0;        // 16 bits
  uint8_t frame_slot = 0;  // 4 bits
  uint16_t delay_int = 0;  // 16 bits
  uint8_t delay_frac = 0;  // 8 bits
  uint32_t phase = 0;      // 32 bits
  int32_t freq = 0;        // 32 bits signed
  int32_t rate = 0;        // 32 bits signed, 2^-24 phase units per sample per sample
  int32_t gain_i = 0;      // 18 bits signed
  int32_t gain_q = 0;      // 18 bits signed
};

struct RemodRequest {
  bool strobe = false;
  uint16_t index = 0;  // 16 bits
};

struct FrameDescriptor {
  uint8_t link = 0;          // 2 bits
  uint8_t buffer = 0;        // 1 bit
  uint16_t length = 0;       // 11 bits
  uint32_t frame_count = 0;  // 32 bits
  uint8_t status = 0;        // 8 bits: bit 0 CRC error, bit 1 header mismatch
};

// STATUS BITS
constexpr uint8_t kStatusCrcError = 0x01;
constexpr uint8_t kStatusHeaderMismatch = 0x02;

// PACKED FORMS
// Hex strings of the packed SystemVerilog structs, first field in the most significant bits.
std::string pack(const SampleRecord& record);
std::string pack(const SymbolRecord& record);
std::string pack(const DemodMeas& record);
std::string pack(const DemodAssist& record);
std::string pack(const RemodParam& record);
std::string pack(const RemodRequest& record);
std::string pack(const FrameDescriptor& record);

constexpr int kSampleRecordBits = 1 + 16 + 18 + 18;
constexpr int kSymbolRecordBits = 1 + 16 + 4 + 1 + 4 + 4 + 1 + 1 + 1;
constexpr int kDemodMeasBits = 1 + 16 + 16 + 8 + 18 + 18 + 32 + 32 + 16 + 1;
constexpr int kDemodAssistBits = 1 + 1 + 16 + 16 + 4 + 16 + 8 + 32 + 32;
constexpr int kRemodParamBits = 1 + 1 + 16 + 16 + 4 + 16 + 8 + 32 + 32 + 32 + 18 + 18;
constexpr int kRemodRequestBits = 1 + 16;
constexpr int kFrameDescriptorBits = 2 + 1 + 11 + 32 + 8;

// Sign-extends the low `width` bits of value.
inline int32_t sign_extend(int64_t value, int width) {
  const uint64_t mask = (uint64_t{1} << width) - 1;
  uint64_t bits = static_cast<uint64_t>(value) & mask;
  if (bits >> (width - 1)) bits |= ~mask;
  return static_cast<int32_t>(static_cast<int64_t>(bits));
}

}  // namespace fsic
