#!/usr/bin/env python3

import argparse
import re
import sys

from two_copy_wrapper import ABUTTED, SHARED, read_ports

COPIES = ("copy_a", "copy_b")


def top_net(copy, port):
    """Net of the pair that a copy's port joins, as the wrapper names it."""
    base = port.split("[")[0]
    bit = port[len(base):]
    if base in SHARED:
        return port
    if base.startswith("west_"):
        return port if copy == "copy_a" else f"abut_{base[5:]}{bit}"
    if base.startswith("east_"):
        return f"abut_{base[5:]}{bit}" if copy == "copy_a" else port
    return f"{copy[-1]}_{port}"


def read_port_nets(path):
    """Header lines, and for each port net of the block its pins, grounded caps and resistors."""
    names = {}
    header = []
    nets = {}
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section is None and key not in ("*NAME_MAP", "*PORTS", "*D_NET"):
                header.append(line.rstrip("\n"))
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                section = "net"
                current = {"name": names.get(words[1], words[1]), "conn": [], "cap": [], "res": [], "port": None}
            elif current is None:
                continue
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                if current["port"] is not None:
                    nets[current["port"]] = current
                current = None
            elif section == "*CONN" and key == "*P":
                current["port"] = names.get(words[1], words[1])
            elif section == "*CONN" and key == "*I":
                current["conn"].append(words[1:])
            elif section == "*CAP":
                current["cap"].append(words[1:])
            elif section == "*RES":
                current["res"].append(words[1:4])
    return header, names, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--top", default="mimodet")
    parser.add_argument("--pair", default="mimodet_pair")
    args = parser.parse_args()

    order, ports = read_ports(args.netlist, args.top)
    header, names, nets = read_port_nets(args.spef)
    if not nets:
        print(f"pair_spef: no port nets in {args.spef}", file=sys.stderr)
        return 1

    # PORT NETS BY NET OF THE PAIR
    joined = {}
    for port, net in nets.items():
        base = port.split("[")[0]
        if base not in ports:
            print(f"pair_spef: {args.spef} names a port {port} that {args.top} lacks", file=sys.stderr)
            return 1
        for copy in COPIES:
            joined.setdefault(top_net(copy, port), []).append((copy, port, net))

    def node(copy, port, outer_net, outer, name, offset):
        net, colon, pin = name.partition(":")
        net = names.get(net, net)
        if not colon:
            if net != port:
                raise ValueError(f"unexpected node {name} on {port}")
            return outer
        if net == nets[port]["name"] and pin.isdigit():
            return f"{outer_net}:{int(pin) + offset}"
        return f"{copy}/{net}:{pin}"

    def owned(name, port, pins):
        net, colon, _ = name.partition(":")
        return name in pins or names.get(net, net) in (port, nets[port]["name"])

    # NETS OF THE PAIR
    # A copy's port node becomes the pair's port where the net leaves the pair, and one inner node
    # where it joins the two copies. Coupling is grounded, as the timer does by default.
    lines = [f'*DESIGN "{args.pair}"' if line.startswith("*DESIGN ") else line for line in header] + [""]
    for outer_net in sorted(joined):
        members = joined[outer_net]
        is_port = not outer_net.startswith("abut_")
        outer = outer_net if is_port else f"{outer_net}:1"
        conn, caps, resistors = [], {}, []
        if is_port:
            direction = ports[members[0][1].split("[")[0]][0]
            conn.append(f"*P {outer_net} {'I' if direction == 'input' else 'O'}")
        for index, (copy, port, net) in enumerate(members):
            offset = 10 + 1000000 * index
            for pin, *rest in net["conn"]:
                conn.append(" ".join(["*I", node(copy, port, outer_net, outer, pin, offset)] + rest))
            pins = {entry[0] for entry in net["conn"]}
            for entry in net["cap"]:
                name = entry[0]
                if len(entry) == 3 and not owned(entry[0], port, pins):
                    name = entry[1]
                name = node(copy, port, outer_net, outer, name, offset)
                caps[name] = caps.get(name, 0.0) + float(entry[-1])
            for first, second, ohms in net["res"]:
                resistors.append((node(copy, port, outer_net, outer, first, offset),
                                  node(copy, port, outer_net, outer, second, offset), ohms))
        lines.append(f"*D_NET {outer_net} {sum(caps.values()):g}")
        lines += ["*CONN"] + conn + ["*CAP"]
        lines += [f"{number} {name} {value:g}" for number, (name, value) in enumerate(caps.items(), 1)]
        lines += ["*RES"] + [f"{number} {first} {second} {ohms}" for number, (first, second, ohms) in enumerate(resistors, 1)]
        lines += ["*END", ""]

    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
