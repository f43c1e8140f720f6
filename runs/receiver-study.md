# Receiver-structure study of the reference scenario

We ran the symbol-level study of `model/studies/` to see whether any receiver that fits the device brings every link below the specification's SER limit of 1e-3 after pass 3. None does. The best pass-3 figure on the weakest link is 0.29 and on the strongest 5.3e-2, while the genie bound at the 33 dB budget gives 1.4e-5. Per-symbol joint ML of all four links, made symbol-synchronous, still gives 3.4e-3 to 6.6e-3. The target stays open as a known issue.

The study code is at commit 5f8e83e.

## Runs

Built with `make -C model/studies` (g++ 12, `-O2 -std=c++17`), output in `build/studies/`. Every run used 4 threads. A result does not depend on the thread count, because each block draws from its own seeds.

| Run | Command | Symbols per link and pass | CPU time |
|---|---|---|---|
| Design errors | `build/studies/receiver_study --errors design --seed 1 --symbols 4000000 --threads 4` | 4,001,792 (977 blocks) | 309 s |
| Ideal parameters | `build/studies/receiver_study --errors ideal --seed 1 --symbols 4000000 --threads 4` | 4,001,792 | 403 s |
| Second seed | `build/studies/receiver_study --errors design --seed 2 --symbols 1000000 --threads 4` | 1,003,520 | 78 s |
| Genie near threshold | `build/studies/receiver_study --errors design --seed 2 --symbols 10000000 --threads 4 --receivers genie` | 10,002,432 | 125 s |
| Known-symbol suppression | `build/studies/receiver_study --suppression --seed 1 --symbols 400000 --threads 4` | 401,408 per link and stage | 20 s |
| Self-check | `make -C model/studies check` | fixed seed 7 | 10 s |

`make -C model/studies run`, `bounds` and `suppression` repeat the first, fourth and fifth runs.

## SER per link and pass, design errors, seed 1

| Receiver | Link | Pass 1 | Pass 2 | Pass 3 | Pass 3 SINR (dB) |
|---|---|---|---|---|---|
| parallel-soft | 0 | 5.92e-02 | 5.71e-02 | 5.63e-02 | 9.27 |
| parallel-soft | 1 | 5.85e-01 | 1.74e-01 | 2.60e-01 | 3.38 |
| parallel-soft | 2 | 6.71e-01 | 6.23e-01 | 4.55e-01 | 0.35 |
| parallel-soft | 3 | 7.11e-01 | 6.94e-01 | 6.88e-01 | -5.77 |
| parallel-hard | 0 | 5.92e-02 | 3.91e-01 | 5.95e-02 | 3.57 |
| parallel-hard | 1 | 5.85e-01 | 3.93e-01 | 5.77e-01 | -7.07 |
| parallel-hard | 2 | 6.71e-01 | 6.33e-01 | 6.88e-01 | -13.09 |
| parallel-hard | 3 | 7.11e-01 | 7.20e-01 | 7.27e-01 | -19.48 |
| parallel-gated | 0 | 5.92e-02 | 6.10e-02 | 8.57e-02 | 8.53 |
| parallel-gated | 1 | 5.85e-01 | 2.60e-01 | 2.53e-01 | 3.10 |
| parallel-gated | 2 | 6.71e-01 | 6.71e-01 | 5.81e-01 | -1.06 |
| parallel-gated | 3 | 7.11e-01 | 6.99e-01 | 7.15e-01 | -5.57 |
| successive-soft | 0 | 5.92e-02 | 5.65e-02 | 5.63e-02 | 10.19 |
| successive-soft | 1 | 1.69e-01 | 1.39e-01 | 1.35e-01 | 5.10 |
| successive-soft | 2 | 3.96e-01 | 2.42e-01 | 2.19e-01 | 1.92 |
| successive-soft | 3 | 6.04e-01 | 4.29e-01 | 3.55e-01 | 0.34 |
| successive-hard | 0 | 5.92e-02 | 5.92e-02 | 5.92e-02 | 9.58 |
| successive-hard | 1 | 1.47e-01 | 1.47e-01 | 1.47e-01 | 4.38 |
| successive-hard | 2 | 2.32e-01 | 2.32e-01 | 2.32e-01 | 1.75 |
| successive-hard | 3 | 2.94e-01 | 2.94e-01 | 2.94e-01 | -0.66 |
| joint-soft | 0 | 5.53e-02 | 5.15e-02 | 5.27e-02 | 9.86 |
| joint-soft | 1 | 1.80e-01 | 1.52e-01 | 1.66e-01 | 4.61 |
| joint-soft | 2 | 6.71e-01 | 3.15e-01 | 3.60e-01 | 0.86 |
| joint-soft | 3 | 7.11e-01 | 6.75e-01 | 5.96e-01 | -3.67 |

