#!/usr/bin/env python3
import argparse
import os

# The grade's figure for chain and timestamp outputs, 384.6 ps in its SDC.
GRADE_OUTPUT_BUDGET = "385"
MOVED_PIN = "chain_in_data[64]"
MOVED_BY_UM = 0.072
REMOVED_PIN = "irq"


def edit(lines, change):
    edited = []
    for line in lines:
        fields = line.split()
        if line.startswith("#") or len(fields) != 7 or fields[0] == "pin":
            edited.append(line)
            continue
        line = change(line, fields)
        if line is not None:
            edited.append(line)
    return edited


def grade_budget(line, fields):
    name, direction, budget = fields[0], fields[4], fields[6]
    if direction == "output" and name.startswith(("chain_", "ts_")):
        return line[:line.rindex(budget)] + GRADE_OUTPUT_BUDGET
    return line


def move_offset(line, fields):
    if fields[0] != MOVED_PIN:
        return line
    moved = "%10.3f" % (float(fields[2]) + MOVED_BY_UM)
    return line.replace("%10s" % fields[2], moved, 1)


def remove_pin(line, fields):
    return None if fields[0] == REMOVED_PIN else line


def main():
    parser = argparse.ArgumentParser(description="Write the pin order comparison's cases.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.reference).read().splitlines()
    grade = edit(lines, grade_budget)
    cases = {
        "grade.pins": grade,
        "offset_moved.pins": edit(grade, move_offset),
        "pin_removed.pins": edit(grade, remove_pin),
    }
    os.makedirs(args.output, exist_ok=True)
    for name, case in cases.items():
        with open(os.path.join(args.output, name), "w") as file:
            file.write("\n".join(case) + "\n")
        changed = sum(1 for old, new in zip(lines, case) if old != new) if len(case) == len(lines) else None
        print("%s: %d lines%s" % (name, len(case), "" if changed is None else ", %d differ from the reference" % changed))


if __name__ == "__main__":
    main()
