# Grade 8 routing trials

The whole image placed but did not route (`runs/2026-12-21-grade8-route-attempt.md`). These trials looked for the cause. Router settings do not change the outcome, a global line for the dsp hold does not change the router's course, and trial images with two and four demodulators removed (68 % and 60 % of the logic cells) did not route either. That last result pointed away from density alone and towards the packer's constant-zero net, which reached 18,390 input pins across the die, 15,700 of them carry-cell C and D inputs tied low. Taking those inputs off that net, by tying them high with the cell tables rewritten, cut it to 3,512 pins, but neither the whole image nor the 60 % trial routed any better, so that change was taken out again. When the 60 % trial gets close, its last conflicts sit in one window of the die around link 2's microcoded estimator, which points at that unit's one shared adder rather than at the fabric as a whole; that has not been tested yet.

All runs used nextpnr-ecp5 0.11.1 on grade 8 with the static placer and router2, as `flow/pnr.sh` does, with `--threads 3` to `--threads 6` in the router. The thread count changes router2's course a little: the four-demodulator trial below, routed twice from the same placement with 3 and 4 threads, gave 82,189 and 82,405 overused wires after the first iteration and 41 and 172 at best, so differences of that order between runs mean nothing. The machine ran four to six of them side by side.

## Router settings on one placement

The placement of seed 1 at commit 18af3bb (the placement of the earlier record) was saved once and routed again with different router2 settings. Routed from the saved placement, the default settings start within 2 % of the earlier run of the same seed (114,537 against 112,716 overused wires after the first iteration). Overused wires after each iteration:

| Settings | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 13 | 16 | 21 | 28 | 33 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Default | 114,537 | 72,818 | 51,252 | 39,826 | 33,638 | 30,070 | 28,178 | 27,877 | 28,416 | | | | | |
| `--router2-alt-weights` | 67,812 | 55,631 | 47,894 | 42,849 | 39,594 | 37,618 | 35,683 | 33,920 | 32,680 | 28,744 | 27,567 | 25,919 | 25,952 | 25,596 |
| Present-congestion growth 1.3 a pass instead of 2 | 114,768 | 79,443 | 58,604 | 45,832 | 37,668 | 33,006 | 29,947 | 28,453 | | | | | | |
| The same, with bounding-box margin 6 and 50 backward steps | 115,214 | 79,157 | 58,132 | 44,116 | 37,007 | 32,987 | 29,834 | | | | | | | |

The last two were set through router2's settings in the saved design (`router2/currCongWeightMult`, `router2/bbMargin/x` and `/y`, `router2/bwdMaxIter`) and stopped once they tracked the default. The alternative weights avoid the default's rise after the eighth iteration but settle at about 25,500 overused wires from the twenty-first iteration on. At iteration 33 the most overused single net was the constant-zero net `$PACKER_GND_NET`, with 1,120 overused wires.

## A global line for the dsp hold

The dsp hold reached 6,749 flip-flop reset inputs over the whole die. Commit 5d2c2e3 sends it through a DCCA, so that nextpnr routes it on global 0. Placements of seeds 1 and 2 (2 threads each):

| Seed | Wirelength after the annealer | dsp | eth_tx | rgmii_rxc | ctrl | capture |
|---|---|---|---|---|---|---|
| 1 at 18af3bb, before | 800,438 | 49.9 | 103.5 | 80.7 | 81.7 | 124.2 |
| 1 | 839,887 | 61.3 | 98.6 | 62.6 | 118.6 | 149.6 |
| 2 | 795,166 | 55.4 | 127.4 | 92.3 | 97.9 | 148.1 |

