# Grade 7 plan against the routed reports

The review of the grade 7 plan (design review, rows 20 to 33) asked for figures that the plan did not have. We took them from the four routed grade 7 reports of the baseline run (`report.json` and `placement.csv` of seeds 1 to 4 of release 1.0 on grade 7), from the Trellis timing data of speed grade 7, from the RTL and from the loop script. Nothing was built or placed for this record, and no RTL changed.

## Block engine

`flow/path_report.py REPORT --clock clk_dsp` on each seed shows that the worst dsp path passes the division only on seed 3. On the worst seed it enters the shared adder chain at the scale term and leaves at the top field, the signed quotient. Seed 2:

```
routi  0.87   7.29 normal_log[9] [94, 9]->[95, 7]
logic  0.40   7.69 shared_adder.gen_cell[23].chain$CCU2_COMB1 [95, 7]->[95, 7]
 ...
logic  0.38   9.65 shared_adder.gen_cell[49].chain$CCU2_COMB0 [101, 7]->[101, 7]
routi  0.69  10.34 shared_adder.gen_cell[49].chain_S0[1] [101, 7]->[100, 5]
logic  0.21  10.54 shared_adder.gen_cell[42].chain_S0_LUT4_D_Z_LUT4_Z_12 [100, 5]->[100, 5]
routi  2.64  13.19 shared_adder.gen_cell[42].chain_S0_LUT4_D_Z[16] [100, 5]->[106, 40]
setup  0.00  13.19 weight_im_TRELLIS_FF_Q_17 [106, 40]->[106, 40]
```

| Seed | Enters the chain | Chain output | Last net | Path |
|---|---|---|---|---|
| 1 | scale term, 6.27 ns | 9.83 ns | 2.90 ns, 48 tiles | 12.94 ns |
| 2 | scale term, 7.29 ns | 10.34 ns | 2.64 ns, 41 tiles | 13.19 ns |
| 3 | division, through `quotient_final` at 8.17 ns | 10.03 ns | 2.67 ns, 39 tiles | 12.91 ns |
| 4 | scale term, 7.09 ns | 9.85 ns | 2.85 ns, 46 tiles | 12.91 ns |

A register on `quotient_final`, as first planned, would have cut only seed 3. The plan now registers the chain output instead.

## Estimator, setup and eth_tx

The estimator group of 12.60 ns ends at `frame_slot` bit 3 (DI, last net 2.00 ns) on seed 2, followed by the `good` counter at 11.96 ns and registers ahead of `acquired` at 11.83 ns. The reports give endpoint arrivals and one critical path per clock, so the start of these paths was read from the RTL and not from the report.

Setup on speed grade 7 from `timing/speed_7/cells.json`: zero on the slice DI, M and CE inputs, 0.356 ns on LSR, and on the DP16KD 0.134 ns (WEA), 0.184 and 0.298 ns (CEA, CEB), 0.226 ns (ADA) and 0.198 ns (DIA). The eth_tx path of seed 3 is an arrival of 7.92 ns plus 0.36 ns, which gives its 8.27 ns.

## MAC region

Logic cells (TRELLIS_COMB) of `placement.csv` inside x = 60 to 90, y = 2 to 28:

| Seed | In the region | Pass 3 demodulator, link 2 | Host | MAC transmit core | Correction | Others |
|---|---|---|---|---|---|---|
| 1 | 4,609 | 1,810 | 860 | 666 | 358 | 915 |
| 2 | 4,671 | 1,794 | 901 | 710 | 345 | 921 |
| 3 | 4,660 | 1,918 | 833 | 698 | 324 | 887 |
| 4 | 4,697 | 1,836 | 881 | 738 | 351 | 891 |

The MAC transmit core has 977 logic cells in the image. The descriptor FIFO (232 logic cells, 30 flip-flops, 14 RAM write cells) lies within x = 41 to 61, y = 2 to 14 on every seed, and its crossing nets are 1.08 to 1.41 ns.

## Loops

`make -C tb/dev/demod loops` runs `loop_design.py --spread 20` (57 s):

```
carrier  g 0.71 to 2.00: phase margin 65.6 at g 0.71, gain margin 25.1 at g 2.00, rule 65 degrees and 25 dB met
carrier  g 0.21 to 3.70: phase margin 42.8 at g 0.21, gain margin 19.8 at g 3.70, rule 40 degrees and 15 dB met
timing   g 0.21 to 3.70: phase margin 46.5 at g 0.21, gain margin 24.2 at g 3.70, rule 40 degrees and 15 dB met
g 0.21:    6.2 kHz, 25 kHz slips, peak 3.5 degrees at 0.5 kHz
carrier  0.025  0.00106     10.6     0.14     15.7    63.2  stable
```

With carrier gains of 16384 and 16 the script prints `rule 65 degrees and 25 dB FAILED` (19.1 dB at g = 2) and exits with 1.

## Not checked

- No change was built, synthesized or placed, so every expected figure of the plan is still an estimate.
- The model run with links at 0, -20, -20 and -20 dB, the demodulator hold and the estimator event register have not been written.
- The lag 4 rows were not run through the spread rule, because the plan no longer uses them.
