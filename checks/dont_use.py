#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            if not line.lstrip().startswith("#"):
                patterns += line.split()
    return patterns


def read_components(path):
    components = []
    inside = False
    count = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                count = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"unparsed component line: {line.strip()}")
                components.append((match.group(1).replace("\\", ""), match.group(2)))
    if count is None or count != len(components):
        raise ValueError(f"COMPONENTS declares {count} and lists {len(components)}")
    return components


def read_synth_instances(path):
    text = open(path).read()
    names = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        names[name.lstrip("\\")] = cell
    return names


def main():
    parser = argparse.ArgumentParser(description="Fails on any don't-use master in a layout.")
    parser.add_argument("--list", required=True, help="the flow's don't-use list")
    parser.add_argument("--fill", default="", help="physical-only filler masters")
    parser.add_argument("--by-script", default="", help="don't-use patterns that only the scan swap or the RTL put in")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        patterns = read_patterns(args.list)
        components = read_components(args.def_file)
        synth = read_synth_instances(args.synth)
    except (OSError, ValueError) as error:
        print(f"dont_use: FAIL: {error}")
        return 1
    fill = set(args.fill.split())
    by_script = args.by_script.split()
    if not patterns or not components or not synth:
        print("dont_use: FAIL: empty list, layout or netlist")
        return 1
    for pattern in by_script:
        if pattern not in patterns:
            print(f"dont_use: FAIL: {pattern} is not on the don't-use list")
            return 1

    failures = []
    fills = 0
    scripted = 0
    for name, master in components:
        matched = [pattern for pattern in patterns if fnmatch.fnmatchcase(master, pattern)]
        if not matched:
            continue
        if master in fill:
            fills += 1
        elif all(pattern in by_script for pattern in matched):
            if name in synth:
                scripted += 1
            else:
                failures.append(f"{name} ({master}) is not an instance of the synthesized netlist")
        else:
            failures.append(f"{name} ({master}) matches {' '.join(matched)}")

    print(f"dont_use: {len(components)} instances, {len(patterns)} patterns, "
          f"{fills} fillers, {scripted} scan flops and clock gates of the netlist")
    for failure in failures[:20]:
        print(f"dont_use: {failure}")
    if failures:
        print(f"dont_use: FAIL: {len(failures)} don't-use instances")
        return 1
    print("dont_use: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
