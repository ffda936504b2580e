"""Floorplan and scan target check"""

import os
import re
import sys

import odb

TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
TOP_SIGNAL_LAYER = 7
CORNER_REACH = 10.0
MACROS = 10
UPRIGHT = ("R0", "MY")
CORE_CHAINS = 16
ASYNCHRONOUS_INPUTS = ("core_rst_n", "ring_rst_n", "tap_trst_n")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF)")

failures = []


def report(name, passed, figure):
    print(f"{'pass' if passed else 'FAIL'} {name}: {figure}")
    if not passed:
        failures.append(name)


def setting(name):
    value = os.environ.get(name)
    if value is None:
        print(f"FAIL settings: {name} is not set (run from make, which exports flow/settings.mk)")
        sys.exit(1)
    return value


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"{name} is no metal layer")
    return int(match.group(1))


# Read the database
path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("INPUT_DB", "")
if not os.path.isfile(path):
    print(f"FAIL database: {path or 'none given'} not found")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
print(f"check floorplan: {path}, design {block.getName()}")

# Check the flow's settings against the targets
utilization_setting = 100 * float(setting("UTILIZATION"))
report("settings/utilization", abs(utilization_setting - TARGET_UTILIZATION) < 0.01,
       f"UTILIZATION {utilization_setting:g}% (target {TARGET_UTILIZATION:g}%)")
aspect_setting = float(setting("ASPECT"))
report("settings/aspect", abs(aspect_setting - TARGET_ASPECT) < 1e-6, f"ASPECT {aspect_setting:g} (target 3:2)")
bottom, top = setting("ROUTING_LAYERS").split("-")
report("settings/routing_layers", layer_number(top) <= TOP_SIGNAL_LAYER,
       f"ROUTING_LAYERS {bottom}-{top} (signals at most M{TOP_SIGNAL_LAYER})")
for name in ("PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"):
    layer = setting(name)
    report(f"settings/{name.lower()}", layer_number(layer) <= TOP_SIGNAL_LAYER, f"{name} {layer}")

# Check the outline
width = die.dx() / dbu
height = die.dy() / dbu
aspect = width / height
report("outline", abs(aspect - TARGET_ASPECT) <= TARGET_ASPECT * ASPECT_TOLERANCE,
       f"die {width:.3f} x {height:.3f} um, {aspect:.4f}:1 (target 1.5:1)")

# Measure the utilization of the core
core_area = core.dx() * core.dy() / dbu / dbu
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    elif not master.isFiller():
        cell_area += area
utilization = 100 * (cell_area + macro_area) / core_area
# The core is sized for the final layout, so a placed design must leave room for the
# cells that the clock tree and hold repair add, and no more than AREA_GROWTH allows.
growth = float(setting("AREA_GROWTH"))
lowest = TARGET_UTILIZATION / growth - UTILIZATION_TOLERANCE
highest = TARGET_UTILIZATION + UTILIZATION_TOLERANCE
report("utilization", lowest <= utilization <= highest,
       f"{utilization:.2f}% of {core_area:.0f} um2 ({cell_area:.0f} cells and taps, {macro_area:.0f} macros; "
       f"placed design {lowest:.1f} to {highest:.1f} for a final {TARGET_UTILIZATION:g}% at growth {growth:g})")

# Check macro count, placement and orientation
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
report("macros/count", len(macros) == MACROS, f"{len(macros)} register files (expected {MACROS})")
unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
report("macros/placed", not unplaced, f"{len(macros) - len(unplaced)} placed" + (f", not {unplaced[:3]}" if unplaced else ""))
turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in UPRIGHT]
report("macros/orientation", not turned, "every macro N or FN" if not turned else f"turned: {turned[:3]}")

# Check the keep-outs around the macros
halo = round(float(setting("MACRO_HALO")) * dbu)
zones = []
for inst in macros:
    box = inst.getBBox()
    zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for name, x0, y0, x1, y1 in zones:
        if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
            intruders.append(f"{inst.getName()} in {name}")
            break
report("keepout/halo", not intruders,
       f"{len(intruders)} cells within {halo / dbu:g} um of a macro" + (f", such as {intruders[:3]}" if intruders else ""))

# Check pin sides
def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes),
            max(layer_number(b.getTechLayer().getName()) for b in boxes))


