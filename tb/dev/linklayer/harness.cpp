#include <algorithm>
#include <cstdarg>
#include <fstream>
#include <sstream>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vlink_layer.h"
#include "Vlink_layer___024root.h"
#include "fsic/sequences.hpp"
#include "verilated.h"

namespace {

// CLOCKS, IN PICOSECONDS
constexpr uint64_t kDspHalf = 6250;
constexpr uint64_t kEthHalf = 4000;
constexpr uint64_t kEth90Offset = 2000;
constexpr int kLinks = 4;
constexpr int kSymbolsPerSlot = 512;
constexpr int kPilotSymbols = 32;

// ADDRESSES
constexpr uint64_t kSourceMac = 0x020000000001ull;
constexpr uint64_t kDestinationMac = 0x020000000002ull;
constexpr uint32_t kSourceIp = 0xC0A80A01;
constexpr uint32_t kDestinationIp = 0xC0A80A02;
constexpr uint16_t kSourcePort = 5000;
constexpr uint16_t kDestinationPortBase = 6000;

// RGMII receive clock, slightly off the transmit clock
constexpr uint64_t kRxHalf = 3998;
constexpr int kArpReplyBytes = 8 + 60 + 4;

uint32_t crc32_update(uint32_t crc, uint8_t byte) {
  crc ^= byte;
  for (int bit = 0; bit < 8; ++bit) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  return crc;
}

uint32_t crc32(const std::vector<uint8_t>& bytes, size_t begin, size_t end) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = begin; i < end; ++i) crc = crc32_update(crc, bytes[i]);
  return ~crc;
}

struct Scrambler {
  uint16_t state;
  int next() {
    int out = ((state >> 14) ^ (state >> 13)) & 1;
    state = static_cast<uint16_t>(((state << 1) | out) & 0x7FFF);
    return out;
  }
};

struct Impairment {
  int start_errors = 0;        // frame-start pilot symbols with both bits wrong
  int start_single_errors = 0; // frame-start pilot symbols with the I bit wrong
  int unlock_symbol = -1;      // symbol of the frame sent with locked low
  int skip_symbol = -1;        // symbol of the frame left out
  bool flip_payload = false;
  bool flip_crc = false;
  bool bad_link = false;
  bool bad_length = false;
};

struct Frame {
  int index = 0;
  bool real = true;
  int slots = 1;
  uint32_t frame_count = 0;
  uint8_t status = 0;
  std::vector<uint8_t> payload;
  int64_t start_cycle = -1;     // dsp cycle of the last frame-start pilot symbol
  int64_t complete_cycle = -1;  // dsp cycle of the last data symbol
  int received = 0;
};

struct Symbol {
  uint16_t tag;
  uint8_t frame_slot;
  bool pilot;
  bool hard_i;
  bool hard_q;
  bool locked;
  int frame;
  bool start_end;
  bool last;
};

struct Link {
  int id = 0;
  int phase = 0;
  size_t next = 0;
  std::vector<Symbol> stream;
  std::vector<Frame> frames;
};

// Frame index gets slot_plan[index] slots.
void build_link(Link& link, const std::vector<int>& slot_plan, int first_frame_symbols,
                const std::map<int, Impairment>& impairments, std::mt19937& rng) {
  uint32_t slot_count = 5 * link.id + 3;
  const int frame_total = static_cast<int>(slot_plan.size());

  for (int index = 0; index < frame_total; ++index) {
    const int slots = slot_plan[index];
    const int payload_bytes = 120 * slots - 12;
    const int frame_symbols = slots * kSymbolsPerSlot;
    Impairment impairment;
    auto found = impairments.find(index);
    if (found != impairments.end()) impairment = found->second;

    Frame frame;
    frame.index = index;
    frame.real = index > 0 || first_frame_symbols >= frame_symbols;
    frame.slots = slots;
    frame.frame_count = 1000u * link.id + index;
    frame.payload.resize(payload_bytes);
    for (auto& byte : frame.payload) byte = static_cast<uint8_t>(rng());

    // Frame bytes
    std::vector<uint8_t> bytes;
    uint16_t length = static_cast<uint16_t>(payload_bytes + (impairment.bad_length ? 1 : 0));
    bytes.push_back(static_cast<uint8_t>(impairment.bad_link ? link.id + 4 : link.id));
    bytes.push_back(0);
    bytes.push_back(static_cast<uint8_t>(length >> 8));
    bytes.push_back(static_cast<uint8_t>(length));
    for (int shift = 24; shift >= 0; shift -= 8)
      bytes.push_back(static_cast<uint8_t>(frame.frame_count >> shift));
    bytes.insert(bytes.end(), frame.payload.begin(), frame.payload.end());
    uint32_t crc = crc32(bytes, 0, bytes.size());
    for (int shift = 0; shift < 32; shift += 8) bytes.push_back(static_cast<uint8_t>(crc >> shift));
    if (impairment.flip_payload) bytes[40] ^= 0x10;
    if (impairment.flip_crc) bytes[bytes.size() - 2] ^= 0x01;
    if (impairment.flip_payload) frame.payload[32] ^= 0x10;
    frame.status = static_cast<uint8_t>((impairment.flip_payload || impairment.flip_crc ? 1 : 0) |
                                        (impairment.bad_link || impairment.bad_length ? 2 : 0));

    // Symbols
    std::vector<Symbol> symbols;
    Scrambler scrambler{fsic::kScramblerSeed[link.id]};
    size_t bit_index = 0;
    auto data_bit = [&]() {
      int value = (bytes[bit_index / 8] >> (7 - bit_index % 8)) & 1;
      ++bit_index;
      return value;
    };
    for (int slot = 0; slot < slots; ++slot) {
      uint64_t pattern = slot == 0 ? fsic::kFrameStartPilot[link.id] : fsic::kRegularPilot[link.id];
      for (int position = 0; position < kSymbolsPerSlot; ++position) {
        Symbol symbol{};
        symbol.tag = static_cast<uint16_t>(position | ((slot_count & 127) << 9));
        symbol.frame_slot = static_cast<uint8_t>(slot);
        symbol.pilot = position < kPilotSymbols;
        symbol.locked = true;
        symbol.frame = index;
        if (symbol.pilot) {
          symbol.hard_i = (pattern >> (2 * position)) & 1;
          symbol.hard_q = (pattern >> (2 * position + 1)) & 1;
        } else {
          int bit_i = data_bit();
          int bit_q = data_bit();
          symbol.hard_i = bit_i ^ scrambler.next();
          symbol.hard_q = bit_q ^ scrambler.next();
        }
        symbol.start_end = slot == 0 && position == kPilotSymbols - 1;
        symbol.last = slot == slots - 1 && position == kSymbolsPerSlot - 1;
        symbols.push_back(symbol);
      }
      ++slot_count;
    }
    for (int error = 0; error < impairment.start_errors; ++error) {
      symbols[3 + 7 * error].hard_i ^= 1;
      symbols[3 + 7 * error].hard_q ^= 1;
    }
    for (int error = 0; error < impairment.start_single_errors; ++error) symbols[2 + 5 * error].hard_i ^= 1;
    if (impairment.unlock_symbol >= 0) symbols[impairment.unlock_symbol].locked = false;
    if (impairment.skip_symbol >= 0) symbols.erase(symbols.begin() + impairment.skip_symbol);

    if (index == 0 && first_frame_symbols < frame_symbols)
      symbols.erase(symbols.begin(), symbols.end() - first_frame_symbols);
    link.stream.insert(link.stream.end(), symbols.begin(), symbols.end());
    link.frames.push_back(frame);
  }
}

