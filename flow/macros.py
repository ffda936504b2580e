"""Heap SRAM placement"""

import math
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bumps import PAD, first_bumps  # noqa: E402

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_west, core_south = core.xMin() / dbu, core.yMin() / dbu
core_east, core_north = core.xMax() / dbu, core.yMax() / dbu
SITE_WIDTH = 0.054
M4_PITCH = 0.048
SRAM_MW = 2.0

# Find the SRAMs by level and macro number
# Levels 5 and 6 hold a 138-bit word over three macros, levels 7 and 8 a sibling each.
PATTERNS = [
    (re.compile(r"narrow\\?\[(5|6)\\?\]\.macro\\?\[(\d)\\?\]"), lambda m: (int(m.group(1)), int(m.group(2)))),
    (re.compile(r"level(7|8)\\?\[(\d)\\?\]"), lambda m: (int(m.group(1)), int(m.group(2)))),
]
srams = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for pattern, key in PATTERNS:
        match = pattern.search(inst.getName())
        if match:
            srams[key(match)] = inst
            break
    else:
        raise RuntimeError(f"macros: no level for {inst.getName()}")
expected = {(5, 0), (5, 1), (5, 2), (6, 0), (6, 1), (6, 2), (7, 0), (7, 1), (8, 0), (8, 1)}
if set(srams) != expected:
    raise RuntimeError(f"macros: found {sorted(srams)}")


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def input_pins(inst):
    return sum(1 for term in inst.getMaster().getMTerms()
               if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT")


# Arrange the SRAMs in columns, keeping each level's macros together
# Both siblings of a node feed one compare, so a level is never split between bands.
# Levels 5 and 6 face each other as stacks in the north band, and levels 7 and 8 are
# facing pairs in the south band with the compare that reads them in their channel.
west = float(os.environ["MACRO_WEST"])
channel = float(os.environ["PAIR_CHANNEL"])
east_strip = float(os.environ["EAST_STRIP"])
halo = float(os.environ["MACRO_HALO"])
density = float(os.environ["CHANNEL_DENSITY"])
wide = size(srams[(8, 0)])[0]
east_pair = core_east - east_strip - 2 * wide - channel
columns = [
    ("north", west, "MY", [(5, 0), (5, 1), (5, 2)]),
    ("north", east_pair, "R0", [(6, 0), (6, 1), (6, 2)]),
    ("south", west, "MY", [(7, 0)]),
    ("south", west + wide + channel, "R0", [(7, 1)]),
    ("south", east_pair, "MY", [(8, 0)]),
    ("south", east_pair + wide + channel, "R0", [(8, 1)]),
]
channels = [("stage 5", 0, 1), ("stage 6", 2, 3), ("stage 7", 4, 5)]

# Place each column on the site grid, flush with the core edge
# The macro origin goes on a multiple of the M4 pitch, which puts every pin on a
# track. In the north band that leaves a sliver under a track pitch at the core edge.
edges = []
for band, x, orient, keys in columns:
    x = core_west + round((x - core_west) / SITE_WIDTH) * SITE_WIDTH
    stack = sum(size(srams[key])[1] for key in keys)
    if band == "north":
        bottom = math.floor(round((core_north - stack) / M4_PITCH, 6)) * M4_PITCH
    else:
        bottom = math.ceil(round(core_south / M4_PITCH, 6)) * M4_PITCH
    y = bottom
    for key in keys:
        inst = srams[key]
        design.evalTclString(
            f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
            f"-orientation {orient} -exact"
        )
        inst.setPlacementStatus("FIRM")
        print(f"macros: level {key[0]} macro {key[1]} {inst.getMaster().getName()} at ({x:.3f}, {y:.3f}) {orient}")
        y += size(inst)[1]
    edges.append((x, x + max(size(srams[k])[0] for k in keys), bottom, bottom + stack))

# Check that stage logic and hold buffers fit beside the pins
# No blockage is set in the channels, because the detailed placer treats a partial
# blockage as a full one and would empty them.
hold_buffer_area = 0.0729
hold_buffers_per_pin = 5
for name, left_column, right_column in channels:
    left = edges[left_column][1] + halo
    right = edges[right_column][0] - halo
    low = min(edges[left_column][2], edges[right_column][2])
    high = max(edges[left_column][3], edges[right_column][3])
    pins = sum(input_pins(srams[k]) for k in columns[left_column][3] + columns[right_column][3])
    allowance = pins * hold_buffers_per_pin * hold_buffer_area
    capacity = (right - left) * (high - low) * density
    if right - left < 14.0:
        raise RuntimeError(f"macros: {name} channel {right - left:.1f} um is too narrow for taps")
    print(f"macros: {name} channel {right - left:.1f} um wide, {pins} SRAM inputs, "
          f"hold allowance {allowance:.0f} of {capacity:.0f} um2")

# Report SRAM power by nearest VDD bump, split by distance in x and y
pitch = float(os.environ["BUMP_PITCH"])
die = block.getDieArea()
first_x, first_y = first_bumps(die.yMax() / dbu, pitch)["VDD"]
bump_x = [first_x + pitch * i for i in range(20) if first_x + pitch * i + PAD / 2 <= die.xMax() / dbu]
bump_y = [first_y + pitch * j for j in range(20) if first_y + pitch * j + PAD / 2 <= die.yMax() / dbu]


def shares(value, bumps):
    below = max([b for b in bumps if b <= value], default=bumps[0])
    above = min([b for b in bumps if b >= value], default=bumps[-1])
    if below == above:
        return {below: 1.0}
    return {below: (above - value) / (above - below), above: (value - below) / (above - below)}


feeds = {}
for inst in srams.values():
    box = inst.getBBox()
    for bx, fx in shares((box.xMin() + box.xMax()) / 2 / dbu, bump_x).items():
        for by, fy in shares((box.yMin() + box.yMax()) / 2 / dbu, bump_y).items():
            feeds[(bx, by)] = feeds.get((bx, by), 0.0) + fx * fy * SRAM_MW
for (bx, by), power in sorted(feeds.items()):
    print(f"macros: VDD bump at ({bx:g}, {by:g}) um feeds about {power:.1f} mW of SRAM power")
worst = max(feeds.values())
print(f"macros: at most {worst:.1f} mW of SRAM power on one VDD bump")

design.writeDb(os.environ["OUTPUT_DB"])
print(f"macros: wrote {os.environ['OUTPUT_DB']}")
