# Rate drift under repeated restarts, rate step and reversal

We traced the four development harness cases whose rate check fails without a known cause: `restart_ramp`, `row24_restart_ramp`, `rate_step` and `rate_reversal`. None of them shows a defect of the design. All four carry the transient of the track start, which the harness does not wait out, and the two restart cases add a property of the loop that the specification does not state. The fixes belong in the harness and in the specification's text. No change to the RTL or the model is needed.

## Runs

- `make -C tb/dev/estimator rate` at commit 6b52022, RTL and model. Every case agrees record for record (0 mismatches, 0 unmatched), and the failing figures are those of the known misses list.
- Scratch copies of `model/src/estimator.cpp` and `tb/dev/estimator/harness.cpp` at 6b52022, model only, outside the repository. They print every track step (slot, outlier count, restart, phase error e, track phase against the channel, F error, R) and every record in the rate window. Switches scale the stand-in's noise (0 for noise-free runs), start the glitches from a given block or make them a single persistent step, and override the start settling. With the switches off they give the RTL run's figures to the last digit.
- A linear model of the specification's track rules (section Doppler-rate tracking, Track with a rate state) in Python, also outside the repository. It runs the prediction theta' = theta + a + b/2, a' = a + b with the low-class gains 2^-1, 2^-8 and 2^-14 on the update, coasts on an outlier, and sets theta to the measurement on a restart with F and R kept. It starts from each case's F and R errors at the first measurement. Its covariance gives the rate noise for a given pattern of updates and restarts.
- `tb/unit/estimator` rate build, run as `Vestimator_harness rate --case NAME` for the rate step, the reversal and the restart under a ramp, to read the frequency error of their track starts.

```
rate_step: assist: timing error +0.015 samples, frequency error +87.4 Hz, frame slot 6 (right)
  stage 1 rate: 1 track starts, 0 first records with a rate, 103 settled records, error 892 Hz/s rms (5.22 sigma), mean +288, worst 2042, 66 beyond 3 x 171 Hz/s
restart_ramp: assist: timing error +0.022 samples, frequency error +75.0 Hz, frame slot 6 (right)
  stage 1 rate: 1 track starts, 0 first records with a rate, 129 settled records, error 3719 Hz/s rms (21.75 sigma), mean +3692, worst 4555, 129 beyond 3 x 171 Hz/s
rate step 0 to 5,000 Hz/s: acquired after 166764 pass 3 samples, frequency error +14 Hz, timing error +0.004 samples, phase error +3.4 deg, assist 11824 samples ahead of pass 1
```

## Track start

The assist of the development harness leaves its track with 55 to 87 Hz of frequency error in three of these cases (57.7 Hz for `rate_reversal`, 75.0 Hz for `restart_ramp`, 87.4 Hz for `rate_step`) and 17.3 Hz in `row24_restart_ramp`. The unit testbench's tracks start with 6 to 14 Hz. Both are draws from the 40 Hz rms that the specification gives for the FINE blocks at 4.8 dB (section Grade 7 timing, Loops).

In the low class the frequency gain is 2^-8, so a start error is removed mostly through R. The rate swings far from the channel and rings with the loop's slowest pole pair (0.9116 per 24 slots, a time constant of 259 slots and a period of 603 slots). Noise-free, the linear model brings R within 3 times the class's rate noise (513 Hz/s) and keeps it there after these times from the start:

| Start frequency error | Last slot beyond 513 Hz/s, channel at +5,000 / 0 / -5,000 Hz/s | Peak rate error, channel at 0 Hz/s |
|---|---|---|
| +14 Hz | 681 / 473 / 596 slots | 1,937 Hz/s |
| +40 Hz (1 sigma) | 771 / 750 / 601 slots | 5,534 Hz/s |
| +80 Hz | 822 / 832 / 848 slots | 11,068 Hz/s |
| +120 Hz (3 sigma) | 1,052 / 855 / 867 slots | 16,601 Hz/s |

R starts at 0 in every row. Both harnesses count 508 slots from the start, and the rate settling of the unit note (22 ms in the low class, section Rate settling) is that of a step from a track without frequency error. This is the cause already listed for the acquisition and fade cases, and it is the main cause of the four cases here.

## rate_step

The step to 5,000 Hz/s comes at slot 110, 18 slots after the first measurement, and the window opens at slot 618. By then the step has settled but the 87.4 Hz start has not. The linear model from the case's start gives 845 Hz/s rms in the window (4.94 sigma), equal to the noise-free model run (844 Hz/s). The start alone gives 5.66 sigma there, and the step alone from a clean start gives 2.34 sigma. The unit testbench's 2.25 sigma is close to this last figure, because its track starts only 14 Hz off (2.11 sigma in the linear model).

