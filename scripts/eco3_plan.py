#!/usr/bin/env python3
"""Plan release 1.3's line-tag change as connection edits on the 1.2 netlist."""

import argparse
import math
import re
import sys
from collections import defaultdict

import eco_netlist_change as netlist

TAG_REGISTERS = re.compile(r"u_chain\.(desc_tag\[\d+\]|bound_tag)\[\d+\]\$")
POINT_REGISTER = re.compile(r"u_spec_in\.beat_point\[(\d+)\]\$")
VALID_REGISTER = "u_spec_in.desc_valid$"
RESET_REGISTER = "core_reset_n$"
GATES = {"nor2": "NOR2x1_ASAP7_75t_L", "inv": "INVx1_ASAP7_75t_L", "aoi21": "AOI21x1_ASAP7_75t_L"}


def read_places(path):
    text = open(path).read()
    begin = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", begin)
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
    for match in pattern.finditer(text, begin, end):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or units.group(1) != "1000":
        sys.exit(f"{path}: expected 1000 database units a micron")
    return places


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def register(design, prefix):
    found = [name for name in design.instances if name.startswith(prefix)]
    if len(found) != 1:
        sys.exit(f"expected one register named {prefix}*, found {len(found)}")
    return found[0]


def output_net(design, name):
    master, pins = design.instances[name]
    outputs = [pin for pin in pins if pin in design.library[master]["outputs"]]
    if len(outputs) != 1:
        sys.exit(f"{name}: expected one connected output")
    return pins[outputs[0]]


def forward_registers(design, net):
    """Registers whose inputs the net reaches through logic, with the pins."""
    reached = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load in design.loads[current]:
            if load[0] != "inst":
                reached.add(("port", load[1]))
                continue
            name = load[1]
            if design.kind(name) != "logic":
                reached.add((name, load[2]))
                continue
            stack.append(output_net(design, name))
    return reached


def pin_places(design, places, net):
    points = []
    source = design.driver.get(net)
    if source and source[0] == "inst":
        points.append(places[source[1]])
    points += [places[load[1]] for load in design.loads[net] if load[0] == "inst"]
    return points


def nearest_net(design, places, candidates, target, label):
    """The net of the candidates whose pins come nearest the target, less its span."""
    best = None
    for net in sorted(candidates):
        points = pin_places(design, places, net)
        if not points:
            continue
        reach = min(distance(point, target) for point in points)
        span = (max(x for x, _ in points) - min(x for x, _ in points)) + (max(y for _, y in points) - min(y for _, y in points))
        cost = 2 * reach + span
        if best is None or cost < best[0]:
            best = (cost, net, reach, span, len(points) - 1)
    if best is None:
        sys.exit(f"no {label} net found")
    print(f"plan: {label} net {best[1]}, {best[4]} loads, {best[2]:.1f} um from the spare, span {best[3]:.1f} um "
          f"({len(candidates)} nets carry it)")
    return best[1]