struct Datagram {
  int link;
  uint32_t frame_count;
  uint8_t status;
  uint64_t start_cycle;  // eth cycle of the first preamble byte
  uint64_t end_cycle;    // eth cycle after the last FCS byte
};

class Bench {
 public:
  std::string scenario;
  std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  std::unique_ptr<Vlink_layer> dut;
  std::vector<Link> links;
  std::mt19937 rng{12345};
  int slots = 1;
  int failures = 0;

  uint64_t time = 0;
  uint64_t dsp_cycle = 0;
  uint64_t eth_cycle = 0;
  bool dsp_reset = true;
  bool eth_reset = true;
  bool reset_request = false;
  bool symbols_running = true;

  std::array<int, kLinks> frame_ok{};
  std::array<int, kLinks> crc_error{};
  std::array<int, kLinks> overflow{};
  std::array<int, kLinks> sync_lost{};

  // RGMII receiver
  bool rise_enable = false;
  int rise_nibble = 0;
  bool in_frame = false;
  bool frame_error = false;
  std::vector<uint8_t> wire;
  uint64_t frame_start_cycle = 0;
  uint64_t last_end_cycle = 0;
  bool seen_frame = false;
  uint64_t enable_rises = 0;
  int cut_frames = 0;
  int txc_edges = 0;
  bool last_txc = false;
  std::vector<Datagram> datagrams;
  std::vector<std::vector<uint8_t>> raw_frames;
  uint64_t max_spacing_error = 0;
  double max_own_latency_us = 0;

  // RGMII transmitter of the PHY model and ARP replies seen
  struct RxFrame {
    uint64_t start_cycle;
    std::vector<uint8_t> bytes;
  };
  std::vector<RxFrame> rx_frames;
  size_t rx_frame = 0;
  size_t rx_byte = 0;
  uint64_t rx_cycle = 0;
  bool rx_reset = false;
  uint8_t rx_current = 0;
  bool rx_current_valid = false;
  struct ArpReply {
    uint64_t target_mac;
    uint32_t target_ip;
    uint64_t start_cycle;
  };
  std::vector<ArpReply> arp_replies;
  bool last_mac_idle = true;
  bool last_descriptor_valid = false;
  bool arp_since_datagram = false;

  std::function<void()> on_dsp_cycle = [] {};
  std::function<void()> on_eth_cycle = [] {};

  explicit Bench(std::string name) : scenario(std::move(name)) {
    dut.reset(new Vlink_layer{context.get()});
  }

  void fail(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    va_list arguments;
    va_start(arguments, format);
    std::printf("%s: FAIL ", scenario.c_str());
    std::vprintf(format, arguments);
    std::printf("\n");
    va_end(arguments);
    ++failures;
  }

  void drive_symbols() {
    for (int word = 0; word < 5; ++word) dut->symbols[word] = 0;
    for (auto& link : links) {
      if (!symbols_running || (dsp_cycle % 8) != static_cast<uint64_t>(link.phase) ||
          link.next >= link.stream.size())
        continue;
      const Symbol& symbol = link.stream[link.next++];
      Frame& frame = link.frames[symbol.frame];
      if (symbol.start_end) frame.start_cycle = static_cast<int64_t>(dsp_cycle);
      if (symbol.last) frame.complete_cycle = static_cast<int64_t>(dsp_cycle);
      uint64_t record = (1ull << 32) | (static_cast<uint64_t>(symbol.tag) << 16) |
                        (static_cast<uint64_t>(symbol.frame_slot) << 12) |
                        (static_cast<uint64_t>(symbol.pilot) << 11) |
                        (static_cast<uint64_t>(symbol.hard_i ? 0x9 : 0x7) << 7) |
                        (static_cast<uint64_t>(symbol.hard_q ? 0x9 : 0x7) << 3) |
                        (static_cast<uint64_t>(symbol.hard_i) << 2) |
                        (static_cast<uint64_t>(symbol.hard_q) << 1) | symbol.locked;
      for (int bit = 0; bit < 33; ++bit) {
        if (!((record >> bit) & 1)) continue;
        int position = 33 * link.id + bit;
        dut->symbols[position / 32] |= 1u << (position % 32);
      }
    }
  }

  void setup(int slot_count) {
    slots = slot_count;
    dut->slots_per_frame = slots;
    dut->source_mac = kSourceMac;
    dut->destination_mac = kDestinationMac;
    dut->source_ip = kSourceIp;
    dut->destination_ip = kDestinationIp;
    dut->source_port = kSourcePort;
    dut->destination_port_base = kDestinationPortBase;
    dut->rst_dsp = 1;
    dut->rst_eth_tx = 1;
    dut->reset_request = 0;
    dut->rst_eth_rx = 1;
    dut->clk_eth_rx = 0;
    dut->rx_local_mac = kSourceMac;
    dut->rx_local_ip = kSourceIp;
    dut->rgmii_rx_ctl = 0;
    dut->rgmii_rxd = 0;
    dut->clk_dsp = 0;
    dut->clk_eth_tx = 0;
    dut->clk_eth_tx_90 = 0;
    dut->eval();
  }

  void run_until(uint64_t end_dsp_cycle) {
    uint64_t next_dsp = kDspHalf;
    uint64_t next_eth = kEthHalf;
    uint64_t next_eth90 = kEth90Offset;
    uint64_t next_rx = kRxHalf + 777;
    while (dsp_cycle < end_dsp_cycle && failures < 20) {
      time = std::min({next_dsp, next_eth, next_eth90, next_rx});
      bool rx_edge = time == next_rx;
      if (rx_edge) {
        dut->clk_eth_rx = !dut->clk_eth_rx;
        next_rx += kRxHalf;
      }
      bool dsp_edge = time == next_dsp;
      bool eth_edge = time == next_eth;
      if (dsp_edge) {
        dut->clk_dsp = !dut->clk_dsp;
        next_dsp += kDspHalf;
      }
      if (eth_edge) {
        dut->clk_eth_tx = !dut->clk_eth_tx;
        next_eth += kEthHalf;
      }
      if (time == next_eth90) {
        dut->clk_eth_tx_90 = !dut->clk_eth_tx_90;
        next_eth90 += kEthHalf;
      }
      dut->eval();
      check_txc();

      if (dsp_edge && dut->clk_dsp) {
        ++dsp_cycle;
        for (int link = 0; link < kLinks; ++link) {
          frame_ok[link] += (dut->frame_ok >> link) & 1;
          crc_error[link] += (dut->crc_error >> link) & 1;
          overflow[link] += (dut->overflow >> link) & 1;
          sync_lost[link] += (dut->sync_lost >> link) & 1;
        }
        if (dsp_cycle == 20) dsp_reset = false;
        on_dsp_cycle();
        dut->rst_dsp = dsp_reset;
        drive_symbols();
      }
      if (eth_edge && dut->clk_eth_tx) {
        ++eth_cycle;
        check_ownership();
        check_arp_order();
        check_quiet();
        rise_enable = dut->rgmii_tx_ctl;
        rise_nibble = dut->rgmii_txd;
        if (eth_cycle == 30) eth_reset = false;
        on_eth_cycle();
        dut->rst_eth_tx = eth_reset;
        dut->reset_request = reset_request;
      }
      if (eth_edge && !dut->clk_eth_tx) receive_byte();
      if (rx_edge) drive_rx();
      dut->eval();
    }
  }

