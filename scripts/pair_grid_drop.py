#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import deque


# Pin the solver's threads, which would otherwise take every core.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np  # noqa: E402

# SHEET AND CUT RESISTANCE
# Ohm a square for a metal and ohm a cut for a via. These are the kit's figures
# as the sign-off's IR check applies them, so that the two models can be compared.
SHEET_OHMS = {"M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"V7": 8.2, "V8": 6.3}
STACK = (("M7", "V7", "M8"), ("M8", "V8", "M9"))
SOURCE_LAYER = "M9"
MODELLED = {"M7", "M8", "M9"}

SUPPLY_VOLTS = 0.7
PIN_STEP_UM = 1.0             # between load nodes on a block pin
CG_TOLERANCE = 1e-10
CG_LIMIT = 50000


class GridError(Exception):
    pass


# LEF
def read_lef(path, macro):
    text = open(path).read()
    names = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if macro is None:
        if len(names) != 1:
            raise GridError("%s holds %d macros, name one with --macro" % (path, len(names)))
        macro = names[0]
    start = re.search(r"^\s*MACRO\s+%s\s*$" % re.escape(macro), text, re.M)
    if not start:
        raise GridError("%s has no MACRO %s" % (path, macro))
    body = text[start.end():text.index("END %s" % macro, start.end())]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise GridError("%s gives no SIZE for %s" % (path, macro))
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = pin.group(1), pin.group(2)
        if not re.search(r"USE\s+(POWER|GROUND)\s*;", block):
            continue
        layer = None
        rects = []
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(?:MASK\s+\d+\s+)?"
                                 r"([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", block):
            if token.group(1):
                layer = token.group(1)
            elif layer == "M7":
                x1, y1, x2, y2 = (float(v) for v in token.group(2, 3, 4, 5))
                rects.append((x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1]))
        if not rects:
            raise GridError("supply pin %s of %s has no M7 shape" % (name, macro))
        pins[name] = rects
    if not pins:
        raise GridError("%s has no supply pins in %s" % (macro, path))
    return macro, float(size.group(1)), float(size.group(2)), pins


# DEF
def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise GridError("the DEF has no %s section" % name)
    return match.group(1)


def read_vias(text):
    vias = {}
    try:
        body = section(text, "VIAS")
    except GridError:
        return vias
    for entry in body.split(";"):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        options = {}
        rects = []
        i = 2
        while i < len(tokens):
            if tokens[i] != "+":
                raise GridError("via %s: cannot read '%s'" % (name, tokens[i]))
            key = tokens[i + 1]
            i += 2
            if key == "RECT":
                layer = tokens[i]
                i += 1
                if tokens[i] == "+" and tokens[i + 1] == "MASK":
                    i += 3
                x1, y1, x2, y2 = int(tokens[i + 1]), int(tokens[i + 2]), int(tokens[i + 5]), int(tokens[i + 6])
                rects.append((layer, x1, y1, x2, y2))
                i += 8
            else:
                values = []
                while i < len(tokens) and tokens[i] != "+":
                    values.append(tokens[i])
                    i += 1
                options[key] = values
        if "VIARULE" in options:
            if "PATTERN" in options:
                raise GridError("via %s uses a cut pattern, which is not read" % name)
            bottom, cut, top = options["LAYERS"]
            cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
            space_x, space_y = (int(v) for v in options["CUTSPACING"])
            rows, cols = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(v) for v in options.get("ORIGIN", ["0", "0"]))
            pitch_x, pitch_y = cut_x + space_x, cut_y + space_y
            cuts = [(origin_x + (c - (cols - 1) / 2) * pitch_x, origin_y + (r - (rows - 1) / 2) * pitch_y)
                    for r in range(rows) for c in range(cols)]
        else:
            metals = sorted({r[0] for r in rects if r[0].startswith("M")}, key=lambda n: int(n[1:]))
            cut_layers = {r[0] for r in rects if r[0].startswith("V")}
            if len(metals) != 2 or len(cut_layers) != 1:
                raise GridError("via %s: cannot tell its layers" % name)
            bottom, top = metals
            cut = cut_layers.pop()
            cuts = [((r[1] + r[3]) / 2, (r[2] + r[4]) / 2) for r in rects if r[0] == cut]
        vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": cuts}
    return vias


