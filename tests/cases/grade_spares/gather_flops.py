#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a layout with every spare flop moved onto the place of one.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--flop", default="spare_00_dff_0")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

layout = open(arguments.def_path).read()
place = re.compile(r"^(    - (spare_\d\d_dff_\d) \S+ \+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \) (\w+) ;$", flags=re.M)
anchor = [match for match in place.finditer(layout) if match.group(2) == arguments.flop]
if not anchor:
    sys.exit(f"no placed component {arguments.flop} in {arguments.def_path}")
x, y, orientation = re.search(r"\( (-?\d+) (-?\d+) \) (\w+) ;$", anchor[0].group(0)).groups()
layout, moved = place.subn(lambda match: f"{match.group(1)}( {x} {y} ) {orientation} ;", layout)
if moved < 2:
    sys.exit(f"only {moved} spare flops found in {arguments.def_path}")
open(arguments.output, "w").write(layout)
print(f"{moved} spare flops moved to ({int(x) / 1000:.3f}, {int(y) / 1000:.3f}) in {arguments.output}")
