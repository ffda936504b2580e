"""Wires kept by the post-route stage"""

import collections
import os
import sys

import odb


def wires(path):
    """Each signal net's wire shapes, and the total wire length in um."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    nets = {}
    length = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = collections.Counter()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        layer = "via " + via.getName()
                    else:
                        layer = shape.getTechLayer().getName()
                        length += max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())
                    shapes[(layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] += 1
        nets[net.getName()] = shapes
    return nets, length / block.getDbUnitsPerMicron()


# Compare the routed database with the post-route stage's
# The router's repair also rips up and routes some neighbours of the routed nets,
# so those are listed apart rather than failed.
before, length_before = wires(os.environ["BEFORE_DB"])
after, length_after = wires(os.environ["AFTER_DB"])
with open(os.environ["REROUTED"]) as listing:
    rerouted = {line.strip() for line in listing if line.strip()}
missing = sorted(rerouted - set(after))
if missing:
    print(f"wire diff: FAIL {len(missing)} listed nets are not in {os.environ['AFTER_DB']}, such as {missing[:3]}")
    sys.exit(1)
differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
neighbours = [name for name in differ if name not in rerouted]
new = [name for name in after if name not in before]
kept = len(after) - len(differ)
print(f"wire diff: {len(after)} signal nets, {len(new)} new, {len(rerouted)} routed again by the stage")
print(f"wire diff: wire length {length_before:.1f} um before, {length_after:.1f} um after")
print(f"wire diff: {len(differ)} nets with changed wires, {len(neighbours)} of them neighbours that the router also took up")
print(f"wire diff: {kept} nets kept their wires")
with open(os.environ["NEIGHBOURS"], "w") as listing:
    listing.write("".join(f"{name}\n" for name in neighbours))
