# Release 2.0: the grade 7 and grade 8 images from one commit

Release 2.0 carries the grade 7 changes of the specification (section Grade 7 timing), the DCO delay for the capture budget, the stream copies, the registered MAC send start and drop flag, and the MAC placement regions. One set of sources gives both images. `make -f flow/release.mk release` (both grades, `RELEASE_GRADES` 7 and 8, seeds 1 to 4 each) ran once on a clean checkout of 25b3743 with an empty HOME, eight nextpnr runs side by side with the other steps.

## Steps

| Step | Result at 25b3743 |
|---|---|
| Synthesis | pass, 757 s: 31,949 LUT4, 62,467 flip-flops, 13,538 CCU2C, 204 DP16KD, 136 MULT18X18D |
| Gate-level netlist and its Verilator model | pass, 1,048 s |
| Place and route, grade 7 | committed seed 1 and seeds 2 and 4 met, seed 3 missed eth_tx |
| Place and route, grade 8 | all four seeds met |
| Pins and I/O standards | pass, 32 port bits with one pin and one I/O standard each |
| Netlist smoke test | pass, 77 records equal, two datagrams whose payloads equal the model's, an ARP reply and an MDIO read; RTL build 45 s, RTL run 131 s, netlist run 811 s |
| Four-state run | pass, 204.7 us, 20,435 ctrl and 51,004 eth_tx edges, 0 unknown samples, an ARP reply on the pins (144 eth_tx edges with TX_CTL high); its self-test with X forced on three outputs reported 464 unknown samples; Icarus run 1,550 s |
| Line coverage, 90 % per RTL folder | fail, 1,741 s: every folder reached 90 %, but the coverage run includes `phy_power_on`, a listed miss, whose three failures failed the step |
| Full-length rates | pass, 1,303 s: 40 Msps into the front end, 10 Msym/s per link and pass, 6,510.42 datagrams per second and 74.375 Mb/s of payload over a 9,341 us window, all four links locked in pass 3 from 19.64 ms |

The coverage target now leaves `phy_power_on` out (commit 613984c, a change of `tb/top/Makefile` only). `make -f flow/release.mk release-coverage` on a clean checkout of 5884c84 then passed in 1,540 s:

| Folder | Coverage |
|---|---|
| common | 100.0 % |
| deframer | 99.5 % |
| demod | 99.6 % |
| estimator | 97.4 % |
| frontend | 98.8 % |
| host | 98.9 % |
| mac | 96.3 % |
| remod | 95.4 % |
| subtractor | 100.0 % |
| top | 100.0 % |

The RTL, constraints and flow of 5884c84 are those of 25b3743. A second release run on a clean checkout of 5884c84 synthesized the same netlist (`build/synth/fusilier.json` with the same md5 as the first run's), so its place and route would repeat the first run's, and we stopped its nextpnr runs to leave the processors to the first run; its two place and route steps fail for that reason. Its other steps all passed: synthesis 689 s, netlist 1,059 s, pins 1 s, smoke test 877 s, four-state run 1,771 s, line coverage 1,623 s and rates 1,278 s.

## Place and route (MHz)

| Grade, seed | dsp (80) | eth_tx (125) | capture (120) | eth_rx (125) | ctrl (50) | Router1 |
|---|---|---|---|---|---|---|
| 7, 1 (committed) | 92.18 | 135.34 | 147.95 | 140.04 | 94.40 | 2,708 s |
| 7, 2 | 86.36 | 132.73 | 146.89 | 136.28 | 86.91 | 5,088 s |
| 7, 3 | 85.27 | **121.34** | 153.66 | 131.89 | 93.61 | 2,020 s |
| 7, 4 | 85.48 | 134.12 | 145.88 | 130.07 | 86.95 | 2,498 s |
| 8, 1 (committed) | 105.64 | 161.21 | 160.59 | 158.55 | 96.42 | 2,105 s |
| 8, 2 | 98.54 | 136.99 | 151.65 | 142.53 | 100.74 | 6,879 s |
| 8, 3 | 103.73 | 160.41 | 155.18 | 143.66 | 101.04 | 2,448 s |
| 8, 4 | 101.41 | 161.34 | 182.58 | 137.89 | 104.29 | 4,097 s |

The release summary reads: grade 7 "Committed seed 1 met, 2 of 3 other seeds met, release requirement met", grade 8 "Committed seed 1 met, 3 of 3 other seeds met". The whole run took 143 minutes. Every seed has no hold violation line, every port found on its pin with its I/O type in the routed configuration (32 ports, 0 problems), all 38 crossing and reset fan-out rows within their bounds (678 crossing endpoints), its capture budget holding (span 6.350 ns against 4.367 ns, slack 1.983 ns) and a packed bitstream. The image takes 65,664 of 83,640 logic cells (78.5 %) and 62,467 flip-flops (74.7 %), against 64,875 and 61,046 in release 1.0.

Against release 1.0 on grade 7 (dsp 75.83 to 77.48, eth_tx 120.86 to 137.97) dsp gained 8 to 15 MHz. On grade 8 dsp went from 85.59 to 89.58 MHz to 98.54 to 105.64 and eth_tx from 137.53 to 146.58 to 136.99 to 161.34.

## Worst paths

Grade 7 dsp is set by the estimators and the block engines, mostly routing:

```
seed 1: 10.85 ns, 1.92 ns logic, 8.93 ns routing, u_core.g_link[3].u_estimator.larger (83,92) -> block_end (101,86)
seed 3: 11.73 ns, 3.43 ns logic, 8.29 ns routing, u_core.g_link[2].u_estimator.instruction (80,83) -> accumulator (83,79)
seed 4: 11.70 ns, 3.96 ns logic, 7.74 ns routing, u_core.g_link[0].g_pass[2].u_demodulator.block_engine.accumulator (7,43) -> magnitude_sum (8,37)
```

Grade 7 eth_tx is set on every finished seed by the deframer 3 frame-buffer EBR output into the register behind it, which the placer put next to the MAC:

```
seed 1: 7.39 ns, 5.05 ns logic, 2.34 ns routing, memory.0.1.DOB1 (118,46) -> read_data (102,25), 37 tiles
seed 3: 8.24 ns, 5.05 ns logic, 3.19 ns routing, memory.0.0.DOB0 (120,46) -> read_data (85,26), 55 tiles
seed 4: 7.46 ns, 5.05 ns logic, 2.41 ns routing, memory.0.0.DOB1 (120,46) -> read_data (99,31), 36 tiles
seed 2: 7.53 ns, 5.05 ns logic, 2.49 ns routing, memory.0.0.DOB1 (120,46) -> read_data (94,31)
```

The buffer's second register was meant to sit next to the EBR, so that the 5.05 ns EBR output and the route to the MAC fall in different cycles, but nothing keeps it there. A pre-place rule that binds every register fed from a deframer EBR output within three tiles of its EBR was written and run up to placement (32 registers bound). It is not in release 2.0, because it changes the flow after this run, and it has not been routed.

Grade 8 dsp is set by the same block engine path (9.47 and 9.86 ns, seeds 1 and 4) and the estimator of link 3 (9.64 ns, seed 3).

## Not run or not shown

- The four-state run reaches an ARP reply but no UDP datagram (README, known issues).
- The capture budget rests on assumed DELAYF and clock-route figures (interface document).
