#!/usr/bin/env python3
import argparse
import cmath
import itertools
import math
import sys

import numpy as np

SAMPLE_RATE = 40e6
SLOT = 2048 / SAMPLE_RATE                 # seconds per track update
RATE_LSB = SAMPLE_RATE ** 2 / 2 ** 56     # Hz/s per LSB of the rate field
RATE_CLAMP = 2 ** 19 - 1                  # LSB
OUTLIER_GATE = 22.5                       # degrees
# The phase detector is the CORDIC angle, whose gain is exactly one, so the margins cover only the
# loop's own dynamics and no detector gain spread.
MARGIN_RULE = (25.0, 6.0)                 # degrees, dB
ALLOWANCE = 1.4                           # percent, gain and phase together

# Current gains as shifts: phase 2^-p, frequency 2^-q of the error per slot, gain 2^-g
CURRENT = {"high": (1, 1, None, 1), "middle": (1, 2, None, 2), "low": (2, 5, None, 2)}
CLASS_SNR = {"high": 16.0, "middle": 12.0, "low": 10.0}

# Ripple of the pilot-only scenarios, one tuple per link: phase degrees, gain dB, period ms
RIPPLES = ((4, 0.3, 1.7), (3, 0.4, 2.3), (5, 0.2, 1.1), (2, 0.5, 2.9))

# Other terms of link 3 at stage 1 in the pilot-only scenario, dB below the link
OTHER_TERMS_DB = {"phase slope within the slot": 40.5, "pulse span and rounding": 39.8, "timing": 46.7}


def transition(order):
    if order == 3:
        return np.array([[1.0, 1.0, 0.5], [0.0, 1.0, 1.0], [0.0, 0.0, 1.0]])
    return np.array([[1.0, 1.0], [0.0, 1.0]])


def gains(shifts):
    p, q, s, _ = shifts
    vector = [2.0 ** -p, 2.0 ** -q]
    if s is not None:
        vector.append(2.0 ** -s)
    return np.array(vector)


def measurement_variance(snr_db):
    return 1.0 / (64 * 10 ** (snr_db / 10))


def covariance(shifts, variance):
    # steady state of the fixed-gain filter, posterior
    k = gains(shifts)
    f = transition(len(k))
    h = np.zeros(len(k))
    h[0] = 1
    update = np.eye(len(k)) - np.outer(k, h)
    if max(abs(poles(shifts))) >= 1:
        return np.full((len(k), len(k)), math.inf)
    posterior = np.zeros((len(k), len(k)))
    for _ in range(3000):
        prior = f @ posterior @ f.T
        posterior = update @ prior @ update.T + np.outer(k, k) * variance
    return posterior


def extrapolate(order, slots):
    vector = [1.0, slots, slots * slots / 2]
    return np.array(vector[:order])


def poles(shifts):
    k = gains(shifts)
    f = transition(len(k))
    h = np.zeros(len(k))
    h[0] = 1
    return np.linalg.eigvals((np.eye(len(k)) - np.outer(k, h)) @ f)


def margins(shifts):
    # open loop from the measurement error to the predicted phase, L = H (zI - F)^-1 F K
    k = gains(shifts)
    f = transition(len(k))
    h = np.zeros(len(k))
    h[0] = 1
    phase_margin = gain_margin = None
    previous = None
    for w in np.logspace(-4, math.log10(math.pi), 6000):
        z = cmath.exp(1j * w)
        value = complex(h @ np.linalg.solve(z * np.eye(len(k)) - f, f @ k))
        angle = math.degrees(cmath.phase(value))
        if phase_margin is None and abs(value) < 1:
            phase_margin = 180 + angle
        if previous is not None and previous < -90 and angle > 90 and gain_margin is None:
            gain_margin = -20 * math.log10(abs(value))
        previous = angle
    if gain_margin is None:
        value = complex(h @ np.linalg.solve(-np.eye(len(k)) - f, f @ k))
        gain_margin = -20 * math.log10(abs(value))
    return phase_margin, gain_margin


