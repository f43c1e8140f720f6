# Line coverage per RTL folder

The release needs 90 % line coverage in every RTL folder, measured by `make -f flow/release.mk release-coverage`. We ran the step on main (commit 0e35b35) first, fixed the step and its report, added a front-end unit testbench and excluded the remodulator's parameter-sizing functions, then ran the step again on commit 18294ff. Every run used Verilator 5.046 on three cores of a machine shared with other simulations and place-and-route runs.

## The step as it was

On main the step measured the unit testbenches of the four DSP units only:

```
problem: tb/top has no coverage target, so the top-level testbench is not measured
problem: tb/unit/deframer/ has no coverage target
problem: tb/unit/host/ has no coverage target
problem: tb/unit/mac/ has no coverage target
merging 12 coverage files:
```

The top-level target exists. The step looked for it with `make -n coverage`, and a dry run still executes every recipe line that calls `$(MAKE)`, so the probe ran the target's merge and failed on the missing run files. The step now looks the target up in the rule database that `make -pq` prints. Our first version of that fix piped the database into `grep -q` under `pipefail`, which turned the early exit of grep into a failure, and the first release run after it reported every testbench as having no target in 0 s. The database is now read whole before it is matched.

The host, deframer and MAC unit testbenches had no `coverage` target, and the front end had no unit testbench at all. The unit coverage targets also ignored the exit status of their harness, so a failing unit test still counted its lines. Every coverage target now fails with its failing checks shown, and the step holds each unit run to the known misses of its CI check.

## The report

`coverage_report.py` excused any file whose name ends in `_pkg.sv` and saw only `rtl/<folder>/*.sv`. A module in a file named like a package, or any file in a sub-folder, could therefore go unmeasured without failing its folder. Module files are now told from packages by their content, and sub-folders count. The report also failed `rtl/mac` for four modules that Verilator cannot measure, because they contain only instances and plain assigns (`eth_mac_rx`, `eth_mac_tx`, `link_layer`, `rgmii_tx`), and Verilator puts line points only on procedural blocks and conditional operators. Such a module is now listed and not counted. On main's merged data the old report gave:

```
problem: rtl/mac: 95.9 % over 6 of 11 files, not measured: eth_mac_rx.sv, eth_mac_tx.sv, link_layer.sv, rgmii_tx.sv
problem: rtl/remod: 78.5 % over 2 of 3 files
```

`flow/release/selftest_coverage_report.sh` (CI check `coverage-report`, under a second) puts a folder with both faults in a tree of its own. The old report passes it at 100 %, and the new one fails it:

```
problem: rtl/alpha: 100.0 % over 1 of 5 files, not measured: leaf.sv, wrapped_pkg.sv
| rtl/alpha | 3 of 5 | 12 | 13 | 92.3 % | pass |
2 passed, 0 failed
```

The figures in the system verification note (front end 86.2 %, estimator 89.3 % over every instance) come from `tb/top/coverage_by_unit.py`, which counts coverage points, so a line with a branch counts two or more times. The release rule counts lines.

## Remodulator

With every run merged, only `rtl/remod` stayed under 90 %, at 248 of 316 lines. Of the 68 missed lines, 56 are the bodies of the functions that size the tap, product and pair chains and split the pilot tables. They are called only from localparam and parameter expressions, so no simulation runs them, and they are now inside `verilator coverage_off`. Each is listed in the release note, section Line coverage. The other 12 stay counted: `wave_value`, which fills the sine table in an initial block, and the operand functions of `remod_fused_adder`, which the plain adder calls with constant modes. Verilator folds both, and the bit-exact comparisons check their results.

## Front end

`tb/unit/frontend` is new. It drives the lane pins with numbered samples and checks alignment, deskew in both directions, FCO errors, a one-bit slip, capture and dsp resets alone, a DCO gap, and the correction bit for bit against the specification's arithmetic. It covers 170 of the 172 front-end lines by itself. The two lines it misses are the `default` arms of the alignment and read state machines, whose fourth state is never assigned.

