# Grade 8 routing with router1

router2 never finished the whole image, and on the trial image with four pass-3 demodulators removed it came down to 41 overused wires and then rose again (`runs/2026-12-21-grade8-routing-trials.md`). This time router1 was run on the same saved placements. It finished both trial images, and with timing-driven placement turned off it finished the whole image: 62,672 logic cells, every unit and every pin, routed on grade 8 in 6,160 s with a bitstream that packs. The dsp clock reaches 58.35 MHz against 80 and eth_tx 109.52 MHz against 125, so timing is missed on two clocks, and this is the baseline for closure. `flow/pnr.sh` now uses router1 without timing drive (commits 1d3e33d and ae6e566).

## Runs

All runs used nextpnr-ecp5 0.11.1 on grade 8 with the static placer, on the netlist of commit 5d2c2e3 or of 1d3e33d, which has the same RTL. A saved placement carries its settings, so `router` had to be set to `router1` in the saved design, where the command line did not override it. Routed from a saved design, the capture, ctrl and rgmii_rxc clocks lose their frequency constraints, which are set on port nets that the packer has renamed, so their figures below are achieved frequencies with a 12 MHz target.

| Image | Logic cells | Arcs | Routed in | dsp | eth_tx | capture | ctrl | rgmii_rxc |
|---|---|---|---|---|---|---|---|---|
| Four pass-3 demodulators removed | 50,300 (60.1 %) | 260,185 | 1,491 s | 81.67 MHz | 151.68 MHz | 211.01 MHz | 105.91 MHz | 103.98 MHz |
| Two pass-3 demodulators removed | 56,724 (67.8 %) | 291,249 | 4,813 s | 78.55 MHz | 130.12 MHz | 208.25 MHz | 101.75 MHz | 109.10 MHz |
| Whole image, seed 1, `--no-tmdriv` | 62,672 (74.9 %) | 305,491 | 6,160 s | 58.35 MHz | 109.52 MHz | 131.41 MHz | 94.80 MHz | 146.54 MHz |

The trials are not product images. The required frequencies are 80 (dsp), 125 (eth_tx and rgmii_rxc), 120 (capture) and 50 MHz (ctrl). The eth_txc copy drives only its output register and has no register path.

The whole image used 56,768 flip-flops (67.9 %), 205 of 208 EBRs, 136 of 156 multipliers, 32 I/O pins, 2 PLLs and 7 global buffers. Placement took 26 min (the annealer ended at a wirelength of 734,700), routing 1 h 44 min, with at most 2.8 GB of memory. For that image:

- `ecppack --compress` wrote a 1.9 MB bitstream from its configuration.
- `flow/check_crossings.py` found all 27 rows of `constraints/crossings.csv` on 611 crossing endpoints, each within its bound (worst 7.37 ns for the status levels against 20 ns, 5.06 ns for the eth_tx reset release against 8 ns), once the two table changes below were in.
- `flow/check_timing.py` reported no hold violation line and failed on dsp and eth_tx, and on the three clocks whose constraints the saved design had lost.

## Timing-driven placement

With timing-driven placement router1 clears arcs more and more slowly on the whole image and had not finished any seed. The two saved placements were stopped by the 12,000 s limit of the trial script, seed 2 still losing about 10 arcs a second. Unrouted arcs against routing time:

| Run | Placement | 600 s | 1,200 s | 2,400 s | 3,600 s | 4,800 s | 7,200 s | 10,800 s | 12,000 s |
|---|---|---|---|---|---|---|---|---|---|
| Saved placement, seed 1 | timing-driven | 276,479 | 230,692 | 176,631 | 153,335 | 131,007 | 102,252 | 68,987 | 63,912, stopped |
| Saved placement, seed 2 | timing-driven | 230,284 | 178,308 | 114,778 | 92,091 | 77,828 | 53,317 | 28,254 | 19,520, stopped |
| `make pnr` at 1d3e33d, seed 1 | timing-driven | 270,989 | 230,244 | 189,979 | 165,328 | 142,267 | 106,982 | 76,511 | |
| `flow/pnr.sh` at 1d3e33d, seed 2 | timing-driven | 239,355 | 190,292 | 141,941 | 105,736 | 84,722 | 54,992 | 34,128 | |
| `flow/pnr.sh` at 1d3e33d, seed 3 | timing-driven | 290,440 | 267,404 | 234,124 | 204,426 | 184,348 | 149,504, stopped | | |
| `flow/pnr.sh` at 1d3e33d, seed 4 | timing-driven | 234,302 | 197,434 | 157,938 | 125,914 | 107,007 | 80,606, stopped | | |
| Saved design, seed 1, `--no-tmdriv` | wirelength only | 161,548 | 107,799 | 61,755 | 35,680 | 23,169 | routed at 6,160 s | | |
| `flow/pnr.sh` at 1d3e33d with `--no-tmdriv`, seed 1 | wirelength only | 164,766 | 119,864 | 77,838 | 55,162 | 43,241 | 27,265 | | |
| `flow/pnr.sh` at 1d3e33d with `--no-tmdriv`, seed 2 | wirelength only | 169,845 | 123,971 | 72,964 | 50,412 | 39,451 | 25,852 | | |

Seeds 3 and 4 were stopped after two hours of routing to free the machine.

