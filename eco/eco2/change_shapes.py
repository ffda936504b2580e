"""Shapes of metal-only change 2"""

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
reports = os.environ["REPORTS"]

# Read the routed tie nets and the cut reset net
names = []
for report in ("eco_changed.rpt", "eco_pruned.rpt"):
    with open(f"{reports}/{report}") as listing:
        names += [line.strip() for line in listing if line.strip()]

rows = ["kind\tname\tlayer\tx1_um\ty1_um\tx2_um\ty2_um"]

# List the five flip-flops whose reset pins moved
with open(f"{reports}/reset_pins.rpt") as listing:
    for line in listing:
        if line.startswith("#") or not line.strip():
            continue
        box = block.findInst(line.split("\t")[0].rsplit("/", 1)[0]).getBBox()
        rows.append(f"spare\t{line.split()[0]}\tcell\t{box.xMin() / dbu}\t{box.yMin() / dbu}\t{box.xMax() / dbu}\t{box.yMax() / dbu}")

# List every wire shape of the changed nets, the reset net near the flops only
flops = [row.split("\t") for row in rows[1:]]
low_x = min(float(row[3]) for row in flops) - 6
low_y = min(float(row[4]) for row in flops) - 6
high_x = max(float(row[5]) for row in flops) + 6
high_y = max(float(row[6]) for row in flops) + 6
for name in names:
    paths = odb.dbWirePathItr()
    paths.begin(block.findNet(name).getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            x1, y1, x2, y2 = (value / dbu for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            if x2 < low_x or x1 > high_x or y2 < low_y or y1 > high_y:
                continue
            layer = "via" if shape.isVia() else shape.getTechLayer().getName()
            rows.append(f"net\t{name}\t{layer}\t{x1}\t{y1}\t{x2}\t{y2}")

with open(os.environ["OUTPUT"], "w") as listing:
    listing.write("\n".join(rows) + "\n")
print(f"change shapes: {len(flops)} flip-flops and {len(rows) - 1 - len(flops)} wire shapes of {len(names)} nets, wrote {os.environ['OUTPUT']}")
