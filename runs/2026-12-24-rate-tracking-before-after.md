# Doppler-rate tracking on the whole RTL: before and after

Doppler-rate tracking gives the estimator track a rate state that every parameter record carries, and the remodulator oscillator adds that rate on every request and re-aligns itself after a jump of the request index (specification, section Doppler-rate tracking). We ran the figures that the change can move on the tree before it and on the tree with it, with the same commands on the same machine, and added two runs: a pilot-only case with every link at the rate limit, and a DELAYS step with the links running.

| Side | RTL and model | Testbench of the new runs |
|---|---|---|
| Before | bba607f | 15f31a0 for `delays_step`, bac6e16 for `pilot_only_rate_limit` (RTL and model of bba607f) |
| After | 23cfdd5 of integ26, merged as ec52777 | ec52777, whose testbench differs from 15f31a0 only in printed text |

Commands, each side in its own worktree and build folder:

- `make -C tb/top pilot_only data_links reference latency_queue latency_cap_four pilot_only_rate_limit delays_step`, at most four side by side under `nice -n 5`
- `make -C tb/dev/estimator test`, cases `track_drift` (16 dB) and `short_frame` (10 dB)
- `make -C model BUILD=../build/model-acq`, then `build/model-acq/fsic_receiver --scenario tests/cases/CASE.txt --receiver units --acquired` for the six acquisition cases of the acquisition record

## New runs

`pilot_only_rate_limit` is the `pilot_only` scenario with the rates set to -5,000, +5,000, +5,000 and -5,000 Hz/s on links 0 to 3, the specification's rate limit with both signs, one link moving outwards from -23.1 kHz. The target reads every link's Doppler at the first and the last channel sample from `channel.txt` and fails outside +/-25 kHz, and the scenario parser also refuses a link that leaves the range before its last symbol (model test `scenario_parser`). The run then measures suppression from the RTL taps as `pilot_only` does.

| Link | Doppler at the first sample | Doppler at the last sample |
|---|---|---|
| 0 | +11,300.0 Hz | +11,152.0 Hz |
| 1 | -17,800.0 Hz | -17,652.0 Hz |
| 2 | +4,300.0 Hz | +4,448.0 Hz |
| 3 | -23,100.0 Hz | -23,248.0 Hz |

`delays_step` runs the noise-free four-link pilot-only case `top_delays_step` (the `top_four_links` links with +2,000, -1,500, +3,000 and +1,200 Hz/s, 300 frames of 2 slots). Once LOCK_STATUS shows every link locked in pass 3, the host waits 1 ms and writes D1 = 8,180 and D2 = 7,420, and 4 ms later writes 2,600 and 2,600 back. At the first write stage 1 input jumps back by 5,580 samples and stage 2 input by 10,400, and at the second it jumps forward by the same. The checks are listed in the unit section System verification, DELAYS step. In short, every window of 512 samples (12.8 us) of answer time must be back at the specification's 30 dB within 25.6 us of each write, and no demodulator locked at the first write may lose lock, on the core outputs, in LOCK_STATUS read every 20 us and in LOCK_LOSSES.

## Pilot-only suppression

Every `pilot_only` and `pilot_only_rate_limit` run compared its internal taps with the model of its own side and passed (1,048 checks each), so the figures below are those of the model's `results.txt` and of the RTL taps alike.

| Stage, link | `pilot_only` before | `pilot_only` after | `pilot_only_rate_limit` before | `pilot_only_rate_limit` after |
|---|---|---|---|---|
| 1, 0 | 36.92 dB | 36.88 dB | 36.94 dB | 36.96 dB |
| 1, 1 | 36.29 | 36.29 | 36.58 | 36.61 |
| 1, 2 | 32.83 | 32.80 | 33.50 | 33.53 |
| 1, 3 | 30.61 | 30.71 | **29.75** | **29.66** |
| 2, 0 | 39.09 | 39.03 | 39.11 | 39.14 |
| 2, 1 | 38.38 | 38.38 | 38.67 | 38.70 |
| 2, 2 | 35.67 | 35.58 | 36.47 | 36.53 |
| 2, 3 | 32.87 | 32.86 | 31.98 | 31.88 |
| 30 dB on every link and stage | met | met | missed, stage 1 link 3 | missed, stage 1 link 3 |
| 33 dB design figure | missed on stage 1 links 2 and 3 and stage 2 link 3 | the same | missed on stage 1 link 3 and stage 2 link 3 | the same |

The rate state moves no figure by more than 0.1 dB. This is what the plan expects (specification, section Doppler-rate tracking, Allowance and the 33 dB aim): the rate is a small part of the record error at these rates, and link 3 at stage 1 sits in the middle class, whose gains did not change. At the rate limit link 3 misses 30 dB at stage 1 on both sides. The rate-limit target fails at its suppression check, so its step that zeroes link 3 and expects a failure did not run there. In both cases every link locked in pass 3 at the same composite samples on both sides (194,037, 389,938, 587,894 and 785,692, link 1 one sample later in the after rate-limit run), and the latency stayed at 189.75 to 189.97 us.

## Estimator harness

