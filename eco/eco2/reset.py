"""Metal-only change 2, INJECT and MACRO out of the TAP reset"""

import os
import sys

import odb

GUIDE_LAYERS = os.environ["ECO2_GUIDE_LAYERS"].split()
GUIDE_MARGIN = 1
REGISTERS = ["tap.mbist_inject"] + [f"tap.mbist_macro[{bit}]" for bit in range(4)]
PATCH_OPCODE = 14


def fail(message):
    print(f"reset: FAIL {message}")
    sys.exit(1)


def net_pins(net):
    pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    pins += [bterm.getName() for bterm in net.getBTerms()]
    return sorted(pins)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def register(block, name):
    """The flip-flop that synthesis made of a register bit"""
    # The tie cells beside it take its name with a suffix
    found = [inst for inst in block.getInsts()
             if inst.getName().replace("\\", "").startswith(name + "$") and inst.getMaster().getName().startswith("DFF")]
    if len(found) != 1:
        fail(f"{len(found)} cells hold {name}")
    return found[0]


def tie_high(net):
    """True when a single TIEHI cell drives the net"""
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIEHI")


def path_shapes(block, layer, points, vias):
    """Boxes of one routed path, each as (layer name, x0, y0, x1, y1)"""
    shapes = []
    half = layer.getWidth() // 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        shapes.append((layer.getName(), min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    if len(points) == 1:
        x, y = points[0]
        shapes.append((layer.getName(), x - half, y - half, x + half, y + half))
    for via, (x, y) in vias:
        for box in via.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                shapes.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return shapes


