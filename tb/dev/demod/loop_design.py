#!/usr/bin/env python3
import argparse
import cmath
import math

import numpy as np

# Detector gains in error LSB per radian (carrier) and per sample (timing), times g = |C| / 2^shift.
CARRIER_DETECTOR = 1024.0
TIMING_DETECTOR = 482.5
PHASE_UNIT = 2 * math.pi / 2 ** 32
SYMBOL_RATE = 10e6
LAG = 3
# factors of the stored error into the NCO phase and frequency, and into the instant and period
CARRIER_GAINS = (8192, 8)
TIMING_GAINS = (256, 0.5)

# Pilot cross-correlation worst case and the stage suppression, from the specification
PILOT_CROSS = 24.0 / 64.0
STAGE_SUPPRESSION_DB = 30.0
LOCK_SNR_DB = 3.0

# Margin rules, at the nominal detector gain and over the whole level spread
NOMINAL_RANGE = (0.71, 2.0)
NOMINAL_RULE = (65.0, 25.0)
SPREAD_RULE = (40.0, 15.0)


def carrier_loop(g):
    kp = CARRIER_DETECTOR * g * CARRIER_GAINS[0] * PHASE_UNIT
    ki = CARRIER_DETECTOR * g * CARRIER_GAINS[1] * PHASE_UNIT
    # phi(z) (z - 1) = (kp + 3 ki) U + 4 F, F (z - 1) = ki U, U = z^-LAG E
    numerator = np.polyadd(np.polymul([kp + 3 * ki], [1, -1]), [4 * ki])
    denominator = np.polymul([1, -1], [1, -1])
    return numerator, denominator


def timing_loop(g):
    kp = TIMING_DETECTOR * g * TIMING_GAINS[0] / 2 ** 24
    ki = TIMING_DETECTOR * g * TIMING_GAINS[1] / 2 ** 24
    numerator = np.polyadd(np.polymul([kp], [1, -1]), [ki])
    denominator = np.polymul([1, -1], [1, -1])
    return numerator, denominator


def open_loop_margins(numerator, denominator):
    crossover = None
    phase_margin = None
    gain_margin = None
    previous = None
    for w in np.logspace(-5, math.log10(math.pi), 20000):
        z = cmath.exp(1j * w)
        value = np.polyval(numerator, z) / np.polyval(denominator, z) * z ** (-LAG)
        if crossover is None and abs(value) < 1:
            crossover = w
            phase_margin = 180 + math.degrees(cmath.phase(value))
        angle = math.degrees(cmath.phase(value))
        if previous is not None and previous < -170 and angle > 170 and gain_margin is None:
            gain_margin = -20 * math.log10(abs(value))
        previous = angle
    return phase_margin, gain_margin, crossover


def analyse(numerator, denominator):
    # open loop G(z) = z^-LAG N / D, closed loop H = G / (1 + G)
    delayed = np.polymul(denominator, [1] + [0] * LAG)
    closed_denominator = np.polyadd(delayed, numerator)
    poles = np.roots(closed_denominator)
    stable = max(abs(p) for p in poles) < 1
    response = np.zeros(20000)
    state_in = np.zeros(len(closed_denominator))
    impulse = np.zeros(20000)
    impulse[0] = 1
    b = np.concatenate([np.zeros(len(closed_denominator) - len(numerator)), numerator])
    a = closed_denominator
    for n in range(20000):
        acc = sum(b[k] * impulse[n - k] for k in range(len(b)) if n - k >= 0)
        acc -= sum(a[k] * response[n - k] for k in range(1, len(a)) if n - k >= 0)
        response[n] = acc / a[0]
    bandwidth = 0.5 * float(np.sum(response ** 2))
    phase_margin, gain_margin, crossover = open_loop_margins(numerator, denominator)
    # damping of the equivalent continuous loop, from the proportional and per-symbol integral gains
    proportional = numerator[0]
    integral = numerator[0] + numerator[1]
    damping = proportional / (2 * math.sqrt(integral))
    return stable, bandwidth, damping, phase_margin, gain_margin, crossover


