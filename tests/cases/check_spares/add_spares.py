#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import spare_rules  # noqa: E402
from spare_rules import MODULE_CELLS, tie_net  # noqa: E402
from eco_netlist_change import read_netlist  # noqa: E402

# Cells go in two rows around the planned centre, on the site grid but over
# whatever fill or logic is there. The copy is a test input only and is never
# legal.
parser = argparse.ArgumentParser(description="Copy a layout with spare modules added at their planned centres.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--output-dir", required=True)
arguments = parser.parse_args()

masters, row_height = spare_rules.read_lef(arguments.lef)
site_width = 0.054

# PLAN
centres = {}
leaves = []
for line in open(arguments.plan):
    words = line.split()
    if words[:1] == ["module"]:
        centres[int(words[1])] = (float(words[2]), float(words[3]))
    elif words[:1] == ["leaf"]:
        leaves.append(words[1])
    elif words:
        sys.exit(f"{arguments.plan}: cannot read: {line.strip()}")
if not centres or not leaves:
    sys.exit(f"{arguments.plan}: no modules or no leaves")

# ROWS AND LEAF REGISTERS
rows = {}
positions = {}
section = None
for line in open(arguments.def_path):
    if line.startswith("ROW "):
        words = line.split()
        rows[round(int(words[4]) / 1000, 3)] = words[5]
    elif line.startswith("COMPONENTS"):
        section = "COMPONENTS"
    elif line.startswith("END COMPONENTS"):
        break
    elif section:
        match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            positions[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
row_ys = sorted(rows)

_, instances = read_netlist(arguments.netlist)
leaf_of = {spare_rules.unescape(leaf): leaf for leaf in leaves}
taps = []
for name, (master, pins) in instances.items():
    clock = pins.get("CLK")
    if clock in leaf_of and name in positions:
        taps.append((positions[name], clock))


def nearest_leaf(x, y):
    return min(taps, key=lambda tap: (tap[0][0] - x) ** 2 + (tap[0][1] - y) ** 2)[1]


# MODULES
cells = []
for module, (x, y) in sorted(centres.items()):
    below = max(y_row for y_row in row_ys if y_row <= y - row_height / 2) if y - row_height / 2 >= row_ys[0] else row_ys[0]
    kinds = list(MODULE_CELLS)
    halves = (kinds[:8], kinds[8:])
    clock = nearest_leaf(x, y)
    for half, row_y in zip(halves, (below, row_ys[min(len(row_ys) - 1, row_ys.index(below) + 1)])):
        width = sum(masters[MODULE_CELLS[kind]].width for kind in half)
        cursor = math.floor((x - width / 2) / site_width) * site_width
        for kind in half:
            master = MODULE_CELLS[kind]
            tie = tie_net(module)
            if kind == "tie":
                pins = {"L": tie}
            else:
                pins = {pin: tie for pin, direction in masters[master].pins.items()
                        if direction == "INPUT" and pin != "CLK"}
                if "CLK" in masters[master].pins:
                    pins["CLK"] = clock
            cells.append((f"spare_{module:02d}_{kind}", master, pins, cursor, row_y, rows[row_y]))
            cursor += masters[master].width

# NETLIST
text = open(arguments.netlist).read()
first_wire = re.search(r"^ wire ", text, re.M).start()
wires = "".join(f" wire {tie_net(module)};\n" for module in sorted(centres))
statements = "".join(f" {master} {name} (" + ",\n    ".join(f".{pin}({net})" for pin, net in sorted(pins.items())) + ");\n"
                     for name, master, pins, *_ in cells)
end = text.rindex("endmodule")
os.makedirs(arguments.output_dir, exist_ok=True)
with open(os.path.join(arguments.output_dir, "final.v"), "w") as output:
    output.write(text[:first_wire] + wires + text[first_wire:end] + statements + text[end:])

# DEF
clock_pins = {}
tie_pins = {}
for name, master, pins, *_ in cells:
    for pin, net in pins.items():
        if net in leaf_of:
            clock_pins.setdefault(leaf_of[net], []).append(f"( {name} {pin} )")
        else:
            tie_pins.setdefault(net, []).append(f"( {name} {pin} )")
section = None
with open(os.path.join(arguments.output_dir, "final.def"), "w") as output:
    for line in open(arguments.def_path):
        header = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
        if header:
            section = header.group(1)
            extra = len(cells) if section == "COMPONENTS" else len(tie_pins)
            line = f"{section} {int(header.group(2)) + extra} ;\n"
        elif line.startswith("END COMPONENTS"):
            for name, master, _, x, y, orientation in cells:
                output.write(f"    - {name} {master} + SOURCE NETLIST + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orientation} ;\n")
            section = None
        elif line.startswith("END NETS"):
            for net, connections in sorted(tie_pins.items()):
                output.write(f"    - {net} {' '.join(connections)} + USE SIGNAL ;\n")
            section = None
        elif section == "NETS" and line.startswith("    - "):
            net = line.split()[1]
            if net in clock_pins:
                start = line.index(net) + len(net)
                line = line[:start] + " " + " ".join(clock_pins[net]) + line[start:]
        output.write(line)
print(f"{len(cells)} spare cells in {len(centres)} modules added to {arguments.output_dir}")
