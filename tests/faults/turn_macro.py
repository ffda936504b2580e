"""Deliberate test bug: one register file turned upside down"""

import odb

database = "build/topk/3_place.odb"
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# The flow fixes macros in place, so release the first one before turning it.
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setOrient("R180")
macro.setPlacementStatus(status)
print(f"turn macro: {macro.getName()} now {macro.getOrient()}")
odb.write_db(db, database)
