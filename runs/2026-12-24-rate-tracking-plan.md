# Doppler-rate tracking plan: loop study and grade 7 baselines

We wrote the plan for Doppler-rate tracking (specification, section Doppler-rate tracking, and the estimator and remodulator notes) before any RTL change. Its loop figures come from a new linear model of the estimator track, and its timing targets from out-of-context baselines of the two units that change. No RTL or model behaviour changed.

## Loop study

`make -C model/studies rate-loops` (commit 25f9a74, 4 min 40 s) runs `rate_loops.py`, a slot-rate model of the track with phase, frequency and rate states, fixed power-of-two gains and no delay beyond the prediction. For each SNR class it searches the shifts for the lowest worst-case record error over the four ripples of the pilot-only scenarios at the class SNR (16, 12 and 10 dB), among loops with 25 degrees and 6 dB of margin whose transients at 5,000 Hz/s stay below a quarter of the 22.5 degree outlier gate. The gain loop is left as it is. Its output is committed as `model/studies/rate_loops.txt`.

```
high   new     phase 2^-1, frequency 2^-1, rate 2^-14, gain 2^-1
middle new     phase 2^-1, frequency 2^-2, rate 2^-14, gain 2^-2
low    new     phase 2^-1, frequency 2^-8, rate 2^-14, gain 2^-2
10 dB: worst stage 2.75 %, gain part alone 1.49 %, phase may take 0.00 %, allowance missed
16 dB: worst stage 2.61 %, gain part alone 1.14 %, phase may take 0.81 %, allowance missed
current gain and phase 3.25 % (29.8 dB), other terms 36.7 dB, total 29.0 dB
PASSED: every new class is stable with 25 degrees and 6 dB, and its rate transients stay under 5.62 degrees
```

The study changed what we expected of the plan. Today's wide gains lag a 3,000 Hz/s ramp by only 0.006 to 0.09 degrees, so the ramp is not what they pay for. The 1.9 degrees of the project's records belong to the earlier frequency gain of 2^-10. The ripple of the scenarios sets the gains, and with the rate state only the low class moves. A quiet set that meets the 1.4 % allowance for noise alone exists only with the rate state (phase 2^-4, frequency 2^-10, rate 2^-15, gain 2^-6, 0.94 % at 10 dB), but it leaves 6.5 % against the scenario ripple, so it is not adopted.

| Figure, rms | Today | Planned |
|---|---|---|
| Gain and phase, 10 dB low class, stage 1 / stage 2 | 2.40 / 2.28 % | 2.75 / 2.73 % |
| Gain and phase, 16 dB high class | 2.61 / 1.91 % | 2.61 / 1.91 % |
| Worst ripple case with noise, low class at 10 dB | 6.82 % | 4.55 % |
| Worst ripple case with noise, middle / high | 4.03 / 2.98 % | 4.03 / 2.98 % |
| Lag at 3,000 Hz/s, low class, stage 2 | 0.091 degrees | 0 |
| Peak error, rate step 0 to 5,000 Hz/s, low class | | 0.55 degrees |
| Peak error, reversal +5,000 to -5,000 Hz/s, low class | | 1.10 degrees |
| Link 3 at stage 1 in `pilot_only`, linear model | 29.0 dB | 29.0 dB |

`make -C model/studies rate-loops-evidence` runs the study with a rate gain of 1/4 in every class and passes only when the study fails. It did, with `FAILED: high margins, middle margins, low margins, ...`.

## Estimator harness before the change

`make -C tb/dev/estimator test` at f60e9b0: 11 passed, 0 failed, every record of RTL and model equal. The loop noise that the harness computes for today's gains agrees with the study's figures for the same gains, which checks the study's covariance against an independent one. These are the before figures of the gain and phase error at 10 and 16 dB.

| Case | Measured gain and phase, stage 1 / stage 2 | Harness loop noise | Study, today's gains |
|---|---|---|---|
| `track_drift`, 16 dB, 300 Hz/s | 2.296 / 1.943 % | 2.608 / 1.914 % | 2.61 / 1.91 % |
| `short_frame`, 10 dB | 2.803 / 2.668 % | 2.398 / 2.278 % | 2.40 / 2.28 % |

## Baselines on grade 7

At commit f60e9b0, with the units' own targets:

```
make -C tb/dev/estimator pnr GRADE=7 SEEDS="1 2" PNR_OPTIONS=--detailed-timing-report
make -C tb/dev/estimator pnr GRADE=7 SEEDS="3 4" PNR_OPTIONS=--detailed-timing-report
make -C tb/dev/remod ooc GRADE=7 SEEDS="1 2" UNITS=remodulator
make -C tb/dev/remod ooc GRADE=7 SEEDS="3 4" UNITS=remodulator
```

| Unit | Logic cells | Flip-flops | Seeds 1 to 4 (MHz) | Target |
|---|---|---|---|---|
| Estimator | 3,560 | 2,610 | 115.82, 116.33, 118.11, 117.33 | 107 |
| Remodulator | 1,254 | 2,251 | 123.46, 118.55, 127.86, 122.67 | 107 |

The estimator figures equal those of its note. The remodulator's worst paths are `stage_valid` into `product_q` (8.10 ns, seed 1) and `first` into the symbol buffer write enable (8.44 ns with 0.13 ns of setup, seed 2).

A first run of the study asked for 40 degrees and 10 dB of margin, the spread rule of the demodulator loops. Today's high class has 29.8 degrees and 8.5 dB, so that run moved the high class to a frequency gain of 2^-2, the change that cost link 2 1.9 dB at stage 1 in the model trials of run record *Estimator amplitude scale and loop trials for pilot-only suppression*. The estimator's detector is the CORDIC angle with a gain of exactly one, so no spread of detector gain needs covering, and the rule became 25 degrees and 6 dB. The high class then keeps its gains.

## Not run or not checked

- The linear model gives link 3 at stage 1 29.0 dB where the model measures 30.71 dB, because a third of link 3's measurements fall in the high class and the ripple is not a pure sine. The model's suppression with the new gains needs the model change and was not run.
- The cycle counts of the planned programs (about 497 of 508 for the track step, about 412 of 503 for block 79) are estimates from the words to be added, not from an assembled program.
- The cost of the remodulator re-alignment (about 150 logic cells and 190 flip-flops) is an estimate, not a synthesis.
- The rate shift came out at 2^-14 in every class, the edge of the searched range, so the objective does not fix it. A slower rate state would settle later after a rate step (515 slots in the low class now).
- The before figures of the plan's test list (pilot-only per interferer, acquisitions, `top_data_links`, `reference` and the latency cases) were not rerun. They stand in the existing run records at their commits.
