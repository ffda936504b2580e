"""Bad copy of a Liberty model: the first two timing groups of one pin swapped

make check-lib-order-fault feeds the copy to flow/lib_order.py --check, which
must find that pin out of order. Stops with exit status 2 if the pin or its
second timing group is not found.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from lib_order import Group, LibertyError, parse  # noqa: E402


def find(group, pin):
    """The pin() group named pin below group"""
    for child in group.children:
        if isinstance(child, Group):
            if child.name() == "pin" and child.header.split("(")[1].split(")")[0].strip('"') == pin:
                return child
            found = find(child, pin)
            if found:
                return found
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    try:
        top = parse(Path(arguments.source).read_text().splitlines(keepends=True))
    except (OSError, LibertyError) as error:
        print(f"lib swap: FAIL {arguments.source}: {error}")
        return 2
    pin = find(top, arguments.pin)
    if pin is None:
        print(f"lib swap: FAIL pin {arguments.pin} not found")
        return 2
    places = [index for index, child in enumerate(pin.children)
              if isinstance(child, Group) and child.name() == "timing"]
    if len(places) < 2:
        print(f"lib swap: FAIL pin {arguments.pin} has {len(places)} timing groups")
        return 2
    first, second = places[:2]
    pin.children[first], pin.children[second] = pin.children[second], pin.children[first]
    text = "".join(line for child in top.children
                   for line in (child.lines() if isinstance(child, Group) else [child]))
    Path(arguments.target).write_text(text)
    print(f"lib swap: {arguments.target}: timing groups of {arguments.pin} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
