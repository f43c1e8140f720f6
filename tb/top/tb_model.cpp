#include <cstdint>
#include <memory>
#include <random>
#include <vector>

#include "fsic/adc.hpp"
#include "fsic/crc.hpp"
#include "fsic/datagram.hpp"
#include "fsic/frame.hpp"

namespace {
std::unique_ptr<fsic::FrontEndCorrection> correction;
}  // namespace

// FRONT-END CORRECTION
// A restart of the sample index restarts the model, as a dsp reset clears the DC accumulators.
extern "C" void model_correction_restart() { correction = std::make_unique<fsic::FrontEndCorrection>(); }

extern "C" void model_correction_step(int code_i, int code_q, int index, int* sample_i, int* sample_q) {
  if (!correction) model_correction_restart();
  fsic::AdcSample adc;
  adc.i = static_cast<int16_t>(code_i);
  adc.q = static_cast<int16_t>(code_q);
  const fsic::SampleRecord record = correction->step(adc, static_cast<uint16_t>(index));
  *sample_i = record.i;
  *sample_q = record.q;
}

// FRAMES
// One frame at a time, its content, its line symbols and the datagram that carries it.

namespace {
std::vector<uint8_t> frame_data;
std::vector<fsic::LineSymbol> frame_line;
std::vector<uint8_t> datagram;

void rewrite_crc() {
  const size_t body = frame_data.size() - fsic::kCrcBytes;
  const uint32_t crc = fsic::crc32(frame_data.data(), body);
  for (int byte = 0; byte < fsic::kCrcBytes; ++byte) frame_data[body + byte] = static_cast<uint8_t>(crc >> (8 * byte));
}
}  // namespace

// Builds a frame of `slots` slots for `link` with a random payload. A header link or length other than the
// true one is written with a matching CRC, so only the header check can catch it.
extern "C" void model_frame_build(int link, int frame_count, int slots, int seed, int header_link, int header_length) {
  std::mt19937 random(static_cast<uint32_t>(seed));
  std::vector<uint8_t> payload(static_cast<size_t>(fsic::payload_bytes(slots)));
  for (uint8_t& byte : payload) byte = static_cast<uint8_t>(random());
  frame_data = fsic::build_frame_data(link, static_cast<uint32_t>(frame_count), payload, slots);
  if (header_link >= 0) frame_data[0] = static_cast<uint8_t>(header_link);
  if (header_length >= 0) {
    frame_data[2] = static_cast<uint8_t>(header_length >> 8);
    frame_data[3] = static_cast<uint8_t>(header_length);
  }
  if (header_link >= 0 || header_length >= 0) rewrite_crc();
  frame_line = fsic::frame_symbols(link, frame_data, slots);
}

extern "C" int model_frame_symbol(int position) {
  const fsic::LineSymbol& symbol = frame_line.at(static_cast<size_t>(position));
  return (symbol.bit_i << 1) | symbol.bit_q;
}

extern "C" int model_frame_start_symbol(int link, int position) {
  const fsic::LineSymbol symbol = fsic::pilot_symbol(link, true, position);
  return (symbol.bit_i << 1) | symbol.bit_q;
}

extern "C" int model_payload_byte(int position) {
  return frame_data.at(static_cast<size_t>(fsic::kFrameHeaderBytes + position));
}

// DATAGRAMS
extern "C" int model_datagram(int link, int status, int frame_count, int destination_mac_high, int destination_mac_low,
                              int source_mac_high, int source_mac_low, int source_ip, int destination_ip,
                              int source_port, int destination_port_base) {
  fsic::NetworkConfig config;
  const uint64_t destination = (static_cast<uint64_t>(destination_mac_high & 0xFFFF) << 32) | static_cast<uint32_t>(destination_mac_low);
  const uint64_t source = (static_cast<uint64_t>(source_mac_high & 0xFFFF) << 32) | static_cast<uint32_t>(source_mac_low);
  for (int byte = 0; byte < 6; ++byte) {
    config.destination_mac[byte] = static_cast<uint8_t>(destination >> (8 * (5 - byte)));
    config.source_mac[byte] = static_cast<uint8_t>(source >> (8 * (5 - byte)));
  }
  config.source_ip = static_cast<uint32_t>(source_ip);
  config.destination_ip = static_cast<uint32_t>(destination_ip);
  config.source_port = static_cast<uint16_t>(source_port);
  config.destination_port_base = static_cast<uint16_t>(destination_port_base);
  const std::vector<uint8_t> payload(frame_data.begin() + fsic::kFrameHeaderBytes, frame_data.end() - fsic::kCrcBytes);
  datagram = fsic::wire_bytes(fsic::build_datagram(config, link, static_cast<uint8_t>(status),
                                                   static_cast<uint32_t>(frame_count), payload));
  return static_cast<int>(datagram.size());
}

extern "C" int model_datagram_byte(int position) { return datagram.at(static_cast<size_t>(position)); }
