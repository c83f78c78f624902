#!/usr/bin/env python3
"""Boxes of the spare cells that the router found no access to or left a violation beside."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_sites import read_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--log", required=True, help="the routing session's log")
    parser.add_argument("--drc", nargs="*", default=[], help="the router's reports of violations left")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = read_sizes(arguments.lef)
    cells = {}
    for match in re.finditer(r"^\s*- (spare_\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units), height)

    # PINS WITHOUT ACCESS
    blocked = set()
    others = set()
    for line in open(arguments.log):
        for instance in re.findall(r"No access point for (\S+)/\S+", line):
            (blocked if instance.startswith("spare_") else others).add(instance)
    if others:
        sys.exit(f"released pins without access: {sorted(others)[:5]}")

    # VIOLATIONS BESIDE SPARES
    # A violation names the spare or its tie net. For a tie net, the module's
    # cells within a micron of the violation are taken.
    reach = units
    for path in arguments.drc:
        report = open(path).read()
        for sources, box in re.findall(r"srcs: (.*)\n\s*bbox = (\([^)]*\) - \([^)]*\))", report):
            x1, y1, x2, y2 = (round(float(value) * units) for value in re.findall(r"-?[\d.]+", box))
            names = re.findall(r"(?:inst|net):(\S+)", sources)
            spares = {name for name in names if name in cells}
            for net in (name for name in names if re.match(r"spare_\d+_tie_lo$", name)):
                module = net[:len("spare_00_")]
                spares |= {name for name, (left, bottom, right, top, _) in cells.items()
                           if name.startswith(module) and left - reach < x2 and right + reach > x1
                           and bottom - reach < y2 and top + reach > y1}
            if not spares:
                sys.exit(f"{path}: a violation away from every spare: {sources.strip()}")
            blocked |= spares
    if not blocked:
        sys.exit(f"{arguments.log}: no spare without access or beside a violation is named")

    found = 0
    for name in sorted(blocked):
        if name not in cells:
            continue
        x, y, right, top, height = cells[name]
        # The wires that shut a pin in usually run along its row, so the box
        # takes in the rows above and below.
        grow_x, grow_y = round(0.5 * units), round(height * units)
        print(max(x - grow_x, 0), max(y - grow_y, 0), right + grow_x, top + grow_y)
        found += 1
    if found != len(blocked):
        sys.exit(f"{len(blocked) - found} of the named spares are not placed in {arguments.def_file}")
    print(f"{found} spare cells without pin access or beside a violation", file=sys.stderr)


if __name__ == "__main__":
    main()
