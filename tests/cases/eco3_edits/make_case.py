#!/usr/bin/env python3
"""Write a damaged copy of the ECO 3 edit list that the edit session must refuse."""

import argparse
import os
import re
import sys


def first_fill(path):
    pattern = re.compile(r"^\s*- (\S+) (FILLER\S*|DECAP\S*) ")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                return match.group(1)
    sys.exit(f"{path}: no fill cell")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, choices=["fill", "move", "missing_net"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    edits = open(arguments.edits).read().splitlines()
    nets = open(arguments.nets).read().splitlines()
    first_net = edits[0].split()[1]
    if arguments.case == "fill":
        fill = first_fill(arguments.def_file)
        edits.append(f"connect {fill} A {first_net}")
        expect = f"{fill} is a"
    elif arguments.case == "move":
        edits.append("move spare_00_buf 10.0 20.0")
        expect = "unread line: move spare_00_buf"
    else:
        nets = [net for net in nets if net != first_net]
        expect = "nets touched"

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "edits.txt"), "w") as channel:
        channel.write("\n".join(edits) + "\n")
    with open(os.path.join(arguments.output, "nets.txt"), "w") as channel:
        channel.write("\n".join(nets) + "\n")
    with open(os.path.join(arguments.output, "expect.txt"), "w") as channel:
        channel.write(expect + "\n")


if __name__ == "__main__":
    main()
