#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from bisect import bisect_right
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_rules  # noqa: E402
import spare_sites  # noqa: E402
from spare_rules import MODULE_CELLS, box_centre, cell_box  # noqa: E402

FILL_PREFIXES = ("FILLER", "DECAP")


class Sites:
    """Module centres that the layout stage can build on, on a grid of one row pitch."""

    def __init__(self, layout, masters, zones, clearance, search_half, need):
        self.pitch = layout.row_height
        self.west = min(row[0] for row in layout.rows)
        self.east = max(row[2] for row in layout.rows)
        self.row_ys = sorted({round(row[1], 4) for row in layout.rows})
        self.columns = int((self.east - self.west) / self.pitch)
        self.free = []

        # ROW COVERAGE
        for y in self.row_ys:
            line = bytearray(self.columns)
            for x_low, y_low, x_high in layout.rows:
                if round(y_low, 4) != y:
                    continue
                first = max(0, math.ceil((x_low - self.west) / self.pitch - 0.5))
                last = min(self.columns, math.floor((x_high - self.west) / self.pitch - 0.5) + 1)
                line[first:last] = b"\x01" * max(0, last - first)
            self.free.append(line)

        # ZONES WITH CLEARANCE
        for _, _, box in zones:
            for row, y in enumerate(self.row_ys):
                centre = y + self.pitch / 2
                if centre < box[1] - clearance or centre > box[3] + clearance:
                    continue
                first = max(0, math.ceil((box[0] - clearance - self.west) / self.pitch - 0.5))
                last = min(self.columns, math.floor((box[2] + clearance - self.west) / self.pitch - 0.5) + 1)
                if last > first:
                    self.free[row][first:last] = bytes(last - first)

        # FREE SITES NEARBY
        # A centre also needs fill sites outside the zones close by, since the
        # spares replace fill. The sums run over one-micron bins.
        bins_x = int(self.east) + 2
        bins_y = int(self.row_ys[-1]) + 2
        area = [[0.0] * (bins_x + 1) for _ in range(bins_y + 1)]
        for name, (master, *_rest) in layout.components.items():
            if not master.startswith(FILL_PREFIXES):
                continue
            box = cell_box(layout, masters, name)
            if box is None:
                continue
            x, y = box_centre(box)
            row, column = self.index(x, y)
            if not self.free[row][column]:
                continue
            area[int(y) + 1][int(x) + 1] += (box[2] - box[0]) * (box[3] - box[1])
        self.prefix = self.running_sums(area)
        self.permitted = 0
        for row, y in enumerate(self.row_ys):
            line = self.free[row]
            for column in range(self.columns):
                if not line[column]:
                    continue
                x, y_centre = self.point(row, column)
                if self.box_sum(self.prefix, x, y_centre, search_half) < need:
                    line[column] = 0
                else:
                    self.permitted += 1

    @staticmethod
    def running_sums(grid):
        for j in range(1, len(grid)):
            running = 0.0
            for i in range(1, len(grid[0])):
                running += grid[j][i]
                grid[j][i] = running + grid[j - 1][i]
        return grid

    @staticmethod
    def box_sum(prefix, x, y, half):
        high_x = min(len(prefix[0]) - 1, max(0, int(x + half) + 1))
        low_x = min(len(prefix[0]) - 1, max(0, int(x - half)))
        high_y = min(len(prefix) - 1, max(0, int(y + half) + 1))
        low_y = min(len(prefix) - 1, max(0, int(y - half)))
        return prefix[high_y][high_x] - prefix[low_y][high_x] - prefix[high_y][low_x] + prefix[low_y][low_x]

    def point(self, row, column):
        return (self.west + (column + 0.5) * self.pitch, self.row_ys[row] + self.pitch / 2)

    def index(self, x, y):
        row = min(len(self.row_ys) - 1, max(0, bisect_right(self.row_ys, y) - 1))
        column = min(self.columns - 1, max(0, int((x - self.west) / self.pitch)))
        return row, column

    def nearest(self, x, y, limit=None):
        """Nearest permitted centre to (x, y) and its distance, searched in rings."""
        row, column = self.index(x, y)
        best = None
        best_distance = math.inf
        radius = 0
        rings = max(len(self.row_ys), self.columns)
        while radius <= rings:
            if (radius - 1) * self.pitch > best_distance or (limit is not None and (radius - 1) * self.pitch > limit):
                break
            for r in range(row - radius, row + radius + 1):
                if r < 0 or r >= len(self.row_ys):
                    continue
                line = self.free[r]
                if abs(r - row) == radius:
                    columns = range(max(0, column - radius), min(self.columns, column + radius + 1))
                else:
                    columns = [c for c in (column - radius, column + radius) if 0 <= c < self.columns]
                for c in columns:
                    if not line[c]:
                        continue
                    px, py = self.point(r, c)
                    distance = math.hypot(px - x, py - y)
                    if distance < best_distance:
                        best, best_distance = (px, py), distance
            radius += 1
        return best, best_distance


