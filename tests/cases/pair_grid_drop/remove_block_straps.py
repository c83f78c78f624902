#!/usr/bin/env python3
import argparse
import re
import sys

STRAP = re.compile(r"^(\s*)NEW(\s+M8\s+\d+\s+\+\s+SHAPE\s+\S+\s+)"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*$")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a pair DEF with the M8 straps over one block taken out, all but the lowest of each net.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--instance", default="u_pke1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    place = re.search(r"^\s*-\s+%s\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                      % re.escape(arguments.instance), text, re.M)
    if not place:
        sys.exit("no instance %s in %s" % (arguments.instance, arguments.def_file))
    lef = open(arguments.lef).read()
    size = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(place.group(1)), lef, re.S)
    x_low, y_low = int(place.group(2)), int(place.group(3))
    x_high = x_low + round(float(size.group(1)) * units)
    y_high = y_low + round(float(size.group(2)) * units)

    # Straps over the block
    lines = text.split("\n")
    net = None
    over = {}
    for number, line in enumerate(lines):
        heading = re.match(r"^\s*-\s+(\S+)", line)
        if heading:
            net = heading.group(1)
        match = STRAP.match(line)
        if match:
            x1, y, x2 = int(match.group(3)), int(match.group(4)), int(match.group(5))
            if y_low < y < y_high and min(x1, x2) < x_high and max(x1, x2) > x_low:
                over.setdefault(net, []).append((y, number))
    if not over:
        sys.exit("no M8 strap crosses %s" % arguments.instance)

    removed = 0
    for net, straps in over.items():
        for _, number in sorted(straps)[1:]:
            match = STRAP.match(lines[number])
            indent, head = match.group(1), match.group(2)
            x1, x2 = sorted((int(match.group(3)), int(match.group(5))))
            y = int(match.group(4))
            pieces = []
            if x1 < x_low:
                pieces.append("%sNEW%s( %d %d ) ( %d %d )" % (indent, head, x1, y, x_low, y))
            if x2 > x_high:
                pieces.append("%sNEW%s( %d %d ) ( %d %d )" % (indent, head, x_high, y, x2, y))
            lines[number] = pieces
            removed += 1
    with open(arguments.out, "w") as out:
        for line in lines:
            out.write("\n".join(line) + "\n" if isinstance(line, list) else line + "\n")
    print("%d M8 straps cut out over %s, the lowest of each net kept" % (removed, arguments.instance))


if __name__ == "__main__":
    main()
