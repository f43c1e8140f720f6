# Estimator operand timing on grade 7

Out of context on grade 7 the estimator at 53de0c0 reached 115.35 to 120.06 MHz against its 107 MHz target. Seeds 1 to 3 ended in the sequencer's operand select, from the `instruction` source field through the one-hot decode and the AND-OR select into the 44-bit adder and `accumulator`. On seed 2 the same path ran through the timing-sum term, and seed 4 ended in the arctangent ROM port through the CORDIC adder into `z`. Every one of these paths carries a decode or a block RAM clock-to-out that does not depend on live data, so we moved them behind registers without changing any result.

- `instruction` takes `fetched` on every edge, so the source selects (with the read-field bit of the CORDIC, measurement, product and hop sources) are now flip-flops loaded from `fetched`. Each signed source is sign-extended on its own term, which replaces the shared extension pattern and sign select. Only the live values pass through gates into the adder.
- The program reads the timing sums from a register that holds the read of the cycle before. Every `taddr` load in the program is followed by a spare `nop` before its `tsum` word, and the sums are written only in TIMING windows, when no program runs. The window read-modify-write then still went through the address select on `running` (8.64 ns on seed 2), so one address register now follows the window offset and holds the program's address while a program runs.
- The arctangent word is registered in fabric behind the ROM port, and the CORDIC puts out the table address two cycles before its add. The first address goes out with `start`, and every later add has at least one shift cycle before it, so each add sees the same angle. Yosys did not fold the register into the DP16KD (REGMODE stays NOREG), so it costs 32 flip-flops.

The program and the model are unchanged (955 words, `gen_estimator_microcode.py --check` passes). Outside a program the accumulator still runs the words that the program counter walks over, and the registered timing sum can give it other values there. No program uses the accumulator before loading it: the timing program starts with `load imm`, the block program with three words that add zero and then a load, and the track program with one `nop` and a load.

## Figures

`make -C tb/dev/estimator pnr GRADE=7`, seeds 1 to 3 side by side and then seed 4, with nine other place-and-route runs on the machine.

| Seed | 53de0c0 (MHz) | Worst path at 53de0c0 | 61093b9 (MHz) | Worst path at 61093b9 |
|---|---|---|---|---|
| 1 | 115.35 | `instruction[32]` through the decode and operand select into `accumulator`, 8.67 ns | 124.55 | program ROM output through the source decode into `take_hop_sum`, 8.03 ns |
| 2 | 116.05 | `instruction[29]` through the decode and the timing-sum term into `accumulator`, 8.62 ns | 120.57 | `accumulator` through the record frequency saturation into the set and reset of `freq`, 8.29 ns |
| 3 | 118.16 | `instruction[29]` through the decode and operand select into `accumulator`, 8.46 ns | 124.56 | `quadrature` through the square table into `metric_frame`, 8.03 ns |
| 4 | 120.06 | arctangent ROM port through the CORDIC adder into `z`, 8.33 ns | 124.91 | `instruction` condition field through the branch into the program ROM address, 8.01 ns |

```
before, 53de0c0
seed   comb     ff  ebr mult  fmax MHz
   1   3744   2692    5    2    115.35
   2   3744   2692    5    2    116.05
   3   3744   2692    5    2    118.16
   4   3744   2692    5    2    120.06
after, 61093b9
   1   3728   2759    5    2    124.55
   2   3728   2759    5    2    120.57
   3   3728   2759    5    2    124.56
   4   3728   2759    5    2    124.91
Info: Max frequency for clock 'clk': 120.57 MHz (PASS at 107.00 MHz)
```

| Step | Logic cells | Flip-flops | LUT4, CCU2C (synthesis) | Fmax, seeds 1 to 4 (MHz) |
|---|---|---|---|---|
| 53de0c0 | 3,744 | 2,692 | 2,072, 451 | 115.35, 116.05, 118.16, 120.06 |
| 92a228b, registered selects and timing-sum read | 3,708 | 2,724 | 2,064, 439 | 119.66, 115.14, 121.05, not run |
| f90df51, arctangent read two cycles ahead | 3,753 | 2,756 | 2,081, 451 | 124.97, 115.78, 121.79, 121.65 |
| 61093b9, one timing-sum address register | 3,728 | 2,759 | 2,084, 439 | 124.55, 120.57, 124.56, 124.91 |

