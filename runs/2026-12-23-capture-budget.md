# ADC capture budget over the routed seeds

We read the ADC capture delays from the routed reports of the four grade 8 seeds of release 1.0 (commit 8cce64d) and of the four grade 7 seeds of the same commit. The capture budget holds only while the DCO clock-tree delay, less the 0.60 ns data path and taken modulo one bit, lies inside the 3.175 ns DELAYF range (design review, row 19). The question was whether the routed reports settle that.

Command, per seed: `python3 flow/check_capture_budget.py build/pnr/grade<G>_seed<N>`.

## Result

Every seed gives the same lines:

```
adc_data[0]  pad to IDDRX1F  0.600 to  0.600 ns
...
adc_fco      pad to IDDRX1F  0.600 to  0.600 ns
lanes        spread  0.000 ns
adc_dco      reaches every IDDRX1F as $glbnet$adc_dco$TRELLIS_IO_IN, through a DCC and the primary clock network
problem: no DCO clock-tree delay: nextpnr times the capture clock as ideal and report.json has no timing for $glbnet$adc_dco$TRELLIS_IO_IN, so the DELAYF range cannot be checked (give --clock-tree MIN:MAX from a characterised figure)
capture budget: 1 problems
```

| Grade | Seeds | Pad to IDDRX1F | Lane spread | DCO route (nextpnr.log) | Clock-tree delay | Check |
|---|---|---|---|---|---|---|
| 8 | 1 to 4 of release 1.0 | 0.600 ns every lane | 0 ns | global 1 | not reported | fails |
| 7 | 1 to 4 of 8cce64d for grade 7 | 0.600 ns every lane | 0 ns | global 1 | not reported | fails |

The grade 7 runs routed completely and missed timing (dsp 75.83 to 77.48 MHz), which does not touch these figures.

## Why no figure

- nextpnr 0.11 times every clock as ideal. `report.json` has no entry for a global net, and the log names only the global that the DCO was routed on.
- A small probe (the five lanes and the DCO on their pins with DELAYF and IDDRX1F, placed and routed for grade 8) walked the routed DCO net in a post-route script. `getNetinfoRouteDelay` gives 0 for every IDDRX1F clock pin and 250 ps for the pad-to-DCC net. Every pip of the global network carries the same 50 ps, and the wires carry none, so this is a placeholder and not a device figure.
- The Trellis timing database for grades 7 and 8 has no class for the global wires (no `global_to_*` entry in `interconnect.json`).

So the DELAYF coverage is not shown on any seed of either grade, and the check fails on all eight. It runs after every place and route from now on.

## Check evidence

`python3 flow/check_capture_budget.py --self-test` runs six cases on copies of the five lane nets of the grade 8 seed 1 report. With a clock tree of 2.0 to 2.4 ns given as a test input, the unchanged copy passes (centring 1.400 to 1.800 ns, 1.400 ns and 1.375 ns to the ends of the range). It fails without a clock-tree figure, with a clock tree of 4.0 to 4.4 ns, with adc_data[2] moved to 2.60 ns, without the FCO lane and without net timing.

## Proposed fix

A DELAYF on the DCO ahead of the DCC, set by the board sweep together with DESKEW, makes data and clock delays reach 6.35 ns together, more than one 4.167 ns bit, so every clock-tree delay is covered and all lanes keep one window. The same probe with a DELAYF on the DCO feeding a DCCA through general routing placed and routed. The 120 MHz constraint then has to name the DCC output net, since nextpnr gave the clock its 12 MHz default when only the port carried it. The change belongs to the front end and is not built.

## Not checked

- No clock-tree figure from a data sheet or a board, so the budget's condition is still open.
- The probe with the clock-side DELAYF was routed once on grade 8. Its timing, jitter and the behaviour of DELAYF moves on a running clock were not examined.
