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
logic_sites = []
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    if kind in sites and ctx.checkBelAvail(bel):
        sites[kind].append((bel, location.x, location.y))
    elif kind == "TRELLIS_COMB":
        logic_sites.append((location.x, location.y))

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


# PLACEMENT REGIONS
# A region binds the cells of one instance to a box of tiles, inclusive at both ends. Yosys names some
# cells after a neighbouring net of another unit (the MAC time-out counter after u_sync_phy_held.meta),
# so a cell that no prefix names is also taken when its src attribute names the region's source file.
# LUTs carry only the techmap file in src, so a LUT named that way stays unbound.
regions = []
with open(os.environ.get("REGIONS_CSV", "constraints/regions.csv")) as table:
    for row in csv.DictReader(table):
        box = tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
        regions.append((row["instance"], row["source"], box))
regions.sort(key=lambda region: -len(region[0]))

columns = max(x for x, _ in logic_sites)
rows = max(y for _, y in logic_sites)
for instance, source, (x0, y0, x1, y1) in regions:
    if not (0 <= x0 <= x1 <= columns and 0 <= y0 <= y1 <= rows):
        raise RuntimeError(f"floorplan: region of {instance} ({x0},{y0})-({x1},{y1}) lies off the device, "
                           f"logic tiles are x = 0 to {columns}, y = 0 to {rows}")
    if not any(x0 <= x <= x1 and y0 <= y <= y1 for x, y in logic_sites):
        raise RuntimeError(f"floorplan: region of {instance} ({x0},{y0})-({x1},{y1}) holds no logic tile")
    ctx.createRectangularRegion(instance, x0, y0, x1, y1)


def region_of(name, cell):
    plain = name.replace("\\", "")
    for instance, _, _ in regions:
        if plain.startswith(instance + "."):
            return instance, "name"
    files = [part.split(":")[0] for part in str(cell.attrs["src"]).split("|")] if "src" in cell.attrs else []
    for instance, source, _ in regions:
        if source and any(file == source or file.endswith("/" + source) for file in files):
            return instance, "source"
    return None, None


members = {instance: {"name": 0, "source": 0} for instance, _, _ in regions}
for name, cell in ctx.cells:
    instance, how = region_of(name, cell)
    if instance is None:
        continue
    ctx.constrainCellToRegion(name, instance)
    members[instance][how] += 1

empty = [instance for instance, count in members.items() if count["name"] == 0]
for instance, count in members.items():
    print(f"floorplan: region {instance}: {count['name']} cells by name, {count['source']} by source file")
if empty:
    raise RuntimeError(f"floorplan: no cell matches the region prefix {', '.join(empty)}")


# DEFRAMER EBR OUTPUT REGISTERS
# A deframer buffer is read on eth_tx, and on grade 7 its EBR output comes 5.05 ns after the clock.
# The placer pulled the register behind it towards the MAC, up to 55 tiles away, so each register
# fed straight from such an EBR output is kept within a few tiles of its EBR. A region alone was
# not enough: nextpnr's legaliser places single cells one by one and, for a cell held to a box,
# searches the box until a site is legal. A flip-flop is legal only in a slice whose other
# flip-flop shares its clock, set/reset and enable, and on some seeds every slice of a box had
# taken a flip-flop of another unit first, so the legaliser searched for ever. The registers are
# therefore bound here as well, two of one EBR to a slice, in the free slices nearest the EBR.
NEAR_EBR = ("u_link_layer.gen_deframer",)
NEAR_TILES = 3

slices = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_FF":
        continue
    site, flop = str(bel).rsplit(".FF", 1)
    location = ctx.getBelLocation(bel)
    entry = slices.setdefault(site, [None, None, location.x, location.y])
    entry[int(flop)] = bel

near = 0
for name, cell in ctx.cells:
    plain = name.replace("\\", "")
    if cell.type != "DP16KD" or not plain.startswith(NEAR_EBR):
        continue
    if cell.bel is None:
        raise RuntimeError(f"floorplan: {name} is not bound, so its output registers cannot be placed near it")
    location = ctx.getBelLocation(cell.bel)
    box = (max(location.x - NEAR_TILES, 0), max(location.y - NEAR_TILES, 0),
           min(location.x + NEAR_TILES, columns), min(location.y + NEAR_TILES, rows))
    region = f"{plain}.output_registers"
    ctx.createRectangularRegion(region, *box)
    registers = []
    for port, info in cell.ports:
        if not str(port).startswith("DO") or info.net is None:
            continue
        for user in info.net.users:
            if str(user.cell.type) == "TRELLIS_FF" and str(user.port) in ("DI", "M"):
                ctx.constrainCellToRegion(str(user.cell.name), region)
                registers.append(str(user.cell.name))
    registers = sorted(set(registers))
    near += len(registers)

    # Free slices in the box, nearest the EBR first
    free = sorted((abs(x - location.x) + abs(y - location.y), site, pair)
                  for site, (*pair, x, y) in slices.items()
                  if box[0] <= x <= box[2] and box[1] <= y <= box[3]
                  and all(bel is not None and ctx.checkBelAvail(bel) for bel in pair))

    def bind_group(group):
        for index, (_, site, pair) in enumerate(free):
            for register, bel in zip(group, pair):
                ctx.bindBel(bel, ctx.cells[register], STRENGTH_USER)
            if all(ctx.isBelLocationValid(bel, True) for bel in pair):
                del free[index]
                return True
            for register, bel in zip(group, pair):
                ctx.unbindBel(bel)
        return False

    for start in range(0, len(registers), 2):
        group = registers[start:start + 2]
        if bind_group(group):
            continue
        # Two that cannot share a slice take one each
        for register in group:
            if not bind_group([register]):
                raise RuntimeError(f"floorplan: no legal site for {register} within {NEAR_TILES} tiles of its EBR")
