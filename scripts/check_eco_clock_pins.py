#!/usr/bin/env python3
"""Check the clock of every register that an ECO added.

Each new register must sit on the clock net of the released register that
the change names as its neighbour, and that net must trace back through
buffers and inverters to the same clock gate as the neighbour's, or to
core_clk. It must never reach fabric_clk, and never be a net that clocks a
register behind a west or east port (chain and timestamp ports). A spare
flop must trace to core_clk with no clock gate on the way.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_netlist_change import read_netlist  # noqa: E402

CORE_CLOCK = "core_clk"
FABRIC_CLOCK = "fabric_clk"
PORT_PATTERNS = ("chain_", "ts_")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")


def is_repeater(master):
    return master.startswith(("BUF", "INV", "HB"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the ECO'd block's netlist")
    parser.add_argument("--change", help="the change report that names each new register's neighbour")
    parser.add_argument("--spares", metavar="PREFIX",
                        help="check instead every flop whose name starts with PREFIX, which must sit on an ungated core leaf")
    arguments = parser.parse_args()
    if bool(arguments.change) == bool(arguments.spares):
        parser.error("give either --change or --spares")

    ports, instances = read_netlist(arguments.netlist)
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    new = []
    if arguments.change:
        for line in open(arguments.change):
            match = re.match(r"new\s+(\S+)\s+\S+\s+beside\s+(\S+)", line)
            if match:
                new.append((match.group(1), match.group(2)))
        if not new:
            sys.exit(f"{arguments.change}: no new register is listed")
    spares = sorted(name for name, (master, pins) in instances.items()
                    if arguments.spares and name.startswith(arguments.spares) and "CLK" in pins)
    if arguments.spares and not spares:
        sys.exit(f"{arguments.netlist}: no flop named {arguments.spares}*")

    def clock_root(net):
        """The clock gate or port that a clock net traces back to."""
        for _ in range(64):
            if net in ports:
                return ("port", net)
            if net not in driver:
                return ("undriven", net)
            name, _ = driver[net]
            master, pins = instances[name]
            if master.startswith("ICG"):
                return ("gate", name)
            if not is_repeater(master):
                return ("cell", name)
            net = pins["A"]
        return ("too deep", net)

    # PORT REGISTER CLOCKS
    # Registers that a west or east input reaches, or that reach an output,
    # through logic alone, as timing traces them.
    def is_register(name):
        return "CLK" in instances[name][1]

    def forward_registers(net):
        found = set()
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, depth = stack.pop()
            if net in seen or depth > 16:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                master, pins = instances[name]
                if is_register(name):
                    if pin == "D":
                        found.add(name)
                    continue
                for output in OUTPUT_PINS:
                    if output in pins:
                        stack.append((pins[output], depth + 1))
        return found

    def backward_registers(net):
        found = set()
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, depth = stack.pop()
            if net in seen or depth > 16 or net not in driver:
                continue
            seen.add(net)
            name, _ = driver[net]
            master, pins = instances[name]
            if is_register(name):
                found.add(name)
                continue
            stack.extend((input_net, depth + 1) for pin, input_net in pins.items() if pin not in OUTPUT_PINS)
        return found

    port_registers = set()
    for port, direction in ports.items():
        if not port.startswith(PORT_PATTERNS):
            continue
        if direction == "input":
            port_registers |= forward_registers(port)
        else:
            port_registers |= backward_registers(port)
    port_clock_nets = {instances[name][1]["CLK"] for name in port_registers}
    print(f"{len(port_registers)} west and east port registers on {len(port_clock_nets)} clock nets")

    failures = 0
    for register, neighbour in new:
        problems = []
        if register not in instances:
            problems.append("missing from the netlist")
        elif neighbour not in instances:
            problems.append(f"neighbour {neighbour} missing from the netlist")
        else:
            clock = instances[register][1].get("CLK")
            neighbour_clock = instances[neighbour][1].get("CLK")
            root = clock_root(clock)
            if clock != neighbour_clock:
                problems.append(f"on {clock}, not on its neighbour's {neighbour_clock}")
            if root != clock_root(neighbour_clock):
                problems.append(f"traces to {root}, its neighbour to {clock_root(neighbour_clock)}")
            if root[0] not in ("port", "gate") or (root[0] == "port" and root[1] != CORE_CLOCK):
                problems.append(f"traces to {root}, neither a clock gate nor {CORE_CLOCK}")
            if root == ("port", FABRIC_CLOCK):
                problems.append("on the fabric tree")
            if clock in port_clock_nets:
                problems.append(f"{clock} also clocks a west or east port register")
        status = "FAIL" if problems else "ok"
        detail = "; ".join(problems) if problems else f"{instances[register][1]['CLK']} from {clock_root(instances[register][1]['CLK'])[1]}"
        print(f"{status:4} {register}: {detail}")
        failures += bool(problems)

    # SPARE FLOPS
    # A spare flop must hang on a leaf that core_clk reaches through buffers
    # and inverters alone, so that a fix can use it on any enable.
    for register in spares:
        clock = instances[register][1]["CLK"]
        root = clock_root(clock)
        problems = []
        if root == ("port", FABRIC_CLOCK):
            problems.append("on the fabric tree")
        elif root[0] == "gate":
            problems.append(f"behind the clock gate {root[1]}")
        elif root != ("port", CORE_CLOCK):
            problems.append(f"traces to {root}, not to {CORE_CLOCK}")
        if clock in port_clock_nets:
            problems.append(f"{clock} also clocks a west or east port register")
        print(f"{'FAIL' if problems else 'ok':4} {register}: " + ("; ".join(problems) if problems else f"{clock} from {root[1]}"))
        failures += bool(problems)
    if spares:
        print(f"{len(spares)} spare flops checked")

    print("ECO CLOCK PINS " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
