# ADC capture bound beside its pins

On grade 7 seed 4 of release 2.0 the capture clock kept 3.1 % of margin (123.72 MHz), because one LUT of the word alignment lay 41 tiles from the rest of `u_capture` (run record *ADC capture region*). Every region box at the pins kept the static placer in strict legalisation. We read the placer's source to find why. Its analytic solve moves cells without regard to regions, and only the legaliser tests a cell's region, by sampling sites at a growing radius around the solver's position. The capture cells came out of the solve about 40 tiles from their box, in a part of the die that link 0 already fills, so each one needed thousands of samples and ripped up its neighbours, which then ripped up capture cells again.

## Fix

The pre-place script now binds every LUT and flip-flop of `u_capture` itself, nearest the ADC pins first and in the order of its nets from the cells that the pins drive, and constrains the whole instance to the box x = 2 to 13, y = 36 to 55 (`constraints/pinned.csv`). Bound cells are fixed in the solve, so the carry chains and the rest of the design settle around them. A first version bound each flip-flop on its own. Every seed of that trial failed routing on an arc into a flip-flop's DI, because nextpnr feeds DI only from the LUT of the same slice half, which the packer had paired with it and the script had separated. The script now binds a DI-fed flip-flop and its LUT as a pair (K0 with FF0, K1 with FF1) and leaves carry chains, and any pair that reaches outside the instance, to the legaliser inside the box.

```
floorplan: pinned u_capture: 368 cells bound, 110 carry and other cells held to (2,36)-(13,55)
```

All 478 cells of `u_capture` then lie within x = 2 to 8, y = 38 to 50 on every seed, and the worst capture path stays inside it:

```
clk_capture -> clk_capture: 6.12 ns, 1.71 ns logic, 4.41 ns routing, 6 logic steps
  from u_capture.history[0]_TRELLIS_FF_Q_1.Q (2,47)
  to   u_capture.frame_odd_LUT4_B_Z_TRELLIS_FF_Q.DI (2,44)
  net  1.13 at   1.59 u_capture.history[0][32] (2,47) -> (2,43), 4 tiles
```

With the prefix changed to `u_captur` the script stops before placement:

```
RuntimeError: floorplan: no cell matches the pinned prefix u_captur
```

## Results

`make pnr-seeds GRADE=7 SEEDS="1 2 3 4"` and the same with `GRADE=8`, side by side, on the netlist of bba607f (md5 7ced7ebc6c01bc49d51a2c879d8cbc1d), which also carries the power-on PHY gate. The comment of `flow/pnr.sh` was edited while these runs were going, so the shell that ran each seed read its next line at a shifted offset and printed `nextpnr 127` for seeds whose nextpnr log ends in `Program finished normally`. The bitstream, timing, crossing and capture budget steps after it ran and are given below.

| Grade, seed | Capture (120) | dsp (80) | eth_tx (125) | eth_rx (125) | ctrl (50) | Router1 |
|---|---|---|---|---|---|---|
| 7, 1 (committed) | stopped in routing | | | | | 48,465 arcs left after 5,561 s |
| 7, 2 | stopped in routing | | | | | 164,286 arcs left after 4,133 s |
| 7, 3 | 163.32 | 85.20 | 142.07 | 144.30 | 89.27 | 4,610 s |
| 7, 4 | 166.56 | 90.50 | 133.35 | 142.84 | 94.54 | 7,193 s |
| 8, 1 (committed) | 181.79 | 99.80 | 169.72 | 161.86 | 106.53 | 4,515 s |
| 8, 2 | 173.04 | 98.41 | 160.69 | 157.26 | 101.60 | 6,282 s |
| 8, 3 | 192.60 | 101.45 | 168.78 | 164.20 | 102.98 | 6,987 s |
| 8, 4 | 189.72 | 99.97 | 154.75 | 164.28 | 102.91 | 10,092 s |

Every routed seed met hold, kept all 38 crossing and reset fan-out rows within their bounds (capture shadow 2.10 ns of 8.33 on grade 7 seed 3, capture reset and hold fan-out 3.92 ns of 8.33), kept the capture budget slack of 1.983 ns and packed its bitstream. Figures in MHz.

Release 2.0 gave capture 123.72 to 143.45 MHz on grade 7 and 160.62 to 179.08 MHz on grade 8.

## What failed or was not checked

- Grade 7 seeds 1 and 2 did not route. From about 220,000 routed arcs on, each batch of 1,000 arcs took 100 to 880 s and the count of arcs left stopped falling, and we stopped both runs after 93 and 69 minutes of routing. Grade 8 seed 4 went through the same phase for about 30 minutes and then went on to finish. Release 2.0 routed all eight seeds in 3,151 to 4,513 s, and the routed seeds here took 4,515 to 10,092 s on a machine that also ran 8 more place and route jobs and several simulations. We did not find which nets the router was fighting over, so whether the bound block causes it is open. Binding fewer cells per tile is the next trial.
- The release rule (committed seed and one other) is met on grade 8 and not on grade 7, where the committed seed did not route.
- The first trial, with flip-flops bound apart from their LUTs, failed routing on all eight seeds (`Failed to find a route for arc 0 of net u_capture.u_stepper...`). Its figures are not kept.
- The same rule runs in the place and route of the Doppler-rate tracking tree, which is recorded separately.

Placement of grade 7 seed 4: `runs/2026-12-24-capture-pinned-grade7-placement.png` (the capture is the small block at the left edge, rows 38 to 50).
