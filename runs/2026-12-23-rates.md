# Full-length rate run from the pins

The release step `release-rates` failed and acquired no link. It built the netlist smoke harness with `RATE_MONITOR`, looped the 256 words of `tests/cases/release_adc.hex` (four bare QPSK carriers with noise) through the ADC pins for 3 ms, and then called `make -C tb/top rates`, a target that did not exist. The rate run now uses the top-level testbench on the specification's pilot-only scenario, and all four links are acquired and locked before the rates are measured.

## Cause

We read the stimulus against the specification, section Acquisition. It could not have been acquired, for four separate reasons.

- An estimator finds its link only by correlating the link's regular and frame-start pilot sequences over windows of one slot (2,048 samples). The looped words carry no pilot block, and they repeat every 64 symbols, so not even one slot of 512 symbols fits them.
- Without a frame-start block no deframer can find a frame, so no datagram would have been sent even with a track.
- A framed link takes 5.01 ms from the composite to its first demodulated slot, and the four links are found one after another, about 20 ms in all. The step stopped after 3 ms.
- The harness left MODE.pilot_only clear. With data frames only link 0 locks, as in the reference scenario.

We did not rerun the old step. Its figures below are those of the first release run in the unit section *Release checks*.

## Fix

- `tb/top/tb_rates.svh` is a rate monitor, included in `tb_top.sv` and switched on by `+rates`. Its window opens one frame after the pass-3 demodulators of all four links are locked at once, and not before PHY_RESET_N rises. It closes when the driver sends the last composite sample.
- `make -C tb/top rates` runs the pilot-only case (`tests/cases/pilot_only.txt`, 48 frames of 12 slots) with `+rates`. The run is the same as `make -C tb/top pilot_only` without the suppression step, so every datagram is also compared with the model and timed for latency.
- `flow/release/rates.sh` runs the checker's self-test and that target, then `flow/release/check_rates.py` on its log. The checker fails on a missing figure, an unparsed or repeated `RATE` line, a missing result line and any testbench failure.
- The `RATE_MONITOR` block left `tb/netlist/netlist_smoke_tb.sv`. `make_adc_stimulus.py` and its hex file are unchanged, because the smoke test and the four-state run still use them.

## Figures

Second run at commit e1f7819, Verilator 5.046, on a machine with a load average of 10 to 20 from other builds and simulations.

| Quantity | Stated | Before (looped carriers, 3 ms) | After (pilot-only scenario) |
|---|---|---|---|
| ADC samples at the pins, front end, composite | 40 Msps | 39.997 Msps (FIFO write and read) | 40.000000 Msps, all three |
| Links acquired | 4 | 0 | 4 |
| Pass-3 symbol records per link | 10 Msym/s | 0 | 10.00000 (link 3 10.0001), 100 % locked |
| Datagrams per link | 1,627.6 per s | 0 | 1,627.60 to 1,627.61 per s, 14 each, none missing |
| Datagram on the wire, with gap | 1,502 byte times | none | 1,502 on every datagram |
| Payload per link | 18.59 Mb/s | 0 | 18.5938 Mb/s |
| Datagrams, four links | 6,510.4 per s | 0 | 6,510.43 per s |
| Payload, four links | 74.38 Mb/s, under 80 | 0 | 74.3751 Mb/s |
| Testbench | | step failed | 1,049 passed, 0 failed |

Lines from the run log and the checker:

```
link 3: acquired at composite sample 765116
[20973.69 us] phy_reset_n high 1048658.2 ctrl cycles after the ctrl reset
RATE window_start 20868.04 us
RATE window_length 8731.10 us
RATE link 3 locked_at 19643.25 us
RATE link 3 pass 1 locked 0.00 %
RATE link 3 pass 3 symbols 10.00000 Msym/s
RATE link 3 datagram_rate 1627.610 per_s
RATE total payload_rate 74.3751 Mb/s
latency link 3: 16 datagrams, min 189.77 us, max 189.85 us
1049 passed, 0 failed
rates: pass
```

The estimators acquired at composite samples 171,412, 369,363, 567,318 and 765,116 (4.29, 9.23, 14.18 and 19.13 ms), the model's own times. The pass-3 demodulators locked 0.5 ms later each, at 4.85, 9.75, 14.70 and 19.64 ms. Pass 1 of links 1 to 3 never locks, as the pass-1 SINRs predict, and their records still come at 10 Msym/s.

## Run time

| Run | Simulation build | Model runs | Simulation | Total |
|---|---|---|---|---|
| First, window without the PHY wait | 534 s | 35 s | 802 s | 1,371 s |
| Second, with the PHY wait | 484 s | up to date | 844 s | 1,328 s |
| Release step at c7da4fd, empty build folder | 475 s | 35 s | 817 s | 1,327 s |

The release step itself, `make -f flow/release.mk release-rates`, passed in 825 s with the simulation already built, and in 1,327 s at commit c7da4fd from an empty build folder (`release rates: pass, 1327 s`), with every `RATE` figure equal to the second run's. Both builds used three compile jobs, set on the make command line. The release step uses the eight of `tb/top/Makefile`. Either way the step stays far inside its 120 minute limit.

## Failed or unchecked

- The first run opened its window at 20.26 ms, 0.7 ms before PHY_RESET_N rose, with 15 datagrams per link and the same rates. A datagram sent while the PHY is in reset would not reach the wire, so the window now waits for the PHY.
- The DCO period in the window lies between 8 ppm long and 9 ppm short, about 0.7 ppm short on average. That is less than one sample in the window (2.9 ppm), so the run shows the rate but not the tolerance of a DCO offset.
- Pilot-only datagrams carry status 0x03 and count as CRC_ERRORS (40, 32, 24 and 16), with FRAMES_OK at zero. No rate run was made with data frames, in which only link 0 locks.
- After the composite ends the driver sends zero codes, and every link loses lock once (LOCK_LOSSES, SYNC_LOSSES). This is after the window.
- `check_rates.py --self-test` reports all four faults of `tests/cases/rates_bad.log` and passes `tests/cases/rates_good.log`, the figures of the second run.
