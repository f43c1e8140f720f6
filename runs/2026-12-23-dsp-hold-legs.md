# dsp hold legs and reset fan-out rows

The dsp hold used to leave its reset synchronizer through a DCCA onto global line 6. The routed report gives every one of its 6,886 endpoints the same 2.82 ns and no route, so the release of the hold was not bounded by any routed figure. This record shows the crossing check failing on that image and then passing on the image with the registered legs of commit 623191e.

## The check on the image with the global line

`flow/check_crossings.py` with the new fan-out rows of `constraints/crossings.csv`, on the routed report of e41b9fa seed 1 (the last grade 8 record, *Grade 8 eth_rx margin: ARP receiver byte flags*):

```
dsp hold release                 6890 endpoints on 4 nets, worst   3.94 ns, bound  12.50 ns
dsp reset fan-out                 290 endpoints on 1 nets, worst   3.81 ns, bound  12.50 ns
capture reset and hold fan-out    106 endpoints on 2 nets, worst   3.40 ns, bound   8.33 ns
eth_tx reset fan-out              281 endpoints on 1 nets, worst   3.71 ns, bound   8.00 ns
eth_rx reset fan-out              221 endpoints on 1 nets, worst   3.99 ns, bound   8.00 ns
ctrl reset fan-out               1034 endpoints on 1 nets, worst   6.57 ns, bound  20.00 ns
611 crossing endpoints in the routed design
problem: dsp hold release: net dsp_hold leaves global buffer u_dsp_hold_buffer, whose line has no routed delay
```

The exit code was 1. Every other row, the 27 crossing rows among them, passed on that report.

## The image with the legs

`make pnr` at commit a352ea2 (seed 1, hard-block floorplan, timing-driven static placer, router1, no allow-fail or allow-unconstrained option), with two other place-and-route runs and simulations on the machine. pnr.sh printed `nextpnr 0, ecppack 0, timing 0, crossings 1`. The one crossing problem was the sample FIFO writer hold: the report labels the net `u_sample_fifo.either_reset`, which both rst_capture and the dsp hold launch, with the capture clock now instead of dsp, so the dsp-to-capture row no longer found it. Commit 36c7dfa lets a listed crossing row take a net that the report labels with the destination clock, and gives that row both source clocks. Run again on the same report, the check passes every row:

```
sample FIFO writer hold on a dsp reset    4 endpoints, worst   4.24 ns, bound   8.33 ns
dsp hold release                 7214 endpoints on 32 nets, worst   6.99 ns, bound  12.50 ns
dsp reset fan-out                 290 endpoints on 1 nets, worst   4.26 ns, bound  12.50 ns
capture reset and hold fan-out    106 endpoints on 2 nets, worst   3.45 ns, bound   8.33 ns
eth_tx reset fan-out              281 endpoints on 1 nets, worst   3.09 ns, bound   8.00 ns
eth_rx reset fan-out              221 endpoints on 1 nets, worst   3.63 ns, bound   8.00 ns
ctrl reset fan-out               1305 endpoints on 1 nets, worst   6.36 ns, bound  20.00 ns
611 crossing endpoints in the routed design
```

The 32 nets of the dsp hold are the synchronizer input, its two chain flops and the 29 legs. With the bound of that row cut to 5.0 ns in a copy of the table, the check reports 92 problems and exits 1, the first of them `net u_dsp_hold.reset_in to u_link_layer.gen_deframer[0].deframer.rst_TRELLIS_FF_Q routed 5.36 ns, bound 5.00 ns`.

| Seed 1 | e41b9fa, global line | a352ea2, 29 legs |
|---|---|---|
| dsp | 93.53 MHz | 92.19 MHz |
| eth_tx | 157.23 MHz | 161.79 MHz |
| capture | 164.20 MHz | 165.32 MHz |
| eth_rx | 139.33 MHz | 160.54 MHz |
| ctrl | 104.18 MHz | 101.31 MHz |
| Hold violation lines | 0 | 0 |
| Router1 time | 1,884 s | 4,026 s |
| Logic cells | 62,746 | 62,975 |
| Flip-flops | 57,760 | 60,118 |
| Global buffers (DCCA) | 7 | 6 |
| Worst routed delay of the dsp hold release | none reported for the line | 6.99 ns |

The dsp worst path is now `u_correction.strobe_pipe` across 4.64 ns of routing into a pass 1 demodulator. The a352ea2 column also contains the MDIO master, the counter RAM register and the four-stage dsp crossings. ctrl fell by 2.9 MHz, within the spread of seeds seen before, and still has twice its 50 MHz.

## What this does not show

- Only seed 1 was run. The release rule wants the committed seed and one of three others.
- Routing took twice as long as at e41b9fa. The 29 leg nets put about 7,200 reset pins back onto the general routing, which the global line had taken off it. Whether that is the whole cause was not separated from the other changes.
- The image has 2,358 more flip-flops than e41b9fa. The MDIO master, the counter RAM register, the longer synchronizers and the legs account for about 350. The rest is most likely registers that Yosys had merged across units while they shared one reset net and now keeps apart, which was not confirmed.
- The asynchronous assertion of the hold is not timed, as for every reset.
