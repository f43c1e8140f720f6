# Deframer EBR output registers

On grade 7 seed 3 of release 2.0, eth_tx reached 121.34 MHz against 125. The path started at the DOB pins of the frame buffer EBR of deframer 3, which on grade 7 come 5.05 ns after the clock, and ended in the register behind them, which the placer had put next to the MAC, 55 tiles away (3.19 ns). The other three seeds met, but with the same kind of path among their worst.

## Fix

`flow/floorplan.py` now keeps every flip-flop fed straight from a DO pin of a deframer EBR within 3 tiles of its EBR, after the EBRs are bound (floorplan document, section Deframer buffer outputs). It binds 32 flip-flops. The RTL, the constraints and the netlist are unchanged.

We placed and routed the release 2.0 netlist (md5 f43bee3af2d4be90631484c6e406f96d, the synthesis of 25b3743, whose RTL 2a07328 keeps) with `flow/pnr.sh` on grade 7, seeds 1 to 4 side by side, on a machine that also ran the release run's eight place-and-route jobs (load average 14 to 40).

## Results

| Grade 7 seed | dsp before | dsp after | eth_tx before | eth_tx after | capture before | capture after | Router1 after |
|---|---|---|---|---|---|---|---|
| 1 | 92.18 | 91.11 | 135.34 | 155.67 | 147.95 | 143.45 | 2,926 s |
| 2 | 86.36 | 84.09 | 132.73 | 143.76 | 146.89 | 142.17 | 3,121 s |
| 3 | 85.27 | 82.71 | **121.34** | 147.84 | 153.66 | 141.90 | 2,762 s |
| 4 | 85.48 | 88.24 | 134.12 | 142.76 | 145.88 | 123.72 | 2,933 s |

Figures in MHz, before from the release 2.0 run at 25b3743 and after from these runs. Every seed met every clock, with no hold violation, every crossing and reset fan-out row within its bound, the capture budget (slack 1.983 ns) and the bitstream packed (`pnr grade 7 seed N: nextpnr 0, ecppack 0, timing 0, crossings 0, capture budget 0` on all four).

The worst eth_tx path is now inside the MAC sequencer on every seed, seven logic steps from `position` or `frame_end` through the cut decode into the descriptor path's release and reset registers, 4 to 5 tiles per net:

```
clk_eth_tx -> clk_eth_tx: 6.76 ns, 1.92 ns logic, 4.85 ns routing, 7 logic steps        (seed 3)
  from u_link_layer.mac.core.frame_end_TRELLIS_FF_Q_5.Q (61,20)
  to   u_link_layer.path.release_toggle_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_Q.DI (61,18)
```

The change moves every other cell too, so dsp went down by 1.1 to 2.6 MHz on three seeds and up by 2.8 on seed 4. On seeds 2 and 4 the worst dsp path is now the descriptor arbiter's `order` register through 9.1 ns of routing (11.89 ns on seed 2), and on seed 3 an estimator program step (12.09 ns). Capture on seed 4 dropped to 123.72 MHz because one LUT of the word alignment landed 41 tiles from the rest of the capture logic (two nets of 2.8 ns). Neither is caused by the rule as far as we can tell, and neither was investigated further.

## Check of the rule

With the instance prefix changed to one that names no EBR, the pre-place script stopped before placement, as it must:

```
floorplan: 0 EBR output registers kept within 3 tiles of their EBR
RuntimeError: floorplan: no register is fed from a deframer EBR output
ERROR: Error occurred while executing Python script
```

Not run here: grade 8 with the rule. The release run on the commit that carries the rule places and routes both grades.
