#include "fsic/datagram.hpp"

#include <cstdio>
#include <stdexcept>

#include "fsic/crc.hpp"
#include "fsic/frame.hpp"
#include "fsic/scrambler.hpp"

namespace fsic {

namespace {

void put16(std::vector<uint8_t>& out, uint32_t value) {
  out.push_back(static_cast<uint8_t>(value >> 8));
  out.push_back(static_cast<uint8_t>(value));
}

void put32(std::vector<uint8_t>& out, uint32_t value) {
  put16(out, value >> 16);
  put16(out, value & 0xFFFF);
}

}  // namespace

uint16_t ipv4_checksum(const uint8_t* header, int length) {
  uint32_t sum = 0;
  for (int k = 0; k + 1 < length; k += 2) sum += (uint32_t{header[k]} << 8) | header[k + 1];
  if (length & 1) sum += uint32_t{header[length - 1]} << 8;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return static_cast<uint16_t>(~sum);
}

std::vector<uint8_t> receiver_payload(int link, uint8_t status, uint32_t frame_count,
                                      const std::vector<uint8_t>& payload) {
  std::vector<uint8_t> out;
  out.reserve(8 + payload.size());
  out.push_back(static_cast<uint8_t>(link));
  out.push_back(status);
  put16(out, static_cast<uint32_t>(payload.size()));
  put32(out, frame_count);
  out.insert(out.end(), payload.begin(), payload.end());
  return out;
}

std::vector<uint8_t> build_datagram(const NetworkConfig& config, int link, uint8_t status, uint32_t frame_count,
                                    const std::vector<uint8_t>& payload) {
  const std::vector<uint8_t> udp_payload = receiver_payload(link, status, frame_count, payload);
  const int udp_length = kUdpHeaderBytes + static_cast<int>(udp_payload.size());
  const int ip_length = kIpv4HeaderBytes + udp_length;
  if (ip_length > 1500) throw std::invalid_argument("build_datagram: exceeds the 1,500-byte MTU");

  std::vector<uint8_t> frame;
  frame.reserve(kEthernetHeaderBytes + ip_length + kFcsBytes);

  // ETHERNET II
  frame.insert(frame.end(), config.destination_mac.begin(), config.destination_mac.end());
  frame.insert(frame.end(), config.source_mac.begin(), config.source_mac.end());
  put16(frame, 0x0800);

  // IPV4
  const size_t ip_start = frame.size();
  frame.push_back(0x45);
  frame.push_back(0x00);
  put16(frame, ip_length);
  put16(frame, config.identification);
  put16(frame, 0x4000);  // DF, no fragment offset
  frame.push_back(config.ttl);
  frame.push_back(17);
  put16(frame, 0);
  put32(frame, config.source_ip);
  put32(frame, config.destination_ip);
  const uint16_t checksum = ipv4_checksum(frame.data() + ip_start, kIpv4HeaderBytes);
  frame[ip_start + 10] = static_cast<uint8_t>(checksum >> 8);
  frame[ip_start + 11] = static_cast<uint8_t>(checksum);

  // UDP
  put16(frame, config.source_port);
  put16(frame, static_cast<uint16_t>(config.destination_port_base + link));
  put16(frame, udp_length);
  put16(frame, 0);

  frame.insert(frame.end(), udp_payload.begin(), udp_payload.end());

  // The shortest frame (one slot) is well above the 60-byte minimum, so no padding is built.
  if (frame.size() < 60) throw std::invalid_argument("build_datagram: below the 60-byte minimum");
  append_crc32(frame);
  return frame;
}

std::vector<uint8_t> wire_bytes(const std::vector<uint8_t>& frame) {
  std::vector<uint8_t> out(7, 0x55);
  out.push_back(0xD5);
  out.insert(out.end(), frame.begin(), frame.end());
  return out;
}

std::string known_answers() {
  std::string text = "# link, then the value in hex; symbols are two bits each, I bit first, symbol 0 leftmost\n";
  char line[64];
  auto hex = [](const std::vector<uint8_t>& bytes) {
    std::string out;
    char pair[3];
    for (uint8_t byte : bytes) {
      std::snprintf(pair, sizeof pair, "%02x", byte);
      out += pair;
    }
    return out;
  };

  const std::vector<uint8_t> digits = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
  std::snprintf(line, sizeof line, "crc32 313233343536373839 %08x\n", crc32(digits));
  text += line;

  NetworkConfig config;
  for (int link = 0; link < 4; ++link) {
    // SCRAMBLER
    Scrambler scrambler(scrambler_seed(link));
    std::vector<uint8_t> bits(8, 0);
    for (int n = 0; n < 64; ++n) bits[n / 8] = static_cast<uint8_t>((bits[n / 8] << 1) | scrambler.next());
    text += "scrambler " + std::to_string(link) + " " + hex(bits) + "\n";

    // ONE-SLOT FRAME
    std::vector<uint8_t> payload(payload_bytes(1));
    for (size_t k = 0; k < payload.size(); ++k) payload[k] = static_cast<uint8_t>(k * 7 + link);
    const std::vector<uint8_t> data = build_frame_data(link, 0x01000000u * static_cast<uint32_t>(link) + 5, payload, 1);
    text += "frame " + std::to_string(link) + " " + hex(data) + "\n";

    const std::vector<LineSymbol> symbols = frame_symbols(link, data, 1);
    std::vector<uint8_t> packed(symbols.size() / 4, 0);
    for (size_t m = 0; m < symbols.size(); ++m)
      packed[m / 4] = static_cast<uint8_t>((packed[m / 4] << 2) | (symbols[m].bit_i << 1) | symbols[m].bit_q);
    text += "symbols " + std::to_string(link) + " " + hex(packed) + "\n";

    const std::vector<uint8_t> payload_only(data.begin() + 8, data.end() - 4);
    text += "datagram " + std::to_string(link) + " " + hex(build_datagram(config, link, 0, parse_header(data).frame_count, payload_only)) + "\n";
  }
  return text;
}

}  // namespace fsic
