# Word slip and level window in the capture

## Cause

The capture wrote a word as soon as it was complete, and left LOCKED only at the third missed FCO word in a row. After a one-bit slip every later FCO word misses, so the three words that declare the slip were written with shifted bits, and the correction received them before the strobes stopped. The front-end unit testbench caught it and it stood as a listed miss of release 1.0:

```
FAIL [160.996 us] a one-bit slip is never passed on as shifted data (3 shifted samples)
```

The second listed miss was a wrong figure in the specification. The level-window fault came 254 ns into a DCO gap, where the front-end section gave 350 to 375 ns, because the section took the four reads of the level filter as 200 ns. The FIFO is read once per sample, so they take 100 ns.

## Fix

Each word now waits in a two-word holding stage in `adc_capture` and is written only after the next two FCO words are checked. At the third miss the two held words are the other two misses, and all three are dropped. The stage adds 50 ns to the capture path, and the specification's front-end latency goes from 0.3 to 0.35 us. The sample FIFO and its crossings are unchanged.

For the level window we kept the RTL, which follows the section's own rules, and corrected the section to 250 to 275 ns. An earlier fault serves the purpose of the window, which is to catch gaps that the 1 us toggle time-out misses.

## Results

| Run | Release 1.0 capture | Holding stage |
|---|---|---|
| `make -C tb/unit/frontend`, slip case | 3 shifted samples, listed miss | passes |
| `make -C tb/unit/frontend`, DCO gap | 254 ns against 350 to 375, listed miss | 253 to 264 ns over 16 gap phases, within 250 to 275 |
| `make -C tb/unit/frontend`, whole run | 57,152 passed, 2 failed | 82,347 passed, 0 failed |
| `make -C tb/top slip` | 483 passed, 1 failed, 3 shifted samples | 484 passed, 0 failed, 0 shifted |
| `make -C tb/top slip_evidence`, forced `slip` term | not run | 1 shifted sample, caught |
| `tb/dev/top/run_pnr.sh frontend SEED`, seeds 1 to 3 | capture 182 to 190 MHz, dsp 129 to 136 MHz | capture 191.50, 223.06, 207.38 MHz, dsp 130.57, 136.44, 133.07 MHz |
| `tb/dev/top/sim_frontend.sh` | passes | passes |

The top-level run on the release 1.0 capture used a copy of the tree under `build/` with that one file swapped back, and the same testbench without the force. Lines from the two runs:

```
after the slip: 11 samples in sequence, 4 read from an emptied FIFO, 3 shifted, dsp hold 0.452 us later
after the slip: 13 samples in sequence, 4 read from an emptied FIFO, 0 shifted, dsp hold 0.432 us later
loss declared 0.432 us after the slip, dsp released 105.72 us after the loss
```

## Not shown

- The read side keeps reading after the FIFO is empty, so 4 reads of old entries reached the correction before the dsp hold in both top-level runs. They are real ADC codes, not shifted ones, and the dsp reset discards what was made from them.
- The whole image was not placed and routed with the holding stage, and CI was not run in full on this branch.
- The host unit testbench's stand-in for the FIFO still raises its fault 350 ns into a gap. It was not changed here.
- A slip of one data lane against the FCO lane is not detected by the capture, as before.
