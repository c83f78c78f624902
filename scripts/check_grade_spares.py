#!/usr/bin/env python3
import argparse
import math
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_rules  # noqa: E402
from spare_rules import MODULE_CELLS, box_centre, cell_box, spare_module  # noqa: E402

SHOWN = 8


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell modules of the grade's layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--modules", type=int, default=88)
    parser.add_argument("--reach", type=float, default=20.0)
    arguments = parser.parse_args()

    # RELEASE 1.2 RULES
    # The spare check of release 1.2 holds the grade to rules (a) to (g). It
    # reports the spare flops' reach only as a note, because ECO 2 could put
    # its flops on fill alone.
    here = os.path.dirname(os.path.abspath(__file__))
    command = [sys.executable, os.path.join(here, "check_spares.py"), "--def", arguments.def_path,
               "--netlist", arguments.netlist, "--lef", *arguments.lef, "--settings", arguments.settings,
               "--modules", str(arguments.modules), "--reach", str(arguments.reach)]
    released = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = released.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("SPARE CHECK ")]
    for line in lines:
        if not line.startswith("SPARE CHECK "):
            print(line)
    failed = released.returncode != 0 or verdicts != ["SPARE CHECK PASS"]
    if failed and verdicts != ["SPARE CHECK FAIL"]:
        print(f"FAIL release 1.2 rules: the check ended with status {released.returncode} and no verdict")

    # (h) FLOP REACH
    problems = []
    try:
        masters, site_height = spare_rules.read_lef(arguments.lef)
        layout = spare_rules.read_def(arguments.def_path, site_height)
        design = spare_rules.Design(arguments.netlist, masters)
    except SystemExit as stop:
        problems.append(f"cannot read the layout: {stop.code}")
        design = None
    summary = "not measured"
    if design is not None:
        registers = [name for name in spare_rules.core_clock_registers(design) if name in layout.components]
        flops = []
        for name in layout.components:
            parsed = spare_module(name)
            if parsed and parsed[1] in MODULE_CELLS and MODULE_CELLS[parsed[1]] == MODULE_CELLS["dff_0"]:
                box = cell_box(layout, masters, name)
                if box is not None:
                    flops.append((name, box_centre(box)))
        if not registers:
            problems.append("no core-clock register is placed")
        if not flops:
            problems.append("no spare flop is placed")
        far = []
        worst = (None, -1.0, None)
        for name in registers if flops else []:
            x, y = box_centre(cell_box(layout, masters, name))
            flop, (fx, fy) = min(flops, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
            distance = math.hypot(fx - x, fy - y)
            if distance > arguments.reach:
                far.append((distance, name, flop))
            if distance > worst[1]:
                worst = (name, distance, flop)
        far.sort(reverse=True)
        if far:
            problems.append(f"{len(far)} core-clock registers are farther than {arguments.reach:g} um from every spare flop")
            problems.extend(f"{name} is {distance:.2f} um from {flop}" for distance, name, flop in far)
        summary = f"{len(registers)} core-clock registers, {len(flops)} spare flops placed"
        if worst[0] is not None:
            summary += f", worst {worst[0]} at {worst[1]:.2f} um from {worst[2]}"
    print(f"{'FAIL' if problems else 'PASS'} (h) every core-clock register within {arguments.reach:g} um "
          f"of a spare flop: {summary}")
    for problem in problems[:SHOWN]:
        print(f"    {problem}")
    if len(problems) > SHOWN:
        print(f"    ... and {len(problems) - SHOWN} more")
    failed |= bool(problems)

    print("GRADE SPARE CHECK " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