  // Quiet lets the host reset eth_tx, so it must wait for the whole gap at the pads.
  void check_quiet() {
    if (!dut->quiet) return;
    if (in_frame) fail("quiet while a datagram is on the wire");
    else if (seen_frame && eth_cycle - last_end_cycle < 12)
      fail("quiet %llu byte times after the last datagram, before the 12-byte gap",
           static_cast<unsigned long long>(eth_cycle - last_end_cycle));
  }

  // The MAC may only prepare or send a datagram from a half that its deframer records as
  // MAC-owned.
  void check_ownership() {
    auto* root = dut->rootp;
    if (dut->rst_eth_tx || root->link_layer__DOT__mac__DOT__core__DOT__state == 0 ||
        root->link_layer__DOT__mac__DOT__core__DOT__job_arp)
      return;
    int link = root->link_layer__DOT__mac__DOT__core__DOT__job_link;
    int half = root->link_layer__DOT__mac__DOT__core__DOT__job_buffer;
    const uint8_t owned[kLinks] = {
        root->link_layer__DOT__gen_deframer__BRA__0__KET____DOT__deframer__DOT__mac_owned,
        root->link_layer__DOT__gen_deframer__BRA__1__KET____DOT__deframer__DOT__mac_owned,
        root->link_layer__DOT__gen_deframer__BRA__2__KET____DOT__deframer__DOT__mac_owned,
        root->link_layer__DOT__gen_deframer__BRA__3__KET____DOT__deframer__DOT__mac_owned};
    if (!((owned[link] >> half) & 1))
      fail("MAC works on link %d half %d, which it does not own, at eth cycle %llu", link, half,
           static_cast<unsigned long long>(eth_cycle));
  }

  // PHY side: the low nibble and RX_DV are set up for the rising edge, the rest for the falling.
  void drive_rx() {
    if (dut->clk_eth_rx) {
      ++rx_cycle;
      if (rx_cycle == 20) rx_reset = false;
      dut->rst_eth_rx = rx_reset || rx_cycle < 20;
      dut->rgmii_rxd = rx_current >> 4;
      dut->rgmii_rx_ctl = rx_current_valid;
      return;
    }
    rx_current_valid = false;
    rx_current = 0;
    if (rx_frame < rx_frames.size() && rx_cycle >= rx_frames[rx_frame].start_cycle) {
      const auto& bytes = rx_frames[rx_frame].bytes;
      rx_current = bytes[rx_byte];
      rx_current_valid = true;
      if (++rx_byte == bytes.size()) {
        ++rx_frame;
        rx_byte = 0;
      }
    }
    dut->rgmii_rxd = rx_current & 0xF;
    dut->rgmii_rx_ctl = rx_current_valid;
  }

  void queue_arp_request(uint64_t start_cycle, uint64_t destination, uint64_t sender_mac, uint32_t sender_ip,
                         uint32_t target_ip, bool corrupt) {
    std::vector<uint8_t> frame;
    auto put = [&](uint64_t value, int bytes) {
      for (int i = bytes - 1; i >= 0; --i) frame.push_back(static_cast<uint8_t>(value >> (8 * i)));
    };
    put(destination, 6);
    put(sender_mac, 6);
    put(0x0806, 2);
    put(0x0001, 2);
    put(0x0800, 2);
    put(0x0604, 2);
    put(0x0001, 2);
    put(sender_mac, 6);
    put(sender_ip, 4);
    put(0, 6);
    put(target_ip, 4);
    frame.resize(60, 0);
    uint32_t fcs = crc32(frame, 0, frame.size());
    for (int shift = 0; shift < 32; shift += 8) frame.push_back(static_cast<uint8_t>(fcs >> shift));
    if (corrupt) frame[30] ^= 0x40;
    std::vector<uint8_t> wire_bytes(7, 0x55);
    wire_bytes.push_back(0xD5);
    wire_bytes.insert(wire_bytes.end(), frame.begin(), frame.end());
    rx_frames.push_back(RxFrame{start_cycle, wire_bytes});
  }

  void parse_arp_reply() {
    const size_t size = wire.size();
    if (size != static_cast<size_t>(kArpReplyBytes)) {
      fail("ARP reply of %zu bytes", size);
      return;
    }
    uint32_t fcs = wire[size - 4] | (wire[size - 3] << 8) | (wire[size - 2] << 16) |
                   (static_cast<uint32_t>(wire[size - 1]) << 24);
    if (crc32(wire, 8, size - 4) != fcs) fail("ARP reply FCS mismatch");
    uint64_t destination = (static_cast<uint64_t>(be(8, 2)) << 32) | be(10, 4);
    uint64_t source = (static_cast<uint64_t>(be(14, 2)) << 32) | be(16, 4);
    if (source != kSourceMac) fail("ARP reply source MAC");
    if (be(22, 4) != 0x00010800 || be(26, 4) != 0x06040002) fail("ARP reply fixed fields");
    uint64_t sender = (static_cast<uint64_t>(be(30, 2)) << 32) | be(32, 4);
    if (sender != kSourceMac || be(36, 4) != kSourceIp) fail("ARP reply sender fields");
    uint64_t target = (static_cast<uint64_t>(be(40, 2)) << 32) | be(42, 4);
    if (target != destination) fail("ARP reply target MAC differs from destination");
    for (size_t i = 50; i < 68; ++i)
      if (wire[i]) fail("ARP reply padding byte %zu is 0x%02x", i, wire[i]);
    if (std::getenv("HARNESS_TRACE"))
      std::printf("ARP reply to %012llx eth cycles %llu..\n", static_cast<unsigned long long>(target),
                  static_cast<unsigned long long>(frame_start_cycle));
    arp_replies.push_back(ArpReply{target, be(46, 4), frame_start_cycle});
  }

  // A management frame must not start while a data descriptor is waiting.
  void check_arp_order() {
    auto* root = dut->rootp;
    bool idle = root->link_layer__DOT__mac__DOT__core__DOT__state == 0;
    if (last_mac_idle && !idle && root->link_layer__DOT__mac__DOT__core__DOT__job_arp && last_descriptor_valid)
      fail("ARP reply started ahead of a waiting data frame at eth cycle %llu",
           static_cast<unsigned long long>(eth_cycle));
    last_mac_idle = idle;
    last_descriptor_valid = root->link_layer__DOT__mac_descriptor_valid;
  }