def read_blocks(text, macro):
    blocks = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
                             % re.escape(macro), section(text, "COMPONENTS"), re.M):
        blocks.append((match.group(1).replace("\\", ""), int(match.group(2)), int(match.group(3)), match.group(4)))
    if not blocks:
        raise GridError("the DEF places no instance of %s" % macro)
    return blocks


def point(tokens, i, last):
    if tokens[i] != "(":
        raise GridError("expected a point, found '%s'" % tokens[i])
    values = []
    j = i + 1
    while tokens[j] != ")":
        values.append(tokens[j])
        j += 1
    if len(values) not in (2, 3):
        raise GridError("cannot read point ( %s )" % " ".join(values))
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else 0
    return (x, y), extension, j + 1


def read_special_nets(text, vias):
    nets = {}
    for entry in section(text, "SPECIALNETS").split(";"):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = {"pins": [], "wires": [], "vias": []}
        nets[tokens[1]] = net
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            net["pins"].append((tokens[i + 1], tokens[i + 2]))
            i += 4
        while i < len(tokens):
            if tokens[i] != "+":
                raise GridError("net %s: cannot read '%s'" % (tokens[1], tokens[i]))
            key = tokens[i + 1]
            i += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    i += 1
                i = read_paths(tokens, i, net, vias)
            elif key in ("RECT", "POLYGON"):
                layer = tokens[i]
                i += 1
                if tokens[i] == "+" and tokens[i + 1] == "MASK":
                    i += 3
                corners = []
                while i < len(tokens) and tokens[i] == "(":
                    corner, _, i = point(tokens, i, corners[-1] if corners else None)
                    corners.append(corner)
                if layer in MODELLED:
                    if key == "POLYGON" or len(corners) != 2:
                        raise GridError("net %s: a %s on %s is not read" % (tokens[1], key, layer))
                    (x1, y1), (x2, y2) = corners
                    net["wires"].append(rect_wire(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                while i < len(tokens) and tokens[i] != "+":
                    i += 1
    return nets


def rect_wire(layer, x1, y1, x2, y2, tag=None):
    if x2 - x1 <= y2 - y1:
        return {"layer": layer, "vertical": True, "centre": (x1 + x2) / 2, "low": y1, "high": y2,
                "width": x2 - x1, "tag": tag}
    return {"layer": layer, "vertical": False, "centre": (y1 + y2) / 2, "low": x1, "high": x2,
            "width": y2 - y1, "tag": tag}


def read_paths(tokens, i, net, vias):
    while True:
        layer = tokens[i]
        width = int(tokens[i + 1])
        i += 2
        while i < len(tokens) and tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
            i += 3
        last = None
        last_extension = 0
        while i < len(tokens) and tokens[i] not in ("NEW", "+"):
            if tokens[i] == "MASK":
                i += 2
            elif tokens[i] == "(":
                here, extension, i = point(tokens, i, last)
                if last is not None and layer in MODELLED:
                    net["wires"].append(segment_wire(layer, width, last, here, last_extension, extension))
                last, last_extension = here, extension
            else:
                name = tokens[i]
                i += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if i < len(tokens) and tokens[i] == "DO":
                    columns, rows = int(tokens[i + 1]), int(tokens[i + 3])
                    step_x, step_y = int(tokens[i + 5]), int(tokens[i + 6])
                    i += 7
                if name not in vias:
                    raise GridError("via %s is not defined in the DEF" % name)
                if last is None:
                    raise GridError("via %s has no point" % name)
                for column in range(columns):
                    for row in range(rows):
                        net["vias"].append((name, last[0] + column * step_x, last[1] + row * step_y))
                via = vias[name]
                layer = via["top"] if layer == via["bottom"] else via["bottom"]
        if i < len(tokens) and tokens[i] == "NEW":
            i += 1
            continue
        return i


def segment_wire(layer, width, start, end, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    if x1 == x2:
        low, high = sorted((y1, y2))
        extend = (start_extension, end_extension) if y1 <= y2 else (end_extension, start_extension)
        return {"layer": layer, "vertical": True, "centre": x1, "low": low - extend[0], "high": high + extend[1],
                "width": width, "tag": None}
    if y1 == y2:
        low, high = sorted((x1, x2))
        extend = (start_extension, end_extension) if x1 <= x2 else (end_extension, start_extension)
        return {"layer": layer, "vertical": False, "centre": y1, "low": low - extend[0], "high": high + extend[1],
                "width": width, "tag": None}
    raise GridError("a diagonal wire on %s from %s to %s is not read" % (layer, start, end))


def place_rect(rect, origin, orient, size, units):
    x1, y1, x2, y2 = (round(v * units) for v in rect)
    width, height = (round(v * units) for v in size)
    if orient == "N":
        pass
    elif orient == "S":
        x1, y1, x2, y2 = width - x2, height - y2, width - x1, height - y1
    elif orient == "FN":
        x1, x2 = width - x2, width - x1
    elif orient == "FS":
        y1, y2 = height - y2, height - y1
    else:
        raise GridError("a block turned to %s puts its M7 pins across the layer" % orient)
    return x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]


# NETWORK
class Network:
    def __init__(self):
        self.keys = {}
        self.parent = []
        self.where = []
        self.first, self.second, self.conductance, self.label, self.owner = [], [], [], [], []

    def node(self, wire_index, position):
        key = (wire_index, position)
        if key not in self.keys:
            self.keys[key] = len(self.parent)
            self.parent.append(len(self.parent))
            self.where.append(key)
        return self.keys[key]

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def edge(self, first, second, conductance, label, owner):
        self.first.append(first)
        self.second.append(second)
        self.conductance.append(conductance)
        self.label.append(label)
        self.owner.append(owner)


def merge_collinear(wires):
    groups = {}
    for wire in wires:
        if wire["high"] <= wire["low"] or wire["width"] <= 0:
            continue
        key = (wire["layer"], wire["vertical"], wire["centre"], wire["width"], wire["tag"])
        groups.setdefault(key, []).append(wire)
    merged = []
    for group in groups.values():
        group.sort(key=lambda w: w["low"])
        current = dict(group[0])
        for wire in group[1:]:
            if wire["low"] <= current["high"]:
                current["high"] = max(current["high"], wire["high"])
            else:
                merged.append(current)
                current = dict(wire)
        merged.append(current)
    return merged


def bounds(wire):
    half = wire["width"] / 2
    if wire["vertical"]:
        return wire["centre"] - half, wire["low"], wire["centre"] + half, wire["high"]
    return wire["low"], wire["centre"] - half, wire["high"], wire["centre"] + half


def along(wire, x, y):
    value = y if wire["vertical"] else x
    return min(max(value, wire["low"]), wire["high"])


def build(net_name, net, vias, blocks, lumped, block_amps, units):
    wires = net["wires"][:]
    for block in blocks:
        for rect in block["pins"][net_name]:
            wires.append(rect_wire("M7", *rect, tag=block["name"]))
    wires = merge_collinear(wires)
    for index, wire in enumerate(wires):
        wire["index"] = index
        wire["bounds"] = bounds(wire)
    by_layer = {}
    for wire in wires:
        by_layer.setdefault(wire["layer"], []).append(wire)
    if not by_layer.get(SOURCE_LAYER):
        raise GridError("%s has no %s straps to feed it" % (net_name, SOURCE_LAYER))
    boxes = {layer: np.array([w["bounds"] for w in items], dtype=float) for layer, items in by_layer.items()}
    network = Network()

    # Wire ends
    for wire in wires:
        if wire["layer"] != SOURCE_LAYER:
            network.node(wire["index"], wire["low"])
            network.node(wire["index"], wire["high"])

    # Overlaps on one layer
    for layer, items in by_layer.items():
        if layer == SOURCE_LAYER:
            continue
        for first in range(len(items)):
            for second in range(first + 1, len(items)):
                a, b = items[first]["bounds"], items[second]["bounds"]
                x1, y1, x2, y2 = max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])
                if x1 > x2 or y1 > y2:
                    continue
                x, y = (x1 + x2) / 2, (y1 + y2) / 2
                network.join(network.node(items[first]["index"], along(items[first], x, y)),
                             network.node(items[second]["index"], along(items[second], x, y)))

    # Vias, cut by cut
    # Each cut joins the node at its row on a vertical wire to the node at its
    # column on a horizontal one. One resistor at the centre of an M8-M7 array
    # would lengthen the current's way along the pin by up to 0.8 um and raise
    # the lumped VDD figure by about 15 %.
    placements = []
    dangling = []
    for name, x, y in net["vias"]:
        via = vias[name]
        if (via["bottom"], via["cut"], via["top"]) not in STACK:
            continue
        cuts = np.array(via["cuts"], dtype=float) + (x, y)
        ends = []
        for layer in (via["bottom"], via["top"]):
            if layer not in boxes:
                ends.append(None)
                continue
            box = boxes[layer]
            inside = ((cuts[:, None, 0] >= box[None, :, 0]) & (cuts[:, None, 0] <= box[None, :, 2]) &
                      (cuts[:, None, 1] >= box[None, :, 1]) & (cuts[:, None, 1] <= box[None, :, 3]))
            ends.append(np.where(inside.any(axis=1), inside.argmax(axis=1), -1))
        if ends[0] is None or ends[1] is None or (ends[0] < 0).any() or (ends[1] < 0).any():
            dangling.append((name, x, y))
            continue
        owner = len(placements)
        placements.append({"via": name, "x": x, "y": y, "cut": via["cut"], "cuts": len(cuts),
                           "bottom": by_layer[via["bottom"]][ends[0][0]]["index"],
                           "top": by_layer[via["top"]][ends[1][0]]["index"]})
        conductance = 1.0 / CUT_OHMS[via["cut"]]
        for (cx, cy), low, high in zip(cuts, ends[0], ends[1]):
            bottom = by_layer[via["bottom"]][low]
            top = by_layer[via["top"]][high]
            a = network.node(bottom["index"], along(bottom, cx, cy))
            b = -1 if top["layer"] == SOURCE_LAYER else network.node(top["index"], along(top, cx, cy))
            network.edge(a, b, conductance, via["cut"], owner)

    # Centre rows
    # The sign-off's model ties a block's pins together at the block's centre
    # row and draws the block's whole current there, so the lumped case joins
    # those nodes into one.
    pins = {block["name"]: [w for w in wires if w["tag"] == block["name"]] for block in blocks}
    centres = {}
    for block in blocks:
        if not pins[block["name"]]:
            raise GridError("%s has no %s pin" % (block["name"], net_name))
        if lumped:
            members = [network.node(w["index"], along(w, w["centre"], block["centre_row"]))
                       for w in pins[block["name"]]]
            for member in members[1:]:
                network.join(members[0], member)
            centres[block["name"]] = members[0]

    # Pin nodes
    # Half of a segment's share at either end puts the right voltage on the
    # nodes only, so the pins get a node every micron to show the drop midway
    # between two M8 straps.
    if not lumped:
        for block in blocks:
            for wire in pins[block["name"]]:
                steps = int(np.ceil((wire["high"] - wire["low"]) / (PIN_STEP_UM * units)))
                for position in np.linspace(wire["low"], wire["high"], steps + 1)[1:-1]:
                    network.node(wire["index"], round(float(position)))

    # Metal segments
    positions = {}
    for wire_index, position in network.keys:
        positions.setdefault(wire_index, set()).add(position)
    for wire in wires:
        if wire["layer"] == SOURCE_LAYER:
            continue
        stops = sorted(positions[wire["index"]])
        for low, high in zip(stops, stops[1:]):
            ohms = SHEET_OHMS[wire["layer"]] * (high - low) / wire["width"]
            network.edge(network.node(wire["index"], low), network.node(wire["index"], high), 1.0 / ohms,
                         wire["layer"], wire["index"])

    # Block current
    # Distributed, each pin segment takes its share of the block's current by
    # length, half at either end, so the current is even along the pins.
    loads = {}
    for block in blocks:
        if lumped:
            loads[centres[block["name"]]] = block_amps
            continue
        length = sum(w["high"] - w["low"] for w in pins[block["name"]])
        for wire in pins[block["name"]]:
            stops = sorted(positions[wire["index"]])
            for low, high in zip(stops, stops[1:]):
                share = block_amps * (high - low) / length / 2
                for position in (low, high):
                    node = network.node(wire["index"], position)
                    loads[node] = loads.get(node, 0.0) + share

    return wires, network, loads, placements, dangling


