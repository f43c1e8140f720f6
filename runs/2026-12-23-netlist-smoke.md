# Netlist smoke test in Verilator

The release's netlist smoke test had no result. Icarus was given the flat gate-level netlist, and its build was stopped unfinished after 56 minutes, against the 60-minute limit of `release-netlist`. We moved the netlist run to Verilator, on the cell-level netlist that yosys writes back from `build/synth/fusilier.json`, with the Yosys ECP5 simulation cells and the DP16KD and MULT18X18D models of `tb/netlist`. The yosys flatten is not needed for Verilator, which inlines the 106,917 cell instances itself. The RTL runs in Verilator as before, with the same harness.

## Cause and fix

Three problems stood between the netlist and a passing comparison.

- The MDIO tristate is a yosys `$_TBUF_` gate, which the ECP5 cell library does not model, so Verilator stopped at it (`Can't resolve module reference: '$_TBUF_'`). The flat netlist for Icarus held the same instance. It is now mapped to a conditional assignment with `techmap -map +/simcells.v` before the netlist is written, in the cell-level netlist and in the flat one that the four-state run uses.
- The snapshot moved into twelve EBRs in 2-bit mode, which the DP16KD model did not cover, so every netlist run would have stopped at its configuration check. The model now has the 2-bit mode, with the same placement of each pair in the 18-bit word as the 4-bit mode uses for its nibbles.
- The first netlist run differed from the RTL in one record, `irq_edges=2` in the RTL against `irq_edges=1` in the netlist. A probe bound into the RTL harness showed both RTL edges at time zero, with reset_n still low (`PROBE 0 irq_n=0`, `PROBE 0 irq_n=1`). The RTL registers start at zero and the netlist flip-flops at their configuration value, and Verilator reports the time-zero updates as edges. The harness now counts TX_CTL, IRQ_N and TXC edges only once reset_n is high. Every level record is compared as before.

We also added datapath reads after the 112 us release. Two snapshot captures are armed with immediate set, the composite (tap 0) and the stage 1 residual of link 0 (tap 1). Each is read 2 us later, SNAPSHOT_STATUS and then eight window words in one burst. The composite words pass the capture lanes, the sample FIFO, the correction multipliers and the 2-bit snapshot EBRs. The residual words also pass the 9-bit EBRs of the subtractor delay line. The harness requires both sets of words to be consecutive samples of the ADC stimulus, and the comparison requires them equal in the two runs.

## Commands

- `make synth` at commit 0e35b35, 9.6 minutes.
- `make -f flow/release.mk build/release/netlist/obj/Vnetlist_smoke_tb` under `/usr/bin/time -v`, 16 minutes 6 seconds.
- `flow/release/smoke.sh`.
- `make -f flow/release.mk release-smoke-evidence`, 1,056 s.
- `make -f flow/release.mk release-smoke` after the flow scripts were final, with synthesis kept: `release netlist: pass, 909 s` and `release smoke: pass, 43 s` (RTL build 39 s, RTL run 4 s, netlist run 27 s).

## Results

| Item | Before | After |
|---|---|---|
| Netlist simulator | Icarus 13, flat netlist | Verilator 5.046, cell-level netlist |
| Netlist build | unfinished after 56 min | 16.1 min, 6.1 GB peak |
| Netlist run | none | 36 s for 270 us |
| RTL build and run | 7.9 min at gcc -Os, 4.5 s | 45 s at gcc -O1, 4.1 s |
| Records compared | none | 42, all equal |
| Datapath words read | none | 16 window words and 2 status words |

```
- Verilator: Walltime 952.957 s (elab=29.420, cvt=398.064, bld=494.266); cpu 476.247 s on 3 threads; allocated 6122.664 MB
READ 0302 09d60002
READ 2000 fe18ff45
READ 2001 fe3fff5a
RESULT PASS after 270 us, 0 failures
42 records, 0 differ, 0 problems
```

The C++ level was chosen from two measurements. The RTL model took 7 minutes 56 seconds to compile at Verilator's default of `-Os` and 45 s at `-O1`, both with two jobs. On the netlist model, compiling its largest evaluation file took 128 s at `-O1`, 133 s at `-O2` and 118 s at `-Os`, of which 111 s is parsing the 31 MB model header alone. Both builds use `-O1`.

## Evidence

`release-smoke-evidence` inverts the LUT `u_host.capture_window.group_chosen_LUT4_Z_7` (INIT 0fcc to f033), which feeds bit 0 of the snapshot sample index, builds a second netlist model and compares its run with the RTL transcript. The planted netlist passes every check of its own harness, and only the comparison catches it:

```
RESULT PASS after 270 us, 0 failures
problem: record 24 differs: RTL 'READ 0302 09d60002', netlist 'READ 0302 09d70002'
problem: record 34 differs: RTL 'READ 0302 080d0002', netlist 'READ 0302 080c0002'
42 records, 2 differ, 2 problems
```

## Not checked

- The whole release target was not run, and not from a clean checkout. Synthesis, the netlist steps and the smoke test were run one after another in the working tree.
- The `compare_smoke.py` self-tests were repeated on the new transcripts: one SCRATCH read changed gives 2 differing records and exit 1, and a transcript without its result line is reported as unfinished.
- The four-state run was not run. `release-netlist` no longer builds the Icarus model `netlist_smoke_tb.vvp`, which `flow/release/fourstate.sh` reads. The flat netlist that it is built from is still written.
- Verilator is a two-state simulator, so the smoke test says nothing about X. The run has zero delay, and the specify blocks of the cells are ignored.
- No link is tracked in 270 us, so the demodulators, remodulators and the pulse ROMs are not reached by any read. The 36-bit INITVAL layout of the pulse ROMs is still unchecked.
- TX_CTL and IRQ_N have no edge after reset in either run, so the edge counts compare zero with zero.