For the successive receivers a pass is a sweep in power order. Three sweeps take 11 single-link stages. Six stages hold the first sweep and the second decisions of links 0 to 2, which for successive-hard gives the same figures as the table (5.92e-2, 0.147, 0.232 and 0.294), because its decisions do not change after the first sweep. The successive-soft pass-3 figures are better than what fits the latency.

With ideal parameters (same seed and blocks) the pass-3 SERs move by at most 0.014 absolute. For example parallel-soft gives 5.63e-2, 0.259, 0.450 and 0.687, and successive-hard gives 5.92e-2, 0.146, 0.226 and 0.284. Seed 2 (1.0e6 symbols) reproduces every pass-3 SER of seed 1 within 0.02 absolute.

## Bounds and references

| Receiver | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|
| Alone in its noise, seed 1 | 0 in 4.0e6 (34.0 dB) | 0 in 4.0e6 (28.0 dB) | 0 in 4.0e6 (22.0 dB) | 0 in 4.0e6 (16.0 dB) |
| Genie at 33 dB, pass 3, seed 2 | 0 in 1.0e7 (32.8 dB) | 0 in 1.0e7 (24.9 dB) | 0 in 1.0e7 (18.5 dB) | 136 in 1.0e7, 1.36e-5 (12.4 dB) |
| Genie at 33 dB, pass 3, seed 1 | 0 in 4.0e6 | 0 in 4.0e6 | 0 in 4.0e6 | 59 in 4.0e6, 1.47e-5 |
| Stronger links removed at 33 dB, seed 1 | 5.92e-2 (5.09 dB) | 4.97e-2 (5.26 dB) | 1.31e-2 (6.03 dB) | 1.52e-5 (12.44 dB) |
| Joint ML of all four, symbol-synchronous, seed 1 | 3.38e-3 | 6.56e-3 | 6.57e-3 | 5.95e-3 |

QPSK alone at 16 dB Es/N0 has a theoretical SER of 3e-10, which the run cannot resolve. The genie SINR of link 3 is 12.4 dB, about 0.45 dB above the 12.0 dB that the measured residual of 4.91e-4 would give if the matched filter passed all of it. Part of the truncation residual probably lies near the band edge where the matched filter attenuates it. This was not checked further.

The joint ML reference has 13,536 to 26,295 errors per link in 4.0e6 symbols, so its figures are resolved to about 1 %. It assumes known channels and no intersymbol overlap between links, neither of which the device has.

## Plan against measurement

| Figure | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|
| Pass-1 SINR, symbol-synchronous arithmetic (dB) | 4.8 | -6.3 | -13.0 | -19.2 |
| Pass-1 SINR, measured (dB) | 5.09 | -6.05 | -12.75 | -18.90 |
| Pass-3 SINR, Gaussian evolution with soft cancellation (dB) | 7.9 | 2.0 | -5.0 | -11.7 |
| Pass-3 SINR, parallel-soft measured (dB) | 9.27 | 3.38 | 0.35 | -5.77 |
| Pass-3 SER, parallel-soft measured | 5.63e-2 | 0.260 | 0.455 | 0.688 |

