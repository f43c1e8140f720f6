# Place and route of the Doppler-rate tracking tree, stopped in routing

We synthesized integ26 at b9c32b1 (estimator rate tracking, remodulator re-alignment, rate tests and the capture bound beside its pins) and started `make pnr-seeds GRADE=7 SEEDS="1 2 3 4"` and the same with `GRADE=8` side by side. The commits after b9c32b1 that reached main change documents, tests and RTL comments only, so their netlist has the same cells.

Synthesis and packing give 70,041 of 83,640 logic cells (83.7 %) and 65,892 flip-flops (78.8 %), against 65,632 and 62,468 at bba607f, with 204 of 208 EBRs and 136 of 156 multipliers as before. The growth is mostly the eight remodulators' re-alignment (486 cells and 338 flip-flops each out of context).

Every seed placed. Routing ran beside the capture seeds of run record *ADC capture bound beside its pins*, the whole-RTL simulations of the before-and-after record and a CI run, on 15 cores at a load of 15 to 37. We stopped all eight runs at the end of the session, so no figure of the routed image exists.

| Grade, seed | Router1 time when stopped | Arcs left of 343,336 in the first pass |
|---|---|---|
| 7, 1 | 6,050 s | 54,812 |
| 7, 2 | 5,090 s | 96,663 |
| 7, 3 | 5,312 s | 89,349 |
| 7, 4 | 5,157 s | 89,781 |
| 8, 1 | 5,739 s | 59,399 |
| 8, 2 | 5,975 s | 53,219 |
| 8, 3 | 5,429 s | 73,266 |
| 8, 4 | 5,513 s | 75,065 |

No router reported an unroutable arc. Whether the image meets its clocks on grade 7 with rate tracking, and whether grade 7 seeds 1 and 2 route with the bound capture, are open. The runs must be repeated on a quiet machine, and then the release run.
