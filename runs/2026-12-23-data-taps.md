# Cancellation with data on the whole RTL

Until now the only top-level case with several links ran in pilot-only mode, so no data decision of more than one link reached the remodulators and subtractors of the whole RTL, and the estimators' parameter records, the demodulators' measurement and assist records and the subtractors' requests were compared only in the units' own harnesses. The top-level testbench now compares those streams as well, 62 streams in 17 groups, and two data targets run on the whole RTL: `data_links` in CI and `reference` outside it.

The runs used Verilator 5.046 and no RTL change. `reference` and `four_links` ran at commit b244405, `pilot_only` at c264056. `evidence` and every other top-level CI check ran through `python3 flow/run_checks.py --only ...` at commit 797eea8, which changes only two message texts of the testbench. Up to eight of our simulations ran at once (`evidence` runs five side by side), on a machine loaded by other runs.

## Finding a data case with two locked links

We tried two-link cases in the model first (`fsic_receiver --receiver units --ports`, 115 to 250 frames of 2 slots). With the links a whole number of symbols apart, a stage suppressed the stronger link by only its SINR plus 1.4 to 2.6 dB (16.6, 19.1 and 21.4 dB at 14, 17 and 20 dB apart), and the weaker link never locked: its pass-2 blocks measured about -1.5 dB. The soft decisions of the stronger link carry the weaker link's own symbols, and subtracting them takes out part of the weaker link. With the weaker link half a symbol away it locked in passes 2 and 3 in 9 of 11 cases 13 to 20 dB apart (pass-2 SER 0.26 to 0.36), and not in one case 13 dB and one 20 dB apart. A quarter symbol away it locked in pass 2 for a few slots only. The specification now states this (section Cancellation with data), and `top_data_links` uses it: links 1 and 3 at 0 and -14 dB, delays 60.05 and 35.0 us, 16 dB Es/N0, Doppler -21 and +16.5 kHz with rates of 1,500 and -800 Hz/s, 120 frames of 2 slots.

## Tap comparison

| Target | Case | Parameter records, stage 1 / 2 | Measurements, pass 1 / 2 / 3 | Assists, pass 1 / 2 / 3 | Requests, stage 1 / 2 | Differ, missing, extra |
|---|---|---|---|---|---|---|
| `ci` | `top_ci` | 3 / 3 | 5 / 4 / 2 | 1 / 1 / 1 | 194,189 / 194,173 | 0 |
| `capture_reset`, `dsp_reset` | `top_events` | 12 / 12 | 14 / 12 / 11 | 1 / 1 / 1 | 213,040 / 213,025 | 0 |
| `dco_stop`, `dco_gap` | `top_events` | 12 / 12 | 14 / 12 / 11 | 1 / 1 / 1 | 213,041 / 213,025 | 0 |
| `eth_tx_reset`, `eth_rx_reset` | `top_ci` | 41 / 41 | 42 / 41 / 40 | 1 / 1 / 1 | 270,904 / 270,904 | 0 |
| `four_links` | `top_four_links` | 1,017 / 1,017 | 1,023 / 1,018 / 1,013 | 4 / 4 / 4 | 995,288 / 995,288 | 0 |
| `pilot_only` | `pilot_only` | 1,383 / 1,383 | 1,389 / 1,384 / 1,379 | 4 / 4 / 4 | 1,191,955 / 1,191,955 | 0 |
| `data_links` | `top_data_links` | 207 / 207 | 210 / 208 / 205 | 2 / 2 / 2 | 502,190 / 502,190 | 0 |
| `reference` | `reference` | 600 / 600 | 611 / 608 / 606 | 4 / 4 / 4 | 1,191,955 / 1,191,955 | 0 |

Counts are records summed over the four links, up to the end of the comparison of each run (the ADC data error in `ci`, the event in the four runs on `top_events`, the end of the run otherwise). `python3 flow/run_checks.py --only` passed every top-level CI check except `four_links` at commit 797eea8, in 8 s (`spi_timing`) to 467 s (`data_links`), and `four_links` passed at commit b244405 in 1,028 s.

Every group of every run above also kept the 28 older streams equal, with the lags of the earlier record. Every new stream keeps one lag per record kind: 1, 17 and 32 samples for the measurements of passes 1 to 3, 17 and 32 for the parameter records of stages 1 and 2, 1 and 17 for the requests. An assist leaves 32 samples behind the model's step when it starts a link and 17 when it stops one, because a stop leaves with the last stage 1 record, so the assist groups of `reference` show 17 to 32.

## The data case

`python3 flow/run_checks.py --only top-data-links` passed. `data_links` took 367 s with its model runs beside `ci` and the `reference` run, and 467 s beside three other checks, after a simulation build of 7 min 42 s. Both are well inside the 12 minutes that CI can give it. The testbench passed 365 checks, among them the 96 datagrams of the case (75 of link 1 with status 0, 21 of link 3 with CRC error and header mismatch), each equal to the model byte for byte.

| Link | Acquired | Locked from, pass 1 / 2 / 3 | Locked data decisions, pass 1 / 2 / 3 | Remodulated from data decisions, stage 1 / 2 | SER, pass 1 / 2 / 3 | Suppression, stage 1 / 2 |
|---|---|---|---|---|---|---|
| 1 | 4.34 ms | 4.73 / 4.79 / 4.86 ms | 72,960 / 72,960 / 73,003 | 276,272 / 278,132 | 0 / 0 / 0 (17,328 symbols) | 16.88 / 16.85 dB |
| 3 | 9.39 ms | never / 10.19 / 10.26 ms | 0 / 17,280 / 22,374 | 77,253 / 81,985 | none locked / 0.277 (12,790) / 0.267 (17,110) | -1.27 / 3.43 dB |

