#!/usr/bin/env python3
"""Derive a functional ECO from two synthesized netlists of the same block.

Registers keep their names through synthesis, so the released and the
patched netlist are compared register by register. Every register input,
clock gate enable, macro input and output port is simulated with random
words on both sides, from the same values at the registers, ports and macro
outputs of each name. A sink whose word differs has a new function. The
patched netlist's fan-in cones of the changed sinks and of the new registers
are written as a Tcl change list for the layout's ECO stage.
"""

import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

WORD_BITS = 512
MASK = (1 << WORD_BITS) - 1


# LIBERTY
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Cell name -> {'outputs': {pin: function or None}, 'inputs': set, 'state': bool}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open_text(path) as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = {"outputs": {}, "inputs": set(), "state": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match_pin = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if match_pin and cell is not None and depth == cell_depth + 1:
                    pin = {"name": match_pin.group(1), "direction": None, "function": None}
                    pin_depth = depth
                if cell is not None and depth == cell_depth + 1 and re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", stripped):
                    cell["state"] = True
                if pin is not None and depth == pin_depth + 1:
                    match_dir = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match_dir:
                        pin["direction"] = match_dir.group(1)
                    match_fun = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match_fun:
                        pin["function"] = match_fun.group(1)
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    elif pin["direction"] == "input":
                        cell["inputs"].add(pin["name"])
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over pin words."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\)\s+\(", ") & (", expression)
    expression = re.sub(r"([A-Za-z_]\w*)\s+(?=[A-Za-z_(~])", r"\1 & ", expression)
    return compile(expression.strip(), text, "eval")