After the first step every seed ended in the arctangent path (8.26 to 8.69 ns). After the second, seed 2 ended in the timing-sum window read through the `running` select. The cell counts move by up to 45 between steps for the same logic, because synthesis maps some compares to carry chains in one build and to LUTs in another. The worst seed now meets 107 MHz by 12.7 %, against 7.8 % before. The four worst paths are in four different blocks, and the record frequency saturation of seed 2 is the next candidate.

Whole image, `flow/synth_pack.sh` (check synth-pack, passed): 70,317 of 83,640 logic cells (84.1 %) and 66,252 flip-flops after packing, against 70,349 and 65,984 in the release 3.0 run at 58ba26b, whose RTL equals that of 53de0c0. The 268 flip-flops are 67 for each of the four estimators.

The figures of the unit section at 43dd34d (110.13 to 114.88 MHz, 3,730 logic cells) were measured before the acquired flag became a register, and we did not rerun that commit.

## Checks

The harness targets and the coverage run below were also run at 53de0c0, from a copy of that commit in the build folder, and their logs are equal apart from the lines that `flow/expect_misses.py` adds. The faults, lint and top-level runs were run only at 61093b9.

| Run | Result |
|---|---|
| `make -C tb/dev/estimator test` | 11 passed, 6,595 records compared, 0 mismatches |
| `make -C tb/dev/estimator test-fused` | 11 passed, 6,595 records compared, 0 mismatches |
| `make -C tb/dev/estimator delay-rate` (estimator-delay-rate-dev) | 3 passed, 1 failed, `drift_plus5ppm` as listed |
| `make -C tb/dev/estimator rate` (estimator-rate-dev) | 3 passed, 7 failed, all listed, 14,305 records compared, 0 mismatches |
| `make -C tb/unit/estimator test` (estimator-unit) | 19 passed, 0 failed |
| `make -C tb/unit/estimator rate` (estimator-rate-unit) | 201 passed, 12 failed, all listed, `bitexact param` 22,540 compared |
| `make -C tb/unit/estimator event-fault`, `selfcheck`, `rate-faults` | every planted fault caught |
| `make lint`, `make generated`, `make -C tb/dev/estimator lint` | passed, the assembled program matches the ROM table (955 words) |
| `make -C tb/top ci` (top-ci) | 223 passed, 0 failed, parameter and assist records 0 differ |
| `make -C tb/top four_links` (top-four-links) | 4,536 passed, 0 failed, 1,017 records per stage and 4 assists per pass 0 differ, suppression of the RTL's remodulated links 38.4 to 41.7 dB, as in the run record *Acquisition under delay drift: the estimator RTL against the model* |
| `make -C tb/unit/estimator coverage` | `estimator.sv` 524 of 547 lines (95.8 %), CORDIC and popcount 100 %, the same 23 lines missed as at 53de0c0 |

The longest program runs in the development harness are those of 53de0c0 (track step 368 cycles, restart 273, block 79 armed after 299).

Both new assertions were seen to fail in scratch copies. With the spare word after each `taddr` load taken out of the program, `make -C tb/unit/estimator test` stopped at the first timing shift with `registered timing sum 0 differs from the sum 12928 at address 0`, while the same program on the RTL of 53de0c0 passed all 19 checks. With the window update of the address register held off in TIMING, the run stopped with `timing sum read at 2 for a window write at 0`.

## Not run

Grade 8 out of context and the whole-image place and route were not run, so how much of the gain reaches the routed image is not measured. Of the top-level testbenches only `ci` and `four_links` were run. The accumulator values outside a program can differ from those before, which is shown unobservable only by reading the program entries above, and no run compares internal state cycle by cycle.
