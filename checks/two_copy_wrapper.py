#!/usr/bin/env python3

import argparse
import re
import sys

SHARED = ("clk", "rst_n", "scan_en", "test_mode")
ABUTTED = ("slot", "stall", "chunk", "scan")


def read_ports(path, top):
    text = open(path).read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not header:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\])?\s*([^;]+);",
                                             header.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, bus.strip())
    order = [name.strip() for name in header.group(1).split(",")]
    if set(order) != set(ports):
        raise ValueError(f"the port list and declarations of {top} differ")
    return order, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="mimodet")
    parser.add_argument("--pair", default="mimodet_pair")
    args = parser.parse_args()

    try:
        order, ports = read_ports(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"two-copy wrapper: {error}", file=sys.stderr)
        return 1
    for kind in ABUTTED:
        if f"west_{kind}" not in ports or f"east_{kind}" not in ports:
            print(f"two-copy wrapper: {args.top} has no west_{kind} and east_{kind}", file=sys.stderr)
            return 1

    # PORTS OF THE PAIR
    # The clock, reset and mode pins are shared, west ports are copy_a's and east ports copy_b's.
    declarations = []
    names = []
    for name in order:
        direction, bus = ports[name]
        if name in SHARED or name.startswith(("west_", "east_")):
            outer = [name]
        else:
            outer = [f"a_{name}", f"b_{name}"]
        for port in outer:
            names.append(port)
            declarations.append(f"  {direction} {bus + ' ' if bus else ''}{port};")

    wires = []
    for kind in ABUTTED:
        wires.append(f"  wire {ports['east_' + kind][1]} abut_{kind};")

    def connections(copy):
        pins = []
        for name in order:
            if name in SHARED:
                net = name
            elif name.startswith("west_"):
                net = name if copy == "a" else f"abut_{name[5:]}"
            elif name.startswith("east_"):
                net = f"abut_{name[5:]}" if copy == "a" else name
            else:
                net = f"{copy}_{name}"
            pins.append(f"    .{name}({net})")
        return ",\n".join(pins)

    lines = [f"module {args.pair} ({', '.join(names)});"] + declarations + wires + [
        f"  {args.top} copy_a (\n{connections('a')}\n  );",
        f"  {args.top} copy_b (\n{connections('b')}\n  );",
        "endmodule"]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
