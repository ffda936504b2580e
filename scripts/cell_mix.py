"""Cell mix, utilization and outline"""

import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import level  # noqa: E402

SLVT_LIMIT_PCT = 32.0
UTILIZATION_PCT = 54.0
FAST_UTILIZATION_PCT = 55.0

# The floorplan sizes the core for 54% of the area expected at the end of the flow
# and snaps it to an even number of rows, 0.45 points a step at this size, so the
# snap leaves up to 0.23 points. The tap estimate counts rows under the macros
# (0.08 points), and the growth factor is rounded from 1.129 (0.03 points). Half a
# point covers these and about 0.3% of cell area of growth that differs from run to
# run. Beyond that the growth factor should be measured again.
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT = 1.5
ASPECT_TOLERANCE = 0.001


def fail(message):
    print(f"cell mix: {message}")
    print("CELL MIX FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="SLVT share, utilization and outline of a database")
parser.add_argument("database", nargs="?", default=str(level.BUILD / "6_final.odb"))
arguments = parser.parse_args()
database = Path(arguments.database)
if not database.exists():
    fail(f"{database} does not exist")

# Read the database
db = odb.dbDatabase.create()
odb.read_db(db, str(database))
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{database} holds no block")
dbu = block.getDbUnitsPerMicron()
print(f"cell mix: {database}")

# Count cells by kind and threshold voltage
# Fill and decap only occupy space that is left over, so they count in neither figure.
# Spare cells count in utilization but stay out of the SLVT share.
counts = {"logic": 0, "slvt": 0, "spares": 0, "taps": 0, "macros": 0, "fill": 0}
areas = {"logic": 0.0, "spares": 0.0, "taps": 0.0, "macros": 0.0}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        kind = "macros"
    elif master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        kind = "taps"
    elif master.getType() == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
        counts["fill"] += 1
        continue
    elif inst.getName().startswith("spare_"):
        kind = "spares"
    else:
        kind = "logic"
        if name.endswith("_SL"):
            counts["slvt"] += 1
    counts[kind] += 1
    areas[kind] += area
for kind in ("logic", "spares", "taps", "macros"):
    print(f"cell mix: {kind:6} {counts[kind]:7d} {areas[kind]:10.1f} um2")
print(f"cell mix: fill and decap {counts['fill']}, not counted")
if counts["logic"] == 0 or counts["macros"] == 0:
    fail("the database has no standard cells or no macros")

failures = []

# Check the SLVT share of cells
slvt = 100.0 * counts["slvt"] / counts["logic"]
print(f"cell mix: SLVT {counts['slvt']} of {counts['logic']} cells, {slvt:.2f}% (at most {SLVT_LIMIT_PCT:g}%)")
if slvt > SLVT_LIMIT_PCT:
    failures.append(f"SLVT share {slvt:.2f}% over {SLVT_LIMIT_PCT:g}%")

# Check the utilization of the core
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
used = areas["logic"] + areas["spares"] + areas["taps"] + areas["macros"]
utilization = 100.0 * used / core_area
low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
target = f"target {UTILIZATION_PCT:g}%, from {low:g}% to {high:g}%"

# The 1.12 GHz grade keeps the 1.06 GHz grade's die, so its utilization follows from
# its cells and only the ceiling holds.
if level.GRADE == "fast":
    low, high = 0.0, FAST_UTILIZATION_PCT
    target = f"at most {high:g}% in release 1.3's die"
print(f"cell mix: utilization {used:.1f} of {core_area:.1f} um2, {utilization:.2f}% ({target})")
if not low <= utilization <= high:
    failures.append(f"utilization {utilization:.2f}% outside {low:g}% to {high:g}%")

# Check the 3:2 outline
die = block.getDieArea()
width, height = die.dx() / dbu, die.dy() / dbu
aspect = width / height
print(f"cell mix: die {width:.3f} x {height:.3f} um, width to height {aspect:.4f} (target {ASPECT:g})")
if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
    failures.append(f"outline {aspect:.4f} is not 3:2")

for failure in failures:
    print(f"cell mix: {failure}")
if failures:
    print("CELL MIX FAIL")
    sys.exit(1)
print("CELL MIX PASS")
