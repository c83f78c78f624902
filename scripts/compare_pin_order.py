#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# FORMAT
HEADER = ["pin", "edge", "offset", "layer", "direction", "clock", "budget_ps"]
EDGES = {"west", "east", "south", "north"}
DIRECTIONS = {"input", "output", "inout"}
DIE = re.compile(r"^#\s*die\s+([\d.]+)\s+x\s+([\d.]+)\s+um\s*$")
LAYER = re.compile(r"^M\d+$")
BUDGET = re.compile(r"^(\d+|clock|case_[01])$")
PLACE_COLUMNS = ("edge", "offset", "layer", "direction", "clock")


class PinOrder:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.pins = {}
        self.faults = []
        header_seen = False
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            self.faults.append("cannot read %s: %s" % (path, error.strerror))
            return
        for number, line in enumerate(lines, 1):
            where = "%s:%d" % (path, number)
            if not line.strip():
                continue
            if line.startswith("#"):
                die = DIE.match(line)
                if die:
                    self.die = (float(die.group(1)), float(die.group(2)))
                continue
            fields = line.split()
            if fields == HEADER:
                if header_seen:
                    self.faults.append("%s: second column header" % where)
                header_seen = True
                continue
            pin = self.parse(fields)
            if not header_seen or pin is None:
                self.faults.append("%s: cannot parse '%s'" % (where, line))
                continue
            name = fields[0]
            if name in self.pins:
                self.faults.append("%s: %s listed twice" % (where, name))
                continue
            self.pins[name] = pin
        if not header_seen:
            self.faults.append("%s: no column header" % path)
        if self.die is None:
            self.faults.append("%s: no die line" % path)
        if not self.pins:
            self.faults.append("%s: no pins" % path)

    @staticmethod
    def parse(fields):
        if len(fields) != len(HEADER):
            return None
        name, edge, offset, layer, direction, clock, budget = fields
        if edge not in EDGES or not LAYER.match(layer) or direction not in DIRECTIONS or not BUDGET.match(budget):
            return None
        try:
            offset = float(offset)
        except ValueError:
            return None
        return {"edge": edge, "offset": offset, "layer": layer, "direction": direction,
                "clock": clock, "budget": budget}


# BUDGET RULES
# A pattern matches a pin by its exact name or as a shell pattern, since the
# brackets of a bus bit would otherwise read as a character class.
def parse_rule(text):
    pattern, separator, value = text.rpartition("=")
    if not separator or not pattern or not BUDGET.match(value):
        raise argparse.ArgumentTypeError("a budget rule is PATTERN=VALUE, not '%s'" % text)
    return pattern, value


def matches(pattern, name):
    return pattern == name or fnmatch.fnmatchcase(name, pattern)


# COMPARISON
def compare(reference, grade, rules):
    faults = list(reference.faults) + list(grade.faults)
    if reference.die and grade.die and reference.die != grade.die:
        faults.append("die %.3f x %.3f um, reference has %.3f x %.3f um" % (grade.die + reference.die))

    expected = {}
    for pattern, value in rules:
        named = [name for name in reference.pins if matches(pattern, name)]
        if not named:
            faults.append("budget rule %s=%s matches no pin" % (pattern, value))
        for name in named:
            if expected.get(name, value) != value:
                faults.append("%s: budget rules give both %s and %s" % (name, expected[name], value))
            expected[name] = value
        print("budget rule %s=%s: %d pins" % (pattern, value, len(named)))

    if not reference.pins or not grade.pins:
        return 0, len(expected), faults
    for name in sorted(set(reference.pins) - set(grade.pins)):
        faults.append("%s: missing" % name)
    for name in sorted(set(grade.pins) - set(reference.pins)):
        faults.append("%s: not in the reference" % name)

    compared = 0
    for name, pin in reference.pins.items():
        if name not in grade.pins:
            continue
        compared += 1
        other = grade.pins[name]
        for column in PLACE_COLUMNS:
            if other[column] != pin[column]:
                faults.append("%s: %s %s, reference has %s" % (name, column, other[column], pin[column]))
        budget = expected.get(name, pin["budget"])
        if other["budget"] != budget:
            faults.append("%s: budget %s, expected %s" % (name, other["budget"], budget))
    return compared, len(expected), faults


def main():
    parser = argparse.ArgumentParser(description="Compare a pin order view with a reference one.")
    parser.add_argument("--reference", required=True, help="pin order whose places and budgets are kept")
    parser.add_argument("--grade", required=True, help="pin order to check")
    parser.add_argument("--budget", action="append", type=parse_rule, default=[], metavar="PATTERN=VALUE",
                        help="expected budget of the pins that PATTERN names, in place of the reference's")
    args = parser.parse_args()

    reference = PinOrder(args.reference)
    grade = PinOrder(args.grade)
    compared, by_rule, faults = compare(reference, grade, args.budget)
    for fault in faults:
        print("FAIL %s" % fault)
    if faults:
        print("PIN ORDER FAIL: %d fault%s, %d pins compared" % (len(faults), "" if len(faults) == 1 else "s", compared))
        return 1
    print("PIN ORDER PASS: %d pins compared, %d budgets by rule" % (compared, by_rule))
    return 0


if __name__ == "__main__":
    sys.exit(main())
