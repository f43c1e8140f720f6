# Routing the image with Doppler-rate tracking

The release run at 58ba26b placed every seed of both grades, but router1 had not finished on any of them when the session ended (`runs/2026-12-25-release-3.0.md`). We ran place and route of that run's netlist again with a longer limit, traced the congestion in one placement, and put three changes into a second netlist: the carry-input map of synthesis, the estimator's registered operand selects (`runs/2026-12-26-estimator-operand-timing.md`) and the smaller remodulator re-alignment (`runs/2026-12-26-remodulator-realign-area.md`). nextpnr-ecp5 0.11.1 with `flow/pnr.sh` throughout, on 15 cores shared by up to 16 runs.

## Where the router is short of wires

The placement of grade 7 seed 1 was written once (`--no-route --write`, the same placer figures as the routed run) and routed with router2 and `--router2-heatmap` for two iterations, only to see where wires are overused. router1 gives no such map.

- Overused wires were 132,945 after the first iteration and 89,673 after the second.
- They are spread over the whole die. In blocks of 8 by 8 tiles the first iteration's congestion map reads 625 to 2,422 (median 1,530), with the edges lowest. No unit or anchor stands out.
- By unit, the first iteration's overuse was 43 % demodulators, 20 % remodulators, 16 % estimators and 21 % the rest, about their shares of the logic.
- The most overused single net was the constant-zero net `$PACKER_GND_NET`, with 10,752 overused wires (3,677 after the second iteration). The next ones had at most 437, among them the remodulators' `digit` and `minus` nets of the re-alignment, which each drive about 140 carry inputs.

The constant-zero net had 19,157 input pins: 8,714 D and 6,872 C inputs of carry halves, 2,203 A inputs of logic cells, 754 on distributed RAM write ports and 272 on multipliers. nextpnr leaves an input tied high unrouted, but it routes a carry input C or D tied low unless the other input of its pair is tied high. The map `flow/ccu2c_fold.v`, tried once before with router2 and taken out because router2 did no better (`runs/2026-12-21-grade8-routing-trials.md`), ties such inputs high and rewrites the cell tables. On this netlist it rewrote 7,222 carry cells and 17,578 inputs, and router1 started with 351,379 arcs instead of 365,825. `flow/check_ccu2c_fold.py` found every rewritten cell equal to its original and caught its corrupted table.

## The carry-input map with router1

The map was applied to the 58ba26b netlist (read back from its JSON) and grade 7 and grade 8 seed 1 were placed and routed beside the long run below. The placements differ from those of the unmapped netlist, so one seed each shows the size of the effect, not its spread. Arcs left in router1 by router time:

| Run | Arcs at the start | 1,000 s | 2,000 s | 3,000 s |
|---|---|---|---|---|
| Grade 7 seed 1, 58ba26b | 365,825 | 176,368 | 118,279 | 88,929 |
| Grade 7 seed 1, with the map | 351,379 | 164,218 | 108,517 | 79,012 |
| Grade 8 seed 1, 58ba26b | 365,908 | 171,974 | 112,307 | 83,502 |
| Grade 8 seed 1, with the map | 351,298 | 150,151 | 98,660 | 73,712 |

The map keeps router1 about 10,000 arcs ahead, a little more than the arcs it removes, and does not change how fast the rest converges. Both runs were stopped at about 3,200 s to give their cores to the next netlist. The map is back in `flow/synth.sh` because it is exact, checked in every synthesis and shortens every route, but it is not what made the next netlist route.

## 58ba26b with a longer limit

`flow/pnr.sh` ran on the release run's netlist for four seeds of each grade with `PNR_TIME_LIMIT=19800`, eight side by side from 21:51. Grade 7 seed 1 and grade 8 seed 4 have the release run's placer figures (66.13 and 74.19 MHz for dsp), so the placements are taken to be the same.

| Seed | Router1 | dsp (MHz, 80) | eth_tx (125) | capture (120) | eth_rx (125) | ctrl (50) | Result |
|---|---|---|---|---|---|---|---|
| Grade 7 seed 1 | 14,527 s | 86.07 | 144.51 | 156.13 | 145.26 | 99.08 | met |
| Grade 7 seed 2 | 13,717 s | 86.82 | 146.50 | 159.57 | 137.34 | 97.59 | met |
| Grade 7 seed 3 | 14,114 s | 77.87 | 155.93 | 146.31 | 143.78 | 97.75 | dsp missed |
| Grade 7 seed 4 | 12,713 s | 82.62 | 144.28 | 152.60 | 150.01 | 93.72 | met |
| Grade 8 seed 1 | 14,608 s | 92.45 | 164.91 | 177.71 | 147.04 | 106.11 | met |
| Grade 8 seed 2 | 11,812 s | 93.49 | 179.82 | 170.53 | 155.67 | 110.52 | met |
| Grade 8 seed 3 | 13,367 s | 94.59 | 183.65 | 178.00 | 164.04 | 109.08 | met |

