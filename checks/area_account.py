#!/usr/bin/env python3
"""Cells of a flat netlist of mimodet by unit, kind and origin."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER_PREFIXES = ("DFF", "SDF", "DLL", "DHL")
KINDS = ["reg", "adder", "xor", "and-or", "inv", "buf", "other"]
ORIGINS = ["synth", "rebuffer", "hold", "remap", "clkbuf", "scan", "input", "output", "load"]


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"\n\s+([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if "ASAP7" not in master:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append((master.split("_ASAP7")[0], name.lstrip("\\"), pins))
    if not cells:
        sys.exit(f"area_account: no kit cells read from {path}")
    drivers = {}
    for index, (_, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = index
    return cells, drivers


def unit_of(name):
    unit = name.split(".")[0]
    return "lanes" if unit.startswith("g_lane") else unit


def origin_of(name):
    if re.match(r"^_\d+_$", name) or "$" in name or name.startswith(("g_lane", "u_")):
        return "synth"
    return re.sub(r"[0-9_\[].*", "", name)


def kind_of(master):
    if master.startswith(REGISTER_PREFIXES):
        return "reg"
    if master.startswith(("FA", "HA", "MAJ")):
        return "adder"
    if master.startswith(("XOR", "XNOR")):
        return "xor"
    if master.startswith(("AO", "OA")):
        return "and-or"
    if master.startswith("INV"):
        return "inv"
    if master.startswith("BUF"):
        return "buf"
    return "other"


# A gate belongs to the unit of the first register or named instance that its output reaches,
# searched backwards from every register breadth first.
def label_units(cells, drivers):
    labels = {}
    queue = collections.deque()
    for index, (master, name, _) in enumerate(cells):
        if master.startswith(REGISTER_PREFIXES) or ("." in name and not master.startswith(("BUF", "INV"))):
            labels[index] = unit_of(name)
            queue.append(index)
    while queue:
        index = queue.popleft()
        for pin, net in cells[index][2].items():
            if pin in OUTPUT_PINS:
                continue
            driver = drivers.get(net)
            if driver is None or driver in labels:
                continue
            labels[driver] = labels[index]
            queue.append(driver)
    return labels


def table(counts, columns, title):
    print(f"{title:18s} {'total':>7s} " + " ".join(f"{c:>8s}" for c in columns))
    total = collections.Counter()
    for unit in sorted(counts, key=lambda u: -sum(counts[u].values())):
        total.update(counts[unit])
        print(f"{unit:18s} {sum(counts[unit].values()):7d} " + " ".join(f"{counts[unit][c]:8d}" for c in columns))
    print(f"{'all':18s} {sum(total.values()):7d} " + " ".join(f"{total[c]:8d}" for c in columns))


def inserted_roots(cells, drivers, origin, count):
    roots = collections.Counter()
    for index, (master, name, pins) in enumerate(cells):
        if origin_of(name) != origin:
            continue
        current = index
        while True:
            net = cells[current][2].get("A")
            driver = drivers.get(net)
            if driver is None:
                root = f"port {net}"
                break
            if origin_of(cells[driver][1]) in ("rebuffer", "hold") and cells[driver][0].startswith(("BUF", "INV")):
                current = driver
                continue
            root = re.sub(r"\[\d+\]", "[]", cells[driver][1]).split("$")[0]
            break
        roots[root] += 1
    print(f"{origin} cells by the register or port that they carry: {sum(roots.values())}")
    for root, number in roots.most_common(count):
        print(f"  {number:6d} {root}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--layout", action="store_true", help="also split by origin and list the repair's largest trees")
    arguments = parser.parse_args()
    cells, drivers = read_netlist(arguments.netlist)
    labels = label_units(cells, drivers)
    kinds = collections.defaultdict(collections.Counter)
    origins = collections.defaultdict(collections.Counter)
    for index, (master, name, _) in enumerate(cells):
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        unit = labels.get(index, "(ports, clock)")
        kinds[unit][kind_of(master)] += 1
        origins[unit][origin_of(name)] += 1
    table(kinds, KINDS, "unit")
    if arguments.layout:
        print()
        table(origins, ORIGINS, "unit")
        print()
        inserted_roots(cells, drivers, "rebuffer", 20)
        inserted_roots(cells, drivers, "hold", 20)


if __name__ == "__main__":
    main()
