#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

import numpy as np

import rate_loops

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import gen_estimator_microcode as microcode  # noqa: E402

TURN = 1 << 32
ACCUMULATOR = 1 << 56
RATE_LSB = 40e6 ** 2 / 2 ** 56


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rate_code(rate_hz_s):
    return int(round(rate_hz_s / RATE_LSB))


# RECORD BOUNDARY
def boundary(frequency_hz, rate_hz_s, steps, stage):
    # noise-free track with no correction, records by the planned table, oscillator by its rule
    big_f = int(round(frequency_hz / 40e6 * TURN)) << 13
    rate = rate_code(rate_hz_s)
    theta, tau = 12345678, 100000
    worst_phase = worst_freq = 0
    previous = None
    for d in steps:
        if stage == 1:
            index = tau + 1024 + d
            phase = (theta + (big_f >> 3) + (rate >> 5) + d * (big_f >> 13)) % TURN
            freq = signed((big_f + (rate >> 1)) >> 13, 24)
        else:
            index = tau - 1024
            phase = (theta - (big_f >> 3) + (rate >> 5)) % TURN
            freq = signed((big_f - (rate >> 1)) >> 13, 24)
        if previous:
            last_index, running, last_freq = previous
            accumulator = (last_freq << 24) % ACCUMULATOR
            for _ in range(index - last_index):
                running = (running + signed(accumulator >> 24, 32)) % TURN
                accumulator = (accumulator + rate) % ACCUMULATOR
            worst_phase = max(worst_phase, abs(signed(phase - running, 32)))
            worst_freq = max(worst_freq, abs(freq - signed(accumulator >> 24, 32)))
        previous = (index, phase, freq)
        theta = (theta + (big_f >> 2) + (rate >> 3) + d * (big_f >> 13)) % TURN
        big_f += rate
        tau += 2048 + d
    return worst_phase, worst_freq


def boundaries():
    print("RECORD BOUNDARY, worst phase (units) and frequency (LSB) against the running accumulator")
    generator = random.Random(1)
    patterns = {"d = 0": [0] * 40, "d = +1": [1] * 40, "d = -1": [-1] * 40,
                "d random": [generator.choice((-1, 0, 1)) for _ in range(40)]}
    for stage in (1, 2):
        worst = (0, 0)
        for frequency in (25e3, -25e3, 0.0):
            for rate in (3000, -3000, 5000, -5000, 11642):
                for steps in patterns.values():
                    result = boundary(frequency, rate, steps, stage)
                    worst = (max(worst[0], result[0]), max(worst[1], result[1]))
        print(f"stage {stage}: {worst[0]} phase units, {worst[1]} LSB (bound 4,160 and 2)")
    clamp = (2 ** 23 - 1) << 13
    big_f = clamp - (1 << 17)
    rate = 2 ** 19 - 1
    print(f"stage 1 freq near the clamp, F = clamp - 2^17, R = 2^19 - 1: "
          f"{signed((big_f + (rate >> 1)) >> 13, 24)} (clamp {2 ** 23 - 1})")
    print(f"rate term of d over one slot, largest: {rate * (4096 + 1) / 2 ** 25:.1f} phase units")


# RATE SETTLING
def settling():
    print("RATE SETTLING after a step from 0 to 5,000 Hz/s, record rate within 3 sigma of its class")
    shifts = {"high": (1, 1, 14, 1), "middle": (1, 2, 14, 2), "low": (1, 8, 14, 2)}
    noise = {"high": 92.9, "middle": 140.4, "low": 171.3}
    acceleration = rate_loops.per_slot2(5000.0)
    for name, gain in shifts.items():
        _, _, rates = rate_loops.run(gain, lambda n: acceleration * n * n / 2, 60000)
        error = np.abs(np.array([rate_loops.hz_per_s(x) for x in rates]) - 5000.0)
        late = np.nonzero(error > 3 * noise[name])[0]
        slots = int(late[-1]) + 1 if len(late) else 0
        pole = max(abs(rate_loops.poles(gain)))
        print(f"{name:7s} largest pole {pole:.5f}, within {3 * noise[name]:.0f} Hz/s after "
              f"{slots} slots ({slots * rate_loops.SLOT:.2f} s)")


# RE-ALIGNMENT
def suppression_db(phase_rad):
    return -10 * math.log10(2 - 2 * math.cos(phase_rad))


def realignment():
    print("RE-ALIGNMENT, phase loaded 16 requests after the request whose k it used")
    for frequency in (25e3, 10e3):
        error = 2 * math.pi * frequency * 16 / 40e6
        print(f"{frequency / 1e3:.0f} kHz: {math.degrees(error):.2f} degrees, "
              f"suppression at most {suppression_db(error):.1f} dB")
    first = 1001
    error = 25e3 * first / 40e6 % 1
    print(f"second jump after a re-alignment at k = {first}, base already moved: "
          f"{error * 360:.1f} degrees at 25 kHz")


# TRACK STEP
def track_path():
    # executes today's program along one path, one cycle per word, a branch taking effect after
    # its delay slot, and the CORDIC already finished when the wait is reached
    # the assembler puts a nop into every delay slot that no "+" line fills
    words, labels, slot_open = [], {}, False
    for line in microcode.program():
        line = line.strip()
        fills = line.startswith("+")
        if slot_open and not fills:
            words.append("nop")
        slot_open = False
        if line.endswith(":"):
            labels[line[:-1]] = len(words)
            continue
        words.append(line.lstrip("+ ").strip())
        slot_open = any(part.strip().startswith("br ") for part in line.split("|"))

    def cycles(taken, stop):
        pc, count, pending = labels["track"], 0, None
        while count < 2000:
            word = words[pc]
            count += 1
            if stop in word:
                return count
            following = pc + 1 if pending is None else pending
            pending = None
            for part in (item.strip() for item in word.split("|")):
                if part.startswith("br "):
                    _, condition, target = part.split()
                    if condition == "always" or taken.get(target, taken.get(condition, False)):
                        pending = labels[target]
            pc = following
        raise SystemExit("track path did not reach " + stop)

    assembled = len(microcode.assemble(microcode.program())[0])
    print(f"TRACK STEP, today's program of {assembled} words, cycles from the first word")
    print(f"normal update, low class, to the CORDIC wait: {cycles({}, 'br cbusy vector_wait')}")
    for name, taken in (("high", {"high": True}), ("middle", {"middle": True}), ("low", {})):
        print(f"normal update, {name} class, to the stage 1 record: {cycles(taken, 'ld emit1')}")
    print(f"restart at the first measurement, to the stage 1 record: {cycles({'firstmeas': True}, 'ld emit1')}")
    print(f"restart budget for a 96-sample step: {508 - 2 * 96} cycles")


if __name__ == "__main__":
    boundaries()
    settling()
    realignment()
    track_path()
