# Reference scenario through the units receiver

The specification asks for every link's SER after the second iteration to be below 1e-3 in the reference scenario (links at 0, -6, -12 and -18 dB, the weakest at 16 dB Es/N0, drifting delay, Doppler and gain). The units receiver misses it by far. Link 0 ends at 7.15e-2 in every pass, and links 1 to 3 are never demodulated in lock, so they have no counted symbols at all. The specification already lists this target as a known issue, and the known-parameter reference receiver also misses it (5.40e-2 to 0.647 after pass 3).

The run used commit 9cb3aec with the working tree's unit models (sha256 prefixes: demodulator.cpp eea76f6e167d, estimator.cpp 1518bc1f8eb9, remodulator.cpp 9ed5826a6de1, subtractor.cpp 29348eeda1c4). Scenario seed 1, 40 frames of 12 slots (24.6 ms), measured from 15 ms, D1 = D2 = 2,600 samples.

## Commands

- Build: `make -C model BUILD=../build/sysmodel/model`
- Units: `build/sysmodel/model/fsic_receiver --scenario tests/cases/reference.txt --receiver units --diagnose build/sysmodel/runs/reference_base.diag` (34 s)
- Reference: `build/sysmodel/model/fsic_receiver --scenario tests/cases/reference.txt --receiver reference` (26 s)

## SER of data symbols

Errors over counted symbols, from 15 ms. A link whose demodulator never locks has no counted symbols.

| Receiver | Link | Pass 1 | Pass 2 | Pass 3 |
|---|---|---|---|---|
| units | 0 | 7.15e-2 / 89,816 | 7.15e-2 / 89,816 | 7.15e-2 / 89,816 |
| units | 1 | none locked | none locked | none locked |
| units | 2 | none locked | none locked | none locked |
| units | 3 | none locked | none locked | none locked |
| reference | 0 | 6.05e-2 / 89,816 | 4.99e-2 / 89,816 | 5.40e-2 / 89,816 |
| reference | 1 | 5.94e-1 / 90,151 | 1.57e-1 / 90,151 | 2.34e-1 / 90,151 |
| reference | 2 | 6.72e-1 / 90,456 | 6.06e-1 / 90,456 | 3.83e-1 / 90,456 |
| reference | 3 | 7.05e-1 / 90,721 | 6.78e-1 / 90,721 | 6.47e-1 / 90,721 |

## Suppression

| Receiver | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|
| units | 7.9 / 7.9 | 0.0 / 0.0 | 0.0 / 0.0 | 0.0 / 0.0 |
| reference | 10.8 / 11.5 | 1.1 / 5.8 | 0.5 / 0.5 | 0.3 / 0.3 |

Figures are stage 1 / stage 2 in dB.

## Cause

Link 0 is acquired at 2.5 ms (pass-3 timeline) and its remodulators run from then on. Its stage residual is dominated by the decisions themselves (rest term 9.9 dB, gain and phase 12.3 dB), because at the pass-1 SINR of 4.8 dB 7 % of the symbols are wrong. Link 1 is acquired at 5.8 ms, but with link 0 removed by only 7.9 dB its demodulators stay below the 3 dB lock threshold, so the estimator never enables its remodulators. Links 2 and 3 are never found. Pass 2 and pass 3 of link 0 therefore see the same interference as pass 1, and their SER equals it.

This is the cascade that the arithmetic of the specification (section Reference scenario) predicts for soft parallel cancellation, made worse by the estimator errors recorded in the pilot-only run record. Even with pilot-only suppression fixed at 30 dB the decision errors of link 0 would keep the stage 1 residual near 10 dB.

## Not run or not checked

- One seed only. The successive and joint receivers of the structure study were not run through the units.
- No run was made with the estimator loop changes of the pilot-only record, because in this scenario the decision errors dominate before the parameters do.

## After the estimator's second round

Commit db19864, 48 frames measured from 21 ms, seed 1. With the units receiver only link 0 is acquired and demodulated (pass-3 SER 7.2e-2, 79,672 symbols); links 1 to 3 are never acquired. Link 0 is suppressed by only 7.9 dB with data, so the search on the pass-3 input still sees it; its 7 % decision errors are the likely limit, but this was not traced further. With known parameters (`--receiver reference`) the pass-3 SERs are 5.6e-2, 0.236, 0.382 and 0.653 (79,672 to 80,577 symbols per link). The 1e-3 target is missed on every link, as the arithmetic of the specification and the receiver-structure study predict.
