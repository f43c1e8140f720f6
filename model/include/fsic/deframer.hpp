#pragma once
#include <cstdint>
#include <vector>

#include "fsic/records.hpp"
#include "fsic/scrambler.hpp"

namespace fsic {

struct DeframedFrame {
  int link = 0;
  uint8_t status = 0;          // kStatusCrcError, kStatusHeaderMismatch
  uint16_t length = 0;         // payload bytes, 120 * slots - 12
  uint32_t frame_count = 0;    // from the frame header, even when the CRC fails
  std::vector<uint8_t> data;   // descrambled header, payload and CRC
  std::vector<uint8_t> payload;
  uint16_t last_tag = 0;       // tag of the frame's last data symbol
};

class Deframer {
 public:
  static constexpr int kDefaultSyncThreshold = 28;

  Deframer(int link, int slots_per_frame, int sync_threshold = kDefaultSyncThreshold);

  // Takes one pass-3 symbol record, returns true when it completed a frame.
  bool push(const SymbolRecord& symbol);
  const DeframedFrame& frame() const { return frame_; }

  // EVENT COUNTS
  int frames_ok() const { return frames_ok_; }
  int crc_errors() const { return crc_errors_; }
  int header_mismatches() const { return header_mismatches_; }
  int sync_lost() const { return sync_lost_; }

 private:
  enum class State { kHunt, kFrame, kExpect };

  void finish();

  int link_;
  int slots_;
  int sync_threshold_;
  State state_ = State::kHunt;

  // CONTINUITY
  bool last_valid_ = false;
  uint16_t last_tag_ = 0;
  int last_frame_slot_ = 0;
  int frame_slots_ = 1;

  // FRAME-START SEARCH
  bool start_run_ = false;
  int start_count_ = 0;

  // DESCRAMBLER AND BYTES
  Scrambler scrambler_;
  std::vector<uint8_t> bytes_;
  uint8_t byte_ = 0;
  int bit_count_ = 0;

  DeframedFrame frame_;
  int frames_ok_ = 0;
  int crc_errors_ = 0;
  int header_mismatches_ = 0;
  int sync_lost_ = 0;
};

}  // namespace fsic
