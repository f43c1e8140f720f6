# Grade 8 margin: local strobe and index copies, registered send start

The grade 8 image of b108629 met every clock on four seeds, but dsp kept only 5.6 to 13.8 % over its 80 MHz and eth_tx 9.5 to 17.3 % over 125 MHz. We read the routed reports of those four seeds for the worst paths of each clock and made the changes that keep every latency, so the RTL stays bit-exact with the C++ model. This record gives the cause, the change and the four seeds of the changed image.

## Cause

On seeds 1 and 2 the worst dsp path starts at the shared output register of the correction and crosses the die into a pass 1 demodulator, where the index compare of `apply_hit` and `acquire_now` select the 40-bit track adder. Seed 1:

```
clk-to-q  0.40  0.40 Source u_correction.index_pipe[0]_TRELLIS_FF_Q_66.Q
 routing  3.58  3.97 Net composite[38] (92,71) -> (29,55)
 ...
 routing  1.22  8.74 Net u_core.g_link[0].g_pass[1].u_demodulator.acquire_now (26,51) -> (17,52)
   setup  0.00 11.50 Source u_core.g_link[0].g_pass[1].u_demodulator.instant_TRELLIS_FF_Q_39.DI
4.12 ns logic, 7.38 ns routing
```

Seed 2 has the same path from `u_correction.strobe_pipe` with 4.63 ns on its first net. The path is not a seed accident. One strobe register drives 110 loads in the four pass 1 demodulators, the first subtractor and the snapshot, and its routed arrival at the pass 1 demodulator of link 0 is 6.78 to 7.20 ns on all four seeds (4.26 to 4.72 ns at link 3). The subtractors share their output strobe and index between the four residuals in the same way, and on seed 3 the track adder of the pass 2 demodulator of link 3 arrives at 11.42 ns.

The other worst paths are spread over the units and were not changed here:

- seed 3: `u_core.g_link[2].g_pass[3].u_demodulator.block_engine`, block power register to the division and the signed quotient into `weight_re`, 3.00 and 2.62 ns on two nets (8.29 ns routing), and this path arrives at 10.72 to 11.84 ns on every seed
- seed 4: `u_core.g_link[0].u_estimator`, a register near its launch chain through `lost` into `mode` (8.54 ns routing)

On eth_tx the worst path of seeds 1 to 3 is the decode of `start_send` in the MAC sequencer, which drives the synchronous load of every `header_shift` bit, for example on seed 2:

```
 routing  1.83  3.26 Net u_link_layer.mac.core.start_send_LUT4_Z_D[2] (74,27) -> (83,6)
 routing  3.32  6.75 Net u_link_layer.mac.core.start_send (83,6) -> (43,35)
   setup  0.29  7.04 Source u_link_layer.mac.core.header_shift_TRELLIS_FF_Q_42.LSR
```

Seed 4 ends at the same sequencer from the descriptor FIFO read pointer. ctrl kept 90 to 97 % over 50 MHz and was left alone.

## Change

| Unit | Registers added | Loaded from |
|---|---|---|
| `iq_correction` (`COPIES` = 4) | `strobe_copy`, `index_copy`, one per pass 1 link | the stage before the output, as `strobe_pipe` and `index_pipe` are |
| `residual_subtractor`, both stages | `residual_valid`, `residual_index`, one per residual | `stage_valid[LAST_STAGE]` and `match_index`, as `out_valid` and `out_index` are |
| `mac_tx_core` | `start_send` becomes a register | the sequencer terms one cycle earlier |

Each pass 1 demodulator and its estimator now read their own copy, and the first subtractor and the snapshot keep the original register. Every copy loads in the same cycle and from the same input as the register it copies, so every stream keeps its timing. `start_send` holds in every cycle what its decode gave, and a simulation assertion in `mac_tx_core` compares the two. With the step condition cut to `prepare_step == 5` the MAC unit testbench stops on that assertion at 84 us.

Yosys merged the first form of the copies. A copy is now a separate `always_ff` block with `keep` in a generate loop, in a packed array, and the pipeline registers that they copy carry `keep` as well. In the synthesized netlist (`build/synth/fusilier.json`) the correction has 4 `strobe_copy` and 64 `index_copy` flip-flops besides its 5 strobe and 80 index pipeline flip-flops, each subtractor has 4 `residual_valid` and 64 `residual_index` flip-flops, and the first subtractor keeps its own `out_valid` and `out_index` for the delayed composite. Synthesis gives 61,439 flip-flops and 31,550 LUT4s against 61,043 and 31,530 at b108629. Of the 396 extra flip-flops 205 are the copies and the send register, and by source line 188 are in the estimators. These most likely are input registers that Yosys had shared between the four estimators while they read one composite register, which was not traced cell by cell.

No crossing or reset fan-out row names a changed net, so `constraints/crossings.csv` is unchanged.

## Runs

Command: `make pnr-seeds SEEDS="1 2 3 4"` on the tree of commit 3115b9c (flow/pnr.sh: hard-block floorplan, timing-driven static placer, router1, no allow-fail or allow-unconstrained option, grade 8), four seeds side by side with simulations on two other cores. The image contains both changes above. Frequencies in MHz, b108629 from the grade 8 merge record and this image after the arrow.

