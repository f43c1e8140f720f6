# Acceptance tests for acquisition and tracking under a delay rate

We added checks at the specification's delay-rate limit of +/-25 ppm and at a few ppm in the model, in the estimator development harness and at the pins, and ran each on two trees with the same test files. The after tree is the worktree at 9c88171. The before tree is d8e482a, exported with `git archive` into its own folder and built there.

The first top-level run of `delay_rate` at 9c88171 failed 89 checks of the form `datagram 0 (link 0 frame 590) carries frame 90, the model's 91`, while every internal tap and every datagram byte equalled the model. The model's measurement paired each record with the frame after its own whenever the 576-symbol release is longer than a frame, which is the case for one slot per frame. Its SER of a clean one-slot link was 21,267 errors in 30,240 symbols. It now matches a record with the symbol nearest to its input time less the release. The model unit section listed this as a known weakness. The results of `ci_clean`, `top_ci`, `ci_units`, `top_data_links` and `top_four_links` are unchanged, and the new model test `reference_receiver_one_slot_frames` fails without the change (3 of 4 frames paired, each with the wrong one). The before tree was given the same measurement, so that its runs fail only on the estimator.

## Results

| Check | d8e482a | 9c88171 |
|---|---|---|
| `model-drift`, one link at +25 and -25 ppm | acquired at 4.2844 ms, no pass locks | acquired at 4.2845 and 4.2843 ms, passes 1 to 3 locked at 4.669, 4.734 and 4.799 ms, as at 0 ppm |
| `model-drift`, two links, link 0 at +5 ppm, lowest window from 0.6 ms after lock | 27.0 / 27.6 dB | 38.3 / 38.7 dB |
| the same at -10 ppm | 21.3 / 22.0 dB | 32.5 / 35.4 dB |
| `estimator-delay-rate-dev`, `drift_plus25ppm` | assist -3.408 samples and -12.5 kHz off, 4.395 % | 0.450 / 0.408 %, pass |
| `drift_minus25ppm` | assist +3.308 samples and +39.0 kHz off, 10.360 % | 0.311 / 0.302 %, pass |
| `drift_plus5ppm` | 2.001 / 1.865 % | 0.563 / 0.539 %, **fail**, listed miss |
| `drift_plus3ppm` | 1.168 / 1.097 % | 0.422 / 0.408 %, pass |
| `top-delay-rate`, +21 ppm at the pins | 8 failures, 259 passed | 987 passed, 0 failed |

The harness figures are the worst rms timing error over 24 consecutive enabled records from the first, stage 1 / stage 2, against 0.5 % of a symbol. RTL and model agreed on every record in both trees (423 to 425 records per case). At the top level every internal tap group equalled the model in both trees.

Before the change the pins showed the failure of the defect:

```
[5291.63 us] LOCK_STATUS 00010000 at composite sample 207388
[7308.08 us] LOCK_STATUS 00010000 at composite sample 288043
FAIL [9700.23 us] last periodic LOCK_STATUS read 00010000, expected 00010007 (7 reads)
FAIL [9700.23 us] FRAMES_OK of link 0 counts frames: 0
```

and after it

```
[5291.63 us] LOCK_STATUS 00010007 at composite sample 207385
link 0: FRAMES_OK 90 CRC_ERRORS 1 OVERFLOWS 0 SYNC_LOSSES 1
987 passed, 0 failed
```

The CRC error and the sync loss belong to the closing frame-start block after the end of the link.

## The +5 ppm miss

`drift_plus5ppm` fails at 9c88171. After the first measurement the timing error of its records grows by about 0.002 sample per slot, to 0.68 % of a symbol at the twentieth record, and falls back to the noise of the records after about 40 slots. The slope is that of a period about 1 ppm off, which is what the two COARSE half peaks give at 10 dB in this case. A model-only sweep of the same rule (three seeds each at 0, +3, +5, +25 and -25 ppm, 720 slots) passed every run at 10 dB (0.338 to 0.418 %) and failed 8 of 15 at 4.8 dB (0.545 to 1.079 %), two of them at 0 ppm, where d8e482a gives 0.340 % on every seed. The case stays in with its reason in tests/known_misses.txt.

## Other runs

- `make -C model test` 30 of 30. `model`, `model-units-pilot-only`, `model-spread-hold`, `studies-check`, `lint`, `generated` and `docs` passed through `flow/run_checks.py --only`.
- `make -C tb/dev/estimator test` 11 of 11, and `estimator-rate-dev` kept its 3 passes and its 7 listed misses with the changed harness.
- `flow/check_drift.py --self-test` rejects all 13 bad inputs and takes the two good ones.
- Check times with three checks at a time on a loaded machine: `top-delay-rate` 329 s with the simulation already built, `estimator-delay-rate-dev` 43 s, `model-drift` 33 s with its model build.

## Not run

- The top-level case at negative rates, at +/-25 ppm, with noise or beside other links.
- The RTL on the two-link model cases. Those are model results only, and so are the -6 dB and -10 dB variants of the second link given in the estimator unit section.
- The whole CI run on this commit. Only the checks named above were run.
