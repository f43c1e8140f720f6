# Loop and assist changes of the grade 7 image: whole-RTL runs before and after

The grade 7 changes move two demodulator rules: an assist record must arrive two cycles before its strobe, and both loops hold while the latest block of the track is below the good threshold of 3.0 dB. The timing error is also stored and read one cycle later, with the lag of three jobs and the gains unchanged. The estimator applies its track events one cycle later. The model changed with the RTL, and every harness stays bit-exact. We ran the scenarios that the loops and the assist timing touch on the tree before the changes (3066cae) and after them (RTL of 25b3743), same commands, same machine.

Commands: `make -C model BUILD=../build/model-acq` and `build/model-acq/fsic_receiver --scenario tests/cases/CASE.txt --receiver units --acquired` for the six acquisition cases; `make -C tb/top -j5 pilot_only data_links reference latency_queue latency_cap_four`.

## Acquisition, model (link at 4.8 dB Es/N0)

| Case | Acquired, before and after | Pass-3 SER before | Pass-3 SER after |
|---|---|---|---|
| acq_plus_25k | 4,303.8 us | 8.472e-2 | 8.472e-2 |
| acq_minus_25k | 4,303.8 us | 7.986e-2 | 7.986e-2 |
| acq_plus_9k77 | 4,303.8 us | 9.271e-2 | 9.271e-2 |
| acq_minus_9k77 | 4,303.8 us | 8.472e-2 | 8.472e-2 |
| acq_plus_19k5 | 4,303.8 us | 9.444e-2 | 9.444e-2 |
| acq_minus_19k5 | 4,303.8 us | 8.264e-2 | 8.264e-2 |

The figures are the same to the symbol. We did not count whether any block of these runs fell below the 3.0 dB threshold, so this shows only that the acquisition and its SER did not change.

## Whole RTL against the model

Every run compared its taps record by record with the model and passed (pilot_only 1,048, data_links 1,070 before and 1,063 after, reference 571, latency_queue and latency_cap_four 866 checks each).

| Run | Figure | Before | After |
|---|---|---|---|
| pilot_only | suppression, stage 1 / stage 2, links 0 to 3 (dB) | 36.9/39.1, 36.3/38.4, 32.8/35.6, 30.7/32.9 | 36.9/39.1, 36.3/38.4, 32.8/35.7, 30.6/32.9 |
| pilot_only | latency (us) | 189.82 to 189.90 | 189.82 to 189.97 |
| data_links | link 1 SER, passes 1 to 3 | 0 of 17,328 each | 0 of 17,328 each |
| data_links | link 3 SER, pass 2 / pass 3 | 0.263 (3,617 of 13,750) / 0.251 (4,287 of 17,110) | 0.285 (3,650 of 12,790) / 0.250 (4,279 of 17,110) |
| data_links | suppression link 1, link 3 (stage 1 / stage 2, dB) | 17.13/17.42, 0.25/2.68 | 17.13/17.42, 0.25/2.30 |
| data_links | link 3 pass 2 lock changes | 6 | 8 |
| reference | links locked | link 0 in every pass, link 1 acquired and never locked | the same |
| reference | link 0 SER, every pass | 7.216e-2 (5,749 of 79,672) | 7.220e-2 (5,752 of 79,672) |
| reference | suppression of link 0, stage 1 / stage 2 (dB) | 7.89/7.94 | 7.89/7.94 |
| latency_queue | latency of links 0 to 3 (us) | 189.85 to 226.24 | 189.85 to 226.24 |
| latency_cap_four | latency of links 0 to 3 (us) | 449.85 to 486.25 | 449.85 to 486.25 |

Only the weak link 3 of data_links moves noticeably. Its pass 2 sits at the lock rule (design review and README note this), and with the hold its loops stop during the blocks below 3.0 dB, so pass 2 changes lock twice more and delivers 960 fewer locked decisions, with SER 0.285 against 0.263 on them. Its pass 3 and the strong links are unchanged within a few symbols. The reference scenario's single locked link gains 3 symbol errors in 79,672. The latencies are the same, because no change moves the decision latency or the datagram path.

## Not run

- The reference scenario at 20 dB of spread with a weak link below lock is run in the model only (check model-spread-hold); no whole-RTL run has a link held for long.
- No run has a stream index jump, where the registered assist compare differs from an exact one.
