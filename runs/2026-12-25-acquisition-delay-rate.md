# Acquisition under delay drift: the estimator model before and after

The 80 acquisition blocks sat at a fixed spacing of 2,048 samples after TIMING, so a link whose delay drifts walked off the early, on-time and late taps during COARSE. From 17 ppm the parabola offset was at its limit of 256, and from 18 ppm the link was never locked. The track also started with period correction 0, so at 3 to 10 ppm the timing loop needed 60 to 100 slots to take up the ramp, and the records' timing error climbed to 0.07 to 0.19 sample on the way.

The estimator model now moves the taps of the next block by one sample when a COARSE block's late or early magnitude exceeds its on-time magnitude by 1/32, fits a parabola to each half of COARSE (blocks 8 to 39 and 40 to 71), takes the period from the two half positions and extrapolates the fraction to block 79. The assist and the track start are placed with that period, and PD starts at it (unit section Estimator, Timing, frequency and frame phase, and Track start). The definition was implemented as given, with no change of detail.

| Side | Model | Build |
|---|---|---|
| Before | d8e482a, exported with `git archive` into its own tree | its own build folder |
| After | d4912bf (model), 26b1836 (harness option for the delay rate) | the worktree's build folder |

## Delay-rate sweep

`fsic_receiver --scenario CASE --diagnose FILE` on one noiseless pilot-only link: `seed 1`, `slots 1`, `frames 240`, `pilot_only 1`, `noise 0`, `link 0 level_db 0 delay_us 4.0 doppler_hz 5000 delay_rate_ppm R`. Lock is the first locked meas record of pass 3 (run time). Timing is the worst |timing| of the enabled stage 1 records. The lowest window is that of the 2,048-sample diagnosis windows from 0.6 ms after the first locked pass 1 record, stage 1 / stage 2. The model measures each stage against the link itself, which stands in for the second link of a snapshot.

| R (ppm) | Before: pass 3 lock | Before: timing | Before: lowest window | After: pass 3 lock | After: timing | After: lowest window |
|---|---|---|---|---|---|---|
| 0 | 4.80 ms | 0.004 | 41.2 / 41.5 dB | 4.80 ms | 0.004 | 41.2 / 41.5 dB |
| +3 | 4.80 | 0.069 | **29.5** / 30.0 | 4.80 | 0.020 | 38.4 / 38.4 |
| -3 | 4.80 | 0.057 | 30.7 / 31.1 | 4.80 | 0.013 | 39.6 / 40.1 |
| +5 | 4.80 | 0.100 | **26.6 / 27.1** | 4.80 | 0.021 | 37.7 / 37.7 |
| -5 | 4.80 | 0.089 | **27.1 / 27.6** | 4.80 | 0.010 | 39.8 / 39.8 |
| +10 | 4.80 | 0.188 | **21.1 / 21.6** | 4.80 | 0.020 | 38.2 / 38.2 |
| -10 | 4.80 | 0.180 | **21.3 / 21.8** | 4.80 | 0.017 | 39.0 / 39.9 |
| +17 | 4.90 | 0.319 | **16.5 / 17.0** | 4.80 | 0.017 | 37.6 / 37.8 |
| -17 | 4.85 | 0.312 | **16.6 / 17.1** | 4.80 | 0.006 | 38.9 / 38.9 |
| +18 | **never** | | | 4.80 | 0.017 | 37.7 / 38.0 |
| -18 | 5.31 | 0.328 | **13.0 / 13.2** | 4.80 | 0.009 | 39.1 / 39.0 |
| +20, -20 | **never** | | | 4.80 | 0.016 / 0.010 | 37.5 / 38.0, 38.9 / 38.9 |
| +25, -25 | **never** | | | 4.80 | 0.015 / 0.017 | 37.0 / 37.2, 38.0 / 38.0 |
| +30, -30 | **never** | | | 4.80 | 0.015 / 0.016 | 37.0 / 37.0, 37.7 / 37.7 |

After the change the link is acquired at 4.28 ms and stays locked to its end at every rate, and every window from 0.6 ms after lock is above 30 dB. Before, the suppression stayed under 30 dB for 1.6 to 2.8 ms after lock at +3 to +17 and -5 to -17 ppm (7.1 ms at -18 ppm). At 18 ppm and beyond the estimator acquired at 4.28 ms and was never locked, as in

