# Release 2.0 in one run

The first release 2.0 run (25b3743, `runs/2026-12-24-release-2.0.md`) failed its coverage step, and grade 7 eth_tx missed on seed 3. Two changes went in after it: the deframer EBR output rule of the pre-place script (`runs/2026-12-24-deframer-ebr-output-registers.md`) and the four-state run through a datagram (`runs/2026-12-24-four-state-datagram.md`). Neither changes the RTL, and synthesis gave the same netlist as before (md5 f43bee3af2d4be90631484c6e406f96d).

`make -f flow/release.mk release` then ran on a clean clone of 61ae8c6 with an empty HOME (`env -i HOME=<empty> PATH=$PATH`), once, from start to end. Every step passed, in 111 minutes 21 seconds, and every seed of both grades met every clock.

## Steps

| Step | Result |
|---|---|
| Synthesis | pass, 805 s; 65,664 logic cells, 62,467 flip-flops, 204 EBRs, 136 multipliers |
| Gate-level netlist and its Verilator model | pass, 1,536 s |
| Place and route, grade 7, four seeds | pass, 5,076 s; all four met |
| Place and route, grade 8, four seeds | pass, 5,876 s; all four met |
| Pins and I/O standards | pass, 2 s; 32 port bits on their release 1.0 balls |
| Netlist smoke test | pass, 1,745 s; 77 records equal, two datagrams with the model's payloads, an ARP reply and an MDIO read |
| Four-state runs | pass, 3,287 s; the run after reset (204.7 us, ARP reply, MDIO read) and the datagram run (one 290-byte datagram equal to the RTL's, 21,959 ctrl and 54,815 eth_tx edges, no X or Z), both self-tests caught |
| Line coverage, 90 % per RTL folder | pass, 2,211 s; 95.4 % (remod) to 100 % |
| Full-length rates | pass, 1,584 s |

## Place and route

| Clock (MHz) | Grade 7 seeds 1 (committed), 2, 3, 4 | Grade 8 seeds 1 (committed), 2, 3, 4 |
|---|---|---|
| dsp, 80 | 91.11, 84.09, 82.71, 88.24 | 104.82, 101.62, 100.72, 97.78 |
| eth_tx, 125 | 155.67, 143.76, 147.84, 142.76 | 168.92, 185.70, 187.86, 160.77 |
| capture, 120 | 143.45, 142.17, 141.90, 123.72 | 175.84, 160.62, 168.95, 179.08 |
| eth_rx, 125 | 126.37, 132.86, 138.54, 142.29 | 161.52, 159.08, 156.62, 149.16 |
| ctrl, 50 | 90.08, 89.33, 85.83, 91.98 | 100.84, 111.76, 99.71, 106.32 |
| Router1 | 3,564, 3,706, 3,151, 3,582 s | 4,223, 3,600, 3,661, 4,513 s |

On all eight seeds hold shows no violation, the 38 crossing and reset fan-out rows are within their routed bounds, the capture budget holds with 1.983 ns of slack, the 32 ports sit on their pins with their I/O types, and the bitstream packs. nextpnr's standard output now reaches `nextpnr.out`. Up to 2a07328 `flow/pnr.sh` sent it, with the floorplan script's messages, to /dev/null, so the runs of that commit have no record of them. The new file shows `floorplan: 32 EBR output registers kept within 3 tiles of their EBR` on every seed.

The grade 7 figures equal those of the trial runs of the EBR output rule, as they must for the same netlist, script and seed. On grade 8 the rule raised eth_tx on every seed (from 161.21, 136.99, 160.41 and 161.34 MHz in the first release 2.0 run) and left dsp within 3.7 MHz of its earlier figures (105.64, 98.54, 103.73, 101.41). The worst grade 8 dsp paths are the estimator's program step into its accumulator (9.54 ns, seed 1), the pass 3 block engines (9.84 and 9.93 ns) and a remodulator's symbol registers (10.23 ns, seed 4), most of it routing. No clock keeps a third of margin on any seed of either grade.

The grade 7 placement of seed 1 is in `runs/2026-12-24-release-2.0-one-run-grade7-placement.png`.

## Other runs on the way

- A release run on a clean clone of 2a07328, which has the RTL and flow of the first release 2.0 run, reproduced that run's grade 7 figures exactly and passed synthesis, the netlist, pins, smoke test, four-state run, coverage and rates. Its grade 8 step timed out at 10,800 s with seed 2 still routing after more than 146 minutes of router1, because the machine also ran the trial runs of the EBR rule, this release run and CI (load average 14 to 40). The time-out left that nextpnr running, since the inner time limit of `flow/pnr.sh` put nextpnr in a process group of its own. Since aefc3f5 that limit runs in the foreground, so a timed-out step stops nextpnr, and the release place-and-route steps have 15,000 s, above the 14,400 s that each nextpnr run gets. This was tried on a stand-in command and not on a place-and-route run.
- CI on a clean clone of 61ae8c6 with an empty HOME passed 60 of 60 checks in 34 minutes 49 seconds, beside this release run's place and route (load average 9 to 35).
