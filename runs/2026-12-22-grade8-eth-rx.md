# Grade 8 eth_rx margin: ARP receiver byte flags

The grade 8 record before this one (*Grade 8 with a hard-block floorplan*) met every clock on seeds 1, 3 and 4 of commit 2ae5e0f, and seed 2 missed eth_rx at 123.02 MHz. This record reproduces that miss, tries two changes of the receive path, and ends with every clock met on all four seeds.

All runs: `make pnr-seeds SEEDS="..."` (flow/pnr.sh: hard-block floorplan, timing-driven static placer, router1, no allow-fail or allow-unconstrained option, grade 8), four or two seeds side by side on one machine, with the top-level simulations and a CI run sharing it. Frequencies in MHz against 80 (dsp), 125 (eth_tx, eth_rx), 120 (capture) and 50 (ctrl).

## Runs

| RTL | Seed | dsp | eth_tx | capture | eth_rx | ctrl | Routing | Result |
|---|---|---|---|---|---|---|---|---|
| 3c1553d (receive path of 2ae5e0f) | 1 | 84.67 | 154.37 | 162.00 | 136.35 | 103.62 | 1,378 s | met, same figures as the earlier record |
| 3c1553d | 2 | 87.90 | 147.15 | 175.47 | 123.02 | 101.52 | 1,307 s | eth_rx missed, same figure as the earlier record |
| Retiming register in front of the parser (not committed) | 1 | 91.85 | 153.80 | 173.52 | 141.96 | 112.45 | 1,629 s | met |
| same | 2 | 89.26 | 148.79 | 167.06 | 122.40 | 104.03 | 1,515 s | eth_rx missed |
| same | 3 | 91.72 | 155.38 | 151.93 | 116.06 | 105.73 | 1,623 s | eth_rx missed |
| same | 4 | 92.99 | 157.58 | 172.77 | 134.03 | 111.71 | 1,691 s | met |
| e41b9fa, byte flags | 1 | 93.53 | 157.23 | 164.20 | 139.33 | 104.18 | 1,884 s | met |
| e41b9fa | 2 | 91.00 | 150.04 | 157.26 | 142.39 | 108.04 | 1,430 s | met |
| e41b9fa | 3 | 91.95 | 162.60 | 175.81 | 140.83 | 103.69 | 1,401 s | met |
| e41b9fa | 4 | 92.24 | 165.81 | 162.73 | 145.88 | 101.80 | 1,615 s | met |

For every e41b9fa seed, pnr.sh printed `nextpnr 0, ecppack 0, timing 0, crossings 0`: no hold violation line, all 27 crossing rows within their bounds on 611 endpoints, and the bitstream packs. `flow/summarize_seeds.py`: "committed seed 1 met, 3 of 3 other seeds met".

Seed 1 of e41b9fa uses 62,746 of 83,640 logic cells (75.0 %), 60,120 LUT4s, 57,760 flip-flops, 205 of 208 EBRs, 136 of 156 multipliers and 32 I/O pins.

## Causes and changes

The seed 2 miss at 3c1553d, from the routed timing report:

```
clk-to-q  0.40  0.40 Source u_link_layer.mac_rx.rgmii.data_TRELLIS_FF_Q.Q
 routing  1.12  1.51 Net u_link_layer.mac_rx.data[0] (119,45) -> (122,41)
 routing  3.30  4.99 Net ..._LUT4_Z_D[3] (122,41) -> (64,31)
 ...four more LUT levels...
   setup  0.00  8.13 Source u_link_layer.mac_rx.arp.mac_byte_LUT4_B_Z_TRELLIS_FF_CE_1.CE
1.48 ns logic, 6.65 ns routing
```

The received byte leaves its input register at the RGMII pins (X 119 to 124) and crosses to the parser at X 61 to 65, near the eth_rx shadow registers of the host (X 57), which give it the local addresses; the compares of the byte against the broadcast address, the local MAC and the fixed fields then feed the enables of the frame-check registers through six LUT levels.

- First try: one plain register stage for data, valid and error between the input cells and the parser. The placer kept the new registers at the pins (X 124), the route moved behind them (2.76 and 3.03 ns) and the six levels stayed, so seeds 2 and 3 missed (122.40 and 116.06 MHz). Reverted.
- Second try (e41b9fa): the parser compares each byte in the cycle it arrives and registers one flag per check (not broadcast, not the local MAC, wrong fixed field), the start and end of the body and the byte itself; the frame checks (CRC, address and field flags, sender capture, accept) run one cycle behind on those registers. The worst eth_rx paths are now 6.86 to 7.18 ns, from the pin registers through five LUT levels to register enables in the parser. Out of context the receiver reaches 198 to 225 MHz against 211 to 234 before (unit section MAC, Resources and timing).

The link-layer harness (all scenarios, ARP among them: broadcast and unicast requests, a wrong target IP, a corrupted FCS, requests 84 cycles apart, two resets) and the top-level `eth_rx_reset` target (148 passed) pass on e41b9fa.

## Worst paths, e41b9fa seed 1

| Clock | Path | Delay |
|---|---|---|
| dsp | link 0 estimator's parameter EBR (4.10 ns clock-to-output, no output register), 3.90 ns of routing from (10,82) to (34,28), into the stage 2 link 0 remodulator's frequency adder | 10.69 ns of 12.50 |
| eth_rx | RGMII receive data, 2.10 ns route from (124,38), five LUT levels to a parser register enable | 7.18 ns of 8.00 |

## What this does not show

- No clock keeps the margin of a third that the units get out of context; the smallest margins are eth_rx at 11.5 % (seed 1) and dsp at 13.8 % (seed 2).
- The dsp worst path of seed 1 starts at an EBR read without its output register; that path was not changed.
- The first try's netlist is not in any commit; its figures come from this run only.
- The figures are nextpnr's own timing analysis. No board has run the bitstream.

Picture of the placement of e41b9fa seed 1: `runs/2026-12-22-grade8-arp-flags-placement.png`.
