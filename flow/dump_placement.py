import os

path = os.environ.get("PLACEMENT_CSV", "placement.csv")
with open(path, "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        out.write(f"{name},{cell.type},{location.x},{location.y}\n")

# CLOCK LOADS
# A clock with no register paths has no Fmax line, so the timing check reads what each global
# buffer drives instead.
path = os.environ.get("CLOCK_LOADS_CSV", "clock_loads.csv")
with open(path, "w") as out:
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.type != "DCCA":
            continue
        counts = {}
        for user in net.users:
            counts[user.cell.type] = counts.get(user.cell.type, 0) + 1
        for kind, count in sorted(counts.items()):
            out.write(f"{name},{kind},{count}\n")
