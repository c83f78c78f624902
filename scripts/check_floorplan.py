#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
UTILIZATION = 0.62
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.80
SCAN_CHAINS = 16
TOP_LAYER = 7
MACRO_ROW = ["fakeram7_256x256"] * 8 + ["fakeram_256x128"] * 2
REGFILES = 4
ORIENT_LEFT = "S"     # R180
ORIENT_RIGHT = "FS"   # MX
CHAIN_LAYERS = {"M4", "M6"}
BUS_LAYERS = {"M5", "M7"}
WEST_END = 20.0       # um from the west edge for clock, reset and scan pins
CLOCK_CORNER = 5.0    # um from the west edge for core_clk
PASS_THROUGH = ("BUF", "HB", "INV")


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text).groups()]
    design["die"] = [v / units for v in die]

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "placed": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["placed"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
            elif word == "HALO":
                entry["halo"] = [int(v) / units for v in words[index + 1:index + 5]]
        design["components"][unescape(words[1])] = entry

    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        entry = {"net": unescape(words[words.index("NET") + 1]) if "NET" in words else None}
        if "LAYER" in words:
            index = words.index("LAYER")
            entry["layer"] = words[index + 1]
            numbers = [int(v) for v in words[index + 2:index + 10] if re.match(r"-?\d+$", v)]
            entry["shape"] = [v / units for v in numbers[:4]]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                entry["at"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
        design["pins"][unescape(words[1])] = entry

    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][unescape(words[1])] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words):
                design["layers"].add(words[index + 1])

    for words in statements(section("SPECIALNETS")):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["layers"].add(words[index + 1])

    for words in statements(section("BLOCKAGES")):
        if words[:2] == ["-", "PLACEMENT"]:
            numbers = [int(v) for v in words if re.match(r"-?\d+$", v)]
            design["blockages"].append([v / units for v in numbers[:4]])
    return design


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def box(component, sizes):
    x, y = component["placed"]
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width, y + height]


def pin_box(pin):
    x, y = pin["at"]
    x1, y1, x2, y2 = pin["shape"]
    if pin["orient"] in ("N", "FN"):
        return [x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)]
    return [x - max(x1, x2), y - max(y1, y2), x - min(x1, x2), y - min(y1, y2)]


def side(pin, die):
    x1, y1, x2, y2 = pin_box(pin)
    if abs(x1 - die[0]) < 1e-3:
        return "west"
    if abs(x2 - die[2]) < 1e-3:
        return "east"
    if abs(y1 - die[1]) < 1e-3:
        return "south"
    if abs(y2 - die[3]) < 1e-3:
        return "north"
    return "inside"


