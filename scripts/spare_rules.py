import gzip
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist_change import read_netlist  # noqa: E402

# SPARE MODULES
SPARE_PREFIX = "spare_"
MODULE_CELLS = {
    "nand2_0": "NAND2x1_ASAP7_75t_L",
    "nand2_1": "NAND2x1_ASAP7_75t_L",
    "nor2_0": "NOR2x1_ASAP7_75t_L",
    "nor2_1": "NOR2x1_ASAP7_75t_L",
    "inv_0": "INVx1_ASAP7_75t_L",
    "inv_1": "INVx1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "xnor2": "XNOR2x2_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "dff_0": "SDFHx1_ASAP7_75t_L",
    "dff_1": "SDFHx1_ASAP7_75t_L",
    "tie": "TIELOx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"spare_(\d\d)_(\w+)$")


def tie_net(module):
    return f"spare_{module:02d}_tie_lo"


def spare_module(name):
    """(module number, kind) of a spare instance name, or None."""
    match = SPARE_NAME.match(name)
    if not match:
        return None
    return int(match.group(1)), match.group(2)


# CLOCK NAMES
CORE_CLOCK = "core_clk"
FABRIC_CLOCK = "fabric_clk"
SOUTH_PATTERN = "spec_"


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}


def read_lef(paths):
    """Masters by name, and the row height of the core site."""
    masters = {}
    site_height = None
    for path in paths:
        master = None
        pin = None
        site = None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and master is None:
                    site = words[1]
                elif site and words[0] == "SIZE" and site_height is None:
                    site_height = float(words[3])
                elif site and words[0] == "END" and words[1:] == [site]:
                    site = None
                elif words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "END" and words[1:] == [master.name]:
                    master = None
                elif words[0] == "PIN" and pin is None:
                    pin = words[1]
                elif pin is not None and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin] = words[1]
                elif pin is None and words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif pin is None and words[0] == "CLASS":
                    master.kind = words[1]
    if not masters:
        sys.exit("no MACRO found in the LEF files")
    return masters, site_height


# DEF
class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []            # (x_low, y_low, x_high) in um
        self.components = {}      # name -> (master, x, y, orientation, status)
        self.blockages = []       # hard placement rectangles in um
        self.nets = set()         # net names as written
        self.row_height = None


def unescape(name):
    return name.replace("\\", "")


def read_def(path, site_height):
    """Rows, placed components, hard placement blockages and net names."""
    layout = Layout()
    section = None
    pending = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            head = words[0]
            if section is None:
                if head == "UNITS":
                    layout.units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    layout.die = [value / layout.units for value in numbers]
                elif head == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    layout.rows.append((x / layout.units, y / layout.units, (x + count * step) / layout.units))
                elif head in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = head
                elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
                    break
                elif head in ("PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
                    section = "skip"
                continue
            if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "BLOCKAGES", "NETS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
                section = None
                continue
            if section == "COMPONENTS":
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                statement, pending = pending.split(), ""
                match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(statement))
                if statement[0] != "-" or len(statement) < 3:
                    sys.exit(f"{path}: cannot read component statement: {' '.join(statement)[:120]}")
                name = unescape(statement[1])
                if match:
                    layout.components[name] = (statement[2], int(match.group(2)) / layout.units,
                                               int(match.group(3)) / layout.units, match.group(4), match.group(1))
                else:
                    layout.components[name] = (statement[2], None, None, None, "UNPLACED")
            elif section == "BLOCKAGES":
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                statement, pending = pending, ""
                if "PLACEMENT" not in statement or "SOFT" in statement or "PARTIAL" in statement:
                    continue
                numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                if len(numbers) != 4:
                    sys.exit(f"{path}: cannot read blockage: {statement.strip()[:120]}")
                layout.blockages.append(tuple(value / layout.units for value in numbers))
            elif section == "NETS":
                if head == "-" and len(words) > 1:
                    layout.nets.add(words[1])
    if layout.die is None or not layout.rows or not layout.components:
        sys.exit(f"{path}: no die area, rows or components")
    layout.row_height = site_height
    return layout


def cell_box(layout, masters, name):
    """Placed box of an instance in um, or None."""
    master_name, x, y, orientation, _ = layout.components[name]
    if x is None:
        return None
    master = masters[master_name]
    width, height = master.width, master.height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def box_centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(first, second):
    """True where two boxes share area. Abutting boxes must not count, so the
    test keeps half a database unit against rounding in the sums."""
    margin = 0.0005
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([-\d.]+)\s*(;|$)", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


