"""Deliberate test bug: a scan chain cut at one flop"""

import os
import re
import sys
from pathlib import Path

netlist = Path("build", os.environ.get("LEVEL") or "topk", "6_final.v")
if not netlist.exists():
    sys.exit(f"break scan chain: {netlist} does not exist")
text = netlist.read_text()

# Tie the scan input of the first stitched scan flop low
flop = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
for match in flop.finditer(text):
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(3))
    if pin is None or pin.group(1).strip().startswith("test_si"):
        continue
    start = match.start(3) + pin.start(1)
    end = match.start(3) + pin.end(1)
    netlist.write_text(text[:start] + "1'b0" + text[end:])
    print(f"break scan chain: {match.group(2)} SI was {pin.group(1).strip()}, now 1'b0")
    break
else:
    sys.exit("break scan chain: no stitched scan flop found")
