# Clock loads, crossings and hard-block placement of the grade 8 merged image

These are the clock loads, the crossing check's figures and the hard-block placement for the four place-and-route runs of commit b108629 recorded in *Grade 8 with the snapshot, the MDIO master and the dsp hold legs*, which quotes only a few rows of seed 1. Every crossing row below was read from the `crossings.txt` that `flow/pnr.sh` wrote for each seed (`flow/check_crossings.py` on the seed's `report.json` against `constraints/crossings.csv`), and each seed's check ended with "662 crossing endpoints in the routed design" and exit 0.

## Clock loads, seed 1

What each global clock buffer drives, from the `clock_loads.csv` that `flow/dump_placement.py` wrote before routing. The flip-flops add up to the 61,043 of the record.

| Clock net | Flip-flops | Logic cells | EBR ports | I/O registers | PLL reference |
|---|---|---|---|---|---|
| `clk_dsp` | 57,152 | 2,440 | 336 | 0 | |
| `clk_osc` (ctrl) | 1,968 | 128 | 12 | 0 | PLL_SYS |
| `clk_eth_tx` | 1,387 | 0 | 8 | 5 | |
| `rgmii_rxc` (eth_rx) | 351 | 0 | 0 | 5 | |
| `adc_dco` (capture) | 185 | 24 | 0 | 5 | PLL_ADC |
| `clk_eth_tx90` | 0 | 0 | 0 | 1 | |

The logic cells on a clock are distributed RAM written on it.

## I/O settings, seed 1

The configuration that nextpnr wrote for seed 1 (`fusilier.config`) carries no DRIVE, SLEWRATE or OPENDRAIN setting for any pin, so every output is at the default drive and slew of its standard. It sets DIFFRESISTOR 100 on the six LVDS inputs, PULLMODE NONE on both balls of each of their pairs, and HYSTERESIS ON on the eleven LVCMOS inputs and on `mdio`, twelve balls in all.

## Crossings, four seeds

Worst routed delay of each row in ns. The endpoint counts are the same on every seed.

