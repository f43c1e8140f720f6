# Grade 7 MAC transmit core: registered send start, registered drop flag and the MAC regions

The send start of the MAC transmit core became a register loaded one cycle ahead, the time-out and the PHY hold reach the sequencer as one registered drop flag, the PHY hold now follows the state of `phy_reset_n`, and the transmit core and the descriptor FIFO are bound to the regions of the floorplan's Grade 7 section (`constraints/regions.csv`). No dsp change is in this tree.

## Out of context

Command: `make -C tb/dev/linklayer pnr-mac_tx_core GRADE=7`, seeds 1 to 4 side by side, target 167 MHz (6.0 ns).

| Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|
| 1 | 152.81 | 207.2 | `position` through the `last_byte` compare into a sequencer clock enable, 4.83 ns |
| 2 | 155.47 | 207.1 | the same, 4.83 ns |
| 3 | 166.42 | 198.0 | sequencer state through `descriptor_ready` and `pop` back into the state, 5.05 ns |
| 4 | 161.06 | 202.3 | `frame_end` through the `last_byte` compare into the state, 4.94 ns |

The send decode into `header_shift` has left the reports. Each remaining path has four LUT levels and 3.5 to 3.8 ns of routing. The core takes 1,051 logic cells and 1,127 flip-flops.

## Whole image

Command: `make pnr-seeds GRADE=7 SEEDS="1 2"` on commit 4a42f8a, the two seeds side by side (flow/pnr.sh unchanged, the regions come from `flow/floorplan.py`). The pre-place script bound 2,086 cells of the transmit core by name and 25 by source file, and 276 cells of the descriptor FIFO. In the pre-route placement every one of them lies inside its box on both seeds.

| Seed | dsp (80) | eth_tx (125) | capture (120) | eth_rx (125) | ctrl (50) |
|---|---|---|---|---|---|
| 2, merged image | 75.95 | 117.12 | 150.60 | 143.37 | 89.17 |
| 2, this tree | 73.10 | 138.85 | 155.64 | 136.04 | 93.23 |

Seed 2 printed `nextpnr 1, ecppack 0, timing 1, crossings 0, capture budget 1`, with no hold violation line. nextpnr exits 1 for dsp, which no change of this tree touches, and the capture budget fails for want of a clock-tree figure as on every earlier seed. The worst eth_tx endpoints of seed 2 (`flow/path_report.py REPORT --clock clk_eth_tx --endpoints 6`):

```
clk_eth_tx -> clk_eth_tx: 7.20 ns, 5.05 ns logic, 2.16 ns routing, 0 logic steps
  from u_link_layer.gen_deframer[0].deframer.buffer.memory.0.0.DOB0 (28,22)
  to   u_link_layer.gen_deframer[0].deframer.buffer.read_data_TRELLIS_FF_Q.M (56,24)
  7.20 ns  u_link_layer.gen_deframer[0] deframer.buffer.read_data.M
  7.07 ns  u_link_layer.path reset_seen_sync.DI
  6.97 ns  u_link_layer.mac core.start_next.DI
  6.86 ns  u_link_layer.path release_toggle.DI
  6.79 ns  u_link_layer.mac core.cut.DI
  6.61 ns  u_link_layer.mac core.job_destination_mac.CE
```

The worst eth_tx path is now the frame buffer read of deframer 0, its EBR output and a net of 30 tiles to the read register. The MAC sequencer endpoints follow at 6.6 to 7.0 ns.

## Not checked

- Seed 1 was still routing when this record was written.
- Grade 8 was not placed and routed from this tree.
- The netlist smoke test and the four-state run were not run. Both send an ARP request 20 us after power-on and expect its reply, which the PHY reset gate now drops.

## Later

The PHY hold that follows `phy_reset_n`, and so the 21 ms power-on count, was taken out again before the image was routed with the other grade 7 changes. The netlist smoke test and the four-state run use the synthesized count, which they cannot shorten, and would have seen no datagram or ARP reply. The hold again follows PHY_CONTROL.reset only, through the registered drop flag, and the power-on checks of `phy_power_on` are listed misses.
