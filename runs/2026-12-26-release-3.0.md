# Release checks at 0affc82

`make -f flow/release.mk release` ran on a clean clone of 0affc82 with an empty HOME, from 06:04. The commit holds the three RTL mends (shadow copies after a domain reset, acquisition under a delay rate, the registered acquired flag), the Doppler-rate tracking, the estimator's registered operand selects, the smaller remodulator re-alignment, the carry-input map of synthesis and the binding of the deframer EBR output registers before placement (`runs/2026-12-26-legalisation-stall.md`). The RTL is that of 20c63a2, and the netlist packs into the same 69,452 logic cells. From 07:22 to 08:02 a CI run on a clean clone of e1ea0ad shared the machine (71 passed, 0 failed, 2,369 s).

| Step | Result | Time |
|---|---|---|
| Synthesis | 33,085 LUT4, 14,694 CCU2C, 65,676 flip-flops, 204 DP16KD, 136 MULT18X18D; the carry-input map rewrote 7,486 cells and 18,090 inputs, each equal to its original, and its self-test caught the corrupted table; after packing 69,452 of 83,640 logic cells (83.0 %) | 1,050 s |
| Gate-level netlist in Verilator | built | 1,661 s |
| Pins and I/O standards in the netlist | 32 pins against CABGA554 and the release 1.0 pinout, 0 problems | 2 s |
| Netlist smoke test | 77 records, 0 differ, two datagrams with the model's payloads (frame counts 86 and 87) | 1,502 s |
| Four-state runs | after reset 20,435 ctrl and 51,004 eth_tx edges, 0 unknown samples; through a datagram 21,961 ctrl and 54,821 eth_tx edges, 0 unknown samples, one 290-byte frame equal to the RTL's; both self-tests caught their fault | 3,678 s |
| Line coverage, 90 % per RTL folder | 96.3 % (mac, remod) to 100 % (common, subtractor, top); estimator 97.2 % | 2,325 s |
| Full-length rates | every rate within its tolerance, 74.3751 Mb/s of payload | 1,756 s |
| Place and route, 4 seeds of grades 7 and 8 | below | |

## Place and route

`flow/pnr.sh` through `flow/release/pnr.sh`, eight runs side by side, nextpnr-ecp5 0.11.1 with the static placer and router1. Every seed passed the static placer's final legalisation. Router time is nextpnr's own figure, and wall time counts from the step's start, placement included. The clocks are the routed figures of `timing.txt` (required: dsp 80, eth_tx 125, capture 120, eth_rx 125, ctrl 50 MHz).

| Seed | Router1 | Wall | dsp | eth_tx | capture | eth_rx | ctrl | Hold lines | Result |
|---|---|---|---|---|---|---|---|---|---|
| Grade 7 seed 1 (committed) | 7,971 s | 9,986 s | 85.04 | 146.05 | 151.40 | 143.33 | 87.29 | 0 | met |
| Grade 7 seed 2 | 7,121 s | 9,334 s | 83.42 | 162.21 | 155.30 | 137.76 | 93.44 | 0 | met |
| Grade 7 seed 3 | 6,524 s | 8,529 s | 89.49 | 141.80 | 153.05 | 146.13 | 94.65 | 0 | met |
| Grade 7 seed 4 | 10,866 arcs left at 12,359 s | 14,401 s | - | - | - | - | - | - | not met: nextpnr stopped at its 14,400 s limit in router1 |
| Grade 8 seed 1 (committed) | 6,442 s | 8,450 s | 100.47 | 169.98 | 184.50 | 156.54 | 103.51 | 0 | met |
| Grade 8 seed 2 | 7,213 s | 9,208 s | 95.75 | 175.22 | 158.05 | 151.65 | 99.11 | 0 | met |
| Grade 8 seed 3 | 9,343 s | 11,218 s | 93.88 | 180.18 | 171.88 | 173.76 | 104.37 | 0 | met |
| Grade 8 seed 4 | 8,082 s | 9,985 s | 100.04 | 172.47 | 164.72 | 158.73 | 99.99 | 0 | met |

"Met" means nextpnr ended normally, every clock met, no hold line, the crossing check (678 endpoints, 0 problems) and the capture budget (slack 1.983 ns) passed, and the bitstream was packed. The release rule (the committed seed and at least one other of each grade) is met on both grades. The grade 7 step still fails: `flow/release/pnr.sh` runs the routed-pin check on every seed, and seed 4 left no configuration to read. The three grade 7 seeds that met and all four of grade 8 passed it (32 ports each, 0 problems). The summary (`build/release/summary.md`) reads "1 of 9 steps failed", and the grade 7 log ends with `check_routed_pins: build/pnr/grade7_seed4/fusilier.config is missing`. The whole run took 258 minutes, to 10:22.

Grade 7 seed 4 kept about 9,400 to 12,200 unrouted arcs from 8,500 s of router time on. Steps of 1,000 iterations took up to 709 s there, against 5 to 15 s before, and the count rose to 12,200 before it fell to 10,866 at the last reading. The clock figures in its summary (dsp 62.84, eth_tx 115.05, eth_rx 115.26 MHz) are the placer's estimates printed before routing, since routing never completed, and are not routed figures. Which nets it kept ripping up was not read.

The worst dsp path of grade 7 seed 1 runs from the re-alignment's `first` register of a stage 1 remodulator through its control adder to the write enable of its buffer EBR, 11.76 ns with 8.50 ns of routing. The placement of grade 7 seed 1 is in `runs/2026-12-26-release-3.0-grade7-seed1-placement.png` (demodulators red, remodulators blue, estimators orange).

Router1 took 6,442 to 9,343 s on the seeds that finished, against 4,595 to 6,958 s for the same netlist before the registers were bound (`runs/2026-12-26-routing-congestion.md`). The placements differ and so did the load on the machine, so the two sets are not paired.

## Against release 2.0

Release 2.0 (commit 61ae8c6, 78.5 % of the logic cells) met on all eight seeds with dsp 82.71 to 91.11 MHz on grade 7 and 97.78 to 104.82 MHz on grade 8 (`runs/2026-12-24-release-2.0-one-run.md`). This run, at 83.0 %, gives dsp 83.42 to 89.49 MHz on the grade 7 seeds that finished and 93.88 to 100.47 MHz on grade 8. Neither keeps the third of margin that the units get out of context.
