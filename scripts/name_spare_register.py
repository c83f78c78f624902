#!/usr/bin/env python3
"""Copy a netlist with a used spare flop under the name that synthesis gives its register."""

import argparse
import re
import sys

from eco_netlist_change import read_netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spare", required=True, help="a file that names the spare flop")
    parser.add_argument("--synth", required=True, help="the synthesized netlist of the new RTL")
    parser.add_argument("--register", required=True, help="the register's RTL name")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    spare = open(arguments.spare).read().strip()
    if not re.fullmatch(r"spare_\d+_dff_\d", spare):
        sys.exit(f"{arguments.spare}: {spare!r} is not a spare flop")
    _, synthesized = read_netlist(arguments.synth)
    found = [name for name in synthesized if name == arguments.register or name.startswith(arguments.register + "$")]
    if len(found) != 1:
        sys.exit(f"{arguments.synth}: {len(found)} registers named {arguments.register}")

    _, instances = read_netlist(arguments.netlist)
    if found[0] in instances:
        sys.exit(f"{arguments.netlist}: {found[0]} is already taken")
    text = open(arguments.netlist).read()
    pattern = re.compile(r"^(\s*\w+\s+)%s(\s*\()" % re.escape(spare), re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"{arguments.netlist}: no single instance {spare}")
    text = pattern.sub(lambda match: f"{match.group(1)}\\{found[0]} {match.group(2)}", text)
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"{spare} named {found[0]}")


if __name__ == "__main__":
    main()