`make pnr` at commit f7ae514, whose flow still used router2, was also run from a clean checkout. router2 left 115,328 overused wires after its first iteration and 39,414 at its best (iteration 6), then 70,140 at iteration 14 and 76,466 at iteration 15, when the four-hour limit stopped it. The flow then failed as it should: nextpnr exit 124, no bitstream, and the timing and crossing checks failing on the unrouted design and the missing report.

Placement is deterministic, so `make pnr` on seed 1 and the saved placement of seed 1 are one placement (annealer wirelength 839,889), and so are the two of seed 2 (795,166). Their routing times differ because the machine ran ten or more jobs at once. Without timing drive the annealer ends at 734,700 to 755,813 instead of 795,166 to 839,889, and router1 clears arcs two to four times faster. `--no-tmdriv` also turns off the router's timing drive. The timing-driven placements' own estimates for the dsp clock were 52.9 to 61.3 MHz, so the routed 58.35 MHz does not show a loss from dropping timing drive, but no timing-driven placement has been routed to compare.

## Placement trials that did not help

- The heap placer (`--placer heap`, default settings) left more wire than the static placer: 731,842 against 532,996 on the 60 % trial and 938,796 against 795,166 to 839,889 on the whole image, by the annealer's figure. Both runs were stopped before routing.
- A floorplan of vertical stripes, one per link with its demodulators, estimator and remodulators, the front end at the left edge and the link layer at the right, was applied as region constraints on the logic cells from a pre-place script. The packer names 2,604 carry cells `$nextpnr_CCU2C_*`, with no unit prefix. With the heap placer, where all of them stayed unconstrained inside constrained chains, the first analytic iteration had not ended after 20 minutes. With the static placer, where 717 of them took the region of their driver, the strict legaliser had not ended after 35 minutes. Both were stopped, and the flow has no floorplan.

## Where timing fails

The dsp clock fails on the path from a pass-3 demodulator's symbol output into its deframer, where six LUT levels of the frame-complete logic are followed by a 6.42 ns route to the header counters. The slack histogram has fewer than 1,052 endpoints below -0.27 ns.

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_link[3].g_pass[3].u_demodulator.correction_q_TRELLIS_FF_Q.Q
Info:    routing  1.25  1.64 Net pass3_symbols[100] (36,92) -> (40,85)
...
Info:    routing  6.42  13.11 Net u_link_layer.gen_deframer[3].deframer.complete_LUT4_Z_C_..._TRELLIS_FF_DI
...
Info:      setup  0.00  17.14 Source u_link_layer.gen_deframer[3].deframer.header_frame_count_TRELLIS_FF_Q_6.CE
Info: 2.51 ns logic, 14.63 ns routing
```

eth_tx fails on the read of a deframer's frame buffer, an EBR without its output register (4.26 ns clock to output), routed 3.96 ns across the die to the MAC's payload byte register.

```
Info:   clk-to-q  4.26  4.26 Source u_link_layer.gen_deframer[2].deframer.buffer.memory.0.1.DOB2
Info:    routing  3.96  8.22 Net u_link_layer.buffer_data[22] (55,22) -> (116,21)
Info:      setup  0.00  9.13 Source u_link_layer.mac.core.payload_byte_TRELLIS_FF_Q_6.DI
Info: 4.62 ns logic, 4.51 ns routing
```

On both routed trials the worst dsp path was a link enable of the configuration, driven from one register over the whole die (5.07 ns of routing), into the 37 carry cells of a pass-1 demodulator's timing accumulator.

## Fix that follows

- `flow/pnr.sh` routes with router1 (commit 1d3e33d) and places without timing drive (commit ae6e566).
- The demodulators, estimators, remodulators and subtractors take their configuration through their own registers in `receiver_core`, marked keep so that Yosys does not merge the copies (commit b14b2d8). That ends every die-wide configuration net at a flip-flop, against the trials' worst path. A write reaches those units one dsp cycle later. `make -C tb/top ci` (87 checks) and `dsp_reset` (202 checks) passed with it. The image grows from 56,768 to 57,595 flip-flops with no more LUTs or carry cells (CI synthesis at a353a56): 638 of the new flip-flops are the demodulators' held assist records, which Yosys had merged across the three demodulators of a link while they shared one enable, so one register had driven units on different parts of the die. It has not been placed and routed, so the figures above are from the netlist before it.
- The crossing table lacked the row for the sample FIFO's writer hold on a dsp reset, which the specification's crossing table lists (dsp to capture, 8.33 ns); the check flagged it as unlisted on the 67.8 % trial (commit ec7cb2b). On the whole image the packer named the descriptor FIFO's write-pointer net after a deframer LUT, so the check now matches a row's net pattern against the launching register too (commit fe2ca2d). A 1 ns bound on that row makes the check fail.
- Next for timing: register the pass-3 symbol stream at each deframer and place the deframers near their demodulators, and use the frame buffer EBR's output register on the MAC side.

## Not checked

- `make pnr` with the committed flow (router1 without timing drive, from a clean checkout) has not finished: the two seeds started from the flow at 1d3e33d with `--no-tmdriv` added, which is the flow of ae6e566, still had about 23,000 arcs to route after 7,900 s when this record was written. The routed figures above come from a saved placement routed again, which lost three clock constraints.
- Seeds other than 1 without timing drive, and the image with the configuration registers.
- No device was programmed.
