# Remodulator symbol buffer at the delay cap

The remodulators kept a decision for 512 symbols after it arrived, which served D1 and D2 only up to about 4,400 samples. DELAYS accepts 8,180 each with D1 + D2 up to 15,600, and above 4,400 every remodulated answer was late, so cancellation stopped and only the strongest link was received. We deepened the symbol buffer to 2,048 words in RTL and model (commit 4b60e7f). Every run below used that commit, or 43f47f8, which only adds the `latency_cap_four` target and its case. Verilator 5.046, Yosys 0.69 and nextpnr 0.11 were used on a shared machine.

## Depth

A decision is fetched once, as the newest symbol of a window, D - 32 samples after its pulse peak reaches the composite. It arrives about 2,320 samples after that peak, which we took from the model edge with 512 words (no late answer at D1 = 4,400, 44,520 at 4,405). At D = 8,180 it must therefore stay for 8,180 - 32 - 2,320 = 5,828 samples, or 1,457 symbols. The address is the low part of the tag, so the depth is 2,048 and the reach is 2,320 + 32 + 8,192 = 10,544 samples. The derivation is in the unit section *Remodulator*, Buffer depth.

The word shrinks from 16 to 14 bits (`{valid, tag[15:11], Q, I}`), and the 2,048 words take two EBRs of 2,048 x 9. The clear after every reset now takes 2,048 cycles (25.6 us, was 6.4 us). Symbol records are dropped and every fetch reads as missing during the clear.

## Results

| Run | 512 words | 2,048 words |
|---|---|---|
| Model, four links at D1 = 8,180, D2 = 7,420 (`top_latency_cap_four`) | link 0 only, 849,156 late at stage 1, suppression 0 dB, 11 passed, 13 failed | all four acquired, 0 late, 24 passed, 0 failed |
| Same, stage 1 suppression, links 0 to 3 | 0.0 dB each | 41.1, 40.2, 37.0, 31.2 dB |
| Same, stage 2 suppression, links 0 to 3 | 0.0 dB each | 41.4, 40.4, 37.6, 33.6 dB |
| Same, model latency | 450.00 to 450.03 us, link 0 | 450.00 to 485.77 us |
| RTL `make -C tb/top latency_cap_four` | not run | 856 passed, 0 failed, 89 datagrams, 449.80 to 486.19 us |
| Remodulator out of context, COMB / FF / EBR | 1,251 / 2,256 / 5 | 1,250 / 2,250 / 6 |
| Fmax, seeds 1 / 2 / 3, target 107 MHz | 149.70 / 138.10 / 139.94 | 131.68 / 142.45 / 135.48 |
| Whole image after synthesis (`make synth`), EBRs of 208 | 196 | 204 |

The model runs used `fsic_receiver --scenario tests/cases/top_latency_cap_four.txt --receiver units --acquired --no-late --min-suppression 30 --max-latency-us 500 --max-variation-us 40`. The 512-word figures came from the model of the merge commit before 4b60e7f. The out-of-context figures came from the synthesis and nextpnr commands of `make -C tb/dev/remod ooc` on the remodulator alone, and from `ooc_report.py` on the routed logs. Eight units take 8 more EBRs, which leaves 4 of the device's 208 free. The 512-word count comes from `make synth` on the merge commit 1b1270b, the 2,048-word count from synth-pack, whose packing reported `DP16KD: 204/ 208 98%`.

From the RTL run at the cap:

```
taps stage 1 remodulated links: 4205088 records compared, 0 differ, 0 missing, 0 extra, lag 13 to 13 samples
taps stage 2 remodulated links: 4205088 records compared, 0 differ, 0 missing, 0 extra, lag 29 to 29 samples
latency link 0: 34 datagrams, min 449.80 us, max 450.44 us
latency link 3: 11 datagrams, min 485.55 us, max 486.19 us
ARP: 16 requests, 16 replies, 15 met by a data datagram, at most 4 datagrams back to back behind one
```

The worst case of 486.19 us lies under the derived 488.2 us, and the spread of 36.39 us under the derived 36.8 us. `REMOD_LATE` read zero for every link and stage.

## Edge disagreement at D = 4,400

With 512 words at D1 = D2 = 4,400 the RTL answered zero at model steps 201,377 to 201,379 (stage 1, link 0) and 205,777 to 205,779 (stage 2), where the model had small values. The top-level testbench prints three differences per stream, so the later ones went unseen. The model's port records show the cause. The requests of steps 201,377 to 201,379 read word 0 for tag 48,128, the first pilot that the window met. Tag 48,640, which overwrites that word, reached the model's remodulator at step 201,380:

```
pass1 link 0 symbol tag 48128 pushed at step 199333
pass1 link 0 symbol tag 48640 pushed at step 201380
stage 1 link 0 remodulated, step 201377: index 369, -4 + 30j (first nonzero answer)
```

The remodulator's own rule lets a request see every symbol record that reaches its port up to 6 cycles after it. In the units receiver a request of step t sees the records of steps up to t - 1 only. The tap lags of the cap run (pass 1 decisions 1 sample, stage 1 answers 13 samples, of which 12 are `REMOD_LATENCY`) put the RTL request of step t one sample after the step, as the record of that step, so the RTL sees records up to about step t + 3. The RTL therefore wrote tag 48,640 before its fetch, and the model did not. The receiver's loop says that records lead their use by far more than a few cycles, and at the buffer edge they do not.

The remodulator and its model agree at the edge under the port rule. The new `edge` test of the development harness runs the window 2,046 to 2,050 symbols behind the stream, with the symbol records at each of the 8 cycles against the requests, and a delay step that flushes the window near the edge:

```
edge: 40 runs, 22 with late answers before the step, 18 without, 0 with mismatches
PASS edge
```

We changed neither side for the edge. With 2,048 words the upper edge lies near D = 10,544, beyond every accepted delay. The lower edge, where a decision arrives just as it is first fetched, lies near D = 2,352 samples, and DELAYS accepts it. There the RTL can answer with a decision that the model reports missing. Making the units receiver follow the port rule means running the demodulators some steps ahead of the requests, which changes the order against the estimator as well. It is not done.

## Other changes and evidence

- The `buffer` test of the development harness now sends requests through the whole clear and starts the stream after it, because its 400 answers after a reset would otherwise all fall in the longer clear. With the gate that marks fetches made during the clear removed (`swept_e` held at 1), 324 answers of the first post-reset phase and 732 of the last were not late, and the test failed.
- The unit testbench waits for the power-up clear before its first segment, and its overwrite segment uses a lead of 2,070 symbols. Its reference model holds 2,048 words.

## Checks

`python3 flow/run_checks.py --only ...` gave PASS for remod-dev (56 s), remodulator-unit, lint, docs, model-units-pilot-only, top-ci (190 s), top-four-links (621 s) and synth-pack (606 s). `make -C tb/dev/remod equivalence` proved all 23 cases, the new 12-bit write chain among them.

## Not checked

- Place and route of the whole image with the 8 added EBRs. Only synth-pack and the out-of-context runs were made. With 204 of 208 EBRs bound by the floorplan, the hard rows are nearly full, and routed timing may move.
- The lower edge near D = 2,352, in model or RTL.
- `latency_cap_four` ran once, on one seed, outside CI.