# SOLVE
def conjugate_gradient(count, first, second, conductance, to_source, load):
    diagonal = to_source + np.bincount(first, conductance, count) + np.bincount(second, conductance, count)

    def apply(x):
        return (diagonal * x - np.bincount(first, conductance * x[second], count)
                - np.bincount(second, conductance * x[first], count))

    inverse = 1.0 / diagonal
    x = np.zeros(count)
    residual = load.copy()
    z = inverse * residual
    direction = z.copy()
    rz = residual @ z
    norm = np.linalg.norm(load)
    for iteration in range(1, CG_LIMIT + 1):
        product = apply(direction)
        step = rz / (direction @ product)
        x += step * direction
        residual -= step * product
        if np.linalg.norm(residual) <= CG_TOLERANCE * norm:
            return x, iteration, np.linalg.norm(load - apply(x)) / norm
        z = inverse * residual
        rz_next = residual @ z
        direction = z + (rz_next / rz) * direction
        rz = rz_next
    raise GridError("the solve did not converge in %d iterations" % CG_LIMIT)


def solve(net_name, network, loads):
    roots = np.array([network.find(i) for i in range(len(network.parent))])
    _, node_of = np.unique(roots, return_inverse=True)
    total = int(node_of.max()) + 1
    first = node_of[np.array(network.first)]
    raw_second = np.array(network.second)
    second = np.where(raw_second >= 0, node_of[np.maximum(raw_second, 0)], -1)
    conductance = np.array(network.conductance)
    load = np.zeros(total)
    for node, amps in loads.items():
        load[node_of[node]] += amps
    if (first == second).any():
        raise GridError("%s: a resistor joins a node to itself" % net_name)

    # Reach from the sources
    inner = second >= 0
    neighbours = [[] for _ in range(total)]
    for a, b in zip(first[inner].tolist(), second[inner].tolist()):
        neighbours[a].append(b)
        neighbours[b].append(a)
    reached = np.zeros(total, dtype=bool)
    queue = deque(set(first[~inner].tolist()))
    reached[list(queue)] = True
    while queue:
        here = queue.popleft()
        for there in neighbours[here]:
            if not reached[there]:
                reached[there] = True
                queue.append(there)
    if not reached.any():
        raise GridError("%s: no source is reached" % net_name)
    stranded = load[~reached].sum()
    if stranded > 0:
        raise GridError("%s: %.1f mA of block current reaches no source" % (net_name, 1e3 * stranded))

    # Free nodes only
    index = np.full(total, -1)
    count = int(reached.sum())
    index[reached] = np.arange(count)
    free = inner & reached[first]
    grounded = ~inner
    to_source = np.bincount(index[first[grounded]], conductance[grounded], count)
    drop, iterations, residual = conjugate_gradient(count, index[first[free]], index[second[free]],
                                                    conductance[free], to_source, load[reached])
    if not np.isfinite(drop).all():
        raise GridError("%s: the solve gave no finite result" % net_name)
    if abs(conductance[grounded] @ drop[index[first[grounded]]] - load.sum()) > 1e-6 * load.sum():
        raise GridError("%s: the sources do not deliver the load" % net_name)
    full = np.zeros(total)
    full[reached] = drop
    other = np.where(inner, full[np.maximum(second, 0)], 0.0)
    return {"node_of": node_of, "drop": full, "first": first, "second": second, "conductance": conductance,
            "label": np.array(network.label), "owner": np.array(network.owner),
            "amps": conductance * (full[first] - other), "load": load, "nodes": count,
            "islands": total - count, "iterations": iterations, "residual": residual, "reached": reached,
            "index": index, "free": free, "grounded": grounded, "to_source": to_source}


