"""Pin placement"""

import os
import re

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu

horizontal = os.environ["PIN_LAYER_HORIZONTAL"]
vertical = os.environ["PIN_LAYER_VERTICAL"]
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M7": (0.016, 0.064)}
PIN_DEPTH = {"M4": 0.096, "M5": 0.096, "M7": 0.128}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M7": 0.032}
CORNER_KEEP = 3.0
RING_GAP = 3.0

names = sorted(b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND"))
placed = set()


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def snap(layer, value):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def place(name, edge, layer, position):
    """Place one pin on a die edge at a track near position (um along the edge)."""
    depth = PIN_DEPTH[layer]
    along = snap(layer, position)
    if edge == "west":
        x, y, size = depth / 2, along, (depth, PIN_WIDTH[layer])
    elif edge == "east":
        x, y, size = width - depth / 2, along, (depth, PIN_WIDTH[layer])
    elif edge == "south":
        x, y, size = along, depth / 2, (PIN_WIDTH[layer], depth)
    else:
        x, y, size = along, height - depth / 2, (PIN_WIDTH[layer], depth)
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size[0]} {size[1]}}}"
    )
    placed.add(name)


def spread(pins, edge, layer, start, end):
    """Place pins in order, evenly from start to end along the edge."""
    step = (end - start) / max(len(pins) - 1, 1)
    _, pitch = TRACKS[layer]
    if step < pitch:
        raise RuntimeError(f"pins: {len(pins)} pins do not fit the {edge} edge")
    for index, name in enumerate(pins):
        place(name, edge, layer, start + index * step)
    print(f"pins: {len(pins)} on the {edge} edge, {layer}, {start:.1f} to {end:.1f} um, pitch {step:.3f} um")


def stream_order(prefix):
    """Order a stream's pins by lane, with the handshake pins between lanes 3 and 4."""
    data = [n for n in names if n.startswith(prefix + "tdata")]
    keep = [n for n in names if n.startswith(prefix + "tkeep")]
    control = [n for n in names if n.startswith(prefix) and n not in data and n not in keep]
    lanes = []
    for lane in range(8):
        lanes.append(sorted((n for n in data if bit(n) // 64 == lane), key=bit)
                     + sorted((n for n in keep if bit(n) // 8 == lane), key=bit))
    return [n for lane in lanes[:4] for n in lane] + sorted(control) + [n for lane in lanes[4:] for n in lane]


# Place ingress west and egress east, lane 0 at the south
spread(stream_order("s_axis_"), "west", horizontal, CORNER_KEEP, height - CORNER_KEEP)
spread(stream_order("m_axis_"), "east", horizontal, CORNER_KEEP, height - CORNER_KEEP)

# Place the ring on the south edge west of the register-file band, input frame first
# Pins under a register file would leave their port buffers 5 to 8 um away beside
# it, and that wire is not in the Liberty model's load axis (run 15).
ring = [n for n in names if n.startswith("ring_")]
ring_order = (
    [n for n in ("ring_clk", "ring_rst_n") if n in ring]
    + sorted((n for n in ring if n.startswith("ring_id")), key=bit)
    + sorted((n for n in ring if n.startswith("ring_i_")), key=lambda n: (re.sub(r"\[.*", "", n), bit(n)))
    + sorted((n for n in ring if n.startswith("ring_o_")), key=lambda n: (re.sub(r"\[.*", "", n), bit(n)))
)
ring_span = 0.48 * len(ring_order)
ring_end = float(os.environ["MACRO_WEST"]) - RING_GAP
spread(ring_order, "south", vertical, ring_end - ring_span, ring_end)

# Place test access and scan on the west half of the north edge, clear of the
# register files
tap = [n for n in ("tap_tck", "tap_trst_n", "tap_tms", "tap_tdi", "tap_tdo") if n in names]
scan_in = sorted((n for n in names if n.startswith("test_si")), key=bit)
scan_out = sorted((n for n in names if n.startswith("test_so")), key=bit)
scan = [n for n in ("test_mode", "test_se") if n in names]
for si, so in zip(scan_in, scan_out):
    scan += [si, so]
spread(tap + scan, "north", vertical, CORNER_KEEP, min(width / 2 - CORNER_KEEP, ring_end))

# Place the core clock and reset at the northeast corner
# The clock takes M7, where its trunk to the core center starts.
place("core_clk", "north", "M7", width - CORNER_KEEP)
place("core_rst_n", "north", vertical, width - CORNER_KEEP - 1.0)
print("pins: core_clk and core_rst_n at the northeast corner")

missing = sorted(set(names) - placed)
if missing:
    raise RuntimeError(f"pins: no side for {missing}")
design.writeDb(os.environ["OUTPUT_DB"])
print(f"pins: {len(placed)} placed, wrote {os.environ['OUTPUT_DB']}")
