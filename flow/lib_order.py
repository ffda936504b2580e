"""Put the timing groups of each pin of a Liberty timing model in a fixed order

OpenROAD's write_timing_model writes a pin's timing groups in an order that
changes from session to session on the same database and constraints: release
1.4's first release run (run 36) wrote tap_trst_n's setup_rising and
setup_falling groups in the other order at one corner or both, on all three
levels, so that sign-off's rebuilt check found the views different from the
committed ones. Every value was the same.

This script sorts the timing() groups inside each pin() or bus() group by
related pin, timing type, timing sense and then text, and leaves every other
line where it was. The timing types' order is the one in the committed views
(clock tree paths min before max, hold before setup, rising before falling).
A timing type or sense that is not in the lists below, or a line that it can't
place in the group structure, stops it with exit status 2.

  lib_order.py FILE            rewrite FILE in place, in the fixed order
  lib_order.py --check FILE... exit 1 if a file is not in the fixed order
"""

import argparse
import re
import sys
from pathlib import Path

TYPES = [
    "min_clock_tree_path", "max_clock_tree_path",
    "combinational", "combinational_rise", "combinational_fall",
    "three_state_enable", "three_state_enable_rise", "three_state_enable_fall",
    "three_state_disable", "three_state_disable_rise", "three_state_disable_fall",
    "rising_edge", "falling_edge", "preset", "clear",
    "hold_rising", "setup_rising", "hold_falling", "setup_falling",
    "removal_rising", "recovery_rising", "removal_falling", "recovery_falling",
    "skew_rising", "skew_falling",
    "non_seq_hold_rising", "non_seq_setup_rising", "non_seq_hold_falling", "non_seq_setup_falling",
    "nochange_high_high", "nochange_high_low", "nochange_low_high", "nochange_low_low",
    "min_pulse_width", "minimum_period",
]
SENSES = ["", "positive_unate", "negative_unate", "non_unate"]
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')


class LibertyError(Exception):
    pass


class Group:
    """A group: its header line, children (lines or groups) and closing line"""

    def __init__(self, header, number):
        self.header = header
        self.number = number
        self.children = []
        self.closing = None

    def name(self):
        return self.header.split("(")[0].strip()

    def lines(self):
        yield self.header
        for child in self.children:
            if isinstance(child, Group):
                yield from child.lines()
            else:
                yield child
        yield self.closing


def braces(line):
    """Opening and closing braces of a line, outside quotes"""
    text = re.sub(r'"[^"]*"', '""', line)
    if text.count('"') % 2:
        raise LibertyError("unbalanced quote")
    return text.count("{"), text.count("}")


def parse(lines):
    """Top-level items of a Liberty file: lines outside any group and groups"""
    top = Group("", 0)
    stack = [top]
    for number, line in enumerate(lines, 1):
        opened, closed = braces(line)
        stripped = line.strip()
        if opened == closed:
            stack[-1].children.append(line)
        elif opened == 1 and closed == 0 and stripped.endswith("{"):
            group = Group(line, number)
            stack[-1].children.append(group)
            stack.append(group)
        elif opened == 0 and closed == 1 and stripped == "}":
            if len(stack) == 1:
                raise LibertyError(f"line {number}: closing brace outside any group")
            stack.pop().closing = line
        else:
            raise LibertyError(f"line {number}: can't place {stripped!r}")
    if len(stack) != 1:
        raise LibertyError(f"group from line {stack[-1].number} is not closed")
    return top


def key(group):
    """Sort key of a timing() group"""
    values = {}
    for child in group.children:
        if isinstance(child, Group):
            continue
        match = ATTRIBUTE.match(child)
        if match:
            values[match.group(1)] = match.group(2).strip()
    kind = values.get("timing_type", "combinational")
    sense = values.get("timing_sense", "")
    if kind not in TYPES:
        raise LibertyError(f"line {group.number}: timing type {kind!r} is not in the order list")
    if sense not in SENSES:
        raise LibertyError(f"line {group.number}: timing sense {sense!r} is not in the order list")
    return (values.get("related_pin", ""), TYPES.index(kind), SENSES.index(sense), "".join(group.lines()))


def order(group):
    """Sort the timing groups of every pin and bus below group; count the pins changed"""
    changed = 0
    if group.name() in ("pin", "bus"):
        places = [index for index, child in enumerate(group.children)
                  if isinstance(child, Group) and child.name() == "timing"]
        timings = [group.children[index] for index in places]
        ordered = sorted(timings, key=key)
        if [id(item) for item in ordered] != [id(item) for item in timings]:
            changed += 1
        for index, item in zip(places, ordered):
            group.children[index] = item
    for child in group.children:
        if isinstance(child, Group):
            changed += order(child)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true", help="only report whether each file is in the fixed order")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    if not arguments.check and len(arguments.files) != 1:
        parser.error("give one file to rewrite")
    status = 0
    for name in arguments.files:
        path = Path(name)
        if not path.is_file():
            print(f"lib order: FAIL {name}: not found")
            return 2
        text = path.read_text()
        try:
            top = parse(text.splitlines(keepends=True))
            changed = order(top)
        except LibertyError as error:
            print(f"lib order: FAIL {name}: {error}")
            return 2
        result = "".join(line for child in top.children
                         for line in (child.lines() if isinstance(child, Group) else [child]))
        if not any(isinstance(child, Group) and child.name() == "library" for child in top.children):
            print(f"lib order: FAIL {name}: no library group")
            return 2
        if sorted(result.splitlines()) != sorted(text.splitlines()):
            print(f"lib order: FAIL {name}: the lines changed, not only their order")
            return 2
        if arguments.check:
            if changed:
                print(f"lib order: FAIL {name}: {changed} pins out of the fixed order")
                status = 1
            else:
                print(f"lib order: PASS {name}: every pin in the fixed order")
        else:
            path.write_text(result)
            print(f"lib order: {name}: {changed} pins reordered")
    return status


if __name__ == "__main__":
    sys.exit(main())