# REPORT
def layer_split(result, worst):
    first, second, conductance, label = (result[k] for k in ("first", "second", "conductance", "label"))
    reached, index, free, grounded = (result[k] for k in ("reached", "index", "free", "grounded"))

    # Each resistor's share of the worst node's drop is its current times the
    # voltage across it when one ampere alone is drawn at that node. The
    # shares add up to the drop exactly, where a walk along the largest current
    # would wander off through the parallel cuts of a via array.
    unit = np.zeros(int(reached.sum()))
    unit[index[worst]] = 1.0
    response, _, _ = conjugate_gradient(len(unit), index[first[free]], index[second[free]], conductance[free],
                                        result["to_source"], unit)
    full = np.zeros(len(reached))
    full[reached] = response
    across = full[first] - np.where(grounded, 0.0, full[np.maximum(second, 0)])
    share = result["amps"] * across
    if abs(share.sum() - result["drop"][worst]) > 1e-6 * result["drop"][worst]:
        raise GridError("the layer shares do not add up to the worst drop")
    return {name: float(share[label == name].sum()) for name in set(label.tolist())}


def locate(wires, network, result, node, units):
    members = np.nonzero(result["node_of"] == node)[0]
    wire_index, position = network.where[members[0]]
    wire = wires[wire_index]
    x, y = (wire["centre"], position) if wire["vertical"] else (position, wire["centre"])
    place = "%s (%.3f, %.3f) um" % (wire["layer"], x / units, y / units)
    if wire["tag"] is not None:
        place += ", %s pin" % wire["tag"]
        if len(members) > 1:
            place += ", %d pins joined" % len(members)
    return place


