"""Deliberate test bug: a delay cell in place of a clock leaf buffer"""

import os

import odb

database = f"build/{os.environ.get('LEVEL') or 'topk'}/6_final.odb"
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
delay_cell = masters["HB4xp67_ASAP7_75t_R"]

# Walk the core_clk tree and find the buffer that drives the most clock pins of registers
best = None
nets = [block.findBTerm("core_clk").getNet()]
seen = set()
while nets:
    net = nets.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if iterm.isOutputSignal() or not name.startswith(("BUF", "CKBUF", "ICG")):
            continue
        if name.startswith("ICG") and iterm.getMTerm().getName() != "CLK":
            continue
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None:
                nets.append(out.getNet())
                sinks = sum(1 for load in out.getNet().getITerms() if load.getMTerm().getName() == "CLK"
                            and load.getInst().getMaster().getName().startswith(("SDF", "DFF")))
                if not name.startswith("ICG") and (best is None or sinks > best[1]):
                    best = (inst, sinks)

# Swap it for the delay cell, which has the same pins
inst, sinks = best
print(f"slow clock leaf: {inst.getName()} ({inst.getMaster().getName()}, {sinks} register clock pins) now {delay_cell.getName()}")
if not inst.swapMaster(delay_cell):
    raise SystemExit("slow clock leaf: the swap failed")
odb.write_db(db, database)