Two of its checks fail, and they are listed misses of `frontend-unit`:

```
FAIL [160.996 us] a one-bit slip is never passed on as shifted data (3 shifted samples)
FAIL [211.069 us] window fault 350 to 375 ns into a DCO gap (254 ns after the last DCO edge)
57152 passed, 2 failed
```

- The capture stays LOCKED for the three missed FCO words that declare a slip, and it writes each of them, so three samples with shifted bits reach the correction before the strobes stop. The front-end specification (Word alignment) says that a slip is never passed on as shifted data.
- The level window filter adds four reads at the sample rate, 100 ns, where the specification (Level window) counts 200 ns. The fault therefore comes 250 to 275 ns into a gap, and we measured 254 ns.

Planted faults in copies of the RTL are caught: an output rounding constant of 2,047 in `iq_correction` fails 95 comparisons, and a capture that gives up lock after two missed words fails the case with two bad FCO words.

## Figures

Lines hit of lines counted, per RTL folder. "Step on main" is the unchanged step at commit 0e35b35. "Top level on main" is the 19 runs of `make -C tb/top coverage` on main alone, judged by the new report. "After" is the step at commit 18294ff.

| Folder | Step on main | Top level on main | After |
|---|---|---|---|
| rtl/common | not measured, fail | 36 of 37, 97.3 % | 37 of 37, 100.0 % |
| rtl/deframer | not measured, fail | 200 of 205, 97.6 % | 204 of 205, 99.5 % |
| rtl/demod | 431 of 437, 98.6 % | 435 of 437, 99.5 % | 435 of 437, 99.5 % |
| rtl/estimator | 530 of 550, 96.4 % | 535 of 550, 97.3 % | 535 of 550, 97.3 % |
| rtl/frontend | not measured, fail | 167 of 172, 97.1 % | 170 of 172, 98.8 % |
| rtl/host | not measured, fail | 688 of 712, 96.6 % | 704 of 712, 98.9 % |
| rtl/mac | not measured, fail | 328 of 342, 95.9 % | 328 of 342, 95.9 % |
| rtl/remod | 248 of 316, 78.5 %, fail | 245 of 316, 77.5 %, fail | 248 of 260, 95.4 % |
| rtl/subtractor | 98 of 98, 100.0 % | 98 of 98, 100.0 % | 98 of 98, 100.0 % |
| rtl/top | not measured, fail | 31 of 31, 100.0 % | 31 of 31, 100.0 % |

The step at 18294ff passed in 2,629 s:

```
release coverage: pass, 2629 s, log build/release/coverage.log
merging 36 coverage files:
| rtl/remod | 2 of 3 | 248 | 260 | 95.4 % | pass |
| rtl/remod/remod_fused_adder.sv | 11 | 19 | 57.9 % |
| rtl/remod/remodulator.sv | 237 | 241 | 98.3 % |
```

All 19 top-level runs passed (`pilot_only` 1,048 checks, `four_links` 4,536), and so did every unit run, the front end with its two listed misses. Every one of the 19 run files was written after the step started. The lowest file is `remod_fused_adder.sv` at 57.9 %, for the reason given above, and the lowest folder is `rtl/mac` at 95.9 %, with 14 lines unhit, ten of them in `arp_receiver`.

## Commands

```
make -f flow/release.mk release-coverage    # build/release/coverage.md, 44 minutes on three cores
make -C tb/unit/frontend                     # CI check frontend-unit, under a minute with its build
flow/release/selftest_coverage_report.sh     # CI check coverage-report
```

## Not checked

- The release step was run in this worktree at commit 18294ff, not in a clean checkout. The later commits change comments of the front-end testbench, make the top-level target remove old run files before it starts, and add the documents. We checked that this run merged no old run file.
- Nothing here changes the RTL's behaviour, so synthesis and the planted-fault check were not run again. The remodulator change is comments only, and its unit test and lint passed.
- The two front-end misses need a decision on the RTL or on the specification's text, and neither was changed here.
