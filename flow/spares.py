"""Spare cells"""

import collections
import os
import re

import numpy
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
reports = os.environ["REPORTS"]

# Cells of one cluster
# Gates for an added enable or a changed compare bit, a buffer, tie cells for a
# changed constant, and two registers of the region's clock domain.
GATES = [
    ("inv", "INVx1", 2),
    ("buf", "BUFx2", 1),
    ("nand2", "NAND2x1", 2),
    ("nor2", "NOR2x1", 2),
    ("and2", "AND2x2", 1),
    ("or2", "OR2x2", 1),
    ("xor2", "XOR2x2", 1),
    ("xnor2", "XNOR2x1", 1),
    ("aoi22", "AOI22x1", 1),
    ("oai22", "OAI22x1", 1),
    ("maj", "MAJx2", 1),
    ("tiehi", "TIEHIx1", 1),
    ("tielo", "TIELOx1", 1),
]
FLOP = "DFFHQNx1"
FLOPS_PER_CLUSTER = 2
SUFFIX = "_ASAP7_75t_L"

# Regions by register name, in data-flow order
# Each heap level takes its stage, its registers or register-file wrapper and its
# request registers, and level 0 also the heap's entry registers. The ring
# station's cluster is clocked by ring_clk, and the test cluster has one register
# on tap_tck and one on core_clk.
REGIONS = [
    ("prefilter", r"^(ingress|prefilter|threshold_pipe|survivor_fifo)\b", ["core_clk"]),
    ("sort", r"^(sorter|feeder)\b", ["core_clk"]),
    ("heap0", r"^heap\.(entry|op_ready)|^heap\.(stage|flops|request)\\?\[0\\?\]", ["core_clk"]),
    *[(f"heap{level}", rf"^heap\.(stage|flops|request|narrow)\\?\[{level}\\?\]|^heap\.level{level}\\?\[", ["core_clk"])
      for level in range(1, 9)],
    ("drain", r"^(heap\.drain|egress|query_ctrl|core_reset_sync)", ["core_clk"]),
    ("ring", r"^ring_", ["ring_clk"]),
    ("test", r"^(tap|mbist)", ["tap_tck", "core_clk"]),
]

share = float(os.environ["SPARE_SHARE"])
growth = float(os.environ["AREA_GROWTH"])
tap_master = os.environ["TAP_CELL"]


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# Name every register's region
cells = sorted((inst for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getName() != tap_master),
               key=lambda inst: inst.getName())
if any(inst.getName().startswith("spare_") for inst in cells):
    raise RuntimeError("spares: the database already holds spare cells")
region_of = {}
for inst in cells:
    if re.match(r"^(SDF|DFF)", inst.getMaster().getName()):
        for name, pattern, _ in REGIONS:
            if re.search(pattern, inst.getName()):
                region_of[inst.getName()] = name
                break
        else:
            raise RuntimeError(f"spares: register {inst.getName()} is in no region")
print(f"spares: {len(region_of)} registers in {len(REGIONS)} regions")