def assign(points, centres):
    nearest = []
    distances = []
    for x, y in points:
        best = 0
        best_square = math.inf
        for index, (cx, cy) in enumerate(centres):
            square = (x - cx) * (x - cx) + (y - cy) * (y - cy)
            if square < best_square:
                best, best_square = index, square
        nearest.append(best)
        distances.append(math.sqrt(best_square))
    return nearest, distances


def weighted_centres(points, weights, nearest, centres, sites):
    sums = [[0.0, 0.0, 0.0] for _ in centres]
    for (x, y), weight, index in zip(points, weights, nearest):
        total = sums[index]
        total[0] += weight * x
        total[1] += weight * y
        total[2] += weight
    moved = []
    for index, (sum_x, sum_y, weight) in enumerate(sums):
        if weight == 0:
            moved.append(centres[index])
            continue
        target = (sum_x / weight, sum_y / weight)
        point, _ = sites.nearest(*target)
        moved.append(point)
    return moved


def seed_centres(points, count, generator, sites):
    """k-means++ seeding from a fixed generator."""
    centres = [points[generator.randrange(len(points))]]
    squares = [math.inf] * len(points)
    while len(centres) < count:
        cx, cy = centres[-1]
        total = 0.0
        for index, (x, y) in enumerate(points):
            square = (x - cx) ** 2 + (y - cy) ** 2
            if square < squares[index]:
                squares[index] = square
            total += squares[index]
        pick = generator.random() * total
        running = 0.0
        for index, square in enumerate(squares):
            running += square
            if running >= pick:
                break
        centres.append(points[index])
    return [sites.nearest(x, y)[0] for x, y in centres]


