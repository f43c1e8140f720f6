import os

path = os.environ.get("PLACEMENT_CSV", "placement.csv")
with open(path, "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        out.write(f"{name},{cell.type},{location.x},{location.y}\n")
