# fusilier-sic crosslink receiver

A four-link QPSK crosslink receiver with a co-channel interference canceller for the Lattice LFE5U-85F in CABGA554. The ADC delivers one composite signal at 40 Msps. Every link is demodulated three times: pass 1 on the composite, then twice more on residuals from which the other three links have been remodulated and subtracted. Pass-3 decisions are deframed, CRC-checked and sent as one UDP datagram per frame over RGMII. All RTL is SystemVerilog. A bit-exact C++ model, including the channel, sets the targets.

The design is described in `doc/specification.rst`, the ports and registers in `doc/interface.rst` and the design review table in `doc/design_review.rst`. Each unit has its section under `doc/units/`.

## Build and test

The tools are the machine image's Yosys 0.69 (with read_slang), nextpnr-ecp5 0.11, ecppack, Verilator 5.046 and Icarus Verilog 13, with the Trellis database in `/usr/local/share/trellis`. `.ci/run` installs the Debian packages it needs and fails if one of these tools is missing.

The test command, which CI runs, is:

```
make test
```

It runs every check in `tests/checks.txt` ten at a time and ends with `N passed, N failed`. Failing tests that are known stay in and are listed in `tests/known_misses.txt` with their reason; a listed miss that starts to pass fails the run, and so does any unlisted failure. The checks are lint, the generated-file check, the pin check, the document check, the C++ model tests and a short scenario, the development and unit testbenches of every unit, the whole-design synthesis with `synth_ecp5 -nowidelut` and nextpnr packing for the device, and the planted-fault check (`tests/faults.csv`), which plants each drawn fault in a copy of the design or constraints and fails unless its check catches it.

Outside CI:

