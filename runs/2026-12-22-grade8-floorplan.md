# Grade 8 with a hard-block floorplan

The whole image now meets every clock on grade 8 with the committed seed. Three changes did it:

1. The deframer registers each pass-3 symbol record at its input (commit 0948476). The failing dsp path of the earlier record ran from a pass-3 demodulator through six LUT levels of the deframer's frame-complete logic.
2. The frame buffer has a second read register in the fabric and the MAC fetches one cycle earlier (same commit). The failing eth_tx path ran from an EBR output without its register across the die into the MAC.
3. Every EBR and multiplier is bound next to its unit's anchor before placement (`flow/floorplan.py`, `constraints/floorplan.csv`, commit 0631d5f), and placement and routing are timing-driven again (commit 2ae5e0f). Left alone, the placer scattered a demodulator's hard blocks over all seven hard-block rows.

## Runs

nextpnr-ecp5 0.11.1, grade 8, static placer, router1, the LPF of the flow. "HPWL" is the placer's wirelength after legalisation. All rows after the first use the RTL of commit 0948476 (the netlists of the `make pnr` runs and of the trial tree are the same synthesis, and a trial and a `make pnr` run with the same seed and settings gave the same wirelength and the same routed figures).

| Run | Timing drive | HPWL | Routed in | dsp | eth_tx | capture | eth_rx | ctrl | Result |
|---|---|---|---|---|---|---|---|---|---|
| Trial, netlist of commit 3ff58ef, floorplan, seed 2 | off | 665,000 | 2,220 s | 50.02 | 92.40 | 106.33 | 138.10 | 79.57 | fails dsp, eth_tx, capture |
| `make pnr` at 0631d5f, seed 1 | off | 670,709 | 1,560 s | 76.95 | 130.11 | 138.20 | 128.30 | 96.73 | fails dsp |
| Trial, seed 2 | off | 674,813 | 1,077 s | 78.17 | 129.13 | 148.06 | 156.69 | 95.10 | fails dsp |
| Trial, seed 1 | on | 742,548 | 1,790 s | 84.67 | 154.37 | 162.00 | 136.35 | 103.62 | every clock met |
| Trial, seed 2 | on | 729,286 | 1,722 s | 87.90 | 147.15 | 175.47 | 123.02 | 101.52 | fails eth_rx |
| `make pnr` at 2ae5e0f, seed 1 | on | 742,548 | 1,639 s | 84.67 | 154.37 | 162.00 | 136.35 | 103.62 | every clock met, every check passes |
| Trial, seed 3 | on | 729,284 | 1,592 s | 87.70 | 160.23 | 162.65 | 126.10 | 107.31 | every clock met |
| Trial, seed 4 | on | 726,032 | 1,513 s | 91.52 | 150.72 | 180.05 | 127.45 | 103.78 | every clock met |

Frequencies in MHz. The targets are 80 (dsp), 125 (eth_tx and eth_rx), 120 (capture) and 50 MHz (ctrl); the eth_txc copy drives only its output register. The first row's figures were read from that trial's log in an earlier session on another machine and its files are gone; the run at 3ff58ef without the floorplan placed at 838,000 to 859,000 and had 115,000 arcs left after 1,725 s of routing when that machine was replaced. The earlier record (*Grade 8 routing with router1*) routed the netlist of commit 5d2c2e3 without a floorplan in 6,160 s, at dsp 58.35 and eth_tx 109.52 MHz.

Without a floorplan, timing drive had left router1 unfinished after more than three hours on every seed. With the hard blocks bound, the timing-driven placement routes in under half an hour.

## The image

62,763 of 83,640 logic cells (75.0 %), 57,743 flip-flops (69.0 %), 205 of 208 EBRs, 136 of 156 multipliers, 32 I/O pins (16 with IOLOGIC), 2 PLLs and 7 global buffers.

For the `make pnr` run at 2ae5e0f, from a clean checkout (`make pnr` printed `pnr grade 8 seed 1: nextpnr 0, ecppack 0, timing 0, crossings 0`):

