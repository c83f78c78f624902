import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

# GROUPS
BLOCK_UNITS = {
    "u_spec_in": "spectrum input",
    "u_cal_mem": "calibration memory",
    "g_lane": "lanes",
    "u_tracker": "tracker",
    "u_store": "spectrum store",
    "u_centroid": "centroid",
    "u_mapper": "mapper",
    "u_chain": "result chain",
    "u_regs": "AHB registers",
    "u_cdc": "clock-domain crossings",
}

PAIR_KINDS = [
    (r"^port_buffer_spec_", "spectrum port buffers"),
    (r"^port_buffer_(ahb_|irq)", "AHB port buffers"),
    (r"^port_buffer_scan_", "scan port buffers"),
    (r"^port_buffer_(chain_|ts_)", "chain and timestamp port buffers"),
    (r"^core_clk_tap_", "reset register clock taps"),
    (r"rst|reset", "reset buffers and registers"),
    (r"_clk_spine_", "clock spine"),
    (r"^hold", "hold buffers"),
    (r"^(load_slew|rebuffer|input|output|split|wire)\d", "repair buffers"),
]

# Legend order
COLOURS = {
    "spectrum input": 0x1f77b4,
    "calibration memory": 0xbcbd22,
    "lanes": 0xff7f0e,
    "tracker": 0xd62728,
    "spectrum store": 0xffcc00,
    "centroid": 0x2ca02c,
    "mapper": 0x9467bd,
    "result chain": 0x8c564b,
    "AHB registers": 0xe377c2,
    "clock-domain crossings": 0x17becf,
    "spectrum port buffers": 0x1f77b4,
    "AHB port buffers": 0xe377c2,
    "scan port buffers": 0x2ca02c,
    "chain and timestamp port buffers": 0x17becf,
    "reset register clock taps": 0xbcbd22,
    "reset buffers and registers": 0x9467bd,
    "hold buffers": 0xff7f0e,
    "repair buffers": 0x8c564b,
    "clock spine": 0xd62728,
    "clock tree": 0x202020,
    "other": 0x8c8c8c,
    "rewired nets": 0xe00000,
    "ECO cells": 0x000000,
    "spare cells": 0x000000,
    "used spares": 0x000000,
}