# NETLIST
def read_netlist(path):
    """Ports and instances of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit[1:] if bit.startswith("\\") else bit
                continue
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
    if "assign" in re.findall(r"^\s*(assign)\b", text, flags=re.M):
        sys.exit(f"{path}: assign statements are not supported")
    return ports, instances


def base_pin(pin):
    return pin.split("[", 1)[0]


class Design:
    def __init__(self, path, library):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell is not None and base_pin(pin) in cell["outputs"]:
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads[net].append(("inst", name, pin))

    def kind(self, name):
        """'logic', 'register' (state-holding cell) or 'macro' (no Liberty function)."""
        master = self.instances[name][0]
        cell = self.library.get(master)
        if cell is None:
            return "macro"
        if cell["state"] or any(function is None for function in cell["outputs"].values()):
            return "register"
        return "logic"

    def leaf_key(self, net):
        """The name-based key of a net that starts a cone, or None inside logic."""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", source[1])
        if self.kind(source[1]) == "logic":
            return None
        return ("pin", source[1], source[2])

    def sinks(self):
        """Every cone end: inputs of registers, clock gates and macros, and output ports."""
        result = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(name) == "logic":
                continue
            cell = self.library.get(master)
            for pin, net in pins.items():
                if cell is not None and base_pin(pin) in cell["outputs"]:
                    continue
                if pin in ("CLK", "clk"):
                    continue
                result[("pin", name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                result[("port", name)] = name
        return result


def leaf_word(key):
    generator = random.Random(repr(key))
    return generator.getrandbits(WORD_BITS)


def simulate(design, nets):
    """Words of the given nets, with every cone start set by its name."""
    values = {}
    compiled = {}
    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        key = design.leaf_key(net)
        if key is not None:
            values[net] = leaf_word(key)
            return values[net]
        _, name, pin = design.driver[net]
        master, pins = design.instances[name]
        function = design.library[master]["outputs"][pin]
        if (master, pin) not in compiled:
            compiled[(master, pin)] = compile_function(function)
        inputs = {input_pin: value(input_net) for input_pin, input_net in pins.items()
                  if input_pin in design.library[master]["inputs"]}
        inputs["MASK"] = MASK
        values[net] = eval(compiled[(master, pin)], {}, inputs) & MASK
        return values[net]

    return {net: value(net) for net in nets}


def through_buffers(design, net):
    """The net behind any chain of buffers that drives this one."""
    while design.leaf_key(net) is None:
        _, name, pin = design.driver[net]
        master, pins = design.instances[name]
        cell = design.library[master]
        inputs = sorted(cell["inputs"])
        if len(inputs) != 1 or cell["outputs"][pin].strip("() ") != inputs[0]:
            break
        net = pins[inputs[0]]
    return net


def cone(design, nets):
    """The logic instances between the given nets and their cone starts."""
    cells = set()
    starts = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = through_buffers(design, stack.pop())
        if net in seen:
            continue
        seen.add(net)
        key = design.leaf_key(net)
        if key is not None:
            starts.add(net)
            continue
        _, name, _ = design.driver[net]
        cells.add(name)
        master, pins = design.instances[name]
        for pin, input_net in pins.items():
            if pin in design.library[master]["inputs"]:
                stack.append(input_net)
    return cells, starts


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def register_stem(name):
    return re.sub(r"\$.*$", "", name)


def choose_neighbour(patched, released, register):
    """The released register of the same module and clock net whose name is closest."""
    clock = patched.instances[register][1].get("CLK")
    stem = register_stem(register)
    index = re.findall(r"\[\d+\]", stem)
    best = None
    for name in released.instances:
        if name not in patched.instances or patched.kind(name) != "register":
            continue
        if module_of(name) != module_of(register):
            continue
        if patched.instances[name][1].get("CLK") != clock:
            continue
        other = register_stem(name)
        common = 0
        for left, right in zip(stem, other):
            if left != right:
                break
            common += 1
        score = (common, re.findall(r"\[\d+\]", other) == index, -abs(len(other) - len(stem)), other)
        if best is None or score > best[0]:
            best = (score, name)
    if best is None:
        sys.exit(f"no released register shares the clock of {register}")
    return best[1]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="change list for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-new", type=int, help="stop unless this many registers are new")
    parser.add_argument("--expect-changed", type=int, help="stop unless this many sinks changed")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    released = Design(arguments.released, library)
    patched = Design(arguments.patched, library)

    # REGISTERS
    def registers(design):
        return {name for name in design.instances if design.kind(name) != "logic"}
    released_registers = registers(released)
    patched_registers = registers(patched)
    lost = sorted(released_registers - patched_registers)
    if lost:
        sys.exit(f"the patch removes {len(lost)} registers or macros, first {lost[0]}")
    new_registers = sorted(patched_registers - released_registers)
    if set(released.ports) != set(patched.ports):
        sys.exit("the patch changes the ports")

    # SINKS
    released_sinks = released.sinks()
    patched_sinks = patched.sinks()
    shared = [key for key in patched_sinks if key in released_sinks]
    released_words = simulate(released, [released_sinks[key] for key in shared])
    patched_words = simulate(patched, [patched_sinks[key] for key in shared])
    changed = [key for key in shared
               if released_words[released_sinks[key]] != patched_words[patched_sinks[key]]]
    for key in released_sinks:
        if key not in patched_sinks:
            sys.exit(f"sink {key} of the released netlist is missing from the patched one")

    if arguments.expect_new is not None and len(new_registers) != arguments.expect_new:
        sys.exit(f"{len(new_registers)} new registers, expected {arguments.expect_new}: {new_registers[:20]}")
    if arguments.expect_changed is not None and len(changed) != arguments.expect_changed:
        sys.exit(f"{len(changed)} changed sinks, expected {arguments.expect_changed}: {sorted(changed)[:20]}")

    # CONES
    new_sinks = {key: net for key, net in patched_sinks.items()
                 if key[0] == "pin" and key[1] in new_registers}
    targets = {key: patched_sinks[key] for key in changed}
    targets.update(new_sinks)
    cells, starts = cone(patched, set(targets.values()))
    for net in starts:
        key = patched.leaf_key(net)
        if key[0] == "undriven":
            sys.exit(f"cone start {net} is undriven")
        if key[0] == "pin" and key[1] not in released.instances and key[1] not in new_registers:
            sys.exit(f"cone start {key} exists in neither netlist")

    def reference(net):
        """How the ECO stage finds a net: a cone start by name, or a new net.
        Buffers are left out, since the layout's repair buffers as it needs."""
        net = through_buffers(patched, net)
        key = patched.leaf_key(net)
        if key is None:
            return ["new", "eco1_net_" + re.sub(r"\W", "_", net)]
        if key[0] == "port":
            return ["port", key[1]]
        if key[1] in new_registers:
            return ["new", "eco1_net_" + re.sub(r"\W", "_", net)]
        return ["pin", key[1], key[2]]

    lines = ["# Generated by scripts/eco_netlist_change.py from the released and the patched synthesized netlists."]
    lines.append("set eco_cells {")
    for name in sorted(cells):
        master, pins = patched.instances[name]
        connections = " ".join(f"{pin} {{{' '.join(tcl_word(word) for word in reference(net))}}}"
                               for pin, net in sorted(pins.items()))
        lines.append(f"    {{{tcl_word('eco1_' + re.sub(r'[^A-Za-z0-9_]', '_', name))} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    neighbours = {}
    for name in new_registers:
        master, pins = patched.instances[name]
        if patched.kind(name) != "register" or master not in library:
            sys.exit(f"new instance {name} ({master}) is not a register")
        neighbours[name] = choose_neighbour(patched, released, name)
        connections = " ".join(f"{pin} {{{' '.join(tcl_word(word) for word in reference(net))}}}"
                               for pin, net in sorted(pins.items()) if pin != "CLK")
        lines.append(f"    {{{tcl_word(name)} {master} {tcl_word(neighbours[name])} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_moves {")
    for key in sorted(changed):
        net = patched_sinks[key]
        lines.append(f"    {{{tcl_word(key[1])} {key[2]} {{{' '.join(tcl_word(word) for word in reference(net))}}}}}")
    lines.append("}")
    with open(arguments.tcl, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    # REPORT
    masters = Counter(patched.instances[name][0] for name in cells)
    with open(arguments.report, "w") as channel:
        channel.write(f"released {arguments.released}: {len(released.instances)} instances\n")
        channel.write(f"patched {arguments.patched}: {len(patched.instances)} instances\n")
        channel.write(f"sinks compared {len(shared)}, changed {len(changed)}, new registers {len(new_registers)}\n")
        for key in sorted(changed):
            channel.write(f"changed  {key[1]} {key[2]}\n")
        for name in new_registers:
            channel.write(f"new      {name} {patched.instances[name][0]} beside {neighbours[name]}\n")
        channel.write(f"cone cells {len(cells)}, cone starts {len(starts)}\n")
        for master, count in sorted(masters.items()):
            channel.write(f"  {count:4d} {master}\n")
        channel.write(f"cells to add {len(cells) + len(new_registers)}\n")
    print(f"ECO change: {len(changed)} changed sinks, {len(new_registers)} new registers, "
          f"{len(cells)} cone cells")


if __name__ == "__main__":
    main()
