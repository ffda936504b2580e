"""Bump maps"""

from bumps import PAD, first_bumps

# The pad at the array's first column and row carries this rail
FIRST_RAIL = "VDD"


def grid(first_x, first_y, width, height, pitch):
    """Pad centres of a grid from its first pad, where the whole pad falls on the die"""
    pads = []
    column = 0
    x = first_x
    while x + PAD / 2 <= width:
        row = 0
        y = first_y
        while y + PAD / 2 <= height:
            pads.append((column, row, x, y))
            row += 1
            y += pitch
        column += 1
        x += pitch
    return pads


def rail_pads(width, height, pitch, shift=0.0):
    """Pad centres of each rail on a grid of its own, VSS offset by half a pitch"""
    return {net: [(x, y) for _, _, x, y in grid(first_x + shift, first_y + shift, width, height, pitch)]
            for net, (first_x, first_y) in first_bumps(height, pitch).items()}


def array_pads(width, height, pitch, shift=0.0):
    """Pad centres of each rail on one array, the rails alternating in x and y"""
    # The array keeps the first VDD bump's offset, so the block stays in its slot.
    first_x, first_y = first_bumps(height, pitch)["VDD"]
    other = "VSS" if FIRST_RAIL == "VDD" else "VDD"
    pads = {"VDD": [], "VSS": []}
    for column, row, x, y in grid(first_x + shift, first_y + shift, width, height, pitch):
        pads[FIRST_RAIL if (column + row) % 2 == 0 else other].append((x, y))
    return pads
