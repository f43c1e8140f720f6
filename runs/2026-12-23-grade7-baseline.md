# Grade 7 baseline of release 1.0

Release 1.0 (8cce64d) was placed and routed unchanged on speed grade 7, and every unit was timed alone on both grades from the same sources. This is the starting point of the grade 7 image and is kept as recorded. The reorganization that follows from it is in the specification, section Grade 7 timing, and in *Floorplan*, section Grade 7.

## Whole image

Command: `make pnr-seeds GRADE=7 SEEDS="1 2 3 4"` on a checkout of 8cce64d (flow/pnr.sh: hard-block floorplan, timing-driven static placer, router1, no allow-fail or allow-unconstrained option), the four seeds side by side. The netlist is the release netlist (64,875 logic cells, 61,046 flip-flops, 204 of 208 EBRs, 136 of 156 multipliers). Frequencies in MHz, grade 8 from the release 1.0 run record.

| Seed | dsp (80) | eth_tx (125) | capture (120) | eth_rx (125) | ctrl (50) | Router1 |
|---|---|---|---|---|---|---|
| 1 (committed) | 85.59 → 77.29 | 146.58 → 124.05 | 178.76 → 149.50 | 164.93 → 144.38 | 107.75 → 91.52 | 2,853 → 4,034 s |
| 2 | 89.58 → 75.83 | 146.22 → 132.50 | 170.56 → 156.74 | 172.18 → 147.08 | 104.35 → 89.03 | 3,246 → 3,961 s |
| 3 | 87.02 → 77.44 | 143.93 → 120.86 | 169.58 → 128.01 | 169.92 → 158.10 | 97.06 → 92.95 | 3,126 → 3,527 s |
| 4 | 88.53 → 77.48 | 137.53 → 137.97 | 173.40 → 136.11 | 163.35 → 149.14 | 109.83 → 92.63 | 2,211 → 4,034 s |

`flow/summarize_seeds.py 7 1 2 3 4`: "grade 7: committed seed 1 not met, 0 of 3 other seeds met". dsp misses on every seed, by 0.41 to 0.69 ns of its 12.5 ns. eth_tx misses on seeds 1 and 3, by 0.06 and 0.27 ns. Every seed printed `nextpnr 1, ecppack 0, timing 1, crossings 0`: routing completed, no hold violation line, all 37 crossing and reset fan-out rows within their bounds on 662 endpoints (the dsp hold release at 8.09 to 8.99 ns of 12.5), and a packed bitstream. dsp lost 9.7 to 15.4 % against grade 8 and eth_tx lost up to 16 %, in line with the 12 % slower cells and 14 % slower interconnect of the grade 7 timing data.

## Worst paths by cause

`flow/path_report.py REPORT --clock clk_dsp --endpoints 80` lists the latest arrival at every register and memory input from the detailed net timings, one line per register group with the same register of every link and pass counted together. The table takes the worst of each cause. Arrivals in ns, without the setup time of the endpoint, on seeds 1 to 4. Grade 8 is the release 1.0 image, read the same way from its four routed reports.

| Cause | Register group | Grade 8 | Grade 7 |
|---|---|---|---|
| Multi-cycle engine: demodulator block engine | `block_engine.weight_re`, `weight_im` | 11.68, 11.07, 11.49, 11.30 | 12.94, 13.19, 12.91, 12.91 |
| Fan-out across the die into the loop update: demodulator track adder | `instant`, `nco_fine` | 11.23, 11.16, 11.40, 11.07 | 12.75, 13.15, 12.72, 12.77 |
| Multi-cycle engine: estimator sequencer | `frame_slot`, `acquired`, `mode`, `record_enable` | 10.70, 10.26, 10.37, 10.05 | 11.81, 12.60, 11.36, 12.01 |
| Cross-die stream into the subtractors | `pair_q`, `pair_i` | 10.29, 10.46, 10.67, 9.82 | 12.04, 12.01, 11.64, 11.65 |
| Loop recurrence: demodulator error normaliser into the error store | `phase_error`, `timing_error` (write data) | 9.86, 9.56, 9.57, 10.10 | 11.07, 11.39, 11.25, 11.17 |
| Others: descriptor arbiter in dsp | `arbiter.order` | 9.23, 9.10, 9.39, 10.10 | 11.06, 10.65, 11.07, 11.00 |
| Block RAM write: remodulator symbol buffer | `buffer` write enable, `first` | 9.38, 9.72, 9.64, 10.07 | 10.93, 10.91, 10.43, 11.01 |
| Multiplier output and others in the demodulators | `product_i`, `z_q`, `assist_near` | 9.22, 9.35, 9.29, 9.72 | 10.78, 10.74, 10.28, 10.43 |
| Others: correction | `balanced_q` | 8.92, 8.69, 8.71, 8.51 | 10.40, 10.53, 9.92, 10.10 |
| Others: sample FIFO read side | `read_now` | 8.29, -, 8.59, 7.97 | -, -, 10.49, - |