The measured pass-1 SINRs are higher because an asynchronous link puts on average (1 - 0.25 / 4) of its power into another link's matched-filter samples. The measured pass-3 SINRs are higher than the Gaussian evolution, but the SERs do not follow them. Link 0 at 9.3 dB would be at 3.6e-3 in Gaussian noise and stays at 5.6e-2.

## Cause

The limit is the decisions, not the cancellation accuracy. Only link 0 has usable pass-1 decisions. Even when every stronger link is removed with its known symbols at the 33 dB budget, links 0, 1 and 2 each see the next weaker link about 6 dB down and stay at 1.3e-2 to 5.9e-2 SER. Reaching 1e-3 on link k needs the links below it removed too, from decisions that were made while link k was still present. A wrong decision doubles its symbol's interference instead of removing it.

The weaker links' decisions are made on a residual that still holds link 0's errors, and they carry those errors back into link 0's residual. The run counts this directly.

| Receiver | Link 0 pass-1 errors | Link 0 pass-3 errors | Of these, also wrong in pass 1 |
|---|---|---|---|
| parallel-soft | 236,783 | 225,339 | 209,912 (93 %) |
| successive-hard | 236,783 | 236,782 | 236,782 (100 %) |
| joint-soft | 221,307 | 210,970 | 201,954 (96 %) |

So 89 % of link 0's pass-1 errors survive soft parallel cancellation. The joint detector lowers link 1's pass-1 SER from 0.585 to 0.180, but links 2 and 3 are then decided on residuals left by link 0 and link 1 decisions at 5 % and 15 % SER, and end at 0.36 and 0.60.

The 33 dB budget itself holds. With known symbols the design errors leave a residual of 4.91e-4, and the genie meets the limit with a margin of a factor of 70.

## Known-symbol suppression, seed 1

| Errors | Allowance | Measured residual | Suppression (dB), every link and both stages |
|---|---|---|---|
| Design budget | 5.0e-4 | 4.91e-4 | 33.0 to 33.2 |
| Gain and phase 1.41 % | 2.0e-4 | 2.00e-4 | 37.0 |
| Timing 0.5 % | 0.85e-4 | 0.851e-4 | 40.7 |
| Pulse span +/-8 | 0.7e-4 | 0.645e-4 | 41.9 |
| Prediction 1.18 % | 1.4e-4 | 1.40e-4 | 38.5 |
| Output rounding | | 6.96e-8 | 84.8 (link 0) to 66.8 (link 3) |

Suppression is the same for every interferer because every error is drawn relative to the link's own gain. Only rounding depends on the link's power.

## Self-check

`make -C model/studies check` passed all 15 checks (`PASS: 0 failed`). Run with a wrong roll-off it fails as it should.

```
$ build/studies/study_check --roll-off 0.35
FAIL suppression residual, pulse span         measured 3.53e-05 expected 7e-05 (-2.97 dB, limit 0.60 dB)
FAIL: 1 failed
```

The pass-1 SINR check of link 1 passes at +0.12 dB against a 0.15 dB limit, because the mean of per-block SINRs sits above the SINR of the mean interference.

## Not covered

- The demodulators use the true timing, phase, frequency and gain, and the soft mapping uses an SINR measured against the known symbols. Acquisition, tracking loops and estimator errors are not simulated.
- Remodulator errors are drawn at the budget, not derived from the estimator, and are independent between stages.
- No ADC quantization or front-end impairment, no frame or pilot structure, and no integer delay.
- The two-link joint detector ignores the noise correlation between the two matched-filter outputs and uses the raised cosine at the block's phase for the cross coefficients.
- The bit-exact model was not used, so these figures are not a test of the RTL.
- A joint detector of more than two links on asynchronous links, and a fourth pass, were not run.