Grade 8 seed 4 was still routing at 16,147 s of router time, with 951 arcs left, when this record was written. On the finished seeds hold had no violation, the capture budget held with 1.983 ns of slack and the bitstream packed. The crossing check failed on each of them with the flip-flop source rule as it stood, on the eight held late-count nets described below, and passes on their reports with the row as it is now. From start to finish the seven took 13,106 to 15,990 s, and five of them more than the 14,400 s that `flow/pnr.sh` gives a release run, so the release would have failed on time as well. Grade 7 seed 3 misses 80 MHz by 2.7 %.

## 20c63a2: carry-input map, estimator operand selects, smaller re-alignment

Synthesis of 20c63a2 gives 33,085 LUT4, 14,694 CCU2C, 65,676 flip-flops, 204 EBRs and 136 multipliers, and 69,452 of 83,640 logic cells after packing (83.0 %, against 84.1 %). The map rewrote 7,486 carry cells and 18,090 inputs, and router1 started with about 347,500 arcs. Four grade 7 seeds and seeds 1 and 2 of grade 8 ran side by side with the same limit from 23:46.

| Seed | Router1 | dsp (MHz, 80) | eth_tx (125) | capture (120) | eth_rx (125) | ctrl (50) | Result |
|---|---|---|---|---|---|---|---|
| Grade 7 seed 1 | | | | | | | not placed |
| Grade 7 seed 2 | | | | | | | not placed |
| Grade 7 seed 3 | 4,967 s | 93.82 | 148.06 | 165.10 | 151.26 | 89.84 | met |
| Grade 7 seed 4 | 6,958 s | 88.33 | 153.89 | 149.43 | 141.64 | 96.15 | met |
| Grade 8 seed 1 | 4,761 s | 104.43 | 164.72 | 170.74 | 154.01 | 101.54 | met |
| Grade 8 seed 2 | 4,595 s | 102.72 | 177.21 | 172.06 | 153.66 | 99.68 | met after the crossing row change below |

Router1 converged far faster than on 58ba26b: on grade 8 seed 1 it had 35,695 arcs left at 3,000 s against 83,502, and it finished at 4,761 s. From start to finish the four routed seeds took 5,619 to 8,149 s. On every routed seed hold had no violation, the capture budget held with 1.983 ns of slack, the 678 crossing endpoints were within their bounds and the bitstream packed. The worst grade 7 dsp path (seed 3) runs from link 1's estimator assist record through 3.20 ns of routing to its pass 3 demodulator's offset adder, and the worst grade 8 paths (seeds 1 and 2) start at a stage 1 remodulator's `first` record. The placer's dsp estimates were 72.92 and 74.44 MHz on grade 7 seeds 3 and 4 against 61.98 to 68.02 MHz at 58ba26b.

The placement of grade 7 seed 3 is in `runs/2026-12-26-routing-grade7-placement.png` (demodulators red, remodulators blue, estimators orange).

Grade 7 seeds 1 and 2 did not finish placement. The static placer's last message on both is `Strict legalising 68832 cells...`, its final legalisation of the logic, and both were still in it, at full load of one core each, more than two hours later, where the other seeds had gone on within minutes. Both seeds placed the 58ba26b netlist, and seed 1 placed it with the carry-input map too. Which cells the legaliser cannot settle was not found. As one probe, the RTL of 20c63a2 was synthesized without the carry-input map and placed on grade 7 seed 1 (`--no-route`). It left the same legalisation of 68,832 cells within 12 minutes of the start and went on into the annealer. One seed cannot tell the map from placement chance, but the map is now a suspect. Seed 1 is the committed seed, so the release rule cannot be met on grade 7 until this is understood.

The crossing check failed on grade 8 seed 2, the first routed image under its flip-flop source rule: the eight bits of one held late count reach the counter bank's amount register through the bank's select between the counts, whose LUTs launch the crossing net. The count is held by its handshake until the bank takes it, so this is the design, and the row of the misalign and late counts now allows logic between the held bus and its register (`through` is `logic`). The check then passes on that image and on the seven finished seeds of 58ba26b, which failed on the same eight nets. The status levels case with a LUT source still fails in the self-test, and the held-count case failed once, as it must, when the row's `through` was removed by hand.

## Not run or not finished

- The release checks were not run on 20c63a2, so its netlist, smoke, four-state, coverage and rate steps have no result.
- Grade 8 seeds 3 and 4 of 20c63a2 were started at 02:08 and were still routing when this record was written.
- Grade 7 seeds 1 and 2 of 20c63a2 did not leave placement, and grade 8 seed 4 of 58ba26b did not finish routing, before the session ended.
- The carry-input map was tried on one seed of each grade, and its router1 figures were read only to 3,000 s.
- Why router1 converges so much faster on 20c63a2 was not separated into its three changes. The map alone gave about 10,000 arcs, and the logic cells fell by 897.
