# Release 3.0 run at 11f1a97

`make -f flow/release.mk release` ran on a clean clone of 11f1a97 with an empty HOME, from 12:16. The RTL, the synthesis script and the pre-place script are those of 0affc82, whose release checks failed only their grade 7 place-and-route step (`runs/2026-12-26-release-3.0.md`). Since then the release place-and-route step checks the pins of each seed that left a routed configuration and counts a seed without one as not met, so that the release rule decides the step. Synthesis wrote a netlist byte for byte equal to that of the 0affc82 run (the same MD5), and each of the seven seeds that finished wrote a routed configuration equal to that of the 0affc82 run. From 13:19 to 14:02 a CI run on a clean clone of 11f1a97 shared the machine (72 passed, 0 failed, 2,553 s).

| Step | Result | Time |
|---|---|---|
| Synthesis | 33,085 LUT4, 14,694 CCU2C, 65,676 flip-flops, 204 DP16KD, 136 MULT18X18D; after packing 69,452 of 83,640 logic cells (83.0 %) | 920 s |
| Gate-level netlist in Verilator | built | 1,420 s |
| Pins and I/O standards in the netlist | 32 pins against CABGA554 and the release 1.0 pinout, 0 problems | 2 s |
| Netlist smoke test | 77 records, 0 differ, two datagrams with the model's payloads (frame counts 86 and 87) | 1,199 s |
| Four-state runs | after reset 20,435 ctrl and 51,004 eth_tx edges, 0 unknown samples; through a datagram 21,961 ctrl and 54,821 eth_tx edges, 0 unknown samples, one 290-byte frame equal to the RTL's; both self-tests caught their fault | 2,828 s |
| Line coverage, 90 % per RTL folder | 96.3 % (mac, remod) to 100 % (common, subtractor, top); estimator 97.2 % | 2,097 s |
| Full-length rates | every rate within its tolerance, 74.3751 Mb/s of payload | 1,587 s |
| Place and route, grade 8 | all four seeds met | 11,354 s |
| Place and route, grade 7 | release rule met: seeds 1 to 3 met, seed 4 stopped at its limit in router1 | 14,408 s |

## Place and route

`flow/pnr.sh` through `flow/release/pnr.sh`, eight runs side by side, nextpnr-ecp5 0.11.1 with the static placer and router1. Router time is nextpnr's own figure, and wall time counts from the step's start, placement included. The clocks are the routed figures of `timing.txt` (required: dsp 80, eth_tx 125, capture 120, eth_rx 125, ctrl 50 MHz).

| Seed | Router1 | Wall | dsp | eth_tx | capture | eth_rx | ctrl | Hold lines | Result |
|---|---|---|---|---|---|---|---|---|---|
| Grade 7 seed 1 (committed) | 7,845 s | 9,640 s | 85.04 | 146.05 | 151.40 | 143.33 | 87.29 | 0 | met |
| Grade 7 seed 2 | 7,361 s | 9,188 s | 83.42 | 162.21 | 155.30 | 137.76 | 93.44 | 0 | met |
| Grade 7 seed 3 | 6,881 s | 8,654 s | 89.49 | 141.80 | 153.05 | 146.13 | 94.65 | 0 | met |
| Grade 7 seed 4 | 10,899 arcs left at 12,618 s | 14,400 s | - | - | - | - | - | - | not met: nextpnr stopped at its 14,400 s limit in router1, no routed image |
| Grade 8 seed 1 (committed) | 6,634 s | 8,394 s | 100.47 | 169.98 | 184.50 | 156.54 | 103.51 | 0 | met |
| Grade 8 seed 2 | 7,448 s | 9,197 s | 95.75 | 175.22 | 158.05 | 151.65 | 99.11 | 0 | met |
| Grade 8 seed 3 | 9,741 s | 11,336 s | 93.88 | 180.18 | 171.88 | 173.76 | 104.37 | 0 | met |
| Grade 8 seed 4 | 8,336 s | 10,007 s | 100.04 | 172.47 | 164.72 | 158.73 | 99.99 | 0 | met |

"Met" means nextpnr ended normally, every clock met, no hold line, the crossing check (678 endpoints, 0 problems) and the capture budget (slack 1.983 ns) passed, the bitstream was packed and the routed-pin check found all 32 ports on their pins with their I/O types (0 problems). The release rule (the committed seed and at least one other of each grade) is met on both grades. Grade 7 seed 4 left no routed configuration, so its pins were not checked and it counts as not met (`seed 4: pins not checked (no image)` in the grade 7 summary). The summary (`build/release/summary.md`) reads "Every step passed". The whole run took 255 minutes, to 16:31.

Grade 7 seed 4 stalled in router1 as in the 0affc82 run, at the same iteration counts and arc counts, since the netlist and seed were the same. It had 58,111 arcs left at iteration 708,000 and 11,956 at iteration 1,100,000 in both runs, and 10,899 at iteration 1,114,000 when it was stopped. From iteration 1,091,000 on, a step of 1,000 iterations took up to 758 s, against 4 to 22 s over the 90,000 iterations before. The clock figures in its summary are the placer's estimates from before routing.

## Probe of the grade 7 seed 4 stall

A second run of grade 7 seed 4 on the same netlist, outside the release, gave the same router1 counts at every step we compared (for example 58,111 arcs left at iteration 708,000 in both). At its stall we read the nets through nextpnr's Python with gdb four times, from iteration 1,100,000 to 1,110,000, counting each sink whose bel pin wire was not bound to its net. Every read gave the same 8,854 arcs in 6,096 nets (1,828 of them sinks of the constant-zero net, which has 4,597 sinks and one driver), while router1's own count moved between 10,947 and 12,423. So the read does not follow the router's state, probably because a cell port is not always the bel pin of the same name, and it says nothing about the cause. The stall was not traced further, and the probe was stopped at 15:40.

The placement of grade 7 seed 1 is the one pictured in `runs/2026-12-26-release-3.0-grade7-seed1-placement.png`, since the placement file of this run is equal to that of the 0affc82 run.
