"""Deliberate test bug: a third of the cells swapped to SLVT"""

import os

import odb

database = f"build/{os.environ.get('LEVEL') or 'topk'}/6_final.odb"
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# Swap every cell that has an SLVT twin until 40% of the logic cells are SLVT
masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
# Spare cells are do-not-touch and stay out of the share, as the cell mix check counts it
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")
         and not inst.getName().startswith("spare_")]
target = int(0.40 * len(cells))
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
swapped = 0
for inst in cells:
    if slvt >= target:
        break
    name = inst.getMaster().getName()
    if not name.endswith(("_L", "_R")):
        continue
    twin = masters.get(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None and inst.swapMaster(twin):
        slvt += 1
        swapped += 1

print(f"slvt cells: {swapped} cells swapped, {slvt} of {len(cells)} now SLVT")
odb.write_db(db, database)
