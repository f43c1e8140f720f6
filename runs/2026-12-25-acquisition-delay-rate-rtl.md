# Acquisition under delay drift: the estimator RTL against the model

The RTL placed the 80 acquisition blocks 2,048 samples apart after TIMING and started the track with PD at 0, as the model did before d4912bf. We moved the hop bookkeeping into the RTL (hop offset and hop sum as fabric registers, two new operand sources) and the rest into the program: the hop decision of every COARSE block, the half A peak at block 39, the period and fraction at block 71, and the track start and assist with the period. The RTL and program are at 43dd34d, merged with the model of d4912bf and its later document commits. No detail of the definition was changed on either side.

The whole-sample phase step of the track start, f times floor(tau) - (n_79 - 126), was a branch on -1, 0 or 1 while the fraction was limited to +/-256. The fraction is now unlimited, so the program forms the step from two multiplier products and agrees with the model for any value. In the runs below the fraction reached -235 to +254, so the step took the values -1, 0 and 1 (read from a scratch copy of the model that printed the fraction at block 79).

## Bit-exact runs

| Run | Result |
|---|---|
| `make -C tb/dev/estimator test` | 11 cases pass, 6,595 records equal |
| `make -C tb/dev/estimator test-fused` | 11 cases pass, 6,595 records equal |
| `make -C tb/dev/estimator rate` (check estimator-rate-dev) | 0 mismatches in every case, the 7 listed misses and no other failure, rc 0 |
| `make -C tb/unit/estimator test` (estimator-unit) | 19 passed, 0 failed |
| `make -C tb/unit/estimator rate` (estimator-rate-unit) | `bitexact param` 22,540 compared, 12 failures, all listed, rc 0 |
| `make -C tb/unit/estimator event-fault`, `rate-faults` | every fault caught |
| `make -C tb/top ci` (top-ci) | 223 passed, 0 failed, estimator records 0 differ |
| `make -C tb/top four_links` (top-four-links) | 4,536 passed, 0 failed, 1,017 records per stage and 12 assists 0 differ, suppression of the RTL's remodulated links 38.4 to 41.7 dB (before 38.5 to 41.7) |
| eight scratch drift cases through `tb/dev/estimator` | 10,118 records equal |

The drift cases are lines of a case file in the build folder, read with the new `delay_rate_ppm` key of the harness. They are not acceptance tests and are not in tests/cases.

| Case | Link, Es/N0 | Assist timing error (sample) | Assist frequency error (Hz) | Harness verdict |
|---|---|---|---|---|
| +25 ppm | 0, 16 dB | +0.021 | -34.0 | PASS |
| -25 ppm | 1, 16 dB | +0.046 | -8.8 | PASS |
| +5 ppm | 2, 10 dB | -0.028 | +0.7 | PASS |
| -5 ppm | 3, 4.8 dB | +0.126 | -45.0 | PASS |
| +25 ppm | 3, 4.8 dB | +0.053 | +107.5 | FAIL, rate within 3 sigma |
| -25 ppm | 1, 4.8 dB | +0.011 | +41.6 | PASS |
| +30 ppm | 2, 16 dB | +0.030 | -3.4 | PASS |
| -40 ppm | 0, 16 dB | -0.041 | +0.7 | PASS |

Two more scratch cases at +60 and -60 ppm reach the period limit of +/-7,281 and agree on all 1,265 records each. They fail the harness bound on record noise, which is expected beyond the 54 ppm that the limit allows.

## Program and timing

| Figure | d8e482a | 43dd34d |
|---|---|---|
| Program words (of 992) | 842 | 955 |
| COARSE block, to the halt | 687 cycles | 705 |
| Block 39, to the halt | 687 (a COARSE block) | 867 |
| Block 71, to the halt | about 837 | 882 |
| Block 79, to the armed assist (limit 503) | 249 to 253 | 299 to 305 |
| LUT4, CCU2C, flip-flops (synthesis) | 2,008, 428, 2,670 | 2,086, 439, 2,691 |
| Logic cells after placement | 3,622 | 3,730 |
| Grade 7 Fmax, seeds 1 to 4 (MHz) | 120.26, 119.20, 115.04, 121.74 | 114.88, 113.28, 110.13, 114.31 |

The block cycles come from a probe bound into a scratch build of the development harness. The Fmax figures are from `make -C tb/dev/estimator pnr GRADE=7` with four seeds side by side (the before column is the unit section's record at 3485320, whose estimator RTL differs from that of d8e482a only in comments), on a machine with eight other place-and-route runs and a load of 14 to 24.

```
seed   comb     ff  ebr mult  fmax MHz
   1   3730   2691    5    2    114.88
   2   3730   2691    5    2    113.28
   3   3730   2691    5    2    110.13
   4   3730   2691    5    2    114.31
Info: Max frequency for clock 'clk': 110.13 MHz (PASS at 107.00 MHz)
```

Seeds 1 and 2 end in the operand select of the sequencer (from the `instruction` source field into `accumulator`, 8.70 and 8.83 ns), and seeds 3 and 4 in the timing sum read into `accumulator` (9.08 and 8.75 ns).

## Failed or not run

- `ramp through 0 Hz: rate within 3 sigma of the channel` in `make -C tb/unit/estimator rate` now fails on the RTL as well as on the model (3.32 sigma, 568 Hz/s rms, before 2.40 sigma). RTL and model agree, and both lines are in tests/known_misses.txt.
- The scratch +25 ppm case at 4.8 dB fails the harness's rate check, with RTL and model equal.
- Grade 8 out of context, the whole-image place and route, and the top-level runs other than `ci` and `four_links` were not run.
- No run reaches a whole-sample step of the fraction beyond one sample, so the high product of that step is covered only with a step of -1, 0 or 1.