- nextpnr exited 0 without `--timing-allow-fail` or `--lpf-allow-unconstrained`; routing took 1,639 s, with three other place-and-route runs on the machine.
- `ecppack --compress` wrote a 1.9 MB bitstream.
- `flow/check_timing.py` found every clock at or above its target and no hold violation line.
- `flow/check_crossings.py` found all 27 rows of `constraints/crossings.csv` on 611 crossing endpoints, each within its bound; the closest are the misalign and late counts (7.07 ns against 20 ns), the eth_tx reset release (3.39 ns against 8 ns) and the sample FIFO writer hold on a dsp reset (3.24 ns against 8.33 ns).

For the trials of seeds 3 and 4, `flow/check_timing.py` and `flow/check_crossings.py` were run on their reports afterwards and passed; their bitstreams were not packed.

## Worst paths, seed 1 with timing drive

| Clock | Path (`make pnr` at 2ae5e0f, same as the seed 1 trial) | Delay |
|---|---|---|
| dsp | link 3 estimator, `index_e` to `frame_slot`, 21 logic cells, 9.30 ns of routing across (72,55), (95,83) and (114,57) | 11.81 ns of 12.50 |
| eth_tx | flush state to the MAC's send start | 6.48 ns of 8.00 |
| eth_rx | RGMII receive data to the ARP receiver's `checked` enable, six LUT levels | 7.33 ns of 8.00 |
| capture | FCO history to the word-alignment state | 6.17 ns of 8.33 |
| ctrl | counter EBR output (4.10 ns without its output register) to the eth_rx reset request | 9.65 ns of 20.00 |

```
Info: Critical path report for clock '$glbnet$clk_dsp' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_core.g_link[3].u_estimator.index_e_TRELLIS_FF_Q.Q
Info:    routing  2.70  5.26 Net u_core.g_link[3].u_estimator.launching_LUT4_C_Z[2] (72,55) -> (95,83)
Info:    routing  2.28  7.72 Net u_core.g_link[3].u_estimator.accept_q_LUT4_D_1_Z[1] (95,83) -> (114,57)
Info:    routing  2.34 10.23 Net u_core.g_link[3].u_estimator.lost_..._LUT4_B_Z[3] (114,57) -> (100,85)
Info:      setup  0.00 11.81 Source u_core.g_link[3].u_estimator.frame_slot_TRELLIS_FF_Q.DI
```

Without timing drive (seed 1) the worst dsp path ran from the stage 2 subtractor's `out_index` into the link 3 pass-3 demodulator's `instant` register, 12.99 ns.

## What this does not show

- Margins are thin: dsp is 5.8 % above its target on seed 1, eth_rx 9.1 %. Seed 2 with the same flow misses eth_rx at 123.02 MHz (8.13 ns, RGMII receive data to the ARP receiver's `mac_byte` enable), while seeds 3 and 4 meet every clock (eth_rx 126.10 and 127.45 MHz, 0.9 % and 2.0 % of margin). The committed seed and two of the three others pass, which meets the release rule of one of three, but eth_rx has the least margin of any clock on every seed but seed 1.
- The anchors were written by hand from the unit list and the hard-block rows, and were tried once; the link 3 estimator's worst path still crosses 40 tiles.
- The floorplan script prints how far each hard cell landed from its anchor on the standard output, which the flow discards; the figure is not in the log.
- No timing-driven run without the floorplan has been routed on this RTL, so the share of the gain due to the RTL changes alone is not measured.
- The figures are nextpnr's own timing analysis. No board has run the bitstream.

## Checks that the floorplan script fails

With the `u_host` row removed from a copy of the table (`FLOORPLAN_CSV`), nextpnr stopped before placement with "hard cells have no anchor in the floorplan table" and exit 125 (run on the synthesis of the trial tree).

Picture of the placement of the `make pnr` run at 2ae5e0f: `runs/2026-12-22-grade8-floorplan-placement.png`.
