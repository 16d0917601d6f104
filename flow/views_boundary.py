#!/usr/bin/env python3

import argparse
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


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


def read_corrections(path):
    corrections = {}
    lines = open(path).read().split("\n")
    while lines and not lines[-1]:
        lines.pop()
    end = re.match(r"^end\t(\d+)$", lines[-1]) if lines else None
    if not end or int(end.group(1)) != len(lines) - 1:
        raise ValueError(f"{path} is cut short")
    for line in lines[:-1]:
        kind, pin, shift = line.split("\t")
        corrections[(kind, pin)] = float(shift)
    return corrections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("corrections")
    parser.add_argument("output")
    parser.add_argument("--keep", nargs="*", default=[], help="ports whose arcs stay as written")
    args = parser.parse_args()

    text = open(args.liberty).read()
    corrections = read_corrections(args.corrections)
    used = set()
    missing = []
    pieces = []
    done = 0

    # CHECK ARCS BY PIN
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        if pin.start() < done:
            continue
        name = pin.group(1)
        pin_end = group_end(text, pin.start())
        if name.split("[")[0] in args.keep:
            continue
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.start():pin_end]):
            start = pin.start() + timing.start()
            end = group_end(text, start)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text[start:end])
            if not kind or kind.group(1) not in CHECKS:
                continue
            key = (CHECKS[kind.group(1)], name)
            if key not in corrections:
                missing.append(f"{key[0]} {name}")
                continue
            shift = corrections[key]
            used.add(key)

            def shifted(values):
                return re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?",
                              lambda number: f"{float(number.group(0)) + shift:.2f}", values.group(0))

            pieces.append(text[done:start])
            pieces.append(re.sub(r"values\s*\((.*?)\)\s*;", shifted, text[start:end], flags=re.S))
            done = end
    pieces.append(text[done:])

    unused = sorted(f"{kind} {pin}" for kind, pin in corrections.keys() - used
                    if pin.split("[")[0] not in args.keep)
    for name in missing:
        print(f"views_boundary: no correction for the {name} arc", file=sys.stderr)
    for name in unused:
        print(f"views_boundary: no arc for the correction {name}", file=sys.stderr)
    if missing or unused:
        return 1
    with open(args.output, "w") as out:
        out.write("".join(pieces))
    shifts = sorted(corrections.items(), key=lambda item: item[1])
    shifts = [(key, value) for key, value in shifts if key in used]
    print(f"views_boundary: {len(used)} arcs corrected, setup from "
          f"{min(v for (k, _), v in shifts if k == 'setup'):+.2f} to {max(v for (k, _), v in shifts if k == 'setup'):+.2f} ps, "
          f"hold from {min(v for (k, _), v in shifts if k == 'hold'):+.2f} to {max(v for (k, _), v in shifts if k == 'hold'):+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
