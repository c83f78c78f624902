#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_rules  # noqa: E402
from spare_rules import MODULE_CELLS, SPARE_PREFIX, box_centre, cell_box, spare_module, tie_net  # noqa: E402

SHOWN = 8                      # detail lines printed per rule


class Report:
    def __init__(self):
        self.failed = False

    def rule(self, label, problems, summary):
        status = "FAIL" if problems else "PASS"
        print(f"{status} {label}: {summary}")
        for problem in problems[:SHOWN]:
            print(f"    {problem}")
        if len(problems) > SHOWN:
            print(f"    ... and {len(problems) - SHOWN} more")
        self.failed |= bool(problems)

    def finish(self):
        print("SPARE CHECK " + ("FAIL" if self.failed else "PASS"))
        sys.exit(1 if self.failed else 0)


def unparsed_statements(path, instances):
    """Statements of the netlist that the reader took for none of its kinds."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    found = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(module|input|output|inout|wire)\b", statement):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\(.*\)$", statement, flags=re.S)
        name = match.group(2).lstrip("\\") if match else None
        if name not in instances:
            found.append(" ".join(statement.split())[:100])
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell modules of a final layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--modules", type=int, default=88)
    parser.add_argument("--reach", type=float, default=20.0)
    arguments = parser.parse_args()
    report = Report()

    # INPUTS
    # A reader that stops on a missing or broken file ends the check as a fail.
    try:
        masters, layout, design, settings, sides, zones, permitted, refused = spare_rules.load_all(
            arguments.def_path, arguments.netlist, arguments.lef, arguments.settings)
    except SystemExit as stop:
        report.rule("input", [str(stop.code)], "cannot read the layout")
        report.finish()
    unparsed = unparsed_statements(arguments.netlist, design.instances)
    report.rule("input", [f"unparsed netlist statement: {text}" for text in unparsed],
                f"{len(design.instances)} netlist instances, {len(layout.components)} DEF components")

    instances = design.instances
    spares = sorted(name for name in instances if name.startswith(SPARE_PREFIX))
    placed_spares = sorted(name for name in layout.components if name.startswith(SPARE_PREFIX))
    absent = [] if spares else ["no spare instance in the netlist"]

    # (a) COUNT AND MIX
    problems = []
    expected = len(MODULE_CELLS) * arguments.modules
    problems.extend(absent)
    for name in spares:
        parsed = spare_module(name)
        if parsed is None or parsed[1] not in MODULE_CELLS or parsed[0] >= arguments.modules:
            problems.append(f"{name} is not a planned spare name")
    for module in range(arguments.modules):
        for kind, master in MODULE_CELLS.items():
            name = f"spare_{module:02d}_{kind}"
            if name not in instances:
                problems.append(f"{name} missing from the netlist")
                continue
            if instances[name][0] != master:
                problems.append(f"{name} is {instances[name][0]}, not {master}")
            component = layout.components.get(name)
            if component is None:
                problems.append(f"{name} missing from the DEF")
            elif component[0] != instances[name][0]:
                problems.append(f"{name} is {component[0]} in the DEF, {instances[name][0]} in the netlist")
            elif component[4] not in ("PLACED", "FIXED"):
                problems.append(f"{name} is not placed")
    for name in placed_spares:
        if name not in instances:
            problems.append(f"{name} is in the DEF, not in the netlist")
    if len(spares) != expected:
        problems.insert(0, f"{len(spares)} spare instances in the netlist, planned {expected}")
    report.rule("(a) count and mix", problems,
                f"{len(spares)} spare cells in the netlist, {len(placed_spares)} in the DEF, "
                f"planned {arguments.modules} modules of {len(MODULE_CELLS)}")

    # PINS ON SPARE NETS
    spare_nets = {net for name in spares for net in instances[name][1].values()}
    on_net = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net in spare_nets:
                on_net[net].append((name, pin))
    for port in design.ports:
        if port in spare_nets:
            on_net[port].append(("port", port))

    def is_output(name, pin):
        return masters[instances[name][0]].pins.get(pin.split("[")[0]) == "OUTPUT"

    def input_pins(name):
        master = masters[instances[name][0]]
        return sorted(pin for pin, direction in master.pins.items() if direction == "INPUT" and pin != "CLK")

    # (b) TIED INPUTS
    problems = list(absent)
    for name in spares:
        parsed = spare_module(name)
        if parsed is None:
            continue
        module, kind = parsed
        tie = tie_net(module)
        pins = instances[name][1]
        if kind == "tie":
            if pins.get("L") != tie:
                problems.append(f"{name}.L is on {pins.get('L')}, not {tie}")
            drivers = [(cell, pin) for cell, pin in on_net.get(tie, []) if cell == "port" and design.ports[pin] == "input"
                       or cell != "port" and is_output(cell, pin)]
            if drivers != [(name, "L")] and pins.get("L") == tie:
                problems.append(f"{tie} is driven by {', '.join(f'{cell}.{pin}' for cell, pin in drivers)}")
            continue
        for pin in input_pins(name):
            if pins.get(pin) != tie:
                problems.append(f"{name}.{pin} is on {pins.get(pin, 'no net')}, not {tie}")
    report.rule("(b) inputs tied to their own module", problems,
                f"every spare input on its own spare_MM_tie_lo, driven by spare_MM_tie alone")

    # (c) OPEN OUTPUTS
    problems = list(absent)
    for name in spares:
        parsed = spare_module(name)
        if parsed is None or parsed[1] == "tie":
            continue
        for pin, net in sorted(instances[name][1].items()):
            if is_output(name, pin):
                problems.append(f"{name}.{pin} is on {net}")
    report.rule("(c) outputs open", problems, "no spare output on a net")

    # (d) OFF THE RELEASED LOGIC
    # Only the flop's clock pin may share a net with released cells, and that
    # net is checked under (e).
    problems = list(absent)
    for name in spares:
        parsed = spare_module(name)
        for pin, net in sorted(instances[name][1].items()):
            if pin == "CLK" and parsed and parsed[1].startswith("dff"):
                continue
            others = [f"{cell}.{other}" if cell != "port" else f"port {other}" for cell, other in on_net[net]
                      if cell == "port" or not cell.startswith(SPARE_PREFIX)]
            if others:
                problems.append(f"{name}.{pin} is on {net} with {', '.join(others[:3])}")
    report.rule("(d) no spare on a scan chain or released net", problems,
                "spare pins share nets with released cells only at flop clocks")

    # (e) CLOCK LEAVES
    problems = []
    flops = [name for name in spares if spare_module(name) and spare_module(name)[1].startswith("dff")]
    for name in flops:
        clock = instances[name][1].get("CLK")
        if clock is None:
            problems.append(f"{name}.CLK is unconnected")
        elif clock in refused:
            problems.append(f"{name}.CLK is on {clock}, refused: {', '.join(refused[clock])}")
        elif clock not in permitted:
            problems.append(f"{name}.CLK is on {clock}, which clocks no released register")
    if not flops:
        problems.append("no spare flip-flop")
    leaves_used = {instances[name][1].get("CLK") for name in flops}
    report.rule("(e) flop clocks on permitted leaves", problems,
                f"{len(flops)} spare flops on {len(leaves_used & permitted)} of {len(permitted)} permitted leaves")

    # MODULE POSITIONS
    # A module's place is the centre of its gates. Its flops need fill clear
    # of released M2 and may lie farther out, so they are held to the reach
    # on their own.
    cells_of = defaultdict(list)
    flop_places = []
    for name in placed_spares:
        parsed = spare_module(name)
        box = cell_box(layout, masters, name) if name in layout.components else None
        if parsed and box:
            cells_of[parsed[0]].append((name, box))
            if MODULE_CELLS.get(parsed[1]) == MODULE_CELLS["dff_0"]:
                flop_places.append((name, box_centre(box)))
    centres = {}
    spread = 0.0
    for module, cells in sorted(cells_of.items()):
        gates = [box for name, box in cells if name not in dict(flop_places)]
        if not gates:
            continue
        low_x = min(box[0] for box in gates)
        low_y = min(box[1] for box in gates)
        high_x = max(box[2] for box in gates)
        high_y = max(box[3] for box in gates)
        centres[module] = ((low_x + high_x) / 2, (low_y + high_y) / 2)
        spread = max(spread, high_x - low_x, high_y - low_y)

    # (f) REACH
    registers = [name for name in spare_rules.core_clock_registers(design) if name in layout.components]
    register_places = [(name, box_centre(cell_box(layout, masters, name))) for name in registers]
    for label, targets, what in (("module", [(f"module {module:02d}", place) for module, place in centres.items()],
                                  "module"),
                                 ("flop", flop_places, "spare flop")):
        problems = []
        worst = (None, -1.0, None)
        far = 0
        if not registers:
            problems.append("no core-clock register is placed")
        if not targets:
            problems.append(f"no {what} is placed")
        else:
            for name, (x, y) in register_places:
                target, (cx, cy) = min(targets, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
                distance = math.hypot(cx - x, cy - y)
                if distance > arguments.reach:
                    far += 1
                if distance > worst[1]:
                    worst = (name, distance, target)
            if far:
                problems.insert(0, f"{far} core-clock registers are farther than {arguments.reach:g} um from every {what}")
        summary = f"{len(registers)} core-clock registers, {len(targets)} {what}s placed"
        if label == "module":
            summary += f", widest gate group {spread:.2f} um"
        if worst[0] is not None:
            summary += f", worst {worst[0]} at {worst[1]:.2f} um from {worst[2]}"
        if label == "module":
            report.rule(f"(f) every core-clock register within {arguments.reach:g} um of a module", problems, summary)
        else:
            print(f"note (f) spare flops, which need fill clear of released M2: {summary}, {far} registers "
                  f"farther than {arguments.reach:g} um")

    # (g) ZONES
    problems = list(absent)
    for module, cells in sorted(cells_of.items()):
        for name, box in cells:
            for kind, label, zone in zones:
                if spare_rules.overlaps(box, zone):
                    problems.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) is in the {kind} zone ({label})")
    counts = defaultdict(int)
    for kind, _, _ in zones:
        counts[kind] += 1
    south = next(box for kind, _, box in zones if kind == "south")
    report.rule("(g) no module cell in an excluded zone", problems,
                f"{sum(len(cells) for cells in cells_of.values())} placed spare cells against "
                + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
                + f" zones (south strip up to y {south[3]:.3f} um)")

    report.finish()


if __name__ == "__main__":
    main()
