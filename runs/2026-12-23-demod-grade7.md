# Demodulator on grade 7: registered assist compare, normaliser register and loop hold

Out of context on grade 7 the demodulator of release 1.0 reached 109.47, 106.92, 108.44 and 108.85 MHz on seeds 1 to 4. Below the block engine (9.13 to 9.35 ns) came the loop error path from `error_input` through the normaliser and the 12-bit limit into the error store (8.75 to 8.97 ns) and the track adder (8.19 to 8.66 ns), whose select came from the 16-bit compare of the held assist index with the stream index.

## Change

- The assist compare is made in the cycle before each strobe against the previous index plus one and registered (`assist_due`, with `index_ahead`). A record taken in the cycle just before a strobe clears it, so a record must now arrive two cycles ahead. The model takes a `last_cycle` flag for such a record.
- The shifted error is registered before the limit (`error_shifted`, 25 bits). The phase error is stored in cycle 19 and the timing error in cycle 20, the timing error is read in cycle 3, and the period update and instant step move to cycle 4. A record loaded in cycle 1 or 3 drops that step. Lags and gains are unchanged.
- The stored errors are written as invalid while the latest block of the track is below 3.0 dB, the good term of the lock rule. Each job takes the state in its cycle 2, which is the model's rule of a block result due at or before the job's own sample.

The block engine register at the shared chain output came from its own branch and was merged before the second run. After that run the 17-bit limit of `y` and `z` was formed from the sign instead of two constants (third run).

## Results

`make -C tb/dev/demod ooc GRADE=7 SEEDS="1 2 3 4"`, target 107 MHz:

| Seed | Release 1.0 (MHz) | These changes (MHz) | With the chain register (MHz) | With the limit from the sign (MHz) |
|---|---|---|---|---|
| 1 | 109.47 | 102.54 | 110.38 | 113.82 |
| 2 | 106.92 | 103.14 | 112.18 | 114.06 |
| 3 | 108.44 | 109.70 | 104.54 | 114.51 |
| 4 | 108.85 | 102.61 | 113.03 | 112.42 |

Without the chain register every seed still ended in `weight_im` (9.12 to 9.75 ns). With it the weights arrive at 2.93 to 3.29 ns, the track adder at 7.14 to 7.68 ns and the error store at 5.81 to 6.79 ns. Seeds 1, 2 and 4 end at `error_input` from `z` through the negated decision terms (9.06, 8.91 and 8.85 ns). Seed 3 missed on the saturation of `z_i`, which yosys had put on the set and reset of its flip-flops:

```
clk -> clk: 9.57 ns, 3.00 ns logic, 6.56 ns routing, 14 logic steps
  from rotation_k1_TRELLIS_FF_Q_14.Q (77,55)
  to   z_i_TRELLIS_FF_Q.LSR (68,54)
  net  1.51 at   1.97 rotation_k1[14] (77,55) -> (68,54), 10 tiles
  net  0.94 at   7.39 z_i_TRELLIS_FF_Q_1_LSR_LUT4_Z_1_D[3] (71,54) -> (75,51), 7 tiles
  net  0.81 at   9.21 z_i_TRELLIS_FF_Q_LSR (75,52) -> (68,54), 9 tiles
```

The saturation constants of ±65535 are not all zeros or all ones, so yosys had built them from the set and reset of each flip-flop. Formed from the sign, most of the test moves to the data inputs, and in the third run every seed meets, ending at `error_input` from `z` (8.73 to 8.90 ns) with the track adder at 7.36 to 7.89 ns and the error store at 5.73 to 6.40 ns. That path was not in the baseline figures, so the plan's 8.2 ns for the unit does not hold. The netlist packs to 2,806 logic cells and 2,343 flip-flops (2,774 and 2,276 in release 1.0).

On grade 8 the same netlist reaches 132.50, 131.77, 126.31 and 131.56 MHz on seeds 1 to 4 (`GRADE=8`). Seeds 2 and 4 end at `error_input` from `z`, seed 3 at `square_bits` in the block engine, and seed 1 runs from `weight_step` along 115 logic steps of the shared chain into `nco_phase`, one of the false paths across a chain junction that nextpnr times.

The development harness passes its 25 runs against the model (12 scenarios on both adder forms and one on the link 3 harness), before and after the merge. The collide run now contains three jobs six cycles apart, and the harness checks that the fourth reads in cycles 20 and 21 of the first exactly the errors that it stored (four reads of each, none zero). With the timing read put back in cycle 2 the check reported four wrong reads and the records differed from the model. A model that ignored `last_cycle` failed collide, a model without the hold failed 6 of the 12 runs, and a model that applied the hold one sample late failed 5.

| Check | Result |
|---|---|
| `make -C tb/dev/demod run`, `lint`, `chains`, `equivalence` | passed |
| `make -C tb/dev/demod loops loops_evidence` | passed, loop figures unchanged |
| `make -C model test` | 25 passed |
| `make -C tb/unit/demodulator test` | 20 passed |
| `make -C tb/top ci` | 223 passed before the merge, after it and with the limit from the sign (built with `-j 4` in place of `-j 0`) |
| `make lint` | passed |

## Open

- The unit keeps 5 to 7 % over 107 MHz, set by `z` into `error_input`, which no planned register touches.
- With the hold, the `-ppm 6000` and `-ppm -6000` runs hold from their second block and no longer reach the period limits. A link that falls below 3.0 dB before its loops have pulled in stays held until the estimator restarts it.
- The compare against the previous index plus one differs from an exact compare where the stream index jumps. No run has an index jump.
- The whole-design synthesis, the planted-fault check and the top-level runs other than `ci` were not run.
