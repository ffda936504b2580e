"""IR drop record"""

import argparse
import csv
import datetime
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from bump_map import array_pads, rail_pads  # noqa: E402
from bumps import PAD  # noqa: E402
import level  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
RAILS = ("VDD", "VSS")
BUMP_PITCH = 50.0
SHIFT = 25.0

# Keep the base's record in runs/ir.rst and every other level's apart beside it
RECORD = ROOT / ("runs/ir.rst" if level.NAME == level.BASE else f"runs/ir_{level.NAME}.rst")
SOLVE_SECONDS = 1800

ESTIMATE_TCL = """
read_db {database}
set tech [ord::get_db_tech]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Set each layer's resistance from the platform's per-micron figures
# No Liberty is read, so that each instance draws only the power set below. Without
# units, set_layer_rc is not available, so the database's own resistances are set.
# M8 and M9 take the extraction rules' figures, which the platform leaves out.
set rc [read [open {platform}/setRC.tcl]]
set per_micron {{M8 8.4e-3 M9 8.9e-3}}
foreach {{- layer value}} [regexp -all -inline -line {{^set_layer_rc -layer (\\S+) -resistance (\\S+)}} $rc] {{
    dict set per_micron $layer $value
}}
dict for {{layer value}} $per_micron {{
    set object [$tech findLayer $layer]
    $object setResistance [expr {{1000.0 * $value * [$object getWidth] / $dbu}}]
}}
foreach {{- layer value}} [regexp -all -inline -line {{^set_layer_rc -via (\\S+) -resistance (\\S+)}} $rc] {{
    [$tech findLayer $layer] setResistance [expr {{1000.0 * $value}}]
}}

# Set each instance's power
source {powers}
set block [ord::get_db_block]
set missing 0
foreach inst [$block getInsts] {{
    set name [string map {{\\\\ {{}}}} [$inst getName]]
    if {{[info exists power($name)]}} {{
        psm::set_inst_power $inst [sta::cmd_scene] $power($name)
    }} elseif {{[[$inst getMaster] getType] ni {{CORE_WELLTAP CORE_SPACER}}}} {{
        incr missing
    }}
}}
puts "ESTIMATE MISSING $missing"

set_pdnsim_net_voltage -net VDD -voltage {volts}
set_pdnsim_net_voltage -net VSS -voltage 0
"""

SOLVE_TCL = "analyze_power_grid -net {net} -vsrc {vsrc} -voltage_file {voltages}\n"


def fail(message):
    print(f"ir record: {message}")
    print("IR RECORD FAIL")
    sys.exit(1)


def git_state():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    return f"{commit or 'no commit'}{' with local changes' if dirty else ''}"


def worst_row(path, net, volts, names=None):
    """The row of a voltage file with the largest drop, among the named instances if given."""
    if not path.exists():
        fail(f"{path} does not exist")
    with open(path) as stream:
        rows = [row for row in csv.DictReader(stream, skipinitialspace=True) if row.get("Instance", "").strip()]
    if names is not None:
        rows = [row for row in rows if row["Instance"].replace("\\", "") in names]
    if not rows:
        fail(f"{path} holds no voltage of the instances sought")
    try:
        drops = [(abs(float(row["Voltage"]) - (volts if net == "VDD" else 0.0)), row) for row in rows]
    except (KeyError, ValueError) as error:
        fail(f"{path} has a row that cannot be read ({error})")
    drop, row = max(drops, key=lambda entry: entry[0])
    return drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"])


def signoff_figures(folder):
    """Each rail's worst drop, as signoff's ir check states it, with the location from its voltage file."""
    report_path = folder / "report.json"
    if not report_path.exists():
        fail(f"{report_path} does not exist")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{report_path} has no ir check")
    items = {item["name"]: item for item in check.get("items", [])}
    figures = {}
    for net in RAILS:
        item = items.get(f"drop/{net}")
        if item is None:
            said = "; ".join(f"{other['name']}: {other['text']}" for other in check.get("items", [])[:2])
            fail(f"{report_path} has no item drop/{net} (ir is {check.get('status')}: {said})")
        match = re.match(r"([\d.eE+-]+) % \(at most ([\d.]+)\), ([\d.eE+-]+) mV at (\S+) \(([\d.eE+-]+), ([\d.eE+-]+)\)", item["text"])
        if match is None:
            fail(f"cannot read drop/{net}: {item['text']!r}")
        share, limit, millivolts, instance, x, y = match.groups()
        # Read the instance's pin location from the voltage file
        volts = float(millivolts) / 10 / float(share)
        drop, _, row_x, row_y = worst_row(folder / "ir" / f"{net}.voltage.csv", net, volts, {instance})
        print(f"ir record: signoff {net} {float(millivolts):.2f} mV, {float(share):.3f}% (limit {limit}%, {item['status']}) "
              f"at {instance}, ({row_x:g}, {row_y:g}) um in the voltage file")
        figures[net] = {"mv": float(millivolts), "pct": float(share), "instance": instance, "x": row_x, "y": row_y}
    return report, figures