| Seed | dsp (80) | eth_tx (125) | capture (120) | eth_rx (125) | ctrl (50) | Router1 |
|---|---|---|---|---|---|---|
| 1 (committed) | 86.97 → 85.70 | 146.67 → 135.80 | 166.50 → 161.92 | 153.52 → 154.66 | 95.33 → 91.76 | 2,855 → 3,876 s |
| 2 | 91.01 → 90.06 | 142.09 → 136.46 | 161.84 → 162.79 | 163.16 → 159.62 | 98.34 → 98.07 | 2,757 → 3,294 s |
| 3 | 84.49 → 85.11 | 141.74 → 125.09 | 150.67 → 168.35 | 165.81 → 162.13 | 95.29 → 94.21 | 4,613 → 2,791 s |
| 4 | 88.98 → 94.38 | 136.89 → 134.01 | 185.70 → 172.92 | 153.96 → 161.45 | 97.05 → 95.97 | 4,796 → 2,887 s |

`flow/summarize_seeds.py`: "grade 8: committed seed 1 met, 3 of 3 other seeds met". The image meets every clock on every seed, but it does not gain. dsp rose on seeds 3 and 4 (by 0.62 and 5.40 MHz) and fell on seeds 1 and 2 (by 1.27 and 0.95 MHz), and eth_tx fell on every seed, by 2.9 to 16.7 MHz.

Routed arrival at the end of each group of dsp paths, worst over its units, from the detailed net timings of `report.json` (ns of 12.5):

| Seed | Pass 1 track adder | Pass 2 and 3 track adder | Estimator | Remodulator buffer write | Block engine of link 2, pass 3 |
|---|---|---|---|---|---|
| 1 | 11.50 → 9.73 | 10.86 → 10.22 | 10.75 → 9.71 | 10.33 → 9.11 | 10.83 → 11.67 |
| 2 | 10.99 → 9.44 | 10.61 → 9.86 | 10.04 → 9.96 | 10.53 → 8.77 | 10.72 → 11.10 |
| 3 | 11.32 → 9.24 | 11.42 → 9.90 | 10.56 → 9.65 | 10.83 → 8.60 | 11.84 → 11.75 |
| 4 | 11.09 → 8.98 | 10.79 → 9.54 | 11.24 → 9.30 | 10.37 → 8.58 | 11.05 → 10.60 |

The strobe copy of link 0 now reaches its pass 1 demodulator in 3.6 ns on seeds 3 and 4, where the shared register took 7.2 ns. The pass 1 track adders gained 1.6 to 2.1 ns on every seed and those of passes 2 and 3 gained 0.6 to 1.5 ns. The estimators and the remodulator buffer writes gained as well, by up to 1.9 ns. The dsp figure of every seed is now set by the block engine of the pass 3 demodulator of link 2, which this change does not touch and which was already within 0.7 ns of the worst path at b108629. Seed 3:

```
clk-to-q  0.40  0.40 Source u_core.g_link[2].g_pass[3].u_demodulator.block_engine.accumulator_TRELLIS_FF_Q_36.Q
 routing  0.71  3.13 Net ...block_engine.normal_log_LUT4_Z_7_B_LUT4_D_Z_LUT4_D_Z[3] (98,5) -> (94,5)
 ...
 routing  0.78  8.92 Net ...block_engine.shared_adder.gen_cell[47].chain_S0[1] (93,6) -> (89,4)
3.79 ns logic, 7.95 ns routing
```

The registered send start did what it was meant to do, and no eth_tx report shows the `start_send` decode any more. The next path took its place and is longer. It runs from the descriptor FIFO pointers at about (50,2) through `arp_start` at about (90,13) into the sequencer at about (72,24), 7.33 to 7.99 ns on seeds 2 to 4. It was already the worst eth_tx path of seed 4 at b108629 (7.30 ns). eth_tx lost margin on every seed, down to 125.09 MHz on seed 3, so the send start was reverted (b0b46d9) and the branch keeps the copies only.

Every seed printed `nextpnr 0, ecppack 0, timing 0, crossings 0`: no hold violation line, all 37 crossing and reset fan-out rows within their bounds on 662 endpoints, and a packed bitstream. The dsp hold release reaches its 7,313 reset inputs in 6.46 to 6.71 ns. The image uses 64,773 logic cells (77.4 %), 61,439 flip-flops (73.5 %), 204 EBRs and 136 multipliers.

## Checks

On the image with both changes: `top-ci`, `top-eth-tx-reset`, `top-eth-tx-hold`, `top-data-links`, `top-snapshot-residual`, `frontend-dev`, `subtractor-unit`, `mac-unit`, `linklayer-dev`, `planted-faults`, `synth-pack`, `lint` and `generated` passed. After the revert (tree of b0b46d9): `top-ci`, `synth-pack` (61,438 flip-flops, 31,548 LUT4s), `mac-unit`, `linklayer-dev` and `lint` passed. The other checks were not repeated there, because the revert restores the MAC of b108629.

## What this does not show

- The branch as committed (the copies without the registered send start) was not placed and routed. Its figures on every clock move with placement and are not known.
- No clock keeps the margin of a third. dsp is held by the pass 3 block engine of link 2 on every seed, at 10.6 to 11.8 ns, and a cheap fix for it was not found. Its normalization, division step and signed quotient each fill one cycle of the block sequencer, and a register stage there changes the sequence.
- The copies were not timed out of context.
- The gain of the estimators and the remodulator buffer write is attributed to the copies from the arrivals above and was not traced path by path.

## Decision

The copies were taken out again before release 1.0, because the one routed image that holds them moved dsp by -1.27 to +5.40 MHz over the four seeds, within the spread between seeds, and the form that would ship (copies without the registered send start) was never routed. Release 1.0 leaves the correction and the subtractors as they were at b108629, and the copies remain in the history (4f51105) for the grade 7 work.

