"""Bump grid"""

import math

PAD = 16.0


def first_bumps(height, pitch):
    """Centre of the first VDD and VSS bump from the die's lower-left corner"""
    # The rows sit at the half pitch, or lower on a 0.5 um step where the die is too
    # short for a third VDD row there (under 133 um at a 50 um pitch).
    row = min(pitch / 2, math.floor(2 * (height - PAD / 2 - 2 * pitch)) / 2)
    return {"VDD": (pitch / 2, row), "VSS": (pitch, row + pitch / 2)}
