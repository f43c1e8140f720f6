# Shadow copies after a domain reset

A value written while its domain was in reset reached the domain one copy late. The shadow
handshake runs without pause, and a destination reset clears its acknowledge, so the ctrl side
launches a copy at the start of the reset and then waits for an acknowledge that comes only after
the reset. That copy carried the value from the start of the reset, and `config_shadow` raised
`loaded` on it, which released the capture, dsp and eth_tx holds on old settings. A held ARP reply
therefore carried the old MAC_SOURCE and IP_SOURCE. The old arp-reset case wrote no new value during
the reset and could not see it.

`config_shadow` now drops the first arrival after its own reset. Every launch that reaches the
destination first after a reset was made before the reset ended, and the next one is launched only
after its acknowledge, so it carries the value written last. The interface figure for the first
copy after a reset moves from 120 ns to 250 ns (two round trips). eth_rx has no hold and filters on
the reset addresses until its copy arrives.

| Check | d8e482a | 6494380 merged |
|---|---|---|
| arp-reset, addresses written during the eth_tx reset | fails: held reply carries a1b2c3d4e5f6 and 0a0b0c0d, written 5e3c91d047a2 and 0a0b7a21 | passes, 12 checks, evidence still caught |
| host-unit, DESKEW, GAIN, MAC_SOURCE_LOW and IP_SOURCE written during their domain's reset | fails the 4 new checks: each domain starts on its old value | passes |
| crossings-check, a LUT-driven crossing net | exits 0 with no problem line | one problem line naming the row, net and LUT |

Time from the end of a host reset to `loaded` in the host unit testbench, one clock phase each, no
sweep:

| Domain | Before | After |
|---|---|---|
| capture | 25.0 ns | 83.4 ns |
| dsp | 37.5 ns | 112.5 to 125.0 ns |
| eth_tx | 24.0 ns | 88.0 ns |
| eth_rx | 24.0 ns | 88.0 ns |

The top-level cases top-ci, dsp_reset, capture_reset, eth_tx_reset, eth_rx_reset, ctrl_reset,
eth_tx_hold and snapshot_reset passed on the merged tree. The existing host-unit check "dsp shadow
loaded within 120 ns" failed at 112.5 ns after the reset (it sampled about 101 ns after it) and now
samples at 250 ns. Not run: a sweep of clock phases for the worst-case reload time.
