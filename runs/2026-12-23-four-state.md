# Four-state run on the gate-level netlist

The release's four-state run had no result, because Icarus did not finish building the flattened gate-level netlist (68,744 always blocks in one module, stopped after 56 minutes). We now keep the netlist at cell level and give Icarus four-state models of our own for eight of the eleven cell types in it. The whole netlist builds in under a minute and the run goes past the release of capture and dsp.

## Cause

Yosys' ECP5 models put generate blocks in every `TRELLIS_FF`, and the first cell-level build had not finished after 40 minutes, so the flow flattened the cells into the netlist instead, which was no faster. Before writing the models we measured Icarus on synthetic slices of LUT4 and TRELLIS_FF pairs with random wiring and our models:

| Slice | Build | Peak memory | 10 us run, every flop toggling |
|---|---|---|---|
| 5,000 pairs, nets as bits of one 20,000-bit vector | about 2 minutes | | |
| 20,000 pairs, the same | not finished after 22 minutes, stopped | | |
| 2,000 pairs, one scalar net each | 1.4 s | 127 MB | 8.9 s |
| 4,000 pairs, the same | 2.3 s | 246 MB | 18.8 s |
| 8,000 pairs, the same | 4.2 s | 484 MB | 39.2 s |

The build is linear once every net is a scalar. The slow part is a vector net with thousands of taps, so the flow now splits every internal net (`splitnets`) before writing the netlist. We did not try the Yosys models on the split netlist, so whether their generate blocks or the vector nets slowed the earlier cell-level build is not known.

## Fix

- `flow/release/fourstate.sh` writes `build/synth/fusilier.json` back as Verilog with the cells as instances (14 s, 145.6 MB), builds it in Icarus with `tb/fourstate/cells_fourstate.v` (LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4, IDDRX1F, ODDRX1F and the MDIO tristate buffer) and `tb/fourstate/DP16KD.v`, and reuses the smoke test's MULT18X18D, EHXPLLL and DELAYF models. The block RAM model adds the 2-bit width of the snapshot's 12 EBRs, which the smoke test's model stops on.
- The smoke test harness runs unchanged for 130 us. `tb/fourstate/fourstate_monitor.sv`, a second top module, checks every control output on both edges of its own domain's clock after that domain's reset, prints each domain's release time and the progress every 5 us.
- `release-fourstate` depends on `release-synth` only, not on the flat netlist build.

The cell types and counts of the netlist (synthesis of commit 0e35b35, 565 s):

```
   106917 cells
        1   $_TBUF_
    13332   CCU2C
        5   DELAYF
      204   DP16KD
        2   EHXPLLL
       10   IDDRX1F
    31530   LUT4
      136   MULT18X18D
        6   ODDRX1F
      648   TRELLIS_DPR16X4
    61043   TRELLIS_FF
```

## Results

`make -f flow/release.mk release-fourstate` at commit 1752f4d with the netlist above:

```
cell models: 4000 output lines equal to the reference models, unknown-input cases pass
Icarus build: 40 s
self-test: X forced on irq_n, on rgmii_tx_ctl and through spi_mosi is reported
RELEASE ctrl at 0.350 us
RELEASE eth_rx at 0.380 us
RELEASE eth_tx at 0.682 us
READ 0000 46534943
WRITE 0002 a5c30f96
READ 0002 a5c30f96
...
READ 0011 00000223
RELEASE capture at 101.002 us
RELEASE dsp at 106.144 us
READ 0011 00003300
READ 0012 00000000
READ 0130 00000000
READ 0131 00000000
READ 0200 00000000
READ 0002 5a3cf069
RESULT PASS after 180 us, 0 failures
FOURSTATE 17970 ctrl and 44842 eth_tx edges checked, 0 unknown samples, stopped at 180.051 us
Icarus run, late reads from 130 us: 1123 s
release fourstate: pass, 1225 s, log build/release/fourstate.log
```

The same step passed at commit ccfdcf4, before the SPI_MOSI self-test, in 1,295 s, and at da12eee in 1,262 s, with the same reads and releases. Later commits change comments and documents only.

| Item | Before | After |
|---|---|---|
| Icarus build of the whole netlist | flat, stopped unfinished after 56 minutes | cell level, 40 to 52 s, 5.25 GB peak |
| `+short=1` run (27 us: reset, ID read, SCRATCH write and read-back) | no result | pass in 52 s, 2.4 GB |
| Run to the late reads at 130 us | no result | pass, 180 us in 1,123 s, 2.4 GB, capture released at 101.0 us and dsp at 106.1 us, 17,970 ctrl and 44,842 eth_tx edges checked, none unknown |
| Forced X | no result | IRQ_N and RGMII_TX_CTL reported at the pins, X from SPI_MOSI read back on SPI_MISO, `RESULT FAIL`, about 60 s |
| Cell models against the Yosys models and the smoke test's block RAM model, known values | none | 4,000 output lines equal |

The forced run reported, among its 464 unknown samples:

```
FAIL irq_n is 000x at 15000000000 ns
FAIL rgmii_tx_ctl is 000x at 20.002 us
FAIL spi_miso is 000x at 24.280 us
READ 0002 a5Xxxf96
FAIL register 0002 read a5Xxxf96, expected a5c30f96 under mask ffffffff
RESULT FAIL after 27 us, 2 failures
```

The first line is the harness's own check. It prints the time with `%t`, which Icarus gives in the simulation precision (1 fs, set by the DELAYF model), so the figure is in femtoseconds although it is labelled ns. The cell comparison was seen to fail: a copy of the models with the CCU2C carry select swapped gave 965 differing lines, and one whose flip-flop ignores its enable gave 1,384.

## What failed on the way

- The first build stopped on `$_TBUF_`, the cell Yosys leaves for the MDIO driver, so the models file now has one.
- The first run stopped at time 0 in the smoke test's block RAM model, which does not cover the 2-bit width. The harness then also warned that its ADC file name was not a string, because the `$finish` came before the plusargs were read. With our block RAM model neither happens.
- In the first forced run the monitor printed only its first 20 samples, all IRQ_N, so TX_CTL was counted but not named. The first sample of every signal is now always printed.
- To show an X travelling through the cells rather than only at a pin, we first forced `rst_ctrl` to X for 1 us. Only `rst_ctrl` itself was reported. In the written netlist that net is an alias (`assign rst_ctrl = \u_host.spi.sync_pins.rst ;`) and no cell is connected to it by that name, so the force never reached them. The self-test now forces SPI_MOSI to X for eight bits of the SCRATCH write data instead, and the read-back gives `a5Xxxf96` and X on SPI_MISO at 24.28 us.
- We also ran the short run with every flip-flop starting at X instead of its configuration value. `rst_ctrl` stayed X after RESET_N, because ctrl's power-on count starts from its configuration value by design, so that variant says nothing about the reset design and was not kept.

## Not checked

- No link is acquired with the pin stimulus and no datagram or MDIO frame is sent, so RGMII and MDIO are checked at their idle levels only. X inside the datapath is not checked unless it reaches a control output.
- EHXPLLL and DELAYF are the smoke test's behavioural models, not four-state ones. The models have no delays, so glitches are not seen.
- The 1 and 2-bit block RAM layout is consistent with itself only, which holds for the snapshot (2 bits on both ports, all 768 INITVAL rows of its 12 EBRs zero).
- The run does not reset a domain from the host, and it does not compare its reads with the RTL (the smoke test does that).
