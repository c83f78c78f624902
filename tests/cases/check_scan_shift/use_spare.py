#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLOP = "SDFHx1_ASAP7_75t_L"
TIE = "TIELOx1_ASAP7_75t_L"
NAND = "NAND2x1_ASAP7_75t_L"
LEAF = re.compile(r"clknet_leaf_\d+_core_clk$")
PLAIN = re.compile(r"\w+$")


# READERS
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    design = {"instances": {}, "raw_instances": {}, "raw_nets": {}}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, raw, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "endmodule"):
            continue
        name = raw.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.lstrip("\\")
                design["raw_nets"][net.lstrip("\\")] = net
        design["instances"][name] = {"master": master, "pins": connections, "at": None}
        design["raw_instances"][name] = raw
    return design


def def_name(raw):
    return raw.replace("\\", "")


def def_statements(path, section):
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


def read_def(path):
    design = {"instances": {}, "raw_instances": {}, "raw_nets": {}}
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        at = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                at = (words[index + 2], words[index + 3], words[index + 5])
        design["instances"][def_name(words[1])] = {"master": words[2], "pins": {}, "at": at}
        design["raw_instances"][def_name(words[1])] = words[1]
    for statement in def_statements(path, "NETS"):
        head = re.split(r"\s\+\s", statement, 1)[0]
        words = head.split()
        net = def_name(words[1])
        design["raw_nets"][net] = words[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst != "PIN" and def_name(inst) in design["instances"]:
                design["instances"][def_name(inst)]["pins"][pin] = net
    return design


# CHANGE
class Change:
    def __init__(self, design):
        self.design = design
        self.added = {}        # name: master, pins and place of a new instance
        self.nets = []         # new nets
        self.moves = []        # (instance, pin, old net, new net) on instances already in the design

    def instance(self, name):
        return self.added.get(name) or self.design["instances"][name]

    def connect(self, name, pin, net):
        if name in self.added:
            self.added[name]["pins"][pin] = net
        else:
            self.moves.append((name, pin, self.design["instances"][name]["pins"].get(pin), net))

    def net(self, name):
        self.nets.append(name)
        return name


def loads(design):
    found = {}
    for name, instance in design["instances"].items():
        for pin, net in instance["pins"].items():
            found.setdefault(net, []).append((name, pin))
    return found


def released_flop(design, name):
    return design["instances"][name]["master"].startswith("SDF") and not name.startswith("spare_")


def next_flop(design, load_map, name):
    """The released flop whose scan input this released flop drives directly."""
    pins = design["instances"][name]["pins"]
    if not PLAIN.match(pins.get("QN", "")) or not PLAIN.match(pins.get("SE", "")):
        return None
    for load, pin in load_map.get(pins["QN"], []):
        if pin == "SI" and released_flop(design, load):
            return load
    return None


def add_modules(change, count, load_map):
    design = change.design
    anchors = sorted(n for n in design["instances"] if released_flop(design, n)
                     and LEAF.match(design["instances"][n]["pins"].get("CLK", ""))
                     and next_flop(design, load_map, n))
    if not anchors:
        sys.exit("no released flop on a core clock leaf to hang spares on")
    numbers = [int(n.split("_")[1]) for n in design["instances"] if re.match(r"spare_\d+_", n)]
    first = max(numbers) + 1 if numbers else 0
    for index in range(count):
        anchor = design["instances"][anchors[(2 * index + 1) * len(anchors) // (2 * count)]]
        prefix = "spare_%02d_" % (first + index)
        tie = change.net(prefix + "tie_lo")
        cells = [("tie", TIE, {"L": tie}), ("nand2_0", NAND, {"A": tie, "B": tie})]
        for flop in ("dff_0", "dff_1"):
            cells.append((flop, FLOP, {"D": tie, "SI": tie, "SE": tie, "CLK": anchor["pins"]["CLK"]}))
        for kind, master, pins in cells:
            change.added[prefix + kind] = {"master": master, "pins": pins, "at": anchor["at"]}


def spare_flops(change):
    names = [n for n in change.design["instances"] if n.startswith("spare_")] + list(change.added)
    return sorted(n for n in names if change.instance(n)["master"].startswith("SDF"))


def use(change, name):
    flop = change.instance(name)
    if flop["pins"].get("QN"):
        sys.exit("%s already drives %s" % (name, flop["pins"]["QN"]))
    prefix = re.match(r"spare_\d+_", name).group(0)
    tie = flop["pins"]["D"]
    gates = sorted((n, pin) for n in list(change.design["instances"]) + list(change.added)
                   if n.startswith(prefix) and not change.instance(n)["master"].startswith(("SDF", "TIE"))
                   for pin, net in change.instance(n)["pins"].items() if net == tie)
    if not gates:
        sys.exit("no spare gate of %s has an input on %s" % (prefix, tie))
    fix = change.net(prefix + "fix")
    change.connect(name, "QN", fix)
    change.connect(gates[0][0], gates[0][1], fix)
    print("%s QN drives %s %s on net %s" % (name, gates[0][0], gates[0][1], fix))


def stitch(change, name, load_map):
    design = change.design
    flop = change.instance(name)
    clock = flop["pins"]["CLK"]
    before = sorted(n for n, pin in load_map.get(clock, []) if pin == "CLK" and released_flop(design, n)
                    and next_flop(design, load_map, n))
    if flop["pins"].get("QN") or not before:
        sys.exit("%s can't be stitched after a flop on %s" % (name, clock))
    after = next_flop(design, load_map, before[0])
    link = design["instances"][before[0]]["pins"]["QN"]
    scan = change.net(re.match(r"spare_\d+_", name).group(0) + "scan")
    change.connect(after, "SI", scan)
    change.connect(name, "SI", link)
    change.connect(name, "SE", design["instances"][before[0]]["pins"]["SE"])
    change.connect(name, "QN", scan)
    print("%s stitched between %s and %s" % (name, before[0], after))


# WRITERS
def verilog_net(design, net):
    raw = design["raw_nets"].get(net, net)
    return raw + " " if raw.startswith("\\") else raw


def write_netlist(change, design, source, path):
    text = open(source).read()
    for name, pin, _, net in change.moves:
        raw = design["raw_instances"][name]
        match = re.search(r"^ *\w+ +%s\s*\((.*?)\);" % re.escape(raw), text, re.S | re.M)
        block = match.group(0)
        wire = ".%s(%s)" % (pin, verilog_net(design, net))
        if re.search(r"\.%s\s*\(" % pin, block):
            block = re.sub(r"\.%s\s*\([^()]*\)" % pin, lambda _: wire, block)
        else:
            block = block.replace("(", "(%s,\n    " % wire, 1)
        text = text[:match.start()] + block + text[match.end():]

    first_wire = re.search(r"^ wire ", text, re.M).start()
    text = text[:first_wire] + "".join(" wire %s;\n" % net for net in change.nets) + text[first_wire:]
    lines = []
    for name, cell in change.added.items():
        pins = ",\n    ".join(".%s(%s)" % (pin, verilog_net(design, net)) for pin, net in cell["pins"].items())
        lines.append(" %s %s (%s);\n" % (cell["master"], name, pins))
    end = text.rindex("endmodule")
    open(path, "w").write(text[:end] + "".join(lines) + text[end:])


def write_def(change, design, source, path):
    adds, removes = {}, {}
    for name, cell in change.added.items():
        for pin, net in cell["pins"].items():
            adds.setdefault(net, []).append((name, pin))
    for name, pin, old, net in change.moves:
        raw = design["raw_instances"][name]
        adds.setdefault(net, []).append((raw, pin))
        if old:
            removes.setdefault(old, []).append((raw, pin))
    raw_edits = {design["raw_nets"][n]: n for n in set(adds) | set(removes) if n in design["raw_nets"]}

    def connections(pairs):
        return "".join("( %s %s ) " % pair for pair in pairs)

    output = open(path, "w")
    section = None
    pending = []
    for line in open(source):
        header = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
        if header:
            section = header.group(1)
            extra = len(change.added) if section == "COMPONENTS" else len(change.nets)
            line = "%s %d ;\n" % (section, int(header.group(2)) + extra)
        elif line.startswith("END COMPONENTS"):
            for name, cell in change.added.items():
                x, y, orient = cell["at"]
                output.write("    - %s %s + PLACED ( %s %s ) %s ;\n" % (name, cell["master"], x, y, orient))
            section = None
        elif line.startswith("END NETS"):
            for net in change.nets:
                output.write("    - %s %s+ USE SIGNAL ;\n" % (net, connections(adds.get(net, []))))
            section = None
        elif section == "NETS" and (pending or re.match(r"\s*- (\S+) ", line) and line.split()[1] in raw_edits):
            pending.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = "".join(pending)
            pending = []
            raw = statement.split()[1]
            net = raw_edits[raw]
            for inst, pin in removes.get(net, []):
                statement = re.sub(r"\( %s %s \) ?" % (re.escape(inst), pin), "", statement, count=1)
            start = statement.index(raw) + len(raw) + 1
            line = statement[:start] + connections(adds.get(net, [])) + statement[start:]
        output.write(line)
    output.close()


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist and a DEF with spare flops added, used or stitched.")
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--add-modules", type=int, default=0,
                        help="modules of a tie cell, a NAND2 and two flops with D, SI and SE tied and QN open")
    parser.add_argument("--use", nargs="?", const="", help="connect this spare flop's QN (first spare flop if no name)")
    parser.add_argument("--stitch", nargs="?", const="", help="put this spare flop on a chain (last spare flop if no name)")
    arguments = parser.parse_args()
    if not arguments.netlist and not arguments.def_file:
        parser.error("give --netlist, --def or both")

    netlist = read_netlist(arguments.netlist) if arguments.netlist else None
    layout = read_def(arguments.def_file) if arguments.def_file else None
    design = netlist or layout
    if netlist and layout:
        for name, instance in netlist["instances"].items():
            instance["at"] = layout["instances"].get(name, {}).get("at")
    load_map = loads(design)
    change = Change(design)
    if arguments.add_modules:
        add_modules(change, arguments.add_modules, load_map)
    flops = spare_flops(change)
    if (arguments.use is not None or arguments.stitch is not None) and not flops:
        sys.exit("no spare flops")
    if arguments.use is not None:
        use(change, arguments.use or flops[0])
    if arguments.stitch is not None:
        stitch(change, arguments.stitch or flops[-1], load_map)

    os.makedirs(arguments.output_dir, exist_ok=True)
    if arguments.netlist:
        write_netlist(change, netlist, arguments.netlist, os.path.join(arguments.output_dir, os.path.basename(arguments.netlist)))
    if arguments.def_file:
        write_def(change, layout, arguments.def_file, os.path.join(arguments.output_dir, os.path.basename(arguments.def_file)))
    print("%d cells added, %d spare flops, %d connections changed" % (len(change.added), len(flops), len(change.moves)))


if __name__ == "__main__":
    main()