def run(shifts, truth, slots):
    # noise-free track of a true phase sequence, returns stage 2 and stage 1 errors and the rate state
    k = gains(shifts)
    f = transition(len(k))
    state = np.zeros(len(k))
    state[0] = truth(0)
    state[1] = truth(1) - truth(0)
    stage2, stage1, rates = [], [], []
    for n in range(1, slots):
        state = f @ state
        error = truth(n) - state[0]
        state = state + k * error
        stage2.append(truth(n) - state[0])
        stage1.append(truth(n + 1) - extrapolate(len(k), 1) @ state)
        rates.append(state[2] if len(k) == 3 else 0.0)
    return np.array(stage2), np.array(stage1), np.array(rates)


def hz_per_s(rate):
    return rate / (2 * math.pi * SLOT * SLOT)


def per_slot2(rate_hz_s):
    return 2 * math.pi * rate_hz_s * SLOT * SLOT


def ramp(shifts, rate_hz_s):
    acceleration = per_slot2(rate_hz_s)
    stage2, stage1, _ = run(shifts, lambda n: acceleration * n * n / 2, 6000)
    return math.degrees(abs(stage2[-1])), math.degrees(abs(stage1[-1]))


def rate_step(shifts, rate_hz_s, reverse=False):
    # the track starts with the right phase and frequency and no rate, or reverses in steady state
    acceleration = per_slot2(rate_hz_s)
    if reverse:
        start = 3000

        def truth(n):
            if n <= start:
                return acceleration * n * n / 2
            m = n - start
            return acceleration * (start * start / 2 + start * m) - acceleration * m * m / 2
    else:
        start = 0

        def truth(n):
            return acceleration * n * n / 2

    stage2, stage1, rates = run(shifts, truth, start + 4000)
    window = slice(max(start - 1, 0), None)
    peak = max(np.max(np.abs(stage1[window])), np.max(np.abs(stage2[window])))
    settle = 0
    for n in range(len(stage1) - 1, max(start - 1, 0) - 1, -1):
        if abs(stage1[n]) > math.radians(0.1):
            settle = n + 1 - start
            break
    overshoot = np.max(np.abs(rates[window])) / abs(acceleration) if len(gains(shifts)) == 3 else 0.0
    return math.degrees(peak), settle, overshoot


def responses(shifts, w):
    # truth to record at frequency w (rad per slot): stage 1 and stage 2 error gains of the phase
    # track, and of the first-order gain loop
    k = gains(shifts)
    f = transition(len(k))
    h = np.zeros(len(k))
    h[0] = 1
    a = (np.eye(len(k)) - np.outer(k, h)) @ f
    z = cmath.exp(1j * w)
    posterior = np.linalg.solve(np.eye(len(k)) - a / z, k.astype(complex))
    phase2 = 1 - complex(h @ posterior)
    phase1 = z - complex(extrapolate(len(k), 1) @ posterior)
    g = 2.0 ** -shifts[3]
    loop = g / (1 - (1 - g) / z)
    return abs(phase1), abs(phase2), abs(z - loop), abs(1 - loop)


def ripple_error(shifts, ripple):
    # rms record errors (stage 1, stage 2) for a sinusoidal phase and gain ripple, percent each.
    # The stage 1 gain is that of the slot before its own, since the gain is not predicted.
    phase_deg, gain_db, period_ms = ripple
    w = 2 * math.pi * SLOT / (period_ms * 1e-3)
    phase1, phase2, gain1, gain2 = responses(shifts, w)
    amplitude = 100 * math.radians(phase_deg) / math.sqrt(2)
    depth = 100 * (10 ** (gain_db / 20) - 1) / math.sqrt(2)
    return [amplitude * phase1, amplitude * phase2], [depth * gain1, depth * gain2]