# NETLIST GRAPH
class Design:
    """Drivers and loads of a flat netlist, with pin directions from the LEF."""

    def __init__(self, path, masters, leave_out=SPARE_PREFIX):
        self.ports, self.instances = read_netlist(path)
        self.masters = masters
        self.left_out = {name for name in self.instances if leave_out and name.startswith(leave_out)}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        unknown = {master for master, _ in self.instances.values() if master not in masters}
        if unknown:
            sys.exit(f"{path}: masters missing from the LEF files: {', '.join(sorted(unknown)[:5])}")
        for name, (master, pins) in self.instances.items():
            if name in self.left_out:
                continue
            directions = masters[master].pins
            for pin, net in pins.items():
                if directions.get(pin.split("[")[0]) == "OUTPUT":
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.masters[self.instances[name][0]]

    def is_macro(self, name):
        return self.master(name).kind == "BLOCK"

    def is_clock_gate(self, name):
        return self.instances[name][0].startswith("ICG")

    def is_register(self, name):
        return "CLK" in self.instances[name][1] and not self.is_clock_gate(name) and not self.is_macro(name)

    def clock_root(self, net, through_gates=False):
        """('port', name), ('gate', instance), ('cell', instance), ('undriven', net) or ('loop', net)."""
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net)
            if source[0] == "port":
                return ("port", source[1])
            name = source[1]
            master, pins = self.instances[name]
            if self.is_clock_gate(name):
                if not through_gates:
                    return ("gate", name)
                net = pins["CLK"]
            elif master.startswith(("BUF", "INV", "HB")):
                net = pins["A"]
            else:
                return ("cell", name)
        return ("loop", net)

    def outputs(self, name):
        master, pins = self.instances[name]
        directions = self.masters[master].pins
        return [net for pin, net in pins.items() if directions.get(pin.split("[")[0]) == "OUTPUT"]

    def port_registers(self, prefixes):
        """Registers that a port of these names reaches through logic alone, or that reach it."""
        found = set()
        for port, direction in self.ports.items():
            if not port.startswith(prefixes):
                continue
            stack = [(port, 0)]
            seen = set()
            while stack:
                net, depth = stack.pop()
                if net in seen or depth > 16:
                    continue
                seen.add(net)
                if direction == "input":
                    for name, pin in self.loads[net]:
                        if self.is_register(name):
                            if pin == "D":
                                found.add(name)
                        elif not self.is_macro(name) and not self.is_clock_gate(name):
                            stack.extend((output, depth + 1) for output in self.outputs(name))
                else:
                    source = self.driver.get(net)
                    if source is None or source[0] == "port":
                        continue
                    name = source[1]
                    if self.is_register(name):
                        found.add(name)
                    elif not self.is_macro(name) and not self.is_clock_gate(name):
                        outputs = set(self.outputs(name))
                        stack.extend((input_net, depth + 1) for input_net in self.instances[name][1].values()
                                     if input_net not in outputs)
        return found


# PORT REGISTERS BY SIDE
# Chain and timestamp inputs on the west edge are chain_in_* and ts_in*, with
# chain_in_credit their output. The east edge has the *_out_* names and the
# chain_out_credit input.
WEST_PORTS = ("chain_in_", "ts_in")
EAST_PORTS = ("chain_out_", "ts_out")


def side_registers(design):
    return {"west": design.port_registers(WEST_PORTS), "east": design.port_registers(EAST_PORTS)}


# PERMITTED LEAVES
REFUSALS = ("gated", "fabric tree", "not traced to core_clk", "drives a macro pin", "drives a clock gate",
            "drives other pins", "clocks a port register", "clocks a fabric register")


def classify_clock_nets(design, port_registers):
    """Permitted leaf nets, and refused register clock nets with their reasons."""
    clock_nets = defaultdict(list)
    for name in design.instances:
        if name in design.left_out or not design.is_register(name):
            continue
        clock_nets[design.instances[name][1]["CLK"]].append(name)

    fabric_registers = {name for registers in clock_nets.values() for name in registers
                        if design.clock_root(design.instances[name][1]["CLK"], True) == ("port", FABRIC_CLOCK)}

    permitted = set()
    refused = {}
    for net, registers in clock_nets.items():
        reasons = []
        root = design.clock_root(net)
        if root[0] == "gate":
            reasons.append("gated")
        elif root == ("port", FABRIC_CLOCK):
            reasons.append("fabric tree")
        elif root != ("port", CORE_CLOCK):
            reasons.append("not traced to core_clk")
        others = [(name, pin) for name, pin in design.loads[net] if not (pin == "CLK" and design.is_register(name))]
        if any(design.is_macro(name) for name, _ in others):
            reasons.append("drives a macro pin")
        if any(design.is_clock_gate(name) for name, _ in others):
            reasons.append("drives a clock gate")
        if any(not design.is_macro(name) and not design.is_clock_gate(name) for name, _ in others):
            reasons.append("drives other pins")
        if any(name in port_registers for name in registers):
            reasons.append("clocks a port register")
        if any(name in fabric_registers for name in registers):
            reasons.append("clocks a fabric register")
        if reasons:
            refused[net] = reasons
        else:
            permitted.add(net)
    return permitted, refused