A dash means the group was not among the 80 latest of that seed. Only the first two causes miss 12.5 ns on every seed, and the estimator misses on seed 2. On seed 3 only 9 dsp endpoints arrive after 12.5 ns: seven `instant` bits of the pass 2 demodulator of link 3 and two `weight_re` bits of the pass 3 demodulator of link 2.

The block engine path of seed 3 crosses the die twice inside one demodulator, because the unit's EBRs spill out of the full row 22 and its logic follows them:

```
clk-to-q  0.46  0.46 Source u_core.g_link[2].g_pass[3].u_demodulator.block_engine.power_TRELLIS_FF_Q_6.Q
 routing  3.07  3.53 Net ...block_engine.power[6] (83,40) -> (97,7)
 routing  1.22  8.17 Net ...block_engine.quotient_final[0] (95,2) -> (96,6)
 routing  2.67 12.91 Net ...block_engine.shared_adder.gen_cell[42].chain_S0_LUT4_D_Z[14] (95,7) -> (85,36)
   setup  0.00 12.91 Source ...block_engine.weight_re_TRELLIS_FF_Q_14.M
4.09 ns logic, 8.83 ns routing
```

The other seeds start at the block accumulator, at (102,6), (104,11) and (103,9), and end at a weight register 27 to 29 rows lower. The track adder arrival grows by about 0.032 ns per carry bit from bit 18 to bit 39 (12.06 to 12.72 ns on seed 3), so its operands arrive at about 11.5 ns. The margin run record traced this group at grade 8 to the shared strobe and index registers of the correction (pass 1) and of the subtractors (passes 2 and 3), through the assist index compare into the adder select.

eth_tx is held by the MAC sequencer on seeds 1 and 3, the decode of `start_send` into the synchronous reset of `header_shift`. Seed 3:

```
 routing  2.07  4.42 Net u_link_layer.mac.core.start_send_LUT4_Z_D[2] (71,24) -> (82,5)
   logic  0.21  4.62 Source u_link_layer.mac.core.start_send_LUT4_Z.F
 routing  3.29  7.92 Net u_link_layer.mac.core.start_send (82,5) -> (99,43)
   setup  0.36  8.27 Source u_link_layer.mac.core.header_shift_TRELLIS_FF_Q_453.LSR
1.44 ns logic, 6.83 ns routing
```

Seed 2 ends at the same sequencer from the descriptor FIFO pointers at (43,2) into `job_source_mac` at (101,5) (7.55 ns), and seed 4 from `position` into the descriptor path's `reset_seen_sync` (7.25 ns). The `arp_start` enables reach 7.33 ns on seed 3.

## Units out of context

Each unit's development flow, with the speed grade now a make variable: `make -C tb/dev/demod ooc GRADE=g`, `make -C tb/dev/estimator pnr GRADE=g`, `make -C tb/dev/remod ooc GRADE=g`, `make -C tb/dev/host pnr GRADE=g`, `make -C tb/dev/linklayer pnr-UNIT GRADE=g` and `GRADE=g tb/dev/top/run_pnr.sh frontend SEED`, seeds 1 to 4, four runs side by side, same sources as release 1.0. The targets are the clock plus a third. Fmax in MHz on seeds 1 to 4, grade 8 then grade 7.

