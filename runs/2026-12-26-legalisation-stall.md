# Legalisation stall

Grade 7 seeds 1 and 2 of the 20c63a2 netlist never left the static placer's final legalisation ("Strict legalising 68832 cells"), for more than two hours each (`runs/2026-12-26-routing-congestion.md`). One earlier probe had made the carry-input map of synthesis a suspect. nextpnr-ecp5 0.11.1, placement only (`--no-route`), `flow/floorplan.py` as pre-place script, otherwise the options of `flow/pnr.sh`.

## The carry-input map is not the cause

The 20c63a2 netlist was placed with and without the carry-input map (the same RTL, synthesized once each), grade 7 seeds 1 to 4, eight runs side by side. Each placement reached the final legalisation after 592 to 617 solver iterations, about 12 minutes.

| Seed | With the map | Without the map |
|---|---|---|
| 1 | stalled (stopped after 14 minutes in legalisation) | legalised |
| 2 | stalled (stopped after 14 minutes) | legalised |
| 3 | legalised | stalled (stopped after 12 minutes) |
| 4 | legalised | legalised |

A legalisation that finishes takes under a minute. The stall came with and without the map, on other seeds, so the map stays in synthesis. The runs with the map repeat the earlier ones exactly (the same iteration counts, 594 and 617), so the stall is deterministic for a netlist and seed.

## Which cell the legaliser could not place

The three stalled runs were started again. Once each was in legalisation, gdb attached to the process and ran a short Python script through the embedded interpreter (`PyGILState_Ensure`, `PyRun_SimpleString`) that listed the cells without a bel. A Python thread started by the pre-place script did not work for this, because nextpnr keeps the interpreter lock.

- Every carry chain and distributed RAM was placed. 52,672 or 52,673 single cells were left (19,226 logic cells and 33,446 flip-flops on seed 1), and the count did not fall between two readings minutes apart.
- Of the cells that the pre-place script holds to a box (MAC transmit core, descriptor FIFO, capture, deframer EBR output registers), the only ones unplaced were 27 or 28 of the 32 deframer EBR output registers, in all three runs. All eight of deframers 0 to 2 were left, and three or four of deframer 3, whose EBRs lie at x = 118 and 120, y = 46.

nextpnr's legaliser places single cells one at a time and, for a cell held to a region, picks sites in the region until one is legal, with no limit on the tries for that cell. A flip-flop is legal only in a slice whose other flip-flop has the same clock, set/reset and enable. A cell that the pre-place script does not hold can always find a site somewhere on the die, so the cell being tried for ever must be a held one, and the only held cells left were the registers of deframer 3. The reading does not show which of them it was. Our reading is that by the time they came up, every slice within 3 tiles of those EBRs held a flip-flop of another unit.

## Fix

`flow/floorplan.py` now binds the 32 registers itself after the EBRs, two of one EBR to a slice, in the free slices nearest the EBR and inside the same box. A pair that cannot share a slice would take one slice each, and the script stops before placement when a register finds no legal site. The region stays, so the placer cannot move them out of the box.

With the change, the same netlist was placed on grade 7 seeds 1 to 6 and grade 8 seeds 1 and 3. Every run passed legalisation within a minute of reaching it (the log line "HPWL after legalise"), seeds 1 and 2 of grade 7 among them. The runs were stopped after legalisation to free the cores for the release run, so this record has no timing or routing figure for them.

## Not done

- The pre-place script still holds the MAC transmit core and the descriptor FIFO to regions without binding their cells. Those were placed in every stalled run, but the same kind of stall can reach them if their boxes fill up.
- The gdb reading names the unplaced cells, not the one being tried, so which of the deframer 3 registers stalled is inferred, not read.
