# MAC gated on the power-on PHY reset

Only PHY_CONTROL.reset held the MAC, so an ARP reply or datagram completed in the 2^20 ctrl cycles (21 ms) of PHY reset after reset_n went into a PHY held in reset. `phy_power_on` showed an ARP reply leaving 251 us after reset_n. An earlier gate was taken out because the gate-level runs kept the whole synthesized count and then saw no frame.

## Fix

- `mdio_master` drives `phy_held` from a flop of its own, set by the ctrl reset and high exactly when `phy_reset_n` is low, so the power-on count holds the MAC as PHY_CONTROL.reset does.
- The gate-level harness forces the Q net of the count's terminal flip-flop high 10 us after reset_n (`+phy_release_us=10`) and holds it until reset_n falls. `flow/release/phy_reset_net.py` finds the net from `u_host.mdio.phy_reset_count[20]`, which yosys only assigns from `u_host.mdio.phy_reset_count_TRELLIS_FF_Q_DI_LUT4_Z_D[0]`, the Q of `u_host.mdio.phy_reset_count_TRELLIS_FF_Q`. The RTL builds of the same harness force `phy_reset_count[20]` at the same time.
- The top-level cases keep their forced counter at 100 us (`+phy_release_us=100`). `evidence_phy_gate` again runs the power-on case with the MAC blind to the hold as its bad input.

## Results

Synthesis (`make synth`) took 557 s at commit 00d9456's RTL. The top-level runs used one Verilator model of that RTL.

| Run | Before | After |
|---|---|---|
| `phy_power_on` | 3 listed misses, ARP reply at 251 us | 46 passed, 0 failed, phy_reset_n up 1,048,658 ctrl cycles after the ctrl reset |
| `phy_hold`, `phy_hold_traffic` | passed | 44 and 331 passed, 0 failed |
| `evidence_phy_gate` | 5 bad inputs caught | 6 caught, the power-on one with its reply at 251.23 us |
| `ci`, `ctrl_reset`, `eth_tx_reset`, `eth_rx_reset` | passed | 223, 499, 321 and 322 passed, 0 failed |
| `rgmii_window`, `rgmii_half_bit`, `mdio`, `mdio_stub` | passed | 48, 48, 161 and 51 passed, 0 failed |
| `flow/release/smoke.sh` | 77 records equal | 77 records, 0 differ, both datagrams equal to the model's (frame counts 86 and 87), 971 s |
| `flow/release/fourstate.sh` | pass | pass, 1,959 s |

```
PHY reset count ended at 10200 ns
FRAME 0 at 20736 ns, 72 bytes, ethertype 0806, TX_ER 0
READ 0401 0000796d
FOURSTATE 20435 ctrl and 51004 eth_tx edges checked, 0 unknown samples, stopped at 204.701 us
datagram: frame 0 at 214624 ns, 290 bytes equal to the RTL's first datagram, receiver header 000000e400000056, FCS dd79b6b3
```

The ARP reply time, the four-state edge counts and the RTL symbol window (lines 383919 to 392621) are the same as in the release 2.0 runs. `python3 flow/expect_misses.py top-phy-power-on -- make -C tb/top phy_power_on` passed with the list empty. The host unit testbench (584 passed), `make -C tb/dev/host all` (83 synchronizer inputs as expected) and `make lint` passed. The host unit alone on grade 7, seed 1 (`make -C tb/dev/host timing GRADE=7 SEEDS=1`), met clk_ctrl at 112.6 MHz against 67 MHz.

## Bad inputs

- The netlist model run without `+phy_release_us` sent no frame: `FAIL 0 ARP replies to one request`, `RESULT FAIL after 204 us`.
- A JSON copy with the count renamed stopped `build_netlist_sim.sh` with `phy_reset_net: u_host.mdio.phy_reset_count[20] is not a net of build/nonet/fusilier_cells.v`.
- The RTL harness built without the define printed `FAIL PHY_RESET_DONE names no net of the PHY reset count in this build` at time zero and no RESULT line.

## Not checked

- No gate-level run lowers reset_n a second time, so the release and renewed force after a later reset_n is seen only in the top-level `ctrl_reset` run, on the RTL counter.
- The smoke harness's PHY model answers MDIO whatever PHY_RESET_N is.
- The first top-level runs were held to 3 cores with `taskset`, beside synthesis. `make -C tb/top coverage`, the full CI list and place and route of the whole image were not run.