| Command | What it does |
|---|---|
| `make pnr` | Full place and route on grade 8 with the committed seed (`flow/seed.txt`), every EBR and multiplier first bound next to its unit's anchor in `constraints/floorplan.csv` (`flow/floorplan.py`), timing-driven static placer and router1, no allow-fail or allow-unconstrained option, bitstream, timing and crossing checks, placement picture, into `build/pnr/`; nextpnr stops after four hours (`PNR_TIME_LIMIT`, in seconds) |
| `make pnr-seeds SEEDS="1 2 3 4"` | The same on several seeds side by side, with the release rule (committed seed and one of three others) |
| `make -C tb/top pilot_only` | The specification's pilot-only scenario on the whole RTL, internal taps against the model and suppression of each stage from the RTL's remodulated links (18 minutes) |
| `make -C tb/top reference` | The specification's reference scenario on the whole RTL, every internal tap against the model, LOCK_STATUS read every millisecond, SER and suppression from the RTL taps required equal to the model's (19 minutes) |
| `make -C tb/top latency_queue`, `latency_wide`, `latency_cap_four` | Four links whose frames end within 0.3 us of each other, ARP replies aimed at the datagrams, the latency of every datagram at the RGMII pins, at D1 = D2 = 2,600, at D1 = D2 = 4,200 and at the D1 + D2 cap (13 to 17 minutes each) |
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
| Pilot-only suppression, 30 dB per stage for every interferer | met once every link is tracked | measured on the remodulated links that the whole RTL gives its subtractors and equal to the model: `make -C tb/top pilot_only` (the specification's scenario, 48 frames of 12 slots, from 21 ms) 30.71 to 39.09 dB, link 3 at stage 1 the lowest, commit 8713072 (`runs/2026-12-23-estimator-pilot-only.md`); `make -C tb/top four_links` 38.6 to 41.7 dB; the estimator scales each pilot amplitude for its sequence's gain through the demodulator filter, which raised link 3 at stage 1 from 29.97 dB; the 33 dB design figure is missed by links 2 and 3 at stage 1 (32.84 and 30.71 dB) and by link 3 at stage 2 (32.94 dB) |
| Reference-scenario SER below 1e-3 after pass 3 | not met, expected | best pass-3 figures 5.3e-2 (strongest link) and 0.29 (weakest) over six receiver structures, 4.0e6 symbols per link and pass, commit 5f8e83e (`runs/receiver-study.md`); on the whole RTL only link 0 locks (SER 7.2e-2 in every pass, 7.9 dB per stage) and link 1 is acquired but never locks, as the specification's arithmetic predicts (`make -C tb/top reference`, commit b244405, `runs/2026-12-23-data-taps.md`) |
| Acquisition over +/-25 kHz without alias error | met in the six runs | acquired within 4.25 ms of pass-3 input at 4.8 dB Es/N0, commit db19864 (`runs/acquisition.md`) |
| Latency at most 500 us, constant within 40 us | met at the RGMII pins of the RTL | every datagram timed by the top-level testbench from the driven ADC sample of its frame's last symbol to its first receiver-header byte at the pins: four links with an ARP reply and three datagrams queued 189.79 to 226.16 us (spread 36.37 us, `latency_queue`), at D1 = D2 = 4,200 269.79 to 306.16 us (`latency_wide`), commit cd08c5b (`runs/2026-12-23-latency.md`); four links at the cap D1 = 8,180, D2 = 7,420 with a full queue 449.80 to 486.19 us (spread 36.39 us, `latency_cap_four`, commit 43f47f8, `runs/2026-12-23-remodulator-buffer.md`); in CI one link at the cap, 449.80 to 450.44 us, with rejected DELAYS writes above the cap (`latency_cap`) |
| Every unit at full count in the top level, every port on its pin | built | 12 demodulators, 8 remodulators, 4 estimators, 2 subtractors, 4 deframers, MAC transmit and receive with ARP, SPI host interface with the 8,192-sample snapshot of nine taps and the clause 22 MDIO master, 32 pins checked against the Trellis database |
| Top-level testbench against the model | 22 top-level checks in CI, all passing at commit b108629 | datagrams at the RGMII pins match the model byte for byte through host resets of every domain, a DCO stop and a 0.5 us DCO gap; 62 internal streams in 17 groups (decisions, measurement and assist records of every pass, parameter records, remodulated links and residuals of both stages, both subtractors' requests) equal the model's port records record by record up to the first event the model lacks (`runs/2026-12-22-top-taps.md`, `runs/2026-12-23-data-taps.md`); `data_links` runs links 1 and 3 with data, both locked, each remodulated from its data decisions at both stages, SER and suppression from the RTL taps equal to the model's; every domain reset (capture, dsp, eth_tx, eth_rx, and ctrl through reset_n) runs alone in mid-traffic with a host or port access on the domain's first clock edge after its release; the MDIO master runs against a clause 22 PHY model, with reset_n in a frame; the snapshot of the composite equals the driven ADC codes in all 8,192 words and a stage 2 residual equals the tap records; every new check fails on a bad input (`evidence`, `evidence_access`, `evidence_snapshot`, `latency_evidence`) |
| Fit on the LFE5U-85F | packs, places and routes | 64,753 of 83,640 logic cells (77.4 %), 61,043 flip-flops (73.0 %), 204 of 208 EBRs, 136 of 156 multipliers, 32 I/O pins, commit b108629 seed 1 (`runs/2026-12-23-grade8-merged.md`; EBR moves in `runs/2026-12-23-snapshot-ebr.md`, area history in `runs/2026-12-21-pack-baseline.md`) |
| Grade 8 place and route of the whole image | every clock met, hold included, on the committed seed and on the three others | `make pnr-seeds SEEDS="1 2 3 4"` at commit b108629, hard-block floorplan, timing-driven placement and router1: seed 1 (committed) dsp 86.97 MHz (80), eth_tx 146.67 (125), capture 166.50 (120), eth_rx 153.52 (125), ctrl 95.33 (50), routed in 2,855 s; seed 2 dsp 91.01, eth_tx 142.09, capture 161.84, eth_rx 163.16, ctrl 98.34; seeds 3 and 4 dsp 84.49 and 88.98, eth_tx 141.74 and 136.89, capture 150.67 and 185.70, eth_rx 165.81 and 153.96, ctrl 95.29 and 97.05; no hold violation line, all 37 crossing and reset fan-out rows within their bounds (the dsp hold's 7,302 reset inputs through registered legs, 7.74 ns of 12.5) and a packed bitstream on every seed (`runs/2026-12-23-grade8-merged.md`) |
| Grade 7 image, Doppler-rate tracking | not built | the rate field and the second NCO accumulator are in every interface and carry zero |

## Known issues

Targets missed, failing tests and parts not built, each with its reason. A failing test also stands in `tests/known_misses.txt`, where CI checks that it still fails for the listed reason.

Targets missed:

1. Grade 8 timing is met on all four seeds, but no clock keeps the margin of a third that the units get out of context: at commit b108629 the smallest is dsp at 84.49 MHz against 80 (seed 3) and 86.97 on the committed seed, down from 91.00 to 93.53 at e41b9fa. The worst dsp paths differ by seed and are mostly routing (7.3 to 8.5 ns of it): the correction's index and strobe registers across the die to the pass 1 demodulators (seeds 1 and 2), a pass 3 demodulator's block-engine divider (seed 3) and an estimator's launch chain (seed 4) (`runs/2026-12-23-grade8-merged.md`). Router1 takes 2,757 to 4,796 s against 1,401 to 1,884 s before, with the dsp hold legs back on general routing. The closure depends on the hand-written hard-block floorplan: without it the timing-driven router1 runs never finished, and the placement without timing drive reached 58.35 MHz on dsp (`runs/2026-12-22-grade8-router1.md`, `runs/2026-12-21-grade8-routing-trials.md`). The units were timed alone against the rule of a third faster than their clock; in the whole image no clock keeps that margin.
2. The units are still larger than their estimates after five area rounds (`runs/2026-12-21-pack-baseline.md`): 2,774 logic cells per demodulator against an estimate of 1,800 LUTs, 3,558 per estimator against 1,500 (`runs/2026-12-23-estimator-stage2-store.md`), and 1,250 per remodulator against 1,600 (`runs/2026-12-23-remodulator-buffer.md`). The image uses 204 of the 208 EBRs against the plan's 112: 12 for the snapshot, 6 per remodulator (two of them for the 2,048-word symbol buffer), 5 per estimator and 7 per demodulator. To make room for the snapshot the remodulators' gain stores, the ctrl counters and the estimators' stage 2 stores moved to distributed RAM (`runs/2026-12-23-snapshot-ebr.md`).
3. The reference-scenario SER target of 1e-3 after pass 3 is missed on every link by every receiver structure tried (`runs/receiver-study.md`): stage-by-stage removal cannot clear three 6 dB levels for the weakest link, and even joint detection of all four links per symbol gives 3.4e-3 to 6.6e-3. On the whole RTL only link 0 locks (SER 7.2e-2 in every pass, 7.9 dB per stage) and link 1 is acquired but never locks, as the specification's arithmetic predicts (`make -C tb/top reference`, commit b244405, `runs/2026-12-23-data-taps.md`).
4. Pilot-only suppression meets the 30 dB target only once all four links are tracked, the last at about 19 ms, because the links are acquired one after another. Links 2 and 3 miss the 33 dB design figure at stage 1 (32.84 and 30.71 dB) and link 3 at stage 2 (32.94 dB). Estimator phase loop noise is the largest remaining term; three loop changes tried in the model each lost elsewhere and were not adopted (`runs/2026-12-23-estimator-pilot-only.md`).
5. The estimator's gain and phase error exceeds its 1.4 % allowance at measurement Es/N0 of 10 dB and below.
6. Release checks without a result: the netlist smoke test and the four-state run, because Icarus does not finish building the flat gate-level netlist within an hour; line coverage of the top-level runs (measured before this round's units were added) is 95.0 % overall but 86.2 % (front end), 89.8 % (host) and 89.3 % (estimator), under the 90 % requirement, and the full-length rate run acquires no link with its pin stimulus.
7. CI took 30 minutes 9 seconds at commit 88f1144 with six checks at a time and nothing else on the machine, and 26 minutes 46 seconds at b108629 beside four place-and-route runs (empty HOME, 42 checks passed each time), against the aim of twenty minutes. This round added twelve top-level checks (the data links, the delay cap, the reset matrix, the MDIO master, the snapshot and their evidence runs), and the four-link pilot-only case (1,199 s with its share of the simulation build) sets the length of the run. With ten checks at a time CI took 22 minutes 46 seconds at commit 9e0f218 (42 passed, nothing else on the machine).

Failing tests (listed misses): none. `tests/known_misses.txt` lists no test.

Parts not built:

- The grade 7 image and Doppler-rate tracking. The rate field and the second NCO accumulator are in every interface and carry zero.
- The model's `residual_all` and `composite_delayed` records are not compared at the top level.

Weaknesses found and not yet removed:

- The estimator picks the wrong frequency alias in about 1 of 560 acquisitions at 4.8 dB; the link recovers through a track loss and a new search.
- Demodulator symbol records can come six cycles apart when a link's symbol clock runs fast, not eight as the stream rule first said; the units that read them sample on the strobe.
- Resource use per unit exceeds the requirements' memory and multiplier estimates (7 EBRs and 8 multipliers per demodulator, 6 EBRs per remodulator, 5 per estimator); the device totals fit, with 4 EBRs to spare.
- With data, a stage that works from soft decisions also removes part of a weaker link that is symbol-synchronous with the stronger one. With two links a whole number of symbols apart the weaker link never locked in the model at 9 to 20 dB below, and half a symbol apart it locked in 9 of 11 cases with a pass-2 SER of 0.26 to 0.36 (specification, section Cancellation with data). The CI data case relies on that half-symbol offset, and the pass-2 lock of its weaker link sits at the 3.0 dB lock rule, so an estimator or decision change can make it fail its lock expectation.
- Remodulators are enabled by the estimator's track, not by the pass's lock, so a link tracked from pass 2 is remodulated at stage 1 from unlocked pass-1 decisions (-1.3 dB in `top_data_links`); only REMOD_ENABLE stops it. The demodulator's block SNR reads low at low SINR (link 1 averages -2.0 dB in the model where the arithmetic gives about 0.1 dB).
- With all four links at the same delay the model acquires three and delivers one link's frames (`runs/2026-12-23-latency.md`). Pilot-only datagrams carry a zero frame counter.
- Near D = 2,352 samples, where a decision reaches the remodulator just as it is first needed, the model and the RTL can disagree by a few answers, because the units receiver model sees symbol records up to about four steps later than the RTL does (`runs/2026-12-23-remodulator-buffer.md`). Nothing was run near that delay.
- The remodulator clears its 2,048-word symbol buffer for 2,048 cycles (25.6 us) after every reset and gives late answers meanwhile.
- The specification states no limit on a link's delay rate. The estimator unit test steps a link's timing by 96 samples at a restart, the largest step that the demodulator's loop limits let one track step apply, and every record stays on time and bit-exact; a restart has about 105 samples of slack, and a step of 130 samples makes the stage 1 record 50 cycles late (commit c2a2887). The estimator note's figure of 29 samples disagrees with this and has not been reconciled.
- A demodulator copy whose re-centre keeps the job's correction passes both the unit testbench and the development harness; whether it is equivalent is not established. The remodulator unit testbench's line coverage is 78.5 %, the missed lines all in elaboration-time functions.
- The estimator's pilot amplitude scales depend on the demodulator's filter table; the generated-file check fails when the table changes without the scales being regenerated.
- The dsp crossings into ctrl have four synchronizer stages so that every source that a dsp reset clears arrives after ctrl sees the reset; that four cover the routing difference is reasoning, not a measurement, and the netlist check behind it covers the host interface only. The host development harness's bound on late pulses lost at a host dsp reset was raised from 100 to 140 of 345 (103 measured) for the longer round trip (`runs/2026-12-23-dsp-reset-view.md`).
- The dsp hold legs put about 7,200 reset pins back on general routing. The image gained 2,358 flip-flops with the legs and the host changes, most of them believed to be registers that Yosys no longer merges across units, which is not confirmed (`runs/2026-12-23-dsp-hold-legs.md`).
- The constraints put no pull-up on MDIO, and the interface document assumes one on the board. Datagrams can be sent while the PHY is still held in reset; the interface document tells the host to wait.
- The residual snapshot is compared with the RTL's residual stream, which the same run compares record by record with the model, and only 256 of its 8,192 words are read, because the whole window over SPI takes 33 ms of simulation. The evidence run for the capture first-cycle RESET_STATUS check alters the expected value rather than the design. Not tested at the top level: reset_n during a datagram on the wire, an eth_tx reset held over two frame completions, the snapshot's first-sample and status timing, an arm that replaces a running capture, index_gap after a DELAYS write and PHY_CONTROL.reset in the middle of an MDIO frame.
- The top-level testbench simulates the plain form of the adders. The carry-cell form that synthesis builds (`FSIC_FUSED_CARRY`) is covered by each unit's development harness in both forms, by the SAT proofs of every fused adder case and, for the demodulator, by a two-cycle equivalence check of the whole fused unit against the plain one, not by the top-level runs.
- On seed 2 of the trial netlist with the carry map (commit 5d2c2e3 put through the map of c659316), router2, which the flow no longer uses, stopped in its first iteration on an arc it could not route at all (into input B of the logic cell at X27/Y79 SLICEC); seed 1 of the same netlist and both seeds of commit 5d2c2e3 did not show it. The cause is not established, and nothing shows that it cannot happen to the product image.
- Shared carry chains carry false paths across their junction bits, which nextpnr times; sums with late inputs must stay at the top of a chain, and nothing checks that automatically.
- A DELAYS write while links run leaves each remodulator's oscillator phase unaligned until its next parameter record, up to the delay change plus 2,048 samples later, so cancellation is lost meanwhile and a weak link can lose lock. The interface document tells the host to write DELAYS with the links disabled; re-aligning the oscillator on an index jump is not built, and no top-level run steps DELAYS in mid-traffic (design review, row 12).
- A frame completed less than about 80 ns before ctrl sees a host dsp reset loses its FRAMES_OK or CRC_ERRORS count, although its datagram can still be sent (design review, row 14).
- The snapshot takes the index and strobe of a stage's residuals from link 0, because the subtractor emits its four residuals on one strobe, so a change to that rule in the subtractor breaks it. The host interface with the snapshot was timed out of context on two seeds only, before the snapshot's report copy register was added, and with its taps as ports.