def bank(name):
    match = re.search(r"g_bank\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes, directions = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    die = design["die"]
    margin = float(settings["core_margin"][0])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    components = design["components"]
    result = Checker()

    # SETTINGS
    result.check("settings/utilization", float(settings["util"][0]) == UTILIZATION,
                 "util %s, the plan %.2f" % (settings["util"][0], UTILIZATION))
    result.check("settings/aspect", float(settings["aspect"][0]) == ASPECT,
                 "aspect %s, the plan %.1f" % (settings["aspect"][0], ASPECT))
    tops = [layer_number(settings[key][0].split("-")[-1]) for key in ("signal_layers", "clock_layers")]
    result.check("settings/routing_layers", max(tops) <= TOP_LAYER,
                 "signals %s, clocks %s" % (settings["signal_layers"][0], settings["clock_layers"][0]))
    result.check("settings/scan_chains", int(settings["scan_chains"][0]) == SCAN_CHAINS,
                 "%s chains" % settings["scan_chains"][0])

    # OUTLINE AND UTILIZATION
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    result.check("outline/aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                 "core %.2f x %.2f um, %.3f:1" % (core[2] - core[0], core[3] - core[1], aspect))
    cells = macros = 0.0
    for component in components.values():
        master = component["master"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macros += width * height
        else:
            cells += width * height
    utilization = (cells + macros) / core_area
    result.check("outline/utilization", UTILIZATION - 0.03 <= utilization <= PLACED_UTILIZATION_MAX,
                 "cells %.0f um2 and macros %.0f um2 over %.0f um2: %.1f%%"
                 % (cells, macros, core_area, 100 * utilization))

    # MACRO ROW
    row = sorted((name for name, c in components.items() if c["master"] in set(MACRO_ROW)),
                 key=lambda name: box(components[name], sizes)[0])
    masters = [components[name]["master"] for name in row]
    banks = [bank(name) for name in row]
    expected_banks = list(range(8)) + [0, 1]
    result.check("macros/row_order", masters == MACRO_ROW and banks == expected_banks,
                 "west to east: %s" % " ".join("%s[%d]" % (m.split("_")[-1], b) for m, b in zip(masters, banks)))
    boxes = [box(components[name], sizes) for name in row]
    top = all(abs(b[3] - core[3]) < 0.5 for b in boxes) if boxes else False
    result.check("macros/north_edge", top and all(b[0] >= core[0] and b[2] <= core[2] for b in boxes),
                 "all row macros end within 0.5 um of the core's top and lie inside it")
    orients = [components[name]["orient"] for name in row]
    wanted = [ORIENT_LEFT, ORIENT_RIGHT] * 5
    result.check("macros/orientation", orients == wanted,
                 "pairs %s, wanted %s" % (" ".join(orients), " ".join(wanted)))
    regfiles = [name for name, c in components.items() if c["master"] == "fakeregfile_64x64"]
    band_top = min(b[1] for b in boxes) if boxes else core[3]
    inside = all(core[1] <= box(components[n], sizes)[1] and box(components[n], sizes)[3] <= band_top
                 for n in regfiles)
    result.check("macros/spectrum_store", len(regfiles) == REGFILES and inside,
                 "%d 64x64 macros in the logic band" % len(regfiles))

    # KEEP-OUTS
    halo = float(settings["macro_halo"][0])
    macro_names = row + regfiles
    missing = [n for n in macro_names if not components[n]["halo"] or min(components[n]["halo"]) < halo - 1e-3]
    result.check("keepouts/halos", not missing, "%d macros without a %.2f um halo" % (len(missing), halo))
    uncovered = []
    for west, east in zip(boxes, boxes[1:]):
        covered = any(b[0] <= west[2] + 1e-3 and b[2] >= east[0] - 1e-3 and b[3] >= min(west[3], core[3]) - 1e-3
                      and b[1] <= west[1] + 1e-3 for b in design["blockages"])
        if not covered:
            uncovered.append("%.2f-%.2f" % (west[2], east[0]))
    result.check("keepouts/gaps", not uncovered and len(boxes) == len(MACRO_ROW),
                 "gaps without a placement blockage: %s" % (" ".join(uncovered) or "none"))
    keepouts = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in
                (box(components[n], sizes) for n in macro_names)] + design["blockages"]
    intruders = []
    for name, component in components.items():
        master = component["master"]
        if master.startswith("fake") or master.startswith("TAPCELL") or not component["placed"]:
            continue
        if master not in sizes:
            continue
        x1, y1, x2, y2 = box(component, sizes)
        for k in keepouts:
            if x1 < k[2] - 1e-3 and x2 > k[0] + 1e-3 and y1 < k[3] - 1e-3 and y2 > k[1] + 1e-3:
                intruders.append(name)
                break
    result.check("keepouts/cells", not intruders,
                 "%d cells inside a halo or blockage%s" % (len(intruders), (", first " + intruders[0]) if intruders else ""))

    # PINS
    pins = design["pins"]
    signal = {n: p for n, p in pins.items() if "at" in p and p.get("net") not in ("VDD", "VSS")}
    unplaced = [n for n, p in pins.items() if "at" not in p and n not in ("VDD", "VSS")]
    result.check("pins/placed", not unplaced, "%d pins unplaced" % len(unplaced))

    def group(pattern):
        return [n for n in signal if re.match(pattern, n)]

    rules = [
        ("pins/west", group(r"(chain_in_|ts_in)"), "west", CHAIN_LAYERS),
        ("pins/east", group(r"(chain_out_|ts_out)"), "east", CHAIN_LAYERS),
        ("pins/north", group(r"(ahb_|fabric_|irq$)"), "north", BUS_LAYERS),
        ("pins/south", group(r"(spec_|core_clk$|core_rst_n$|scan_)"), "south", None),
    ]
    for name, members, edge, layers in rules:
        wrong = [n for n in members if side(signal[n], die) != edge
                 or (layers and signal[n]["layer"] not in layers)]
        result.check(name, members and not wrong,
                     "%d pins, %d off the %s edge or its layers%s"
                     % (len(members), len(wrong), edge, (", first " + wrong[0]) if wrong else ""))
    too_high = [n for n, p in signal.items() if layer_number(p["layer"]) > TOP_LAYER]
    result.check("pins/layers", not too_high, "%d pins above M%d" % (len(too_high), TOP_LAYER))

    west_group = group(r"(core_clk$|core_rst_n$|scan_)")
    far = [n for n in west_group if pin_box(signal[n])[2] - die[0] > WEST_END]
    clock_x = pin_box(signal["core_clk"])[0] - die[0] if "core_clk" in signal else 1e9
    result.check("pins/southwest", not far and clock_x <= CLOCK_CORNER,
                 "core_clk %.2f um from the west edge, %d clock, reset or scan pins beyond %.0f um"
                 % (clock_x, len(far), WEST_END))

    mismatched = []
    partners = 0
    for name in group(r"(chain_in_|ts_in)"):
        partner = name.replace("chain_in_", "chain_out_").replace("ts_in", "ts_out")
        if partner.startswith("chain_out_credit") or name.startswith("chain_in_credit"):
            partner = name.replace("chain_in_credit", "chain_out_credit")
        if partner not in signal:
            mismatched.append(name)
            continue
        partners += 1
        west_box, east_box = pin_box(signal[name]), pin_box(signal[partner])
        if signal[name]["layer"] != signal[partner]["layer"] or abs(west_box[1] - east_box[1]) > 1e-3 \
                or abs(west_box[3] - east_box[3]) > 1e-3:
            mismatched.append(name)
    result.check("pins/partners", partners and not mismatched,
                 "%d west pins, %d without an east partner at the same offset and layer%s"
                 % (partners, len(mismatched), (", first " + mismatched[0]) if mismatched else ""))

    ram_boxes = {bank(n): box(components[n], sizes) for n in row if components[n]["master"] == "fakeram7_256x256"}
    strays = []
    for name in group(r"spec_data\["):
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        lane = bit // 12
        if lane // 2 not in ram_boxes:
            strays.append(name)
            continue
        x1, _, x2, _ = ram_boxes[lane // 2]
        half = (x2 - x1) / 2
        low = x1 + (lane % 2) * half
        centre = (pin_box(signal[name])[0] + pin_box(signal[name])[2]) / 2
        if not low <= centre <= low + half:
            strays.append(name)
    result.check("pins/spectrum_lanes", not strays,
                 "%d spectrum bits outside their lane%s" % (len(strays), (", first " + strays[0]) if strays else ""))

    # ROUTING LAYERS
    high = sorted(l for l in design["layers"] if layer_number(l) > TOP_LAYER)
    result.check("routing/layers", not high, "wires above M%d: %s" % (TOP_LAYER, " ".join(high) or "none"))

    # SCAN CHAINS
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net

    def direction(inst, pin):
        master = components.get(inst, {}).get("master")
        return directions.get(master, {}).get(pin, "")

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pins.get(pin, {}).get("net") == net and not pin.startswith("scan_out"):
                    return ("PIN", pin)
            elif direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(net, depth=0):
        found = driver(net)
        if not found or depth > 20:
            return None
        inst, pin = found
        if inst == "PIN":
            return pin
        master = components[inst]["master"]
        for source in ("CLK", "A"):
            if source in pins_of.get(inst, {}) and (master.startswith(PASS_THROUGH) or master.startswith("ICG")):
                return clock_root(pins_of[inst][source], depth + 1)
        return None

    def next_links(net, depth=0):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif depth < 16 and pin == "A" and components[inst]["master"].startswith(PASS_THROUGH) \
                    and "Y" in pins_of.get(inst, {}):
                found.extend(next_links(pins_of[inst]["Y"], depth + 1))
        return found

    flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    seen = set()
    chains = []
    problems = []
    for index in range(SCAN_CHAINS):
        port = "scan_in[%d]" % index
        if port not in pins:
            problems.append("no %s" % port)
            continue
        net = pins[port]["net"]
        chain = []
        end = None
        for _ in range(len(flops) + 1):
            links = next_links(net)
            if len(links) != 1:
                problems.append("%s: %d links after %d flops" % (port, len(links), len(chain)))
                break
            inst, pin = links[0]
            if inst == "PIN":
                end = pin
                break
            if inst in seen:
                problems.append("%s: %s twice" % (port, inst))
                break
            seen.add(inst)
            chain.append(inst)
            net = pins_of[inst].get("QN")
        if end != "scan_out[%d]" % index:
            problems.append("%s ends at %s" % (port, end))
        chains.append(chain)
    result.check("scan/chains", not problems and len(chains) == SCAN_CHAINS,
                 "%d chains%s" % (len(chains), (", " + "; ".join(problems[:3])) if problems else ""))

    # Spare flops hold nothing while their outputs are open, so they are left
    # out of the count. Once a fix connects one, it must be on a chain.
    spares = {n for n in flops if n.startswith("spare_")}
    used = {}
    for name in sorted(spares - seen):
        outputs = [pin for pin in pins_of.get(name, {}) if pin in ("Q", "QN") or direction(name, pin) == "OUTPUT"]
        if outputs:
            used[name] = "%s on %s" % (outputs[0], pins_of[name][outputs[0]])
    left_out = spares - seen - set(used)
    counted = flops - left_out
    detail = "%d of %d scan flops on a chain" % (len(seen), len(counted))
    if spares:
        detail += ", %d spare flops with open outputs left out" % len(left_out)
    if used:
        detail += ", used spares on no chain: %s" % " ".join("%s (%s)" % item for item in used.items())
    result.check("scan/coverage", seen == counted, detail)

    fabric_chains = int(settings["fabric_chains"][0])
    mixed = []
    for index, chain in enumerate(chains):
        roots = {clock_root(pins_of[inst].get("CLK")) for inst in chain}
        wanted = "fabric_clk" if index >= SCAN_CHAINS - fabric_chains else "core_clk"
        if roots != {wanted}:
            mixed.append("%d: %s" % (index, ",".join(sorted(str(r) for r in roots))))
    result.check("scan/domains", not mixed,
                 "chains with a foreign or mixed clock: %s" % (" ".join(mixed) or "none"))
    # A chain must not end on a synchronizer's first stage: its output would
    # then reach a port as well as the second stage.
    fabric_ports = settings.get("fabric_ports", [])

    def source_domain(net, depth=0):
        found = driver(net)
        if not found or depth > 8:
            return None
        inst, pin = found
        if inst == "PIN":
            return "fabric_clk" if any(re.match(p.replace("*", ".*") + "$", pin) for p in fabric_ports) else "core_clk"
        master = components[inst]["master"]
        if master.startswith("SDF"):
            return clock_root(pins_of[inst].get("CLK"))
        if master.startswith(PASS_THROUGH) and "A" in pins_of.get(inst, {}):
            return source_domain(pins_of[inst]["A"], depth + 1)
        return None

    bad_ends = []
    for index, chain in enumerate(chains):
        if not chain:
            continue
        last = chain[-1]
        own = clock_root(pins_of[last].get("CLK"))
        source = source_domain(pins_of[last].get("D"))
        if source and source != own:
            bad_ends.append("%d (%s)" % (index, last))
    lengths = [len(chain) for chain in chains] or [0]
    result.check("scan/ends", not bad_ends,
                 "chains of %d to %d flops; ending on a first stage: %s"
                 % (min(lengths), max(lengths), " ".join(bad_ends) or "none"))

    print("%d passed, %d failed" % (result.passed, result.failed))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
