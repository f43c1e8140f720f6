# DCO DELAYF ahead of the capture clock buffer

The capture budget held only while the DCO clock-tree delay, less the 0.60 ns data path and taken modulo one bit, fell inside the 3.175 ns range of the lane DELAYF cells. nextpnr gives no tree figure, so the budget check failed on every seed. The DCO now passes through a DELAYF of its own (DESKEW_CLOCK, 0x0035) and general routing into an explicit DCCA (`u_clocks.u_capture_buffer`), whose output `clk_capture` carries the 120 MHz constraint. Clock and data delays then span 6.35 ns together, and the check needs one bit plus the lane spread plus 0.20 ns of drift, 4.367 ns at the routed spread.

## Findings on the way

- nextpnr packs a DELAYF only when the pad net has no other load (`ERROR: DELAYF 'u_frontend.u_clocks.u_dco_delay' must be connected directly to top level input or output`). PLL_ADC and the DCO monitor divider therefore run from `clk_capture` as they did before, now behind the delay.
- With PLL_ADC behind the delay, a return of the DCO DELAYF to DEL_VALUE on a capture reset would be a phase step of up to 3.175 ns on its reference. The clock stepper has no reset, and its target follows DESKEW_CLOCK only while the capture shadow is loaded, so a capture reset does not move the clock.
- `report.json` has no timing for the net from the DCO IOLOGIC into the DCCA. `flow/dump_clock_buffers.py` writes it after routing into `clock_buffers.csv`, which the budget check reads.

## Results

Front end on its pins (`tb/dev/top/run_pnr.sh frontend SEED`), capture at 160 MHz and dsp at 106.67 MHz, Fmax in MHz after routing.

| Grade | Seed | capture, baseline | capture, DCO DELAYF | dsp, DCO DELAYF |
|---|---|---|---|---|
| 7 | 1 | 166.42 | 167.45 | 111.79 |
| 7 | 2 | 161.84 | 183.72 | 119.01 |
| 7 | 3 | 171.79 | 179.73 | 121.09 |
| 7 | 4 | 180.02 | 188.89 | 116.66 |
| 8 | 1 | 187.83 | 222.42 | 134.30 |
| 8 | 2 | 187.02 | 217.63 | 132.66 |
| 8 | 3 | 186.50 | 199.84 | 131.06 |
| 8 | 4 | 200.16 | 209.78 | 131.39 |

The baseline figures are those of the grade 7 baseline record. Every seed promotes the capture clock through the one DCCA that the RTL places (three DCCA in the front end, with clk_dsp and clk_osc). The worst capture path on seven seeds starts in the gearbox history and enters the FCO compare. On grade 7 seed 1, the slowest, it then runs through the missed-word logic to `sample_strobe`, five LUT levels. On grade 7 seed 4 it is the 7-bit compare of the lane stepper.

Seed 1 of each grade was routed again with `--detailed-timing-report` and the post-route dump. The budget check gives, on grade 7:

```
adc_dco      pad, DELAYF in adc_dco$tr_io$IOL,  0.884 ns of routing to u_frontend.u_clocks.u_capture_buffer, global u_frontend.clk_capture
capture       167.45 MHz at a 160.00 MHz constraint
adc_data[0]  pad to IDDRX1F  0.600 to  0.600 ns
lanes        spread  0.000 ns
span          6.350 ns of clock and data DELAYF, needed  4.367 ns (bit 4.167, spread 0.000, drift 0.200), slack  1.983 ns
capture budget: 0 problems
```

Grade 8 gives 0.801 ns from the DELAYF to the DCCA and the same lanes. Before the change the check failed on all eight seeds with `no DCO clock-tree delay`.

## Not checked

- No full-image place and route with the clock delay was run, so the budget check has not run from `flow/pnr.sh` and the 120 MHz constraint on `clk_capture` has only been seen at work in the front-end runs.
- The step range is the nominal 25 ps. The DELAYF behaviour on a running clock, the jitter that general routing adds ahead of the DCCA and PLL_ADC lock while the clock delay moves are assumed, not measured.
- No testbench moves DESKEW_CLOCK. Every existing case runs at its reset value 0.
