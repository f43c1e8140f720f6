# Snapshot in the image: block RAM moves and packing

The image at e41b9fa used 205 of the 208 EBRs, and the snapshot needs 12 (8,192 x 24 bits). We moved two small memories out of EBRs and then packed the image with the snapshot.

- The remodulator's gain store (four words of 36 bits) went to distributed RAM, one EBR per unit and eight in all.
- The counter bank (64 words of 32 bits) went to distributed RAM, one EBR.

The estimator was left alone. With both moves the image needs exactly 208 EBRs, so it fits with no block to spare.

## Commands

- Remodulator alone: the synthesis and nextpnr commands of `make -C tb/dev/remod ooc`, run by hand for the remodulator on seeds 1 to 3, with the EBR store and with distributed RAM.
- Host interface alone: `make -C tb/dev/host -j2 timing SEEDS="1 2"`.
- Snapshot and counter bank alone: `synth_ecp5 -nowidelut` on each module, then `nextpnr-ecp5 --out-of-context --pack-only`.
- Whole image: `flow/synth_pack.sh` on the RTL of commits 24169f0 and 62141ce.

## Results

| Item | Before | After |
|---|---|---|
| Remodulator COMB cells, out of context | 1,187 | 1,244 |
| Remodulator flip-flops | 2,224 | 2,260 |
| Remodulator EBRs | 6 | 5 |
| Remodulator Fmax, seeds 1 / 2 / 3 (MHz, target 107) | 133.33 / 140.06 / 142.94 (seed 3 from the unit note) | 147.56 / 140.96 / 134.19 |
| Counter bank, packed alone | 1,267 cells, 266 flip-flops, one DP16KD | 1,565 cells, 298 flip-flops |
| Snapshot, packed alone | none | 583 cells, 481 flip-flops, 12 DP16KD |
| Host interface COMB cells, out of context | 1,944 | 2,821 with the snapshot |
| Host interface clk_dsp, seeds 1 / 2 (MHz, target 107) | 237 or better | 164.4 / 162.8 |
| Host interface clk_ctrl, seeds 1 / 2 (MHz, target 67) | 100.4 to 109.0 | 123.3 / 125.0 |
| Whole image logic cells | 62,746 (75.0 %) | 63,844 (76.3 %) |
| Whole image flip-flops | 57,760 | 58,367 |
| Whole image EBRs | 205 of 208 | 208 of 208 |
| Whole image multipliers | 136 of 156 | 136 of 156 |

The whole-image "before" figures are those of seed 1 at e41b9fa in *Grade 8 eth_rx margin: ARP receiver byte flags*. The "after" figures are from the pack report of 62141ce (24169f0 packed to 63,854 cells and 58,343 flip-flops):

```
Info:               DP16KD:     208/    208   100%
Info:           MULT18X18D:     136/    156    87%
Info:           TRELLIS_FF:   58367/  83640    69%
Info:         TRELLIS_COMB:   63844/  83640    76%
Info:         TRELLIS_RAMW:     544/  10455     5%
```

A distributed RAM of 16 x 4 bits packs to about six logic cells, so the gain store costs 57 cells per remodulator (456 in all) and the counter bank 298. As flip-flops with a select, the gain store would have cost 115 LUT4 and 180 flip-flops more than the EBR per unit, so distributed RAM was kept. The snapshot itself takes 525 LUT4 and 481 flip-flops alone. A first version selected all 53 bits of each tap and took 687 LUT4, so the select now carries bits 17:4 of I and Q and takes the index and strobe of a stage from link 0.

## Place and route

`make pnr` (seed 1, flow/pnr.sh as in the earlier grade 8 records) on the netlist of commit 24169f0 met every clock, with no hold violation line and a packed bitstream, and routed in 2,478 s:

| Clock | e41b9fa seed 1 (MHz) | 24169f0 seed 1 (MHz) | Required (MHz) |
|---|---|---|---|
| dsp | 93.53 | 87.87 | 80 |
| eth_tx | 157.23 | 137.99 | 125 |
| capture | 164.20 | 174.70 | 120 |
| eth_rx | 139.33 | 152.14 | 125 |
| ctrl | 104.18 | 117.18 | 50 |

The crossing check failed. All four snapshot rows were found within their bounds (arm 25 endpoints, worst 1.82 ns against 12.5), but four endpoints were unlisted:

```
problem: unlisted crossing $glbnet$clk_dsp -> $glbnet$clk_osc$TRELLIS_IO_IN: net irq_n_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q_DI to irq_n_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q (6.48 ns)
```

These were report bus bits that entered ctrl logic (the id compare and the done update) before any flip-flop, so the packer named the crossing nets after the interrupt cone that they feed, and no row could match them by a stable name. Commit 62141ce copies the report bus into a plain ctrl register first. In its synthesized netlist all 23 report bus bits drive only flip-flop D inputs. The place and route of that commit is in the next section.

The dsp worst path of 24169f0 runs from a stage 2 subtractor valid flag placed at (13,7) across 5.33 ns of routing into the stage 2 remodulator of link 3 at (112,35), which is not in the snapshot. We did not examine whether the full use of the EBR sites moved that flag away from its anchor at (62,34).

## Place and route of 62141ce

`make pnr` (seed 1) printed `nextpnr 0, ecppack 0, timing 0, crossings 0` after 2,364 s of routing. Every clock is met with no hold violation line: dsp 83.20, eth_tx 130.86, capture 175.99, eth_rx 139.04 and ctrl 117.34 MHz. All 31 crossing rows were found within their bounds on 662 endpoints, among them snapshot arm (25 endpoints, worst 1.92 ns of 12.5) and snapshot report (24 endpoints, worst 1.57 ns of 20). The dsp margin fell from 93.53 MHz at e41b9fa to 83.20 MHz. Only seed 1 was run, and the cause of the drop was not examined.

## Not checked here

- The host interface was timed on two seeds instead of four, at 24169f0 before the report copy register (23 flip-flops in ctrl) was added, and out of context its taps are ports, so the route from the subtractors to the snapshot is not timed there.
- With every EBR in use, the floorplan has no free site near any anchor, so EBR placement can move further from its unit than before.