The cause is a defect of the test. Its settling window is counted from the step, while the track start is still ringing. The harness should place the step after the start has settled and count a start settling of its own: `change_slot 1160`, `run_slots 1800` and a low-class start settling of 1,060 slots, which covers 3 sigma of the acquisition's error at the range rate. The harness has no key for the start settling today (the unit testbench has `first_track_start_settle`). In the scratch harness this gives 2.51 sigma over 149 records.

## rate_reversal

The reversal itself passes. The window includes the 28 records from slot 592 to 619, after the 508-slot start settling and before the reversal, with errors of +918 to +1,535 Hz/s from the 57.7 Hz start. The 87 records after the 754-slot reversal settling have 257 Hz/s rms (1.50 sigma, 0.98 sigma noise-free). In the linear model the reversal alone keeps R within 513 Hz/s from 708 slots after the reversal, so the 754 slots that the specification gives for the phase also cover the rate, with 46 slots to spare.

This is also a defect of the test. The pre-reversal records fall inside the start transient. The case should use the same start settling of 1,060 slots, with `change_slot 1160` and `run_slots 2060`, so that the records before the reversal come from a settled track. The scratch harness then gives 1.72 sigma over 163 records.

## restart_ramp and row24_restart_ramp

The stand-in glitches blocks 2 to 5 of every 24, 96 samples early and half a turn off. The fourth glitched block restarts the track onto the glitch, three outliers follow, and the fourth normal block restarts it back. Every 24 slots the track therefore has 16 updates, 6 coasting slots and 2 restarts, from its first measurement to the end of the run. Outliers and restarts leave R and F alone, as the specification requires. The prints show F change at a restart only by the 0.008 Hz that the channel moves in 96 samples at 3,000 Hz/s, and the timing change d of the prediction is 0 throughout. In the `restart_ramp` run:

```
slot  115.00  outlier 0/0  restart 0  e    +1.732  track-channel    +2.534  F error  +61.034 Hz  R  -2337.8 Hz/s
slot  116.00  outlier 1/0  restart 0  e  +171.939  track-channel    +4.523  F error  +60.761 Hz  R  -2337.8 Hz/s
slot  118.95  outlier 1/3  restart 1  e  +173.068  track-channel    +7.860  F error  +59.949 Hz  R  -2337.8 Hz/s
slot  119.95  outlier 1/0  restart 0  e  +177.445  track-channel  -178.021  F error  +59.675 Hz  R  -2337.8 Hz/s
slot  123.00  outlier 1/3  restart 1  e  +178.190  track-channel  -174.744  F error  +58.848 Hz  R  -2337.8 Hz/s
slot  124.00  outlier 0/0  restart 0  e    -4.901  track-channel    +4.579  F error  +57.536 Hz  R  -2654.8 Hz/s
```

