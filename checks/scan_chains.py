#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
LOCKUP = re.compile(r"^u_ctrl[./]u_lockup_(\d+)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
PIN_START = re.compile(r"\.\w+\s*\(")


class NetlistError(Exception):
    pass


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    """Instances of the top module as name -> (cell, {pin: net}), and net aliases."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = []
    inside = False
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            if inside:
                break
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            inside = re.match(r"module\s+(\S+?)\s*[(#]", statement + "(").group(1) == top
            continue
        if not inside or re.match(r"(input|output|inout|wire|reg|supply[01])\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                raise NetlistError(f"cannot read: {statement[:120]}")
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"cannot read: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if len(PIN_START.findall(body)) != len(pins):
            raise NetlistError(f"cannot read the pins of {name}")
        instances[net_name(name)] = (cell, pins)
    if not instances:
        raise NetlistError(f"no instances of module {top} in {path}")
    return instances, aliases


class Netlist:
    def __init__(self, instances, aliases):
        self.instances = instances
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if not net:
                    continue
                net = find(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def output(self, name, pin):
        net = self.instances[name][1].get(pin)
        return self.find(net) if net else None

    def next_stage(self, net, inverted):
        """The scan input reached from net through buffers and inverters, with its inversion."""
        found = []
        for name, pin in self.loads[net]:
            cell = self.cell(name)
            if (cell.startswith("SDF") and pin == "SI") or (LOCKUP.match(name) and pin == "D"):
                found.append((name, inverted))
            elif pin == "A" and (REPEATER.match(cell) or INVERTER.match(cell)):
                following = self.output(name, "Y")
                if following:
                    found += self.next_stage(following, inverted ^ bool(INVERTER.match(cell)))
        return found

    def reaches_port(self, net, port, inverted):
        if net == self.find(port):
            return inverted
        for name, pin in self.loads[net]:
            cell = self.cell(name)
            if pin == "A" and (REPEATER.match(cell) or INVERTER.match(cell)):
                result = self.reaches_port(self.output(name, "Y"), port, inverted ^ bool(INVERTER.match(cell)))
                if result is not None:
                    return result
        return None


def trace(netlist, chain):
    net = netlist.find(f"west_scan[{chain}]")
    flops = []
    inverted = False
    while True:
        stages = netlist.next_stage(net, inverted)
        if len(stages) != 1:
            where = flops[-1] if flops else f"west_scan[{chain}]"
            raise NetlistError(f"chain {chain}: {len(stages)} scan inputs follow {where}")
        name, inverted = stages[0]
        lockup = LOCKUP.match(name)
        if lockup:
            if int(lockup.group(1)) != chain:
                raise NetlistError(f"chain {chain} ends at {name}")
            if not netlist.cell(name).startswith("DLL"):
                raise NetlistError(f"{name} is a {netlist.cell(name)}, not a latch open while clk is low")
            break
        if name in flops:
            raise NetlistError(f"chain {chain} loops at {name}")
        flops.append(name)
        inverted = not inverted
        net = netlist.output(name, "QN")
        if net is None:
            raise NetlistError(f"{name} drives nothing")
    ending = netlist.reaches_port(netlist.output(name, "Q"), f"east_scan[{chain}]", inverted)
    if ending is None:
        raise NetlistError(f"{name} does not drive east_scan[{chain}]")
    return flops, ending


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mimodet")
    parser.add_argument("--plusargs", help="file of +length and +invert arguments for the testbench")
    args = parser.parse_args()

    try:
        netlist = Netlist(*read_netlist(args.netlist, args.top))
        chains = [trace(netlist, chain) for chain in range(CHAINS)]
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    # every scan flop on exactly one chain
    stitched = [name for flops, _ in chains for name in flops]
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDF")}
    problems = []
    if len(stitched) != len(set(stitched)):
        problems.append("a flop is on two chains")
    missing = sorted(scan_flops - set(stitched))
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:5])}")
    plain = sorted(name for name, (cell, _) in netlist.instances.items()
                   if re.match(r"^DFF", cell) and not name.startswith("u_reset_sync"))
    if plain:
        problems.append(f"{len(plain)} flops outside the reset synchroniser are not scan flops, such as {', '.join(plain[:5])}")

    for chain, (flops, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
              f"first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")
    print(f"scan flops: {len(scan_flops)}, stitched: {len(stitched)}")
    for problem in problems:
        print(f"scan chains: {problem}", file=sys.stderr)

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain, (flops, inverted) in enumerate(chains):
                out.write(f"+length{chain}={len(flops)} +invert{chain}={int(inverted)}\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
