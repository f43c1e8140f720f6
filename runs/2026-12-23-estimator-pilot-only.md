# Estimator amplitude scale and loop trials for pilot-only suppression

In the specification's pilot-only scenario link 3 reached 29.97 dB at stage 1, 0.03 dB short of the specification's 30 dB, in the model and on the whole RTL alike (run record *Internal taps and pilot-only suppression of the whole RTL*). We split that residual into its terms, found a constant gain bias in the estimator's records, and removed it with a per-sequence amplitude scale. Every link and stage of every case we ran improved, and the weakest stage is now 30.71 dB. Three kinds of loop change were tried and not adopted. The 33 dB design figure is still missed by links 2 and 3 at stage 1.

All model runs used `fsic_receiver --scenario tests/cases/CASE.txt --receiver units --min-suppression 30 --diagnose FILE`, seed as in each case file, D1 = D2 = 2,600 samples, measured from 21 ms (all four links tracked). The baseline is commit 92091f7.

## Error budget of link 3 at stage 1

The window fit of `--diagnose` gives the gain-and-phase, timing, frequency and remaining terms of each 2,048-sample window. We split the gain-and-phase term further from the enabled records after 21 ms (171 records), against the channel truth: the gain error into its mean and the part about the mean, and the prediction as the difference between the stage 1 record and the stage 2 record of the same slot. Figures are dB below the link's power, so the lowest dominates.

| Term | Before | After the amplitude scale |
|---|---|---|
| Gain, mean of the records | -1.33 %, 37.5 dB | +0.06 %, 64 dB |
| Gain about its mean | 1.56 % rms, 36.1 dB | 1.51 % rms, 36.4 dB |
| Phase | 1.14 degrees rms, 34.0 dB | 1.07 degrees rms, 34.6 dB |
| Prediction, part of gain and phase (gain, phase) | 39.4, 40.1 dB | 39.0, 40.4 dB |
| Phase slope within the slot (window fit) | 41.0 dB | 40.5 dB |
| Pulse span and rounding (window fit) | 40.0 dB | 39.8 dB |
| Timing (window fit) | 47.3 dB | 46.7 dB |
| Total | 29.97 dB | 30.71 dB |

The phase error is mostly loop noise: its part faster than nine slots is 0.89 degrees against 0.63 degrees for the slower part, and the pass 2 measurements of link 3 carry 1.60 degrees rms at 13.1 dB mean SNR. The mean gain error was the same in the scenario without ripple (-1.44 %) and in a second scenario with other delays and Dopplers (-1.44 %), and on the other links it was -0.65 to -0.72 % (link 0), 0.0 % (link 1) and -1.1 to -1.3 % (link 2). A bias that follows the link and not the channel pointed to the pilot sequence.

## Cause of the gain bias

The demodulators' matched filter has 18 taps (4.5 symbols). Averaged over its 32 phases, the transmit pulse through it gives 0.9932 of the pulse peak on time, +0.9 % at one symbol, -2.5 % at two and +0.7 % at three. The pilot correlation sums these terms against the sequence's own autocorrelation, so each sequence has a gain of its own: 0.9945, 1.0003, 0.9896 and 0.9865 for the regular sequences of links 0 to 3, 0.9900 to 0.9963 for the frame-start ones. Relative to link 1 these predict -0.6, -1.1 and -1.4 % for links 0, 2 and 3, which is what the records showed. The estimator's amplitude scale (39,797 / 2^15) only removed the CORDIC gain.

## Attempts

1. Loop class from an averaged SNR. The class of each update (high, middle, low) follows the SNR of one block, and link 3 (13.1 dB mean) fell into the high class in 51 of 170 slots, with its wide frequency gain. We chose the class from a running average of the chosen SNR instead (shift 2 and 3). A linear simulation of the loop had predicted about 0.7 dB for link 3, but the model lost 0.2 to 0.3 dB. The block's own SNR is a fair guide to that block's error, which the average throws away. Not adopted.
2. Amplitude scale per link and sequence. `tools/gen_estimator_bias.py` now computes each sequence's gain from the pulse and the demodulator's filter table and writes the scale 39,797 / gain into `estimator_bias_pkg` and `estimator_bias.hpp`. The estimator applies the frame-start scale when the measured slot's frame slot is 0. Adopted, model and RTL together (commit 379d349).
3. Loop gains on top of attempt 2, one class at a time: the high-class frequency gain halved (1/4 per slot), the middle class narrowed (phase 1/4, frequency 1/8), the middle-class gain loop widened to 1/2, and the high-class phase gain halved with its frequency gain. Each helped link 3 in one scenario and cost a link with faster ripple more elsewhere (link 1 in `pilot_only_ripple` fell to 31.4 and 30.1 dB with the two high-class changes, link 2 in `pilot_only` to 30.9 and 29.6 dB). Not adopted.
4. Second-order gain loop on top of attempt 2. A gain-rate state follows the gain error with a quarter, an eighth or a sixteenth of the gain loop's own gain, and the stage 1 record predicts the gain one slot ahead with it. Link 3 in `pilot_only` rose to 30.70 to 31.02 dB at stage 1, but in `pilot_only_ripple`, where it has the faster ripple, it fell to 29.39 to 29.66 dB, below the specification's 30 dB. Not adopted.

