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
    parser.add_argument("--hierarchy", required=True, help="the design read with its hierarchy, as JSON")
    args = parser.parse_args()

    module = json.load(open(args.netlist_json))["modules"][args.top]
    cells = module["cells"]

    # SCOPES
    # The design read with its hierarchy names each module by its instance (qr_row$mimodet.u_qr...),
    # which gives the module of every scope and its input ports. Every module has a file of its own
    # name, so a register's source file names the module that declares it.
    inputs = set()
    scope_module = {"": args.top}
    for module_name, entry in json.load(open(args.hierarchy))["modules"].items():
        if "$" not in module_name:
            continue
        module_type, instance = module_name.split("$", 1)
        if not instance.startswith(args.top + "."):
            continue
        scope = instance[len(args.top) + 1:]
        scope_module[scope] = module_type
        for port, properties in entry.get("ports", {}).items():
            if properties["direction"] == "input":
                inputs.add(scope + "." + port)
    if len(scope_module) < 2:
        print(f"reset registers: no instance found in {args.hierarchy}", file=sys.stderr)
        return 1

    def module_of(name):
        return scope_module.get(name.rsplit(".", 1)[0] if "." in name else "")

    # NAMES OF EACH BIT
    # A register bit can carry several names, its own and those of the ports and wires it reaches.
    # The variable is a name in a scope of the module that declares the register and not an input
    # port there, then the deepest, then the shortest. It can be forced.
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            shift = width - 1 - position if net.get("upto") else position
            names[bit].append((name, shift, width))

    def variable(bit, register_module):
        candidates = names.get(bit)
        if not candidates:
            return None
        return max(candidates, key=lambda entry: (module_of(entry[0]) == register_module, entry[0] not in inputs,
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
        source = cell.get("attributes", {}).get("src", "")
        register_module = source.split(":", 1)[0].rsplit("/", 1)[-1].removesuffix(".sv")
        for bit in cell["connections"]["Q"]:
            found = variable(bit, register_module)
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