def noise(shifts, snr_db):
    # rms record noise: phase (stage 1, stage 2) and gain in percent, frequency Hz, rate Hz/s
    variance = measurement_variance(snr_db)
    posterior = covariance(shifts, variance)
    order = len(gains(shifts))
    one = extrapolate(order, 1)
    stage1 = 100 * math.sqrt(one @ posterior @ one)
    stage2 = 100 * math.sqrt(posterior[0, 0])
    g = 2.0 ** -shifts[3]
    gain2 = 100 * math.sqrt(g / (2 - g) * variance)
    # a first-order filter one slot older adds one measurement's worth of drift, none for noise alone
    frequency = math.sqrt(posterior[1, 1]) / (2 * math.pi * SLOT)
    rate = hz_per_s(math.sqrt(posterior[2, 2])) if order == 3 else 0.0
    return stage1, stage2, gain2, frequency, rate, posterior


def combined(a, b):
    return math.sqrt(a * a + b * b)


def worst_scenario(shifts, snr_db):
    stage1, stage2, gain, _, _, _ = noise(shifts, snr_db)
    worst = 0.0
    for ripple in RIPPLES:
        phase_r, gain_r = ripple_error(shifts, ripple)
        for s, phase_n in ((0, stage1), (1, stage2)):
            total = math.sqrt(phase_n ** 2 + gain ** 2 + phase_r[s] ** 2 + gain_r[s] ** 2)
            worst = max(worst, total)
    return worst


def acceptable(shifts, limit_hz_s):
    if max(abs(poles(shifts))) >= 1:
        return False
    phase_margin, gain_margin = margins(shifts)
    if phase_margin is None or phase_margin < MARGIN_RULE[0] or gain_margin < MARGIN_RULE[1]:
        return False
    peak, _, _ = rate_step(shifts, limit_hz_s)
    reverse, _, _ = rate_step(shifts, limit_hz_s, reverse=True)
    return max(peak, reverse) < OUTLIER_GATE / 4


def choose(name, limit_hz_s):
    # best worst-case scenario residual at the class SNR over power-of-two shifts, gain loop kept
    best = None
    g = CURRENT[name][3]
    for p, q, s in itertools.product(range(1, 5), range(1, 9), range(2, 15)):
        if q < p or s < q:
            continue
        shifts = (p, q, s, g)
        if max(abs(poles(shifts))) >= 1:
            continue
        score = worst_scenario(shifts, CLASS_SNR[name])
        if best is not None and score >= best[0]:
            continue
        if acceptable(shifts, limit_hz_s):
            best = (score, shifts)
    return best[1]


def choose_quiet(name, limit_hz_s):
    # least noise-only record error at the class SNR, gain loop included, for comparison
    best = None
    for p, q, s, g in itertools.product(range(1, 7), range(2, 11), range(6, 16), range(1, 7)):
        if q < p or s < q:
            continue
        shifts = (p, q, s, g)
        if max(abs(poles(shifts))) >= 1:
            continue
        st1, st2, gain, _, _, _ = noise(shifts, CLASS_SNR[name])
        score = max(combined(st1, gain), combined(st2, gain))
        if best is not None and score >= best[0]:
            continue
        if acceptable(shifts, limit_hz_s):
            best = (score, shifts)
    return best[1]


