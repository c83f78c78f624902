#!/usr/bin/env python3
import argparse
import csv
import re
import sys

KINDS = ("nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "aoi21", "oai21", "aoi22", "oai22",
         "xor2", "xnor2", "buf", "dff_0", "dff_1", "tie")
NAME = re.compile(r"spare_(\d{2})_(%s)$" % "|".join(KINDS))


def statements(path, section):
    inside = False
    lines = []
    for line in open(path):
        if not inside:
            inside = re.match(r"%s \d+ ;" % section, line) is not None
            continue
        if line.startswith("END %s" % section):
            return
        lines.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(lines)
            lines = []


def main():
    parser = argparse.ArgumentParser(description="Writes the spare-cell list of a routed DEF as CSV.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", action="store_true",
                        help="add a column that marks the spares with a pin off their own tie net and clock")
    arguments = parser.parse_args()

    units = None
    for line in open(arguments.def_file):
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if not units:
        sys.exit("FAIL %s has no UNITS DISTANCE MICRONS" % arguments.def_file)

    # SPARE INSTANCES
    spares = {}
    for statement in statements(arguments.def_file, "COMPONENTS"):
        words = statement.split()
        name = words[1].replace("\\", "")
        if not name.startswith("spare_"):
            continue
        spare = {"master": words[2], "at": None, "clock": None, "used": False}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                spare["at"] = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        spares[name] = spare
    if not spares:
        sys.exit("FAIL no spare_ instances in %s" % arguments.def_file)

    # CLOCK PINS AND USE
    for statement in statements(arguments.def_file, "NETS"):
        head = re.split(r"\s\+\s", statement, 1)[0]
        if "spare_" not in head:
            continue
        net = head.split()[1].replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst not in spares:
                continue
            if pin == "CLK":
                spares[inst]["clock"] = net
            elif net != "spare_%s_tie_lo" % inst.split("_")[1]:
                spares[inst]["used"] = True

    # CHECKS
    problems = []
    rows = []
    for name, spare in spares.items():
        match = NAME.match(name)
        if not match:
            problems.append("%s: name does not parse" % name)
            continue
        module, kind = int(match.group(1)), match.group(2)
        flop = kind.startswith("dff") or spare["master"].startswith(("SDF", "DFF"))
        if not spare["at"]:
            problems.append("%s: not placed" % name)
            continue
        if flop and (not spare["clock"] or spare["clock"].startswith("spare_")):
            problems.append("%s: clock pin on %s" % (name, spare["clock"] or "no net"))
            continue
        x, y, orient = spare["at"]
        rows.append((module, name, spare["master"], "%.3f" % x, "%.3f" % y, orient, spare["clock"] if flop else "",
                     "yes" if spare["used"] else ""))
    if problems:
        for problem in problems:
            print("FAIL " + problem)
        sys.exit("FAIL %d of %d spare instances can't be listed" % (len(problems), len(spares)))

    rows.sort()
    with open(arguments.output, "w", newline="") as output:
        writer = csv.writer(output)
        header = ["instance", "master", "module", "x_um", "y_um", "orientation", "clock_net"]
        writer.writerow(header + ["used"] if arguments.used else header)
        for module, name, master, x, y, orient, clock, used in rows:
            row = [name, master, "%02d" % module, x, y, orient, clock]
            writer.writerow(row + [used] if arguments.used else row)
    flops = [row for row in rows if row[6]]
    used = [row[1] for row in rows if row[7]]
    print("%d spare instances in %d modules, %d flops on %d clock nets, %d used%s, written to %s" % (
        len(rows), len({row[0] for row in rows}), len(flops), len({row[6] for row in flops}), len(used),
        " (%s)" % " ".join(used) if used else "", arguments.output))


if __name__ == "__main__":
    main()
