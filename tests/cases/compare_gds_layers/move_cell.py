#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

SITE_UM = 0.054

parser = argparse.ArgumentParser(description="Copy a GDS with one standard-cell instance of the top cell moved in x.")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="rinjani_pke")
parser.add_argument("--cell", default="NAND2x1_ASAP7_75t_L", help="master of the instance to move")
parser.add_argument("--sites", type=int, default=1, help="placement sites to move by, 0 for a plain copy")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
master = layout.cell(arguments.cell)
if top is None or master is None:
    sys.exit(f"{arguments.gds} has no cell {arguments.top if top is None else arguments.cell}")

# The lowest, then leftmost, instance is moved, so the case is the same on every run.
instances = [parent.child_inst() for parent in master.each_parent_inst() if parent.parent_cell_index() == top.cell_index()]
if not instances:
    sys.exit(f"{arguments.top} has no instance of {arguments.cell}")
instance = min(instances, key=lambda candidate: (candidate.trans.disp.y, candidate.trans.disp.x))
step = round(arguments.sites * SITE_UM / layout.dbu)
origin = instance.trans.disp
instance.transform(db.Trans(step, 0))
layout.write(arguments.output)
print(f"{arguments.cell} at ({origin.x * layout.dbu:.3f}, {origin.y * layout.dbu:.3f}) um moved by "
      f"{step * layout.dbu:.3f} um in x into {arguments.output}")