def detector_slope(snr_db):
    # slope at zero of the hard-decision phase detector in Gaussian noise, against the noiseless one
    ratio = math.sqrt(10 ** (snr_db / 10))

    def mean_error(x):
        upper = ratio * (math.cos(x) + math.sin(x))
        lower = ratio * (math.cos(x) - math.sin(x))
        return upper * math.erf(lower / math.sqrt(2)) - lower * math.erf(upper / math.sqrt(2))

    step = 1e-4
    return (mean_error(step) - mean_error(-step)) / (2 * step) / (2 * ratio)


def level_range(spread_db):
    # effective detector gain over the nominal one, lowest and highest
    interferer = 10 ** (spread_db / 20)
    low_snr = detector_slope(LOCK_SNR_DB)
    # a locked link in pass 1 has at most half its power in interference, spread over three links
    pass1 = PILOT_CROSS * math.sqrt(3 * 10 ** (-LOCK_SNR_DB / 10))
    # in passes 2 and 3 three links up to the spread above are left after a stage's suppression
    later = PILOT_CROSS * 3 * interferer * 10 ** (-STAGE_SUPPRESSION_DB / 20)
    return low_snr, pass1, later


def step_peak(g, step_khz):
    # peak carrier phase error after a frequency step, stopping once it passes 45 degrees
    kp = CARRIER_DETECTOR * g * CARRIER_GAINS[0] * PHASE_UNIT
    ki = CARRIER_DETECTOR * g * CARRIER_GAINS[1] * PHASE_UNIT
    ramp = 2 * math.pi * step_khz * 1e3 / SYMBOL_RATE
    phase = frequency = 0.0
    history = [0.0] * LAG
    worst = 0.0
    for symbol in range(40000):
        error = symbol * ramp - phase
        worst = max(worst, abs(error))
        if worst > math.pi / 4:
            return worst
        history.append(math.sin(error))
        used = history.pop(0)
        phase += 4 * frequency + (kp + 3 * ki) * used
        frequency += ki * used
    return worst


def slip_free_step(g, limit_khz=200.0):
    # largest carrier frequency step that the loop pulls in without its error passing 45 degrees
    def peak(step_khz):
        return step_peak(g, step_khz)

    low, high = 0.0, limit_khz
    while high - low > 0.05:
        middle = 0.5 * (low + high)
        low, high = (middle, high) if peak(middle) <= math.pi / 4 else (low, middle)
    return low, math.degrees(peak(25.0)) if peak(25.0) <= math.pi / 4 else None


def print_table(gains):
    print("loop     g      Bn*T      Bn(kHz)  damping  PM(deg)  GM(dB)")
    for name, loop in (("carrier", carrier_loop), ("timing", timing_loop)):
        for g in gains:
            stable, bandwidth, damping, margin, gain, _ = analyse(*loop(g))
            margin_text = f"{margin:7.1f}" if margin is not None else "    n/a"
            gain_text = f"{gain:6.1f}" if gain is not None else "   n/a"
            print(f"{name:8s} {g:5.3f}  {bandwidth:.5f}  {bandwidth * 10e3:7.1f}  {damping:7.2f}  "
                  f"{margin_text}  {gain_text}  {'stable' if stable else 'UNSTABLE'}")


def worst_margins(loop, low, high, points=61):
    # lowest phase and gain margins over the detector gain range, each with the g where it occurs
    phase_worst = gain_worst = None
    for g in np.geomspace(low, high, points):
        numerator, denominator = loop(g)
        poles = np.roots(np.polyadd(np.polymul(denominator, [1] + [0] * LAG), numerator))
        if max(abs(p) for p in poles) >= 1:
            return None
        margin, gain, _ = open_loop_margins(numerator, denominator)
        if margin is not None and (phase_worst is None or margin < phase_worst[0]):
            phase_worst = (margin, g)
        if gain is not None and (gain_worst is None or gain < gain_worst[0]):
            gain_worst = (gain, g)
    return phase_worst, gain_worst


