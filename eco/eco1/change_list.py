"""Spare cells used and nets changed by metal-only change 1"""

import os
import sys

import odb


def read_lines(path):
    with open(path) as channel:
        return [line.rstrip("\n") for line in channel if line.strip() and not line.startswith("#")]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def net_pins(net):
    if net is None:
        return "-"
    pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    pins += [bterm.getName() for bterm in net.getBTerms()]
    return " ".join(sorted(pins))


def wire_length(net, dbu):
    if net is None or net.getWire() is None:
        return "-"
    return f"{net.getWire().getLength() / dbu:.2f}"


def wire_shapes(net):
    """Layer and box of each routed shape of a net"""
    shapes = []
    if net is None or net.getWire() is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer = via.getName()
            else:
                layer = shape.getTechLayer().getName()
            shapes.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def main():
    reports = os.environ["REPORTS"]
    base = load(os.environ["BASE_DB"])
    changed = load(os.environ["INPUT_DB"])
    dbu = changed.getDbUnitsPerMicron()
    spares = read_lines(f"{reports}/spares_used.rpt")
    edits = [line.split("\t") for line in read_lines(f"{reports}/map_edits.rpt")]
    tie_offs = [line.split("\t") for line in read_lines(f"{reports}/tie_offs.rpt")]
    nets = read_lines(f"{reports}/eco_changed.rpt")
    neighbours = read_lines(os.environ["NEIGHBOURS"])
    rows = []

    # List the spare cells used
    for name in spares:
        inst = changed.findInst(name)
        x, y = inst.getLocation()
        outputs = [iterm.getNet().getName() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        rows.append(("spare", name, inst.getMaster().getName(), f"{x / dbu:.3f} {y / dbu:.3f}", " ".join(outputs)))

    # List the pins moved and tied
    for inst, pin, before, after in edits:
        rows.append(("pin", f"{inst}/{pin}", changed.findInst(inst).getMaster().getName(), before, after))
    for pin, net, reason in tie_offs:
        rows.append(("tie", pin, reason, "-", net))

    # List the changed nets with their pins before and after
    for name in nets:
        rows.append(("net", name, wire_length(changed.findNet(name), dbu), net_pins(base.findNet(name)),
                     net_pins(changed.findNet(name))))

    # List the neighbours that the router took up
    for name in neighbours:
        rows.append(("neighbour", name, wire_length(changed.findNet(name), dbu), "-", "-"))

    output = os.environ["OUTPUT"]
    with open(output, "w") as channel:
        channel.write("# Metal-only change 1, written by eco/eco1/change_list.py (make eco1-views)\n")
        channel.write(f"# {len(spares)} spare cells used, {len(edits)} pins moved, {len(tie_offs)} inputs tied off, "
                      f"{len(nets)} nets changed, {len(neighbours)} neighbours rerouted\n")
        channel.write("# spare: cell, master, place (um), nets driven; pin: pin, master, net before, net after;\n")
        channel.write("# tie: pin, reason, -, tie net; net and neighbour: net, routed length (um), pins before, pins after\n")
        channel.write("kind\tname\tdetail\tbefore\tafter\n")
        for row in rows:
            channel.write("\t".join(row) + "\n")
    # Write the changed nets' shapes and the used spares' outlines for the picture
    with open(os.environ["SHAPES"], "w") as channel:
        channel.write("kind\tname\tlayer\tx1_um\ty1_um\tx2_um\ty2_um\n")
        for name in spares:
            box = changed.findInst(name).getBBox()
            channel.write(f"spare\t{name}\tcell\t{box.xMin() / dbu}\t{box.yMin() / dbu}\t{box.xMax() / dbu}\t{box.yMax() / dbu}\n")
        for name in nets:
            for layer, x1, y1, x2, y2 in wire_shapes(changed.findNet(name)):
                channel.write(f"net\t{name}\t{layer}\t{x1 / dbu}\t{y1 / dbu}\t{x2 / dbu}\t{y2 / dbu}\n")

    print(f"change list: {len(spares)} spare cells, {len(edits)} pins, {len(nets)} nets, "
          f"{len(neighbours)} neighbours, wrote {output}")
    if not spares and not edits:
        print("change list: FAIL the change moved nothing")
        sys.exit(1)


main()
