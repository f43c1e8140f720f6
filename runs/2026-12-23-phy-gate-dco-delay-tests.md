# Independent tests of the PHY reset gate, the DCO delay and the frozen pinout

We ran the new top-level, front-end and MAC cases on the tree with the PHY reset gate, the registered send start and the DCO DELAYF (merge of the capture and mac work at 84b2536, then ae97b5b).

## PHY reset gate

With the gate, phy_reset_n holds the MAC for the whole power-on count of 2^20 ctrl cycles, and every CI case ends after about 6.6 ms. `make -C tb/top ci` therefore saw no datagram at all:

```
FAIL [6972.00 us] latency measured on 0 datagrams, 0 errored ones left out
173 passed, 2 failed
```

`fusilier_top` has no parameter for the count, so every case run and the RGMII runs now force the counter to its end 100 us after reset_n (`+phy_release_us=100`) and release it when reset_n falls. `phy_power_on` and the MDIO runs keep the whole count.

| Run | Before the early release | With it |
|---|---|---|
| `ci` | 0 datagrams, 173 passed, 2 failed | 223 passed, 0 failed |
| `rgmii_window`, `rgmii_half_bit`, `phy_hold` | not run | 48, 48 and 44 passed, 0 failed |
| `phy_power_on` (whole count) | not needed | 46 passed, phy_reset_n up 1,048,658 ctrl cycles after reset_n |
| `phy_hold_traffic` | not run | 331 passed, two datagrams dropped, the one on the wire finished |

The first `phy_hold_traffic` run failed 12 latency checks, because the latency check pairs datagrams with the model by position and two were dropped. The event now counts as a traffic event, so the check pairs them by link and frame.

## DCO delay

At unit level a clock tree 3.675 ns behind the data leaves 574 of 607 samples unpaired with every lane at 127 steps, and DESKEW_CLOCK at 40 steps gives clean words. A move from 44 to 127 steps across the bit edge, with clean data edges, declares the slip but writes 4 shifted samples first:

```
DESKEW_CLOCK 44 to 127 steps while capturing: slip 1, 200 samples, 4 shifted
FAIL [417.081 us] a DESKEW_CLOCK move across a bit edge passes no shifted data (4 shifted samples)
```

The lanes sit within 0.011 ns of their centres but not at one point, so some cross the edge one step before the FCO lane, and their words are written before three FCO words are missed. The check stays in as a known miss.

The top-level `deskew_clock` run was written to the first register description, in which a capture reset returned the delay to zero, and that check failed (48 passed, 1 failed). The RTL keeps the delay, and the description now says so. The check follows it, and with a reset_n pulse added the run passes 51 checks.

## Frozen pinout

`tools/gen_pin_reference.py` writes the 32 ports of commit 8cce64d, and pins-evidence rejects all 17 bad plans and frozen tables and all 5 planted routed images. With the comparison taken out of a copy of either checker, every new case is reported as not caught. `check_routed_pins.py` passed on grade 8 seed 1 of the tree before the merge (32 ports, 0 problems), and a copy of its log with adc_fco placed on D4 gave 3 problems:

```
problem: frozen port adc_fco moved: ball K4 in release 1.0, now D4
```

## Not run

- The routed pin check on an image of the merged tree. The seed 1 image above was synthesized before the DCO DELAYF was merged, so its timing and crossing checks, which read the merged clock table, report the renamed capture clock as missing (dsp 87.05 MHz, eth_tx 138.37 MHz, no hold violation line).
- A DESKEW_CLOCK move with the finite eye across the bit edge.
- The MAC reset sweep against a copy with start_send left unreset. That copy passes, because the sequencer returns to IDLE in reset, and its own assertion flags the difference. The sweep fails on a copy whose sequencer leaves reset in PREPARE.

## Later

- The power-on part of the PHY gate was taken out before routing, because the gate-level runs cannot shorten the synthesized count. The three power-on checks of `phy_power_on` now fail and are listed misses. `phy_hold_traffic` and `evidence_phy_gate` test the PHY_CONTROL.reset hold and still pass.
- The capture now leaves its alignment while the DCO delay moves, so the move across the bit edge writes no shifted sample (0 of 200) and its listed miss left the list. The small-move case was changed with the rule: a 4-step move drops its words and aligns again on clean words, and a move of no steps is its bad input.
