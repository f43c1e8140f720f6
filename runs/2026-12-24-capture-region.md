# ADC capture region

On grade 7 seed 4 of release 2.0, capture keeps 3.1 % of margin (123.72 MHz against 120). The 476 cells of `u_capture` lie at a median of (65,42), spread over x = 10 to 101, while the ADC pins are at x = 0, y = 38 to 53. The worst path leaves the word alignment for one LUT at (77,18) and comes back:

```
clk_capture -> clk_capture: 8.08 ns, 1.29 ns logic, 6.79 ns routing, 4 logic steps
  net  2.78 at 3.24 u_capture.frame_odd_TRELLIS_FF_DI_CE_LUT4_D_Z_TRELLIS_FF_DI_Q[0] (61,43) -> (77,18), 41 tiles
  net  2.80 at 6.24 u_capture.frame_odd_TRELLIS_FF_DI_CE[0] (77,18) -> (61,42), 40 tiles
```

The stray LUT is `u_capture.frame_odd_TRELLIS_FF_DI_CE_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z`, so a region by prefix takes it. The capture's output registers and gearbox words (`sample_i`, `held_word`) sit at x = 72 to 101, y = 3 to 19, next to the sample FIFO.

## What was tried

For these trials the pre-place script had a neighbour rule. A LUT that no prefix or source file names is bound when every cell that drives or loads it is already bound to a region of the same box. On this netlist it takes one LUT into the capture region (`u_clocks.u_dco_stepper.settled_LUT4_C_Z_LUT4_Z`) and none into the other regions. The MAC and descriptor FIFO regions keep their counts from the release run (2,082 and 276 cells by name, 26 by source file).

We then placed the netlist (md5 f43bee3af2d4be90631484c6e406f96d, the same as release 2.0) on grade 7 seed 4 with the pre-place script and a pre-route script that wrote `placement.csv` and stopped, one run per box:

| Box (x, y) | Bound | Result |
|---|---|---|
| 2 to 9, 38 to 53 | `u_capture`, sample FIFO | still in strict legalisation after 24 min, stopped |
| 2 to 9, 38 to 53 | `u_capture` | still in strict legalisation after 24 min, stopped |
| 2 to 13, 36 to 56 | `u_capture`, sample FIFO | time limit of 30 min in strict legalisation |
| 2 to 17, 34 to 57 | `u_capture`, sample FIFO | time limit of 30 min in strict legalisation |
| 2 to 9, 38 to 53 | both, carry chains and RAM clusters left free | time limit of 30 min in strict legalisation |

Each log ends in `Info: Strict legalising 66978 cells...`. The release run of the same seed finished its whole placement, annealing included, 18.6 min after it started. No placement was written, so the spread of `u_capture` and the estimated capture figure with a box are not known.

In the release placement the box x = 2 to 9, y = 38 to 53 (8 columns of 15 logic rows, 960 LUT sites) already holds 869 to 911 LUTs on the four seeds, 560 to 686 of them from the pass 2 demodulator of link 0, the rest mostly from the pass 1 demodulator and the estimator of link 0. The capture and the sample FIFO add 381 LUTs. We think the legaliser cannot find room there for the bound cells, but this was not proven.

## Result

The capture rows are not in `constraints/regions.csv`, so the floorplan places as in release 2.0. The neighbour rule was not taken into the flow, because it was never run with only the committed regions and no routed run shows its effect. The bad-prefix check was run once with the capture rows and `u_capture` renamed to `u_captur`. The script stopped before placement, as it must:

```
floorplan: region u_captur: 0 cells by name, 12 by source file, 0 LUTs by their neighbours
RuntimeError: floorplan: no cell matches the region prefix u_captur
```

Not run: the four routed grade 7 seeds, grade 8, and any placement that finished with a capture box. The crossing bounds with a capture box were not measured.
