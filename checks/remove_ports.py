#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("--top", default="mimodet")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"remove ports: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        print(f"remove ports: {args.top} has no port {', '.join(missing)}", file=sys.stderr)
        return 1
    kept = [name for name in names if name not in args.ports]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.ports:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count != 1:
            print(f"remove ports: {port} is not declared once as an output", file=sys.stderr)
            return 1
    with open(args.output, "w") as out:
        out.write(text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):body_start]
                  + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
