# Doppler-rate tracking plan review

We reviewed the plan for Doppler-rate tracking (specification, section Doppler-rate tracking, the rate sections of the estimator and remodulator notes, run record *Doppler-rate tracking plan: loop study and grade 7 baselines* and the loop study) against the requirements, before any RTL change. We worked eight cases through it and recomputed its tables. Seven findings went into the design review table as rows 34 to 40. This record holds the cases that showed no fault and what was left unchecked.

The figures below come from `make -C model/studies rate-plan-review` at commit 87b6a2e, which runs `rate_plan_review.py`. It simulates the planned records of a noise-free track against the remodulator's oscillator rule, runs the study's loop model for the rate settling, and steps through today's track step program word by word. Everything else is arithmetic from the plan's own figures and the unit sections.

```
stage 1: 3068 phase units, 1 LSB (bound 4,160 and 2)
stage 2: 3102 phase units, 2 LSB (bound 4,160 and 2)
high    largest pole 0.99988, within 279 Hz/s after 23648 slots (1.21 s)
25 kHz: 3.60 degrees, suppression at most 24.0 dB
normal update, low class, to the CORDIC wait: 153
restart at the first measurement, to the stage 1 record: 296
```

## Cases

| Case | Result | Rows |
|---|---|---|
| 1. +/-3 kHz/s at the +/-25 kHz edge | No fault within the range. The clamp and the record wrap only at 78.1 kHz | 38 |
| 2. Reversal +5,000 to -5,000 Hz/s, rate step | Phase holds. The rate field settles slowly in the high and middle classes | 37 |
| 3. Ramp through 0 Hz | No fault | |
| 4. Link at -20 dB held below lock while ramping | No new fault. Row 22 of the design review stays as recorded | |
| 5. Record slack at the D1 + D2 cap | The budget rests on stale figures and the restart path misses the 96-sample bound | 36 |
| 6. Remodulator phase at a boundary and after a jump | Boundaries hold. The re-alignment loads late and overwrites its own base | 34, 35 |
| 7. EBRs, multipliers and logic | EBRs and multipliers hold. The re-alignment logic is undercounted | 40 |
| 8. Grade 7 dsp paths | No new logic on the estimator program step. The remodulator's new select is not covered | 40 |

**Range edge.** At 25 kHz F is 2.68e6 x 2^13, a third of its clamp, so a link within the requirement's +/-25 kHz never reaches the clamp and never has its rate zeroed. Every consecutive record of a noise-free track agrees with the running accumulator within 3,068 phase units (stage 1) and 3,102 (stage 2), and within 2 LSB of frequency. The runs covered +/-25 kHz and 0 Hz, rates of +/-3,000, +/-5,000 and 11,642 Hz/s, and timing changes d of 0, +1, -1 and random. The accumulator's R k stays below 2^34. The only fault lies at the clamp (row 38).

**Rate steps.** The study's low-class peaks (0.55 degrees for the step, 1.10 for the reversal) stay under the quarter gate of 5.62 degrees. The reversal is a step of 10,000 Hz/s, so with the overshoot of 1.31 the rate swings to about -8,100 Hz/s. Three times the 4.8 dB rate noise (936 Hz/s) takes that to about -9,040 Hz/s, which is inside the clamp of 11,642 Hz/s. The high and middle classes follow the phase at once, but their rate state needs 1.21 s and 0.52 s (row 37).

**Through 0 Hz.** Every shift of the table is arithmetic, and the runs that start at 0 Hz cross it at once in either direction with the same bounds. The fields have no sign case of their own.

