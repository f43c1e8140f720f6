#!/usr/bin/env python3
import cmath
import math

import numpy as np

# Detector gains in error LSB per radian (carrier) and per sample (timing), times g = |C| / 2^shift.
CARRIER_DETECTOR = 1024.0
TIMING_DETECTOR = 482.5
PHASE_UNIT = 2 * math.pi / 2 ** 32
LAG = 3


def carrier_loop(g):
    kp = CARRIER_DETECTOR * g * 2 ** 13 * PHASE_UNIT
    ki = CARRIER_DETECTOR * g * 2 ** 3 * PHASE_UNIT
    # phi(z) (z - 1) = (kp + 3 ki) U + 4 F, F (z - 1) = ki U, U = z^-LAG E
    numerator = np.polyadd(np.polymul([kp + 3 * ki], [1, -1]), [4 * ki])
    denominator = np.polymul([1, -1], [1, -1])
    return numerator, denominator


def timing_loop(g):
    kp = TIMING_DETECTOR * g * 2 ** 8 / 2 ** 24
    ki = TIMING_DETECTOR * g * 0.5 / 2 ** 24
    numerator = np.polyadd(np.polymul([kp], [1, -1]), [ki])
    denominator = np.polymul([1, -1], [1, -1])
    return numerator, denominator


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
    # damping of the equivalent continuous loop, from the proportional and per-symbol integral gains
    proportional = numerator[0]
    integral = numerator[0] + numerator[1]
    damping = proportional / (2 * math.sqrt(integral))
    return stable, bandwidth, damping, phase_margin, gain_margin, crossover


def main():
    print("loop     g     Bn*T      Bn(kHz)  damping  PM(deg)  GM(dB)")
    for name, loop in (("carrier", carrier_loop), ("timing", timing_loop)):
        for g in (0.71, 1.0, 1.41, 2.0):
            stable, bandwidth, damping, margin, gain, _ = analyse(*loop(g))
            print(f"{name:8s} {g:4.2f}  {bandwidth:.5f}  {bandwidth * 10e3:7.1f}  {damping:7.2f}  "
                  f"{margin:7.1f}  {gain:6.1f}  {'stable' if stable else 'UNSTABLE'}")


if __name__ == "__main__":
    main()