Times are composite time. The pass-2 lock of link 3 changed state 8 times, its pass-3 lock once. SER and suppression are counted from 10.5 ms, from the RTL's decisions and remodulated links, and equal the model's `results.txt` line for line. Stage 1 of link 3 remodulates its unlocked pass-1 decisions, because the remodulator enable depends on the track and not on the pass's lock, and so its stage 1 suppression is negative.

## The reference scenario

`make -C tb/top reference` runs the whole scenario (48 frames of 12 slots, 29.5 ms) and passed 216 checks in 19 minutes, beside up to seven other simulations of ours on a loaded machine. Every tap group was equal to the model, and the SER and suppression measured on the RTL's decisions and remodulated links equal the model's `results.txt` line for line.

| Link | Acquired | Locked from, pass 1 / 2 / 3 | SER, pass 1 / 2 / 3 | Suppression, stage 1 / 2 |
|---|---|---|---|---|
| 0 | 4.29 ms | 4.67 / 4.73 / 4.80 ms | 7.22e-2 / 7.22e-2 / 7.22e-2 (79,672 symbols) | 7.87 / 7.92 dB |
| 1 | 9.18 ms, lost about 3.3 ms later, again near 27 ms | never | none locked | 0.00 / 0.00 dB |
| 2 | never | never | none locked | 0.00 / 0.00 dB |
| 3 | never | never | none locked | 0.00 / 0.00 dB |

LOCK_STATUS read over SPI every millisecond:

```
[4283.40 us] LOCK_STATUS 00000000 at composite sample 167061
[5291.63 us] LOCK_STATUS 00010007 at composite sample 207388
[9324.53 us] LOCK_STATUS 00030007 at composite sample 368699
[12349.20 us] LOCK_STATUS 00030007 at composite sample 489682
[13357.43 us] LOCK_STATUS 00010007 at composite sample 530010
[27472.58 us] LOCK_STATUS 00030007 at composite sample 1094611
```

This is what the arithmetic of the specification predicts: only link 0 is above the lock rule in pass 1, a stage suppresses it by its SINR plus 3 dB, and link 1 then sits near 0.1 dB, enough for a detection but far below the 3.0 dB of a good block. In the model its pass-2 blocks average -2.0 dB with a standard deviation of 2.0 dB, and one block in 117 reaches 3.0 dB. Pass 2 and 3 of link 0 give the same SER as pass 1, because nothing else is ever cancelled.

## What failed

The first `reference` run failed two checks, `stage 1 remodulates link 0 from its data decisions: 0 records` and the same for stage 2, while every tap group was equal. The count of data-path records filed each parameter record under stream number modulo 4, and the parameter streams start at 54, so the records of link 0 went to link 2 and those of link 1 to link 3. In `data_links`, with links 1 and 3, the count had passed on the other link's records. We fixed the link number, checked the count against a separate script on the model's port records (identical for every link and stage of both cases), and ran every top-level target again except `pilot_only`.

## Failure evidence

The evidence run of the CI case now alters one record in each new kind of group (a stage 1 parameter record, a pass 2 measurement, the pass 3 assist and a stage 2 request, each of link 2 or of stage 2) besides the pass 2 decision, and names link 0, which the case does not have, as locked in pass 1. `python3 flow/run_checks.py --only top-evidence` passed, 10 of 10 named checks failing as they must (198 s at commit 797eea8):

```
taps.log caught: FAIL [6972.00 us] stage 1 parameter records of all links equal the model up to composite sample 274601 (end of run): 41 records compared, 1 differ, 0 missing, 0 extra, lag 17 to 17 samples
taps.log caught: FAIL [6972.00 us] pass 2 measurement records of all links equal the model up to composite sample 274601 (end of run): 41 records compared, 1 differ, 0 missing, 0 extra, lag 17 to 17 samples
taps.log caught: FAIL [6972.00 us] pass 3 assist records of all links equal the model up to composite sample 274601 (end of run): 1 records compared, 1 differ, 0 missing, 0 extra, lag 32 to 32 samples
taps.log caught: FAIL [6972.00 us] stage 2 subtractor requests equal the model up to composite sample 274601 (end of run): 270904 records compared, 1 differ, 0 missing, 0 extra, lag 17 to 17 samples
taps.log caught: FAIL [6972.00 us] stage 1 remodulates link 0 from its data decisions: 0 records
10 passed, 0 failed
```

The first evidence run failed its own target: Verilator widens a conditional of two string literals to the longer one, so the request groups' message read `stage 2 subtractor requests              equal the model` and the evidence pattern did not match it, although the check itself had failed. The message is now built from a string variable.

The SER comparison of the data targets is checked the same way: with every hundredth decision dropped, `fsic_receiver --taps --decisions` no longer gives the model's SER, and both targets print that it differs, as it must.

## Not covered

- One seed of each case. The pass-2 lock of link 3 in `top_data_links` rests on about 3 dB of SINR against a 3.0 dB rule, so a change of the estimator's tracking or of the soft decisions can move it. The case then fails its `expect_locked` check rather than passing silently.
- The model's `residual_all` and `composite_delayed` records are still not compared at the top level.
- `make -C tb/top pilot_only` (outside CI, commit c264056, 779 s) passed 403 checks in the testbench, every new group equal, and then failed its suppression check as before (`CHECK FAILED: stage 1 link 3 suppression 29.969813 dB`), which is the listed miss.
- The data-path count places a record with the parameter record that the testbench sees as active, which mirrors the remodulator's rule but is not read from the remodulator.
