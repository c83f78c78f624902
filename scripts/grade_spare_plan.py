#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_rules  # noqa: E402
from spare_plan import Sites, assign, seed_centres, weighted_centres  # noqa: E402
from spare_rules import box_centre, cell_box  # noqa: E402


TRACED_PORTS = ("chain_", "ts_", spare_rules.SOUTH_PATTERN)


def without_scan_assigns(path):
    """A copy of the netlist without its port assigns, which the netlist reader
    refuses. Before port buffering the scan outputs are assigns, and they play
    no part in the plan, but an assign on a traced port would hide its
    registers, so it stops the plan."""
    text = open(path).read()
    assigns = re.findall(r"^\s*assign\s+(\\?\S+)\s*=.*?;\s*$", text, flags=re.M)
    traced = [port for port in assigns if port.lstrip("\\").startswith(TRACED_PORTS)]
    if traced:
        sys.exit(f"{path}: assigns on traced ports: {', '.join(traced[:5])}")
    if not assigns:
        return path
    copy = os.path.splitext(path)[0] + "_without_assigns.v"
    with open(copy, "w") as output:
        output.write(re.sub(r"^\s*assign\s+.*?;\s*\n", "", text, flags=re.M))
    print(f"netlist: {len(assigns)} port assigns left out of the plan's copy")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Place the grade's spare cell modules over its globally placed registers.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--modules", type=int, default=88)
    parser.add_argument("--reach", type=float, default=20.0, help="um from any core-clock register to its nearest spare flop")
    parser.add_argument("--margin", type=float, default=2.0, help="um of the reach kept for legalization and repair moves")
    parser.add_argument("--clearance", type=float, default=4.0, help="um from a centre to any excluded zone")
    parser.add_argument("--row-slack-x", type=float, default=3.0,
                        help="um added to each end of a port register row's span")
    parser.add_argument("--row-slack-rows", type=int, default=3,
                        help="rows added above and below a port register row")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    masters, layout, design, settings, sides, zones, permitted, refused = spare_rules.load_all(
        arguments.def_path, without_scan_assigns(arguments.netlist), arguments.lef, arguments.settings)

    # REGISTERS
    registers = [name for name in spare_rules.core_clock_registers(design) if name in layout.components]
    if not registers:
        sys.exit("no core-clock register is placed")
    points = [box_centre(cell_box(layout, masters, name)) for name in registers]

    # ZONES AT GLOBAL PLACEMENT
    # The zones are those of the final layout, judged ahead of legalization.
    # Before port buffering the spectrum ports feed their logic directly, so
    # the south strip is taken as the reach within which the flow puts their
    # buffers. Port registers are not on rows yet, so each goes to its nearest
    # row and the row's span is grown by the slack of legalization.
    row_height = layout.row_height
    row_ys = sorted({row[1] for row in layout.rows})
    core_south = row_ys[0]
    core_west = min(row[0] for row in layout.rows)
    core_east = max(row[2] for row in layout.rows)
    clearance = arguments.clearance
    planned = []
    for kind, label, box in zones:
        if kind in ("halo", "blockage"):
            planned.append((kind, label, (box[0] - clearance, box[1] - clearance,
                                          box[2] + clearance, box[3] + clearance)))
    south_top = core_south + math.ceil(settings["pin_buffer_reach"] / row_height) * row_height
    planned.append(("south", "south strip", (core_west, core_south, core_east, south_top + clearance)))
    spans = {}
    for side, names in sorted(sides.items()):
        for name in names:
            if name not in layout.components:
                continue
            box = cell_box(layout, masters, name)
            row = min(row_ys, key=lambda y: abs(y - box[1]))
            low, high = spans.get((side, row), (box[0], box[2]))
            spans[(side, row)] = (min(low, box[0]), max(high, box[2]))
    for (side, row), (low, high) in sorted(spans.items()):
        planned.append((side, f"{side} port register row at y {row:.3f}",
                        (low - arguments.row_slack_x, row - arguments.row_slack_rows * row_height,
                         high + arguments.row_slack_x, row + (1 + arguments.row_slack_rows) * row_height)))

    # PERMITTED CENTRES
    # Global placement leaves no fill, and the spares are legalized along with
    # every other cell, so a centre needs only a row outside the grown zones.
    sites = Sites(layout, masters, planned, 0.0, 3.0, 0.0)
    if not sites.permitted:
        sys.exit("no permitted module centre")

    unreachable = []
    for name, (x, y) in zip(registers, points):
        point, distance = sites.nearest(x, y, arguments.reach + 1)
        if distance > arguments.reach:
            unreachable.append((name, x, y, distance))

    # LLOYD ITERATIONS
    generator = random.Random(arguments.seed)
    centres = seed_centres(points, arguments.modules, generator, sites)
    weights = [1.0] * len(points)
    for _ in range(60):
        nearest, distances = assign(points, centres)
        moved = weighted_centres(points, weights, nearest, centres, sites)
        if moved == centres:
            break
        centres = moved

    # REACH REPAIR
    # Registers beyond the planned reach gain weight until their cluster's
    # centre comes to them. The flops stand at the centre, so the planned
    # reach is the flops' reach less the margin.
    target = arguments.reach - arguments.margin
    hopeless = {name for name, *_ in unreachable}
    best = (max(distances), centres)
    for _ in range(400):
        nearest, distances = assign(points, centres)
        worst = max(distance for name, distance in zip(registers, distances) if name not in hopeless)
        if worst < best[0]:
            best = (worst, centres)
        far = [index for index, distance in enumerate(distances)
               if distance > target and registers[index] not in hopeless]
        if not far:
            break
        for index in far:
            weights[index] *= 1.5
        centres = weighted_centres(points, weights, nearest, centres, sites)
    nearest, distances = assign(points, centres)
    if max(distances) > best[0]:
        centres = best[1]
        nearest, distances = assign(points, centres)

    # PLAN
    order = sorted(range(len(centres)), key=lambda index: (round(centres[index][0] / 20), centres[index][1]))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.plan)), exist_ok=True)
    with open(arguments.plan, "w") as plan:
        for number, index in enumerate(order):
            x, y = centres[index]
            plan.write(f"module {number:02d} {x:.3f} {y:.3f}\n")

    # REPORT
    worst = max(range(len(points)), key=lambda index: distances[index])
    regions = Counter()
    for index in range(len(centres)):
        members = Counter(spare_rules.region(registers[i]) for i, n in enumerate(nearest) if n == index)
        regions[members.most_common(1)[0][0] if members else "none"] += 1
    print(f"registers: {len(registers)} on core_clk, gated or not")
    print(f"distance to nearest centre: largest {distances[worst]:.2f} um ({registers[worst]}), "
          f"mean {sum(distances) / len(distances):.2f} um, over {target:g} um: "
          f"{sum(distance > target for distance in distances)}, over {arguments.reach:g} um: "
          f"{sum(distance > arguments.reach for distance in distances)}")
    print(f"permitted centres: {sites.permitted} grid points of {sites.pitch:g} um")
    print("modules per region: " + ", ".join(f"{name} {count}" for name, count in sorted(regions.items())))
    counts = Counter(kind for kind, _, _ in planned)
    print("zones: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    print(f"port registers: west {len(sides['west'])}, east {len(sides['east'])}")
    unreachable.sort(key=lambda entry: -entry[3])
    print(f"unreachable: {len(unreachable)} registers have no permitted centre within {arguments.reach:g} um")
    for name, x, y, distance in unreachable[:5]:
        print(f"  {name} at ({x:.2f}, {y:.2f}): nearest permitted centre {distance:.2f} um")
    print(f"plan: {arguments.plan}")
    sys.exit(1 if distances[worst] > arguments.reach or len(centres) != arguments.modules else 0)


if __name__ == "__main__":
    main()