def clock_source(design, net):
    """The port behind a clock net, through buffers, inverters and clock gates."""
    for _ in range(64):
        source = design.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        master, pins = design.instances[source[1]]
        if "CLK" in pins and master.startswith("ICG"):
            net = pins["CLK"]
        elif "A" in pins and len([pin for pin in pins if pin != source[2]]) == 1:
            net = pins["A"]
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--expect-registers", type=int, required=True,
                        help="tag registers whose next state the select reaches")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the edit routes again, one a line")
    parser.add_argument("--flop", required=True, help="where the name of the spare flop that holds the flag goes")
    arguments = parser.parse_args()

    design = netlist.Design(arguments.netlist, netlist.read_liberty(arguments.liberty))
    places = read_places(arguments.def_file)
    words = netlist.simulate(design, list(design.driver))

    # POINT 0 DECODE
    # Registers hold their RTL value and their only output is QN, so a point
    # bit is the complement of its register's output word.
    bits = {}
    for name, (master, pins) in design.instances.items():
        match = POINT_REGISTER.match(name)
        if match:
            bits[int(match.group(1))] = pins["QN"]
    if sorted(bits) != list(range(6)):
        sys.exit(f"point registers found for bits {sorted(bits)}, not 0 to 5")
    point_zero = netlist.MASK
    for net in bits.values():
        point_zero &= words[net]
    if not point_zero:
        sys.exit("the random words never give point 0")
    decodes = {net for net, word in words.items() if word in (point_zero, point_zero ^ netlist.MASK)}
    roots = []
    for net in decodes:
        if words[net] != point_zero:
            continue
        _, name, _ = design.driver[net]
        master, pins = design.instances[name]
        inputs = [pins[pin] for pin in design.library[master]["inputs"] if pin in pins]
        if not any(net_in in decodes for net_in in inputs):
            roots.append(net)
    if len(roots) != 1:
        sys.exit(f"expected one root net of the point 0 decode, found {sorted(roots)}")
    root = roots[0]
    root_driver = design.driver[root][1]
    print(f"plan: point 0 decode {root}, driven by {root_driver} ({design.instances[root_driver][0]}), "
          f"{len(decodes)} nets carry it or its complement")

    # Everything that the decode reaches must be a tag register, so that the
    # new select changes no other next state.
    reached = forward_registers(design, root)
    strays = sorted(str(item) for item in reached if not TAG_REGISTERS.match(item[0]) or item[1] != "D")
    if strays:
        sys.exit(f"the point 0 decode also reaches {', '.join(strays[:5])}")
    if len(reached) != arguments.expect_registers:
        sys.exit(f"the point 0 decode reaches {len(reached)} tag registers, expected {arguments.expect_registers}")
    print(f"plan: the decode reaches {len(reached)} tag registers and nothing else")
    for load in design.loads[root]:
        master = design.instances[load[1]][0]
        print(f"plan: decode load {load[1]} ({master}) pin {load[2]}")

    # SPARE MODULE
    # The one that lies nearest the way from the decode to its loads.
    loads_centre = centre([places[load[1]] for load in design.loads[root]])
    modules = defaultdict(dict)
    for name in design.instances:
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if match:
            modules[match.group(1)][match.group(2)] = name
    choices = []
    for module, cells in modules.items():
        wanted = [cells.get(kind + "_0", cells.get(kind)) for kind in GATES]
        if None in wanted or "dff_0" not in cells:
            continue
        gates_centre = centre([places[cell] for cell in wanted])
        cost = distance(gates_centre, places[root_driver]) + distance(gates_centre, loads_centre)
        choices.append((cost, module, wanted))
    if not choices:
        sys.exit("no spare module holds the gates")
    cost, module, (nor_gate, inverter, aoi) = min(choices)
    for cell, kind in zip((nor_gate, inverter, aoi), GATES):
        if design.instances[cell][0] != GATES[kind]:
            sys.exit(f"{cell} is {design.instances[cell][0]}, not {GATES[kind]}")
    tag_centre = centre([places[item[0]] for item in reached])
    flops = [modules[module][kind] for kind in ("dff_0", "dff_1") if kind in modules[module]]
    flop = min(flops, key=lambda cell: distance(places[cell], tag_centre))
    tie = f"spare_{module}_tie_lo"
    for cell in (nor_gate, inverter, aoi, flop):
        master, pins = design.instances[cell]
        for pin, net in pins.items():
            if pin in design.library[master]["outputs"]:
                sys.exit(f"{cell} output {pin} is already connected to {net}")
            if pin != "CLK" and net != tie:
                sys.exit(f"{cell} pin {pin} is on {net}, not on its tie net {tie}")
    print(f"plan: spare module {module} ({cost:.1f} um), gates {nor_gate} {inverter} {aoi}, flop {flop} "
          f"on {design.instances[flop][1]['CLK']}, {distance(places[flop], tag_centre):.1f} um from the tag registers")

    # DESCRIPTOR VALID AND RESET
    valid = register(design, VALID_REGISTER)
    valid_low = nearest_net(design, places, {net for net, word in words.items() if word == words[design.instances[valid][1]["QN"]]},
                            places[aoi], "desc_valid low")
    reset = register(design, RESET_REGISTER)
    reset_high = nearest_net(design, places, {net for net, word in words.items() if word == words[design.instances[reset][1]["QN"]]},
                             places[aoi], "core reset high")

    # SCAN
    # The flop joins the core chain that passes nearest it, ahead of the
    # chain flop nearest it, and takes scan enable from the nearest net of the
    # scan enable tree.
    enable_word = words["scan_en"]
    enables = {net for net, word in words.items() if word == enable_word
               and any(load[0] == "inst" and load[2] == "SE" for load in design.loads[net])}
    scan_enable = nearest_net(design, places, enables, places[flop], "scan enable")
    chain_flops = []
    for name, (master, pins) in design.instances.items():
        if name.startswith("spare_") or "SI" not in pins or "CLK" not in pins:
            continue
        if clock_source(design, pins["CLK"]) != "core_clk":
            continue
        chain_flops.append(name)
    after = min(chain_flops, key=lambda name: distance(places[name], places[flop]))
    scan_net = design.instances[after][1]["SI"]
    print(f"plan: {flop} joins the chain ahead of {after} ({distance(places[after], places[flop]):.1f} um, "
          f"scan input {scan_net} from {design.driver.get(scan_net)})")

    # EDITS
    seen_low = "eco3_desc_seen_n"
    seen_next = "eco3_desc_seen_next"
    point = "eco3_point_zero"
    select_low = "eco3_tag_select_n"
    edits = [
        f"net {point}", f"net {select_low}", f"net {seen_low}", f"net {seen_next}",
        f"connect {root_driver} {design.driver[root][2]} {point}",
        f"connect {nor_gate} A {point}",
        f"connect {nor_gate} B {seen_low}",
        f"connect {nor_gate} Y {select_low}",
        f"connect {inverter} A {select_low}",
        f"connect {inverter} Y {root}",
        f"connect {aoi} A1 {seen_low}",
        f"connect {aoi} A2 {valid_low}",
        f"connect {aoi} B {reset_high}",
        f"connect {aoi} Y {seen_next}",
        f"connect {flop} D {seen_next}",
        f"connect {flop} QN {seen_low}",
        f"connect {flop} SE {scan_enable}",
        f"connect {flop} SI {scan_net}",
        f"connect {after} SI {seen_low}",
    ]
    with open(arguments.edits, "w") as channel:
        channel.write("\n".join(edits) + "\n")
    nets = [root, point, select_low, seen_low, seen_next, valid_low, reset_high, scan_enable, scan_net, tie]
    if len(set(nets)) != len(nets):
        sys.exit(f"the edit's nets are not distinct: {nets}")
    with open(arguments.nets, "w") as channel:
        channel.write("\n".join(nets) + "\n")
    with open(arguments.flop, "w") as channel:
        channel.write(flop + "\n")
    print(f"plan: {len(edits) - 4} pin connections on {len(nets)} nets")


if __name__ == "__main__":
    main()
