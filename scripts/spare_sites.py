#!/usr/bin/env python3
"""Find the fill cells that lie under released wires on the spares' layers.

A spare flop has shapes of its own on M1, V1 and M2, and a spare gate on M1
alone. Wherever a released wire already runs on those layers over a fill
cell, a spare put in its place would short or crowd it, and the router could
only clear that by moving the released wire. The layout stage keeps such fill
in place while it legalizes the spares.
"""

import argparse
import bisect
import collections
import re
import sys

MARGIN_UM = 0.036    # one track of clearance around each released shape


def read_tech(path):
    widths = {}
    vias = {}
    layer = via = None
    via_layer = None
    for line in open(path):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and via is None and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif words[0] == "END" and via is not None and len(words) == 2 and words[1] == via:
            via = None
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            vias[via].append((via_layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths, vias


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def released_shapes(text, units, widths, vias, layers):
    """Boxes of every regular wire, patch and via on the given layers."""
    begin = re.search(r"^NETS \d+ ;$", text, re.M).end()
    end = re.search(r"^END NETS$", text, re.M).start()
    shapes = []
    token = re.compile(r"(ROUTED|NEW)\s+(\w+)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|\b(VIA\w*|\w+_VIA\w*)\b|;")
    layer = None
    last = None
    for match in token.finditer(text, begin, end):
        if match.group(1):
            layer = match.group(2)
            last = None
        elif match.group(3) is not None:
            x = last[0] if match.group(3) == "*" else int(match.group(3))
            y = last[1] if match.group(4) == "*" else int(match.group(4))
            if last is not None and layer in layers:
                half = round(widths[layer] * units / 2)
                shapes.append((layer, min(x, last[0]) - half, min(y, last[1]) - half,
                               max(x, last[0]) + half, max(y, last[1]) + half))
            last = (x, y)
        elif match.group(5) is not None:
            if layer in layers and last is not None:
                dx1, dy1, dx2, dy2 = map(int, match.group(5, 6, 7, 8))
                shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
        elif match.group(9):
            if last is None or match.group(9) not in vias:
                continue
            for via_layer, x1, y1, x2, y2 in vias[match.group(9)]:
                if via_layer in layers:
                    shapes.append((via_layer, last[0] + round(x1 * units), last[1] + round(y1 * units),
                                   last[0] + round(x2 * units), last[1] + round(y2 * units)))
        else:
            layer = None
            last = None
    return shapes


def released_cover(text, units, widths, vias, rows, height):
    """Spans of each row under released shapes: on M1 and V1 for gates, and on M2 too for flops."""
    margin = round(MARGIN_UM * units)
    covered = {kind: collections.defaultdict(list) for kind in ("gates", "flops")}
    shapes = released_shapes(text, units, widths, vias, {"M1", "V1", "M2"})
    if not shapes:
        sys.exit("no released wire read")
    for layer, x1, y1, x2, y2 in shapes:
        first = bisect.bisect_right(rows, y1 - margin) - 1
        last = bisect.bisect_left(rows, y2 + margin)
        for index in range(max(first, 0), min(last, len(rows))):
            row = rows[index]
            if y2 + margin <= row or y1 - margin >= row + height:
                continue
            covered["flops"][row].append((x1 - margin, x2 + margin))
            if layer != "M2":
                covered["gates"][row].append((x1 - margin, x2 + margin))
    for kind in covered:
        for row, spans in covered[kind].items():
            spans.sort()
            merged = []
            for start, stop in spans:
                if merged and start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], stop)
                else:
                    merged.append([start, stop])
            covered[kind][row] = merged
    return covered, len(shapes)


def fill_cells(text, sizes, units):
    cells = []
    for match in re.finditer(r"^\s*- (\S+) ((?:FILLER|DECAP)\S*) .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M):
        x, y = int(match.group(3)), int(match.group(4))
        cells.append((match.group(1), x, y, x + round(sizes[match.group(2)][0] * units)))
    return cells


def read_layout(def_path, lef_paths):
    widths, vias = read_tech(lef_paths[0])
    sizes = read_sizes(lef_paths[1:])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if len(rows) < 2:
        sys.exit(f"{def_path}: no rows")
    height = rows[1] - rows[0]
    covered, count = released_cover(text, units, widths, vias, rows, height)
    return text, units, sizes, rows, height, covered, count


def under(covered, kind, x, y, right):
    spans = covered[kind].get(y, [])
    index = bisect.bisect_left(spans, [right, right]) - 1
    return index >= 0 and spans[index][1] > x


def flop_slots(def_path, lef_paths, flop):
    """Runs of fill clear of released shapes that hold a spare flop: start, end and row in um, and the flop's width."""
    text, units, sizes, rows, height, covered, _ = read_layout(def_path, lef_paths)
    width = round(sizes[flop][0] * units)
    runs = collections.defaultdict(list)
    for _, x, y, right in sorted(fill_cells(text, sizes, units), key=lambda cell: (cell[2], cell[1])):
        if under(covered, "flops", x, y, right):
            continue
        line = runs[y]
        if line and line[-1][1] == x:
            line[-1][1] = right
        else:
            line.append([x, right])
    slots = []
    for y, line in sorted(runs.items()):
        for start, stop in line:
            if stop - start >= width:
                slots.append((start / units, stop / units, y / units, width / units))
    return slots


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text, units, sizes, rows, height, covered, count = read_layout(arguments.def_file, arguments.lef)

    # FILL UNDER THEM
    counts = collections.Counter()
    with open(arguments.output, "w") as output:
        for name, x, y, right in fill_cells(text, sizes, units):
            counts["fill"] += 1
            for kind in ("gates", "flops"):
                if under(covered, kind, x, y, right):
                    output.write(f"{kind} {name}\n")
                    counts[kind] += 1
                    break
    print(f"spare sites: {count} released shapes on M1, V1 and M2; {counts['fill']} fill cells, "
          f"{counts['gates']} kept from every spare, {counts['flops']} more kept from the spare flops")


if __name__ == "__main__":
    main()