```
link 0 frames sent 0 of 240
link 0 acquired at 4284.4 us, composite time 4154.4 us at the pass-3 input
```

## Acquisition at 4.8 dB

`harness_model --monte-carlo 20 PPM` (tb/dev/estimator, model only, 560 acquisitions). The before figures come from a scratch copy of the harness with the same loop and the delay rate taken from the environment, built against the model of d8e482a.

| R (ppm) | Before: wrong alias | Before: timing rms / worst | After: wrong alias | After: timing rms / worst | After: frequency rms |
|---|---|---|---|---|---|
| 0 | 1 | 0.050 / 0.206 sample | 0 | 0.105 / 0.322 sample | 46.3 Hz (before 45.3) |
| +10 | 17 | 1.014 / 1.801 | 0 | 0.103 / 0.322 | 46.9 |
| -10 | 21 | 1.024 / 1.739 | 0 | 0.105 / 0.355 | 47.3 |
| +25 | 258, 95 not acquired | 3.239 / 4.996 | 0 | 0.106 / 0.370 | 48.4 |
| -25 | 212, 104 not acquired | 3.161 / 5.020 | 0 | 0.103 / 0.337 | 47.9 |

The assist timing error at 0 ppm doubles, because the fraction is now extrapolated from two halves of 32 blocks and the period from their difference. This is the cost of measuring the delay rate at all, and the worst case stays within the half sample that the unit testbench allows for the assist. At +10 ppm one acquisition (link 1 at 19.5 kHz) came out 2.44 kHz off, one turn in one of its eight FINE differences, and is left out of the rms.

## Other model runs

- `make -C model test` passed 29 of 29. The CI commands of `model`, `model-units-pilot-only` and `model-spread-hold` passed on the after side (15, 10 and 12 checks and both port reports).
- `fsic_receiver --diagnose` on all 40 scenarios of tests/cases, both sides: `ci_clean`, `ci_short`, `ci_units` and `top_ci` are unchanged to the last digit. The others moved by noise, the SER by at most 3.7 % of its value and the suppression by at most 0.2 dB, except `top_data_links` link 3, which is not cancelled there (pass 2 SER 0.284 to 0.263, stage 2 suppression 2.3 to 2.6 dB), and the three below. In `pass1_below_lock` the -20 dB link 2, which was acquired at 10.09 ms before, is no longer acquired (the check asks only that links 1 to 3 stay unlocked in pass 1, and it passes). In `rate_acq_minus_19k5` (4.8 dB) the pass 1 demodulator's timing slips by 0.33 sample per slot from 16.6 ms, the track is lost and found again, and 36 frames are delivered against 45, with a suppression of 3.8 dB against 5.6 dB. The assist is the only input of that demodulator from the estimator, so the slip comes from a different noise path through its own loops. In `acq_plus_25k` (8 frames) the stage 1 records' phase error rose from 0.60 to 1.80 degrees rms over its 2 enabled records.
- `make -C tb/dev/estimator model` passed 11 of 11 on both sides. Its rate cases (`--cases tests/cases/estimator_rate_dev.txt`) passed and failed the same 3 and 7 cases on both sides.
- `make -C tb/unit/estimator` with the unchanged RTL: the model-only rate checks moved. `ramp through 0 Hz (model): rate within 3 sigma of the channel` now fails at 3.32 sigma (before 2.40), and it is listed in tests/known_misses.txt. The other model rate checks kept their status, three of them closer to the limit (`ramp -5,000 Hz/s` 6.60 to 4.60 sigma, the D1 = D2 = 2,352 restart 6.34 to 4.29, the high class 32.10 to 31.65) and one further from it (the middle class 33.31 to 34.17). The other failures are those of the RTL against the model (`bitexact assist` and `bitexact param` in both runs, and in the rate run `param on time after a timing step`, whose records lag the model's).

## Not run

- Nothing on the RTL. On this branch the estimator unit and development testbenches fail their bit-exact checks, because the RTL still has the earlier acquisition. The RTL figures of the acquisition cases (assist timing and alias, tracked records) were not measured against the new model.
- The top-level testbenches, the whole-RTL pilot-only and reference runs, and place and route.
- The delay-rate sweep with noise, with other Doppler values or seeds, and with more than one link.