def core_clock_registers(design):
    return sorted(name for name in design.instances
                  if name not in design.left_out and design.is_register(name)
                  and design.clock_root(design.instances[name][1]["CLK"], True) == ("port", CORE_CLOCK))


def def_net_name(layout, net):
    """A netlist net's name as the DEF writes it."""
    if net in layout.nets:
        return net
    escaped = re.sub(r"([\[\]])", r"\\\1", net)
    if escaped in layout.nets:
        return escaped
    return None


# EXCLUDED ZONES
# A spare module must stay out of five kinds of zone, all taken from the
# layout itself:
#   halo      every macro's box grown by macro_halo on each side
#   blockage  every hard placement blockage (macro channels, row ends)
#   south     the spectrum pin strip, from the core's south edge to the top of
#             the highest cell on a spec_* port net, rounded up to a whole row
#   west/east in each row that holds port registers of that side, the span
#             from the westmost to the eastmost of them in that row
# Spare cells never count as port registers or port net cells.
def excluded_zones(layout, design, masters, macro_halo, port_registers_by_side):
    zones = []
    for name, (master, *_rest) in layout.components.items():
        if masters[master].kind != "BLOCK":
            continue
        box = cell_box(layout, masters, name)
        zones.append(("halo", name, (box[0] - macro_halo, box[1] - macro_halo,
                                     box[2] + macro_halo, box[3] + macro_halo)))

    for index, box in enumerate(layout.blockages):
        zones.append(("blockage", f"blockage {index}", box))

    core_south = min(row[1] for row in layout.rows)
    core_west = min(row[0] for row in layout.rows)
    core_east = max(row[2] for row in layout.rows)
    top = core_south
    highest = None
    for port in design.ports:
        if not port.startswith(SOUTH_PATTERN):
            continue
        cells = [name for name, _ in design.loads[port]]
        source = design.driver.get(port)
        if source and source[0] == "inst":
            cells.append(source[1])
        for name in cells:
            if name in design.left_out or name not in layout.components:
                continue
            box = cell_box(layout, masters, name)
            if box and box[3] > top:
                top, highest = box[3], name
    rows = math.ceil(round((top - core_south) / layout.row_height, 6))
    zones.append(("south", f"south strip to {highest}", (core_west, core_south, core_east,
                                                        core_south + rows * layout.row_height)))

    for side, registers in sorted(port_registers_by_side.items()):
        spans = {}
        for name in registers:
            if name in design.left_out or name not in layout.components:
                continue
            box = cell_box(layout, masters, name)
            key = round(box[1], 3)
            low, high = spans.get(key, (box[0], box[2]))
            spans[key] = (min(low, box[0]), max(high, box[2]))
        for y, (low, high) in sorted(spans.items()):
            zones.append((side, f"{side} port register row at y {y:.3f}", (low, y, high, y + layout.row_height)))
    return zones


def region(name):
    """Top unit of an instance, with generate indices dropped (g_lane[3] is g_lane)."""
    unit = name.split(".", 1)[0] if "." in name else "top"
    return re.sub(r"\[\d+\]", "", unit)


def load_all(def_path, netlist_path, lef_paths, settings_path):
    """Masters, layout, design, settings, port registers by side, zones and leaves."""
    for path in [def_path, netlist_path, settings_path, *lef_paths]:
        if not os.path.isfile(path):
            sys.exit(f"missing input: {path}")
    masters, site_height = read_lef(lef_paths)
    if site_height is None:
        sys.exit("no SITE in the LEF files")
    layout = read_def(def_path, site_height)
    design = Design(netlist_path, masters)
    settings = read_settings(settings_path)
    if "macro_halo" not in settings:
        sys.exit(f"{settings_path}: no macro_halo")
    sides = side_registers(design)
    zones = excluded_zones(layout, design, masters, settings["macro_halo"], sides)
    permitted, refused = classify_clock_nets(design, sides["west"] | sides["east"])
    return masters, layout, design, settings, sides, zones, permitted, refused
