#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "check_spares.py")

# Each case must end in SPARE CHECK FAIL with this line in the output.
EXPECTED = {
    "drop_cell": r"^FAIL \(a\)[\s\S]*spare_17_xor2 missing from the netlist",
    "swap_master": r"^FAIL \(a\)[\s\S]*spare_05_inv_0 is INVx2_ASAP7_75t_L, not INVx1_ASAP7_75t_L",
    "foreign_tie": r"^FAIL \(b\)[\s\S]*spare_05_nand2_0\.A is on spare_06_tie_lo, not spare_05_tie_lo",
    "connect_output": r"^FAIL \(c\)[\s\S]*spare_05_inv_1\.Y is on spare_05_fix",
    "scan_net": r"^FAIL \(d\)[\s\S]*spare_05_dff_0\.SI is on \S+ with ",
    "port_leaf": r"^FAIL \(e\)[\s\S]*spare_05_dff_1\.CLK is on \S+, refused: .*clocks a port register",
    "drop_west_lanes": r"^FAIL \(f\)[\s\S]*core-clock registers are farther than 20 um from every module",
    "south_strip": r"^FAIL \(g\)[\s\S]*spare_05_\w+ at \S+ \S+ is in the south zone",
    "unparsed_line": r"^FAIL input[\s\S]*unparsed netlist statement: NAND2x1_ASAP7_75t_L spare_05_extra",
    "unparsed_component": r"^FAIL input[\s\S]*cannot read component statement: spare_05_extra",
}

parser = argparse.ArgumentParser(description="Run the spare check on a good layout and on damaged copies of it.")
parser.add_argument("--def", dest="def_path", required=True, help="a layout with spares that passes")
parser.add_argument("--netlist", required=True)
parser.add_argument("--bare-def", required=True, help="a layout without spares")
parser.add_argument("--bare-netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--modules", default="88")
parser.add_argument("--reach", default="20")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()
EXPECTED["drop_west_lanes"] = EXPECTED["drop_west_lanes"].replace("20 um", f"{float(arguments.reach):g} um")


def check(def_path, netlist, log):
    command = [sys.executable, CHECK, "--def", def_path, "--netlist", netlist, "--lef", *arguments.lef,
               "--settings", arguments.settings, "--modules", arguments.modules, "--reach", arguments.reach]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(log, "w").write(result.stdout)
    return result.returncode, result.stdout


def verdict(name, code, output, pattern):
    match = re.search(pattern, output, flags=re.M)
    if code == 1 and output.rstrip().endswith("SPARE CHECK FAIL") and match:
        print(f"ok    {name}: {match.group(0).splitlines()[0]} ... {match.group(0).splitlines()[-1].strip()}", flush=True)
        return True
    print(f"WRONG {name}: exit {code}, expected /{pattern}/; see {arguments.work}/{name}.log", flush=True)
    return False


os.makedirs(arguments.work, exist_ok=True)
good = True

# GOOD LAYOUT
code, output = check(arguments.def_path, arguments.netlist, os.path.join(arguments.work, "good.log"))
if code != 0 or not output.rstrip().endswith("SPARE CHECK PASS"):
    print(f"WRONG good: the undamaged layout does not pass; see {arguments.work}/good.log")
    good = False
else:
    print("ok    good: SPARE CHECK PASS", flush=True)

# INPUTS
code, output = check(arguments.bare_def, arguments.bare_netlist, os.path.join(arguments.work, "no_spares.log"))
good &= verdict("no_spares", code, output, r"^FAIL \(a\)[\s\S]*no spare instance in the netlist")
missing = os.path.join(arguments.work, "missing.def")
code, output = check(missing, arguments.netlist, os.path.join(arguments.work, "missing_file.log"))
good &= verdict("missing_file", code, output, r"^FAIL input[\s\S]*missing input: " + re.escape(missing))

# DAMAGED COPIES
for name, pattern in EXPECTED.items():
    folder = os.path.join(arguments.work, name)
    subprocess.run([sys.executable, os.path.join(HERE, "damage.py"), "--def", arguments.def_path,
                    "--netlist", arguments.netlist, "--case", name, "--output-dir", folder],
                   check=True, stdout=subprocess.DEVNULL)
    code, output = check(os.path.join(folder, "final.def"), os.path.join(folder, "final.v"),
                         os.path.join(arguments.work, f"{name}.log"))
    good &= verdict(name, code, output, pattern)

print("SPARE CHECK CASES " + ("PASS" if good else "FAIL"))
sys.exit(0 if good else 1)
