#!/usr/bin/env python3
import argparse
import re
import sys

JOIN_OHM = 0.001
SPECIAL = re.compile(r"([^A-Za-z0-9_/\[\]])")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def spef_name(name):
    match = BUS_BIT.match(name)
    base, bit = (match.group(1), "[%s]" % match.group(2)) if match else (name, "")
    return SPECIAL.sub(r"\\\1", base).replace("[", "\\[").replace("]", "\\]") + bit


def read_boundary(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not fields[0]:
                continue
            kind, net = fields[0], fields[1]
            entry = nets.setdefault(net, {"block": [], "pin": [], "port": []})
            if kind == "block":
                entry["block"].append((fields[2], fields[3]))
            elif kind == "pin":
                entry["pin"].append((fields[2], fields[3], fields[4], fields[5]))
            elif kind == "port":
                entry["port"].append((fields[2], fields[3]))
            else:
                raise ValueError("%s: unknown entry %r" % (path, kind))
    if not nets:
        raise ValueError("%s lists no boundary net" % path)
    return nets


# BLOCK PORT NETS
# Returns the header lines up to the name map, the name map, and for each
# port the lines of its D_NET.
def read_block(path):
    header = []
    names = {}
    port_nets = {}
    section = "header"
    current = None
    with open(path) as handle:
        for line in handle:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                else:
                    header.append(line)
                continue
            if section == "names":
                if line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*"):
                    key, _, value = line.strip().partition(" ")
                    names[key] = value
                continue
            if line.startswith("*D_NET"):
                current = [line]
                continue
            if current is None:
                continue
            current.append(line)
            if line.startswith("*END"):
                ports = [entry.split()[1] for entry in current if entry.startswith("*P ")]
                if len(ports) > 1:
                    raise ValueError("%s: net %s joins ports %s" % (path, current[0].split()[1], " ".join(ports)))
                if ports:
                    port_nets[ports[0]] = current
                current = None
    if not port_nets:
        raise ValueError("%s holds no port net" % path)
    return header, names, port_nets


class Network:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.ground = {}
        self.resistors = []
        self.nodes = 0
        self.join = self.new_node()

    def new_node(self):
        self.nodes += 1
        return "%s:%d" % (self.name, self.nodes)

    def add_ground(self, node, value):
        self.ground[node] = self.ground.get(node, 0.0) + value

    def add_block(self, instance, lines, names):
        net_id = lines[0].split()[1]
        renamed = {}
        own = set()

        def node(token):
            if token not in renamed:
                if token.startswith(net_id + ":"):
                    renamed[token] = self.new_node()
                else:
                    key, _, pin = token.partition(":")
                    if key not in names:
                        raise ValueError("node %s of %s has no name" % (token, net_id))
                    renamed[token] = "%s/%s:%s" % (instance, names[key], pin)
            return renamed[token]

        section = None
        for line in lines[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
                continue
            if section == "*CONN" and fields[0] == "*P":
                renamed[fields[1]] = self.join
                own.add(fields[1])
            elif section == "*CONN" and fields[0] == "*I":
                own.add(fields[1])
                rest = " ".join(fields[2:])
                self.connections.append("*I %s %s" % (node(fields[1]), rest))
            elif section == "*CAP" and len(fields) == 3:
                own.add(fields[1])
                self.add_ground(node(fields[1]), float(fields[2]))
            elif section == "*CAP" and len(fields) == 4:
                # Couplings are taken to ground on this side, as the timer does by default.
                first, second = fields[1], fields[2]
                mine = first if first.startswith(net_id + ":") or first in own else second
                self.add_ground(node(mine), float(fields[3]))
            elif section == "*RES":
                self.resistors.append((node(fields[1]), node(fields[2]), float(fields[3])))

    def add_pin(self, instance, pin, direction, cell):
        name = "%s:%s" % (spef_name(instance), pin)
        self.connections.append("*I %s %s *D %s" % (name, "O" if direction == "output" else "I", cell))
        self.resistors.append((self.join, name, JOIN_OHM))

    def add_port(self, port, direction):
        name = spef_name(port)
        self.connections.append("*P %s %s" % (name, "I" if direction == "input" else "O"))
        self.resistors.append((self.join, name, JOIN_OHM))

    def write(self, handle):
        total = sum(self.ground.values())
        handle.write("\n*D_NET %s %.6g\n*CONN\n" % (self.name, total))
        handle.writelines(entry + "\n" for entry in self.connections)
        handle.write("*CAP\n")
        for index, (node, value) in enumerate(sorted(self.ground.items()), 1):
            handle.write("%d %s %.6g\n" % (index, node, value))
        handle.write("*RES\n")
        for index, (first, second, value) in enumerate(self.resistors, 1):
            handle.write("%d %s %s %.6g\n" % (index, first, second, value))
        handle.write("*END\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="the block's SPEF of this corner")
    parser.add_argument("--boundary", required=True, help="pair-level nets that touch a block pin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    boundary = read_boundary(args.boundary)
    header, names, port_nets = read_block(args.spef)

    # JOIN
    # A block's SPEF ends each port net at the port. Read by instance, the two
    # halves of a net that crosses the boundary stay apart, and the timer
    # drops the resistance of the far half. Each pair-level net that touches
    # a block pin therefore becomes one network: the blocks' port nets under
    # their instance names, tied at the port node, and the pair's own pins and
    # ports tied to that node by a negligible resistor, since the pair's wires
    # are not extracted here. A block pin without a port net has nothing
    # inside to time, and is named in the summary line.
    missing = set()
    networks = []
    for net in sorted(boundary):
        entry = boundary[net]
        network = Network(spef_name(net))
        for instance, port in entry["block"]:
            if port in port_nets:
                network.add_block(spef_name(instance), port_nets[port], names)
            else:
                missing.add(port)
        for instance, pin, direction, cell in entry["pin"]:
            network.add_pin(instance, pin, direction, cell)
        for port, direction in entry["port"]:
            network.add_port(port, direction)
        networks.append(network)

    with open(args.output, "w") as handle:
        for line in header:
            if line.startswith("*DESIGN "):
                line = '*DESIGN "rinjani_pke_pair"\n'
            handle.write(line)
        for network in networks:
            network.write(handle)
    print("flat view parasitics: %d boundary nets joined, block pins without a port net: %s" % (
        len(networks), " ".join(sorted(missing)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
