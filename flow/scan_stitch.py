"""Scan chain stitching by location"""

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_swap  # noqa: E402

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/load.tcl")
block = design.getBlock()
core_chains = int(os.environ["SCAN_CHAINS_CORE"])

# Group scan flops by clock
cache = {}
flops = {clock: [] for clock in scan_swap.SCAN_CLOCKS}
for inst in block.getInsts():
    if inst.getMaster().getName() != scan_swap.SCAN_FLOP:
        continue
    clock = scan_swap.clock_source(inst.findITerm("CLK").getNet(), cache)
    if clock not in flops:
        raise RuntimeError(f"scan stitch: {inst.getName()} clocked from {clock}")
    flops[clock].append(inst)


def location(inst):
    x, y = inst.getLocation()
    return x, y


def serpentine(group, bands):
    """Order flops in horizontal bands, alternating direction, to keep links short."""
    group = sorted(group, key=lambda inst: location(inst)[1])
    per_band = -(-len(group) // bands)
    ordered = []
    for band in range(bands):
        part = sorted(group[band * per_band:(band + 1) * per_band], key=lambda inst: location(inst)[0])
        ordered += part if band % 2 == 0 else part[::-1]
    return ordered


def split(group, count):
    """Cut flops into count chains of equal length, in vertical stripes from west to east."""
    group = sorted(group, key=location)
    size, extra = divmod(len(group), count)
    chains = []
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        chains.append(serpentine(group[start:end], 8))
        start = end
    return chains


chains = [(f"test_si[{i}]", f"test_so[{i}]", chain) for i, chain in enumerate(split(flops["core_clk"], core_chains))]
chains.append((f"test_si[{core_chains}]", f"test_so[{core_chains}]", serpentine(flops["ring_clk"], 4)))

# End each chain on an ungated register that is no synchronizer's first stage
# The last flop drives an output port, so sign-off holds it to the port registers'
# spread around the mean clock arrival, which a gated branch misses. A first stage
# that drives an output port fails the crossing check. The nearest such flop to
# the chain's end is moved there.
def ungated(inst):
    net = inst.findITerm("CLK").getNet()
    return net is not None and any(bterm.getName() in scan_swap.SCAN_CLOCKS for bterm in net.getBTerms())


def end_candidate(inst):
    return ungated(inst) and "first_stage" not in inst.getName()


# A chain with no such flop of its own takes one from another chain of its clock.
def distance(inst, x, y):
    inst_x, inst_y = location(inst)
    return abs(inst_x - x) + abs(inst_y - y)


for _, output_name, chain in chains:
    if end_candidate(chain[-1]):
        continue
    end_x, end_y = location(chain[-1])
    candidates = [(chain, i) for i, inst in enumerate(chain) if end_candidate(inst)]
    if not candidates:
        clock = scan_swap.clock_source(chain[-1].findITerm("CLK").getNet(), cache)
        candidates = [(other, i) for _, _, other in chains if other is not chain
                      and scan_swap.clock_source(other[0].findITerm("CLK").getNet(), cache) == clock
                      for i, inst in enumerate(other[:-1]) if end_candidate(inst)]
    if not candidates:
        raise RuntimeError(f"scan stitch: no ungated flop can end the chain to {output_name}")
    source, index = min(candidates, key=lambda pair: distance(pair[0][pair[1]], end_x, end_y))
    chain.append(source.pop(index))
    print(f"scan stitch: {output_name} ends on {chain[-1].getName()}")

    # Give the other chain back the flop nearest its end, to keep the lengths equal
    if source is not chain:
        donor_x, donor_y = location(source[-1])
        back = min(range(len(chain) - 1), key=lambda i: distance(chain[i], donor_x, donor_y))
        source.insert(len(source) - 1, chain.pop(back))

# Start each chain on an ungated flop near its scan input
# The first flop is a port register of its scan input, and a chain that started
# at the far end of its stripe reached it through up to 17 fF of wire (run 23). The
# nearest flop of its clock that could also end a chain is moved to the front,
# and a chain that gives one up takes back the receiver's flop nearest to it.
heads = set()
for input_name, _, chain in chains:
    box = block.findBTerm(input_name).getBBox()
    pin_x, pin_y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    clock = scan_swap.clock_source(chain[-1].findITerm("CLK").getNet(), cache)
    candidates = [(other, i) for _, _, other in chains
                  if scan_swap.clock_source(other[-1].findITerm("CLK").getNet(), cache) == clock
                  for i, inst in enumerate(other[:-1]) if end_candidate(inst) and inst.getName() not in heads]
    if not candidates:
        raise RuntimeError(f"scan stitch: no ungated flop can start the chain from {input_name}")
    source, index = min(candidates, key=lambda pair: distance(pair[0][pair[1]], pin_x, pin_y))
    before = distance(chain[0], pin_x, pin_y)
    head = source.pop(index)
    if source is not chain:
        head_x, head_y = location(head)
        back = min(range(len(chain) - 1), key=lambda i: distance(chain[i], head_x, head_y))
        source.insert(index, chain.pop(back))
    chain.insert(0, head)
    heads.add(head.getName())
    dbu = block.getDbUnitsPerMicron()
    print(f"scan stitch: {input_name} starts on {head.getName()}, "
          f"{distance(head, pin_x, pin_y) / dbu:.1f} um from its pin ({before / dbu:.1f} um before)")

# Stitch each chain from its input port through QN to SI, ending on its output port
tie_net = block.findNet("scan_tie_low")
if tie_net is not None:
    tie_net.setDoNotTouch(False)
for input_name, output_name, chain in chains:
    port = block.findBTerm(input_name)
    source = port.getNet()
    if source is None:
        source = odb.dbNet.create(block, input_name)
        port.connect(source)
    for inst in chain:
        inst.findITerm("SI").connect(source)
        source = inst.findITerm("QN").getNet()
    output = block.findBTerm(output_name)
    old = output.getNet()
    output.disconnect()
    output.connect(source)
    print(f"scan stitch: {input_name} -> {output_name}, {len(chain)} flops")
    # Remove what drove the port before, so the port has the chain as its only driver
    if old is not None and not [t for t in old.getITerms() if t.isInputSignal()] and not old.getBTerms():
        drivers = [t.getInst() for t in old.getITerms() if t.isOutputSignal()]
        for inst in drivers:
            if not inst.getMaster().getName().startswith(("BUF", "HB", "TIE")):
                raise RuntimeError(f"scan stitch: {output_name} was driven by {inst.getName()}")
        odb.dbNet.destroy(old)
        for inst in drivers:
            inputs = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
            print(f"scan stitch: removed {inst.getName()}, the old driver of {output_name}")
            odb.dbInst.destroy(inst)
            for net in inputs:
                if not net.getITerms() and not net.getBTerms():
                    odb.dbNet.destroy(net)

# Remove the scan tie once nothing reads it
if tie_net is not None:
    loads = [t for t in tie_net.getITerms() if t.isInputSignal()]
    if loads:
        raise RuntimeError(f"scan stitch: {len(loads)} scan inputs left on the tie")
    tie = block.findInst("scan_tie_low")
    odb.dbNet.destroy(tie_net)
    odb.dbInst.destroy(tie)

# Remove tie cells left without loads
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
        net = outputs[0].getNet() if outputs else None
        if net is None or (not [t for t in net.getITerms() if t.isInputSignal()] and not net.getBTerms()):
            inst_name = inst.getName()
            if net is not None:
                odb.dbNet.destroy(net)
            odb.dbInst.destroy(inst)
            print(f"scan stitch: removed {inst_name}")

design.writeDb(os.environ["OUTPUT_DB"])
print(f"scan stitch: wrote {os.environ['OUTPUT_DB']}")
