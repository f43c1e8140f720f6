# Grade 8 place and route of the whole image

The whole image now packs with room to spare and places on the LFE5U-85F, but it does not route. Both of nextpnr's routers stall with tens of thousands of overused wires, so no clock, hold, worst-path or routed-crossing figures exist for the whole image, and no bitstream was written. This run decided that routing congestion, not logic cells, is now what stands between the image and a closure baseline.

## Run

Commit 18af3bb (the RTL of 6f81183), from a clean checkout: `make synth`, then `make pnr-seeds SEEDS="1 2 3 4"`. `flow/pnr.sh` runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --router router2` with the committed seed 1 and no allow option. Synthesis took 20 min 21 s. The four seeds ran side by side while CI and other jobs shared the machine.

| Resource | Used | Device | Share |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 62,646 | 83,640 | 74.9 % |
| of which LUT4 logic, carry, distributed RAM before packing | 30,716, 26,492 (13,246 CCU2C), 1,888 | | |
| Flip-flops | 56,768 | 83,640 | 67.9 % |
| EBRs (DP16KD) | 205 | 208 | 98.6 % |
| Multipliers (MULT18X18D) | 136 | 156 | 87.2 % |
| I/O pins (TRELLIS_IO), IOLOGIC | 32, 16 | 365, 224 | 8.8 %, 7.1 % |
| PLLs, global buffers | 2, 6 | 4, 56 | |

The static placer reported these group loads, and the annealer then refined the placement in 982 s (seed 2) to 1,262 s (seed 1):

```
Info: ⌁   group COMB pre-spacer utilisation 74.90% (target 70.00%)
Info: ⌁   group RAM pre-spacer utilisation 98.56% (target 70.00%)
Info: ⌁   group MUL pre-spacer utilisation 87.18% (target 70.00%)
Info: SA placement time 1261.53s
```

## Routing

router1, nextpnr's default, was tried first on a trial synthesis of the same area versions before they were committed. After 35,000 iterations and 889 s it still had 311,847 of its 327,253 arcs to route, and the count was rising, so commit 18af3bb moved the flow to router2.

router2 removes most overuse in its first iterations and then stalls. Overused wires after each iteration:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Seed 1 | 112,716 | 71,254 | 50,901 | 40,577 | 35,248 | 32,277 | 31,179 | 31,220 | 32,082 | 33,807 | 36,574 | 40,023 |
| Seed 2 | 111,995 | 69,696 | 48,486 | 38,260 | 31,967 | 29,331 | 27,963 | 27,757 | 28,394 | 29,572 | 32,117 | 35,651 |
| Seed 1, commit 9ed4ca3 | 114,086 | 72,264 | 50,927 | 41,276 | 36,375 | 33,551 | 32,692 | 32,650 | 34,239 | | | |

Each iteration took three to four minutes. The overuse turns upward after the seventh or eighth iteration on every seed, which is divergence rather than slow progress. Seeds 3 and 4 were stopped in the router to free the machine, and seeds 1 and 2 were stopped after their twelfth iteration, about 45 minutes into routing. A run of seed 1 with `--threads 8` gave the same overuse figures, iteration for iteration, at about 2.5 minutes per iteration, so more threads do not change the outcome.

## Cause

A fifth run (seed 5, `--threads 4 --router2-heatmap`) wrote router2's congestion maps for its first three iterations. Overused wires by wire type:

| Iteration | All | Tile-local (NONE) | V02 | H06 | H02 | H01 | H00 | V01 | V06 | V00 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 113,033 | 35,916 | 22,601 | 17,706 | 10,382 | 6,240 | 5,333 | 4,921 | 7,510 | 2,424 |
| 2 | 71,359 | 23,940 | 14,762 | 11,878 | 4,272 | 5,946 | 4,230 | 3,698 | 1,492 | 1,141 |
| 3 | 51,031 | 14,141 | 11,032 | 9,533 | 3,600 | 4,788 | 3,165 | 2,799 | 1,291 | 682 |

EBR and multiplier pin wires are not overused at all, so the full block RAM rows are not the cause. The overuse is spread over the whole die: summed over 8 by 8 tile blocks at iteration 2, the blocks range from about 300 to 1,760 overused wires, the hottest around X 40 to 60 and Y 20 to 60, and by net it falls on the units in proportion to their size (demodulators 48,064 at iteration 3, estimators 21,892, remodulators 16,881, subtractors 5,772). The largest single nets are the packer's constant-zero net (855) and the dsp hold (240).

So the image asks for more routing than the fabric has at this density, above all in the wires that feed the slices' inputs. Our reading is that the area rounds traded cells for pins: the fused adders drive all four inputs of each carry cell (two operands and two controls) where a plain adder drives two, and the 26,492 carry LUTs are 42 % of the logic cells. This reading has not been measured yet.

The placement picture below was drawn from a placement-only run of seed 1 with the same options (`--no-route --write`, then `flow/plot_placement.py` on the written design). Its annealer ran through the same figures as the routed run of seed 1, to the last iteration's wirelength of 800,438, so it is the same placement. The flow now also dumps the placement before routing. The demodulators (red) fill the right half, the estimators (orange) and remodulators (blue) the left, with the front end, host and link layer along the top left.

![Placement, grade 8, seed 1](2026-12-21-grade8-placement.png)

## Fix that follows

- A first try at spreading did not help. The heap placer with a maximum density of 0.8 (`--placer heap --placer-heap-beta 0.8`, seed 1) left 15 % more wire (922,046 against 800,438) and more overuse after router2's first two iterations (122,388 and 84,828 against 112,716 and 71,254), and was stopped there. Other spreading settings have not been tried.
- Cut the pin demand where it costs few cells: fused adders whose controls are constant in a unit can go back to plain two-input chains.
- If neither brings the overuse down to where router2 converges, take the logic use down further, starting with the demodulators (46 % of the congestion by net).
- Then route again with the committed seed and record clocks, hold and crossings.

## Crossing check on a routed trial

The crossing table was written from a routed trial image: the real top level synthesized with the demodulators, estimator and remodulators of links 1 to 3 deleted, which is not a product image. It packed to 39,000 logic cells and routed with router1 in 33 minutes. Its crossing endpoints, 589 in all, matched the 26 rows of `constraints/crossings.csv` within their bounds (worst 6.63 ns, for the held count bus into the counter bank against 20 ns), and the check failed as it should on a bound cut to 5 ns and on a removed row. Its clocks reached 202 MHz (capture), 94.4 MHz (dsp), 163 MHz (eth_tx), 178 MHz (eth_rx) and 112 MHz (ctrl) with no hold violation. These figures say nothing about the full image's timing.

## Not checked

No routed figures exist for the whole image: clock frequencies, hold, worst paths, routed crossing delays and the bitstream all wait for a routed run.
