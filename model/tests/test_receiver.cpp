#include <cmath>

#include "check.hpp"
#include "fsic/receiver.hpp"

using namespace fsic;

TEST(reference_receiver_noiseless) {
  Scenario s;
  s.name = "clean";
  s.slots = 2;
  s.frames = 2;
  s.noise = false;
  s.links[1].present = true;
  s.links[1].delay_us = 3.3;
  s.links[1].doppler_hz = -7000.0;
  s.links[1].first_frame_count = 41;
  const ChannelOutput channel = run_channel(s);
  const ReceiverConfig config = receiver_config(s);
  const ReceiverRun run = run_reference_receiver(channel, config);
  const Measurement m = measure(channel, run, config);
  for (int pass = 0; pass < kPasses; ++pass) {
    CHECK_EQ(m.ser[pass][1].errors, 0);
    CHECK_EQ(m.ser[pass][1].symbols, 2 * 2 * 480);
  }
  CHECK_EQ(static_cast<int>(m.frames.size()), 2);
  for (size_t f = 0; f < m.frames.size(); ++f) {
    CHECK_EQ(static_cast<int>(m.frames[f].status), 0);
    CHECK_EQ(m.frames[f].frame_count, 41u + f);
    CHECK(m.frames[f].payload_matches);
    CHECK(m.frames[f].latency_us > 130.0 && m.frames[f].latency_us < 500.0);
  }
  CHECK(run.notes.empty());
}

TEST(reference_receiver_one_slot_frames) {
  // A frame of one slot is shorter than the release lag, so each record must still pair with its own frame.
  Scenario s;
  s.name = "one_slot";
  s.slots = 1;
  s.frames = 4;
  s.noise = false;
  s.links[2].present = true;
  s.links[2].delay_us = 7.7;
  s.links[2].doppler_hz = 4000.0;
  s.links[2].first_frame_count = 900;
  const ChannelOutput channel = run_channel(s);
  const ReceiverConfig config = receiver_config(s);
  const Measurement m = measure(channel, run_reference_receiver(channel, config), config);
  for (int pass = 0; pass < kPasses; ++pass) {
    CHECK_EQ(m.ser[pass][2].errors, 0);
    CHECK_EQ(m.ser[pass][2].symbols, 4 * 480);
  }
  int paired = 0;
  for (const FrameResult& frame : m.frames) {
    if (frame.tx_frame < 0) continue;
    CHECK_EQ(static_cast<int64_t>(frame.frame_count), 900 + frame.tx_frame);
    CHECK(frame.payload_matches);
    ++paired;
  }
  CHECK_EQ(paired, 4);
}

TEST(reference_pilot_only_suppression) {
  Scenario s;
  s.name = "pilot_only";
  s.slots = 1;
  s.frames = 2;
  s.pilot_only = true;
  s.esn0_db = 16.0;
  const double levels[4] = {0.0, -6.0, -12.0, -18.0};
  for (int k = 0; k < kLinks; ++k) {
    s.links[k].present = true;
    s.links[k].level_db = levels[k];
    s.links[k].delay_us = 2.0 + 11.1 * k;
    s.links[k].doppler_hz = 5000.0 * (k - 1.5);
  }
  const ChannelOutput channel = run_channel(s);
  const ReceiverConfig config = receiver_config(s);
  const Measurement m = measure(channel, run_reference_receiver(channel, config), config);
  for (int stage = 0; stage < kStages; ++stage)
    for (int k = 0; k < kLinks; ++k) {
      CHECK(m.suppression_valid[stage][k]);
      CHECK(m.suppression_db[stage][k] >= 33.0);
    }
}

TEST(port_queue) {
  // Four full-size frames completing together leave 1,502 byte times apart, in link order.
  ReceiverConfig config;
  std::vector<FrameResult> frames;
  const std::vector<uint8_t> payload(payload_bytes(12), 0);
  for (int k : {3, 1, 0, 2}) {
    FrameResult frame;
    frame.link = k;
    frame.complete_time = 400000;
    frame.last_symbol_sample = 400000 - 7600;
    frame.datagram = build_datagram(config.network, k, 0, 0, payload);
    frames.push_back(frame);
  }
  schedule_port(frames, config);
  for (int k = 0; k < kLinks; ++k) {
    CHECK_EQ(frames[k].link, k);
    CHECK_NEAR(frames[k].latency_us, 190.0 + config.mac_start_us + 0.4 + k * 12.016, 1e-6);
  }
  CHECK_NEAR(frames[3].latency_us - frames[0].latency_us, 36.048, 1e-6);
}

#if FSIC_WITH_UNITS
TEST(units_clean_link) {
  // The unit models acquire a clean link and deliver its frames intact once acquired.
  Scenario s = parse_scenario("seed 6\nslots 2\nframes 60\nnoise 0\nlink 2 level_db 0 delay_us 12.3 doppler_hz -14000\n", "units_clean");
  const ChannelOutput channel = run_channel(s);
  const ReceiverConfig config = receiver_config(s);
  const ReceiverRun run = run_receiver("units", channel, config);
  const Measurement m = measure(channel, run, config);
  CHECK(run.acquired_us[2] > 0.0);
  CHECK(m.frames_sent[2] >= 3);
  CHECK_EQ(m.ser[2][2].errors, 0);
  for (const FrameResult& frame : m.frames) {
    if (frame.tx_frame < 0) continue;
    CHECK_EQ(static_cast<int>(frame.status), 0);
    CHECK(frame.payload_matches);
    CHECK(frame.latency_us < 500.0);
  }
}
#endif