| Row | Endpoints | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|---|
| sample FIFO write pointer | 5 | 1.82 | 0.98 | 0.94 | 0.97 | 12.50 |
| sample FIFO writer held | 1 | 0.94 | 0.85 | 0.94 | 0.91 | 12.50 |
| sample FIFO writer hold on a dsp reset | 4 | 3.53 | 3.49 | 3.27 | 3.14 | 8.33 |
| DCO monitor toggle | 1 | 1.11 | 1.14 | 0.94 | 0.91 | 20.00 |
| descriptor FIFO write pointer | 4 | 0.92 | 1.12 | 0.95 | 1.17 | 8.00 |
| descriptor FIFO read pointer | 4 | 1.19 | 1.18 | 1.12 | 0.94 | 12.50 |
| descriptor flush request | 1 | 0.79 | 0.91 | 0.94 | 0.97 | 12.50 |
| descriptor flush acknowledge | 1 | 1.15 | 0.92 | 0.91 | 1.41 | 8.00 |
| buffer release | 8 | 1.22 | 1.21 | 1.23 | 1.15 | 12.50 |
| ARP request record | 81 | 2.99 | 2.59 | 1.45 | 1.68 | 8.00 |
| ARP request echo | 1 | 1.19 | 1.17 | 0.91 | 1.19 | 8.00 |
| capture shadow | 36 | 2.69 | 2.34 | 2.61 | 2.37 | 8.33 |
| dsp shadow | 95 | 2.79 | 3.16 | 2.95 | 2.41 | 12.50 |
| eth_tx shadow | 193 | 2.67 | 2.37 | 2.28 | 2.72 | 8.00 |
| eth_rx shadow | 81 | 2.10 | 2.58 | 2.09 | 2.07 | 8.00 |
| shadow acknowledge | 4 | 2.12 | 1.64 | 1.10 | 1.57 | 20.00 |
| status levels | 17 | 2.12 | 2.08 | 2.32 | 2.38 | 20.00 |
| deframer events | 16 | 2.08 | 1.44 | 1.61 | 1.59 | 20.00 |
| misalign and late requests | 16 | 1.38 | 1.59 | 1.74 | 1.63 | 20.00 |
| misalign and late counts | 16 | 7.78 | 7.58 | 7.85 | 7.44 | 20.00 |
| misalign and late acknowledge | 16 | 1.61 | 1.60 | 1.38 | 1.73 | 12.50 |
| eth_tx reset request | 1 | 1.11 | 0.92 | 1.47 | 1.36 | 8.00 |
| eth_tx quiet | 1 | 0.92 | 0.79 | 0.92 | 0.77 | 20.00 |
| capture reset release | 2 | 4.66 | 4.24 | 3.45 | 4.77 | 8.33 |
| dsp reset release | 2 | 2.68 | 4.38 | 4.40 | 4.92 | 12.50 |
| eth_tx reset release | 2 | 4.99 | 4.72 | 4.25 | 4.97 | 8.00 |
| eth_rx reset release | 2 | 4.01 | 4.54 | 4.35 | 4.61 | 8.00 |
| snapshot arm | 25 | 1.76 | 1.46 | 1.63 | 1.84 | 12.50 |
| snapshot arm acknowledge | 1 | 0.94 | 1.27 | 1.12 | 0.97 | 20.00 |
| snapshot report | 24 | 1.67 | 1.72 | 1.88 | 1.81 | 20.00 |
| snapshot report acknowledge | 1 | 1.38 | 0.91 | 0.91 | 1.12 | 12.50 |
| dsp hold release | 7,302 on 32 nets | 7.74 | 7.58 | 7.43 | 7.20 | 12.50 |
| dsp reset fan-out | 334 | 3.87 | 4.43 | 4.00 | 3.66 | 12.50 |
| capture reset and hold fan-out | 106 on 2 nets | 2.81 | 2.40 | 2.23 | 2.20 | 8.33 |
| eth_tx reset fan-out | 281 | 3.73 | 3.90 | 3.39 | 3.92 | 8.00 |
| eth_rx reset fan-out | 221 | 3.45 | 3.54 | 3.49 | 3.50 | 8.00 |
| ctrl reset fan-out | 1,420 | 6.17 | 6.13 | 6.61 | 6.50 | 20.00 |

Against its bound the closest row is the eth_tx reset release (4.99 ns of 8.0 on seed 1), then the dsp hold release (7.74 ns of 12.5 on seed 1) and the eth_rx reset release (4.61 ns of 8.0 on seed 4). The largest absolute figure is the misalign and late count bus into the counter bank (7.85 ns of 20 on seed 3), which passes an adder before its endpoint cells.

## Hard blocks, seed 1

Where `flow/floorplan.py` bound each unit's EBRs and multipliers, from the `placement.csv` that `flow/dump_placement.py` wrote before routing. The distance is from the anchor in `constraints/floorplan.csv` to the farthest hard block of the unit, in tiles. The floorplan script prints only the farthest block of each kind over all units, and the flow discards it.