def main():
    parser = argparse.ArgumentParser(description="Place the spare cell modules of the block over its registers.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--modules", type=int, default=88)
    parser.add_argument("--reach", type=float, default=20.0, help="um from any core-clock register to its nearest module")
    parser.add_argument("--margin", type=float, default=2.0, help="um of the reach kept for the layout stage's placement")
    parser.add_argument("--clearance", type=float, default=4.0, help="um from a centre to any excluded zone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    masters, layout, design, settings, sides, zones, permitted, refused = spare_rules.load_all(
        arguments.def_path, arguments.netlist, arguments.lef, arguments.settings)

    # REGISTERS
    registers = [name for name in spare_rules.core_clock_registers(design) if name in layout.components]
    if not registers:
        sys.exit("no core-clock register is placed")
    points = [box_centre(cell_box(layout, masters, name)) for name in registers]

    # PERMITTED CENTRES
    # A module is about 8 um of row, 5.4 um wide when built on two rows, so a
    # centre keeps 4 um from every zone. The fill sites within 3 um of a
    # centre, outside the zones, must hold the module twice over.
    module_area = sum(masters[master].width * masters[master].height for master in MODULE_CELLS.values())
    sites = Sites(layout, masters, zones, arguments.clearance, 3.0, 2 * module_area)
    if not sites.permitted:
        sys.exit("no permitted module centre")

    # UNREACHABLE REGISTERS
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
    # Registers beyond the reach, less a margin for legalization, gain weight
    # until their cluster's centre comes to them. Registers that no permitted
    # centre can reach are left out, so they cannot pull a centre across a zone.
    target = arguments.reach - arguments.margin
    hopeless = {name for name, *_ in unreachable}
    for _ in range(200):
        nearest, distances = assign(points, centres)
        far = [index for index, distance in enumerate(distances)
               if distance > target and registers[index] not in hopeless]
        if not far:
            break
        for index in far:
            weights[index] *= 1.5
        centres = weighted_centres(points, weights, nearest, centres, sites)
    nearest, distances = assign(points, centres)

    # FLOP PLACES
    # A spare flop has M2 shapes across its whole height, so it needs fill
    # clear of released M2, which is far scarcer than fill clear of M1. Each
    # module takes the places left that are nearest to its centre and to a
    # permitted leaf together, and its gates then gather around the centre.
    order = sorted(range(len(centres)), key=lambda index: (round(centres[index][0] / 20), centres[index][1]))
    flop_kinds = [kind for kind in MODULE_CELLS if MODULE_CELLS[kind] == MODULE_CELLS["dff_0"]]
    places = []
    row_height = layout.row_height
    for start, stop, y, width in spare_sites.flop_slots(arguments.def_path, arguments.lef, MODULE_CELLS["dff_0"]):
        for count in range(int((stop - start + 1e-6) // width)):
            x = start + count * width
            if not any(x < box[2] and x + width > box[0] and y < box[3] and y + row_height > box[1]
                       for _, _, box in zones):
                places.append((x, y))
    if len(places) < len(flop_kinds) * len(centres):
        sys.exit(f"only {len(places)} places clear of released M2 for the spare flops")
    # A flop's clock wire runs to its leaf on M2 and M3, whose resistance
    # slows the edge at the flop, so a place is also judged by its distance
    # to the nearest register on a permitted leaf.
    bucket = 5.0
    sinks = defaultdict(list)
    for net in permitted:
        for name, pin in design.loads[net]:
            if pin == "CLK" and name in layout.components:
                x, y = box_centre(cell_box(layout, masters, name))
                sinks[(int(x // bucket), int(y // bucket))].append((x, y))

    def leaf_distance(x, y):
        column, row = int(x // bucket), int(y // bucket)
        best = math.inf
        for ring in range(0, 80):
            if (ring - 1) * bucket > best:
                break
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for sx, sy in sinks.get((i, j), ()):
                        best = min(best, abs(sx - x) + abs(sy - y))
        return best

    to_leaf = [leaf_distance(x + 0.675, y + 0.135) for x, y in places]
    taken = set()
    flops = {}
    for index in order:
        cx, cy = centres[index]
        ranked = sorted(range(len(places)), key=lambda place: math.hypot(places[place][0] - cx, places[place][1] - cy)
                        + to_leaf[place])
        chosen = [place for place in ranked if place not in taken][:len(flop_kinds)]
        taken.update(chosen)
        flops[index] = chosen

    leaf_wire = sorted(to_leaf[place] for chosen in flops.values() for place in chosen)
    flops = {index: [places[place] for place in chosen] for index, chosen in flops.items()}

    # PLAN
    leaves = []
    for net in sorted(permitted):
        written = spare_rules.def_net_name(layout, net)
        if written is None:
            sys.exit(f"leaf {net} is not in the DEF")
        leaves.append(written)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.plan)), exist_ok=True)
    with open(arguments.plan, "w") as plan:
        for number, index in enumerate(order):
            x, y = centres[index]
            plan.write(f"module {number:02d} {x:.3f} {y:.3f}\n")
            for kind, (flop_x, flop_y) in zip(flop_kinds, flops[index]):
                plan.write(f"flop {number:02d} {kind} {flop_x:.3f} {flop_y:.3f}\n")
        for net in leaves:
            plan.write(f"leaf {net}\n")
        for kind, _, box in zones:
            plan.write(f"zone {kind} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")

    # REPORT
    worst = max(range(len(points)), key=lambda index: distances[index])
    regions = Counter()
    for index in range(len(centres)):
        members = Counter(spare_rules.region(registers[i]) for i, n in enumerate(nearest) if n == index)
        regions[members.most_common(1)[0][0] if members else "none"] += 1
    print(f"registers: {len(registers)} on core_clk, gated or not")
    print(f"distance to nearest module: largest {distances[worst]:.2f} um ({registers[worst]}), "
          f"mean {sum(distances) / len(distances):.2f} um, aimed at {target:g} um, over {arguments.reach:g} um: "
          f"{sum(distance > arguments.reach for distance in distances)}")
    print(f"permitted centres: {sites.permitted} grid points of {sites.pitch:g} um")
    spread = sorted(math.hypot(x - centres[index][0], y - centres[index][1])
                    for index in flops for x, y in flops[index])
    print(f"flops from their module's centre: median {spread[len(spread) // 2]:.2f} um, "
          f"largest {spread[-1]:.2f} um, {len(places)} places clear of released M2 outside the zones")
    spots = [spot for chosen in flops.values() for spot in chosen]
    flop_distances = [min(math.hypot(x - fx, y - fy) for fx, fy in spots) for x, y in points]
    print(f"flops to the nearest register on a permitted leaf: median {leaf_wire[len(leaf_wire) // 2]:.2f} um, "
          f"largest {leaf_wire[-1]:.2f} um, along x and y")
    print(f"distance to nearest spare flop: largest {max(flop_distances):.2f} um, over {arguments.reach:g} um: "
          f"{sum(distance > arguments.reach for distance in flop_distances)}")
    print("modules per region: " + ", ".join(f"{name} {count}" for name, count in sorted(regions.items())))
    for kind in ("halo", "blockage", "south", "west", "east"):
        boxes = [box for zone_kind, _, box in zones if zone_kind == kind]
        if not boxes:
            print(f"zone {kind}: none")
            continue
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        print(f"zone {kind}: {len(boxes)} boxes, {area:.1f} um2, x {min(b[0] for b in boxes):.3f} to "
              f"{max(b[2] for b in boxes):.3f}, y {min(b[1] for b in boxes):.3f} to {max(b[3] for b in boxes):.3f}")
    print(f"port registers: west {len(sides['west'])}, east {len(sides['east'])}")
    print(f"leaves: {len(leaves)} permitted of {len(leaves) + len(refused)} register clock nets")
    reasons = Counter(reason for net_reasons in refused.values() for reason in net_reasons)
    for reason in spare_rules.REFUSALS:
        print(f"refused: {reasons[reason]} nets, {reason}")
    unreachable.sort(key=lambda entry: -entry[3])
    print(f"unreachable: {len(unreachable)} registers have no permitted centre within {arguments.reach:g} um")
    for name, x, y, distance in unreachable[:5]:
        print(f"  {name} at ({x:.2f}, {y:.2f}): nearest permitted centre {distance:.2f} um")
    print(f"plan: {arguments.plan}")
    sys.exit(1 if distances[worst] > arguments.reach else 0)


if __name__ == "__main__":
    main()