def check_rule(name, loop, low, high, rule):
    worst = worst_margins(loop, low, high)
    if worst is None:
        print(f"{name:8s} g {low:.2f} to {high:.2f}: UNSTABLE, rule {rule[0]:g} degrees and {rule[1]:g} dB FAILED")
        return False
    (margin, margin_g), (gain, gain_g) = worst
    met = margin >= rule[0] and gain >= rule[1]
    print(f"{name:8s} g {low:.2f} to {high:.2f}: phase margin {margin:.1f} at g {margin_g:.2f}, "
          f"gain margin {gain:.1f} at g {gain_g:.2f}, rule {rule[0]:g} degrees and {rule[1]:g} dB "
          f"{'met' if met else 'FAILED'}")
    return met


def main():
    global LAG, CARRIER_GAINS, TIMING_GAINS
    parser = argparse.ArgumentParser(description="Demodulator carrier and timing loop design")
    parser.add_argument("--lag", type=int, default=LAG, help="jobs between an error and the job that reads it")
    parser.add_argument("--carrier", type=float, nargs=2, default=CARRIER_GAINS, metavar=("P", "I"),
                        help="factors of the carrier error into the NCO phase and frequency")
    parser.add_argument("--timing", type=float, nargs=2, default=TIMING_GAINS, metavar=("P", "I"),
                        help="factors of the timing error into the instant (2^-24 sample) and the period")
    parser.add_argument("--spread", type=float, help="also check the loops at this level spread in dB")
    parser.add_argument("--step", type=float, default=0.5, metavar="KHZ",
                        help="carrier frequency step for the peak phase error, the worst assist error")
    parser.add_argument("--below-lock", type=float, default=0.025, metavar="G",
                        help="detector gain of a pass 1 link below lock, reported only")
    args = parser.parse_args()
    LAG, CARRIER_GAINS, TIMING_GAINS = args.lag, tuple(args.carrier), tuple(args.timing)
    print(f"lag {LAG} jobs, carrier gains {CARRIER_GAINS[0]:g} and {CARRIER_GAINS[1]:g}, "
          f"timing gains {TIMING_GAINS[0]:g} and {TIMING_GAINS[1]:g}")
    print_table((0.71, 1.0, 1.41, 2.0))
    print()
    met = all([check_rule("carrier", carrier_loop, *NOMINAL_RANGE, NOMINAL_RULE),
               check_rule("timing", timing_loop, *NOMINAL_RANGE, NOMINAL_RULE)])
    if args.spread is None:
        return 0 if met else 1

    low_snr, pass1, later = level_range(args.spread)
    lowest = 0.71 * low_snr / (1 + max(pass1, later))
    highest = 2.0 / (1 - max(pass1, later))
    print(f"\nlevel spread {args.spread:.0f} dB: detector slope {low_snr:.3f} at {LOCK_SNR_DB:.1f} dB, "
          f"pilot amplitude error up to {pass1:.3f} in pass 1 and {later:.3f} in passes 2 and 3")
    print(f"effective g from {lowest:.2f} to {highest:.2f}")
    print_table((lowest, highest))
    print()
    met = all([check_rule("carrier", carrier_loop, lowest, highest, SPREAD_RULE),
               check_rule("timing", timing_loop, lowest, highest, SPREAD_RULE)]) and met

    print("\ncarrier frequency step pulled in without passing 45 degrees, noiseless")
    for g in (lowest, 0.71, 1.0, 2.0, highest):
        step, peak25 = slip_free_step(g)
        peak_text = f"peak {peak25:.1f} degrees at 25 kHz" if peak25 is not None else "25 kHz slips"
        small = math.degrees(step_peak(g, args.step))
        print(f"g {g:4.2f}: {step:6.1f} kHz, {peak_text}, peak {small:.1f} degrees at {args.step:g} kHz")

    # Below lock the detector gain can fall far under the spread range, so its margins are shown apart.
    print(f"\nbelow lock, g {args.below_lock:.3f}")
    print_table((args.below_lock,))
    return 0 if met else 1


if __name__ == "__main__":
    raise SystemExit(main())