def edge_of(box):
    x0, y0, x1, y1, _ = box
    if x0 <= die.xMin():
        return "west"
    if x1 >= die.xMax():
        return "east"
    if y0 <= die.yMin():
        return "south"
    if y1 >= die.yMax():
        return "north"
    return "inside"


SIDES = [
    (re.compile(r"s_axis_"), "west", None),
    (re.compile(r"m_axis_"), "east", None),
    (re.compile(r"ring_"), "south", None),
    (re.compile(r"tap_|test_"), "north", "west half"),
    (re.compile(r"core_clk$|core_rst_n$"), "north", "northeast corner"),
]
wrong = []
layers = []
placed_pins = 0
signal_pins = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_pins:
    name = bterm.getName()
    box = pin_box(bterm)
    if box is None:
        wrong.append(f"{name} unplaced")
        continue
    placed_pins += 1
    if box[4] > TOP_SIGNAL_LAYER:
        layers.append(f"{name} on M{box[4]}")
    rule = next(((side, part) for pattern, side, part in SIDES if pattern.match(name)), None)
    if rule is None:
        wrong.append(f"{name} has no side")
        continue
    side, part = rule
    edge = edge_of(box)
    centre = (box[0] + box[2]) / 2
    if edge != side:
        wrong.append(f"{name} on the {edge} edge, not {side}")
    elif part == "west half" and centre > (die.xMin() + die.xMax()) / 2:
        wrong.append(f"{name} in the east half of the north edge")
    elif part == "northeast corner" and (die.xMax() - centre) / dbu > CORNER_REACH:
        wrong.append(f"{name} {(die.xMax() - centre) / dbu:.1f} um from the northeast corner")
report("pins/sides", not wrong,
       f"{placed_pins - len(wrong)} of {len(signal_pins)} pins on their edges" + (f"; {len(wrong)} not: {wrong[:4]}" if wrong else ""))
report("pins/layers", not layers, f"every signal pin at or below M{TOP_SIGNAL_LAYER}" if not layers else f"{layers[:4]}")

# Check signal wires stay at or below M7
high = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for box in net.getWire().getGeometry(False):
        layer = box.getTechLayer()
        if layer is not None and re.fullmatch(r"M\d+", layer.getName()) and layer_number(layer.getName()) > TOP_SIGNAL_LAYER:
            high.add(net.getName())
report("routing/layers", not high, f"{len(high)} signal nets above M{TOP_SIGNAL_LAYER}" + (f": {sorted(high)[:3]}" if high else ""))


# Trace scan flops to their clock ports
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_port(net):
    """The input port that drives a net, through buffers at most."""
    # Repair can string dozens of buffers on the scan enable
    for _ in range(256):
        if net is None:
            return None
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None or not re.match(r"(BUF|HB)", source.getInst().getMaster().getName()):
            return None
        net = next((i.getNet() for i in source.getInst().getITerms() if i.isInputSignal()), None)
    return None


clock_cache = {}


def clock_port(net):
    """The input port behind a clock net, through buffers, inverters and clock gates."""
    if net is None:
        return None
    name = net.getName()
    if name not in clock_cache:
        clock_cache[name] = None
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            clock_cache[name] = ports[0]
        elif (source := driver(net)) is not None:
            inst = source.getInst()
            pin = "CLK" if inst.getMaster().getName().startswith("ICG") else None
            inputs = [i for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None
                      and (pin is None or i.getMTerm().getName() == pin)]
            if len(inputs) == 1:
                clock_cache[name] = clock_port(inputs[0].getNet())
    return clock_cache[name]


# Set the spare flops apart
# They are plain flops with their data tied low and their outputs open, kept off
# the chains so that a metal-only change can take one without cutting a chain.
flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
spare_flops = [inst for inst in flops if inst.getName().startswith("spare_")]
flops = [inst for inst in flops if not inst.getName().startswith("spare_")]
driving = [inst.getName() for inst in spare_flops if any(t.isOutputSignal() and t.getNet() is not None
                                                       for t in inst.getITerms())]
report("scan/spares", not driving, f"{len(spare_flops)} spare flops kept off the chains, "
       f"{len(driving)} driving a net" + (f": {driving[:3]}" if driving else ""))
clock_of = {inst.getName(): clock_port(inst.findITerm("CLK").getNet()) for inst in flops}

# Check full scan on core_clk and ring_clk
plain = [inst.getName() for inst in flops
         if clock_of[inst.getName()] in ("core_clk", "ring_clk") and not SCAN_FLOP.match(inst.getMaster().getName())]
