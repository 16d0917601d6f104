#!/usr/bin/env python3

import argparse
import re
import sys


def pin_block(text, name):
    match = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"lef_mutate: no pin {name}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--move", nargs=3, metavar=("PIN", "DX", "DY"))
    parser.add_argument("--rename", nargs=2, metavar=("PIN", "NEW"))
    parser.add_argument("--drop", metavar="PIN")
    args = parser.parse_args()

    text = open(args.lef).read()

    # MOVE
    if args.move:
        name, dx, dy = args.move[0], float(args.move[1]), float(args.move[2])
        block = pin_block(text, name)

        def shifted(rect):
            x0, y0, x1, y1 = (float(word) for word in rect.group(2).split())
            return f"{rect.group(1)}{x0 + dx:.4f} {y0 + dy:.4f} {x1 + dx:.4f} {y1 + dy:.4f} ;"

        moved = re.sub(r"(RECT\s+)([-\d. ]+?)\s*;", shifted, block.group(0))
        text = text[:block.start()] + moved + text[block.end():]
        print(f"lef_mutate: {name} moved by {dx:g} {dy:g} um")

    # RENAME
    if args.rename:
        name, new = args.rename
        block = pin_block(text, name)
        renamed = block.group(0).replace(f"  PIN {name}\n", f"  PIN {new}\n").replace(f"  END {name}\n", f"  END {new}\n")
        text = text[:block.start()] + renamed + text[block.end():]
        print(f"lef_mutate: {name} renamed {new}")

    # DROP
    if args.drop:
        block = pin_block(text, args.drop)
        text = text[:block.start()] + text[block.end():]
        print(f"lef_mutate: {args.drop} left out")

    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
