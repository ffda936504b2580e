"""Spare cell list of the changed layout"""

import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []

# Read the base's list and the spare cells that the change used
with open(os.environ["BASE_LIST"]) as listing:
    lines = [line.rstrip("\n") for line in listing if not line.startswith("#")]
header, base_rows = lines[0].split("\t"), [line.split("\t") for line in lines[1:] if line]
with open(os.environ["USED"]) as listing:
    used = {line.strip() for line in listing if line.strip() and not line.startswith("#")}

# Keep the cells that an earlier change used, from the last column of its list
earlier = set()
if header[-1] == "drives":
    earlier = {row[0] for row in base_rows if row[-1] != "-"}
    used |= earlier
    header, base_rows = header[:-1], [row[:-1] for row in base_rows]
    print(f"spare list: {len(earlier)} spare cells used by an earlier change")
print(f"spare list: {len(base_rows)} spare cells in the base, {len(used)} used by the change")

# Check every spare cell against the base, and note what each used one drives
rows = []
for row in base_rows:
    values = dict(zip(header, row))
    name = values["instance"]
    inst = block.findInst(name)
    if inst is None:
        failures.append(f"{name} is missing")
        continue
    x, y = inst.getLocation()
    place = (inst.getMaster().getName(), f"{x / dbu:.3f}", f"{y / dbu:.3f}", inst.getOrient())
    if place != (values["master"], values["x_um"], values["y_um"], values["orient"]):
        failures.append(f"{name} moved or changed from the base")
    drives = sorted(iterm.getNet().getName() for iterm in inst.getITerms()
                    if iterm.isOutputSignal() and iterm.getNet() is not None)
    tie = f"spare_{values['region']}_{values['cluster']}_low"
    if name in used and not drives:
        failures.append(f"{name} is listed as used but drives nothing")
    if name not in used and not name.endswith("_tie"):
        if drives:
            failures.append(f"{name} drives {' '.join(drives)} but is not listed as used")
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK" and iterm.getSigType() not in ("POWER", "GROUND"):
                if iterm.getNet() is None or iterm.getNet().getName() != tie:
                    failures.append(f"{name}/{iterm.getMTerm().getName()} is not on its tie net")
    rows.append(row + [" ".join(drives) if name in used else "-"])
missing = used - {row[0] for row in base_rows}
if missing:
    failures.append(f"used cells {sorted(missing)} are not spare cells")

with open(os.environ["OUTPUT"], "w") as listing:
    change = os.environ.get("CHANGE", "metal-only change 1")
    target = os.environ.get("TARGET", "eco1-views")
    listing.write(f"# Spare cells of {block.getName()} after {change}, written by eco/eco1/spare_list.py (make {target})\n")
    listing.write(f"# {len(rows)} cells, {len(used)} used by the change{'s' if earlier else ''} and driving the nets in the last column,\n")
    listing.write("# the others as in the base, with inputs on the cluster's tie net and outputs open\n")
    listing.write("\t".join(header + ["drives"]) + "\n")
    for row in rows:
        listing.write("\t".join(row) + "\n")
print(f"spare list: wrote {os.environ['OUTPUT']}")

for failure in failures[:20]:
    print(f"spare list: FAIL {failure}")
if failures:
    print(f"spare list: {len(failures)} failures")
    sys.exit(1)
