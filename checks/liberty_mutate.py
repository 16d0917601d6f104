#!/usr/bin/env python3

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace follows start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", default="west_slot")
    parser.add_argument("--type", default="setup_rising")
    parser.add_argument("--shift", type=float, default=15.0)
    args = parser.parse_args()

    text = open(args.liberty).read()
    pin = re.search(r'\bpin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', text)
    if not pin:
        print(f"liberty_mutate: no pin {args.pin} in {args.liberty}", file=sys.stderr)
        return 1
    pin_end = group_end(text, pin.start())

    # ARC
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[:pin_end]):
        if timing.start() < pin.start():
            continue
        end = group_end(text, timing.start())
        if re.search(r"timing_type\s*:\s*" + args.type + r"\s*;", text[timing.start():end]):
            break
    else:
        print(f"liberty_mutate: pin {args.pin} has no {args.type} arc", file=sys.stderr)
        return 1

    # SHIFT
    def shifted(values):
        return re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?",
                      lambda number: f"{float(number.group(0)) + args.shift:g}", values.group(0))

    arc = re.sub(r'values\s*\((.*?)\)\s*;', shifted, text[timing.start():end], flags=re.S)
    with open(args.output, "w") as out:
        out.write(text[:timing.start()] + arc + text[end:])
    print(f"liberty_mutate: {args.type} arc of {args.pin} moved by {args.shift:+g} ps in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