`tests/cases/pilot_only_ripple.txt` is new: the ripples of `pilot_only` moved between links (the weakest link gets 4 degrees and 0.3 dB at 1.7 ms, link 1 gets 5 degrees at 1.1 ms), with other delays, Dopplers, Doppler rates, phases and seed 2. Nothing was tuned on it.

Suppression, stage 1 / stage 2 in dB:

| Case | Estimator | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|---|
| pilot_only | 92091f7 | 36.10 / 37.81 | 36.18 / 38.26 | 31.74 / 33.77 | 29.97 / 31.54 |
| pilot_only | 1, SNR average, shift 2 | 36.04 / 37.75 | 36.17 / 38.25 | 31.75 / 33.82 | 29.74 / 31.23 |
| pilot_only | 1, SNR average, shift 3 | 36.09 / 37.81 | 36.16 / 38.24 | 31.78 / 33.85 | 29.66 / 31.09 |
| pilot_only | 2, amplitude scale | 36.92 / 39.09 | 36.27 / 38.38 | 32.84 / 35.64 | 30.71 / 32.94 |
| pilot_only | 2 + high frequency 1/4 | 36.17 / 38.70 | 36.47 / 38.50 | 30.94 / 34.71 | 31.00 / 32.88 |
| pilot_only | 2 + middle 1/4, 1/8 | 36.95 / 39.13 | 36.25 / 38.35 | 32.82 / 35.63 | 30.33 / 32.33 |
| pilot_only | 2 + middle gain 1/2 | 36.95 / 39.10 | 36.27 / 38.39 | 32.85 / 35.66 | 30.57 / 32.64 |
| pilot_only | 2 + high phase 1/4, frequency 1/4 | 35.90 / 37.88 | 36.03 / 37.87 | 29.63 / 31.82 | 31.03 / 32.82 |
| pilot_only | 2 + gain rate, 1/4 of the gain loop | 37.66 / 39.33 | 37.45 / 39.00 | 32.66 / 35.70 | 30.81 / 33.23 |
| pilot_only | 2 + gain rate, 1/8 | 36.92 / 39.02 | 36.72 / 38.64 | 32.60 / 35.58 | 31.02 / 33.29 |
| pilot_only | 2 + gain rate, 1/16 | 36.73 / 38.95 | 36.31 / 38.44 | 32.67 / 35.53 | 30.70 / 32.98 |
| pilot_only_ripple | 92091f7 | 36.56 / 38.17 | 34.51 / 37.82 | 33.24 / 34.10 | 29.12 / 30.81 |
| pilot_only_ripple | 1, shift 2 | 36.56 / 38.17 | 34.52 / 37.82 | 33.21 / 34.07 | 29.19 / 30.85 |
| pilot_only_ripple | 1, shift 3 | 36.56 / 38.17 | 34.53 / 37.84 | 32.43 / 32.85 | 29.07 / 30.63 |
| pilot_only_ripple | 2 | 37.58 / 39.77 | 34.60 / 37.96 | 34.48 / 35.80 | 30.65 / 32.90 |
| pilot_only_ripple | 2 + high frequency 1/4 | 37.60 / 39.71 | 31.42 / 35.88 | 35.08 / 35.87 | 30.25 / 32.16 |
| pilot_only_ripple | 2 + middle 1/4, 1/8 | 37.61 / 39.78 | 34.61 / 37.96 | 34.50 / 35.85 | 30.11 / 32.42 |
| pilot_only_ripple | 2 + middle gain 1/2 | 37.57 / 39.76 | 34.59 / 37.95 | 34.52 / 35.81 | 30.56 / 32.67 |
| pilot_only_ripple | 2 + high phase 1/4, frequency 1/4 | 37.46 / 39.51 | 30.09 / 32.49 | 34.93 / 35.49 | 29.49 / 31.23 |
| pilot_only_ripple | 2 + gain rate, 1/4 | 39.55 / 40.47 | 34.52 / 37.92 | 34.56 / 35.66 | 29.66 / 32.39 |
| pilot_only_ripple | 2 + gain rate, 1/8 | 38.60 / 40.15 | 34.42 / 37.85 | 34.37 / 35.60 | 29.39 / 31.98 |
| pilot_only_ripple | 2 + gain rate, 1/16 | 37.78 / 39.82 | 34.47 / 37.88 | 34.27 / 35.56 | 29.61 / 32.09 |
| pilot_only_steady | 92091f7 | 38.24 / 38.55 | 38.52 / 39.36 | 33.88 / 34.86 | 30.62 / 32.07 |
| pilot_only_steady | 1, shift 3 | 38.26 / 38.54 | 38.53 / 39.38 | 33.93 / 34.91 | 30.48 / 31.97 |
| pilot_only_steady | 2 | 39.66 / 40.07 | 38.80 / 39.61 | 35.80 / 37.18 | 31.57 / 33.69 |
| top_four_links | 92091f7 | 39.83 / 39.95 | 40.57 / 40.48 | 37.50 / 38.33 | 34.46 / 34.81 |
| top_four_links | 2 | 41.61 / 41.72 | 40.67 / 40.60 | 40.66 / 41.18 | 38.62 / 39.09 |

