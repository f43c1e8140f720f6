# Whole-image packing baseline on grade 8

The first whole-image synthesis with every unit in place was packed for the LFE5U-85F in CABGA554 before any place and route. It does not fit: the logic cells overflow the device by 42 %, so placement cannot start and no clock figures exist yet. This run decided that the demodulator, estimator and remodulator needed area work before the closure baseline could be routed.

## Run

Commit 41d288b, `make synth` then `make pack` (`flow/synth.sh`: read_slang and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only`). Yosys took 1,839 s of wall time (1,283 s of CPU) and 2.7 GB.

```
Info:               DP16KD:     101/    208    48%
Info:           MULT18X18D:     128/    156    82%
Info:           TRELLIS_FF:   81804/  83640    97%
Info:         TRELLIS_COMB:  119421/  83640   142%
```

Synthesis gave 62,669 LUT4, 19,813 CCU2C, 1,376 TRELLIS_DPR16X4 and 81,804 flip-flops.

## Cause

Out-of-context figures of each unit at the same time (logic cells are LUT4 plus two per CCU2C plus the distributed-RAM cells):

| Unit | Count | Logic cells each | Flip-flops each | Share of the image | Estimate from the requirements, LUTs each |
|---|---|---|---|---|---|
| Link demodulator | 12 | about 4,600 | 3,832 | about 55,000 | 1,800 |
| Estimator | 4 | 9,538 | 4,958 | about 38,000 | 1,500 |
| Remodulator | 8 | 2,028 | 2,993 | about 16,000 | 1,600 |
| Residual subtractor | 2 | 1,370 | 2,356 | about 2,700 | 1,200 |
| Link layer (deframers, descriptor path, MAC) | 1 | about 3,000 | 2,473 | about 3,000 | 5,700 |
| Host interface | 1 | about 1,830 | 2,151 | about 1,800 | 1,500 |
| Front end | 1 | about 1,090 | 719 | about 1,100 | 1,500 |

The demodulators and estimators are three to six times their estimates. The estimates are not targets for the design, but the device is: the image must fit in 83,640 logic cells with room to route.

## Fix that followed

Area rounds on the three largest units, each keeping the unit bit-exact with its model and at or above 107 MHz out of context. Logic cells are nextpnr's TRELLIS_COMB count of the unit placed out of context.

| Unit | First version | Second | Third |
|---|---|---|---|
| Link demodulator | 4,895 | 4,241 | 3,352 |
| Estimator | 9,538 | 9,193 | 7,343 |
| Remodulator | 2,028 | 2,160 | 1,560 |
| Residual subtractor | 1,370 | 1,267 | 842 |

The whole image was packed again after each step, with the same commands:

| Commit | Logic cells | Share | Flip-flops | EBRs | Multipliers |
|---|---|---|---|---|---|
| 41d288b | 119,421 | 142 % | 81,804 | 101 | 128 |
| 5ff5c0f | 105,565 | 126 % | 67,651 | 141 | 128 |
| db19864 | 94,802 | 113 % | 63,289 | 141 | 136 |
| d39071b | 87,474 | 105 % | 64,302 | 165 | 136 |
| f083c5d | 83,888 | 100.3 % | 63,770 | 165 | 136 |

At d39071b synthesis took 1,428 s and gave 39,484 LUT4, 17,718 CCU2C and 760 TRELLIS_DPR16X4. At f083c5d, after a fourth small round on the demodulator (3,226 cells placed) and the estimator (6,835), the image is still 248 cells over the device and, at a routable share of about 85 %, about 12,800 cells over what can be routed. The estimator (four times 7,343) and the demodulator (twelve times 3,352) are still where the excess is; the estimator's sequencer, in which every state has its own adders, is its largest part. The yosys options of synth_lattice were tried on both units alone: `-dff` changed their cell counts by under 1 %, so the flow was left as it is.

## Fifth round

The last round counted what the packer adds. nextpnr-ecp5 0.11 gives every carry chain a feed-in and a feed-out carry cell, even with a constant carry-in and an unused carry-out, and a TRELLIS_DPR16X4 costs 6 logic cells rather than 4. Independent sums were therefore put on shared chains, split by a junction bit (`remod_fused_adder`, parameter `JUNCTION`), and the estimator's sequencer became a microcoded machine on one 44-bit adder with its registers in distributed RAM and its program in an EBR.

| Unit | Before | After | EBRs each |
|---|---|---|---|
| Link demodulator | 3,226 | 2,774 | 7 |
| Estimator | 6,835 | 3,384 | 8 |
| Remodulator | 1,560 | 1,187 | 6 |
| Residual subtractor | 842 | 594 | 16 |

Each unit stays bit-exact with its model and above 107 MHz out of context. A trial synthesis of these versions, before they were committed, packed to 63,538 logic cells (76 %), 57,716 flip-flops and 205 of the 208 EBRs. The figures of the committed image are in the grade 8 place-and-route record of the same day.

## Place and route attempt

At d39071b we also started `flow/pnr.sh build/synth/fusilier.json 8 1 build/pnr/grade8_seed1` (the full-size flow with the committed seed and no allow options), under a 15-minute limit, to see how the placer fails. It packed and started the static placer with these group loads, and was still placing when the limit stopped it:

```
Info:   group COMB pre-spacer utilisation 104.58% (target 70.00%)
Info:   group FF pre-spacer utilisation 76.88% (target 70.00%)
Info:   group RAM pre-spacer utilisation 79.33% (target 70.00%)
Info:   group MUL pre-spacer utilisation 87.18% (target 70.00%)
```

No placement, timing or bitstream came out of it.

## Not checked

No placement, routing, timing, hold or crossing figures exist for the whole image, because packing fails.