  void check_txc() {
    bool txc = dut->rgmii_txc;
    if (txc && !last_txc) {
      ++txc_edges;
      if (time % (2 * kEthHalf) != kEth90Offset)
        fail("TXC rising edge at %llu ps, not 90 degrees after the eth_tx clock",
             static_cast<unsigned long long>(time));
    }
    last_txc = txc;
  }

  // One byte per eth_tx cycle: low nibble and TX_EN on the rising edge, the rest on the falling.
  void receive_byte() {
    bool fall_control = dut->rgmii_tx_ctl;
    uint8_t byte = static_cast<uint8_t>(rise_nibble | (dut->rgmii_txd << 4));
    bool enable = rise_enable;
    bool error = rise_enable != fall_control;
    uint64_t cycle = eth_cycle;
    if (enable) {
      if (!in_frame) {
        in_frame = true;
        frame_error = false;
        wire.clear();
        frame_start_cycle = cycle;
        ++enable_rises;
        if (seen_frame && cycle - last_end_cycle < 12)
          fail("inter-frame gap of %llu byte times", static_cast<unsigned long long>(cycle - last_end_cycle));
      }
      wire.push_back(byte);
      frame_error |= error;
    } else {
      if (error) fail("TX_ER without TX_EN at eth cycle %llu", static_cast<unsigned long long>(cycle));
      if (byte != 0 && !dut->rst_eth_tx)
        fail("TXD %02x between datagrams at eth cycle %llu", byte, static_cast<unsigned long long>(cycle));
      if (in_frame) {
        in_frame = false;
        seen_frame = true;
        raw_frames.push_back(wire);
        if (frame_error)
          ++cut_frames;
        else if (wire.size() > 21 && be(20, 2) == 0x0806) {
          parse_arp_reply();
          arp_since_datagram = true;
        }
        else
          parse_datagram(cycle);
        last_end_cycle = cycle;
      }
    }
  }

  uint32_t be(size_t offset, int bytes) const {
    uint32_t value = 0;
    for (int i = 0; i < bytes; ++i) value = (value << 8) | wire[offset + i];
    return value;
  }

  void parse_datagram(uint64_t end_cycle) {
    const size_t size = wire.size();
    if (size < 8 + 64) {
      fail("runt frame of %zu bytes", size);
      return;
    }
    for (int i = 0; i < 7; ++i)
      if (wire[i] != 0x55) fail("preamble byte %d is 0x%02x", i, wire[i]);
    if (wire[7] != 0xD5) fail("SFD is 0x%02x", wire[7]);

    // FCS
    uint32_t fcs = wire[size - 4] | (wire[size - 3] << 8) | (wire[size - 2] << 16) |
                   (static_cast<uint32_t>(wire[size - 1]) << 24);
    if (crc32(wire, 8, size - 4) != fcs) fail("FCS mismatch");

    // Ethernet
    uint64_t destination = (static_cast<uint64_t>(be(8, 2)) << 32) | be(10, 4);
    uint64_t source = (static_cast<uint64_t>(be(14, 2)) << 32) | be(16, 4);
    if (destination != kDestinationMac || source != kSourceMac) fail("MAC addresses");
    if (be(20, 2) != 0x0800) fail("EtherType 0x%04x", be(20, 2));

    // IPv4
    const size_t ip = 22;
    uint32_t sum = 0;
    for (int word = 0; word < 10; ++word) sum += be(ip + 2 * word, 2);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    if (sum != 0xFFFF) fail("IPv4 header checksum");
    if (wire[ip] != 0x45 || wire[ip + 1] != 0) fail("IPv4 version, IHL or DSCP");
    uint32_t total_length = be(ip + 2, 2);
    if (total_length != size - 8 - 14 - 4) fail("IPv4 total length %u for %zu bytes", total_length, size);
    if (be(ip + 4, 2) != 0 || be(ip + 6, 2) != 0x4000) fail("IPv4 identification or flags");
    if (wire[ip + 8] != 64 || wire[ip + 9] != 17) fail("TTL or protocol");
    if (be(ip + 12, 4) != kSourceIp || be(ip + 16, 4) != kDestinationIp) fail("IP addresses");

    // UDP and receiver header
    const size_t udp = ip + 20;
    const size_t header = udp + 8;
    int link = wire[header];
    if (link >= kLinks) {
      fail("link %d in receiver header", link);
      return;
    }
    if (be(udp, 2) != kSourcePort || be(udp + 2, 2) != static_cast<uint32_t>(kDestinationPortBase + link)) fail("UDP ports");
    if (be(udp + 4, 2) != total_length - 20) fail("UDP length");
    if (be(udp + 6, 2) != 0) fail("UDP checksum not zero");
    uint8_t status = wire[header + 1];
    uint32_t length = be(header + 2, 2);
    uint32_t frame_count = be(header + 4, 4);
    if (size != 8 + 14 + 20 + 8 + 8 + length + 4) fail("frame size %zu for length %u", size, length);

    Frame* frame = nullptr;
    for (auto& candidate : links[link].frames)
      if (candidate.frame_count == frame_count) frame = &candidate;
    if (!frame || !frame->real) {
      fail("datagram for unknown frame %u of link %d", frame_count, link);
      return;
    }
    if (length != static_cast<uint32_t>(120 * frame->slots - 12))
      fail("link %d frame %d receiver header length %u, expected %d", link, frame->index, length,
           120 * frame->slots - 12);
    if (frame->received++) fail("frame %u of link %d sent twice", frame_count, link);
    if (status != frame->status) fail("link %d frame %d status %u, expected %u", link, frame->index, status, frame->status);
    if (!std::equal(frame->payload.begin(), frame->payload.end(), wire.begin() + header + 8))
      fail("link %d frame %d payload differs", link, frame->index);

    // Order and timing
    if (!datagrams.empty()) {
      const Datagram& previous = datagrams.back();
      const Frame* before = nullptr;
      for (auto& candidate : links[previous.link].frames)
        if (candidate.frame_count == previous.frame_count) before = &candidate;
      if (before->complete_cycle > frame->complete_cycle ||
          (before->complete_cycle == frame->complete_cycle && previous.link > link))
        fail("link %d frame %d sent after link %d frame %d, out of completion order", link, frame->index,
             previous.link, before->index);
      double previous_free = (previous.end_cycle + 12) * 2.0 * kEthHalf;
      double completed = frame->complete_cycle * 2.0 * kDspHalf;
      if (previous_free > completed && !arp_since_datagram) {
        uint64_t spacing = frame_start_cycle - previous.start_cycle;
        uint64_t expected = previous.end_cycle - previous.start_cycle + 12;
        max_spacing_error = std::max(max_spacing_error, spacing - expected);
      }
    }
    double header_time = (frame_start_cycle + 50) * 2.0 * kEthHalf;
    double ready_time = frame->complete_cycle * 2.0 * kDspHalf;
    if (seen_frame) ready_time = std::max(ready_time, (last_end_cycle + 12) * 2.0 * kEthHalf);
    arp_since_datagram = false;
    max_own_latency_us = std::max(max_own_latency_us, (header_time - ready_time) / 1e6);
    if (std::getenv("HARNESS_TRACE"))
      std::printf("datagram link %d frame %d eth cycles %llu..%llu\n", link, frame->index,
                  static_cast<unsigned long long>(frame_start_cycle), static_cast<unsigned long long>(end_cycle));
    datagrams.push_back(Datagram{link, frame_count, status, frame_start_cycle, end_cycle});
  }