def text_shifts(shifts):
    p, q, s, g = shifts
    rate = f"2^-{s}" if s is not None else "none"
    return f"phase 2^-{p}, frequency 2^-{q}, rate {rate}, gain 2^-{g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=5000.0, help="specified rate limit, Hz/s")
    parser.add_argument("--gains", nargs=3, type=int, metavar=("P", "Q", "S"), action="append",
                        help="force the phase, frequency and rate shifts of high, middle and low in turn")
    args = parser.parse_args()
    failed = []

    print("Doppler-rate loop study of the estimator track, written by model/studies/rate_loops.py "
          "(make -C model/studies rate-loops)")
    print(f"slot {SLOT * 1e6:.1f} us, rate LSB {RATE_LSB:.5f} Hz/s, clamp {RATE_CLAMP} LSB = "
          f"{RATE_CLAMP * RATE_LSB:.0f} Hz/s, specified limit {args.limit:.0f} Hz/s")
    print()

    chosen = {}
    for index, name in enumerate(("high", "middle", "low")):
        if args.gains:
            p, q, s = args.gains[index]
            chosen[name] = (p, q, s, CURRENT[name][3])
        else:
            chosen[name] = choose(name, args.limit)

    print("GAINS")
    for name in ("high", "middle", "low"):
        print(f"{name:6s} current {text_shifts(CURRENT[name])}")
        print(f"{name:6s} new     {text_shifts(chosen[name])}")
    print()

    print("STABILITY")
    print("class   loop     largest pole  phase margin  gain margin")
    for name in ("high", "middle", "low"):
        for label, shifts in (("current", CURRENT[name]), ("new", chosen[name])):
            pm, gm = margins(shifts)
            largest = max(abs(poles(shifts)))
            pm_text = f"{pm:9.1f}" if pm is not None else "      n/a"
            print(f"{name:6s}  {label:7s}  {largest:12.4f}  {pm_text} deg  {gm:8.1f} dB")
            if label == "new" and (largest >= 1 or pm is None or pm < MARGIN_RULE[0] or gm < MARGIN_RULE[1]):
                failed.append(f"{name} margins")
    print()

    print("RAMP AND RATE STEPS, noise free, peak phase error of a record")
    print("class   loop     ramp 3 kHz/s lag (st1/st2 deg)  step 0 to limit: peak deg, settle slots, "
          "rate overshoot  reversal +limit to -limit: peak deg, settle slots")
    for name in ("high", "middle", "low"):
        for label, shifts in (("current", CURRENT[name]), ("new", chosen[name])):
            lag1, lag2 = ramp(shifts, 3000)
            peak, settle, over = rate_step(shifts, args.limit)
            rpeak, rsettle, _ = rate_step(shifts, args.limit, reverse=True)
            print(f"{name:6s}  {label:7s}  {lag1:8.4f} / {lag2:8.4f}                  "
                  f"{peak:7.3f}  {settle:5d}  {over:5.2f}            {rpeak:7.3f}  {rsettle:5d}")
            if label == "new":
                if max(peak, rpeak) >= OUTLIER_GATE / 4:
                    failed.append(f"{name} rate transient {max(peak, rpeak):.2f} deg")
                if over and (1 + (over - 1)) * args.limit / RATE_LSB > RATE_CLAMP:
                    failed.append(f"{name} rate overshoot reaches the clamp")
    print()

    print("NOISE OF THE RECORDS, noise only, rms")
    print("SNR dB  class   loop     phase st1/st2 (%)   gain (%)  gain and phase st1/st2 (%)  freq (Hz)  rate (Hz/s)")
    results = {}
    for snr_db, name in ((4.8, "low"), (10.0, "low"), (12.0, "middle"), (13.0, "middle"), (16.0, "high")):
        for label in ("current", "new"):
            shifts = CURRENT[name] if label == "current" else chosen[name]
            st1, st2, gain, freq, rate, _ = noise(shifts, snr_db)
            c1, c2 = combined(st1, gain), combined(st2, gain)
            results[(snr_db, label)] = (c1, c2)
            print(f"{snr_db:6.1f}  {name:6s}  {label:7s}  {st1:6.2f} / {st2:6.2f}    {gain:6.2f}     "
                  f"{c1:6.2f} / {c2:6.2f}            {freq:7.2f}   {rate:9.1f}")
    print()

    print("ALLOWANCE OF 1.4 % AT 10 AND 16 dB, noise only")
    for snr_db in (10.0, 16.0):
        name = "low" if snr_db < 11 else "high"
        st1, st2, gain, _, _, _ = noise(chosen[name], snr_db)
        worst = max(combined(st1, gain), combined(st2, gain))
        phase_room = math.sqrt(max(ALLOWANCE ** 2 - gain ** 2, 0))
        verdict = "met" if worst < ALLOWANCE else "missed"
        print(f"{snr_db:.0f} dB: worst stage {worst:.2f} %, gain part alone {gain:.2f} %, "
              f"phase may take {phase_room:.2f} %, allowance {verdict}")
    print()

    print("PILOT-ONLY RIPPLE, worst link at the class SNR, noise and ripple together, rms percent")
    print("class   SNR dB  loop     worst of four ripples, either stage")
    for name in ("high", "middle", "low"):
        for label, shifts in (("current", CURRENT[name]), ("new", chosen[name])):
            print(f"{name:6s}  {CLASS_SNR[name]:6.1f}  {label:7s}  {worst_scenario(shifts, CLASS_SNR[name]):6.2f}")
    print()

    print("LINK 3 AT STAGE 1, pilot-only, measurement SNR 13.0 dB (middle class), its ripple 2 deg, 0.5 dB, 2.9 ms")
    others = sum(10 ** (-db / 10) for db in OTHER_TERMS_DB.values())
    for label, shifts in (("current", CURRENT["middle"]), ("new", chosen["middle"])):
        st1, _, gain, _, _, _ = noise(shifts, 13.0)
        phase_r, gain_r = ripple_error(shifts, (2, 0.5, 2.9))
        residual = (st1 ** 2 + gain ** 2 + phase_r[0] ** 2 + gain_r[0] ** 2) / 1e4
        total = residual + others
        print(f"{label:7s} phase noise {st1:.2f} %, gain noise {gain:.2f} %, phase ripple {phase_r[0]:.2f} %, "
              f"gain ripple {gain_r[0]:.2f} %")
        print(f"{label:7s} gain and phase {math.sqrt(residual) * 100:.2f} % ({-10 * math.log10(residual):.1f} dB), "
              f"other terms {-10 * math.log10(others):.1f} dB, total {-10 * math.log10(total):.1f} dB")
    room = 5e-4 - others
    print(f"33 dB needs gain and phase under {math.sqrt(room) * 100:.2f} % once the other terms "
          f"({others:.2e}) are taken from 5.0e-4")
    print()

    print("EXTRAPOLATION ERROR OF A RE-ALIGNED OSCILLATOR, noise only, from the stage 2 record, rms degrees")
    for name, snr_db in (("low", 10.0), ("middle", 12.0), ("high", 16.0)):
        _, _, _, _, _, posterior = noise(chosen[name], snr_db)
        row = []
        for samples in (0, 5580 + 2048, 2 ** 15):
            c = extrapolate(3, samples / 2048)
            row.append(math.degrees(math.sqrt(c @ posterior @ c)))
        print(f"{name:6s} {snr_db:4.1f} dB: k = 0: {row[0]:.3f}, k = 7,628: {row[1]:.3f}, k = 32,768: {row[2]:.3f}")
    print()

    print("QUIET GAINS, chosen for the least noise alone, gain loop included, for comparison")
    print("class   shifts                                                   noise only st1/st2 (%)  worst ripple case (%)")
    for name in ("high", "middle", "low"):
        shifts = choose_quiet(name, args.limit)
        st1, st2, gain, _, _, _ = noise(shifts, CLASS_SNR[name])
        print(f"{name:6s}  {text_shifts(shifts):55s}  {combined(st1, gain):6.2f} / {combined(st2, gain):6.2f}"
              f"          {worst_scenario(shifts, CLASS_SNR[name]):6.2f}")
    print()

    print("HELD DEMODULATOR LOOP, time to a 6.2 kHz step")
    for rate_hz_s in (2000, 3000, args.limit):
        print(f"rate {rate_hz_s:5.0f} Hz/s, rate not carried: {6200 / rate_hz_s:.2f} s")
    for name, snr_db in (("low", 10.0), ("high", 16.0)):
        _, _, _, _, rate, _ = noise(chosen[name], snr_db)
        print(f"rate carried, {name} class at {snr_db:.0f} dB, rate noise {rate:.1f} Hz/s rms, 3 sigma: "
              f"{6200 / (3 * rate):.1f} s")
    print()

    if failed:
        print("FAILED: " + ", ".join(failed))
        return 1
    print(f"PASSED: every new class is stable with {MARGIN_RULE[0]:.0f} degrees and {MARGIN_RULE[1]:.0f} dB, "
          "and its rate transients stay under "
          f"{OUTLIER_GATE / 4:.2f} degrees")
    return 0


if __name__ == "__main__":
    sys.exit(main())
