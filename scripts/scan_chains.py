#!/usr/bin/env python3
import argparse
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    loads = {}
    drivers = {}
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "endmodule"):
            continue
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if not net:
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        loads.setdefault(source, []).append(("assign", target))
    return cells, loads, drivers


def next_stage(net, cells, loads, end_port):
    """From a net, through buffers and inverters, to the next scan input or the scan output."""
    found = []
    queue = [(net, 0, 0)]
    seen = set()
    while queue:
        current, inversions, buffers = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == end_port:
            found.append(("port", inversions, buffers))
        for name, pin in loads.get(current, []):
            if name == "assign":
                queue.append((pin, inversions, buffers))
                continue
            master, connections = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, inversions, buffers))
            elif PASS_THROUGH.match(master):
                queue.append((connections["Y"], inversions + bool(INVERTING.match(master)), buffers + 1))
    return found


def clock_root(net, cells, drivers):
    while net in drivers:
        name, pin = drivers[net]
        master, connections = cells[name]
        if PASS_THROUGH.match(master):
            net = connections["A"]
        elif CLOCK_GATE.match(master):
            net = connections["CLK"]
        else:
            return None
    return net


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a netlist from scan_in to scan_out.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include with each chain's length, polarity and clock")
    arguments = parser.parse_args()

    cells, loads, drivers = read_netlist(arguments.netlist)
    flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    on_chain = set()
    lengths, inverted, fabric = [], [], []
    failures = 0
    stitched = 0
    for chain in range(arguments.chains):
        net = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        length = inversions = buffers = 0
        clocks = set()
        visited = set()
        broken = False
        while True:
            found = next_stage(net, cells, loads, end)
            if len(found) != 1:
                print("FAIL chain %d: after %d flops, %d next stages from net %s" % (chain, length, len(found), net))
                broken = True
                break
            name, stage_inversions, stage_buffers = found[0]
            inversions += stage_inversions
            buffers += stage_buffers
            if name == "port":
                break
            if name in visited:
                print("FAIL chain %d: loops back to %s" % (chain, name))
                broken = True
                break
            visited.add(name)
            on_chain.add(name)
            master, connections = cells[name]
            if connections.get("SE") is None or "QN" not in connections:
                print("FAIL chain %d: flop %s has no scan enable or QN" % (chain, name))
                broken = True
                break
            length += 1
            inversions += 1
            clocks.add(clock_root(connections["CLK"], cells, drivers))
            net = connections["QN"]
        if broken:
            failures += 1
            continue
        if len(clocks) != 1 or None in clocks:
            print("FAIL chain %d: flops on clocks %s" % (chain, sorted(str(c) for c in clocks)))
            failures += 1
        stitched += length
        lengths.append(length)
        inverted.append(inversions % 2)
        fabric.append(1 if clocks == {"fabric_clk"} else 0)
        print("chain %2d: %5d flops on %s, %d buffers and inverters, %s" % (
            chain, length, "/".join(str(c) for c in clocks), buffers,
            "inverting" if inversions % 2 else "non-inverting"))

    # Spare flops hold nothing while their outputs are open, so they are left
    # out of the count. Once a fix connects one, it must be on a chain.
    spares = {name for name in flops if name.lstrip("\\").startswith("spare_")}
    left_out = set()
    for name in sorted(spares - on_chain):
        connections = cells[name][1]
        used = [pin for pin in ("QN", "Q") if connections.get(pin)]
        if used:
            print("FAIL spare flop %s drives %s from %s but is on no chain" % (name, connections[used[0]], used[0]))
            failures += 1
        else:
            left_out.add(name)
    if spares:
        print("%d spare flops with open outputs left out" % len(left_out))
    if stitched != len(flops) - len(left_out):
        print("FAIL chains hold %d of the netlist's %d scan flops" % (stitched, len(flops) - len(left_out)))
        failures += 1
    if failures:
        return 1

    with open(arguments.include, "w") as include:
        include.write("localparam int CHAINS = %d;\n" % arguments.chains)
        include.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        include.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(map(str, inverted)))
        include.write("localparam bit FABRIC [CHAINS] = '{%s};\n" % ", ".join(map(str, fabric)))
    print("%d chains, %d scan flops" % (arguments.chains, stitched))
    return 0


if __name__ == "__main__":
    sys.exit(main())