  Frame& frame(int link, int index) { return links[link].frames[index]; }

  void expect_received(int link, int index, bool wanted) {
    const Frame& target = frame(link, index);
    if (wanted && target.received != 1)
      fail("link %d frame %d not received", link, index);
    if (!wanted && target.received)
      fail("link %d frame %d received but should have been lost", link, index);
  }

  void expect_events(const char* name, const std::array<int, kLinks>& counts, std::array<int, kLinks> wanted) {
    for (int link = 0; link < kLinks; ++link)
      if (counts[link] != wanted[link])
        fail("link %d %s events %d, expected %d", link, name, counts[link], wanted[link]);
  }

  uint64_t last_completion() const {
    int64_t last = 0;
    for (auto& link : links)
      for (auto& frame : link.frames) last = std::max(last, frame.complete_cycle);
    return static_cast<uint64_t>(last);
  }

  int finish() {
    std::printf("%s: %zu datagrams, %d cut, events ok/crc/overflow/sync_lost", scenario.c_str(), datagrams.size(),
                cut_frames);
    for (int link = 0; link < kLinks; ++link)
      std::printf(" [%d %d %d %d]", frame_ok[link], crc_error[link], overflow[link], sync_lost[link]);
    std::printf(", own latency max %.3f us, back-to-back spacing error max %llu\n", max_own_latency_us,
                static_cast<unsigned long long>(max_spacing_error));
    if (txc_edges == 0) fail("TXC never toggled");
    if (in_frame) fail("simulation ended inside a frame");
    std::printf("%s: %s\n", scenario.c_str(), failures ? "FAILED" : "passed");
    return failures ? 1 : 0;
  }
};

struct LinkPlan {
  int phase;
  int first_frame_symbols;
};

void build(Bench& bench, const std::vector<int>& slot_plan, int register_value,
           const std::array<LinkPlan, kLinks>& plans,
           const std::map<std::pair<int, int>, Impairment>& impairments = {}) {
  bench.setup(register_value);
  for (int id = 0; id < kLinks; ++id) {
    Link link;
    link.id = id;
    link.phase = plans[id].phase;
    std::map<int, Impairment> own;
    for (auto& [key, value] : impairments)
      if (key.first == id) own[key.second] = value;
    build_link(link, slot_plan, plans[id].first_frame_symbols, own, bench.rng);
    bench.links.push_back(std::move(link));
  }
}

void build(Bench& bench, int slots, int frames, const std::array<LinkPlan, kLinks>& plans,
           const std::map<std::pair<int, int>, Impairment>& impairments = {}) {
  build(bench, std::vector<int>(frames, slots), slots, plans, impairments);
}

uint64_t stream_cycles(const Bench& bench) {
  size_t longest = 0;
  for (auto& link : bench.links) longest = std::max(longest, link.stream.size());
  return 8 * longest + 200;
}

constexpr uint64_t kMicrosecond = 80;  // dsp cycles

// SCENARIOS

int scenario_basic() {
  Bench bench("basic");
  std::map<std::pair<int, int>, Impairment> impairments;
  impairments[{1, 2}].flip_payload = true;
  impairments[{2, 3}].bad_link = true;
  impairments[{3, 1}].flip_crc = true;
  impairments[{0, 4}].bad_length = true;
  build(bench, 2, 6, {{{0, 100}, {0, 100}, {3, 300}, {5, 700}}}, impairments);
  bench.run_until(stream_cycles(bench) + 50 * kMicrosecond);
  for (int link = 0; link < kLinks; ++link)
    for (int index = 1; index < 6; ++index) bench.expect_received(link, index, true);
  bench.expect_events("frame_ok", bench.frame_ok, {5, 4, 5, 4});
  bench.expect_events("crc_error", bench.crc_error, {0, 1, 0, 1});
  bench.expect_events("overflow", bench.overflow, {0, 0, 0, 0});
  bench.expect_events("sync_lost", bench.sync_lost, {0, 0, 0, 0});
  if (bench.max_own_latency_us > 2.4) bench.fail("latency %.3f us beyond 2.4 us", bench.max_own_latency_us);
  return bench.finish();
}

int scenario_full() {
  Bench bench("full");
  build(bench, 12, 3, {{{0, 40}, {1, 40}, {2, 40}, {3, 40}}});
  bench.run_until(stream_cycles(bench) + 60 * kMicrosecond);
  for (int link = 0; link < kLinks; ++link)
    for (int index = 1; index < 3; ++index) bench.expect_received(link, index, true);
  for (auto& datagram : bench.datagrams) {
    uint64_t wire_bytes = datagram.end_cycle - datagram.start_cycle + 12;
    if (wire_bytes != 1502) bench.fail("datagram takes %llu byte times", static_cast<unsigned long long>(wire_bytes));
  }
  if (bench.max_spacing_error != 0) bench.fail("back-to-back datagrams not at 1,502 byte times");
  if (bench.max_own_latency_us > 2.4) bench.fail("latency %.3f us beyond 2.4 us", bench.max_own_latency_us);
  return bench.finish();
}

// The slots-per-frame register changes after every frame start, through the out-of-range
// values 0 (read as 1) and 13 and 15 (read as 12). Every frame must keep sync and carry its own
// S. Frame 0 is a lead-in whose start falls in the dsp reset.
int scenario_slots() {
  Bench bench("slots");
  const std::vector<int> register_values = {2, 2, 0, 13, 1, 15, 3, 2};
  std::vector<int> slot_plan;
  for (int value : register_values) slot_plan.push_back(value == 0 ? 1 : std::min(value, 12));
  const int frames = static_cast<int>(slot_plan.size());
  build(bench, slot_plan, register_values[0], {{{0, 100}, {2, 100}, {4, 100}, {6, 100}}});
  int programmed = 1;
  bench.on_dsp_cycle = [&] {
    int64_t start = bench.frame(3, programmed).start_cycle;
    if (programmed + 1 < frames && start > 0 && bench.dsp_cycle == static_cast<uint64_t>(start) + 16)
      bench.dut->slots_per_frame = register_values[++programmed];
  };
  bench.run_until(stream_cycles(bench) + 60 * kMicrosecond);
  if (programmed != frames - 1) bench.fail("register changed %d times, expected %d", programmed - 1, frames - 2);
  for (int link = 0; link < kLinks; ++link)
    for (int index = 1; index < frames; ++index) bench.expect_received(link, index, true);
  bench.expect_events("frame_ok", bench.frame_ok, {frames - 1, frames - 1, frames - 1, frames - 1});
  bench.expect_events("crc_error", bench.crc_error, {0, 0, 0, 0});
  bench.expect_events("overflow", bench.overflow, {0, 0, 0, 0});
  bench.expect_events("sync_lost", bench.sync_lost, {0, 0, 0, 0});
  return bench.finish();
}

