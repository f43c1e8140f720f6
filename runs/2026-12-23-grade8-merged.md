# Grade 8 with the snapshot, the MDIO master and the dsp hold legs

This is the first place and route of the image with every unit at full count: the snapshot in 12 EBRs, the MDIO master, the 29 registered dsp hold legs, the remodulators' 2,048-word symbol buffers and the estimators' stage 2 stores in distributed RAM. Earlier single-seed runs of parts of it are in the snapshot, dsp hold and estimator records of the same day.

Command: `make pnr-seeds SEEDS="1 2 3 4"` at commit b108629 (flow/pnr.sh: hard-block floorplan, timing-driven static placer, router1, no allow-fail or allow-unconstrained option, grade 8), four seeds side by side, with a CI run sharing the machine for the first half hour. The commits after b108629 up to the one that records this run change only documents and one RTL comment. Frequencies in MHz against 80 (dsp), 125 (eth_tx, eth_rx), 120 (capture) and 50 (ctrl).

## Runs

| Seed | dsp | eth_tx | capture | eth_rx | ctrl | Router1 | Result |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 86.97 | 146.67 | 166.50 | 153.52 | 95.33 | 2,855 s | met |
| 2 | 91.01 | 142.09 | 161.84 | 163.16 | 98.34 | 2,757 s | met |
| 3 | 84.49 | 141.74 | 150.67 | 165.81 | 95.29 | 4,613 s | met |
| 4 | 88.98 | 136.89 | 185.70 | 153.96 | 97.05 | 4,796 s | met |

For seeds 1 and 2 pnr.sh printed `nextpnr 0, ecppack 0, timing 0, crossings 0`: no hold violation line, all 37 crossing and reset fan-out rows within their bounds on 662 endpoints, and the bitstream packs. Seeds 3 and 4 printed the same, with the dsp hold release at 7.43 and 7.20 ns. `flow/summarize_seeds.py`: "committed seed 1 met, 3 of 3 other seeds met".

Seed 1 uses 64,753 of 83,640 logic cells (77.4 %), 61,043 flip-flops (73.0 %), 204 of 208 EBRs, 136 of 156 multipliers and 32 I/O pins. Against e41b9fa (62,746 cells, 57,760 flip-flops, 205 EBRs) the snapshot, the MDIO master, the moves to distributed RAM and the hold legs add 2,007 cells and 3,283 flip-flops.

## Crossings and reset fan-out, seed 1

```
snapshot arm                       25 endpoints, worst   1.76 ns, bound  12.50 ns
snapshot report                    24 endpoints, worst   1.67 ns, bound  20.00 ns
sample FIFO writer hold on a dsp reset    4 endpoints, worst   3.53 ns, bound   8.33 ns
dsp hold release                 7302 endpoints on 32 nets, worst   7.74 ns, bound  12.50 ns
ctrl reset fan-out               1420 endpoints on 1 nets, worst   6.17 ns, bound  20.00 ns
662 crossing endpoints in the routed design
```

The dsp hold now reaches its 7,302 reset inputs through registered legs that the router times, 7.74 ns at worst against one dsp period. With the global line the same release had no routed figure at all.

## Worst path and what changed

On seed 1 the dsp worst path (11.50 ns of 12.50, 4.12 ns logic and 7.38 ns routing) leaves the correction's index register at (92,71), crosses 3.58 ns of routing to the pass 1 demodulator of link 0 at (29,55), runs five LUT levels of its enable and acquisition start and ends in its track adder. Seed 2's worst path starts at the correction's strobe register in the same way. On seed 3 it runs through a pass 3 demodulator's block-engine divider (8.29 ns of routing) and on seed 4 through an estimator's launch chain (8.54 ns of routing), so the worst paths are spread over the units and mostly routing. The estimator parameter EBR that started the seed 1 worst path at e41b9fa is gone, because the stage 2 store is now distributed RAM read into registers.

Router1 took 2,757 to 4,796 s, against 1,401 to 1,884 s at e41b9fa. The hold legs put about 7,300 reset pins back on general routing, and the image is 2,007 cells larger.

An earlier trial of the merge before the 2,048-word buffers (seeds 1 and 2, not committed as a record) met timing at dsp 90.98 and 90.68 MHz and failed the crossing check on two rows: the sample FIFO writer hold, whose net the check did not follow into the new legs, and four unlisted report-bus nets of the snapshot. The crossing check now follows a listed net that the report labels with the destination clock, and the snapshot copies its report bus into a plain register first. Both rows pass here.

## What this does not show

- No clock keeps the margin of a third that the units get out of context. The smallest is dsp at 5.6 % on seed 3 (8.7 % on the committed seed), down from 13.8 to 16.9 % at e41b9fa. The cause of the loss was not isolated: the image is larger and its worst paths differ by seed. A register stage where the correction's outputs reach the pass 1 demodulators would shorten the seed 1 and 2 paths, and was not tried.
- Only 4 EBRs are left.
- The figures are nextpnr's own timing analysis. No board has run the bitstream.

Picture of the placement of seed 1: `runs/2026-12-23-grade8-merged-placement.png`.