`make -C tb/dev/estimator test` passed 11 of 11 cases on the before side and 11 of 11 on the after side. The figure is the rms gain and phase error of the parameter records after the first 120, with the harness's linear loop-noise figure in parentheses, against the allowance of 1.4 %.

| Case | Stage | Before | After |
|---|---|---|---|
| `track_drift`, 16 dB, 300 Hz/s | 1 | 2.296 % (2.608 %) | 2.296 % (2.608 %) |
| `track_drift` | 2 | 1.943 % (1.914 %) | 1.943 % (1.914 %) |
| `short_frame`, 10 dB | 1 | 2.803 % (2.398 %) | 3.089 % (2.748 %) |
| `short_frame` | 2 | 2.668 % (2.278 %) | 3.057 % (2.733 %) |

The allowance is missed at both SNRs on both sides, as the specification already states. At 16 dB, in the high class, the records are the same to the last digit. At 10 dB the low class now uses a phase gain of 2^-1 in place of 2^-2, and the error rises from 2.80 to 3.09 % at stage 1, close to the plan's linear figure of 2.75 % and the harness's own 2.748 %. `short_frame` has no rate, so it shows only the cost of the wider phase loop.

## Acquisition, model (one link at 4.8 dB Es/N0)

| Case | Acquired, before | Acquired, after | Pass-3 SER before | Pass-3 SER after |
|---|---|---|---|---|
| acq_plus_25k | 4,303.8 us | 4,303.8 us | 8.472e-2 | 8.472e-2 |
| acq_minus_25k | 4,303.8 us | 4,303.8 us | 7.986e-2 | 7.986e-2 |
| acq_plus_9k77 | 4,303.8 us | 4,303.8 us | 9.271e-2 | 9.271e-2 |
| acq_minus_9k77 | 4,303.8 us | 4,303.8 us | 8.472e-2 | 8.472e-2 |
| acq_plus_19k5 | 4,303.8 us | 4,303.8 us | 9.444e-2 | 9.444e-2 |
| acq_minus_19k5 | 4,303.8 us | 4,303.8 us | 8.264e-2 | 8.264e-2 |

Acquisition is at 4,303.8 us of receiver time, 4,173.8 us of pass-3 input, within the 4.25 ms bound, and every SER is over 2,880 symbols. Nothing moved, because a track starts with a rate of zero and these cases have none.

## Data, reference scenario and latency

| Run | Figure | Before | After |
|---|---|---|---|
| data_links | link 1 SER, passes 1 to 3 | 0 of 17,328 each | 0 of 17,328 each |
| data_links | link 3 SER, pass 2 / pass 3 | 0.285 (3,650 of 12,790) / 0.250 (4,279 of 17,110) | 0.284 (3,638 of 12,790) / 0.250 (4,284 of 17,110) |
| data_links | suppression, link 1 and link 3, stage 1 / stage 2 | 17.13/17.42 dB, 0.25/2.30 dB | 17.12/17.41 dB, 0.25/2.30 dB |
| data_links | link 3 pass 2 lock changes | 8 | 8 |
| reference | links locked | link 0 in every pass; link 1 acquired, never locked; links 2 and 3 not acquired; LOCK_STATUS 00010007 and then 00030007 | the same, with the same LOCK_STATUS reads |
| reference | link 0 SER, each pass | 7.220e-2 (5,752 of 79,672) | 7.220e-2 (5,752 of 79,672) |
| reference | suppression of link 0, stage 1 / stage 2 | 7.89/7.94 dB, the other links 0 | 7.91/7.97 dB, the other links 0 |
| latency_queue | latency of links 0 to 3 | 189.85 to 226.24 us | 189.85 to 226.24 us |
| latency_cap_four | latency of links 0 to 3 | 449.85 to 486.25 us | 449.85 to 486.25 us |

Before: data_links 1,063 checks, reference 571 and both latency runs 866, every one passed. After: the same counts, every one passed. With data the change moves little. Link 3 of data_links makes 12 fewer pass-2 errors and 5 more pass-3 errors on the same symbols and locks as before, and the suppression figures move by 0.01 to 0.03 dB. The latencies are unchanged, because nothing in the decision or datagram path changed.

## DELAYS step

Before the first write every window of every stage and link was at 34.5 dB or more on both sides, and every link was locked in passes 2 and 3 (LOCK_STATUS 000f6667, link 0 also in pass 1). Both writes were taken by dsp at composite samples 811,381 and 971,987 on both sides. The table gives, for each stage and link, the first window back at 30 dB after the write and the end of the last window below 30 dB before the next write (or the end of the run), both from the write.

