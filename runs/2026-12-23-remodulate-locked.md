# Remodulation from locked passes only

A remodulator was enabled by its link's track and did not look at the lock of the pass whose decisions it used. In `top_data_links` link 3 is tracked from its pass-2 measurements but never locks in pass 1, so stage 1 remodulated its unlocked pass-1 decisions (77,253 records made from data decisions) and added power to link 1's pass-2 input instead of removing it (-1.27 dB). Only REMOD_ENABLE could stop it.

The lock already travels with every decision. A demodulator releases a slot with the lock state it has after the next slot's pilot block, so all 512 records of a slot carry the same `locked` bit. The remodulator now stores a data decision with `locked` low as zero, outside pilot-only mode (commit 3abfc67, RTL, model and both remodulator testbenches). The stored value is fixed when the record arrives, so whether a symbol is cancelled depends on its tag alone, and the stage starts or stops cancelling at the sample index where the slot's first symbol enters the pulse window. No level is sampled with a request, so the residuals stay aligned and the model follows without any cycle rule. The estimator is unchanged.

## Two variants

The first version (commit c0f2117) also zeroed the known pilots of an unlocked slot. In the bit-exact model of the data case it removed the negative stage 1 figure, but link 3 then lost its pass-3 lock twice, and its locked pass-3 data decisions after 10.5 ms fell from 17,110 to 12,310. Its pass-3 block SNR stayed near its pass-2 figure (-1.4 to 6.2 dB), where it had been 5.8 to 14.7 dB before. The likely cause, which we did not isolate further, is that with link 3's known pilots removed from link 1's pass-2 input, link 1's soft pass-2 decisions carry less of link 3's pilots, so stage 2 takes less of them out of link 3's own pass-3 input, and the block SNR comes from the pilots. We kept the known pilots (commit 3abfc67), which brought the pass-3 block SNR back to 6.7 to 13.0 dB and the lock with it. They are not decisions, and pilot-only mode, which regenerates every symbol, ignores the lock as before. The first variant was run in the model only.

## Results

Model runs used `fsic_receiver --scenario tests/cases/<case>.txt --receiver units`. The RTL runs were `make -C tb/top data_links reference pilot_only`, before at 040f7b6 and after at 3abfc67, Verilator 5.046, three cores. SER and suppression count from 10.5 ms in `data_links` and from 21 ms in the other two.

| `data_links` | Before (040f7b6, RTL) | Pilots zeroed too (c0f2117, model) | After (3abfc67, RTL) |
|---|---|---|---|
| Link 1 SER, pass 1 / 2 / 3 | 0 / 0 / 0 (17,328 each) | 0 / 0 / 0 | 0 / 0 / 0 |
| Link 3 SER, pass 2 | 0.276 (13,750) | 0.263 (13,750) | 0.263 (13,750) |
| Link 3 SER, pass 3 | 0.257 (17,110) | 0.256 (12,310) | 0.251 (17,110) |
| Suppression link 1, stage 1 / 2 | 16.87 / 16.95 dB | 17.13 / 17.20 dB | 17.13 / 17.42 dB |
| Suppression link 3, stage 1 / 2 | -1.27 / 3.43 dB | 0.00 / 2.55 dB | 0.25 / 2.68 dB |
| Link 3 records from data decisions, stage 1 / 2 | 77,253 / 81,977 | | 0 / 66,093 |
| Testbench | 1,069 passed, 0 failed | | 1,070 passed, 0 failed |

Link 3's stage 2 figure is lower because its decisions are no longer subtracted in the slots where its pass-2 lock has dropped (the lock changed state six times). Link 1 gains 0.26 and 0.47 dB, because its track no longer sees a pass-2 input disturbed by link 3. Acquisition and lock times did not move (link 1 acquired at 4.34 ms, link 3 at 9.28 ms and locked in passes 2 and 3 from 10.19 and 10.26 ms). Every tap group stayed equal to the model:

```
taps stage 1 remodulated links: 2008760 records compared, 0 differ, 0 missing, 0 extra, lag 13 to 13 samples
taps stage 2 remodulated links: 2008760 records compared, 0 differ, 0 missing, 0 extra, lag 29 to 29 samples
link 3 pass 1: locked from composite sample -1, 0 lock changes, 0 locked data decisions, stage 1: 8374 remodulated records, 0 from data decisions
SER and suppression equal the model
```

