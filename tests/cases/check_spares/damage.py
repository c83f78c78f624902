#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from eco_netlist_change import read_netlist  # noqa: E402

parser = argparse.ArgumentParser(description="Copy a layout with spares and damage it in one way.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--case", required=True)
parser.add_argument("--output-dir", required=True)
arguments = parser.parse_args()

netlist = open(arguments.netlist).read()
layout = open(arguments.def_path).read()


# EDITS
def statement(name):
    match = re.search(r"^ *\w+ +" + re.escape(name) + r"\s*\(.*?\);\n", netlist, flags=re.S | re.M)
    if not match:
        sys.exit(f"no instance {name} in the netlist")
    return match


def set_pin(name, pin, net):
    global netlist
    match = statement(name)
    text = match.group(0)
    if re.search(r"\." + pin + r"\(", text):
        changed = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text)
    else:
        changed = text.replace("(", f"(.{pin}({net}),\n    ", 1)
    netlist = netlist[:match.start()] + changed + netlist[match.end():]


def drop_instances(names):
    global netlist, layout
    names = set(names)
    for name in names:
        statement(name)
    netlist = re.sub(r"^ *\w+ +(spare_\w+)\s*\(.*?\);\n",
                     lambda match: "" if match.group(1) in names else match.group(0), netlist, flags=re.S | re.M)
    layout = re.sub(r"^    - (spare_\w+) .*\n",
                    lambda match: "" if match.group(1) in names else match.group(0), layout, flags=re.M)
    layout = re.sub(r"\( (spare_\w+) \w+ \) ?",
                    lambda match: "" if match.group(1) in names else match.group(0), layout)


def component(name):
    match = re.search(r"^    - " + re.escape(name) + r" (\S+) .*\( (-?\d+) (-?\d+) \) (\w+) ;$", layout, flags=re.M)
    if not match:
        sys.exit(f"no component {name} in the DEF")
    return match


def move_component(name, x, y, orientation):
    global layout
    match = component(name)
    line = re.sub(r"\( -?\d+ -?\d+ \) \w+ ;$", f"( {x} {y} ) {orientation} ;", match.group(0))
    layout = layout[:match.start()] + line + layout[match.end():]


def module_cells(module):
    return sorted(re.findall(r"^    - (spare_%02d_\w+) \w+_ASAP7_\w+ " % module, layout, flags=re.M))


# CASES
def drop_cell():
    drop_instances(["spare_17_xor2"])


def swap_master():
    global netlist, layout
    netlist = re.sub(r"^ INVx1_ASAP7_75t_L spare_05_inv_0 ", " INVx2_ASAP7_75t_L spare_05_inv_0 ", netlist, flags=re.M)
    layout = layout.replace("- spare_05_inv_0 INVx1_ASAP7_75t_L ", "- spare_05_inv_0 INVx2_ASAP7_75t_L ")


def foreign_tie():
    set_pin("spare_05_nand2_0", "A", "spare_06_tie_lo")


def connect_output():
    global netlist
    set_pin("spare_05_inv_1", "Y", "spare_05_fix")
    set_pin("spare_05_nand2_1", "B", "spare_05_fix")
    netlist = netlist.replace(" wire spare_05_tie_lo;\n", " wire spare_05_tie_lo;\n wire spare_05_fix;\n", 1)


def scan_net():
    # A released scan link: one flop's QN on the next flop's scan input.
    _, instances = read_netlist(arguments.netlist)
    scan_inputs = {pins["SI"] for name, (master, pins) in instances.items()
                   if "SI" in pins and not name.startswith("spare_")}
    link = sorted(pins["QN"] for name, (master, pins) in instances.items()
                  if master.startswith("SDF") and not name.startswith("spare_") and pins.get("QN") in scan_inputs
                  and re.match(r"\w+$", pins["QN"]))[0]
    set_pin("spare_05_dff_0", "SI", link)


def port_leaf():
    _, instances = read_netlist(arguments.netlist)
    set_pin("spare_05_dff_1", "CLK", instances["u_chain.west_valid$_SDFF_PP0_"][1]["CLK"])


def drop_west_lanes():
    # Every module whose tie cell lies over lanes 0 to 3 (x 40 to 100 um).
    dropped = []
    for name, x in re.findall(r"^    - (spare_\d\d_tie) \S+ .*\( (-?\d+) -?\d+ \) \w+ ;$", layout, flags=re.M):
        if 40000 <= int(x) < 100000:
            dropped.extend(module_cells(int(name.split("_")[1])))
    drop_instances(dropped)
    print(f"{len(dropped) // 16} modules dropped")


def south_strip():
    x = 100000
    for name in module_cells(5):
        move_component(name, x, 2160, "N")
        x += 1500


def unparsed_line():
    global netlist
    end = netlist.rindex("endmodule")
    netlist = netlist[:end] + " NAND2x1_ASAP7_75t_L spare_05_extra .A(spare_05_tie_lo);\n" + netlist[end:]


def unparsed_component():
    global layout
    end = layout.index("END COMPONENTS")
    layout = layout[:end] + "    spare_05_extra NAND2x1_ASAP7_75t_L + PLACED ( 100000 20000 ) N ;\n" + layout[end:]


cases = {function.__name__: function for function in (drop_cell, swap_master, foreign_tie, connect_output, scan_net,
                                                       port_leaf, drop_west_lanes, south_strip, unparsed_line,
                                                       unparsed_component)}
if arguments.case not in cases:
    sys.exit(f"unknown case {arguments.case}; cases: {', '.join(cases)}")
cases[arguments.case]()
os.makedirs(arguments.output_dir, exist_ok=True)
open(os.path.join(arguments.output_dir, "final.v"), "w").write(netlist)
open(os.path.join(arguments.output_dir, "final.def"), "w").write(layout)
print(f"{arguments.case} written to {arguments.output_dir}")
