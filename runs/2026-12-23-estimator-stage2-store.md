# Estimator stage 2 store out of block RAM

On seed 1 of the grade 8 image at commit e41b9fa the worst dsp path started at the link 0 estimator's stage 2 parameter store, an EBR read without its output register (4.10 ns clock to output), and crossed 3.90 ns of routing from (10,82) to (34,28) into the stage 2 remodulator's frequency adder, 10.69 ns of the 12.50 ns period (run record *Grade 8 eth_rx margin: ARP receiver byte flags*). The store holds eight records of 103 bits, so we moved it to distributed RAM and read it into fabric registers. Its read already had one register after the RAM, so the records keep their content and cycle and no timing of the microcode changes. The same change frees the snapshot's block RAMs, three per estimator.

We checked the netlist of one estimator for the driver of every output bit. Before the change 111 bits of `param` came straight from a DP16KD. After it every bit of `param` and `assist` comes from a TRELLIS_FF or is constant. `acquired` is a LUT on the state register, as before. The other two EBR groups (program ROM and measurement payloads) feed only the unit's own logic.

## Figures

One estimator, `make -C tb/dev/estimator synth pnr` (Yosys with `FSIC_FUSED_CARRY`, `synth_ecp5 -nowidelut`, nextpnr out of context at 107 MHz, seeds 1 to 3):

| Commit | Logic cells | Flip-flops | EBRs | Multipliers | Fmax, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| 92091f7 (before) | 3,396 | 2,498 | 8 | 2 | 138.97, 136.87, 136.18 |
| 89e527f (store in distributed RAM) | 3,553 | 2,601 | 5 | 2 | 133.48, 138.12, 128.45 |
| 379d349 (and the amplitude scale) | 3,542 | 2,601 | 5 | 2 | 127.39, 136.78, 133.16 |
| 8713072 (scale choice registered) | 3,558 | 2,603 | 5 | 2 | 135.34, 130.75, 132.45 |

The store is on none of the critical paths after the move. At 379d349 the slowest path of seed 1 ran from `frame_slot` through the choice of amplitude scale and the multiplier (7.85 ns), so the choice is now registered. The critical paths of the last row end in the sequencer's adder (seeds 1 and 2) and in the block timing (seed 3).

Whole image, `python3 flow/run_checks.py --only synth-pack` (passed, 731 s at 89e527f, 647 s at 379d349 and 713 s at 8713072):

| Commit | Logic cells | Flip-flops | EBRs | Multipliers |
|---|---|---|---|---|
| e41b9fa (README figure) | 62,746 | 57,760 | 205 | 136 |
| 89e527f | 63,385 | 58,152 | 193 | 136 |
| 379d349 | 63,376 | 58,152 | 193 | 136 |
| 8713072 | 63,379 | 58,158 | 193 | 136 |

The image figures between e41b9fa and 89e527f also contain other commits (the README's figures come from that place-and-route run).

## Checks

`make -C tb/dev/estimator test` and `test-fused` (10 passed each, every record equal), `make -C tb/unit/estimator test` (16 passed), `python3 flow/run_checks.py --only lint generated docs estimator-unit` (passed).

## Not run

Whole-image place and route. Whether the dsp worst path of the routed image moves elsewhere, and by how much the dsp margin grows, is not measured.
