# fusilier-sic crosslink receiver

A four-link QPSK crosslink receiver with a co-channel interference canceller for the Lattice LFE5U-85F in CABGA554. The ADC delivers one composite signal at 40 Msps. Every link is demodulated three times: pass 1 on the composite, then twice more on residuals from which the other three links have been remodulated and subtracted. Pass-3 decisions are deframed, CRC-checked and sent as one UDP datagram per frame over RGMII. All RTL is SystemVerilog. A bit-exact C++ model, including the channel, sets the targets.

The design is described in `doc/specification.rst`, the ports and registers in `doc/interface.rst` and the design review table in `doc/design_review.rst`. Each unit has its section under `doc/units/`.

## Build and test

The tools are the machine image's Yosys 0.69 (with read_slang), nextpnr-ecp5 0.11, ecppack, Verilator 5.046 and Icarus Verilog 13, with the Trellis database in `/usr/local/share/trellis`. `.ci/run` installs the Debian packages it needs and fails if one of these tools is missing.

The test command, which CI runs, is:

```
make test
```

It runs every check in `tests/checks.txt` six at a time and ends with `N passed, N failed`. Failing tests that are known stay in and are listed in `tests/known_misses.txt` with their reason; a listed miss that starts to pass fails the run, and so does any unlisted failure. The checks are lint, the generated-file check, the pin check, the document check, the C++ model tests and a short scenario, the development and unit testbenches of every unit, the whole-design synthesis with `synth_ecp5 -nowidelut` and nextpnr packing for the device, and the planted-fault check (`tests/faults.csv`), which plants each drawn fault in a copy of the design or constraints and fails unless its check catches it.

Outside CI:

| Command | What it does |
|---|---|
| `make pnr` | Full place and route on grade 8 with the committed seed (`flow/seed.txt`), every EBR and multiplier first bound next to its unit's anchor in `constraints/floorplan.csv` (`flow/floorplan.py`), timing-driven static placer and router1, no allow-fail or allow-unconstrained option, bitstream, timing and crossing checks, placement picture, into `build/pnr/`; nextpnr stops after four hours (`PNR_TIME_LIMIT`, in seconds) |
| `make pnr-seeds SEEDS="1 2 3 4"` | The same on several seeds side by side, with the release rule (committed seed and one of three others) |
| `make -C tb/top pilot_only` | The specification's pilot-only scenario on the whole RTL, internal taps against the model and suppression of each stage from the RTL's remodulated links (18 minutes) |
| `make model` | The rumur model check of the frame-buffer ownership protocol |
| `make -C model` | The C++ model and its tools (`build/model/fsic_channel`, `fsic_receiver`, `fsic_vectors`) |
| `make -C model/studies run` | The receiver-structure study of the reference scenario |

`build/` should be a link to a folder under `/var/cache`. Every stage reruns when the content of its inputs changes.

## Status

Figures name the commit and the run record (under `runs/`) that produced them.