int scenario_sync() {
  Bench bench("sync");
  std::map<std::pair<int, int>, Impairment> impairments;
  impairments[{0, 1}].start_errors = 4;
  impairments[{0, 2}].start_errors = 5;
  impairments[{1, 2}].unlock_symbol = 200;
  impairments[{2, 2}].skip_symbol = 300;
  impairments[{3, 1}].start_single_errors = 5;
  build(bench, 1, 5, {{{0, 100}, {2, 150}, {4, 200}, {6, 250}}}, impairments);
  bench.run_until(stream_cycles(bench) + 20 * kMicrosecond);
  for (int link = 0; link < 3; ++link) {
    bench.expect_received(link, 1, true);
    bench.expect_received(link, 2, false);
  }
  bench.expect_received(3, 1, false);
  bench.expect_received(3, 2, true);
  for (int link = 0; link < kLinks; ++link)
    for (int index = 3; index < 5; ++index) bench.expect_received(link, index, true);
  bench.expect_events("frame_ok", bench.frame_ok, {3, 3, 3, 3});
  bench.expect_events("sync_lost", bench.sync_lost, {1, 1, 1, 0});
  bench.expect_events("overflow", bench.overflow, {0, 0, 0, 0});
  return bench.finish();
}

// Descriptors wait in the FIFO while the MAC holds off, then dsp is reset twice: once with
// both halves of every link owned by the MAC, once while a datagram is on the wire.
int scenario_dsp_reset() {
  Bench bench("dsp_reset");
  build(bench, 1, 9, {{{0, 200}, {2, 200}, {4, 300}, {6, 450}}});
  uint64_t first_reset = 0, second_reset = 0;
  bench.on_eth_cycle = [&] {
    if (bench.eth_cycle == 100) bench.reset_request = true;
    if (bench.frame(3, 4).complete_cycle > 0 && bench.dsp_cycle > static_cast<uint64_t>(bench.frame(3, 4).complete_cycle) + 100)
      bench.reset_request = false;
  };
  bench.on_dsp_cycle = [&] {
    int64_t after_second = bench.frame(3, 2).complete_cycle;
    if (!first_reset && after_second > 0 && bench.dsp_cycle == static_cast<uint64_t>(after_second) + 1000) {
      first_reset = bench.dsp_cycle;
      bench.dsp_reset = true;
    }
    // Release so that link 0 presents a symbol in the first cycle after the reset
    if (first_reset && bench.dsp_reset && bench.dsp_cycle >= first_reset + 300 && bench.dsp_cycle % 8 == 0 &&
        !second_reset)
      bench.dsp_reset = false;
    int64_t sixth = bench.frame(0, 6).complete_cycle;
    if (!second_reset && sixth > 0 && bench.dsp_cycle == static_cast<uint64_t>(sixth) + 30) {
      second_reset = bench.dsp_cycle;
      bench.dsp_reset = true;
    }
    if (second_reset && bench.dsp_reset && bench.dsp_cycle >= second_reset + 40 && bench.dsp_cycle % 8 == 0)
      bench.dsp_reset = false;
  };
  bench.run_until(stream_cycles(bench) + 20 * kMicrosecond);
  for (int link = 0; link < kLinks; ++link) {
    bench.expect_received(link, 1, true);
    bench.expect_received(link, 2, true);
    bench.expect_received(link, 3, false);
    bench.expect_received(link, 4, false);
    bench.expect_received(link, 8, true);
    if (bench.overflow[link] < 1) bench.fail("link %d shows no overflow with both halves owned", link);
  }
  bench.expect_received(0, 6, true);
  bench.expect_received(1, 6, true);
  bench.expect_received(2, 6, false);
  bench.expect_received(3, 6, false);
  bench.expect_received(0, 7, false);
  bench.expect_received(1, 7, false);
  bench.expect_received(2, 7, true);
  bench.expect_received(3, 7, true);
  bench.expect_events("sync_lost", bench.sync_lost, {0, 0, 0, 0});
  return bench.finish();
}

// A host reset of eth_tx, deferred until the datagram on the wire (link 1) has ended, with the
// next descriptor (link 0) waiting. Later the MAC holds off over two frames of every link, which overflows
// if the reset left any half owned.
int scenario_eth_reset() {
  Bench bench("eth_reset");
  build(bench, 1, 10, {{{0, 200}, {2, 200}, {4, 300}, {6, 450}}});
  uint64_t request_cycle = 0, reset_start = 0, reset_end_dsp = 0;
  uint64_t rises_at_request = 0;
  bool hold_started = false;
  bool hold_done = false;
  bench.on_eth_cycle = [&] {
    int64_t third = bench.frame(1, 3).complete_cycle;
    if (!request_cycle && third > 0 && bench.in_frame && bench.dsp_cycle > static_cast<uint64_t>(third)) {
      request_cycle = bench.eth_cycle;
      rises_at_request = bench.enable_rises;
      bench.reset_request = true;
    }
    if (request_cycle && !reset_start && bench.dut->quiet) {
      if (bench.in_frame || bench.enable_rises != rises_at_request)
        bench.fail("quiet while a datagram is on the wire or after a new one started");
      if (bench.eth_cycle - request_cycle > 1625 + 20) bench.fail("quiet later than the time-out");
      reset_start = bench.eth_cycle;
      bench.eth_reset = true;
      bench.reset_request = false;
      if (std::getenv("HARNESS_TRACE"))
        std::printf("request at eth cycle %llu, quiet at %llu\n", static_cast<unsigned long long>(request_cycle),
                    static_cast<unsigned long long>(reset_start));
    }
    if (reset_start && bench.eth_reset && bench.eth_cycle == reset_start + 40) {
      bench.eth_reset = false;
      reset_end_dsp = bench.dsp_cycle;
    }
    int64_t fourth = bench.frame(0, 4).complete_cycle;
    int64_t sixth = bench.frame(3, 6).complete_cycle;
    if (!hold_started && reset_end_dsp && fourth > 0 && bench.dsp_cycle > static_cast<uint64_t>(fourth) + 3000) {
      hold_started = true;
      bench.reset_request = true;
    }
    if (hold_started && !hold_done && sixth > 0 && bench.dsp_cycle > static_cast<uint64_t>(sixth) + 100) {
      bench.reset_request = false;
      hold_done = true;
    }
  };
  bench.run_until(stream_cycles(bench) + 20 * kMicrosecond);
  if (!reset_end_dsp) bench.fail("eth_tx reset never took place");
  if (!hold_done) bench.fail("hold-off never ended");
  bench.expect_received(1, 3, true);
  bench.expect_received(0, 3, false);
  for (int link = 0; link < kLinks; ++link) {
    bench.expect_received(link, 4, true);
    bench.expect_received(link, 5, true);
    bench.expect_received(link, 6, true);
    bench.expect_received(link, 7, false);
    bench.expect_received(link, 8, true);
    bench.expect_received(link, 9, true);
  }
  if (bench.cut_frames) bench.fail("a datagram was cut");
  bench.expect_events("overflow", bench.overflow, {1, 1, 1, 1});
  return bench.finish();
}

