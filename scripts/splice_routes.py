#!/usr/bin/env python3
"""Copy routes of named nets from one DEF into another of the same netlist."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^    - (\S+) (.*?;)\n", re.M | re.S)


def nets_section(text, path):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"{path}: no NETS section")
    return start.end(), end.start()


def statements(text, path):
    begin, end = nets_section(text, path)
    found = {}
    for match in STATEMENT.finditer(text, begin, end):
        found[match.group(1)] = match
    return found


def connections(statement):
    return statement.split("+ ROUTED")[0].split("+ USE")[0].split()


def layers(statement):
    return set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="the DEF that takes the routes")
    parser.add_argument("--routed", nargs=2, action="append", required=True, metavar=("DEF", "NETS"),
                        help="a DEF that holds routes, and a file that names its nets to copy, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    placed_text = open(arguments.placed).read()
    placed = statements(placed_text, arguments.placed)
    names = []
    routed = {}
    groups = []
    for routed_def, nets_file in arguments.routed:
        group = [line.strip() for line in open(nets_file) if line.strip()]
        if not group:
            sys.exit(f"{nets_file}: no net named")
        found = statements(open(routed_def).read(), routed_def)
        routed.update({name: found[name] for name in group if name in found})
        names += group
        groups.append((nets_file, group))

    pieces = []
    last = 0
    problems = []
    used = {}
    for name in names:
        if name not in placed or name not in routed:
            problems.append(f"{name} is missing from {'the placed' if name not in placed else 'the routed'} DEF")
            continue
        before, after = placed[name].group(2), routed[name].group(2)
        if connections(before) != connections(after):
            problems.append(f"{name} connects to other pins in the routed DEF")
        if "+ ROUTED" not in after:
            problems.append(f"{name} has no route in the routed DEF")
        if "+ ROUTED" in before:
            problems.append(f"{name} is already routed in the placed DEF")
        used[name] = sorted(layers(after), key=lambda layer: int(layer[1:]))
    if problems:
        print("\n".join(problems))
        sys.exit(f"{len(problems)} problems, nothing written")

    for match in sorted((placed[name] for name in names), key=lambda match: match.start()):
        pieces.append(placed_text[last:match.start()])
        pieces.append(routed[match.group(1)].group(0))
        last = match.end()
    pieces.append(placed_text[last:])
    with open(arguments.output, "w") as output:
        output.write("".join(pieces))

    for nets_file, group in groups:
        top = max((int(layer[1:]) for name in group for layer in used[name]), default=0)
        print(f"splice: {len(group)} nets of {nets_file} copied, highest layer M{top}")


if __name__ == "__main__":
    main()
