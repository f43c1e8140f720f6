# ctrl's view of the dsp reset

ctrl ignores the dsp event crossings while `dsp_in_reset` is high. That level was `reset_dsp` or the output of the PLL_ADC lock-loss chain in the reset sequencer, and the chain is set asynchronously by the lock itself. So `dsp_in_reset` could rise anywhere between two ctrl edges, and it went through logic into many ctrl flops. Flops that sample such a level at the edge where it rises can take different values in the same cycle. In the counter engine that means, for example, that the state register starts an update while the RAM read enable did not fire, so the engine writes the sum of the previous RAM word and the amount into the counter under the scan pointer.

A simulation cannot show this, because every flop in it sees the same value at an edge. We wrote a netlist check instead, in `tb/dev/host/check_crossings.py` (target `crossings` of `make -C tb/dev/host`, which CI runs as part of `host-dev`). It follows the output of every flop that is set or reset asynchronously by anything other than a domain reset port through logic, and fails when it reaches a flop other than a synchronizer first stage or the next flop of its own chain.

## Before

On the host netlist of commit f4879f7, with the check of commit efef2a0 (`make -C tb/dev/host synth crossings`, exit code 1):

```
check_crossings: 79 synchronizer inputs found, 79 expected, 0 fed by logic
check_crossings:  16 flops of rtl/common/cdc_handshake.sv:52.3 take an asynchronously set level without a synchronizer
check_crossings:  16 flops of rtl/common/cdc_pulse.sv:31.3 take an asynchronously set level without a synchronizer
check_crossings:  21 flops of rtl/host/counter_bank.sv:102.3 take an asynchronously set level without a synchronizer
check_crossings:  90 flops of rtl/host/counter_bank.sv:179.3 take an asynchronously set level without a synchronizer
check_crossings:   1 flops of rtl/host/register_file.sv:151.3 take an asynchronously set level without a synchronizer
check_crossings:   6 flops of rtl/host/reset_sequencer.sv:90.3 take an asynchronously set level without a synchronizer
check_crossings:   1 flops of yosys/lattice/brams_map_16kd.v:369.3-487.2 take an asynchronously set level without a synchronizer
check_crossings:   2 flops of yosys/lattice/cells_map_trellis.v:63.157-63.208 take an asynchronously set level without a synchronizer
check_crossings: 5 asynchronously set flops outside the domain resets, 153 flops reach them without a synchronizer
```

The sources in the listing are the lines of the crossings' destination side (`cdc_handshake`, `cdc_pulse`), the counter engine's sequence and pending counts, the INT_STATUS register and the sequencer's FIFO hold-off.

## Fix

Commit efef2a0 takes the chain into ctrl only through the sequencer's existing two-flop synchronizer, so `dsp_in_reset` changes only on ctrl edges. Because the synchronized view can lag the lock loss by two ctrl cycles, the dsp crossings into ctrl (deframer toggles, misalign and late requests, lock and acquired levels) now have four synchronizer stages. The specification states the rule in section *ctrl's view of a domain reset*.

## After

```
check_crossings: 79 synchronizer inputs found, 79 expected, 0 fed by logic
check_crossings: 5 asynchronously set flops outside the domain resets, 0 flops reach them without a synchronizer
```

| Run | Before | After |
|---|---|---|
| Netlist check, flops reached without a synchronizer | 153 | 0 |
| Late pulses lost at a host dsp reset in a burst at the sample rate (`make -C tb/dev/host sim`) | 75 of 345, as the host unit section recorded it | 103 of 345 |
| `make -C tb/dev/host sim` | not run here at 92091f7 | 129 passed, with the harness allowing 140 lost pulses; 128 passed and 1 failed while it allowed 100 |
| `make -C tb/unit/host` | 566 passed (commit 92091f7) | 572 passed, with the MDIO rows of commit 7f95781 |
| Host flip-flops out of context | 2,156 | 2,286, with the counter RAM register and before the MDIO master |

The 28 extra late pulses lost come from the longer round trip of the batch handshake (two more stages) and the longer sweep of the counter engine after its RAM register (156 cycles against 110).

## Not shown

- The check works on the synthesized netlist of `host_interface` alone. The top level adds no asynchronously set flop in ctrl, but nothing checks the whole image in this way.
- That four stages cover the difference in routing between the lock loss into the chain and a cleared dsp flop into its synchronizer is an argument, not a measurement. The routed report does not time either path, because both start at the asynchronous PLL lock.
- The top-level runs of the dsp reset, DCO stop and DCO gap, which pass, do not move the lock loss against the ctrl edges.
