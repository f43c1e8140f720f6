#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace fsic {

struct NetworkConfig {
  std::array<uint8_t, 6> destination_mac{{0x02, 0x00, 0x00, 0x00, 0x00, 0x02}};
  std::array<uint8_t, 6> source_mac{{0x02, 0x00, 0x00, 0x00, 0x00, 0x01}};
  uint32_t source_ip = 0xC0A80A01;       // 192.168.10.1
  uint32_t destination_ip = 0xC0A80A02;  // 192.168.10.2
  uint16_t source_port = 5000;
  uint16_t destination_port_base = 6000;
  uint8_t ttl = 64;
  uint16_t identification = 0;
};

// Byte offsets inside the Ethernet frame (destination MAC at 0).
constexpr int kEthernetHeaderBytes = 14;
constexpr int kIpv4HeaderBytes = 20;
constexpr int kUdpHeaderBytes = 8;
constexpr int kPreambleBytes = 8;
constexpr int kInterFrameGapBytes = 12;
constexpr int kFcsBytes = 4;
constexpr int kReceiverHeaderOffset = kEthernetHeaderBytes + kIpv4HeaderBytes + kUdpHeaderBytes;

uint16_t ipv4_checksum(const uint8_t* header, int length);

// UDP payload: receiver header (link, status, payload length, frame count) then the payload.
std::vector<uint8_t> receiver_payload(int link, uint8_t status, uint32_t frame_count,
                                      const std::vector<uint8_t>& payload);

// Ethernet II frame from the destination MAC through the FCS.
std::vector<uint8_t> build_datagram(const NetworkConfig& config, int link, uint8_t status, uint32_t frame_count,
                                    const std::vector<uint8_t>& payload);

// Preamble and SFD followed by the frame.
std::vector<uint8_t> wire_bytes(const std::vector<uint8_t>& frame);

// Known-answer text of the framing chain (CRC, scrambler, one-slot frames, line symbols, datagrams), kept in
// tests/cases so that testbenches can use it without the model.
std::string known_answers();

// Port occupancy of a frame: preamble, frame and inter-frame gap.
inline int wire_byte_times(const std::vector<uint8_t>& frame) {
  return kPreambleBytes + static_cast<int>(frame.size()) + kInterFrameGapBytes;
}

}  // namespace fsic