The rate after the second restart of each pair, with the mean phase error of the 16 updates that follow it and the phase that the pair drops (the track's error at the first restart and, at the second, its error beyond the half turn), is as follows. The linear column is the specification's rules started from 73.3 Hz and R = 0.

| Restart | R, noise-free | R, case | R, linear | Mean e, noise-free | Mean e, case | Phase dropped |
|---|---|---|---|---|---|---|
| slot 123 | -2,733 Hz/s | -2,338 | -2,726 | -1.80 deg | -2.26 deg | +5.47, +4.27 deg |
| slot 171 | -5,941 | -6,131 | -5,927 | -0.80 | -0.86 | +2.85, +2.13 |
| slot 219 | -7,093 | -7,241 | -7,071 | +0.13 | -0.12 | +0.33, +0.09 |
| slot 315 | -4,426 | -4,786 | -4,407 | +1.27 | +1.70 | -3.08, -2.59 |
| slot 411 | 1,231 | 1,944 | 1,239 | +1.31 | +0.94 | -3.58, -2.88 |
| slot 507 | 5,739 | 5,930 | 5,735 | +0.63 | +0.94 | -1.97, -1.53 |
| slot 603 | 7,104 | 6,942 | 7,099 | -0.13 | +0.01 | +0.10, +0.16 |
| slot 699 | 5,766 | 6,738 | 5,760 | -0.54 | -1.05 | +1.34, +1.12 |

The linear model follows the noise-free model within 30 Hz/s at every restart of both cases, so the drift is what the specification's rules give. The list of known misses gives a drift to about -700 Hz/s, which this run does not show. The rate swings from 0 to about -7,100 Hz/s and back to +7,100 Hz/s, and in the window from slot 598 its mean is +6,690 Hz/s against the channel's +3,000. In `row24_restart_ramp` (17.3 Hz, R = 0 against -5,000 Hz/s) it overshoots to -7,580 Hz/s at slot 387 and lies 820 Hz/s above the channel in the window.

Two effects add up here.

- Each restart drops the phase error that the coasting slots have built up, which is the main evidence of the start's frequency error, and it leaves F and R as they are. The slow pole pair moves from 0.9116 to 0.9437 per 24 slots, so the start transient rings longer and more slowly. Noise-free, the 73.3 Hz start gives 5.98 sigma without the glitches and 20.2 sigma with them.
- A restart sets theta to a measurement with its full phase noise, and the updates that follow move R by about -2 e / 2^12 to remove it. In a normal update the same noise has already entered R with the opposite sign, so the two cancel, but after a restart nothing cancels it. At 10 dB one sigma of block phase noise (2.26 degrees) moves R by 281 Hz/s at its peak, 7 slots after the restart. A one-off restart costs little, because the loop removes the kick within a few hundred slots. One restart in every 24 slots raises the steady-state rate noise from 171 to 603 Hz/s rms in the linear model, and the pair of the case to 713 Hz/s.

| Pattern per 24 slots | Slow pole per 24 slots | Time constant | Period | Rate noise at 10 dB |
|---|---|---|---|---|
| update every slot | 0.9116 | 259 slots | 603 slots | 171 Hz/s |
| 8 coasting slots, no restart | 0.9130 | 264 slots | 597 slots | 175 Hz/s |
| one restart | 0.9186 | 283 slots | 627 slots | 603 Hz/s |
| restart pair of the case | 0.9437 | 414 slots | 744 slots | 713 Hz/s |

With the glitches started at block 900, after the start has settled, the model gives 889 Hz/s rms (5.20 sigma) over 2,517 records. Sixty windows of the same length in the linear model give 525 to 827 Hz/s (10th to 90th percentile) and at most 953 Hz/s, so the model's figure lies within the spread of the specification's rules. Over the first 710 slots the same run passes at 2.67 sigma. The linear loop exceeds the bound in 56 % of its 130-slot windows, the length of the case's own window, so such a pass is a matter of chance.

The restart cases therefore combine the start transient with a test defect. They reuse the glitch of `event_after_halt`, which exercises the timing of the track events, for a rate check whose bound of 171 Hz/s assumes an update in every slot. The specification asks for a restart by four outliers under a ramp. The cases should apply one step of 96 samples and half a turn that persists from block 1,080 (the first restart near slot 1,170), with `run_slots 1900` and the start settling of 1,060 slots, and check the rate through the restart without a new settling, as the unit testbench does. In the scratch harness this gives 1.18 sigma (`restart_ramp`) and 1.02 sigma (`row24_restart_ramp`). A record noise check on these cases would need the step's phase and timing offset, as in the unit testbench. If the repeated pattern stays, it can check bit-exactness and the record timing, but not the rate against the class's noise.

## Specification

Two properties should be written into section Doppler-rate tracking.

- The rate settling from a track start in the low class depends on the acquisition's frequency error. It is 1,052 slots (53.9 ms) for 120 Hz, 3 times the 40 Hz rms at 4.8 dB, at any rate within the range. The 508 slots that both harnesses use hold only for a start within about 19 Hz on a channel without rate, and within about 5 Hz at the range rate.
- A restart moves R by about -2 e / 2^12 through the updates that remove the noise of its measurement. That is 281 Hz/s at 10 dB for one sigma. Frequent restarts slow the loop and raise the rate noise, to 713 Hz/s rms for two restarts in every 24 slots.

A design change could shorten either effect, for example a wider frequency gain in the first slots of a track, or no F and R update for a few slots after a restart. In a scratch probe, holding F and R for 5 updates after each restart took the long repeated-restart run from 889 to 466 Hz/s. Neither is needed for the cases that the specification lists, and neither was evaluated further.

## Before and after

| Case | As written (RTL and model) | Proposed case (scratch model) |
|---|---|---|
| `rate_step` | 5.22 sigma, 103 records | 2.51 sigma, 149 records |
| `rate_reversal` | 3.95 sigma, 115 records | 1.72 sigma, 163 records |
| `restart_ramp` | 21.75 sigma, 129 records | 1.18 sigma, 757 records |
| `row24_restart_ramp` | 6.09 sigma, 130 records | 1.02 sigma, 758 records |

## Not checked

- The proposed cases ran only in the scratch model. The harness and the case file are unchanged, and the RTL did not run at these lengths.
- Only the low class at 10 dB was traced. The middle and high classes were not probed.
- The linear model leaves out rounding, the clamps, the gain loop and the timing loop. It matches the noise-free model within 30 Hz/s, so these do not matter here.
- The 1,060-slot start settling comes from the linear model at 120 Hz and was not run in the model at that frequency error.
- The stand-in seeds its noise with 77 plus the pass, not with the case's seed. Every case therefore sees the same measurement noise, and seeds 9 and 19 of the long restart run gave 889 and 891 Hz/s. We left this alone.
- The scratch copies and the linear model are not in the repository, so their figures cannot be rerun from the checkout.
