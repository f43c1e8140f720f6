# Internal taps and pilot-only suppression of the whole RTL

The top-level testbench now compares, record by record, the decisions of every link and pass, the remodulated link of every stage at the subtractor input and every link's residual of every stage with the port records of the model's run of the same case (`fsic_receiver --ports`), and measures each stage's suppression from the remodulated links that the RTL gave the subtractors (`fsic_receiver --taps`, unit section System verification, Internal taps). These runs are the first measurement of pilot-only suppression on the whole RTL.

All runs below used commit 2a9987b (the `pilot_only` target and the longer lane memory were added in the working tree on top of it, with no RTL change), Verilator 5.046, with the other top-level targets, a synthesis and two place-and-route runs on the machine.

## Comparison of the internal taps

| Target | Case | Compared up to | Pass 1 / 2 / 3 decisions | Remodulated, stage 1 / 2 | Residuals, stage 1 / 2 | Differ, missing, extra |
|---|---|---|---|---|---|---|
| `ci` | `top_ci` | composite sample 194,190 (ADC data error) | 1,764 / 1,110 / 456 | 776,708 / 776,644 | 776,696 / 776,636 | 0 |
| `capture_reset` | `top_events` | 213,041 (the event) | 6,182 / 5,528 / 4,875 | 852,112 / 852,052 | 852,104 / 852,040 | 0 |
| `dsp_reset` | `top_events` | 213,041 (the event) | 6,182 / 5,528 / 4,875 | 852,112 / 852,052 | 852,104 / 852,040 | 0 |
| `dco_stop`, `dco_gap` | `top_events` | 213,042 (the event) | 6,182 / 5,529 / 4,875 | 852,116 / 852,052 | 852,104 / 852,044 | 0 |
| `eth_tx_reset`, `eth_rx_reset` | `top_ci` | 274,601 (end of run) | 20,942 / 20,292 / 19,642 | 1,083,616 / 1,083,616 | 1,083,616 / 1,083,616 | 0 |
| `four_links` | `top_four_links` | 998,948 (end of run) | 520,895 / 518,295 / 515,695 | 3,981,152 / 3,981,152 | 3,981,152 / 3,981,152 | 0 |
| `pilot_only` | `pilot_only` | 1,195,629 (end of run) | 708,256 / 705,663 / 703,063 | 4,767,820 / 4,767,820 | 4,767,820 / 4,767,820 | 0 |

Counts are records summed over the four links. Every stream keeps a constant lag against the model's step in every run: 1, 16 and 32 samples for the decisions of passes 1 to 3, 13 and 29 for the remodulated links, 16 and 31 for the residuals. The check allows 64 samples either way.

The `evidence` target inverts bit 0 of the 1,001st pass 2 decision of link 2 before the comparison (`+tap_corrupt=6`), and the run fails that group's check:

```
FAIL [6972.00 us] pass 2 decisions of all links equal the model up to composite sample 274601 (end of run): 20292 records compared, 1 differ, 0 missing, 0 extra, lag 16 to 16 samples
```

The run that starts the composite one sample late (`+adc_start_offset=1`) fails the remodulated and residual groups of both stages as well (69,144 and 71,003 remodulated records differ), while its decisions still equal the model's, since the demodulators track the shifted timing.

## Pilot-only suppression from the RTL taps

Suppression in dB of each stage for each link, from the case's `measure_from_us` to the link's last symbol, against the channel's noiseless component of the link:

| Case | Frames | Measured from | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|---|---|
| `top_four_links` (noiseless, no ripple) | 240 of 2 slots | 20.5 ms | 39.8 / 39.9 | 40.6 / 40.5 | 37.5 / 38.3 | 34.5 / 34.8 |
| `pilot_only` (the specification's scenario: 16 dB Es/N0, Doppler rates, gain and phase ripple) | 48 of 12 slots | 21.0 ms | 36.1 / 37.8 | 36.2 / 38.3 | 31.7 / 33.8 | **29.97** / 31.5 |

Figures are stage 1 / stage 2. The RTL's taps equal the model's record for record, so both rows equal the model's own figures (`results.txt` of `fsic_receiver` on the same cases: 29.97 dB for link 3 at stage 1).

`make -C tb/top four_links`: 1,560 passed, 0 failed in the testbench (501 datagrams), 8 passed, 0 failed in the suppression check, 10 min 45 s. It then set link 3's stage 1 answer to zero in a copy of the tap file, and the measurement failed as it must (`CHECK FAILED: stage 1 link 3 suppression 0.000000 dB`).

`make -C tb/top pilot_only`: 393 passed, 0 failed in the testbench (112 datagrams), then the suppression check failed: `CHECK FAILED: stage 1 link 3 suppression 29.969813 dB`, 7 passed, 1 failed, 18 min 22 s with its simulation build.

## What this shows and what it does not

- The specification's 30 dB per stage is missed by 0.03 dB for link 3 at stage 1 in its pilot-only scenario, by the RTL and the model alike. The earlier record of the unit models (*Pilot-only suppression of the units receiver*) printed this figure rounded to 30.0 dB and called it met; it is not.
- Links 2 and 3 miss the 33 dB design figure at stage 1 in the specification's scenario (31.7 and 29.97 dB). In the noiseless four-link case without ripple every stage clears 34.5 dB.
- Both cases measure only after all four links are tracked (the last at about 19 ms). Before that, the untracked links are not cancelled at all.
- One seed of each scenario was run. The `pilot_only` target runs outside CI because it takes 18 minutes; `four_links` runs in CI.
- The comparison covers the decisions, remodulated links and residuals. The estimator's parameter records, the demodulators' measurement and assist records, and the subtractor's request and delayed composite are written by the model but not compared at top level; only the units' own harnesses compare them, on their own stimulus.

The estimator's parameter records, the demodulators' measurement and assist records and the subtractors' requests are compared at the top level since the record *Cancellation with data on the whole RTL*.
