# Pilot-only suppression of the units receiver

The specification asks each stage to suppress every interferer by at least 30 dB with pilot-only data, and the design aims at 33 dB (specification, section Suppression budget). The first runs below missed it: on the pilot-only scenario the best stage reached 17.9 to 24.9 dB, and on the same scenario without gain and phase ripple 27.3 to 32.2 dB. The residual was set by the complex gain that the estimator hands to the remodulators, for every link and both stages. The known-parameter reference receiver reaches 41.8 to 42.0 dB on the same composite, so the remodulator, subtractor and composition are not what limits. After the estimator's second round every stage reaches at least 30 dB once all four links are tracked (last section).

The runs used commit 9cb3aec with the working tree's unit models (sha256 prefixes: demodulator.cpp eea76f6e167d, estimator.cpp 1518bc1f8eb9, remodulator.cpp 9ed5826a6de1, subtractor.cpp 29348eeda1c4). Scenario seed 1, D1 = D2 = 2,600 samples.

## Method

`fsic_receiver --diagnose FILE` keeps the port records of the composition and compares them with the channel truth.

- Every slot (2,048 samples) of a stage's remodulated link is fitted by least squares against the link's noiseless component c, its time derivative and a phase ramp (r = a c + b c' + e j n c). The residual then splits into a zero-answer term, a complex gain term |1 - a|^2, a timing term, a frequency term and what is left (wrong or missing symbols, pulse truncation, rounding). Each term is printed in dB below the link power, so the lowest one dominates.
- Every parameter record is compared at its own index with the truth: the delay against the true peak of the nearest slot start, the slot count in its tag against the slot count of the feeding pass's symbols, the gain and phase against the true complex gain times the pulse peak, and the frequency against the true Doppler.
- Every demodulator meas record is compared the same way, with its NCO phase plus the angle of its pilot sum taken as the measured carrier phase.
- Suppression and the diagnosis stop at the link's last symbol. Before this change the suppression sum ran over the drain as well, where a pilot-only remodulator keeps regenerating symbols of a link that has ended (in a 32-frame run, link 0 stage 1 read 17.2 dB against 22.0 dB over its own symbols).

## Set-up changes

- `pilot_only.txt` and `reference.txt` now run 40 frames (24.6 ms) and measure from 15 ms. With 16 frames from 3.5 ms the weakest link was only acquired at 12.5 ms, so three links were measured during acquisition and the figures said nothing about steady state.
- `pilot_only_steady.txt` is the same scenario without gain and phase ripple, to separate ripple tracking from the rest.
- D1 and D2 stay at 2,600 samples. A sweep on `ci_clean.txt` gives late events at 2,350 samples and none from 2,360 to 3,400, which matches the decision latency (2,325 samples) plus the 8-symbol window lead.

## Causes found

- The remodulator model accepted a buffer word only while the tag lay less than 2^15 after the first tag written. In continuous operation that fails for half of every 65,536-tag cycle, so from 3.28 ms after its first symbol every answer was late and zero (131,132 late events per stage on link 0, 6.250 to 9.528 ms). That is why link 0 reached only 2.5 dB, and with link 0 left in the residual links 1 to 3 were never enabled. The remodulator model now tags buffer words with a reset life instead, and the late events are gone.
- The estimator's carrier track has a steady phase error under a Doppler rate. After 64 good slots it narrows to an integral gain of 2^-10 per slot squared, which gives 1.9 deg at 2,000 Hz/s. Stage 2 records of pilot_only_steady carry mean phase errors of -2.02, +1.23, -1.24 and -0.86 deg (links 0 to 3), with the sign of each link's Doppler rate, while the pass-2 and pass-3 meas records of links 0 to 2 have mean errors of 0.12 deg or less.
- The track cannot follow the scenario's ripple (2 to 5 deg and 0.2 to 0.5 dB peak, 1.1 to 2.9 ms periods). Stage 2 records carry 2.6 to 4.6 deg rms in pilot_only, and the gain term falls to 18.9 to 25.0 dB.
- Record gains are low by 0.03 to 0.26 dB, and link 3 timing is 0.12 samples rms in pilot_only against an allowance of 0.02 samples (timing term 24.9 dB).

## Results

Build: `make -C model BUILD=../build/sysmodel/model`. Command: `build/sysmodel/model/fsic_receiver --scenario tests/cases/CASE.txt --receiver units --diagnose build/sysmodel/runs/CASE.diag` (33 s each). The reference receiver row uses `--receiver reference`.

| Run | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|
| Before: 16 frames from 3.5 ms, old remodulator model | 2.5 / 2.7 | 0.0 / 0.0 | 0.0 / 0.0 | 0.0 / 0.0 |
| pilot_only, units | 22.0 / 23.2 | 23.7 / 24.9 | 22.2 / 23.0 | 17.9 / 19.3 |
| pilot_only_steady, units | 27.3 / 28.5 | 31.0 / 32.2 | 28.1 / 29.1 | 27.7 / 28.0 |
| pilot_only, reference receiver | 42.0 / 42.0 | 41.8 / 41.8 | 41.8 / 41.8 | 42.0 / 42.0 |

Figures are stage 1 / stage 2 suppression in dB.

Residual terms of pilot_only, in dB below the link:

| Stage | Link | Total | Gain and phase | Timing | Frequency | Rest | Late |
|---|---|---|---|---|---|---|---|
| 1 | 0 | 22.0 | 22.1 | 49.8 | 48.7 | 41.8 | 0 |
| 1 | 1 | 23.8 | 23.9 | 46.5 | 52.5 | 41.4 | 0 |
| 1 | 2 | 22.2 | 22.3 | 39.8 | 45.0 | 41.6 | 0 |
| 1 | 3 | 17.9 | 18.9 | 24.9 | 49.3 | 38.1 | 0 |
| 2 | 0 | 23.2 | 23.2 | 49.7 | 50.2 | 41.8 | 0 |
| 2 | 1 | 24.9 | 25.0 | 48.0 | 53.7 | 41.5 | 0 |
| 2 | 2 | 23.0 | 23.2 | 41.0 | 45.4 | 41.6 | 0 |
| 2 | 3 | 19.3 | 20.3 | 26.2 | 51.1 | 38.0 | 0 |

No zero answers and no late or misalign events remain after 15 ms, and every record's slot count agrees with its feeding pass (offsets 126, 62, 122 and 60 for links 0 to 3).

Pilot-only SER of data symbols (errors over symbols, from 15 ms):

| Link | Pass 1 | Pass 2 | Pass 3 |
|---|---|---|---|
| 0 | 6.95e-2 / 89,816 | 0 / 89,816 | 0 / 89,816 |
| 1 | none locked | 1.85e-3 / 90,151 | 2.63e-3 / 90,151 |
| 2 | none locked | 1.18e-2 / 90,456 | 6.66e-3 / 90,456 |
| 3 | none locked | 1.17e-1 / 72,481 | 9.95e-2 / 81,601 |

## Estimator loop experiment

In a scratch copy outside the repository we kept the estimator's wide carrier gains (`kNarrowCount` 128, so the loop never narrows).

| Run | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|
| pilot_only_steady, wide loop | 35.4 / 36.7 | 37.9 / 39.1 | 34.7 / 34.9 | 31.3 / 31.0 |
| pilot_only, wide loop | 22.1 / 24.3 | 23.2 / 25.4 | 21.3 / 23.1 | 20.8 / 22.6 |
| pilot_only, gains 2^-3 and 2^-17 | 19.2 / 23.6 | 21.8 / 25.7 | 18.5 / 22.3 | 21.0 / 22.8 |

Without ripple every stage then passes 30 dB. With the ripple no loop gain helps, because the ripple period is only 22 to 57 slots. Records interpolated between measured pilot blocks would follow it, since at a stage 2 request the pass-1 measurements of the next two slots already exist. That changes the estimator's structure and needs its own review.

## Fast check

`ci_units.txt` is the single noiseless link of `ci_clean.txt` in pilot-only mode, 80 frames of 2 slots (8.2 ms), measured from 4 ms. It is long enough to cross the 3.28 ms point at which the old remodulator model failed, and it starts after the remodulators are enabled (3.46 ms), which `ci_clean.txt` does not. `ci_clean.txt` itself is left alone because the top-level testbench uses it.

```
build/model/fsic_receiver --scenario tests/cases/ci_units.txt --receiver units --min-suppression 30 --max-ser 1e-3 \
  --acquired --no-late --max-latency-us 500 --max-variation-us 40
```

It takes 2.5 s and ends with `10 passed, 0 failed` (31.1 / 32.5 dB, SER 0 in 39,419 symbols per pass). With D1 at 2,300 samples, below the decision latency, it ends with `8 passed, 2 failed` and exit code 3, on the stage 1 suppression (0.0 dB) and 195,108 late events.

## Not run or not checked

- One seed only. The RTL was not run on these scenarios.
- The gain bias and the weak-link timing were measured but not traced to a line of the estimator.
- The scratch experiments changed the estimator model only, so they say nothing about the RTL.

## After the estimator's second round

The estimator now steps its track on the pass-2 timeline with SNR-dependent gains, rounds its gain path and ignores outlying measurements (unit section Estimator). The links are acquired one after another, about 5 ms apart (4.3, 9.2, 14.2 and 19.1 ms), so the pilot-only scenarios now run 48 frames and measure from 21 ms, when all four links are tracked.

Commit db19864, `make -C model BUILD=../build/model-acq`, then `build/model-acq/fsic_receiver --scenario tests/cases/CASE.txt --receiver units --diagnose FILE`, seed 1, D1 = D2 = 2,600 samples.

| Run | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|
| pilot_only, units | 36.1 / 37.8 | 36.2 / 38.3 | 31.7 / 33.8 | 30.0 / 31.5 |
| pilot_only_steady, units | 38.2 / 38.6 | 38.5 / 39.4 | 33.9 / 34.9 | 30.6 / 32.1 |

Figures are stage 1 / stage 2 suppression in dB. Every stage suppresses every interferer by at least 30 dB, the specification's figure. Link 3 at stage 1 meets it with no margin (30.0 dB), and links 2 and 3 miss the 33 dB design figure at stage 1. Pass-3 SER with pilot-only data is 0, 2.6e-3, 5.1e-3 and 7.9e-3 (79,672 to 80,577 data symbols per link).

The short case that CI runs (`tests/cases/ci_units.txt`, one link at a 3,000 Hz/s Doppler rate) now gives 38.7 / 38.9 dB, where the first-round estimator gave 28.5 / 29.8 dB. Not run: other seeds, the RTL of the whole receiver on this scenario (the top-level testbench runs shorter cases).

## Correction

The figure for link 3 at stage 1 in the pilot_only row above is 29.97 dB before rounding (`results.txt` of `fsic_receiver`), so that stage misses the specification's 30 dB by 0.03 dB and the sentence "Every stage suppresses every interferer by at least 30 dB" does not hold. The whole RTL gives the same figure from its own taps (run record *Internal taps and pilot-only suppression of the whole RTL*).