print(f"floorplan: {near} EBR output registers bound within {NEAR_TILES} tiles of their EBR")
if near == 0:
    raise RuntimeError("floorplan: no register is fed from a deframer EBR output")


# LOGIC NEXT TO ITS PINS
# The capture must sit beside the ADC pins, but a region alone does not bring it there. The
# static placer spreads cells without regard to regions, so its legaliser met the capture cells
# 40 tiles from their box, in a part of the device already full, and never finished. Every LUT and
# flip-flop of such an instance is therefore bound here, nearest its pins first and in the order
# of its nets, and the whole instance is also held to the box, which keeps its carry chains and
# any cell that the legaliser moves inside it.
pinned = []
with open(os.environ.get("PINNED_CSV", "constraints/pinned.csv")) as table:
    for row in csv.DictReader(table):
        pinned.append((row["instance"], tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1", "x", "y"))))

for instance, (x0, y0, x1, y1, px, py) in pinned:
    region = f"{instance}.pinned"
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

    members = []
    for name, cell in ctx.cells:
        if name.replace("\\", "").startswith(instance + "."):
            members.append(name)
    if not members:
        raise RuntimeError(f"floorplan: no cell matches the pinned prefix {instance}")
    for name in members:
        ctx.constrainCellToRegion(name, region)

    # Order by nets, starting from the cells that the pins drive
    member_set = set(members)
    order, seen = [], set()
    def pin_driven(name):
        for _, info in list(ctx.cells[name].ports):
            driver = info.net.driver.cell if info.net is not None else None
            if driver is not None and str(driver.type) in ("IDDRX1F", "DELAYF", "TRELLIS_IO"):
                return True
        return False

    start = [name for name in members if pin_driven(name)]
    queue = sorted(start) + sorted(member_set - set(start))
    while queue:
        name = queue.pop(0)
        if name in seen:
            continue
        seen.add(name)
        order.append(name)
        neighbours = []
        for _, info in list(ctx.cells[name].ports):
            net = info.net
            if net is None:
                continue
            users = list(net.users)
            if len(users) > 16:
                continue
            ends = [net.driver.cell] + [user.cell for user in users]
            neighbours += [str(end.name) for end in ends if end is not None and str(end.name) in member_set]
        queue[0:0] = [n for n in neighbours if n not in seen]

    # A flip-flop fed on DI sits in the slice of its LUT (K0 with FF0, K1 with FF1), so the two are
    # bound as a pair. Carry chains, and any pair that reaches outside the instance, are left to the
    # legaliser inside the box.
    def data_flop(name):
        flops = []
        for _, info in list(ctx.cells[name].ports):
            if info.net is None or info.net.driver.cell is None or str(info.net.driver.cell.name) != name:
                continue
            for user in info.net.users:
                if str(user.cell.type) == "TRELLIS_FF" and str(user.port) == "DI":
                    flops.append(str(user.cell.name))
        return flops

    def data_driver(name):
        for port, info in list(ctx.cells[name].ports):
            if str(port) == "DI" and info.net is not None and info.net.driver.cell is not None:
                return str(info.net.driver.cell.name)
        return None

    free = {}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        location = ctx.getBelLocation(bel)
        if kind in ("TRELLIS_COMB", "TRELLIS_FF") and x0 <= location.x <= x1 and y0 <= location.y <= y1 \
                and ctx.checkBelAvail(bel):
            free[str(bel)] = ((location.x - px) ** 2 + (location.y - py) ** 2, str(bel), bel)
    sites = {kind: sorted(entry for key, entry in free.items() if key.split(".")[-1].startswith(kind))
             for kind in ("K", "FF")}

    def try_bind(pairs):
        done = []
        for cell_name, bel in pairs:
            ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_USER)
            done.append(bel)
        if all(ctx.isBelLocationValid(bel, True) for bel in done):
            return True
        for bel in done:
            ctx.unbindBel(bel)
        return False

    bound = 0
    left = 0
    taken = set()
    for name in order:
        kind = str(ctx.cells[name].type)
        if "$CCU2_COMB" in name:
            left += 1
            continue
        driver = data_driver(name) if kind == "TRELLIS_FF" else None
        if driver is not None:
            if driver not in member_set or "$CCU2_COMB" in driver:
                left += 1
            continue
        flops = data_flop(name) if kind == "TRELLIS_COMB" else []
        if len(flops) > 1 or any(flop not in member_set for flop in flops):
            left += 1 + len(flops)
            continue
        placed = False
        for _, key, bel in sites["K" if kind == "TRELLIS_COMB" else "FF"]:
            if key in taken:
                continue
            pairs = [(name, bel)]
            if flops:
                partner = key.replace(".K", ".FF")
                if partner in taken or partner not in free:
                    continue
                pairs.append((flops[0], free[partner][2]))
            if try_bind(pairs):
                taken.update(str(bel) for _, bel in pairs)
                bound += len(pairs)
                placed = True
                break
        if not placed:
            raise RuntimeError(f"floorplan: no legal site for {name} in the box of {instance}")
    print(f"floorplan: pinned {instance}: {bound} cells bound, {left} carry and other cells held to "
          f"({x0},{y0})-({x1},{y1})")