scan_flops = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
report("scan/flops", not plain and bool(scan_flops),
       f"{len(scan_flops)} scan flops, {len(plain)} plain flops on core_clk or ring_clk" + (f": {plain[:3]}" if plain else ""))
loose_enable = [inst.getName() for inst in scan_flops if input_port(inst.findITerm("SE").getNet()) != "test_se"]
report("scan/enable", not loose_enable, f"{len(scan_flops) - len(loose_enable)} scan enables on test_se"
       + (f", not {loose_enable[:3]}" if loose_enable else ""))


# Follow each chain from its input port to its output port
def first_stage(inst):
    """A flop whose D comes from another clock's flop or from a reset pin, through buffers at most."""
    net = inst.findITerm("D").getNet()
    # Repair can string dozens of buffers on the scan enable
    for _ in range(256):
        if net is None:
            return False
        if any(b.getName() in ASYNCHRONOUS_INPUTS for b in net.getBTerms()):
            return True
        source = driver(net)
        if source is None:
            return False
        name = source.getInst().getName()
        if name in clock_of:
            return clock_of[name] != clock_of[inst.getName()]
        if not re.match(r"(BUF|INV|HB)", source.getInst().getMaster().getName()):
            return False
        inputs = [i for i in source.getInst().getITerms() if i.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return False


def reach(net):
    """The scan inputs and output ports that a net reaches, through buffers and inverters."""
    found, ports, seen, waiting = [], [], set(), [net]
    while waiting:
        net = waiting.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(master):
                found.append(inst)
            elif re.match(r"(BUF|INV|HB)", master):
                waiting += [i.getNet() for i in inst.getITerms() if i.isOutputSignal()]
    return found, ports


def follow(index):
    """The chain's flops in order and its fault, if any."""
    port = block.findBTerm(f"test_si[{index}]")
    end = f"test_so[{index}]"
    if port is None or block.findBTerm(end) is None:
        return [], "port missing"
    chain = []
    net = port.getNet()
    seen = set()
    while True:
        sinks, ports = reach(net)
        if end in ports and not sinks:
            return chain, None
        if len(sinks) != 1:
            return chain, f"{net.getName() if net else 'an open net'} reaches {len(sinks)} scan inputs"
        inst = sinks[0]
        if inst.getName() in seen:
            return chain, f"loop at {inst.getName()}"
        seen.add(inst.getName())
        chain.append(inst)
        net = inst.findITerm("QN").getNet()


stitched = any(reach(port.getNet())[0] for index in range(CORE_CHAINS + 1)
               if (port := block.findBTerm(f"test_si[{index}]")) is not None)
if not stitched:
    print(f"note scan/chains: not stitched yet in {os.path.basename(path)}; the chains are checked on a stitched database")
else:
    chains = [follow(index) for index in range(CORE_CHAINS + 1)]
    faults = [f"chain {index}: {fault}" for index, (_, fault) in enumerate(chains) if fault]
    report("scan/chains", not faults, f"{len(chains)} chains traced" + (f"; {faults[:3]}" if faults else ""))
    expected = ["core_clk"] * CORE_CHAINS + ["ring_clk"]
    mixed = [f"chain {index}" for index, (chain, _) in enumerate(chains)
             if any(clock_of[inst.getName()] != expected[index] for inst in chain)]
    report("scan/clocks", not mixed, "no chain mixes clocks" if not mixed else f"mixed: {mixed}")
    lengths = [len(chain) for chain, _ in chains[:CORE_CHAINS]]
    report("scan/balance", max(lengths) - min(lengths) <= 1, f"core chains {min(lengths)} to {max(lengths)} flops, "
           f"ring chain {len(chains[CORE_CHAINS][0])}")
    covered = sum(len(chain) for chain, _ in chains)
    report("scan/coverage", covered == len(scan_flops), f"{covered} of {len(scan_flops)} scan flops on a chain")
    ends = [f"chain {index} ({chain[-1].getName()})" for index, (chain, _) in enumerate(chains) if chain and first_stage(chain[-1])]
    report("scan/ends", not ends, "no chain ends on a synchronizer's first stage" if not ends else f"{ends}")

# Give the verdict
if failures:
    print(f"check floorplan: {len(failures)} failed: {', '.join(failures)}")
    sys.exit(1)
print("check floorplan: passed")