| Item | State | Figures |
|---|---|---|
| Specification, interface document, design review table | written | `doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`, one row per review finding plus the host-reset case |
| Bit-exact C++ model with the channel | built, 25 unit tests pass | `make -C model test`; RTL and model agree record for record in every unit's harness |
| Pilot-only suppression, 30 dB per stage for every interferer | missed by 0.03 dB in the specification's pilot-only scenario; met in the noiseless four-link case | measured on the remodulated links that the whole RTL gives its subtractors, commit 2a9987b (`runs/2026-12-22-top-taps.md`): `make -C tb/top pilot_only` (the specification's scenario, 48 frames of 12 slots, from 21 ms) 29.97 dB for link 3 at stage 1 and 31.5 to 38.3 dB for every other link and stage; `make -C tb/top four_links` (noiseless, no ripple, 240 frames of 2 slots, from 20.5 ms) 34.5 to 40.6 dB; both equal the model's own figures |
| Reference-scenario SER below 1e-3 after pass 3 | not met, expected | best pass-3 figures 5.3e-2 (strongest link) and 0.29 (weakest) over six receiver structures, 4.0e6 symbols per link and pass, commit 5f8e83e (`runs/receiver-study.md`); the composed units acquire only the strongest link with data (`runs/reference-scenario.md`) |
| Acquisition over +/-25 kHz without alias error | met in the six runs | acquired within 4.25 ms of pass-3 input at 4.8 dB Es/N0, commit db19864 (`runs/acquisition.md`) |
| Latency at most 500 us, constant within 40 us | met in the model | 190.0 us with 0.03 us of variation on one link (`tests/cases/ci_units.txt` in the CI model check, commit d39071b); worst case derived as 488.2 us with 36.8 us of variation (specification, section Latency); not measured at the RGMII pins of the RTL |
| Every unit at full count in the top level, every port on its pin | built | 12 demodulators, 8 remodulators, 4 estimators, 2 subtractors, 4 deframers, MAC transmit and receive with ARP, SPI host interface, 32 pins checked against the Trellis database |
| Top-level testbench against the model | 10 targets in CI, all passing at commits 91cb77d and 750cc15 | datagrams at the RGMII pins match the model byte for byte through host resets of every domain, a DCO stop and a 0.5 us DCO gap, with no host write after the event; the decisions of every pass, the remodulated links and the residuals of both stages equal the model's port records, record by record, up to the first event the model lacks (0 of 17.5 million records differ in `four_links`, 501 datagrams of four links, commit 2a9987b, `runs/2026-12-22-top-taps.md`); `pilot_only` runs outside CI (18 minutes) |
| Fit on the LFE5U-85F | packs, places and routes | 62,746 of 83,640 logic cells (75.0 %), 57,760 flip-flops (69.1 %), 205 of 208 EBRs, 136 of 156 multipliers, 32 I/O pins, commit e41b9fa seed 1 (`runs/2026-12-22-grade8-eth-rx.md`; area history in `runs/2026-12-21-pack-baseline.md`) |
| Grade 8 place and route of the whole image | every clock met on the committed seed and on the three others | `make pnr-seeds SEEDS="1 2 3 4"` at commit e41b9fa, hard-block floorplan, timing-driven placement and router1: seed 1 (committed) dsp 93.53 MHz (80), eth_tx 157.23 (125), capture 164.20 (120), eth_rx 139.33 (125), ctrl 104.18 (50), routed in 1,884 s; seeds 2 to 4 dsp 91.00 to 92.24 and eth_rx 140.83 to 145.88; every seed with no hold violation line, all 27 crossing rows within their bounds and a packed bitstream (`runs/2026-12-22-grade8-eth-rx.md`) |
| Grade 7 image, Doppler-rate tracking | not built | the rate field and the second NCO accumulator are in every interface and carry zero |

## Known issues

Targets missed, failing tests and parts not built, each with its reason. The failing tests are also in `tests/known_misses.txt`, where CI checks that each still fails for the listed reason.

Targets missed:

1. Grade 8 timing is met on all four seeds tried, but no clock keeps the margin of a third that the units get out of context: at commit e41b9fa the smallest margins are dsp 91.00 MHz against 80 (seed 2) and eth_rx 139.33 MHz against 125 (seed 1) (`runs/2026-12-22-grade8-eth-rx.md`). The dsp worst path on seed 1 runs from an estimator parameter EBR read without its output register across 3.9 ns of routing into a stage 2 remodulator. Before the ARP receiver registered its byte compares, seed 2 missed eth_rx at 123.02 MHz (`runs/2026-12-22-grade8-floorplan.md`). The closure depends on the hand-written hard-block floorplan: without it the timing-driven router1 runs never finished, and the placement without timing drive reached 58.35 MHz on dsp (`runs/2026-12-22-grade8-router1.md`, `runs/2026-12-21-grade8-routing-trials.md`). The units were timed alone against the rule of a third faster than their clock (demodulator, estimator, deframer, MAC, ARP receiver and host in their unit sections); in the whole image no clock keeps that margin.
2. The units are still larger than their estimates after five area rounds (`runs/2026-12-21-pack-baseline.md`): 2,774 logic cells per demodulator against an estimate of 1,800 LUTs, 3,396 per estimator against 1,500, and 1,187 per remodulator against 1,600. The image uses 205 EBRs against the plan's 112, which leaves three, too few for the 16 of the snapshot.
3. The reference-scenario SER target of 1e-3 after pass 3 is missed on every link by every receiver structure tried (`runs/receiver-study.md`): stage-by-stage removal cannot clear three 6 dB levels for the weakest link, and even joint detection of all four links per symbol gives 3.4e-3 to 6.6e-3. The built composition acquires only the strongest link with data (`runs/reference-scenario.md`).
4. Pilot-only suppression misses 30 dB by 0.03 dB: in the specification's pilot-only scenario link 3 reaches 29.97 dB at stage 1 once every link is tracked, measured on the whole RTL's taps and equal to the model (`make -C tb/top pilot_only`, commit 2a9987b, `runs/2026-12-22-top-taps.md`; the earlier unit-model record printed the same figure rounded to 30.0 and called it met). Links 2 and 3 miss the 33 dB design figure at stage 1 (31.7 and 29.97 dB). Before all four links are tracked no stage meets it, because the links are acquired one after another, the last at about 19 ms. The limit is the estimator's gain and phase tracking of the scenario's ripple (`runs/pilot-only-suppression.md`).
5. The estimator's gain and phase error exceeds its 1.4 % allowance at measurement Es/N0 of 10 dB and below.
6. Release checks without a result: the netlist smoke test and the four-state run, because Icarus does not finish building the flat gate-level netlist within an hour; line coverage of the top-level runs (measured before the last demodulator and estimator changes) is 95.0 % overall but 86.2 % (front end), 89.8 % (host) and 89.3 % (estimator), under the 90 % requirement, and the full-length rate run acquires no link with its pin stimulus.
7. CI took 17 minutes 11 seconds at commit 91cb77d and 17 minutes 4 seconds at 750cc15 (empty HOME, 30 checks passed each time, the longest the four-link pilot-only case at 17 minutes with its simulation build, sharing the machine with a synthesis and up to four place-and-route runs) on this machine; earlier runs on another machine took 30 to 41 minutes (commits b6c4ac0, a3f5708 and a353a56), so the 20-minute aim depends on the machine. Whole-image synthesis and packing take about 8 minutes here, and the four-link case sets the length of the run.

