# Acquisition at the Doppler limits and near the aliases

The estimator must find a link anywhere in +/-25 kHz without picking the wrong alias of the 51.2 us pilot spacing (+/-9.77 kHz). Its coarse estimate from the phase within a pilot block is averaged before the alias is chosen (unit section Estimator). We ran one link at the strongest link's pass-1 SINR of 4.8 dB Es/N0 at +/-25 kHz, near +/-9.77 kHz and near +/-19.5 kHz through the composed bit-exact units.

Commit db19864, `make -C model BUILD=../build/model-acq`, then `build/model-acq/fsic_receiver --scenario tests/cases/CASE.txt --receiver units --acquired` (seed 11, 12 slots, 8 frames, back-off 12 dB).

| Case | Doppler (Hz) | Acquired at (pass-3 input time) | Pass-3 SER after acquisition |
|---|---|---|---|
| acq_plus_25k | +25,000 | 4,173.8 us | 8.47e-2 (2,880 symbols) |
| acq_minus_25k | -25,000 | 4,173.8 us | 7.99e-2 |
| acq_plus_9k77 | +9,700 | 4,173.8 us | 9.27e-2 |
| acq_minus_9k77 | -9,850 | 4,173.8 us | 8.47e-2 |
| acq_plus_19k5 | +19,450 | 4,173.8 us | 9.44e-2 |
| acq_minus_19k5 | -19,600 | 4,173.8 us | 8.26e-2 |

Every case is acquired at the same time, within the unit section's bound of 169,988 pass-3 samples (4.25 ms). The SER matches QPSK at 4.8 dB (about 8 %), which a wrong alias (a residual of 19.5 kHz) could not give, so the right alias was chosen in every case. The estimator's own harness ran 560 acquisitions at 4.8 dB and chose one wrong alias (`build/estimator/harness_model --monte-carlo 20`, tb/dev/estimator), which then recovers through a track loss and a new search.

In the four-link pilot-only scenario the links are acquired one after another, at 4.3, 9.2, 14.2 and 19.1 ms. Each is searched on its pass-3 residual, but the cause of the even 5 ms spacing was not traced. Not run: acquisition of a weak link under interference at the limits, and other seeds.