The clock figures in MHz are the placer's estimates after placement, not routed figures; the targets are 80, 125, 125, 50 and 120 MHz. With the alternative weights, router2 on seed 1 was still at 38,675 overused wires at iteration 10 and was stopped; seed 2 went 67,550, 54,007, 46,582, 40,378, 37,581 in its first five iterations, 27,687 at 13, 25,653 at 19 and 23,837 at 27, where it turned up again (24,538 to 24,730 by iteration 30). The hold on a global line stays in the design: it takes a die-wide net off the general routing, and nextpnr models the buffer as a combinational cell with no delay, so its path stays a dsp path (no routed report shows it yet), but it is not what stops the router.

## Density

Two trial images were made from commit 5d2c2e3 by deleting demodulators in Yosys before synthesis: the pass-3 demodulators of links 2 and 3, and those of all four links. Their deframers lose their input and shrink with them. These are not product images.

| Trial | Logic cells | Flip-flops | EBRs | Multipliers | Wirelength |
|---|---|---|---|---|---|
| Whole image | 62,672 (74.9 %) | 56,768 | 205 | 136 | 795,166 to 839,887 |
| Two demodulators removed | 56,724 (67.8 %) | 52,322 | 191 | 122 | 668,023 |
| Four demodulators removed | 50,300 (60.1 %) | 47,810 | 177 | 108 | 532,996 |

Overused wires, seed 1, both weight settings routed from the same saved placement of each trial:

| Trial, router2 weights | 1 | 5 | 10 | 20 | 30 | 40 | 50 | 60 | 70 | 80 | 100 | 150 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Two removed, default | 97,682 | 19,849 | 10,384 | | | | | | | | | |
| Two removed, alternative | 56,830 | 25,634 | 17,561 | 12,994 | 11,090 | | | | | | | |
| Four removed, default | 82,189 | 12,227 | 3,231 | 645 | 272 | 165 | 97 | 46 | 57 | 59 | 91 | 485 |
| Four removed, alternative | 48,190 | 18,638 | 10,939 | 6,003 | 4,207 | 3,190 | 2,705 | 2,355 | 2,138 | 1,667 | | |

With two demodulators removed the default router reached 9,775 at iteration 12 and then rose (13,199 at 17). With four removed it came down to 41 overused wires at iteration 68 and then rose again to 485 by iteration 150. So even at 60 % of the logic cells router2 does not finish: a small set of conflicts stays unresolved, which is not what a lack of wires over the die looks like. The default weights are better than the alternative ones whenever the image is close to routable.

## Where the last conflicts are

The four-demodulator trial was routed once more from the same placement with the default weights, 4 threads and `--router2-heatmap`. It came down to 172 overused wires at iteration 39 and rose to 819 by iteration 72. At iterations 39 and 60 the overused wires were of every general type (at 39: 43 H02, 26 V02, 25 tile-local, 21 V06, 18 H06, 14 H01, 12 V01, 11 H00, 2 V00), but not spread over the die: the worst tiles lie between X 78 and 91 and Y 51 and 64. That window holds 1,094 cells of link 2's estimator and 1,001 of link 3's stage-1 remodulator, 1,278 logic cells and 1,275 flip-flops in all, in 240 tiles that would hold 1,920 of each if every one were a logic tile; the density of the window against the rest of the image was not measured. The most overused nets there are the outputs of the estimator's register file in distributed RAM, the operand and carry nets of its one shared adder, and the remodulator's control-adder and hop nets. The microcoded estimator brings every register output to one 44-bit adder, so its nets converge on one spot; that is the likeliest cause, but it has not been tested by changing the estimator.

## The constant-zero net

nextpnr folds a constant input into a LUT's table and leaves it unrouted, and does the same for the A and B inputs of a carry cell. For the C and D inputs of a carry cell it does so only when the other input of the pair is tied high; otherwise the input stays on `$PACKER_GND_NET`, a single net driven from one place. In the whole image that net had 18,390 input pins: 8,904 D and 6,854 C inputs of carry halves, 1,644 A and B inputs of logic cells and the rest on distributed RAM, multipliers and PLLs. In the synthesized netlist 3,606 carry halves had both C and D tied low, 2,368 had C low with D live and 5,298 had D low with C live. They come from the fused adders, whose second operand or its control is constant in some instances and in the padding half of chains of odd width.

