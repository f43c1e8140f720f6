# Release checks at 58ba26b: routing not finished

`make -f flow/release.mk release` ran on a clean clone of 58ba26b with an empty HOME, from 18:37 on an otherwise quiet machine. The commit holds the three RTL mends (shadow copies after a domain reset, acquisition under a delay rate, the registered acquired flag) on top of the Doppler-rate tracking. Every step but place and route passed. Place and route of the four seeds of both grades placed every seed, and router1 had not finished on any seed when the run was stopped at the session's end, so no clock, hold, crossing or capture-budget figure exists for this commit.

An earlier release run on e7fde72 (the shadow and acquired mends without the acquisition change) was stopped in placement, 40 minutes in, to give the machine to the integration checks and to this run. It decided nothing.

| Step | Result | Time |
|---|---|---|
| Synthesis | 33,578 LUT4, 14,850 CCU2C, 65,984 flip-flops, 204 DP16KD, 136 MULT18X18D; after packing 70,349 of 83,640 logic cells (84.1 %) | 818 s |
| Gate-level netlist in Verilator | built | 1,649 s |
| Pins and I/O standards in the netlist | 32 pins against CABGA554 and the release 1.0 pinout | 2 s |
| Netlist smoke test | 77 records, 0 differ, two datagrams with the model's payloads | 1,645 s |
| Four-state runs | after reset 20,435 ctrl and 51,004 eth_tx edges, 0 unknown samples; through a datagram 21,961 ctrl and 54,821 eth_tx edges, 0 unknown samples, one 290-byte frame | 3,380 s |
| Line coverage, 90 % per RTL folder | 96.3 % (mac, remod) to 100 % (common, subtractor, top); estimator 97.2 % | 2,131 s |
| Full-length rates | every rate within 1 % (74.375 Mb/s of payload) | 1,548 s |
| Place and route, 4 seeds of grades 7 and 8 | every seed placed; router1 unfinished | see below |

The placer's dsp estimates were 61.98 to 68.02 MHz on grade 7 and 70.05 to 76.66 MHz on grade 8. Arcs left in router1, by router time:

| Seed | 1,500 s | 3,000 s | 4,500 s | Last reading |
|---|---|---|---|---|
| Grade 7 seed 1 | 173,799 | 104,362 | 66,451 | 42,186 at 6,457 s |
| Grade 7 seed 2 | 184,933 | 107,097 | 72,286 | 39,257 at 6,776 s |
| Grade 7 seed 3 | 184,572 | 107,017 | 73,096 | 45,985 at 6,766 s |
| Grade 7 seed 4 | 197,332 | 139,232 | 93,667 | 53,414 at 6,556 s |
| Grade 8 seed 1 | 170,085 | 102,017 | 64,783 | 38,950 at 6,517 s |
| Grade 8 seed 2 | 169,833 | 107,212 | 73,214 | 43,665 at 6,629 s |
| Grade 8 seed 3 | 160,428 | 101,285 | 68,548 | 37,623 at 6,725 s |
| Grade 8 seed 4 | 163,515 | 96,014 | 59,949 | 30,853 at 6,779 s |

Grade 7 seed 1 went from 245,835 arcs at 665 s of router time to 173,799 at 1,500 s, and the seeds removed about 7,000 arcs per 600 s at the end (the last readings were taken at 21:08), so it would have needed at least another hour. Release 2.0, at 78.5 % of the logic cells, routed every seed in 3,151 to 4,513 s. The rate tree at b9c32b1 (83.7 %) had stopped with 54,000 to 97,000 arcs left at 5,000 to 6,000 s on a loaded machine, and this run on a quiet one is no faster, so load does not explain it. The likely cause is the 5.6 points of logic cells that the Doppler-rate tracking and the acquisition change added, in a die that the placement picture (`runs/2026-12-25-release-3.0-grade7-placement.png`, grade 7 seed 1 before routing) shows full. This was not traced to nets.

Not run: routing to the end, timing, hold, the crossing check with its new combinational-source rule on a routed image, the capture budget, the routed-pin check and the bitstream. The routed image of 58ba26b is therefore not shown on either grade.
