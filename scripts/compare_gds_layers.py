#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LAYER CLASSES
# A metal-only release may change M1 to M9 and the vias V1 to V9, in any
# datatype. Every other layer counts as below M1 and must stay as it was: the
# front end (well, fin, Gate, Dummy, GCut, Active, Nselect, Pselect and the Vt
# implants), the middle of line (SDT, LISD, LIG and V0) and the marker layers
# (BOUNDARY, TEXT, SRAMDRC, die area). A layer that the kit does not list is
# below M1 as well, because it cannot be shown to be a metal mask.
METAL_STACK = re.compile(r"^(M[1-9]|V[1-9])$")


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        names[(int(source.group(1)), int(source.group(2)))] = " ".join(label.split())
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


def read_top(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    return layout, top


# Layers that carry a shape or a text anywhere below the top cell.
def used_layers(layout, top):
    used = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


parser = argparse.ArgumentParser(description="List the GDS layers that differ between two releases.")
parser.add_argument("--base", required=True, help="GDS of the earlier release")
parser.add_argument("--new", required=True, help="GDS of the later release")
parser.add_argument("--top", default="rinjani_pke")
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--output", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
arguments = parser.parse_args()
start = time.time()

# INPUTS
# A list left from an earlier run is removed first, so a run that stops on an
# error never leaves one behind.
if os.path.exists(arguments.output):
    os.remove(arguments.output)
try:
    names = read_layer_names(arguments.layers)
    base, base_top = read_top(arguments.base, arguments.top)
    new, new_top = read_top(arguments.new, arguments.top)
except Exception as error:
    print(f"compare_gds_layers: ERROR {error}", file=sys.stderr)
    sys.exit(2)
if abs(base.dbu - new.dbu) > 1e-12:
    print(f"compare_gds_layers: ERROR database units differ ({base.dbu} and {new.dbu} um)", file=sys.stderr)
    sys.exit(2)
read_seconds = time.time() - start

# FLAT XOR PER LAYER
# Both cell trees are flattened from the top one tile at a time, so no layer
# is ever held flat in full, and the tiles run on several threads. A polygon
# cut at a tile edge is joined again by the merge below.
base_layers = used_layers(base, base_top)
new_layers = used_layers(new, new_top)
if not base_layers or not new_layers:
    empty = arguments.base if not base_layers else arguments.new
    print(f"compare_gds_layers: ERROR {empty} holds no shape below {arguments.top}", file=sys.stderr)
    sys.exit(2)
keys = sorted(set(base_layers) | set(new_layers))
processor = db.TilingProcessor()
processor.threads = arguments.threads
processor.tile_size(arguments.tile, arguments.tile)
processor.dbu = base.dbu
results = {}
script = []
for number, key in enumerate(keys):
    processor.input(f"a{number}", base, base_top.cell_index(), base.layer(*key))
    processor.input(f"b{number}", new, new_top.cell_index(), new.layer(*key))
    results[key] = db.Region()
    processor.output(f"x{number}", results[key])
    script.append(f"_output(x{number}, _tile & (a{number} ^ b{number}), false)")
processor.queue("; ".join(script))
processor.execute("GDS layer comparison")

# REPORT
differing = []
for key in keys:
    region = results[key].merged()
    area = region.area() * base.dbu * base.dbu
    only = ""
    if key not in new_layers:
        only = " only in base"
    elif key not in base_layers:
        only = " only in new"
    if region.is_empty() and not only:
        continue
    name = names.get(key) or "unlisted"
    below = not METAL_STACK.match(name.split(" ")[0])
    differing.append((key, name, area, region.count(), only, below))

with open(arguments.output, "w") as report:
    for (layer, datatype), name, area, count, only, below in differing:
        level = "below M1" if below else "metal stack"
        number = f"{layer}/{datatype}"
        report.write(f"{name:<16} {number:<7} {area:12.4f} um2 {count:8d} polygons  {level}{only}\n")

failing = [f"{name} {layer}/{datatype}" for (layer, datatype), name, _, _, _, below in differing if below]
seconds = time.time() - start
print(f"compare_gds_layers: {len(differing)} of {len(keys)} layers differ, {len(failing)} below M1"
      f"{' (' + ', '.join(failing) + ')' if failing else ''}; read {read_seconds:.0f} s, total {seconds:.0f} s"
      f" on {arguments.threads} threads; list in {arguments.output}")
sys.exit(1 if failing else 0)
