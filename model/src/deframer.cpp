#include "fsic/deframer.hpp"

#include <stdexcept>

#include "fsic/crc.hpp"
#include "fsic/frame.hpp"

namespace fsic {

Deframer::Deframer(int link, int slots_per_frame, int sync_threshold)
    : link_(link), slots_(slots_per_frame), sync_threshold_(sync_threshold), scrambler_(scrambler_seed(link)) {
  if (slots_ < 1 || slots_ > kMaxSlots) throw std::invalid_argument("Deframer: slots out of range");
}

bool Deframer::push(const SymbolRecord& symbol) {
  if (!symbol.strobe) return false;
  const int position = symbol.tag & 0x1FF;
  const int slot = symbol.frame_slot;
  const bool in_pilot = position < kPilotSymbols;

  // CONTINUITY
  // The tag counts on by one, so a slot change carries into the slot count, and frame_slot follows it.
  int expected_slot = last_frame_slot_;
  if ((last_tag_ & 0x1FF) == kSlotSymbols - 1) expected_slot = last_frame_slot_ == frame_slots_ - 1 ? 0 : last_frame_slot_ + 1;
  const bool next_tag = symbol.tag == static_cast<uint16_t>(last_tag_ + 1);
  const bool continuous = last_valid_ && symbol.locked && next_tag && slot == expected_slot;

  // FRAME-START MATCH
  bool start_pass = false;
  if (symbol.locked && slot == 0 && in_pilot) {
    const LineSymbol expected = pilot_symbol(link_, true, position);
    const int match = symbol.hard_i == expected.bit_i && symbol.hard_q == expected.bit_q;
    if (position == 0) {
      start_count_ = match;
      start_run_ = true;
    } else if (start_run_ && next_tag) {
      start_count_ += match;
      start_pass = position == kPilotSymbols - 1 && start_count_ >= sync_threshold_;
    } else {
      start_run_ = false;
    }
  } else {
    start_run_ = false;
  }
  last_valid_ = true;
  last_tag_ = symbol.tag;
  last_frame_slot_ = slot;

  // FRAME STATE
  bool completed = false;
  if (state_ == State::kFrame) {
    if (!continuous) {
      state_ = State::kHunt;
      ++sync_lost_;
    } else {
      if (!in_pilot) {
        for (uint8_t line_bit : {symbol.hard_i, symbol.hard_q}) {
          byte_ = static_cast<uint8_t>((byte_ << 1) | ((line_bit & 1) ^ scrambler_.next()));
          if (++bit_count_ == 8) {
            bytes_.push_back(byte_);
            byte_ = 0;
            bit_count_ = 0;
          }
        }
      }
      if (slot == frame_slots_ - 1 && position == kSlotSymbols - 1) {
        frame_.last_tag = symbol.tag;
        finish();
        completed = true;
        state_ = State::kExpect;
      }
    }
  } else if (state_ == State::kExpect) {
    if (!continuous || (position == kPilotSymbols - 1 && !start_pass)) {
      state_ = State::kHunt;
      ++sync_lost_;
    }
  }

  // FRAME START
  if (start_pass && (state_ == State::kHunt || (state_ == State::kExpect && continuous))) {
    state_ = State::kFrame;
    frame_slots_ = slots_;
    scrambler_.load(scrambler_seed(link_));
    bytes_.clear();
    byte_ = 0;
    bit_count_ = 0;
  }
  return completed;
}

void Deframer::finish() {
  frame_.link = link_;
  frame_.data = bytes_;
  frame_.status = 0;

  const int length = payload_bytes(frame_slots_);
  const FrameHeader header = parse_header(bytes_);
  uint32_t received = 0;
  for (int k = 0; k < 4; ++k) received |= uint32_t{bytes_[frame_bytes(frame_slots_) - 4 + k]} << (8 * k);
  if (crc32(bytes_.data(), bytes_.size() - 4) != received) frame_.status |= kStatusCrcError;
  if (header.link != link_ || header.length != length) frame_.status |= kStatusHeaderMismatch;

  frame_.length = static_cast<uint16_t>(length);
  frame_.frame_count = header.frame_count;
  frame_.payload.assign(bytes_.begin() + kFrameHeaderBytes, bytes_.begin() + kFrameHeaderBytes + length);

  if (frame_.status & kStatusCrcError) ++crc_errors_;
  if (frame_.status & kStatusHeaderMismatch) ++header_mismatches_;
  if (frame_.status == 0) ++frames_ok_;
}

}  // namespace fsic