| Unit | Anchor | EBRs | Multipliers | Farthest from anchor (tiles) |
|---|---|---|---|---|
| `u_core.g_link[0].g_pass[3].u_demodulator` | 17, 16 | 7 | 7 | 14.3 |
| `u_core.g_stage[2].g_remodulator[0].u_remodulator` | 17, 28 | 6 | 4 | 20.1 |
| `u_core.g_link[0].g_pass[2].u_demodulator` | 17, 40 | 7 | 8 | 14.3 |
| `u_core.g_stage[1].g_remodulator[0].u_remodulator` | 17, 52 | 6 | 4 | 22.2 |
| `u_core.g_link[0].g_pass[1].u_demodulator` | 17, 64 | 7 | 8 | 19.3 |
| `u_core.g_link[0].u_estimator` | 17, 80 | 5 | 2 | 26.6 |
| `u_link_layer.gen_deframer[0].deframer` | 25, 22 | 2 | 0 | 3.0 |
| `u_core.g_link[1].g_pass[3].u_demodulator` | 48, 16 | 7 | 7 | 16.2 |
| `u_core.g_stage[2].g_remodulator[1].u_remodulator` | 48, 28 | 6 | 4 | 26.9 |
| `u_core.g_link[1].g_pass[2].u_demodulator` | 48, 40 | 7 | 8 | 36.1 |
| `u_core.g_stage[1].g_remodulator[1].u_remodulator` | 48, 52 | 6 | 4 | 28.4 |
| `u_core.g_link[1].g_pass[1].u_demodulator` | 48, 64 | 7 | 8 | 24.8 |
| `u_core.g_link[1].u_estimator` | 48, 80 | 5 | 2 | 24.6 |
| `u_link_layer.gen_deframer[1].deframer` | 56, 22 | 2 | 0 | 5.0 |
| `u_core.g_link[2].g_pass[3].u_demodulator` | 79, 16 | 7 | 7 | 17.1 |
| `u_core.g_stage[2].g_remodulator[2].u_remodulator` | 79, 28 | 6 | 4 | 21.6 |
| `u_core.g_link[2].g_pass[2].u_demodulator` | 79, 40 | 7 | 8 | 30.4 |
| `u_core.g_stage[1].g_remodulator[2].u_remodulator` | 79, 52 | 6 | 4 | 22.2 |
| `u_core.g_link[2].g_pass[1].u_demodulator` | 79, 64 | 7 | 8 | 24.8 |
| `u_core.g_link[2].u_estimator` | 79, 80 | 5 | 2 | 22.0 |
| `u_link_layer.gen_deframer[2].deframer` | 87, 22 | 2 | 0 | 25.6 |
| `u_core.g_link[3].g_pass[3].u_demodulator` | 110, 16 | 7 | 7 | 11.7 |
| `u_core.g_stage[2].g_remodulator[3].u_remodulator` | 110, 28 | 6 | 4 | 20.6 |
| `u_core.g_link[3].g_pass[2].u_demodulator` | 110, 40 | 7 | 8 | 33.1 |
| `u_core.g_stage[1].g_remodulator[3].u_remodulator` | 110, 52 | 6 | 4 | 19.0 |
| `u_core.g_link[3].g_pass[1].u_demodulator` | 110, 64 | 7 | 8 | 21.6 |
| `u_core.g_link[3].u_estimator` | 110, 80 | 5 | 2 | 29.1 |
| `u_link_layer.gen_deframer[3].deframer` | 118, 22 | 2 | 0 | 24.1 |
| `u_core.g_stage[1].u_subtractor` | 62, 76 | 16 | 0 | 19.0 |
| `u_core.g_stage[2].u_subtractor` | 62, 34 | 16 | 0 | 20.0 |
| `u_correction` | 80, 16 | 0 | 4 | 13.4 |
| `u_host` | 96, 16 | 12 | 0 | 30.1 |

Use of the seven hard-block rows, with y counted from the top edge. A row holds 52 sites, which matches the device totals of 156 multipliers in three rows and 208 EBRs in four.

| Row (y) | Kind | Used | Sites |
|---|---|---|---|
| 10 | multipliers | 34 | 52 |
| 34 | multipliers | 50 | 52 |
| 58 | multipliers | 52 | 52 |
| 22 | EBRs | 52 | 52 |
| 46 | EBRs | 52 | 52 |
| 70 | EBRs | 52 | 52 |
| 82 | EBRs | 48 | 52 |

## What this does not show

- The deframer frame buffers, the snapshot memory and the data words of the two distributed-RAM FIFOs have no routed figure, because the timer does not follow a RAM from its write clock to its read data. They are bounded by ownership or by their pointers, not by this table.
- The figures are nextpnr's own routed delays on grade 8. Grade 7 has not been placed.
- The hard-block placement was read for seed 1 only. The binding does not depend on the seed, because it is made before placement, but this was not compared across seeds.