// eth_tx held in reset until two descriptors of every link wait in the deframers, then
// released through a train of short resets, each landing at a different point of the flush
// handshake. This is the sequence on which the ownership model fails if the handshake state
// machine is reset with eth_tx. A hold-off over two later frames then shows any leaked half.
int scenario_eth_reset_twice() {
  Bench bench("eth_reset_twice");
  build(bench, 1, 10, {{{0, 200}, {2, 200}, {4, 300}, {6, 450}}});
  uint64_t train_start = 0, train_end_dsp = 0;
  bool hold_started = false, hold_done = false;
  std::vector<uint64_t> gaps;
  for (uint64_t gap = 1; gap <= 40; ++gap) gaps.push_back(gap);
  std::vector<std::pair<uint64_t, uint64_t>> pulses;
  bench.on_eth_cycle = [&] {
    int64_t second = bench.frame(3, 2).complete_cycle;
    if (!train_start) {
      bench.eth_reset = bench.eth_cycle < 30 || bench.frame(0, 1).complete_cycle > 0;
      if (second > 0 && bench.dsp_cycle > static_cast<uint64_t>(second) + 20) {
        train_start = bench.eth_cycle;
        uint64_t at = train_start;
        for (uint64_t gap : gaps) {
          uint64_t width = 1 + gap % 3;
          pulses.push_back({at, at + width});
          at += width + gap;
        }
      }
    }
    if (train_start && !train_end_dsp) {
      bool active = false;
      for (auto& pulse : pulses) active |= bench.eth_cycle >= pulse.first && bench.eth_cycle < pulse.second;
      bench.eth_reset = active;
      if (bench.eth_cycle >= pulses.back().second) train_end_dsp = bench.dsp_cycle;
    }
    int64_t fifth = bench.frame(0, 5).complete_cycle;
    int64_t seventh = bench.frame(3, 7).complete_cycle;
    if (!hold_started && fifth > 0 && bench.dsp_cycle > static_cast<uint64_t>(fifth) + 3000) {
      hold_started = true;
      bench.reset_request = true;
    }
    if (hold_started && !hold_done && seventh > 0 && bench.dsp_cycle > static_cast<uint64_t>(seventh) + 100) {
      bench.reset_request = false;
      hold_done = true;
    }
  };
  bench.run_until(stream_cycles(bench) + 20 * kMicrosecond);
  if (!train_end_dsp || !hold_done) bench.fail("reset sequence did not complete");
  for (int link = 0; link < kLinks; ++link) {
    for (int index : {6, 7, 9}) bench.expect_received(link, index, true);
    bench.expect_received(link, 8, false);
  }
  if (bench.cut_frames) bench.fail("a datagram was cut");
  return bench.finish();
}

// eth_tx held in reset over several frames: two frames per link wait, the rest overflow.
int scenario_overflow() {
  Bench bench("overflow");
  build(bench, 1, 10, {{{0, 200}, {2, 200}, {4, 300}, {6, 450}}});
  uint64_t release_dsp = 0;
  bench.on_eth_cycle = [&] {
    bench.eth_reset = true;
    int64_t fourth = bench.frame(0, 4).complete_cycle;
    if (release_dsp || (fourth > 0 && bench.dsp_cycle > static_cast<uint64_t>(fourth) + 500)) {
      if (!release_dsp) release_dsp = bench.dsp_cycle;
      bench.eth_reset = false;
    }
  };
  bench.run_until(stream_cycles(bench) + 20 * kMicrosecond);
  for (int link = 0; link < kLinks; ++link) {
    int dropped = 0;
    for (auto& frame : bench.links[link].frames) {
      if (!frame.real) continue;
      if (frame.index <= 2)
        bench.expect_received(link, frame.index, true);
      else if (frame.start_cycle < static_cast<int64_t>(release_dsp)) {
        bench.expect_received(link, frame.index, false);
        ++dropped;
      } else if (frame.start_cycle > static_cast<int64_t>(release_dsp + 20 * kMicrosecond))
        bench.expect_received(link, frame.index, true);
    }
    if (bench.overflow[link] < dropped)
      bench.fail("link %d overflow events %d for %d dropped frames", link, bench.overflow[link], dropped);
  }
  return bench.finish();
}

// Built with a 300-cycle time-out: the datagram on the wire is cut with TX_ER.
int scenario_timeout() {
  Bench bench("timeout");
  build(bench, 4, 5, {{{0, 200}, {2, 200}, {4, 400}, {6, 600}}});
  uint64_t request_cycle = 0, reset_start = 0, reset_end_dsp = 0;
  bench.on_eth_cycle = [&] {
    int64_t second = bench.frame(0, 2).complete_cycle;
    if (!request_cycle && second > 0 && bench.in_frame && bench.dsp_cycle > static_cast<uint64_t>(second)) {
      request_cycle = bench.eth_cycle;
      bench.reset_request = true;
    }
    if (request_cycle && !reset_start && bench.dut->quiet) {
      if (bench.cut_frames != 1) bench.fail("quiet without a cut datagram");
      if (bench.eth_cycle - request_cycle > 300 + 20) bench.fail("quiet %llu cycles after the request",
                                                                 static_cast<unsigned long long>(bench.eth_cycle - request_cycle));
      if (std::getenv("HARNESS_TRACE"))
        std::printf("request at eth cycle %llu, quiet at %llu\n", static_cast<unsigned long long>(request_cycle),
                    static_cast<unsigned long long>(bench.eth_cycle));
      reset_start = bench.eth_cycle;
      bench.eth_reset = true;
      bench.reset_request = false;
    }
    if (reset_start && bench.eth_reset && bench.eth_cycle == reset_start + 40) {
      bench.eth_reset = false;
      reset_end_dsp = bench.dsp_cycle;
    }
  };
  bench.run_until(stream_cycles(bench) + 40 * kMicrosecond);
  if (!reset_end_dsp) bench.fail("eth_tx reset never took place");
  if (bench.cut_frames != 1) bench.fail("%d datagrams cut, expected 1", bench.cut_frames);
  bench.expect_received(0, 2, false);
  for (int link = 0; link < kLinks; ++link)
    for (int index = 3; index < 5; ++index) bench.expect_received(link, index, true);
  bench.expect_events("overflow", bench.overflow, {0, 0, 0, 0});
  return bench.finish();
}

