# Latency at the RGMII pins

Until now the latency was met only in the model (190.0 us with 0.03 us of variation on one link) and derived for the worst case (488.2 us with 36.8 us of variation). The top-level testbench now times every datagram of every run at the pins: from the driver's start of the ADC sample that carries the frame's last symbol (`frame_ends.txt` of `fsic_channel`) to the TXC rise that takes the first receiver-header byte. A run fails above 500 us or when its latencies spread by more than 40 us (unit section System verification, Latency).

All runs below used commit cd08c5b, Verilator 5.046, on a machine shared with other simulations and builds.

## Figures

| Target | Case | Links | D1, D2 | Datagrams timed | Latency, us | Spread, us | Testbench |
|---|---|---|---|---|---|---|---|
| (model only, before) | `ci_units` | 1 | 2,600, 2,600 | | 190.0 | 0.03 | |
| (derived, before) | | 4 | cap | | 488.2 at most | 36.8 at most | |
| `ci` | `top_ci` | 1 | 2,600, 2,600 | 8 | 189.79 to 189.82 | 0.03 | 213 passed, 0 failed |
| `latency_cap` | `top_latency_cap` | 1 | 8,180, 7,420 | 39 | 449.80 to 450.44 | 0.64 | 479 passed, 0 failed |
| `latency_queue` | `top_latency_queue` | 4 | 2,600, 2,600 | 89 | 189.79 to 226.16 | 36.37 | 856 passed, 0 failed |
| `latency_wide` | `top_latency_wide` | 4 | 4,200, 4,200 | 89 | 269.79 to 306.16 | 36.37 | 856 passed, 0 failed |

Per link, from `latency_queue`:

```
latency link 0: 34 datagrams, min 189.79 us, max 190.41 us
latency link 1: 26 datagrams, min 201.70 us, max 202.33 us
latency link 2: 18 datagrams, min 213.62 us, max 214.25 us
latency link 3: 11 datagrams, min 225.54 us, max 226.16 us
```

The four-link cases put the links' frames 0.1 us apart at 12 slots, and the testbench aims an ARP reply just ahead of every second datagram of link 0. Every aim hit, from 40 ns to 400 ns ahead, and the last link then waited for the reply and three datagrams:

```
ARP turnaround 0.739 us from request to reply
ARP: 16 requests, 16 replies, 15 met by a data datagram, at most 4 datagrams back to back behind one
```

The last link's datagram starts 0.62 + 3 x 12.02 - 0.3 = 36.4 us later than the first link's, against the 36.8 us derived in the specification. The ARP reply adds at most 0.62 us, because the MAC has committed to it before the data descriptor arrives even at 40 ns. Without ARP replies every figure lies 0.2 us under the model's, which takes a round 1.5 us from the deframer to the MAC's first preamble byte.

`latency_cap` also checks the DELAYS limits at the pins. The configured D1 = 8,180 and D2 = 7,420 (sum exactly 15,600) read back with `config_rejected` clear. After six datagrams the host wrote D1 = 8,181, D2 = 8,181, a sum of 15,601 and both fields at 16,383. Each left DELAYS at its value and set `config_rejected`, and the 33 datagrams after them equal the model and keep the same latency.

The check runs in every top-level target. With it the other targets passed as well, at the same commit: `capture_reset` 802 passed, `dsp_reset` 469, `dco_stop` 469, `dco_gap` 469, `eth_tx_reset` 311, `eth_rx_reset` 312 and `four_links` 4,526, each with 0 failed and every datagram between 189.78 and 189.83 us. `four_links` timed 500 of its 501 datagrams. The last one grew from a link's closing frame-start block, and the model pairs it with no transmitted frame.

## The delay cap cannot be reached with four links

The first try of the worst case, four links at D1 = 8,180 and D2 = 7,420, acquired only link 0 in the model, with every remodulated answer of both stages late (849,156 late events at stage 1). The remodulators keep a decision for 512 symbols after it arrives, which covers D1 and D2 only up to about 4,400 samples. We bisected D1 with D2 = 2,600 in the model over ten frames: 4,400 gives no late answer, 4,405 gives 44,520 and 4,410 gives 57,904, and D2 behaves the same way. Above the limit cancellation stops and only the strongest link is received. The cap is therefore measured with one link, and the full queue at D1 = D2 = 4,200.

At D1 = D2 = 4,400 the RTL is already past its own limit. A run of that case, stopped early, gave zero answers from the stage 1 and stage 2 remodulators of link 0 at model steps 201,377 to 201,379 and 205,777 to 205,779, where the model had values:

```
tap stage 1 link 0 remodulated record 201377: RTL 10171000000000 at composite sample 201390, model 10171ffff0001e at step 201377
tap stage 2 link 0 remodulated record 205777: RTL 10171000000000 at composite sample 205806, model 10171ffff0001e at step 205777
```

The RTL drops a decision a little earlier than the model at the edge of the buffer, so the model is not bit-exact there. We did not run it further.

## Fixes during the work

- Pilot-only frames carry a zero counter, so the first `latency_queue` run could pair no datagram with a frame. `fsic_receiver` now writes `datagram_frames.txt`, the model's transmitted frame of every expected datagram, and the testbench uses it where the counter cannot name the frame, and checks that the two agree where it can.
- The first evidence run with a shifted frame end passed, because the key was computed in a static initializer at time zero. It is now assigned when the frame ends are read.
- The last datagram of each link in the four-link cases leaves after the composite and carries the pilot-only error status, so the rule that leaves out datagrams grown after the composite dropped it. That rule now applies only beyond the model's list.

## Failure evidence

`make -C tb/top latency_evidence`, which `evidence` runs first:

```
limit.log caught: FAIL [6972.00 us] datagram 0 (link 2 frame 122) latency 189.82 us within 150.0 us
timing.log caught: FAIL [6972.00 us] latency spread 50.03 us (189.79 to 239.82 us) within 40.0 us
2 passed, 0 failed
```

## Commands

```
make -C tb/top latency_cap       # CI check top-latency-cap, 258 s alone after the simulation build
make -C tb/top latency_queue     # outside CI, 13 min with three other simulations beside it
make -C tb/top latency_wide      # outside CI, 13 min with three other simulations beside it
make -C tb/top latency_evidence
```

## Not checked

- The worst case of the specification, a full queue at D1 + D2 = 15,600, because four links are not received at those delays.
- Latency with noise, with data instead of pilot-only symbols on four links, and with a DCO drift other than the testbench's.
- One seed per case. The ARP aims were swept over four leads only.
