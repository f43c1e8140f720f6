#include <cmath>
#include <cstdint>
#include <string>

#include "check.hpp"
#include "fsic/records.hpp"

#if FSIC_WITH_UNITS
#include "fsic/remodulator.hpp"

using namespace fsic;

namespace {

RemodParam ramp_record(uint16_t index, uint32_t phase, int32_t freq, int32_t rate) {
  RemodParam param;
  param.strobe = true;
  param.enable = true;
  param.index = index;
  param.tag = 0;
  param.delay_int = static_cast<uint16_t>(index + 40);
  param.phase = phase;
  param.freq = freq;
  param.rate = rate;
  param.gain_i = 9000;
  return param;
}

RemodOutput ask(Remodulator& unit, uint16_t index) {
  RemodRequest request;
  request.strobe = true;
  request.index = index;
  return unit.request(request, true);
}

// Wrapped difference of two 32-bit values
double wrapped(double value) {
  double error = std::fmod(value, 4294967296.0);
  if (error > 2147483648.0) error -= 4294967296.0;
  if (error < -2147483648.0) error += 4294967296.0;
  return error;
}

// Phase of the record extended to index + k, in exact arithmetic, against the accumulator
double phase_error(const RemodParam& record, int k, uint32_t accumulator) {
  const double exact = record.phase + double(record.freq) * k + double(record.rate) * k * k / 33554432.0;
  return wrapped(double(accumulator) - exact);
}

}  // namespace

// JUMPS
// Each jump is taken from the index that would have come next. It answers exactly 16 requests
// zero with late_event, and the request after them carries the record extended to its own index.
TEST(remodulator_realign_jumps) {
  const RemodParam record = ramp_record(1000, 0x9abcdef0u, 2684354, 524287);
  const int largest = 32767 - 300 - kRemodRealignRequests;
  const int jumps[] = {5580, -5580, 1, -1, largest, -largest - 2 * 300 - 2 * kRemodRealignRequests};
  for (int jump : jumps) {
    Remodulator unit(1, 1);
    unit.push_param(record);
    uint16_t index = 1000;
    for (int n = 0; n < 300; ++n) ask(unit, index++);
    index = static_cast<uint16_t>(index + jump);
    int blank = 0;
    for (int n = 0; n < 40; ++n) {
      const RemodOutput out = ask(unit, index);
      if (unit.realigning()) {
        ++blank;
        CHECK(out.sample.i == 0 && out.sample.q == 0 && out.late_event);
      }
      if (n == kRemodRealignRequests) {
        const int k = static_cast<int16_t>(index - record.index);
        CHECK_NEAR(phase_error(record, k, unit.phase_accumulator()), 0.0, 4096.0);
        const double frequency = record.freq + double(record.rate) * k / 16777216.0;
        CHECK_NEAR(wrapped(double(unit.frequency_accumulator() >> 24) - frequency), 0.0, 2.0);
      }
      ++index;
    }
    CHECK_EQ(blank, kRemodRealignRequests);
  }
}

// An activation away from its index re-aligns, one at its index loads the record at once.
TEST(remodulator_realign_activation) {
  Remodulator unit(1, 1);
  RemodParam record = ramp_record(1000, 0x12345678u, -1321528, -300000);
  unit.push_param(record);
  for (uint16_t index = 990; index < 1000; ++index) ask(unit, index);
  ask(unit, 1000);
  CHECK(!unit.realigning());
  record.index = 1200;
  unit.push_param(record);
  uint16_t index = 1001;
  while (index < 1205) ask(unit, index++);
  CHECK(!unit.realigning());
  record.index = 1300;
  unit.push_param(record);
  index = 1310;
  ask(unit, index++);
  CHECK(unit.realigning());
  for (int n = 1; n < kRemodRealignRequests; ++n) ask(unit, index++);
  ask(unit, index);
  CHECK(!unit.realigning());
  CHECK_NEAR(phase_error(record, index - 1300, unit.phase_accumulator()), 0.0, 4096.0);
}

// TWO JUMPS IN ONE RECORD
// The second re-alignment starts from the record, not from the phase that the first one loaded.
TEST(remodulator_realign_twice) {
  const RemodParam record = ramp_record(1000, 0x40000000u, 2684354, 200000);
  Remodulator unit(1, 1);
  unit.push_param(record);
  uint16_t index = 1000;
  for (int n = 0; n < 1000; ++n) ask(unit, index++);
  index += 1;
  for (int n = 0; n < 500; ++n) ask(unit, index++);
  index -= 1;
  for (int n = 0; n < kRemodRealignRequests; ++n) ask(unit, index++);
  ask(unit, index);
  CHECK(!unit.realigning());
  CHECK_NEAR(phase_error(record, index - record.index, unit.phase_accumulator()), 0.0, 4096.0);
}

// RECORD DUE DURING A RE-ALIGNMENT
// A record reached at its own index 1 to 16 requests after a jump ends the re-alignment and loads as usual.
TEST(remodulator_realign_record_due) {
  for (int due = 1; due <= kRemodRealignRequests; ++due) {
    Remodulator unit(1, 1);
    unit.push_param(ramp_record(1000, 0x10000000u, 1000000, 100000));
    uint16_t index = 1000;
    for (int n = 0; n < 200; ++n) ask(unit, index++);
    index += 3000;
    const RemodParam next = ramp_record(static_cast<uint16_t>(index + due), 0x76543210u, -500000, -7000);
    unit.push_param(next);
    for (int n = 0; n < due; ++n) ask(unit, index++);
    CHECK(unit.realigning());
    ask(unit, index++);
    CHECK(!unit.realigning());
    CHECK_EQ(unit.phase_accumulator(), next.phase);
    ask(unit, index);
    CHECK_EQ(unit.phase_accumulator(), next.phase + static_cast<uint32_t>(next.freq));
  }
}
#endif