`ci_units` (link 2 alone, 3,000 Hz/s) went from 38.71 / 38.90 to 41.18 / 41.53 dB with attempt 2. Every case acquired every link at the same time before and after (for `pilot_only` at 4,284.4, 9,233.2, 14,182.0 and 19,127.0 us), since the scale touches only the track. In `pilot_only_steady` the four loop-gain trials of attempt 3 gave link 3 31.15 to 32.97 dB at stage 1 and the gain-rate trials 31.31 to 31.64 dB, against 31.57 dB for attempt 2 alone.

## Commands

```
make -C model
python3 tools/gen_estimator_bias.py
build/model/fsic_receiver --scenario tests/cases/pilot_only.txt --receiver units --min-suppression 30 --diagnose build/pilot_only.diag
python3 flow/run_checks.py --only model model-units-pilot-only generated lint docs estimator-unit
make -C tb/dev/estimator test test-fused
make -C tb/top pilot_only
```

Attempts 1, 3 and 4 were model builds with compile-time switches in a scratch copy of `estimator.cpp`, not committed.

## Checks after attempt 2

- `make -C tb/dev/estimator test` and `test-fused`: 10 passed, 0 failed each, every record of RTL and model equal.
- `make -C tb/unit/estimator test`: 16 passed, 0 failed (the acquisition cases `acq_*` among them). `selfcheck` still catches its planted fault.
- `model` (CI, with `ci_clean`) and `model-units-pilot-only` (CI, `ci_units`): passed.
- In a scratch copy of `estimator.sv` that always takes the regular sequence's scale, the development harness failed 9 of its 10 cases (538 of 625 records differ in `acq_minus25k`, 619 of 626 in `short_frame`, where every slot is a frame start). Only `acq_plus25k` on link 0, whose two scales differ by 0.02 %, still passed.
- Whole RTL, `make -C tb/top pilot_only` at commit 379d349 (14 min 20 s with its simulation build): 393 passed, 0 failed in the testbench, every decision, remodulated link and residual equal to the model (4,767,820 remodulated records per stage, 0 differ), then 8 passed, 0 failed in the suppression check, 30.71 to 39.09 dB, the same figures as the model to the last digit printed (30.713872 dB for link 3 at stage 1). The copy with link 3's stage 1 answer set to zero still fails (`CHECK FAILED: stage 1 link 3 suppression 0.000000 dB`).
- Whole RTL, `python3 flow/run_checks.py --only top-four-links` at commit 379d349: passed in 1,169 s (1,560 passed in the testbench, 0 records differ, suppression 38.6 to 41.7 dB, 8 passed, 0 failed).
- Commit 8713072 registers the choice of amplitude scale one cycle ahead of the multiplier. On it the development harness (both adder forms) and the unit testbench pass again, `top-four-links` passed in 1,248 s with the same figures, and `make -C tb/top pilot_only` (13 min) gave 393 passed, 0 failed, 0 records differing and the same eight suppression figures to six decimals.

## Not run or not checked

- One seed per scenario. `pilot_only_ripple` and `pilot_only_steady` were run on the model only.
- The loop-gain trials were judged on suppression only, not on the development harness's noise bounds.
- The 33 dB design figure is still missed at stage 1 by link 2 (32.84 dB) and link 3 (30.71 dB), and by link 3 at stage 2 (32.94 dB). What remains is the loop noise in the phase, the gain's lag behind the ripple and, near 40 dB, the remodulator's pulse span. A lower noise at the same ripple tracking needs more than a choice of gain per class, for example Doppler-rate tracking or gains set from the ripple seen on each link.