Failing tests (listed misses):

- `make -C tb/top pilot_only` (outside CI, because it takes 18 minutes): the suppression check fails for link 3 at stage 1 (29.97 dB against 30), as target 4 above says; the testbench itself passes (393 checks).
- `deframer-unit/descriptor and frame_ok 4 cycles after the last data symbol`, `deframer-unit/no event for the frames lost in the reset` and `deframer-unit/final counts`: the deframer gives its completion event on the same edge as the descriptor, and gives events for a frame that a dsp reset then loses, while the independent testbench wants the event a cycle ahead and no event for the lost frame; the rule is not settled.

Parts not built:

- The 8,192-sample snapshot and the MDIO master (their registers are listed and read zero).
- The grade 7 image and Doppler-rate tracking.
- The top-level comparison of the estimator's parameter records, the demodulators' measurement and assist records and the subtractors' requests: the model writes them (`fsic_receiver --ports`), but only the units' own harnesses compare them.

Weaknesses found and not yet removed:

- The estimator picks the wrong frequency alias in about 1 of 560 acquisitions at 4.8 dB; the link recovers through a track loss and a new search.
- Demodulator symbol records can come six cycles apart when a link's symbol clock runs fast, not eight as the stream rule first said; the units that read them sample on the strobe.
- The remodulator's buffer words carry a 3-bit reset life, so a word left unwritten through seven resets can read as valid again.
- ctrl's view of the dsp reset rises asynchronously, so an event in flight on that edge can be lost.
- Resource use per unit exceeds the requirements' memory and multiplier estimates (7 EBRs and 8 multipliers per demodulator, 6 EBRs per remodulator, 8 per estimator); the device totals fit (205 of 208 EBRs and 136 of 156 multipliers at commit 18af3bb).
- The top-level testbench simulates the plain form of the adders. The carry-cell form that synthesis builds (`FSIC_FUSED_CARRY`) is covered by each unit's development harness in both forms, by the SAT proofs of every fused adder case and, for the demodulator, by a two-cycle equivalence check of the whole fused unit against the plain one, not by the top-level runs.
- The demodulator's independent unit testbench passed with a carrier-error fault that the development harness caught during the last area round, so it is weak on that path.
- The estimator's microcoded track step has about 95 samples of slack before its stage 1 record is due; no test moves the timing by a large amount in one step, so that limit is untested.
- On seed 2 of the trial netlist with the carry map (commit 5d2c2e3 put through the map of c659316), router2, which the flow no longer uses, stopped in its first iteration on an arc it could not route at all (into input B of the logic cell at X27/Y79 SLICEC); seed 1 of the same netlist and both seeds of commit 5d2c2e3 did not show it. The cause is not established, and nothing shows that it cannot happen to the product image.
- The routed timing report gives the dsp hold's global line no delay (the path from its synchronizer is timed only up to the buffer, 2.05 ns, and after the line), so the hold's release to its 6,800 reset inputs is not bounded by a routed figure.
- Shared carry chains carry false paths across their junction bits, which nextpnr times; sums with late inputs must stay at the top of a chain, and nothing checks that automatically.
