import argparse
import re


def parse(path):
    text = open(path).read()
    head, rest = text.split("  PIN ", 1)
    blocks = re.findall(r"  PIN (\S+)\n(.*?)  END \1\n", "  PIN " + rest, re.S)
    obs = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", head)
    return head, blocks, obs.group(1) if obs else "", (float(size.group(1)), float(size.group(2)))


def shapes(body):
    """{layer: [rect]} of a PORT or OBS body."""
    found, layer = {}, None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return found


def clip(rect, width, height):
    x0, y0, x1, y1 = rect
    return (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def rects(layer, boxes, indent):
    lines = [f"{indent}LAYER {layer} ;"]
    lines += [f"{indent}  RECT {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in boxes]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("occupied")
    parser.add_argument("detailed")
    parser.add_argument("output")
    parser.add_argument("--obstruct", nargs="+", required=True)
    parser.add_argument("--straps", nargs="+", required=True)
    args = parser.parse_args()

    head, pins, occupied_obs, (width, height) = parse(args.occupied)
    _, _, detailed_obs, _ = parse(args.detailed)
    lines = [line for line in head.rstrip("\n").splitlines() if not line.startswith("#")]

    # PINS
    strap_rects = set()
    supplies = 0
    for name, body in pins:
        use = re.search(r"USE (\S+) ;", body).group(1)
        if use not in ("POWER", "GROUND"):
            lines.append(f"  PIN {name}")
            lines += body.rstrip("\n").splitlines()
            lines.append(f"  END {name}")
            continue
        supplies += 1
        found = shapes(body)
        missing = [layer for layer in args.straps if not found.get(layer)]
        if missing:
            raise SystemExit(f"supply pin {name} has no shape on {' '.join(missing)}")
        direction = re.search(r"DIRECTION (\S+) ;", body).group(1)
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for layer in args.straps:
            boxes = [clip(rect, width, height) for rect in found[layer]]
            strap_rects.update((layer, box) for box in boxes)
            lines += rects(layer, boxes, "      ")
        lines += ["    END", f"  END {name}"]
    if supplies == 0:
        raise SystemExit("no supply pin in the abstract")

    # OBSTRUCTIONS
    # Routing layers below the straps are blocked over the outline. The detailed abstract merges
    # each layer's shapes, so on a strap layer a rect that covers a strap is the straps merged and
    # is left out, and the rest (via landings and the fill beside them) stays blocked.
    occupied = shapes(occupied_obs)
    missing = [layer for layer in args.obstruct if layer not in occupied]
    if missing:
        raise SystemExit(f"the abstract blocks no shape on {' '.join(missing)}")
    lines.append("  OBS")
    for layer in args.obstruct:
        lines += rects(layer, [(0.0, 0.0, width, height)], "    ")
    detailed = shapes(detailed_obs)
    for layer in args.straps:
        boxes = [clip(rect, width, height) for rect in detailed.get(layer, [])]
        straps = [box for strap_layer, box in strap_rects if strap_layer == layer]
        boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]
                 and not any(covers(box, strap) for strap in straps)]
        if boxes:
            lines += rects(layer, boxes, "    ")
    lines += ["  END", "END mimodet", "", "END LIBRARY", ""]
    open(args.output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
