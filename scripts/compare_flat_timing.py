#!/usr/bin/env python3
import argparse
import csv
import sys


def read_slacks(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise ValueError("%s holds no crossing" % path)
    return {row["pin"]: (float(row["setup_ps"]), float(row["hold_ps"])) for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"))
    parser.add_argument("--worst", type=int, default=1, help="pins printed for each corner and check")
    args = parser.parse_args()

    # COMPARE
    # A crossing that one view lacks fails, as does every check that differs
    # by the tolerance or more. The worst pins of each check are printed, the
    # first line with the count of pins over the tolerance.
    print("%-6s %-5s %-28s %9s %9s %7s %6s" % ("corner", "check", "worst pin", "flat", "model", "diff", "over"))
    failures = 0
    for corner, flat_path, model_path in args.corner:
        flat = read_slacks(flat_path)
        model = read_slacks(model_path)
        for pin in sorted(set(flat) ^ set(model)):
            print("%-6s %-5s %-28s only in one view" % (corner, "-", pin))
            failures += 1
        common = sorted(set(flat) & set(model))
        for index, check in enumerate(("setup", "hold")):
            differences = {pin: model[pin][index] - flat[pin][index] for pin in common}
            over = [pin for pin in common if not abs(differences[pin]) < args.tolerance]
            failures += len(over)
            worst = sorted(common, key=lambda name: -abs(differences[name]))[:args.worst]
            for rank, pin in enumerate(worst):
                print("%-6s %-5s %-28s %9.1f %9.1f %7.1f %6s" % (
                    corner, check, pin, flat[pin][index], model[pin][index], differences[pin],
                    len(over) if rank == 0 else ""))
    print("FLAT TIMING %s" % ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
