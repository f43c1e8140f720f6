# CI run time

CI took 22.8 to 29.5 minutes against its aim of twenty. We timed every check and found two causes. The whole top-level testbench waited seven minutes for its Verilator model, and the `evidence_access` runs went in three waves, one after the other, so that check started late and ran long. Every run below is `.ci/run` on a fresh clone with an empty HOME (`env -i HOME=<empty> PATH=$PATH bash -c 'time .ci/run'`).

## Cause

In the first run at 040f7b6, the top-level model was ready 429 s after the start. Verilation took 12 s and the C++ build 399 s. All but one of the 53 files were compiled within the first 90 s. The last file, `Vtb_top_tb_top__11.cpp`, took the other five minutes, because it holds `_nba_sequent__TOP__tb_top__0`, a single 1.4 MB function that updates most of the receiver. Compiled alone with the same command, that file takes 467 s of processor time. Every top-level check waits for this model, so the build adds about seven minutes to the four-link case, which is the longest run in CI.

```
- Verilator: Walltime 412.578 s (elab=1.258, cvt=11.281, bld=398.541); cpu 11.272 s on 8 threads
15:04:30 958560 Vtb_top_tb_top__4.o
15:10:07 147264 Vtb_top_tb_top__11.o
```

The checks started in file order, ten at a time. `top-evidence-access` was 38th in the list. It started at 803 s and then ran its ten simulations in waves of four, four and two (831 s), so it ended the run at 1,634 s, 300 s after `top-four-links`.

## Fix

- The top-level model is built with `--output-split-cfuncs 2000` and `-j 0`. The large function is now split over several files, and the build takes 48 s on the quiet machine (124 to 156 s under load). The split also cuts four long initial blocks of the testbench into pieces. We found no fork in the blocks that are cut, and every run gives the same results as before (below).
- The ten `evidence_access` simulations start together.
- `flow/run_checks.py` starts the checks longest first, using the wall times in `tests/check_times.txt`. A check that is not in that file starts ahead of the rest, so a new check needs no entry. The script prints each check's start and processor time, and it writes them to `build/checks/times.txt`, from which the table can be refreshed.
- Every top-level target already shared one model through the `$(SIM)` rule under `build/top_tb/build.lock`, so a new target gets it with no extra work. Nothing else was changed, and every check and its evidence stay in the list with their pass criteria.

## Results

The machine shares processor time per session (`sched_autogroup_enabled` is 1), so a CI run gets one session's share however many processes it starts. Under load, its wall time depends on how many other sessions are busy more than on its own schedule. We give the load for every run. The load1 column is the mean and range of the one-minute load average during the run, sampled every 20 or 30 s. It counts the CI's own processes too.

| Run | Commit | Load at start | load1 during the run | Other sessions | Wall time | Processor time | Checks |
|---|---|---|---|---|---|---|---|
| Before, loaded | 040f7b6 | 4.0 | 20.8 (7.3 to 47.9) | four nextpnr runs and other engineers | 27 min 14 s | 9,110 s | 47 passed |
| Before, quiet | 040f7b6 | 6.1 | 14.0 (6.5 to 20.6) | 8 other running processes on average, one nextpnr run at times | 22 min 58 s | 9,334 s | 47 passed |
| After, loaded | 6c87a63 | 44.7 | 32.4 (17.5 to 51.8) | up to eight nextpnr runs, 17 other running processes on average | 25 min 48 s | 9,000 s | 47 passed |
| After, quiet | 6c87a63 | 4.5 | 17.0 (5.8 to 21.3) | 7 other running processes on average, nextpnr for part of a minute | 12 min 38 s | 8,278 s | 47 passed |
| Later, idle | 2a07328 | not sampled | not sampled | none, the machine ran nothing else | 16 min 11 s | not recorded | 60 passed |
| Later, loaded | adc0551 | not recorded | about 30 | a release run's place and route | 29 min 35 s | not recorded | 60 passed |
| Later, loaded | 61ae8c6 | about 18 | 9 to 35 | a release run's eight nextpnr runs, coverage and four-state runs | 34 min 49 s | 14,520 s | 60 passed |
| Later, idle | 68abaf4 | 0.1 | up to 13, the CI's own | none | 17 min 57 s | 12,842 s | 60 passed |

Processor time is user plus system time from `time`. The first run was sampled without the process counts. The run at 2a07328 is `.ci/run` on a clean checkout with no other job on the machine; only its pass count and wall time (971 s) were kept. It has the 13 checks added for the grade 7 image and the top-level defects, and it was not timed check by check. At 68abaf4 the run list printed 1,074 s from the first check to the last. "Quiet" means that no other place and route ran for most of the run, not an idle machine. In the quiet run before the change, the model was ready at 426 s, `top-four-links` ended at 1,169 s and `top-evidence-access`, started at 786 s, ended the run at 1,378 s.

In the quiet run, the critical path was the four-link case:

| Step | Ends at |
|---|---|
| Packages and tool checks | 2 s |
| Model framework library | 7 s |
| Top-level model (48 s) | 55 s |
| Unit model and expected datagrams of `top_four_links` | 77 s |
| First-sample run | 82 s |
| Four-link simulation (665 s) | 747 s |
| Suppression check and its evidence | 758 s |

`synth-pack` came next at 691 s. All other checks had ended by 750 s.

```
PASS top-four-links (756 s from 0 s)
PASS synth-pack (691 s from 0 s)
PASS top-evidence-access (401 s from 0 s)
wall time 756 s with 10 checks at a time, processor time 8275 s
47 passed, 0 failed
```

We compared the result lines (PASS, FAIL and the closing count, with simulation times removed) of all 58 top-level run and evidence logs of the first run with the second run before the change and with both runs at 6c87a63. All were equal. A four-link run of the split model outside CI gave remodulated taps (146 MB) and a run log byte for byte equal to those of the first run.

## Open

- On a quiet machine the run is now set by the four-link simulation itself (665 s of one core). A faster simulation of that case, for example a multithreaded model of its own, was not tried.
- The unit model and the expected datagrams are built under the same lock as the top-level model, after it, which adds about 22 s to the critical path.
- The C++ model is compiled five times per run, into `build/model`, `build/model-units`, `build/top_tb/model/units` and the deframer and MAC unit folders, about 40 s of processor time each. These builds are off the critical path and were left as they are.
- Under load, the wall time follows the share that the machine gives the CI's session and can still exceed twenty minutes, as in the loaded run at 6c87a63.
- `tests/check_times.txt` holds the walls of the quiet run at 6c87a63. A stale entry changes only the start order.
