"""Metal-only change 1, tie-offs and guides of the changed nets"""

import os
import sys

import odb

GUIDE_LAYERS = os.environ["ECO1_GUIDE_LAYERS"].split()
GUIDE_MARGIN = 1


def fail(message):
    print(f"tie: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    with open(path) as channel:
        return [line.rstrip("\n") for line in channel if line.strip() and not line.startswith("#")]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def is_input(iterm):
    return iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")


def is_output(iterm):
    return iterm.getIoType() == "OUTPUT" and iterm.getSigType() not in ("POWER", "GROUND")


def net_pins(net):
    pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    pins += [bterm.getName() for bterm in net.getBTerms()]
    return sorted(pins)


def nearest_tie(block, inst):
    """The TIELO net of the spare cluster nearest to an instance"""
    x, y = inst.getLocation()
    best = None
    for tie in block.getInsts():
        name = tie.getName()
        if not (name.startswith("spare_") and name.endswith("_tie")):
            continue
        tie_x, tie_y = tie.getLocation()
        distance = abs(tie_x - x) + abs(tie_y - y)
        if best is None or distance < best[0]:
            best = (distance, tie)
    if best is None:
        fail("no spare cluster has a tie cell")
    return best[1].findITerm("L").getNet()


def cluster_tie(block, inst, value, changed, spares):
    """The nearest cluster's TIELO net, or a high net from a spare inverter on it"""
    low = nearest_tie(block, inst)
    if value == "0":
        return low
    # The cluster's TIEHI has no connection in the base, and the frozen netlist
    # comparison then counts it as an added cell once it drives a net, so a high
    # input takes a spare inverter whose input is already on the TIELO net.
    cluster = low.getName()[: -len("_low")]
    high = block.findNet(f"{cluster}_high")
    if high is not None:
        return high
    for spare in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not spare.getName().startswith(f"{cluster}_inv_"):
            continue
        output = spare.findITerm("Y")
        if output.getNet() is None and spare.findITerm("A").getNet() == low:
            spare.setDoNotTouch(False)
            high = odb.dbNet.create(block, f"{cluster}_high")
            output.connect(high)
            spares.append(spare.getName())
            changed.add(high.getName())
            print(f"tie: {spare.getName()} drives {high.getName()} from {low.getName()}")
            return high
    fail(f"cluster {cluster} has no free inverter for a high tie-off")


def tie_pin(block, inst, pin, value, changed, record, spares, reason):
    iterm = inst.findITerm(pin)
    net = cluster_tie(block, inst, value, changed, spares)
    if iterm.getNet() is not None:
        changed.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(net)
    changed.add(net.getName())
    record.append(f"{inst.getName()}/{pin}\t{net.getName()}\t{reason}")
    print(f"tie: {inst.getName()}/{pin} tied to {net.getName()} ({reason})")


def main():
    reports = os.environ["REPORTS"]
    database, block = load(os.environ["INPUT_DB"])
    _, base = load(os.environ["BASE_DB"])
    edits = [line.split("\t") for line in read_lines(f"{reports}/map_edits.rpt")]
    changed = set(read_lines(f"{reports}/map_nets.rpt"))
    touched = {edit[0] for edit in edits}
    record = []

    # Tie off the inputs that the mapping left open, at the value its function needs
    spares = read_lines(f"{reports}/map_spares.rpt")
    for name, pin, value in [line.split("\t") for line in read_lines(f"{reports}/map_ties.rpt")]:
        inst = block.findInst(name)
        if inst.findITerm(pin).getNet() is not None:
            fail(f"{name}/{pin} is listed for a tie-off but connected")
        tie_pin(block, inst, pin, value, changed, record, spares, f"unused input, held at {value}")

    # Tie off the inputs of cells whose outputs the change left unread
    print(f"tie: checking {len(touched)} touched cells")
    for name in sorted(touched):
        inst = block.findInst(name)
        outputs = [iterm for iterm in inst.getITerms() if is_output(iterm)]
        unread = all(
            iterm.getNet() is None
            or (len([load for load in iterm.getNet().getITerms() if is_input(load)]) == 0
                and len(list(iterm.getNet().getBTerms())) == 0)
            for iterm in outputs
        )
        if not unread:
            continue
        for iterm in outputs:
            net = iterm.getNet()
            if net is not None:
                changed.add(net.getName())
                iterm.disconnect()
                if len(list(net.getITerms())) == 0:
                    odb.dbNet.destroy(net)
        for iterm in inst.getITerms():
            if is_input(iterm):
                tie_pin(block, inst, iterm.getMTerm().getName(), "0", changed, record, spares, "output unread after the change")

    # Check that no input anywhere is open
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if is_input(iterm) and iterm.getNet() is None:
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is open")

    # Check that cells are the base's, in the base's places
    base_cells = {inst.getName(): inst for inst in base.getInsts()}
    cells = {inst.getName(): inst for inst in block.getInsts()}
    if set(cells) != set(base_cells):
        fail(f"cells added {sorted(set(cells) - set(base_cells))[:5]}, removed {sorted(set(base_cells) - set(cells))[:5]}")
    for name, inst in cells.items():
        before = base_cells[name]
        if inst.getMaster().getName() != before.getMaster().getName():
            fail(f"{name} resized from {before.getMaster().getName()} to {inst.getMaster().getName()}")
        if inst.getLocation() != before.getLocation() or inst.getOrient() != before.getOrient():
            fail(f"{name} moved")
    print(f"tie: {len(cells)} cells, none added, removed, resized or moved")

    # Compare every net's pins with the base
    base_nets = {net.getName(): net_pins(net) for net in base.getNets()}
    differ = set()
    for net in block.getNets():
        if base_nets.get(net.getName()) != net_pins(net):
            differ.add(net.getName())
    differ |= set(base_nets) - {net.getName() for net in block.getNets()}
    changed = {name for name in changed if block.findNet(name) is not None}
    if differ != changed:
        fail(f"the nets whose pins changed {sorted(differ)} are not the edited nets {sorted(changed)}")
    print(f"tie: {len(changed)} nets changed")

    # Give each changed net guides over its pins on the change's layers only
    grid = block.getGCellGrid()
    pitch_x = grid.getGridX()[1] - grid.getGridX()[0]
    pitch_y = grid.getGridY()[1] - grid.getGridY()[0]
    tech = database.getTech()
    layers = [tech.findLayer(name) for name in GUIDE_LAYERS]
    if None in layers:
        fail(f"unknown guide layer in {GUIDE_LAYERS}")
    for name in sorted(changed):
        net = block.findNet(name)
        boxes = [iterm.getBBox() for iterm in net.getITerms()]
        if len(boxes) < 2:
            fail(f"{name} has {len(boxes)} pins")
        x_low = (min(box.xMin() for box in boxes) // pitch_x - GUIDE_MARGIN) * pitch_x
        y_low = (min(box.yMin() for box in boxes) // pitch_y - GUIDE_MARGIN) * pitch_y
        x_high = (max(box.xMax() for box in boxes) // pitch_x + 1 + GUIDE_MARGIN) * pitch_x
        y_high = (max(box.yMax() for box in boxes) // pitch_y + 1 + GUIDE_MARGIN) * pitch_y
        net.clearGuides()
        for index, layer in enumerate(layers):
            via = layers[index + 1] if index + 1 < len(layers) else layers[index - 1]
            odb.dbGuide.create(net, layer, via, odb.Rect(x_low, y_low, x_high, y_high), False)
        print(f"tie: {name} guided over {(x_high - x_low) / 1000:.2f} x {(y_high - y_low) / 1000:.2f} um on {' '.join(GUIDE_LAYERS)}")

    with open(f"{reports}/tie_offs.rpt", "w") as channel:
        channel.write("# Inputs tied off by the change: pin, tie net, reason\n")
        channel.writelines(line + "\n" for line in record)
    with open(f"{reports}/spares_used.rpt", "w") as channel:
        channel.writelines(name + "\n" for name in spares)
    with open(f"{reports}/eco_changed.rpt", "w") as channel:
        channel.writelines(name + "\n" for name in sorted(changed))
    odb.write_db(database, os.environ["OUTPUT_DB"])
    print(f"tie: {len(record)} inputs tied off, wrote {os.environ['OUTPUT_DB']}")


main()