def summary(values):
    values = np.array(values)
    return "%.2f mA mean, %.2f mA most" % (1e3 * values.mean(), 1e3 * values.max())


def currents(wires, result, placements, units):
    amps, label, owner = (result[k] for k in ("amps", "label", "owner"))
    cut = np.isin(label, list(CUT_OHMS))
    by_placement = np.bincount(owner[cut], np.abs(amps[cut]), len(placements))
    metal = ~cut
    on_pin = np.zeros(len(label), dtype=bool)
    on_pin[metal] = np.array([w["tag"] is not None for w in wires])[owner[metal]]
    lines = []

    # M9 straps and M9-M8 crossings
    v8 = [k for k, p in enumerate(placements) if p["cut"] == "V8"]
    strap_amps = {}
    for k in v8:
        strap_amps[placements[k]["top"]] = strap_amps.get(placements[k]["top"], 0.0) + by_placement[k]
    if v8:
        lines.append("  into each M9 strap: %s, %d straps" % (summary(list(strap_amps.values())), len(strap_amps)))
        lines.append("  each M9-M8 crossing: %s, %.4f ohm (%d cuts)" % (
            summary(by_placement[v8]), CUT_OHMS["V8"] / placements[v8[0]]["cuts"], placements[v8[0]]["cuts"]))

    # M8 straps
    m8 = label == "M8"
    if m8.any():
        k = int(np.argmax(np.where(m8, np.abs(amps), 0.0)))
        lines.append("  M8 segment: %.2f mA most, on the strap at y = %.3f um" % (
            1e3 * abs(amps[k]), wires[owner[k]]["centre"] / units))

    # M8-M7 crossings and M7 pins
    v7 = [k for k, p in enumerate(placements) if p["cut"] == "V7" and wires[p["bottom"]]["tag"] is not None]
    if v7:
        lines.append("  each M8-M7 crossing on a block pin: %s, %.4f ohm (%d cuts)" % (
            summary(by_placement[v7]), CUT_OHMS["V7"] / placements[v7[0]]["cuts"], placements[v7[0]]["cuts"]))
    m7 = (label == "M7") & on_pin
    if m7.any():
        lines.append("  M7 block pin segment: %.2f mA most" % (1e3 * np.abs(amps[m7]).max()))
    return lines