def bumps(net, width, height, shift):
    """Pad centres of a rail where the whole pad falls on the die."""
    pads = array_pads if level.BUMP_ARRAY else rail_pads
    return pads(width, height, BUMP_PITCH, shift)[net]


def feed(folder, stem, net, width, height, shift, volts):
    """Write a rail's pads as a source file, and return its solve command, the voltage file it writes and the pad count."""
    points = bumps(net, width, height, shift)
    if not points:
        fail(f"no {net} pad fits on the die with a shift of {shift:g} um")
    vsrc = folder / f"{stem}.vsrc"
    supply = volts if net == "VDD" else 0.0
    vsrc.write_text("".join(f"{x:.3f}, {y:.3f}, {PAD:g}, {supply:g}\n" for x, y in points))
    voltages = folder / f"{stem}.voltage.csv"
    voltages.unlink(missing_ok=True)
    return SOLVE_TCL.format(net=net, vsrc=vsrc, voltages=voltages), voltages, len(points)


def solve(folder, script, threads=2, seconds=SOLVE_SECONDS):
    """Run an estimate script in OpenROAD, and return how many instances of the layout it found without power."""
    (folder / "estimate.tcl").write_text(script)
    log = folder / "estimate.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-threads", str(threads), "-exit", str(folder / "estimate.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"analyze_power_grid ran past {seconds} s")
    text = log.read_text()
    missing = re.search(r"^ESTIMATE MISSING (\d+)$", text, re.M)
    if result.returncode != 0 or missing is None or re.search(r"\[ERROR", text):
        print("\n".join(text.splitlines()[-15:]))
        fail(f"analyze_power_grid failed, see {log}")
    return int(missing.group(1))


def power_group(instance, cell):
    """The group of an instance in the power breakdown, by its cell and the stage that named it."""
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if cell.startswith("fakeregfile"):
        return "register files"
    if instance.startswith(("clock_", "clkbuf_", "clkload")) or cell.startswith("ICG"):
        return "clock tree and gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("BUF", "INV", "HB")) and not instance.startswith("_"):
        return "repair buffers"
    return "logic"


def nominal_voltage(corner):
    path = PLATFORM / f"lib/NLDM/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"
    if not path.exists():
        fail(f"no Liberty file {path} for the corner {corner}")
    match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", path.read_text())
    if match is None:
        fail(f"{path} states no nom_voltage")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Record the worst static drop of each rail and a shifted-bump estimate")
    parser.add_argument("--signoff", default=str(level.SIGNOFF), help="signoff's output folder")
    parser.add_argument("--database", default=str(level.BUILD / "6_final.odb"))
    parser.add_argument("--out", default=str(level.checks("ir")))
    parser.add_argument("--record", default=str(RECORD))
    arguments = parser.parse_args()
    signoff = Path(arguments.signoff).resolve()
    database = Path(arguments.database).resolve()
    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if not database.exists():
        fail(f"{database} does not exist")

    # Read signoff's figures
    report, figures = signoff_figures(signoff)
    power_text = next((item["text"] for item in report["checks"].get("power", {}).get("items", []) if item["name"] == "total"), "")
    corner = re.search(r"corner (\w+)", power_text)
    if corner is None:
        fail(f"{signoff / 'report.json'} does not name the power corner in power/total")
    volts = nominal_voltage(corner.group(1))
    print(f"ir record: power {power_text}, supply {volts:g} V")

    # Take each instance's power from signoff's power run, with the SRAMs' own figure added
    instances = signoff / "power/instances.tsv"
    if not instances.exists():
        fail(f"{instances} does not exist")
    if not level.LIMITS.is_file():
        fail(f"{level.LIMITS} does not exist")
    limits = tomllib.loads(level.LIMITS.read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{level.LIMITS} gives no register-file power (power.macro_mw)")
    lines = []
    total = 0.0
    drawing = set()
    groups = {}
    with open(instances) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1e3
            total += watts
            group = groups.setdefault(power_group(row["instance"], row["cell"]), [0, 0.0])
            group[0] += 1
            group[1] += watts
            lines.append(f"set {{power({row['instance']})}} {watts!r}")
            if watts > 0:
                drawing.add(row["instance"])
    (folder / "powers.tcl").write_text("\n".join(lines) + "\n")
    for group, (count, watts) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"ir record: {group}, {count} instances, {1e3 * watts:.2f} mW")
    print(f"ir record: {len(lines)} instances, {1e3 * total:.2f} mW with {', '.join(f'{master} {milliwatts} mW' for master, milliwatts in macro_mw.items())}")

    # Write the feed points, at the design's bumps and shifted by half a pitch
    size = subprocess.run(["openroad", "-python", "-no_init", "-exit", "/dev/stdin"], input=(
        "import odb\n"
        "db = odb.dbDatabase.create()\n"
        f"odb.read_db(db, {str(database)!r})\n"
        "block = db.getChip().getBlock()\n"
        "die = block.getDieArea()\n"
        "print('DIE', die.dx() / block.getDbUnitsPerMicron(), die.dy() / block.getDbUnitsPerMicron())\n"),
        capture_output=True, text=True, timeout=300)
    die = re.search(r"^DIE (\S+) (\S+)$", size.stdout, re.M)
    if die is None:
        fail(f"cannot read the die of {database}")
    width, height = float(die.group(1)), float(die.group(2))
    cases = {"design bumps": 0.0, f"bumps shifted {SHIFT:g} um in x and y": SHIFT}
    script = [ESTIMATE_TCL.format(database=database, platform=PLATFORM, powers=folder / "powers.tcl", volts=volts)]
    outputs = {}
    for case, shift in cases.items():
        for net in RAILS:
            stem = f"{net}_{'shifted' if shift else 'design'}"
            command, outputs[(case, net)], pads = feed(folder, stem, net, width, height, shift, volts)
            script.append(command)
            print(f"ir record: {case}, {net}: {pads} pads")

    # Solve the grid with OpenROAD
    print("ir record: running analyze_power_grid")
    missing = solve(folder, "".join(script))
    if missing:
        fail(f"{missing} instances of the layout have no power in {instances}")

    estimates = {}
    for (case, net), path in outputs.items():
        drop, instance, x, y = worst_row(path, net, volts, drawing)
        estimates[(case, net)] = (1e3 * drop, 100 * drop / volts, instance, x, y)
        print(f"ir record: estimate, {case}, {net} {1e3 * drop:.2f} mV, {100 * drop / volts:.3f}% at {instance} ({x:g}, {y:g})")

    # Append the entry
    stamp = datetime.datetime.fromtimestamp((signoff / "report.json").stat().st_mtime, datetime.timezone.utc)
    title = f"{database.name}, sign-off run of {stamp:%Y-%m-%d %H:%M} UTC, commit {git_state()}"
    rows = []
    for net, figure in figures.items():
        rows.append((net, "sign-off", figure["mv"], figure["pct"], figure["instance"], figure["x"], figure["y"]))
    for (case, net), (millivolts, share, instance, x, y) in estimates.items():
        rows.append((net, f"estimate, {case}", millivolts, share, instance, x, y))
    entry = [title, "-" * len(title), "",
             f"The power is the sign-off run's ({1e3 * total:.2f} mW at {volts:g} V, SRAMs included). "
             "The estimates are OpenROAD's analyze_power_grid with the platform's layer resistances, "
             f"fed at {PAD:g} um squares under the pads, and are not sign-off figures.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Rail", "     - Source", "     - Worst drop (mV)", "     - Share of supply (%)",
             "     - Share at 1.25 x (%)", "     - Instance", "     - Location (um)"]
    for net, source, millivolts, share, instance, x, y in rows:
        entry += [f"   * - {net}", f"     - {source}", f"     - {millivolts:.2f}", f"     - {share:.3f}",
                  f"     - {1.25 * share:.3f}", f"     - ``{instance}``", f"     - ({x:g}, {y:g})"]
    entry += ["", "Power by group, from the sign-off run's instances (the register files with their added figure):", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Group", "     - Instances", "     - Power (mW)", "     - Share (%)"]
    for group, (count, watts) in sorted(groups.items(), key=lambda item: -item[1][1]):
        entry += [f"   * - {group}", f"     - {count:,}", f"     - {1e3 * watts:.2f}", f"     - {100 * watts / total:.1f}"]
    record = Path(arguments.record)
    if not record.exists():
        title = "IR drop record" if level.NAME == level.BASE else f"IR drop record of {level.NAME}"
        record.write_text(f"{title}\n{'=' * len(title)}\n\n"
                          "Each entry gives the worst static drop of each rail at the virus workload's power, "
                          "as sign-off measured it, and an estimate with the bump grid shifted by half a pitch. "
                          "The limit is 3% at 1.25 times that power.\n")
    with open(record, "a") as stream:
        stream.write("\n" + "\n".join(entry) + "\n")
    print(f"ir record: appended to {record}")
    print("IR RECORD DONE")


if __name__ == "__main__":
    main()