CLOCK_TREE = re.compile(r"^(clkbuf_|clkload\d|sram_clock_buffer_)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_AND_CLOCK_PINS = {"CLK", "clk", "SE", "SI"}


def plain(name):
    return name.replace("\\", "")


def block_unit(name):
    top = re.split(r"[.\[]", plain(name), maxsplit=1)[0]
    return BLOCK_UNITS.get(top)


def pair_kind(name):
    for pattern, kind in PAIR_KINDS:
        if re.search(pattern, plain(name)):
            return kind
    return "other"


def macro_label(name):
    match = re.match(r"u_(cal_mem|mapper|store)\.g_bank\[(\d+)\]", plain(name))
    if match is None:
        return plain(name)
    short = {"cal_mem": "cal", "mapper": "coef", "store": "store"}[match.group(1)]
    return f"{short} {match.group(2)}"


# LEF
def read_lefs(paths):
    sizes = {}
    classes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return sizes, classes, directions


# DEF
Component = collections.namedtuple("Component", "name master x y orient")
Net = collections.namedtuple("Net", "name use pins wires")

PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def statement(line, lines):
    text = [line]
    while not text[-1].rstrip().endswith(";"):
        text.append(next(lines))
    return " ".join(text)


def route_wires(text):
    wires = []
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", text)[1:]:
        part = re.sub(r"RECT\s*\([^)]*\)", " ", part)
        points = []
        x = y = None
        for x_text, y_text in POINT.findall(part):
            x = x if x_text == "*" else int(x_text)
            y = y if y_text == "*" else int(y_text)
            points.append((x, y))
        wires += [(start, end) for start, end in zip(points, points[1:]) if start != end]
    return wires


def read_def(path, with_wires):
    die = None
    dbu = 1000
    components = []
    nets = []
    section = None
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(*values[:4])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = PLACEMENT.search(statement(line, lines))
                if match:
                    x, y, orient = match.groups()
                    components.append(Component(words[1], words[2], int(x), int(y), orient))
            elif section == "NETS" and words[0] == "-":
                head, _, rest = statement(line, lines).partition("+")
                pins = [(inst, pin) for inst, pin in CONNECTION.findall(head) if inst != "PIN"]
                use = re.search(r"\bUSE\s+(\w+)", rest)
                wanted = with_wires is True or (with_wires and words[1].replace("\\", "") in with_wires)
                wires = route_wires(rest) if wanted else []
                nets.append(Net(words[1], use.group(1) if use else "SIGNAL", pins, wires))
    return die, dbu, components, nets


# UNITS BY CONNECTIVITY
# Synthesis flattens the block, so only registers, macros and a few tie cells
# keep a hierarchical name. Every other cell takes the unit of the nearest
# register that it feeds, because a register's next state is computed in its
# own module. Cells that feed only ports or nothing take the unit of the
# nearest cell on a net of up to 32 pins.
def spread_units(groups, nets, directions, masters):
    drivers = {}
    inputs = collections.defaultdict(list)
    neighbours = collections.defaultdict(set)
    for net in nets:
        if net.use != "SIGNAL":
            continue
        cells = []
        for inst, pin in net.pins:
            if pin in SCAN_AND_CLOCK_PINS:
                continue
            cells.append(inst)
            if directions.get((masters.get(inst), pin)) == "OUTPUT":
                drivers[net.name] = inst
            else:
                inputs[inst].append(net.name)
        if len(cells) <= 32:
            for inst in cells:
                neighbours[inst].update(cells)

    frontier = [name for name, group in groups.items() if group in BLOCK_UNITS.values()]
    while frontier:
        reached = []
        for inst in frontier:
            for net in inputs.get(inst, ()):
                driver = drivers.get(net)
                if driver in groups and groups[driver] is None:
                    groups[driver] = groups[inst]
                    reached.append(driver)
        frontier = reached

    frontier = [name for name, group in groups.items() if group in BLOCK_UNITS.values()]
    while frontier:
        reached = []
        for inst in frontier:
            for other in neighbours.get(inst, ()):
                if other in groups and groups[other] is None:
                    groups[other] = groups[inst]
                    reached.append(other)
        frontier = reached


def group_cells(level, components, nets, classes, directions):
    groups = {}
    blocks = []
    for component in components:
        master_class = classes.get(component.master, "CORE")
        if master_class == "BLOCK":
            blocks.append(component)
            groups[component.name] = block_unit(component.name) if level == "block" else None
        elif master_class != "CORE" or PHYSICAL.match(component.master):
            continue
        elif level == "pair":
            groups[component.name] = pair_kind(component.name)
        elif CLOCK_TREE.match(plain(component.name)):
            groups[component.name] = "clock tree"
        else:
            groups[component.name] = block_unit(component.name)
    if level == "block":
        masters = {component.name: component.master for component in components}
        spread_units(groups, nets, directions, masters)
    for block in blocks:
        del groups[block.name]
    return {name: group or "other" for name, group in groups.items()}, blocks


# SHAPES
def footprint(component, sizes, dbu):
    width, height = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(component.x, component.y,
                  component.x + round(width * dbu), component.y + round(height * dbu))


def grown(box, minimum):
    centre = box.center()
    half_width = max(box.width(), minimum) // 2
    half_height = max(box.height(), minimum) // 2
    if half_width * 2 <= box.width() and half_height * 2 <= box.height():
        return box
    return db.Box(centre.x - half_width, centre.y - half_height,
                  centre.x + half_width, centre.y + half_height)


# KLayout's built-in font has capitals only, so every label is drawn in capitals.
def text(string, height, origin, vertical=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, 1.0, height / generator.dheight())
    box = region.bbox()
    region.move(-box.left, -box.bottom)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
        region.move(box.height(), 0)
    return region.moved(origin.x, origin.y)


def text_width(string, height):
    return text(string, height, db.Point(0, 0)).bbox().width()


def label(shapes, box, string, pixel):
    across = min(0.8 * box.width() / (0.75 * len(string)), 0.5 * box.height())
    along = min(0.8 * box.height() / (0.75 * len(string)), 0.5 * box.width())
    height = round(max(min(max(across, along), 22 * pixel), 9 * pixel))
    width = text_width(string, height)
    centre = box.center()
    if along > across:
        shapes.insert(text(string, height, centre - db.Vector(height // 2, width // 2), True))
    else:
        shapes.insert(text(string, height, centre - db.Vector(width // 2, height // 2)))


# PICTURE
def draw(args):
    sizes, classes, directions = read_lefs(args.lef)
    rewired = set()
    if args.mark_nets:
        rewired = {line.strip() for line in open(args.mark_nets) if line.strip()}
    die, dbu, components, nets = read_def(args.def_file, args.wires or rewired)
    groups, blocks = group_cells(args.level, components, nets, classes, directions)
    marked = set()
    if args.mark_new:
        _, _, start, _ = read_def(args.mark_new, False)
        known = {component.name for component in start}
        marked = {name for name in groups if name not in known}
    if args.mark_cells:
        missing = set(args.mark_cells) - set(groups)
        if missing:
            raise SystemExit(f"no placed cell {' '.join(sorted(missing))}")
        marked |= set(args.mark_cells)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(args.level)
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[name])

    pixel = die.width() / (0.96 * args.width)
    minimum = round(args.min_cell_pixels * pixel)
    by_name = {component.name: component for component in components}
    for name, group in groups.items():
        shapes(group).insert(grown(footprint(by_name[name], sizes, dbu), minimum))
    marked_size = round(args.mark_pixels * pixel)
    for name in marked:
        shapes(args.mark_label).insert(grown(footprint(by_name[name], sizes, dbu), marked_size))

    if args.wires:
        for net in nets:
            target = shapes("clock wires" if net.use == "CLOCK" else "wires")
            for start, end in net.wires:
                target.insert(db.Path([db.Point(*start), db.Point(*end)], round(pixel)))
    drawn = 0
    for net in nets:
        if net.name.replace("\\", "") not in rewired:
            continue
        drawn += 1
        for start, end in net.wires:
            shapes("rewired nets").insert(db.Path([db.Point(*start), db.Point(*end)], round(args.mark_pixels * pixel)))
    if drawn != len(rewired):
        raise SystemExit(f"{len(rewired) - drawn} of the nets to mark are not in {args.def_file}")

    for block in blocks:
        box = footprint(block, sizes, dbu)
        shapes("macro fill").insert(box)
        shapes("macro frame").insert(box)
        name = macro_label(block.name) if args.level == "block" else plain(block.name)
        label(shapes("text"), box, name, pixel)
    shapes("die").insert(die)

    # Legend
    counts = collections.Counter(groups.values())
    if marked:
        counts[args.mark_label] = len(marked)
    if rewired:
        counts["rewired nets"] = len(rewired)
    legend = [group for group in COLOURS if group in counts]
    height = round(15 * pixel)
    gap = round(8 * pixel)
    x = die.left
    y = die.bottom - round(12 * pixel) - height
    for group in legend:
        caption = f"{group} ({counts[group]})"
        width = height + gap // 2 + text_width(caption, height) + 3 * gap
        if x + width > die.right and x > die.left:
            x = die.left
            y -= height + gap
        shapes(group).insert(db.Box(x, y, x + height, y + height))
        shapes("text").insert(text(caption, height, db.Point(x + height + gap // 2, y)))
        x += width
        print(f"{group}: {counts[group]}")

    # Drawing order, bottom first
    styles = [("die", None, 0x000000, 1), ("macro fill", 0xe4e4e4, None, 0),
              ("macro frame", None, 0x202020, 2), ("wires", 0xc8c8c8, None, 0),
              ("clock wires", 0xf09090, None, 0)]
    styles += [(group, COLOURS[group], None, 0) for group in legend]
    styles += [("text", 0x000000, None, 0)]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", str(args.threads))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, fill, frame, frame_width in styles:
        if name not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layers[name])
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.dither_pattern = 1 if fill is None else 0
        properties.fill_color = 0xffffff if fill is None else fill
        properties.frame_color = fill if frame is None else frame
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)

    margin = round(0.02 * die.width())
    area = db.Box(die.left - margin, y - round(8 * pixel), die.right + margin, die.top + margin)
    area = area.to_dtype(layout.dbu)
    image_height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.png, args.width, image_height, 0, 2, 0, area, False)
    print(f"wrote {args.png} ({args.width} x {image_height} pixels)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--level", choices=["block", "pair"], default="block")
    parser.add_argument("--wires", action="store_true")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--min-cell-pixels", type=float, default=0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mark-new", metavar="START_DEF", help="mark the cells that this DEF does not hold")
    parser.add_argument("--mark-pixels", type=float, default=5)
    parser.add_argument("--mark-cells", nargs="+", metavar="NAME", help="mark these cells")
    parser.add_argument("--mark-nets", metavar="FILE", help="draw the wires of the nets that this file names")
    parser.add_argument("--mark-label", choices=("ECO cells", "spare cells", "used spares"), default="ECO cells")
    draw(parser.parse_args())


main()