The 8,374 stage 1 records of link 3 are its known pilots.

`reference` gave the same figures before and after: link 0 locked in every pass with SER 7.22e-2 (5,749 of 79,672) and 7.89 and 7.94 dB of suppression, link 1 acquired and never locked, links 2 and 3 never acquired, and LOCK_STATUS 0x00010007 and 0x00030007 in the same milliseconds. No unlocked decision reaches an enabled remodulator in that scenario, and the model's 67 port streams (decisions, measurements, assists, parameter records, remodulated links and residuals) were identical before and after, record for record. The testbench passed 571 checks against 569 before. The two added checks are the new rule for link 1 at both stages.

`pilot_only` ignores the lock and did not change. Its suppression stays 36.92, 36.27, 32.84 and 30.71 dB at stage 1 and 39.09, 38.38, 35.64 and 32.94 dB at stage 2 (links 0 to 3), with all 4,767,820 remodulated records of each stage equal to the model and 1,048 checks passed in both runs. The model's port streams were again identical.

## Out of context

`make -C tb/dev/remod ooc SEEDS="1 2"` on the remodulator alone:

| RTL | COMB | FF | EBR | Fmax, seeds 1 / 2 (MHz) |
|---|---|---|---|---|
| 040f7b6, lock not used | 1,250 | 2,250 | 6 | 131.68 / 142.45 |
| 3abfc67, zero chosen beside the soft value | 1,254 | 2,251 | 6 | 143.51 / 132.89 |
| Soft value cleared in the input register (not adopted) | 1,251 | 2,250 | 6 | 134.35 / 136.07 |

The change costs 4 logic cells per unit and takes the remodulator 4 cells over the integration's fit budget of 1,250. Clearing `soft_i` and `soft_q` in the input register when `locked` is low gives the same stored values for 1 cell, and that form passed the development harness and the unit testbench in a scratch copy, but it came after the whole-RTL runs above and was not adopted, because those runs would have had to be repeated. Both forms stay far above the 107 MHz out-of-context target.

## Checks and failure evidence

The development harness has a `lock` test with four slots (locked, unlocked, locked, unlocked in pilot-only mode), and `bitexact` now has two unlocked slots, one of them in pilot-only mode. The unit testbench has two segments of unlocked decisions and the check `unlocked decisions answer zero`. The top-level testbench fails a run in which a stage has records made from data decisions of an acquired link whose demodulator in that pass never locked. We ran the new harnesses against the RTL of 040f7b6 and of c0f2117 in a scratch copy:

```
040f7b6  unlocked data              1848 answers, 1848 not zero, 0 late MISS
040f7b6  FAIL unlocked decisions answer zero     3566 of 3566, first at cycle 39822
c0f2117  unlocked pilots            56 answers, 0 not zero, 0 late MISS
c0f2117  FAIL bitexact                           375 of 52716, first at cycle 43270
```

Both runs also failed the development `bitexact` test (1,837 and 188 mismatches). An RTL that zeroed decisions in pilot-only mode as well failed the `lock` test on the pilot-only slot. The top-level testbench of 3abfc67 built on the RTL of 040f7b6 failed `data_links` on the new check alone (1,069 passed, 1 failed):

```
FAIL [12754.00 us] stage 1 remodulates no data decision of link 3, never locked in pass 1: 77253 records
```

At 3abfc67 `python3 flow/run_checks.py --only` passed all 22 top-level checks (8 s for `top-spi-timing` to 1,037 s for `top-four-links`, three at a time on three cores) and `remod-dev`, `remodulator-unit`, `subtractor-unit`, `estimator-unit`, `model`, `model-units-pilot-only`, `lint`, `docs` and `generated`.

## Not covered

- `planted-faults`, `synth-pack` and the whole `make test` were not run. No row of the fault table points at a line that changed.

- One seed of each scenario. Link 3's pass-2 lock in `top_data_links` still rests on about 3 dB of SINR against the 3.0 dB rule.
- The pilots-zeroed variant was run in the model only. The RTL of that commit passed the unit and development tests that it was written with.
