import csv
import os
import re

# HARD BLOCK FLOORPLAN
# Every EBR and multiplier of a unit is bound next to the unit's anchor before placement, and
# the placer then puts the unit's logic around them. Left to itself the placer (without timing
# drive) scattered a demodulator's hard blocks over all seven hard rows, which put routes of 6 ns
# and more inside units that close alone at 107 MHz.
anchors = []
with open(os.environ.get("FLOORPLAN_CSV", "constraints/floorplan.csv")) as table:
    for row in csv.DictReader(table):
        anchors.append((row["unit"], int(row["x"]), int(row["y"])))
anchors.sort(key=lambda anchor: -len(anchor[0]))

HARD = ("DP16KD", "MULT18X18D")
VERTICAL_WEIGHT = 1.0


def unit_of(name):
    plain = name.replace("\\", "")
    for unit, x, y in anchors:
        if plain.startswith(unit + "."):
            return unit, x, y
    return None


sites = {kind: [] for kind in HARD}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        sites[kind].append((bel, location.x, location.y))

cells = {kind: [] for kind in HARD}
unanchored = 0
for name, cell in ctx.cells:
    if cell.type in cells and cell.bel is None:
        anchor = unit_of(name)
        if anchor is None:
            print(f"floorplan: no anchor for {name}")
            unanchored += 1
            continue
        cells[cell.type].append((name, anchor[1], anchor[2]))
if unanchored:
    raise RuntimeError(f"floorplan: {unanchored} hard cells have no anchor in the floorplan table")


def cost(cell, site):
    return (cell[1] - site[1]) ** 2 + (VERTICAL_WEIGHT * (cell[2] - site[2])) ** 2


def assign(kind):
    group = cells[kind]
    free = sites[kind]
    if len(group) > len(free):
        raise RuntimeError(f"floorplan: {len(group)} {kind} cells for {len(free)} sites")

    # Greedy start, cheapest pairs first
    pairs = sorted((cost(c, s), i, j) for i, c in enumerate(group) for j, s in enumerate(free))
    site_of = [None] * len(group)
    owner = [None] * len(free)
    for _, i, j in pairs:
        if site_of[i] is None and owner[j] is None:
            site_of[i] = j
            owner[j] = i

    # Pairwise swaps and moves to free sites until nothing improves
    improved = True
    while improved:
        improved = False
        for i in range(len(group)):
            for j in range(len(free)):
                current = site_of[i]
                if j == current:
                    continue
                delta = cost(group[i], free[j]) - cost(group[i], free[current])
                other = owner[j]
                if other is None:
                    if delta < 0:
                        owner[current], owner[j] = None, i
                        site_of[i] = j
                        improved = True
                    continue
                delta += cost(group[other], free[current]) - cost(group[other], free[j])
                if delta < 0:
                    site_of[i], site_of[other] = j, current
                    owner[j], owner[current] = i, other
                    improved = True

    worst = 0
    for i, cell in enumerate(group):
        bel = free[site_of[i]][0]
        ctx.bindBel(bel, ctx.cells[cell[0]], STRENGTH_USER)
        if not ctx.isBelLocationValid(bel, True):
            raise RuntimeError(f"floorplan: {cell[0]} is not valid at {bel}")
        worst = max(worst, cost(cell, free[site_of[i]]) ** 0.5)
    print(f"floorplan: {len(group)} {kind} cells bound, farthest {worst:.1f} tiles from its anchor")


for kind in HARD:
    assign(kind)
