#include <cmath>
#include <cstdio>
#include <random>

#include "check.hpp"
#include "fsic/adc.hpp"
#include "fsic/records.hpp"

using namespace fsic;

TEST(adc_quantize) {
  bool clipped = false;
  CHECK_EQ(quantize(16.0 * 100.4, &clipped), 100);
  CHECK(!clipped);
  CHECK_EQ(quantize(-16.0 * 100.6, &clipped), -101);
  CHECK_EQ(quantize(40000.0, &clipped), 2047);
  CHECK(clipped);
  CHECK_EQ(quantize(-40000.0, &clipped), -2048);
  CHECK(clipped);
  const SampleRecord record = to_sample_record({-2048, 2047}, 77);
  CHECK_EQ(record.i, -32768);
  CHECK_EQ(record.q, 32752);
  CHECK_EQ(static_cast<int>(record.index), 77);
}

TEST(adc_lane_format) {
  // I = 0x123: D0 = I[11:6] = 000100, D1 = I[5:0] = 100011. Q = -1: D2 = D3 = 111111.
  const auto words = pack_lanes({0x123, -1});
  const char* expected_d0 = "000100";
  const char* expected_d1 = "100011";
  const char* expected_fco = "111000";
  for (int bit = 0; bit < kLaneBitsPerSample; ++bit) {
    CHECK_EQ(static_cast<int>((words[bit] >> 4) & 1), expected_fco[bit] - '0');
    CHECK_EQ(static_cast<int>(words[bit] & 1), expected_d0[bit] - '0');
    CHECK_EQ(static_cast<int>((words[bit] >> 1) & 1), expected_d1[bit] - '0');
    CHECK_EQ(static_cast<int>((words[bit] >> 2) & 1), 1);
    CHECK_EQ(static_cast<int>((words[bit] >> 3) & 1), 1);
  }

  // A broken frame pattern is refused
  auto broken = words;
  broken[3] |= 0x10;
  bool refused = false;
  try {
    unpack_lanes(broken);
  } catch (const std::exception&) {
    refused = true;
  }
  CHECK(refused);
}

TEST(adc_lane_round_trip) {
  std::mt19937 source(5);
  std::vector<AdcSample> samples = {{-2048, 2047}, {0, -1}, {1, -2048}};
  for (int n = 0; n < 2000; ++n)
    samples.push_back({static_cast<int16_t>(static_cast<int>(source() % 4096) - 2048), static_cast<int16_t>(static_cast<int>(source() % 4096) - 2048)});
  int mismatches = 0;
  for (const AdcSample& sample : samples) {
    const AdcSample back = unpack_lanes(pack_lanes(sample));
    mismatches += back.i != sample.i || back.q != sample.q;
  }
  CHECK_EQ(mismatches, 0);

  const std::string path = fsic_test::scratch_directory() + "/test_lanes.mem";
  write_lane_file(path, samples, "fsic_model_tests");
  const std::vector<AdcSample> read = read_lane_file(path);
  CHECK_EQ(read.size(), samples.size());
  mismatches = 0;
  for (size_t n = 0; n < std::min(read.size(), samples.size()); ++n) mismatches += read[n].i != samples[n].i || read[n].q != samples[n].q;
  CHECK_EQ(mismatches, 0);
  std::remove(path.c_str());
}

TEST(record_packing) {
  SampleRecord sample;
  sample.strobe = true;
  sample.index = 0xABCD;
  sample.i = -1;
  sample.q = 1;
  // 53 bits: 1, abcd, 3ffff, 00001
  const std::string hex = pack(sample);
  CHECK_EQ(hex.size(), 14u);
  CHECK_EQ(hex, std::string("1abcdffffc0001"));

  SymbolRecord symbol;
  symbol.strobe = true;
  symbol.tag = 0x0201;
  symbol.frame_slot = 3;
  symbol.pilot = true;
  symbol.soft_i = -7;
  symbol.soft_q = 7;
  symbol.hard_i = 1;
  symbol.hard_q = 0;
  symbol.locked = true;
  // 33 bits: 1 0201 3 1 9 7 1 0 1
  CHECK_EQ(pack(symbol), std::string("102013cbd"));
  CHECK_EQ(kSymbolRecordBits, 33);
  CHECK_EQ(sign_extend(0x3FFFF, 18), -1);
  CHECK_EQ(sign_extend(0x1FFFF, 18), 131071);
}

TEST(front_end_correction) {
  // Reset values: only the DC removal acts, so a zero-mean input passes almost unchanged
  FrontEndCorrection plain;
  const SampleRecord first = plain.step({100, -200}, 5);
  CHECK_EQ(first.i, 1600);
  CHECK_EQ(first.q, -3200);
  CHECK_EQ(static_cast<int>(first.index), 5);

  // A constant input decays with the 2^14-sample time constant
  FrontEndCorrection dc;
  SampleRecord out;
  for (int n = 0; n < 16384; ++n) out = dc.step({1000, -1000}, static_cast<uint16_t>(n));
  CHECK_NEAR(out.i, 16000.0 * std::exp(-1.0), 200.0);
  CHECK_NEAR(out.q, -16000.0 * std::exp(-1.0), 200.0);

  // Without DC removal, gain 2 saturates at the 18-bit range and rounds half up
  CorrectionSettings settings;
  settings.dc_removal = false;
  settings.gain = 0x2000;
  FrontEndCorrection doubled(settings);
  out = doubled.step({2047, -2048}, 0);
  CHECK_EQ(out.i, 65504);
  CHECK_EQ(out.q, -65536);
  settings.gain = 0xFFFF;
  FrontEndCorrection large(settings);
  out = large.step({2047, -2048}, 0);
  CHECK_EQ(out.i, 131071);
  CHECK_EQ(out.q, -131072);
  settings.gain = 0x0800;
  FrontEndCorrection half(settings);
  out = half.step({1, -1}, 0);
  CHECK_EQ(out.i, 8);
  CHECK_EQ(out.q, -8);

  // IQ correction adds (iq_gain Q + iq_phase I) / 2^15 to Q
  settings.gain = 0x1000;
  settings.iq_gain = 8192;
  settings.iq_phase = -16384;
  FrontEndCorrection skewed(settings);
  out = skewed.step({100, 200}, 0);
  CHECK_EQ(out.i, 1600);
  CHECK_EQ(out.q, 3200 + 800 - 800);
}
