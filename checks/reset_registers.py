#!/usr/bin/env python3

import argparse
import json
import sys
from collections import defaultdict

RESET_TYPES = ("$sdff", "$sdffe", "$sdffce")
OR_TYPES = ("$or", "$logic_or", "$reduce_or", "$reduce_bool")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("include")
    parser.add_argument("--top", default="mimodet")
    parser.add_argument("--reset", action="append", required=True, help="internal reset net (active high)")
    parser.add_argument("--gate-cell", default="ICG", help="start of the clock gate cell name")
    args = parser.parse_args()

    module = json.load(open(args.netlist_json))["modules"][args.top]
    cells = module["cells"]

    # NAMES OF EACH BIT
    # A register bit can carry several names, its own and those of the ports it reaches. The
    # deepest name that is not a module input (in_*) is taken as the variable, which can be forced.
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            shift = width - 1 - position if net.get("upto") else position
            names[bit].append((name, shift, width))

    def variable(bit):
        candidates = names.get(bit)
        if not candidates:
            return None
        return max(candidates, key=lambda entry: (not entry[0].rsplit(".", 1)[-1].startswith("in_"),
                                                  entry[0].count("."), -len(entry[0])))

    reset_bits = set()
    for name in args.reset:
        if name not in module["netnames"]:
            print(f"reset registers: no net {name} in {args.top}", file=sys.stderr)
            return 1
        reset_bits.update(module["netnames"][name]["bits"])

    # RESET LOGIC
    # A register takes the reset when its synchronous clear is a reset net or an OR that holds one.
    driver = {}
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = cell

    def is_reset(bit, depth=0):
        if bit in reset_bits:
            return True
        cell = driver.get(bit)
        if depth > 4 or cell is None or cell["type"] not in OR_TYPES:
            return False
        return any(is_reset(source, depth + 1)
                   for pin, bits in cell["connections"].items()
                   if cell["port_directions"][pin] == "input" for source in bits)

    gated_clocks = set()
    for cell in cells.values():
        if cell["type"].startswith(args.gate_cell):
            gated_clocks.update(cell["connections"]["GCLK"])

    masks = defaultdict(int)
    widths = {}
    gated = set()
    unnamed = 0
    for cell in cells.values():
        if not cell["type"].startswith(RESET_TYPES):
            continue
        if int(cell["parameters"]["SRST_POLARITY"], 2) != 1 or not is_reset(cell["connections"]["SRST"][0]):
            continue
        for bit in cell["connections"]["Q"]:
            found = variable(bit)
            if found is None:
                unnamed += 1
                continue
            name, shift, width = found
            masks[name] |= 1 << shift
            widths[name] = width
            if cell["connections"]["CLK"][0] in gated_clocks:
                gated.add(name)
    if not masks:
        print("reset registers: no register takes the reset", file=sys.stderr)
        return 1
    if unnamed:
        print(f"reset registers: {unnamed} reset register bits have no name", file=sys.stderr)
        return 1

    # INCLUDE
    lines = ["task automatic check_control(output int unknown, input bit show);", "  unknown = 0;"]
    for name in sorted(masks):
        path = "dut." + name
        lines.append(f"  if ($isunknown({path} & {widths[name]}'h{masks[name]:x})) begin")
        lines.append("    unknown++;")
        lines.append(f"    if (show) $display(\"unknown after reset: {name} = %b\", {path});")
        lines.append("  end")
    lines += ["endtask", "", "task automatic unknown_gated();"]
    for name in sorted(gated):
        lines.append(f"  force dut.{name} = 'x;")
    lines.append("  #0;")
    for name in sorted(gated):
        lines.append(f"  release dut.{name};")
    lines += ["endtask", "", f"localparam int CONTROL_REGISTERS = {len(masks)};",
              f"localparam int GATED_REGISTERS = {len(gated)};"]
    with open(args.include, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"reset registers: {len(masks)} named registers, {sum(bin(m).count('1') for m in masks.values())} bits, "
          f"{len(gated)} behind clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
