# RGMII receive window, pin pull modes and the PHY hold

## Cause

In release 1.0 RXC reached the IDDRX1F cells through the primary clock tree while RXD and RX_CTL came straight from their pads, so hold at the cells needed a clock-tree delay under 0.55 ns, which nextpnr does not report (design review, row 17). The LPF set no pull mode, so every LVCMOS pin kept the device's weak pull-down, against the board pull-up on MDIO. The MAC also sent datagrams into a PHY that PHY_CONTROL held in reset.

## Fix

- A DELAYF on each of the five receive lines at the RGMII_RX_DELAY setting. The cells start at the reset value of 100 taps, so a request in the first eth_rx cycle after a reset is still taken, and step to a new setting at one tap per 32 ns. half_bit pairs the falling-edge nibble with the next rising-edge nibble, which moves the centre by 4 ns, so every tree delay has a setting.
- A pull mode for every pin in the pin plan and the LPF, required by the pin check and read back by the routed-pin check.
- The MAC drops each datagram and ARP reply that it takes up while PHY_CONTROL.reset is set, before its preamble, and releases the buffer half.

## Runs

Commit 252e3de for synthesis and packing, e854074 for the top-level runs.

| Run | Result |
|---|---|
| `flow/synth_pack.sh` | synthesis and packing passed, 10 DELAYF and 10 IDDRX1F, 64,902 logic cells and 61,090 flip-flops against 64,875 and 61,046 at 8cce64d |
| `make -C tb/top rgmii` | `rgmii_window` 48 passed, `rgmii_half_bit` 48 passed, `phy_hold` 44 passed, 0 failed |
| `make -C tb/top evidence_rgmii` | 2 of 2 caught |
| `make -C tb/top eth_rx_reset eth_rx_cut` | 322 passed each, 0 failed, with the ARP request in the first eth_rx cycle after the reset answered at the reset setting |
| `make -C tb/unit/mac` | 50 passed, and the run without the hold fails as it must |
| `python3 flow/check_pin_evidence.py` | 11 bad plans, 0 failures |

Lines from the evidence run (the spaces before the comma come from the message format):

```
window.log caught: FAIL [272.54 us] RXD and RX_CTL at the IDDRX1F at least 1.45 ns from every RXC edge at 123 taps              , RXC tree 2.50 ns (closest 1.425 ns)
hold.log caught: FAIL [317.48 us] no frame starts while PHY_CONTROL holds the PHY in reset (2 started)
```

The first half-bit run failed every exchange. The testbench delayed RXC by 6 ns in one delayed assignment, which holds its process longer than the 4 ns between edges, so edges were lost. The delay is now taken in two halves. The first window runs also failed the sampling check on the first nibble only, because the request task launched it at the moment it was called. The exchanges now start 2 ns after a falling RXC edge, as a PHY would launch them.

A tiny design routed by nextpnr showed that the LPF's PULLMODE reaches the configuration (`PIOA.PULLMODE DOWN`, `UP` and `NONE` on LVCMOS pins, `NONE` on both legs of an LVDS pair).

## Not run

- Place and route of the whole image with the new cells, the routed-pin check of the pull modes on it, and the crossing check of the new PHY hold row (net `phy_held`, not yet seen in a routed report).
- The planted-fault check, whose LPF row now names the line with its pull mode.
- Every assumed figure of the receive budget (PHY window, board skew, cell setup and hold, tap size and the 2.5 ns tree) is unmeasured. The testbench models the tree and checks the window against the PHY model's ideal edges only.
- A datagram dropped by the PHY hold at the top level. The MAC unit testbench covers it, and the top-level run uses ARP replies.
