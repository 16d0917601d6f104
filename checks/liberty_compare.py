#!/usr/bin/env python3

import argparse
import re
import sys

LINE = re.compile(r"^([a-z_]+)\t(\S+)\t(-?\d+\.\d+)$")
END = re.compile(r"^end\t(\d+)$")


def read_figures(path):
    """Figures by (kind, name), and the faults found while reading them."""
    figures = {}
    faults = []
    ended = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return figures, [f"cannot read {path}: {error}"]
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        end = END.match(line)
        if ended is not None:
            faults.append(f"{path}:{number}: line after the end: {line}")
        elif end:
            ended = int(end.group(1))
        elif match:
            key = (match.group(1), match.group(2))
            if key in figures:
                faults.append(f"{path}:{number}: {key[0]} {key[1]} given twice")
            figures[key] = float(match.group(3))
        else:
            faults.append(f"{path}:{number}: unparsed line: {line}")
    if ended is None:
        faults.append(f"{path}: no end line, the run stopped early")
    elif ended != len(figures):
        faults.append(f"{path}: {len(figures)} figures read where the run wrote {ended}")
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--table", help="append the corner's row to this file")
    parser.add_argument("--names", default="flat,model", help="what the two files hold, for the report")
    args = parser.parse_args()

    first, second = args.names.split(",")
    flat, faults = read_figures(args.flat)
    model, model_faults = read_figures(args.model)
    faults += model_faults
    if not flat:
        faults.append(f"{args.flat}: no figures")

    for key in sorted(flat.keys() - model.keys()):
        faults.append(f"{key[0]} {key[1]}: in the {first} figures only ({flat[key]:.2f} ps)")
    for key in sorted(model.keys() - flat.keys()):
        faults.append(f"{key[0]} {key[1]}: in the {second} figures only ({model[key]:.2f} ps)")

    # DIFFERENCES
    common = sorted(flat.keys() & model.keys())
    worst = None
    for key in common:
        difference = model[key] - flat[key]
        if worst is None or abs(difference) > abs(worst[1]):
            worst = (key, difference)
        if abs(difference) > args.limit:
            faults.append(f"{key[0]} {key[1]}: {first} {flat[key]:.2f} ps, {second} {model[key]:.2f} ps, "
                          f"difference {difference:+.2f} ps")

    if worst:
        print(f"liberty_match {args.corner}: {len(common)} figures compared, worst difference "
              f"{worst[1]:+.2f} ps at {worst[0][0]} {worst[0][1]}")
        if args.table:
            with open(args.table, "a") as table:
                table.write(f"{args.corner}\t{worst[1]:+.2f}\t{worst[0][0]} {worst[0][1]}\t{len(common)}\n")
    for fault in faults:
        print(f"liberty_match {args.corner}: {fault}")
    if faults:
        print(f"liberty_match {args.corner}: FAIL, {len(faults)} faults")
        return 1
    print(f"liberty_match {args.corner}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