Commit c659316 added a Yosys map after synthesis (`flow/ccu2c_fold.v`) that ties such an input high instead and rewrites the cell's table so that the entries with the input high repeat those with it low. In the Yosys CCU2C model the generate reads table entries 0 to 3 (C and D low), which do not change, so every output is unchanged; this is the model (the Yosys ECP5 cell library) that the fused adders' SAT proofs read. `flow/check_ccu2c_fold.py` then evaluates every rewritten cell against its original over all values of its live inputs and fails on any difference, and it catches a corrupted table in its self-test; both ran in every synthesis while the map was in. On the whole image it rewrote 7,068 carry cells (17,418 inputs, 156 distinct cases).

The map was applied to the netlist of commit 5d2c2e3 by reading it back from its JSON (the committed flow runs it in the same Yosys session as synthesis), and both seeds were placed and routed with the default router2 weights. After packing, the constant-zero net had 3,512 input pins: 1,468 and 880 logic-cell A and C inputs, 552 on distributed RAM write cells, 280 on multipliers and the rest on flip-flops, I/O registers and PLLs. Logic-cell, flip-flop, EBR and multiplier counts did not change.

| Seed | Wirelength after the annealer | Placer's dsp estimate | Overused wires, iterations 1 to 9 |
|---|---|---|---|
| 1 | 817,438 | 60.6 MHz | 110,962, 69,899, 51,091, 40,206, 35,193, 32,666, 32,292, 33,079, 35,241 |
| 2 | 782,023 | 52.9 MHz | none: stopped in the first iteration on an arc it could not route |

Seed 1 follows the default router's course on the unfolded image (27,877 at its best, then upward) a little higher, and was stopped after the ninth iteration. Seed 2 ended with `ERROR: Failed to route arc 0.0 of net 'u_core.g_stage[2].g_remodulator[0].u_remodulator.accept_LUT4_Z_D[0]', from X24/Y66/Q0_SLICE to X27/Y79/B4_SLICE`, input B of the logic cell in SLICEC of that tile. The tile holds the remodulator's own carry outputs and flip-flops; why the pin was out of reach is not established. Neither seed of commit 5d2c2e3 showed it.

The four-demodulator trial was put through the same map and placed and routed on seed 1 with the default weights (wirelength 547,869 against 532,996 without the map; 2,883 pins left on the constant-zero net). Overused wires: 80,478, 12,724 at iteration 5, 3,399 at 10, 949 at 20, 772 at its best at iteration 27, then upward to 1,598 at 39, where it was stopped. Without the map the same trial had come down to 41. One placement of each cannot separate the map from placement variance, but it shows the map does not remove the conflicts that stop the router.

The map was therefore taken out again (commit acecf8f). It stays in the history at c659316 with its check, for a later trial.

## Fix that follows

- The hold on a global line stays: it takes a die-wide net off the general routing at no cost in cells, and its path stays a dsp path in nextpnr's timing model. The carry-input map does not, because it brought no measured gain.
- `flow/pnr.sh` keeps router2's default weights, which do better than the alternative ones wherever an image is close to routable.
- The next step is to test the estimator hotspot: spread its datapath (for example two adders, or the register file split so that not every output meets at one chain), or hold its cells to a larger region, and route the 60 % trial and the whole image again. If the hotspot moves to the next unit rather than going away, the logic use has to come down or the cell mix change (fewer flip-flop-only slices, fewer carry halves with four live inputs).

## Not checked

- Whether the silicon's carry cell matches the Yosys CCU2C model in which the generate reads table entries 0 to 3 whatever C and D are. The fused adders depend on it, and the map would have too. No device was programmed.
- Router runs were stopped when their overuse had turned upward or settled; none ran to the four-hour limit of `flow/pnr.sh`.