def read_paths(block, net):
    """The paths of a routed net, each with its encoding steps and its boxes"""
    # The decoder can't return a patch's offsets to Python, so they are read from
    # the wire's own entries, a patch opcode and three operands.
    wire = net.getWire()
    patches = [[wire.getData(index + step) for step in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == PATCH_OPCODE]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step == odb.dbWireDecoder.PATH:
            paths.append({"layer": decoder.getLayer(), "type": decoder.getWireType(), "steps": [], "points": [], "vias": []})
            continue
        if step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if step == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            paths[-1]["steps"].append(("point", tuple(point)))
            paths[-1]["points"].append(tuple(point[:2]))
        elif step == odb.dbWireDecoder.TECH_VIA:
            paths[-1]["steps"].append(("via", decoder.getTechVia()))
            paths[-1]["vias"].append((decoder.getTechVia(), paths[-1]["points"][-1]))
        elif step == odb.dbWireDecoder.RECT:
            paths[-1]["steps"].append(("rect", patches.pop(0)))
        else:
            fail(f"{net.getName()} has a wire step ({step}) that the change does not rewrite")
    for path in paths:
        path["shapes"] = path_shapes(block, path["layer"], path["points"], path["vias"])
    return paths


def touch(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] and first[2] <= second[4] and second[2] <= first[4]


def pin_shapes(iterm):
    """Boxes of an instance pin, as (layer name, x0, y0, x1, y1)"""
    return [(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for layer, box in iterm.getGeometries()]


def prune(block, net, freed):
    """Remove the wires of a net that lead only to the freed pins, and keep the rest"""
    paths = read_paths(block, net)
    pins = [shape for iterm in net.getITerms() for shape in pin_shapes(iterm)]
    freed_shapes = [shape for iterm in freed for shape in pin_shapes(iterm)]
    kept = set(range(len(paths)))
    neighbours = {index: {other for other in kept if other != index
                          and any(touch(shape, mate) for shape in paths[index]["shapes"] for mate in paths[other]["shapes"])}
                  for index in kept}
    anchored = {index for index in kept if any(touch(shape, pin) for shape in paths[index]["shapes"] for pin in pins)}

    def pieces(members):
        """Connected groups of paths that hold a kept pin"""
        seen, count = set(), 0
        for first in sorted(members & anchored):
            if first in seen:
                continue
            count += 1
            stack = [first]
            while stack:
                index = stack.pop()
                if index not in seen:
                    seen.add(index)
                    stack += [other for other in neighbours[index] if other in members and other not in seen]
        return count

    # Remove paths from the freed pins inward while every kept pin stays reached
    # A path goes when it reaches no kept pin itself and its removal splits nothing.
    whole = pieces(kept)
    removed = set()
    while True:
        front = sorted(index for index in kept - anchored
                       if any(touch(shape, pin) for shape in paths[index]["shapes"] for pin in freed_shapes)
                       or neighbours[index] & removed)
        gone = [index for index in front if pieces(kept - {index}) == whole]
        if not gone:
            break
        for index in gone:
            if pieces(kept - {index}) == whole:
                kept.discard(index)
                removed.add(index)
    # Shorten a straight wire that runs on from a freed pin to its nearest contact
    # with the kept wires, so that the part over the pin goes.
    for index in sorted(kept):
        path = paths[index]
        if not any(touch(shape, pin) for shape in path["shapes"] for pin in freed_shapes):
            continue
        points = [value[:2] for kind, value in path["steps"] if kind == "point"]
        if len(path["steps"]) != 2 or len(points) != 2 or (points[0][0] != points[1][0] and points[0][1] != points[1][1]):
            continue
        axis = 0 if points[0][1] == points[1][1] else 1
        inside = [end for end in (0, 1)
                  if any(touch(shape, pin) for shape in path_shapes(block, path["layer"], [points[end]], []) for pin in freed_shapes)]
        if len(inside) != 1:
            continue
        free_end = inside[0]
        contacts = [point[axis] for other in neighbours[index] & kept
                    for shape in paths[other]["shapes"] if shape[0] == path["layer"].getName()
                    for point in [((shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2)]]
        if not contacts:
            continue
        near = min(contacts, key=lambda value: abs(value - points[free_end][axis]))
        end = list(points[free_end])
        end[axis] = near
        points[free_end] = tuple(end)
        path["steps"] = [("point", point) for point in points]
        path["shapes"] = path_shapes(block, path["layer"], points, [])
        print(f"reset: {net.getName()} path {index} shortened to {points[0]} to {points[1]}")
    left = [index for index in kept if any(touch(shape, pin) for shape in paths[index]["shapes"] for pin in freed_shapes)]
    if left:
        for index in left:
            print(f"reset: kept path {index} {paths[index]['shapes']} touches a freed pin, "
                  f"neighbours {sorted(neighbours[index])}, {'anchored' if index in anchored else 'not anchored'}")
        fail(f"{net.getName()} still has {len(left)} paths on the freed pins after pruning")

    # Write the kept paths back, step by step as they were
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for index in sorted(kept):
        path = paths[index]
        encoder.newPath(path["layer"], path["type"])
        for kind, value in path["steps"]:
            if kind == "point":
                if len(value) == 3:
                    encoder.addPoint(value[0], value[1], value[2])
                else:
                    encoder.addPoint(value[0], value[1])
            elif kind == "via":
                encoder.addTechVia(value)
            else:
                encoder.addRect(*value)
    encoder.end()
    print(f"reset: {net.getName()} keeps {len(kept)} of {len(paths)} paths, {len(paths) - len(kept)} led only to the freed pins")


def main():
    reports = os.environ["REPORTS"]
    database, block = load(os.environ["INPUT_DB"])
    _, start = load(os.environ["INPUT_DB"])
    changed = set()
    freed = {}
    record = []

    # Move each register's reset pin onto the tie net of its set pin
    # The set pin is held high by a tie cell beside the flop, so the reset pin then
    # stays high too and the register keeps its value across tap_trst_n.
    for name in REGISTERS:
        inst = register(block, name)
        if inst.getMaster().getName() != "DFFASRHQNx1_ASAP7_75t_L":
            fail(f"{inst.getName()} is a {inst.getMaster().getName()}")
        reset = inst.findITerm("RESETN")
        high = inst.findITerm("SETN").getNet()
        if high is None or not tie_high(high):
            fail(f"{inst.getName()}/SETN is not on a tie-high net")
        before = reset.getNet()
        if before is None:
            fail(f"{inst.getName()}/RESETN is open")
        reset.disconnect()
        reset.connect(high)
        changed |= {before.getName(), high.getName()}
        freed.setdefault(before.getName(), []).append(reset)
        record.append(f"{inst.getName()}/RESETN\t{before.getName()}\t{high.getName()}")
        print(f"reset: {inst.getName()}/RESETN moved from {before.getName()} to {high.getName()}")

    # Check that cells are the start's, in the start's places
    # These checks and the guides below repeat eco/eco1/tie.py, which stays as it is
    # because release 1.3's stages depend on it.
    start_cells = {inst.getName(): inst for inst in start.getInsts()}
    cells = {inst.getName(): inst for inst in block.getInsts()}
    if set(cells) != set(start_cells):
        fail("cells were added or removed")
    for name, inst in cells.items():
        before = start_cells[name]
        if inst.getMaster().getName() != before.getMaster().getName():
            fail(f"{name} resized")
        if inst.getLocation() != before.getLocation() or inst.getOrient() != before.getOrient():
            fail(f"{name} moved")
    print(f"reset: {len(cells)} cells, none added, removed, resized or moved")

    # Compare every net's pins with the start
    start_nets = {net.getName(): net_pins(net) for net in start.getNets()}
    differ = {net.getName() for net in block.getNets() if start_nets.get(net.getName()) != net_pins(net)}
    if differ != changed:
        fail(f"the nets whose pins changed {sorted(differ)} are not the edited nets {sorted(changed)}")
    print(f"reset: {len(changed)} nets changed")

    # Cut the reset net's wires to the freed pins and keep the rest of it
    # Routing the whole reset net again would move its M4 to M6 wires as well.
    for name, pins in sorted(freed.items()):
        prune(block, block.findNet(name), pins)
    routed = changed - set(freed)

    # Give each changed net guides over its pins on the change's layers only
    grid = block.getGCellGrid()
    pitch_x = grid.getGridX()[1] - grid.getGridX()[0]
    pitch_y = grid.getGridY()[1] - grid.getGridY()[0]
    layers = [database.getTech().findLayer(name) for name in GUIDE_LAYERS]
    if None in layers:
        fail(f"unknown guide layer in {GUIDE_LAYERS}")
    for name in sorted(routed):
        net = block.findNet(name)
        boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        x_low = (min(box.xMin() for box in boxes) // pitch_x - GUIDE_MARGIN) * pitch_x
        y_low = (min(box.yMin() for box in boxes) // pitch_y - GUIDE_MARGIN) * pitch_y
        x_high = (max(box.xMax() for box in boxes) // pitch_x + 1 + GUIDE_MARGIN) * pitch_x
        y_high = (max(box.yMax() for box in boxes) // pitch_y + 1 + GUIDE_MARGIN) * pitch_y
        net.clearGuides()
        for index, layer in enumerate(layers):
            via = layers[index + 1] if index + 1 < len(layers) else layers[index - 1]
            odb.dbGuide.create(net, layer, via, odb.Rect(x_low, y_low, x_high, y_high), False)
        print(f"reset: {name} guided over {(x_high - x_low) / 1000:.2f} x {(y_high - y_low) / 1000:.2f} um "
              f"on {' '.join(GUIDE_LAYERS)}, {len(boxes)} pins")

    with open(f"{reports}/reset_pins.rpt", "w") as channel:
        channel.write("# Reset pins moved by the change: pin, net before, net after\n")
        channel.writelines(line + "\n" for line in record)
    with open(f"{reports}/eco_changed.rpt", "w") as channel:
        channel.writelines(name + "\n" for name in sorted(routed))
    with open(f"{reports}/eco_pruned.rpt", "w") as channel:
        channel.writelines(name + "\n" for name in sorted(freed))
    odb.write_db(database, os.environ["OUTPUT_DB"])
    print(f"reset: wrote {os.environ['OUTPUT_DB']}")


main()
