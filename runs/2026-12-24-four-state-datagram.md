# Four-state run with a UDP datagram from recorded symbols

The four-state run reached an ARP reply and an MDIO read but no UDP datagram, so the deframers, the descriptor path and the MAC transmit path had never been seen in gates with unknowns propagated. A link needs about 5 ms to acquire, and Icarus runs the netlist at 11 to 20 s per simulated microsecond once PLL_ADC starts, which would take more than a day. We now start the link layer of the release netlist from the pass-3 symbol streams that the RTL produced, and a whole datagram leaves on RGMII_TXD and RGMII_TX_CTL in four states.

## Fix

- The smoke harness, built with the define `SYMBOL_RECORD`, writes `u_link_layer.symbols` (four `symbol_stream_t`, 132 bits) on every falling dsp edge after the dsp reset. Only the RTL record build of `flow/release/fourstate.sh` sets the define, so the smoke test's builds, records and runs are unchanged.
- `flow/release/symbol_record.py window` cuts the frame of the RTL's first datagram out of that record, from 2 us before its first pilot block to 2 us after the datagram, and checks that no link carried a symbol before the window.
- `symbol_record.py nets` follows every `u_link_layer.symbols` net of the split netlist through LUT and carry cells to the registers it reaches, and writes a `force` for each of the 96 that reach a deframer register: bits 0 to 2 and 12 to 32 of each link (locked, hard_q, hard_i, frame_slot, tag, strobe). The names of the reading cells cannot be used, because Yosys named some LUT and carry cells of deframers 1 and 2 after nets of the demodulators. The first form of the script went by those names and reported 14 tag bits and one hard_i bit of links 1 and 2 without a link layer reader.
- `tb/fourstate/symbol_replay.sv`, a third top module of the Icarus build, forces the records onto those nets from 320 dsp cycles after the dsp reset, one per falling dsp edge, holds the last one with its strobes cleared and then ends the run through the harness's result task.
- The forced nets are the Q outputs of the pass-3 demodulators' output registers, which also feed back into the demodulators, so their outputs and what they read back from them are overridden.
- The datagram run and its self-test run beside the main run, and the RTL record is built and run beside the Icarus build.

## Results

`make -f flow/release.mk -o release-synth release-fourstate` at commit 115c87c, on the netlist of the current RTL copied from the release 2.0 build:

```
forced: u_link_layer.symbols bits 0, 1, 2, 12, 13, ..., 31, 32 of each link's 33 (96 nets), each reaching a register of its deframer
other registers fed by the forced nets: in u_core.g_link[0].g_pass[3], u_core.g_link[1].g_pass[3], u_core.g_link[2].g_pass[3], u_core.g_link[3].g_pass[3]
Icarus build: 47 s
RTL record: build 50 s, run 158 s
window: lines 383919 to 392621 of the record, RTL 4905.509 to 5014.293 us, 8703 dsp cycles
RTL datagram: frame 1 at 5009984 ns, 290 bytes
REPLAY 8703 records from 110.139 us
FRAME 0 at 214624 ns, 290 bytes, ethertype 0800, TX_ER 0
REPLAY ended at 218.944 us
RESULT PASS after 219 us, 0 failures
FOURSTATE 21959 ctrl and 54815 eth_tx edges checked, 0 unknown samples, stopped at 219.944 us
FOURSTATE 580 eth_tx edges checked with TX_CTL high
Icarus datagram run: 1848 s
datagram: frame 0 at 214624 ns, 290 bytes equal to the RTL's first datagram, receiver header 000000e400000056, FCS dd79b6b3
self-test: a changed payload byte is rejected (datagram: frame 0, 290 bytes against 290, 1 bytes differ from the RTL's first datagram, the first at byte 64)
self-test: X on bit 2 of symbol record 960 is reported on rgmii_txd
Icarus datagram self-test run: 1824 s
release fourstate: pass, 2096 s, log build/release/fourstate.log
```

The main run and the forced-X run gave the same lines as in the release 2.0 run (20,435 ctrl and 51,004 eth_tx edges, 144 with TX_CTL high, the ARP reply at 20,736 ns, MDIO_STATUS 0x0000796D, and 464 unknown samples with SCRATCH read back as `a5Xxxf96` in the forced-X run), in 1,650 s and 61 s.

| Item | Before | After |
|---|---|---|
| UDP datagram on RGMII in four states | none | one, 290 bytes, equal to the RTL's byte for byte |
| eth_tx edges with TX_CTL high | 144 (ARP reply only) | 144 in the main run, 580 in the datagram run |
| Self-tests of the step | cell models, three forced outputs | also an X on one payload symbol bit and a changed payload byte |
| Step wall time | 1,542 to 2,027 s in earlier runs | 2,096 s |

With the X on hard_i of the first symbol of payload byte 9 the run reported `FAIL rgmii_tx_ctl is 000x at 214.614 us` and `FAIL rgmii_txd is xxxx at 214.614 us`, then IRQ_N and LED, and ended with `RESULT FAIL`, 3,722 unknown samples. The X reaches TX_CTL as well as TXD, because an unknown CRC leaves `frame_ok` and `crc_error` both X and their OR, the frame completion of the descriptor path, is X too.

We measured the ADC stimulus first, on two runs to 175 us. From 112 to 140 us the one-word zero stimulus ran at 12.6 s per microsecond and the four-carrier stimulus at 12.7, so the datagram run uses the zero word only because it keeps the demodulators idle.

## What failed on the way

- Icarus builds a procedural `force` with a bit-select on its right-hand side but evaluates it once ("sorry: procedural continuous assignments are not yet fully supported"), so the replay forces the 96 nets again with every record.
- One Icarus build by hand took 1,348 s instead of about 50 s, while two earlier runs of the same `fourstate.vvp` were still open. The cause was not established. In the script the build always comes before the runs, and there it took 47 s.

## Not checked

- The receiver core is not seen in four states with traffic. Its symbols are overridden at the link layer, and the record comes from the RTL, so an X that the netlist's demodulators would produce is not seen.
- The replay starts with the deframers as the reset left them, which matches the RTL only because no pass-3 symbol precedes the window. A case whose link loses and regains lock before its first datagram would need a longer window.
- One datagram of one link is sent. Links 1 to 3 carry their recorded idle streams, the second ping-pong half of the frame buffer is not used, and no ARP reply meets a datagram in this run.