| Stage, link | To longer delays, before | To longer delays, after | Back to 2,600, before | Back to 2,600, after |
|---|---|---|---|---|
| 1, 0 | 182.7 us, 3,651.5 us | 3.5 us, 272.3 us | 481.1 us, to the end | 58.7 us, to the end |
| 1, 1 | 157.1, 3,869.1 | 3.5, 502.7 | 45.9, to the end | 7.5, to the end |
| 1, 2 | never | 3.5, 336.3 | never | 20.3, to the end |
| 1, 3 | 169.9, 4,009.9 (to the next write) | 3.5, 733.1 | never | 7.5, to the end |
| 2, 0 | 310.7, 310.7 | 67.5, 413.1 | 493.9, to the end | 3,719.5, to the end |
| 2, 1 | 297.9, 3,101.1 | 67.5, 630.7 | 404.3, to the end | 404.3, to the end |
| 2, 2 | 272.3, 4,009.9 | 67.5, 477.1 | never | 404.3, to the end |
| 2, 3 | 310.7, 4,009.9 | 67.5, 745.9 | never | 404.3, to the end |
| Demodulators that lost lock | all eight of passes 2 and 3, link 2 pass 2 first, 372 us after the first write | none | | all eight within 111 us of the second write |
| Datagrams of links 0 to 3 after the last hold | 26, 5, 0, 0 | 26, 0, 0, 0 | | |

Some lines of `windows_summary.txt` on the after side:

```
step 1 at composite sample 811381 (20284.53 us) to D1 8180 and D2 7420
CHECK FAILED: step 1 stage 1 link 3: below 30.0 dB until 733.1 us after the step (24 of 314 windows, first window back 3.5 us after it), lowest 12.4 dB, at most 25.6 us allowed
CHECK FAILED: step 1 stage 2 link 0: below 30.0 dB until 413.1 us after the step (13 of 314 windows, first window back 67.5 us after it), lowest 0.0 dB, at most 25.6 us allowed
step 2 at composite sample 971987 (24299.67 us) to D1 2600 and D2 2600
CHECK FAILED: step 2 stage 1 link 0: below 30.0 dB until 6497.1 us after the step (468 of 508 windows, first window back 58.7 us after it), lowest 10.6 dB, at most 25.6 us allowed
```

Before the change, the oscillators keep stepping from the old index, so a stage cancels nothing until the next record. After the first write that is 157 to 183 us at stage 1 (links 0, 1 and 3) and 272 to 311 us at stage 2. That is the 7,628 and 12,448 samples (delay change plus one record) that the remodulator specifies, and the weaker links lose lock meanwhile and stay lost.

After the change, stage 1 is back at 30 dB in the first window after the first write. Stage 2 answers zero for about 55 us first (four windows at 0.0 dB, then one at 1.8 dB), which is more than the 60 samples of refill and the 16 answers of one re-alignment that the remodulator specifies, and we did not trace why. Both stages then dip to 20 to 29 dB for 5 to 26 windows between 170 and 750 us after the write, and from 1 ms on every window is back at 33.2 dB or more (medians 38.2 to 41.9 dB). No demodulator loses lock after the first write. The second write is a different case. Every demodulator of passes 2 and 3 loses lock within 111 us, stage 2 REMOD_LATE reaches 18,622 per link, links 1 to 3 lose their tracks (LOCK_STATUS 00010000 at the end of the run) and cancellation does not come back before the run ends, 6.5 ms later. We did not trace whether the estimator or the pass 2 and 3 demodulators give up first.

The run therefore fails on both sides. Design review row 12 is narrowed but stays open. A step to longer delays now costs a few hundred microseconds of reduced cancellation and no lock, and a step to shorter delays still loses every weak link. The interface's advice to write DELAYS with the links disabled stands.

## Evidence

- Window check, before side: the before RTL is the bad case of an oscillator that does not re-align, and all 16 window checks fail on it (table above).
- Window check, planted: `delays_step_windows` zeroes the stage 1 answers of link 2 from 25 to 125 us after the first write and requires `CHECK FAILED: step 1 stage 1 link 2`. The target stops at the first window check on both sides, because the real run already fails, so this step did not run.
- Lock check: `make -C tb/top delays_step_evidence` forces `demod_locked` of link 2 pass 3 low for 50 us, 500 us after the first write (holds of 1 ms). On the after side the forced fall is the first lock loss of the run, at 20,884.64 us, and the check failed (`unlock.log caught`, 1 passed, 0 failed), with link 2 pass 3 counted twice against once in `delays_step`. The same run on the before side also caught it. Both sides lose lock later in these runs anyway, so the forced fall is not the only fall that fails the check.
- The evidence runs also failed `two DELAYS steps taken by dsp: 0`, because the testbench recorded the steps only when it wrote the answer file. Commit 22f78ab records them in every DELAYS step run. Its rerun of `delays_step_evidence` on the after side no longer fails that check, and the lock check is still caught (10 falls, 35 of 72 LOCK_STATUS reads lacking a bit). The `delays_step` runs above wrote the answer file and took both steps.

## Not run or not checked

- The after side of every figure was run on the merge of 23cfdd5; the document-only commits after it on integ26 were not merged.
- The latency of datagrams after a DELAYS write is not measured, because pilot-only datagrams carry no frame counter and the step repeats or skips frames. The latency before the write is 189.85 to 189.89 us on both sides.
- A DELAYS step with data, with noise, or of other sizes, and a step of D1 or D2 alone, were not run.
- The windowed measurement uses 512-sample windows only, and the 25.6 us bound is ours, from the remodulator's refill and re-alignment counts.
