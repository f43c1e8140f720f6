# Merged image on both grades: the defect fixes routed before any grade 7 change

The word-slip holding stage, the RGMII receive DELAYF cells with their setting, the PHY hold of the MAC, the remodulator's lock rule and the pull modes were merged and routed on both grades, to show that grade 8 still meets and to see what the fixes cost on grade 7 before its reorganization is built. No grade 7 change is in this image.

## Runs

Command: `make synth`, then `make pnr-seeds GRADE=8 SEEDS="1 2 3 4"` and `make pnr-seeds GRADE=7 SEEDS="1 2 3 4"` side by side, eight nextpnr runs at once, on the tree of commit 8d21302 with the seed log names of 74fff89 (flow/pnr.sh: hard-block floorplan, timing-driven static placer, router1, no allow-fail or allow-unconstrained option). Synthesis gave 31,632 LUT4, 13,346 CCU2C, 61,164 flip-flops, 204 DP16KD, 136 MULT18X18D and 10 DELAYF; seed 1 of grade 8 packs 64,899 logic cells.

Frequencies in MHz. Release 1.0 figures from its run record (grade 8) and from the grade 7 baseline record, this image after the arrow.

| Grade, seed | dsp (80) | eth_tx (125) | capture (120) | eth_rx (125) | ctrl (50) | Router1 |
|---|---|---|---|---|---|---|
| 8, 1 (committed) | 85.59 → 87.05 | 146.58 → 138.37 | 178.76 → 184.84 | 164.93 → 179.18 | 107.75 → 105.93 | 2,853 → 3,403 s |
| 8, 2 | 89.58 → 84.08 | 146.22 → 151.45 | 170.56 → 186.92 | 172.18 → 161.52 | 104.35 → 107.33 | 3,246 → 3,556 s |
| 8, 3 | 87.02 → 88.27 | 143.93 → 132.66 | 169.58 → 190.55 | 169.92 → 170.68 | 97.06 → 101.58 | 3,126 → 3,597 s |
| 8, 4 | 88.53 → 89.39 | 137.53 → 133.17 | 173.40 → 183.08 | 163.35 → 167.98 | 109.83 → 109.31 | 2,211 → 3,715 s |
| 7, 1 (committed) | 77.29 → 75.74 | 124.05 → 124.75 | 149.50 → 154.30 | 144.38 → 143.27 | 91.52 → 91.48 | 4,034 → 3,451 s |
| 7, 2 | 75.83 → 75.95 | 132.50 → 117.12 | 156.74 → 150.60 | 147.08 → 143.37 | 89.03 → 89.17 | 3,961 → 4,163 s |
| 7, 3 | 77.44 → 75.76 | 120.86 → 116.70 | 128.01 → 154.75 | 158.10 → 136.13 | 92.95 → 97.99 | 3,527 → 3,409 s |
| 7, 4 | 77.48 → 75.73 | 137.97 → 116.82 | 136.11 → 166.86 | 149.14 → 139.47 | 92.63 → 95.53 | 4,034 → 4,578 s |

`flow/summarize_seeds.py`: "grade 8: committed seed 1 met, 3 of 3 other seeds met" and "grade 7: committed seed 1 not met, 0 of 3 other seeds met". On every seed of both grades the router finished, the bitstream packed, no hold violation line was printed and all 38 crossing and reset fan-out rows stayed within their bounds, the new PHY hold row at 1.12 to 1.37 ns of 8.00 on grade 8. `flow/release/check_routed_pins.py` found all 32 ports on their pins with their I/O type, termination, VCCIO and pull mode on the four grade 8 seeds. Every seed line ends in `capture budget 1`, because the capture-budget check has no DCO clock-tree figure (run record *ADC capture budget*).

## Paths

On grade 7 the dsp figure is set by the same three groups as in the baseline, on every seed: the track adder of a demodulator (`instant`, 12.86 to 13.20 ns), the block engine's weights through the shared adder chain (13.09 to 13.20 ns) and the subtractor pair sums (12.31 to 12.73 ns), from `flow/path_report.py REPORT --clock clk_dsp --endpoints 6`. The plan in the specification's Grade 7 timing section targets exactly these.

eth_tx lost 3.7 to 21.2 MHz on grade 7 seeds 2 to 4 and up to 10.8 MHz on grade 8 seeds 3 and 4. The worst eth_tx endpoints are now the MAC sequencer's state register and `reset_seen_sync` (7.83 to 8.56 ns on grade 7). The PHY hold adds `phy_held` to the abandon term of the PREPARE state, so the state's next-state cone is one input wider. Yosys names the state flip-flop after a neighbouring net (`u_sync_phy_held.meta_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_Q`); the synchronizer itself is clean, its first flip-flop fed straight from the ctrl register `u_host.mdio.phy_hold`, read in the synthesized netlist. The grade 7 plan registers the send start and places the MAC in a region; the abandon term must be taken into that change.

## Not checked

- The capture budget, on every seed, for want of a clock-tree figure.
- The grade 7 seeds were not read path by path beyond the six latest dsp endpoints and three eth_tx endpoints of each.
- The routed pin check was not run on the grade 7 seeds.

Placement of grade 7 seed 1: `runs/2026-12-23-grade7-merged-placement.png`.