**Link held below lock.** With no usable measurement the track keeps predicting with F' = F + R, and it is lost after 32 slots (1.64 ms). Over that time a 5,000 Hz/s ramp moves the phase by 2.42 degrees without the rate term. With the rate term, a rate error of 514 Hz/s (3 sigma at 10 dB) moves it by 0.25 degrees. The records then go out with `enable` low, the remodulators of the link output zero, and the demodulators get the stop assist, so the user sees that link's datagrams stop. The link is found again by the pass 3 search in at most 4.25 ms plus 0.43 ms to the demodulator start, with R = 0, and the low class brings the rate within 3 sigma in 435 slots (22 ms). Where one pass keeps the track while another pass's demodulator is held, the held loop reaches the 6.2 kHz pull-in limit after 1.24 s at 5,000 Hz/s and stays out until the track is lost, as row 22 records. In a 20 dB spread the pass 1 demodulator of the weakest link is held from the track's first block, so every long run at the range rate reaches that limit, but that demodulator does not lock in the composite anyway.

**Acquisition assist and stage 2 record.** The assist leaves at n_79 + 258 whatever the program length, so its 1,424 samples at the cap do not change. Block 79 arms it 245 cycles after its launch today, and the track start adds about nine words against 503 cycles. The stage 2 record has 414 samples today at D2 = 2,352 and loses at most about 67 samples to the added words. Neither holds a fault. The track step itself does (row 36).

**Budget.** The EBR count stays at 204 of 208 and the multipliers at 136 of 156. The stage 2 rate goes into 5 TRELLIS_DPR16X4, and the program (745 words today, about 880 planned by our count) stays below the 992 words under the arctangent table, so the ROM keeps its two EBRs. The plan's totals are correct as arithmetic (65,664 + 4 x 40 + 8 x 150 = 67,024 cells, 80.1 %, and 64,227 flip-flops, 76.8 %).

**Grade 7.** The estimator's program step (12.09 ns on seed 3 of the grade 7 image, 82.71 MHz, 0.41 ns of slack) keeps its operand select and adder, and the `rate` register is only a new load target of the accumulator. That path is mostly image routing (8.47 to 8.63 ns out of context), so its figure after the change depends on the new placement and is not predicted here.

## Arithmetic checked

- The extrapolation table follows from theta + f k + R k^2 / 2^25 at k = -1,024 and k = 1,024 + d for all three fields. The rate term left out of the slot step is 64 phase units, not 32 (row 39).
- The F update shifts give e << 1, e and e >> 6 for q = 1, 2 and 8, which are today's per-sample shifts of 12 and 13 and a new 19 (today 16). The rate update e >> 12 gives 2^-14 on R / 4.
- The rate LSB of 0.0222 Hz/s, the clamp of 11,642 Hz/s, the ramp lags (4.94e-5 and 3.29e-5 rad per slot squared), the quadratic fit's 2,668 Hz/s (the plan gives 2,660), the acquisition spread of 5.5 and 9.1 Hz and the held-loop times of 1.24 to 3.1 s and 12 to 22 s all agree.
- The re-alignment's products are 47, 35 and 50 bits wide, abs(k) stays below 2^15, and its rate term is 2^24 phase units (1.41 degrees) at the clamp and 0.36 degrees at 3,000 Hz/s, as the plan states.
- Restart, track loss and dsp reset. The restart keeps F and R, a lost track takes its rate with it, and after a dsp reset the track start loads F and R = 0 before either is read. Word 12 is written by block programs only below WAIT, and R = 0 goes in after the last use of the fractional timing. The re-alignment's busy flag is cleared by `rst`. We found no fault in these rules.
- The requirements give no Doppler rate. The +/-5,000 Hz/s range is the plan's own, set from the project's scenarios.

## Not checked

- No model or RTL was run, because neither has the change yet. Every figure is arithmetic or comes from the review script.
- The program walk takes every conditional branch other than the class test as falling through. It gives 296 cycles for a restart, as measured, and 311 to 319 for a normal update against the measured 309 to 313. The word counts of the planned program (about 37 before the wait and 95 after it) are our estimate from the listed operations, not an assembled program.
- The cell count of row 40 assumes one logic cell per adder or select bit.
- The extrapolation errors after a DELAYS step (1.35, 2.97 and 3.14 degrees) and the record noise table were taken from the study and not recomputed.
- The suppression lost at the top level through row 34 is the single-link bound (24.0 dB at 25 kHz), not a run.
