"""Simulation models of the ASAP7 cells"""

import os
import re
import subprocess
from pathlib import Path

import level

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
FAMILIES = ("AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
            "SIMPLE_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib")
VTS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# Yosys skips the statetable of the ICG cells, so their model is written here.
# The enable latch is transparent while CLK is low, and SE keeps the gate open.
ICG_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @*
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def liberty_files():
    files = [LIB_DIR / f"asap7sc7p5t_{family.format(vt=vt)}" for vt in VTS for family in FAMILIES]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise FileNotFoundError(f"cell models: Liberty not found: {', '.join(missing)}")
    return files


def write(folder, log, netlist=None):
    """Write cells.v in folder from the slow-corner Liberty, and return its path."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    raw = folder / "cells_liberty.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files())
    with open(log, "w") as stream:
        subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {raw}"],
                       stdout=stream, stderr=subprocess.STDOUT, check=True, timeout=300)
    text = raw.read_text()

    # Delay every register update by 10 ps
    # A zero-delay clock tree lets a flop see its neighbour's new value on the same edge.
    text, count = re.subn(r"(\S+) <= (?!#)", r"\1 <= #0.01 ", text)
    if count == 0:
        raise RuntimeError("cell models: no register found in the Liberty models")

    # Add the clock gates
    names = set(re.findall(r"^module (\S+)\(", text, re.M))
    gates = []
    for vt, suffix in VTS.items():
        for size in (1, 2, 3, 4, 5):
            name = f"ICGx{size}_ASAP7_75t_{suffix}"
            if name not in names:
                gates.append(ICG_MODEL.format(name=name))

    # Give physical cells, which the netlist lists without pins, an empty module
    physical = []
    if netlist is not None:
        bare = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\);", Path(netlist).read_text(), re.M))
        physical = [f"\nmodule {name};\nendmodule\n" for name in sorted(bare - names)]
        print(f"cell models: empty modules for {', '.join(sorted(bare - names)) or 'no cell'}")

    models = folder / "cells.v"
    models.write_text("`timescale 1ns/1ps\n" + text + "".join(gates + physical))
    print(f"cell models: {len(names)} from Liberty, {len(gates)} clock gates, {count} register updates delayed")
    return models


def final_netlist(folder, tag):
    """The final netlist, or one written from the placed database while there is none."""
    final = level.BUILD / "6_final.v"
    if final.exists():
        return final
    database = level.BUILD / "3_place.odb"
    if not database.exists():
        raise FileNotFoundError(f"neither {final} nor {database} exists")
    folder = Path(folder)
    netlist = folder / "3_place.v"
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    print(f"{tag}: writing {netlist} from {database}")
    with open(folder / "write_netlist.log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)],
                                stdout=log, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0 or not netlist.exists():
        raise RuntimeError(f"write_verilog failed, see {folder / 'write_netlist.log'}")
    return netlist
