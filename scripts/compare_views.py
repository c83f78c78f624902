#!/usr/bin/env python3
"""Compare two Liberty views of the block arc by arc, at the older view's table points."""

import argparse
import bisect
import re
import sys
from collections import defaultdict


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def read_view(path):
    """{(pin, related pin, timing type, table, occurrence): (index_1, index_2, values)}."""
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        indexes = [numbers(found) for found in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = indexes
    arcs = {}
    seen = defaultdict(int)
    for pin_match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        pin = pin_match.group(1)
        end = text.find('\n    pin("', pin_match.end())
        body = text[pin_match.end():end if end > 0 else len(text)]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", group, re.S):
                name, template, content = table.groups()
                values = numbers(",".join(re.findall(r'"([^"]*)"', content.split("values(")[-1])))
                indexes = [numbers(found) for found in re.findall(r'index_\d\("([^"]*)"\)', content)]
                if not indexes:
                    indexes = templates.get(template, [])
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational", name)
                seen[key] += 1
                arcs[key + (seen[key],)] = (indexes, values)
    if not arcs:
        sys.exit(f"{path}: no timing table read")
    return arcs


def lookup(indexes, values, point):
    """Bilinear interpolation, clamped to the table's edges."""
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        low, high = axis[position], axis[position + 1]
        weight = min(max((value - low) / (high - low), 0.0), 1.0) if high != low else 0.0
        return position, position + 1, weight
    if len(indexes) == 1:
        i0, i1, w = bracket(indexes[0], point[0])
        return values[i0] * (1 - w) + values[i1] * w
    columns = len(indexes[1])
    i0, i1, wi = bracket(indexes[0], point[0])
    j0, j1, wj = bracket(indexes[1], point[1])
    def at(i, j):
        return values[i * columns + j]
    return ((at(i0, j0) * (1 - wj) + at(i0, j1) * wj) * (1 - wi)
            + (at(i1, j0) * (1 - wj) + at(i1, j1) * wj) * wi)


def points(indexes):
    if len(indexes) == 1:
        return [(value,) for value in indexes[0]]
    if len(indexes) == 2:
        return [(first, second) for first in indexes[0] for second in indexes[1]]
    return [()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--tolerance-share", type=float, default=0.01)
    parser.add_argument("--list", type=int, default=20, help="arcs listed, largest change first")
    arguments = parser.parse_args()

    old = read_view(arguments.old)
    new = read_view(arguments.new)
    missing = sorted(set(old) ^ set(new))
    changes = []
    for key, (indexes, values) in old.items():
        if key not in new:
            continue
        new_indexes, new_values = new[key]
        if len(indexes) != len(new_indexes) or (indexes and len(values) != len(points(indexes))):
            sys.exit(f"{key}: tables of different shape")
        if not indexes:
            worst = (abs(new_values[0] - values[0]), values[0], new_values[0], ())
        else:
            worst = max((abs(lookup(new_indexes, new_values, point) - value), value,
                         lookup(new_indexes, new_values, point), point)
                        for point, value in zip(points(indexes), values))
        changes.append((worst[0], key, worst[1], worst[2], worst[3]))
    changes.sort(key=lambda change: -change[0])
    over = [change for change in changes
            if change[0] > arguments.tolerance_ps and change[0] > arguments.tolerance_share * abs(change[2])]

    buses = defaultdict(lambda: [0, 0.0])
    for size, key, *_ in over:
        bus = re.sub(r"\[\d+\]", "[*]", key[0]) + f" {key[2]} from {key[1]}"
        buses[bus][0] += 1
        buses[bus][1] = max(buses[bus][1], size)
    print(f"tables: {len(changes)} compared, {len(missing)} in one view only, "
          f"{len(over)} beyond {arguments.tolerance_ps:g} ps and {100 * arguments.tolerance_share:g}%")
    for bus, (count, size) in sorted(buses.items(), key=lambda item: -item[1][1]):
        print(f"  {size:6.2f} ps  {count:4d} tables  {bus}")
    for size, key, before, after, point in changes[:arguments.list]:
        print(f"{size:7.2f} ps  {key[0]} {key[3]} ({key[2]} from {key[1]}, #{key[4]}) "
              f"{before:.2f} -> {after:.2f} at {point}")
    for key in missing[:arguments.list]:
        print(f"only in {'the old' if key in old else 'the new'} view: {key}")


if __name__ == "__main__":
    main()