// ARP requests on RGMII receive: answered, ignored or dropped, and never ahead of a waiting
// data frame.
int scenario_arp() {
  Bench bench("arp");
  build(bench, 1, 4, {{{0, 200}, {2, 200}, {4, 300}, {6, 450}}});
  const uint64_t broadcast = 0xFFFFFFFFFFFFull;
  struct Request {
    uint64_t start;
    uint64_t destination;
    uint64_t sender;
    uint32_t target;
    bool corrupt;
    bool answered;
  };
  const std::vector<Request> requests = {
      {3000, broadcast, 0x0A0000000001ull, kSourceIp, false, true},
      {4000, broadcast, 0x0A0000000002ull, kSourceIp + 1, false, false},
      {5000, broadcast, 0x0A0000000003ull, kSourceIp, true, false},
      {6000, kSourceMac, 0x0A0000000004ull, kSourceIp, false, true},
      {8830, broadcast, 0x0A0000000005ull, kSourceIp, false, true},
      {12000, broadcast, 0x0A0000000006ull, kSourceIp, false, true},
      {12084, broadcast, 0x0A0000000007ull, kSourceIp, false, true},
      {14000, broadcast, 0x0A0000000008ull, kSourceIp, false, false},
      {15000, broadcast, 0x0A0000000009ull, kSourceIp, false, true},
      {16010, broadcast, 0x0A000000000Aull, kSourceIp, false, true}};
  for (auto& request : requests)
    bench.queue_arp_request(request.start, request.destination, request.sender, 0x0A000000u + (request.sender & 0xFF),
                            request.target, request.corrupt);
  // The second eth_rx reset ends in the cycle in which a request starts.
  bench.on_eth_cycle = [&] {
    bench.rx_reset = (bench.rx_cycle >= 14030 && bench.rx_cycle < 14040) ||
                     (bench.rx_cycle >= 16000 && bench.rx_cycle < 16010);
  };
  bench.run_until(stream_cycles(bench) + 20 * kMicrosecond);
  for (auto& request : requests) {
    int replies = 0;
    for (auto& reply : bench.arp_replies)
      if (reply.target_mac == request.sender && reply.target_ip == 0x0A000000u + (request.sender & 0xFF)) ++replies;
    if (replies != (request.answered ? 1 : 0))
      bench.fail("request from %012llx answered %d times", static_cast<unsigned long long>(request.sender), replies);
  }
  for (int link = 0; link < kLinks; ++link)
    for (int index = 1; index < 4; ++index) bench.expect_received(link, index, true);
  if (bench.max_own_latency_us > 2.4) bench.fail("latency %.3f us beyond 2.4 us", bench.max_own_latency_us);
  std::printf("arp: %zu replies\n", bench.arp_replies.size());
  return bench.finish();
}

// The model's known answers: the line symbols of a one-slot frame per link must come out as
// exactly the model's datagram.
std::vector<uint8_t> from_hex(const std::string& text) {
  std::vector<uint8_t> bytes;
  for (size_t i = 0; i + 1 < text.size(); i += 2) bytes.push_back(static_cast<uint8_t>(std::stoul(text.substr(i, 2), nullptr, 16)));
  return bytes;
}

int scenario_known_answers(const std::string& path) {
  Bench bench("known_answers");
  std::ifstream file(path);
  if (!file) {
    bench.fail("cannot read %s", path.c_str());
    return bench.finish();
  }
  std::map<int, std::vector<uint8_t>> frames, symbols, expected;
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string kind, first, value;
    fields >> kind >> first >> value;
    if (kind == "crc32") {
      std::vector<uint8_t> data = from_hex(first);
      if (crc32(data, 0, data.size()) != std::stoul(value, nullptr, 16)) bench.fail("harness CRC-32 differs from the model");
      continue;
    }
    if (kind != "frame" && kind != "symbols" && kind != "datagram" && kind != "scrambler") {
      bench.fail("unparsed line: %s", line.c_str());
      continue;
    }
    int link = first.size() == 1 && first[0] >= '0' && first[0] < '0' + kLinks ? first[0] - '0' : -1;
    if (link < 0 || value.empty()) {
      bench.fail("unparsed line: %s", line.c_str());
      continue;
    }
    if (kind == "frame") frames[link] = from_hex(value);
    else if (kind == "symbols") symbols[link] = from_hex(value);
    else if (kind == "datagram") expected[link] = from_hex(value);
    else if (kind == "scrambler") {
      Scrambler scrambler{fsic::kScramblerSeed[link]};
      std::vector<uint8_t> reference = from_hex(value);
      for (size_t bit = 0; bit < 8 * reference.size(); ++bit)
        if (scrambler.next() != ((reference[bit / 8] >> (7 - bit % 8)) & 1)) {
          bench.fail("harness scrambler of link %d differs from the model at bit %zu", link, bit);
          break;
        }
    }
  }
  if (frames.size() != kLinks || symbols.size() != kLinks || expected.size() != kLinks) {
    bench.fail("known answers incomplete");
    return bench.finish();
  }

  bench.setup(1);
  for (int id = 0; id < kLinks; ++id) {
    Link link;
    link.id = id;
    link.phase = 2 * id;
    Frame frame;
    const auto& bytes = frames[id];
    frame.frame_count = (bytes[4] << 24) | (bytes[5] << 16) | (bytes[6] << 8) | bytes[7];
    frame.payload.assign(bytes.begin() + 8, bytes.end() - 4);
    link.frames.push_back(frame);
    for (int position = 0; position < kSymbolsPerSlot; ++position) {
      Symbol symbol{};
      int pair = (symbols[id][position / 4] >> (6 - 2 * (position % 4))) & 3;
      symbol.tag = static_cast<uint16_t>(position | ((7 * id) << 9));
      symbol.pilot = position < kPilotSymbols;
      symbol.hard_i = pair >> 1;
      symbol.hard_q = pair & 1;
      symbol.locked = true;
      symbol.start_end = position == kPilotSymbols - 1;
      symbol.last = position == kSymbolsPerSlot - 1;
      link.stream.push_back(symbol);
    }
    // Idle lead-in so that the frame starts after the reset
    link.next = 0;
    bench.links.push_back(std::move(link));
  }
  bench.symbols_running = false;
  bench.on_dsp_cycle = [&] { bench.symbols_running = bench.dsp_cycle > 100; };
  bench.run_until(stream_cycles(bench) + 200 + 20 * kMicrosecond);
  for (int link = 0; link < kLinks; ++link) bench.expect_received(link, 0, true);
  for (int link = 0; link < kLinks; ++link) {
    bool found = false;
    for (auto& raw : bench.raw_frames)
      if (raw.size() == expected[link].size() + 8 && std::equal(expected[link].begin(), expected[link].end(), raw.begin() + 8))
        found = true;
    if (!found) bench.fail("link %d datagram differs from the model's known answer", link);
  }
  return bench.finish();
}

}  // namespace

int main(int argc, char** argv) {
  const std::map<std::string, std::function<int()>> scenarios = {
      {"basic", scenario_basic}, {"full", scenario_full}, {"slots", scenario_slots}, {"sync", scenario_sync}, {"dsp_reset", scenario_dsp_reset},
      {"eth_reset", scenario_eth_reset},
      {"eth_reset_twice", scenario_eth_reset_twice}, {"overflow", scenario_overflow}, {"timeout", scenario_timeout}, {"arp", scenario_arp}};
  if (argc == 3 && std::string(argv[1]) == "known_answers") return scenario_known_answers(argv[2]);
  if (argc != 2 || !scenarios.count(argv[1])) {
    std::printf("usage: %s known_answers <file>, or %s <scenario>, one of:", argv[0], argv[0]);
    for (auto& entry : scenarios) std::printf(" %s", entry.first.c_str());
    std::printf("\n");
    return 2;
  }
  return scenarios.at(argv[1])();
}