# Give each other cell the region of its nearest register through the netlist
# Clock, scan enable and other nets of more than 64 pins are not followed.
queue = collections.deque(inst for inst in cells if inst.getName() in region_of)
while queue:
    inst = queue.popleft()
    region = region_of[inst.getName()]
    nets = sorted((iterm.getNet() for iterm in inst.getITerms()
                   if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"),
                  key=lambda net: net.getName())
    for net in nets:
        iterms = net.getITerms()
        if len(iterms) > 64 or net.getName() in ("test_se", "test_mode"):
            continue
        for other in sorted((iterm.getInst() for iterm in iterms), key=lambda other: other.getName()):
            if other.getMaster().isBlock() or other.getName() in region_of:
                continue
            if other.getMaster().getName() == tap_master:
                continue
            region_of[other.getName()] = region
            queue.append(other)

# Sum the standard-cell area of each region
region_area = collections.Counter()
members = collections.defaultdict(list)
unassigned = 0.0
for inst in cells:
    region = region_of.get(inst.getName())
    if region is None:
        unassigned += area(inst.getMaster())
        continue
    region_area[region] += area(inst.getMaster())
    members[region].append(inst)
total_area = sum(region_area.values()) + unassigned
print(f"spares: {total_area:.1f} um2 of standard cells, {unassigned:.1f} um2 in no region")

# Size the clusters from the expected final cell area
masters = {}
for _, cell, _ in GATES:
    masters[cell] = db.findMaster(cell + SUFFIX)
masters[FLOP] = db.findMaster(FLOP + SUFFIX)
tie_master = db.findMaster("TIELOx1" + SUFFIX)
if None in masters.values() or tie_master is None:
    raise RuntimeError("spares: a spare master is missing")
cluster_area = (sum(area(masters[cell]) * count for _, cell, count in GATES)
                + FLOPS_PER_CLUSTER * area(masters[FLOP]) + area(tie_master))
spare_area = share * growth * total_area
clusters = round(spare_area / cluster_area)
print(f"spares: {spare_area:.1f} um2 of spares at {100 * share:.1f}% of {growth * total_area:.1f} um2, "
      f"{clusters} clusters of {cluster_area:.3f} um2")

# Share the clusters by region area, at least one each, largest remainders first
quota = {name: clusters * region_area[name] / sum(region_area.values()) for name, _, _ in REGIONS}
count = {name: max(1, int(quota[name])) for name in quota}
for name in sorted(quota, key=lambda name: (count[name] - quota[name], name)):
    if sum(count.values()) >= clusters:
        break
    count[name] += 1


# Place each region's clusters at the weighted centers of its cells
# The center is moved onto the region cell nearest to it, so that a cluster
# never starts inside a register file or its halo.
def cluster_points(insts, k):
    points = numpy.array([center(inst) for inst in insts])
    weights = numpy.array([area(inst.getMaster()) for inst in insts])
    order = numpy.lexsort((points[:, 1], points[:, 0]))
    seeds = points[order[((numpy.arange(k) + 0.5) * len(insts) / k).astype(int)]]
    for _ in range(30):
        distance = numpy.abs(points[:, None, :] - seeds[None, :, :]).sum(axis=2)
        nearest = distance.argmin(axis=1)
        for index in range(k):
            mask = nearest == index
            if mask.any():
                seeds[index] = (points[mask] * weights[mask, None]).sum(axis=0) / weights[mask].sum()
    snapped = []
    for seed in seeds:
        snapped.append(tuple(points[numpy.abs(points - seed).sum(axis=1).argmin()]))
    return snapped


clock_nets = {}
for clock in ("core_clk", "ring_clk", "tap_tck"):
    clock_nets[clock] = block.findBTerm(clock).getNet()
    if clock_nets[clock] is None:
        raise RuntimeError(f"spares: no net on {clock}")

row_height = 0.27
created = []
for name, _, clocks in REGIONS:
    points = cluster_points(members[name], count[name])
    for index, (x, y) in enumerate(sorted(points)):
        prefix = f"spare_{name}_{index}"

        # Tie every input low through the cluster's own tie cell
        tie = odb.dbInst.create(block, tie_master, f"{prefix}_tie")
        tie_net = odb.dbNet.create(block, f"{prefix}_low")
        tie.findITerm("L").connect(tie_net)
        cluster = [tie]
        for kind, cell, number in GATES:
            for copy in range(number):
                inst = odb.dbInst.create(block, masters[cell], f"{prefix}_{kind}_{copy}")
                for iterm in inst.getITerms():
                    if iterm.isInputSignal():
                        iterm.connect(tie_net)
                cluster.append(inst)

        # Clock the flops from the region's domain, data tied low
        for copy in range(FLOPS_PER_CLUSTER):
            clock = clocks[copy % len(clocks)]
            inst = odb.dbInst.create(block, masters[FLOP], f"{prefix}_flop_{copy}")
            inst.findITerm("D").connect(tie_net)
            inst.findITerm("CLK").connect(clock_nets[clock])
            cluster.append(inst)

        # Lay the cluster out in two rows around its point for the legalizer
        half = sum(inst.getMaster().getWidth() for inst in cluster) / 2
        offset = [0, 0]
        for inst in cluster:
            row = 0 if offset[0] < half else 1
            inst.setLocation(int(x * dbu - half / 2 + offset[row]), int((y + (row - 0.5) * row_height) * dbu))
            offset[row] += inst.getMaster().getWidth()
            inst.setPlacementStatus("PLACED")
        created.append((prefix, name, x, y, cluster))

# Connect the supplies, then keep repair off the spare gates and tie nets
# global_connect skips do-not-touch cells. The flops stay free, because a
# do-not-touch sink stops the tree builder.
design.evalTclString("global_connect")
for *_, cluster in created:
    for inst in cluster:
        if not inst.getMaster().getName().startswith("DFF"):
            inst.setDoNotTouch(True)
    cluster[0].findITerm("L").getNet().setDoNotTouch(True)

# Report the clusters and the farthest register from its nearest cluster
spare_cells = sum(len(cluster) for *_, cluster in created)
spare_total = sum(area(inst.getMaster()) for *_, cluster in created for inst in cluster)
print(f"spares: {len(created)} clusters, {spare_cells} cells, {spare_total:.1f} um2")
points = numpy.array([(x, y) for _, _, x, y, _ in created])
registers = [inst for inst in cells if re.match(r"^(SDF|DFF)", inst.getMaster().getName())]
distance = numpy.array([numpy.abs(points - numpy.array(center(inst))).sum(axis=1).min() for inst in registers])
worst = registers[int(distance.argmax())].getName()
print(f"spares: farthest register {worst} is {distance.max():.1f} um from a cluster (Manhattan), "
      f"95% are within {numpy.percentile(distance, 95):.1f} um")
with open(f"{reports}/spares_regions.txt", "w") as report:
    report.write("region\tcell_area_um2\tclusters\n")
    for name, _, _ in REGIONS:
        report.write(f"{name}\t{region_area[name]:.1f}\t{count[name]}\n")
        print(f"spares: {name}, {region_area[name]:.1f} um2, {count[name]} clusters")

design.writeDb(os.environ["OUTPUT_DB"])
print(f"spares: wrote {os.environ['OUTPUT_DB']}")