# MAIN
def main():
    parser = argparse.ArgumentParser(
        description="Static IR drop of the pair's own M7 to M9 grid, with each block's current on its M7 supply pins.")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed pair DEF")
    parser.add_argument("--lef", required=True, help="the block's LEF")
    parser.add_argument("--macro", help="the block's master, if the LEF holds more than one")
    parser.add_argument("--block-mw", type=float, required=True, help="power of one block instance")
    parser.add_argument("--max-percent", type=float, required=True, help="limit on each net's drop")
    parser.add_argument("--volts", type=float, default=SUPPLY_VOLTS)
    parser.add_argument("--lumped", action="store_true",
                        help="draw each block's current at its pins' nodes on its centre row")
    parser.add_argument("--nets", nargs="+", help="supply nets to solve; default: those of the block's supply pins")
    arguments = parser.parse_args()

    try:
        macro, width, height, lef_pins = read_lef(arguments.lef, arguments.macro)
        text = open(arguments.def_file).read()
        units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        vias = read_vias(text)
        nets = read_special_nets(text, vias)

        # Blocks and their pins' nets
        blocks = []
        pin_net = {}
        for name, x, y, orient in read_blocks(text, macro):
            block = {"name": name, "centre_row": y + round(height * units) / 2, "pins": {}}
            for pin, rects in lef_pins.items():
                owners = [n for n, net in nets.items() if (name, pin) in net["pins"] or ("*", pin) in net["pins"]]
                if len(owners) != 1:
                    raise GridError("%s pin %s is on %d special nets" % (name, pin, len(owners)))
                pin_net.setdefault(pin, owners[0])
                placed = [place_rect(r, (x, y), orient, (width, height), units) for r in rects]
                block["pins"].setdefault(owners[0], []).extend(placed)
            blocks.append(block)
        net_names = arguments.nets or sorted(set(pin_net.values()))
        block_amps = arguments.block_mw / 1000 / arguments.volts

        print("PAIR GRID DROP: %s load, %d blocks of %s at %.1f mW (%.1f mA at %.3f V), strip cells left out, %s" % (
            "lumped" if arguments.lumped else "distributed", len(blocks), macro, arguments.block_mw,
            1e3 * block_amps, arguments.volts, arguments.def_file))
        worst_percent = 0.0
        for net_name in net_names:
            if net_name not in nets:
                raise GridError("the DEF has no special net %s" % net_name)
            for block in blocks:
                if net_name not in block["pins"]:
                    raise GridError("%s has no pin on %s" % (block["name"], net_name))
            wires, network, loads, placements, dangling = build(net_name, nets[net_name], vias, blocks,
                                                                arguments.lumped, block_amps, units)
            result = solve(net_name, network, loads)
            drop = result["drop"]
            worst = int(np.argmax(drop))
            percent = 100 * drop[worst] / arguments.volts
            worst_percent = max(worst_percent, percent)
            split = layer_split(result, worst)

            print("")
            print("%s: %d nodes, %d resistors, %d via placements, %d iterations, residual %.1e" % (
                net_name, result["nodes"], len(result["first"]), len(placements), result["iterations"],
                result["residual"]))
            if dangling:
                name, x, y = dangling[0]
                print("  %d M7-M8 and M8-M9 via placements land on no wire and are left out, "
                      "the first %s at (%.3f, %.3f) um" % (len(dangling), name, x / units, y / units))
            if result["islands"]:
                print("  %d nodes reach no source and carry no load, left out" % result["islands"])
            print("  worst %.2f mV (%.3f %%) at %s" % (1e3 * drop[worst], percent,
                                                      locate(wires, network, result, worst, units)))
            for block in blocks:
                tagged = [result["node_of"][i] for i, (w, _) in enumerate(network.where)
                          if wires[w]["tag"] == block["name"]]
                node = max(tagged, key=lambda n: drop[n])
                print("  %s worst %.2f mV (%.3f %%) at %s" % (block["name"], 1e3 * drop[node],
                                                             100 * drop[node] / arguments.volts,
                                                             locate(wires, network, result, node, units)))
            print("  worst node's drop by layer: %s" % ", ".join(
                "%s %.2f mV" % (name, 1e3 * split.get(key, 0.0))
                for name, key in (("M9-M8 vias", "V8"), ("M8", "M8"), ("M8-M7 vias", "V7"), ("M7", "M7"))))
            for line in currents(wires, result, placements, units):
                print(line)
    except (GridError, OSError, ValueError, IndexError, KeyError, AttributeError) as error:
        print("error: %s" % error)
        print("PAIR GRID DROP FAIL")
        return 1

    print("")
    verdict = "PASS" if worst_percent <= arguments.max_percent else "FAIL"
    print("worst %.3f %% against %.3f %%" % (worst_percent, arguments.max_percent))
    print("PAIR GRID DROP %s" % verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