| Unit | Clock (target) | Grade 8 | Grade 7 |
|---|---|---|---|
| Demodulator | dsp (107) | 125.91, 119.66, 122.79, 122.28 | 109.47, 106.92, 108.44, 108.85 |
| Estimator | dsp (107) | 135.34, 130.75, 132.45, 117.90 | 112.65, 118.25, 113.06, 109.83 |
| Remodulator | dsp (107) | 131.68, 142.45, 135.48, 131.08 | 125.23, 122.61, 117.14, 121.74 |
| Residual subtractor | dsp (107) | 134.52, 135.17, 130.72, 131.79 | 113.61, 120.03, 114.97, 115.33 |
| Front end | capture (160) | 187.83, 187.02, 186.50, 200.16 | 166.42, 161.84, 171.79, 180.02 |
| Front end | dsp (106.7) | 141.58, 133.56, 134.05, 134.28 | 117.12, 119.33, 107.67, 114.80 |
| Host interface | ctrl (67) | 136.69, 129.38, 138.27, 129.10 | 118.06, 106.70, 114.53, 108.23 |
| Host interface | dsp (107) | 155.38, 154.08, 155.01, 154.08 | 145.60, 135.87, 127.31, 119.22 |
| Deframer | dsp (107) | 169.52, 162.79, 157.43, 155.06 | 125.99, 139.55, 141.14, 143.60 |
| Deframer | eth_tx (167) | 193.84, 199.04, 199.36, 198.73 | 169.32, 169.38, 170.24, 166.69 |
| MAC transmit core | eth_tx (167) | 190.04, 186.53, 204.08, 197.01 | 152.81, 155.47, 166.42, 161.06 |
| Descriptor path | dsp (107) | 157.51, 165.89, 171.85, 162.71 | 139.84, 134.43, 137.31, 135.17 |
| Descriptor path | eth_tx (167) | 376.51, 329.49, 337.15, 322.68 | 269.18, 279.49, 282.97, 282.81 |
| ARP receiver | eth_rx (167) | 203.13, 216.31, 225.07, 197.75 | 190.04, 169.03, 200.28, 181.19 |

The grade 8 figures of seeds 1 to 3 equal those in the unit sections where the sections have them (demodulator, estimator, subtractor). On grade 7 the demodulator misses 107 MHz on seed 2, the MAC transmit core misses 167 MHz on every seed and the deframer's eth_tx read on seed 4. The host interface's other clocks pass on both grades.

The worst out-of-context paths on grade 7:

- Demodulator, every seed: block accumulator or `normal_position` through the division step and the signed quotient into `weight_im`, 9.13 to 9.35 ns. The loop error path (`error_input` and the error store) comes next at 8.75 to 8.97 ns (7.76 to 8.18 on grade 8), then the track adder at 8.19 to 8.66 ns, from `path_report.py --endpoints` on reruns with `--detailed-timing-report`.
- Estimator: the sequencer, `instruction` through the register file and the ALU carry into `accumulator` (8.88 ns, seed 1), and `lost` into the `block_end` enables with a 21-tile net of 1.67 ns (9.11 ns, seed 4).
- Remodulator: `first` through the control adder and `fetch_now` into the symbol buffer write enable (7.99 to 8.54 ns), and on seed 4 the tap row adder into `product_q`.
- Subtractor: the link index compare (`aligned`) into the gated pair sums `pair_q` (8.33 to 8.70 ns), and on seed 1 the output adder.
- MAC transmit core: the cut decode through `fcs_index` into `header_shift` (6.01 to 6.54 ns, 4.72 to 5.25 ns of it routing).

## Flow changes with this run

- The out-of-context flows took `--speed 8` as a constant. They now take `GRADE ?= 8` as the top Makefile does (`tb/dev/top/run_pnr.sh` reads `GRADE` from the environment), and each grade's routed results go into a folder of their own, so both grades can stand side by side. The remodulator flow now writes a report as the others do.
- The deframer's out-of-context summary failed with "deframer seed 1: unexpected clock clk_eth_tx in the report" on the grade 7 runs, and gives the same line on the grade 8 reports with the old clock list, because the deframer has its own eth_tx port for the frame buffer read. Its eth_tx target is now 167 MHz like the other eth_tx units.
- `flow/path_report.py` prints the critical paths of a report and the latest arrival per register group. `tb/dev/demod/loop_design.py` takes the loop lag and gains, and checks a level spread and the carrier pull-in, for the plan.

## Not checked

- The arrivals above leave out the setup time of each endpoint (0 ns on `M`, up to 0.36 ns on `LSR` in these reports), so the count of 9 late endpoints on seed 3 is a lower bound.
- The start of the track adder paths on grade 7 was not traced. nextpnr reports one path per clock, and the group's start is taken from the grade 8 trace of the margin run record.
- Hold was checked only as nextpnr reports it. No grade 7 run was made of the netlist smoke test or the four-state run, because neither depends on the speed grade.
- The out-of-context runs of the demodulator, estimator, remodulator, subtractor and MAC transmit core were repeated with `--detailed-timing-report` for the second-worst groups. Those reruns use the same seeds and give the same Fmax.
