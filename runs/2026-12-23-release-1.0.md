# Release 1.0 run

Release 1.0 is the grade 8 image at commit 8cce64d. The release target ran once on a clean clone of that commit, with an empty HOME and a fresh `build/` inside the clone, and every step ran from its own inputs.

Command: `env -i HOME=<empty> PATH=$PATH make -f flow/release.mk release`, started at 08:15:57 UTC. CI (`.ci/run`) ran on a second clean clone of the same commit during the first half hour and passed 47 of 47 checks in 29 minutes 29 seconds.

## Steps

| Step | Result | Time |
|---|---|---|
| Synthesis | pass | 511 s |
| Gate-level netlist, Verilator model and flat netlist | pass | 1,466 s |
| Place and route, committed seed and three others | pass | 4,481 s |
| Pins and I/O standards | pass | 1 s |
| Netlist smoke test against the RTL | pass | 47 s |
| Four-state run after reset | pass | 1,693 s |
| Line coverage, 90 % per RTL folder | pass | 2,160 s |
| Full-length rates | pass | 1,807 s |

The whole target took 83 minutes 12 seconds and printed "Every step passed." The steps after synthesis ran side by side.

## Place and route

`flow/release/pnr.sh` ran `make pnr-seeds` on seeds 1 (committed), 2, 3 and 4 with the hard-block floorplan, the timing-driven static placer and router1, grade 8, and no allow-fail or allow-unconstrained option. Frequencies in MHz.

| Seed | dsp (80) | eth_tx (125) | capture (120) | eth_rx (125) | ctrl (50) | Router1 | Result |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 85.59 | 146.58 | 178.76 | 164.93 | 107.75 | 2,853 s | met |
| 2 | 89.58 | 146.22 | 170.56 | 172.18 | 104.35 | 3,246 s | met |
| 3 | 87.02 | 143.93 | 169.58 | 169.92 | 97.06 | 3,126 s | met |
| 4 | 88.53 | 137.53 | 173.40 | 163.35 | 109.83 | 2,211 s | met |

`collect_pnr.py`: "Committed seed 1 met, 3 of 3 other seeds met, release requirement met." Every seed printed `nextpnr 0, ecppack 0, timing 0, crossings 0` with `hold: 0 violation lines`, all 37 crossing and reset fan-out rows within their bounds on 662 endpoints, a packed bitstream, and 32 ports on their pins with their I/O types in the routed configuration. The rows closest to their bounds on seed 1:

```
misalign and late counts           16 endpoints, worst   8.06 ns, bound  20.00 ns
dsp hold release                 7302 endpoints on 32 nets, worst   6.70 ns, bound  12.50 ns
dsp reset fan-out                 334 endpoints on 1 nets, worst   5.58 ns, bound  12.50 ns
eth_tx reset and hold fan-out     282 endpoints on 2 nets, worst   4.27 ns, bound   8.00 ns
eth_tx reset release                2 endpoints, worst   4.71 ns, bound   8.00 ns
```

The dsp hold release reaches its 7,302 reset inputs in 6.40 to 7.30 ns over the four seeds, and the new eth_tx hold with the eth_tx reset reaches 282 inputs in 3.95 to 4.91 ns.

Seed 1 uses 64,875 of 83,640 logic cells (77.6 %), 61,046 flip-flops (73.0 %), 648 distributed RAM write cells, 204 of 208 EBRs, 136 of 156 multipliers and 32 of 365 I/O. Against b108629 the eth_tx hold adds 3 flip-flops, and the packed image has 122 more logic cells. The placement picture of seed 1 is `runs/2026-12-23-release-1.0-placement.png`.

Against the four seeds of b108629 dsp moved from 84.49 to 91.01 MHz to 85.59 to 89.58 MHz, and no clock keeps the one-third margin that the units get out of context.

## What the other steps showed

- Synthesis: `synth_ecp5 -nowidelut` gave 31,652 LUT4, 13,332 CCU2C, 61,046 TRELLIS_FF, 204 DP16KD and 136 MULT18X18D.
- Pins: 32 port bits of the gate-level netlist, each with one LOCATE and one IOBUF with an I/O type, and `tools/gen_pinout.py --check` passed against the Trellis database.
- Netlist smoke test: the cell-level netlist in Verilator built in 1,466 s with the flat netlist for the pin check, and the comparison found 42 records equal, 16 of them snapshot words of the composite and of the stage 1 residual of link 0, which the harness also requires to be consecutive samples of the ADC stimulus (`READ 2000 01daff90` in both runs). RTL build 42 s, RTL run 5 s, netlist run 30 s.
- Four-state run: the cell-level netlist in Icarus with the four-state cell models, 180 us from power-on. ctrl was released at 0.350 us, eth_rx at 0.380 us, eth_tx at 0.682 us, capture at 101.002 us and dsp at 106.144 us. `FOURSTATE 17970 ctrl and 44842 eth_tx edges checked, 0 unknown samples`. The self-test with IRQ_N, RGMII_TX_CTL and SPI_MOSI forced to X reported all three and read SCRATCH back as `a5Xxxf96`. The cell models matched the Yosys models on 4,000 output lines.
- Line coverage, lines hit of lines counted:

| Folder | Lines | Coverage |
|---|---|---|
| common | 37 of 37 | 100.0 % |
| deframer | 204 of 205 | 99.5 % |
| demod | 435 of 437 | 99.5 % |
| estimator | 535 of 550 | 97.3 % |
| frontend | 170 of 172 | 98.8 % |
| host | 704 of 712 | 98.9 % |
| mac | 328 of 342 | 95.9 % |
| remod | 248 of 260 | 95.4 % |
| subtractor | 98 of 98 | 100.0 % |
| top | 31 of 31 | 100.0 % |

  The two listed misses of the front-end unit testbench ran as listed misses and their coverage was merged.
- Rates: all four links locked in pass 3 at 4.85, 9.75, 14.70 and 19.64 ms. Over the window from 20.87 ms, 8,731 us long, the DCO words, front-end samples and composite samples ran at 40 Msps, every pass of every link at 10 Msym/s (9.99989 to 10.0001), each link sent 14 datagrams of 1,502 byte times with 1,428 payload bytes, 1,627.61 datagrams and 18.5938 Mb/s of payload per second, and the four links 6,510.43 datagrams and 74.3751 Mb/s per second. The testbench passed 1,049 checks.

## Not checked

- The Verilator netlist run is two-state, without delays or the cells' specify blocks. Neither netlist run tracks a link, so the pulse ROMs and the RGMII and MDIO traffic are not exercised in the netlist.
- The rate run is in pilot-only mode, where every datagram has status 0x03. No data scenario locks all four links.
- `release-smoke-evidence` is not part of the release target and was not rerun on this commit; it last failed as required on a netlist with one LUT inverted at commit ed7b7cb (`runs/2026-12-23-netlist-smoke.md`).
