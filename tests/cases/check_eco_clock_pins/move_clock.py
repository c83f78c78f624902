#!/usr/bin/env python3
"""Copy a netlist with one register moved onto the clock net of another."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--instance", required=True, help="register whose clock pin moves")
parser.add_argument("--clock-of", required=True, help="register whose clock net it takes")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()


def statement(name):
    match = re.search(r"(?<=\s)\\?" + re.escape(name) + r"\s*\(.*?\);", text, flags=re.S)
    if not match:
        sys.exit(f"no instance {name}")
    return match


target = statement(arguments.instance)
source = statement(arguments.clock_of)
clock = re.search(r"\.CLK\(([^)]*)\)", source.group(0)).group(1)
moved = re.sub(r"\.CLK\([^)]*\)", f".CLK({clock})", target.group(0))
if moved == target.group(0):
    sys.exit(f"{arguments.instance} is already on {clock}")
open(arguments.output, "w").write(text[:target.start()] + moved + text[target.end():])
print(f"{arguments.instance} moved onto {clock}")
