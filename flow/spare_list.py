"""Spare cell list"""

import os
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
reference = os.environ.get("REFERENCE", "")
failures = []

# List every spare cell with its place and its connections
rows = []
clusters = {}
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    match = re.fullmatch(r"spare_(\w+?)_(\d+)_(\w+)", name)
    if match is None:
        failures.append(f"{name} is not named spare_REGION_CLUSTER_KIND")
        continue
    region, cluster, kind = match.groups()
    x, y = inst.getLocation()
    clock = "-"
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if iterm.isOutputSignal() and kind != "tie" and net is not None:
            failures.append(f"{name}/{pin} drives {net.getName()}")
        elif iterm.isInputSignal() and pin == "CLK":
            clock = net.getName() if net is not None else "open"
        elif iterm.isInputSignal() and (net is None or net.getName() != f"spare_{region}_{cluster}_low"):
            failures.append(f"{name}/{pin} is not on its tie net")
    if inst.getPlacementStatus() != "FIRM":
        failures.append(f"{name} is {inst.getPlacementStatus()}, not FIRM")
    rows.append((name, inst.getMaster().getName(), region, cluster, f"{x / dbu:.3f}", f"{y / dbu:.3f}",
                 inst.getOrient(), clock))
    clusters.setdefault((region, cluster), []).append((x / dbu, y / dbu))
print(f"spare list: {len(rows)} spare cells in {len(clusters)} clusters")

# Measure the farthest register from its nearest cluster
points = [(sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells)) for cells in clusters.values()]
farthest = (0.0, "")
for inst in block.getInsts():
    if inst.getName().startswith("spare_") or not re.match(r"^(SDF|DFF)", inst.getMaster().getName()):
        continue
    x, y = inst.getLocation()
    distance = min(abs(x / dbu - px) + abs(y / dbu - py) for px, py in points) if points else float("inf")
    farthest = max(farthest, (distance, inst.getName()))
print(f"spare list: farthest register {farthest[1]} is {farthest[0]:.1f} um from a cluster center (Manhattan)")

# Compare with the list written at placement
if reference:
    with open(reference) as listing:
        kept = [tuple(line.rstrip("\n").split("\t")) for line in listing if not line.startswith(("#", "instance"))]
    # The clock column is left out, since the tree gives each flop a leaf net
    kept = [row[:7] for row in kept]
    if kept != [row[:7] for row in rows]:
        changed = sorted(set(kept) ^ {row[:7] for row in rows})
        failures.append(f"{len(changed)} rows differ from {reference}, such as {changed[:2]}")
    else:
        print(f"spare list: every spare cell is where {reference} puts it")

with open(os.environ["OUTPUT"], "w") as listing:
    listing.write(f"# Spare cells of {block.getName()}, written by flow/spare_list.py (make views)\n")
    listing.write(f"# {len(rows)} cells in {len(clusters)} clusters, inputs on the cluster's tie net, outputs open\n")
    listing.write("instance\tmaster\tregion\tcluster\tx_um\ty_um\torient\tclock\n")
    for row in rows:
        listing.write("\t".join(row) + "\n")
print(f"spare list: wrote {os.environ['OUTPUT']}")

for failure in failures[:20]:
    print(f"spare list: FAIL {failure}")
if failures or not rows:
    print(f"spare list: {len(failures)} failures" if failures else "spare list: no spare cells")
    sys.exit(1)
