# Remodulator re-alignment in fewer logic cells

The oscillator re-alignment had made the remodulator 1,740 logic cells out of context, 486 more than before it and against a fit budget of 1,250, and the eight units put the image at 84.1 % of the device. The first form formed ~k and -k in a 33-bit adder for each of the two candidate records to get abs(k) and a sign, multiplied top bit first with an 80-bit product chain (f k and R k) and a 57-bit square chain preloaded with the phase, and combined them in a 65-bit load chain. We rebuilt it so that the loaded values and the cycles in which they are formed and loaded stay exactly the same (commits 9289138, 9bc8e05 and 459d956, with comment changes in 0cf8246 and c22883c). Verilator 5.046, Yosys 0.69 and nextpnr 0.11 were used on a shared machine.

## Changes

- Both offsets come from one chain, which also holds the follow gap and ~(n + 16), since both records are settled at stage 0. `activate` still only picks between two registered sums.
- abs(k) is formed one bit per cycle from k, lowest bit first (bit j of k inverted for a negative k once a lower bit has been 1), so no adder forms -k. k = -2^15 gives zero by itself. The bits used enter `digits` at the top and serve the square pass again in the same order.
- Both passes shift their sums down instead of doubling their accumulators. R k needs a 33-bit accumulator and a 15-bit shift register for its low bits. The square wraps at 56 bits, because after step j only its low 57 - j bits matter.
- The square operand is R k with freq 2^25 added, so the square pass forms freq k' 2^25 together with R m^2. The f k accumulator and the 32-bit phase preload went, and the phase is added in the load chain instead.
- The low 24 bits of the frequency load are read from R k directly, which an activation now clears, so `load_freq` keeps only its upper 32 bits.
- Three chains (67, 91 and 98 halves) replace six, which saves 12 feed cells.
- `second` takes every accepted record. It is read only while two records wait, and with `first_load` in its clock enable the head test reached it through one more logic level. That path was the worst one of seed 4 before this change (below).

## Results

Out of context on grade 7, with the synthesis and nextpnr commands of `make -C tb/dev/remod ooc GRADE=7 UNITS=remodulator`, three seeds side by side and the fourth on its own. The first-form row was measured at 53de0c0, whose remodulator RTL is that of a85f4f2.

| RTL | Logic cells | Flip-flops | CCU2C | LUT4 | Fmax, seeds 1 / 2 / 3 / 4 (MHz) |
|---|---|---|---|---|---|
| f60e9b0, before the re-alignment | 1,254 | 2,251 | 417 | 324 | 123.46 / 118.55 / 127.86 / 122.67 |
| 53de0c0, first form | 1,740 | 2,589 | 573 | 466 | 122.67 / 117.79 / 112.04 / 113.21 |
| 9289138, one offset chain, shifted accumulators | 1,653 | 2,554 | 546 | 437 | 117.21 / 109.97 / 108.81 / not run |
| 9bc8e05, f k in the square, three chains | 1,625 | 2,517 | 551 | 407 | 126.50 / 119.46 / 112.68 / 106.73 |
| 459d956, `second` enable | 1,624 | 2,517 | 551 | 406 | 120.63 / 117.48 / 119.93 / 125.63 |

The CCU2C and LUT4 counts of f60e9b0 come from our own synthesis of that commit, and its Fmax figures are those of the unit section *Remodulator*.

The re-alignment now costs 370 logic cells and 266 flip-flops against f60e9b0, down from 486 and 338. For the whole image, `python3 flow/expect_misses.py synth-pack -- flow/synth_pack.sh` passed at 459d956, and packing reported:

```
Info: 	          TRELLIS_FF:   65408/  83640    78%
Info: 	        TRELLIS_COMB:   69421/  83640    82%
```

That is 928 logic cells (8 x 116) and 576 flip-flops (8 x 72) fewer than the 70,349 cells (84.1 %) and 65,984 flip-flops of the release 3.0 run at 58ba26b (run record *Release checks at 58ba26b: routing not finished*), whose RTL is that of 53de0c0. The image is now at 83.0 % of the logic cells, against 78.5 % for release 2.0.

The worst paths at 459d956 are all outside the re-alignment:

```
seed 1  8.29 ns  stage_valid[7] -> rows and products chains of tap group 0 -> product_q[1]
seed 2  8.51 ns  first[134] -> control chain -> fetch_now -> buffer.0.0.WEA
seed 3  8.34 ns  first[135] -> control chain (head test) -> shift -> frequency chain -> first (peak)
seed 4  7.96 ns  first[134] -> control chain (head test) -> shift -> frequency chain -> first (peak)
```

At 9bc8e05 seed 4 missed 107 MHz on a path that was there before the re-alignment:

```
Info: Max frequency for clock 'clk': 106.73 MHz (FAIL at 107.00 MHz)
first[135] -> control_adder.gen_cell[7] (since_head[15]) -> accept -> second CE, 9.37 ns
```

Seeds 5 and 6, run only to see the spread at 9bc8e05, gave 114.68 and 111.43 MHz, and seed 5 of the first form 115.82 MHz. The first form gave 113.21 MHz on seed 4 in our run, where the unit section had 111.82 MHz at 9a365a4. Seeds 1 to 3 agreed with the note.

## Checks

The outputs of the following runs at 459d956 were compared line for line with the same runs at 53de0c0. Apart from the source line number in the assertion message of `minus8`, they are identical:

| Run | Result at 53de0c0 and at 459d956 |
|---|---|
| `make -C tb/dev/remod test` | all 7 tests pass, `bitexact` 29,876 samples, 22,937 non-zero, 0 mismatches |
| `make -C tb/unit/remodulator test` | 18 passed, 0 failed |
| `make -C tb/dev/remod rate` | 29 passed, 0 failed, `realign bitexact` 21,000 answers, 0 mismatches |
| `make -C tb/dev/remod rate-faults` | rate fault, RTL square fault and model square fault detected |

- The RTL square fault now reduces the square operand to freq 2^25, so it takes out R m^2 and keeps freq k'. Its phase errors equal those of the old fault exactly, for example -16,776,160 units at k = 32,767.
- `python3 flow/expect_misses.py top-ci -- make -C tb/top ci` passed with 223 passed, 0 failed, on 9bc8e05 and again on 459d956 with the same lines. Both remodulated-link taps matched the model (776,708 and 776,644 records, 0 differ).
- `python3 flow/expect_misses.py top-delay-rate -- make -C tb/top delay_rate` passed on 459d956 with 987 passed, 0 failed, and both remodulated-link taps equal to the model (1,509,200 records each, 0 differ).
- `python3 flow/expect_misses.py top-four-links -- make -C tb/top four_links` passed on 459d956 with 4,536 passed, 0 failed, every internal tap equal to the model (3,981,152 remodulated records per stage, 0 differ), and the suppression measurement passed 8 of 8, while its planted case (link 3 taken out of stage 1) failed as it must.
- `make -C tb/dev/remod equivalence` proved all 26 cases at 459d956 (10 modes and widths, 16 chain parameter sets), among them the new chains of width 67 (mode 1), 91 (mode 6) and 98 (mode 2).
- `make lint` passed, and `make -C tb/unit/remodulator coverage` gave 323 of 327 lines of `remodulator.sv` (98.8 %).
- Before the RTL was written, a Python model of the new bit-level steps was compared with the model's formula for 24,728 cases (k from -40 to 40, -2^15, +/-32,767, 32,751, +/-5,580, +/-7,628, +/-16,384 and 3,000 random k, each with extreme and random freq and rate). All agreed. It is not committed.
- A scratch copy of the rate harness with three more jumps (k = -32,768, -32,767 and +1,016 at the loading request, rate 524,287) ran on 9bc8e05 with `realign bitexact` at 0 mismatches. At k = -32,768 the RTL and the model agree and miss the exact extension by the same amount, because the rule takes that k as 0. The case is not committed.

## Not checked

- The whole image was not placed or routed, so whether router1 now finishes is not known.
- The other `make -C tb/top` cases, the model tests and the planted-fault check were not run. The model did not change, and the two planted faults in `remodulator.sv` sit on lines that did not change.
- nextpnr reports only the worst path, so the paths of the re-alignment were not timed by themselves.
