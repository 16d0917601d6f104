#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import Counter


def unit_of(name):
    match = re.match(r"([^./]+)", name.replace("\\", ""))
    if not match:
        raise ValueError(f"no unit in {name}")
    return re.sub(r"\[\d+\]$", "", match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Sorts the worst setup paths of a timing report by unit.")
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        paths = json.load(open(args.report))["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"worst_paths: FAIL: {error}")
        return 1
    if not paths:
        print("worst_paths: FAIL: no paths")
        return 1

    print(f"{'rank':>4} {'slack':>7} {'from':<12} {'to':<12} {'depth':>5} {'cells':>7} {'wires':>6} "
          f"{'launch':>7} {'capture':>7}  startpoint -> endpoint")
    units = Counter()
    for rank, path in enumerate(paths, 1):
        source = path["source_path"]
        start = path["startpoint"]
        end = path["endpoint"]
        launch = path["source_clock_path"][-1]["arrival"] if path.get("source_clock_path") else 0.0
        capture = path["target_clock_path"][-1]["arrival"] if path.get("target_clock_path") else 0.0
        cells = wires = 0.0
        depth = 0
        for previous, pin in zip(source, source[1:]):
            delta = pin["arrival"] - previous["arrival"]
            if pin["instance"] == previous["instance"]:
                cells += delta
                depth += 1
            else:
                wires += delta
        slack = path["slack"]
        from_unit, to_unit = unit_of(start), unit_of(end)
        units[(from_unit, to_unit)] += 1
        print(f"{rank:>4} {slack * 1e12:7.1f} {from_unit:<12} {to_unit:<12} {depth:>5} {cells * 1e12:7.1f} "
              f"{wires * 1e12:6.1f} {launch * 1e12:7.1f} {capture * 1e12:7.1f}  {start} -> {end}")
    print()
    for (from_unit, to_unit), number in units.most_common():
        print(f"{number:>3} paths {from_unit} -> {to_unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
