#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

NET_PROPERTY = 1


class Unparsed(Exception):
    pass


# LEF
def read_lef(path):
    lef = {"macros": [], "pins": {}, "antenna": 0, "microns": None}
    state = ["library"]
    pin = layer = None
    with open(path) as handle:
        lines = list(handle)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = state[-1]

        def unparsed():
            raise Unparsed(f"{path}:{number}: unparsed line in {where}: {line.strip()}")

        def statement(count):
            if len(words) != count or words[-1] != ";":
                unparsed()

        keyword = words[0]
        if where == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                statement(3)
            elif words == ["UNITS"]:
                state.append("units")
            elif keyword == "MACRO" and len(words) == 2:
                lef["macros"].append(words[1])
                lef.update(foreign=None, origin=(0.0, 0.0), size=None)
                state.append("macro")
            elif words == ["END", "LIBRARY"]:
                state.append("done")
            else:
                unparsed()
        elif where == "units":
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                statement(4)
                lef["microns"] = int(words[2])
            elif words == ["END", "UNITS"]:
                state.pop()
            else:
                unparsed()
        elif where == "macro":
            if keyword in ("CLASS", "SYMMETRY", "SITE"):
                if words[-1] != ";":
                    unparsed()
            elif keyword == "FOREIGN":
                statement(5)
                lef["foreign"] = (words[1], float(words[2]), float(words[3]))
            elif keyword == "ORIGIN":
                statement(4)
                lef["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                lef["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in lef["pins"]:
                    raise Unparsed(f"{path}:{number}: pin {pin} is declared twice")
                lef["pins"][pin] = {"use": "SIGNAL", "direction": None, "rects": defaultdict(list)}
                state.append("pin")
            elif words == ["OBS"]:
                layer = None
                state.append("obs")
            elif words == ["END", lef["macros"][-1]]:
                state.pop()
            else:
                unparsed()
        elif where == "pin":
            if keyword in ("DIRECTION", "USE"):
                statement(3)
                lef["pins"][pin][keyword.lower()] = words[1]
            elif keyword == "SHAPE":
                statement(3)
            elif keyword.startswith("ANTENNA"):
                if words[-1] != ";":
                    unparsed()
                lef["antenna"] += 1
            elif words == ["PORT"]:
                layer = None
                state.append("port")
            elif words == ["END", pin]:
                state.pop()
            else:
                unparsed()
        elif where in ("port", "obs"):
            if keyword == "LAYER":
                statement(3)
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                try:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                except ValueError:
                    unparsed()
                if where == "port":
                    rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    lef["pins"][pin]["rects"][layer].append(rect)
            elif words == ["END"]:
                state.pop()
            else:
                unparsed()
        else:
            unparsed()
    if state[-1] != "done":
        raise Unparsed(f"{path}: ends inside {state[-1]}, without END LIBRARY")
    if len(lef["macros"]) != 1:
        raise Unparsed(f"{path}: {len(lef['macros'])} macros, expected one")
    if lef["microns"] is None or lef["size"] is None:
        raise Unparsed(f"{path}: no UNITS DATABASE MICRONS or no SIZE")
    return lef


# LAYER MAP
def read_layer_map(path):
    """Names to (layer, datatype) from the technology's LEF/DEF layer map."""
    text = open(path).read()
    lefdef = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S)
    if not lefdef:
        raise Unparsed(f"{path}: no lefdef reader options")
    mapping = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", lefdef.group(1), re.S)
    outline = re.search(r"<cell-outline-layer>(\S+)</cell-outline-layer>", lefdef.group(1))
    if not mapping or not outline:
        raise Unparsed(f"{path}: no layer map or cell outline layer")
    layers = {}
    for entry in re.findall(r"'([^']*)'", mapping.group(1)):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            raise Unparsed(f"{path}: unparsed layer map entry {entry}")
        layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return layers, outline.group(1)


def main():
    parser = argparse.ArgumentParser(description="Reads a block's abstract back against its GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--straps", nargs="+", required=True, help="the only layers of the supply pins")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        layer_map, outline_name = read_layer_map(args.tech)
    except (OSError, ValueError, Unparsed) as error:
        print(f"lef_gds: FAIL: {error}")
        return 1

    failures = []

    def fail(subject, message):
        failures.append(f"{subject}: {message}")

    # GDS
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"lef_gds: FAIL: {args.gds}: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"lef_gds: FAIL: {args.gds} has {len(tops)} top cells")
        return 1
    top = tops[0]
    dbu = layout.dbu
    macro = lef["macros"][0]
    if top.name != macro:
        fail("LEF", f"macro {macro} is not the GDS top cell {top.name}")

    def to_dbu(value, subject):
        units = value / dbu
        if abs(units - round(units)) > 1e-6:
            fail(subject, f"{value} um is off the GDS grid of {dbu} um")
        return round(units)

    def um(box):
        return f"({box.left * dbu:g} {box.bottom * dbu:g} {box.right * dbu:g} {box.top * dbu:g})"

    by_name = {name: layout.find_layer(*pair) for name, pair in layer_map.items()}
    purpose = {}
    for name, pair in layer_map.items():
        base, _, suffix = name.partition(".")
        purpose[pair] = (base, suffix or "drawing")

    # OUTLINE
    outline_boxes = []
    for name in (outline_name, "BOUNDARY"):
        index = by_name.get(name)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                fail("outline", f"{name} shape {shape} is not a box")
                continue
            outline_boxes.append((name, shape.bbox()))
    if not outline_boxes:
        print(f"lef_gds: FAIL: no outline on {outline_name} or BOUNDARY in {top.name}")
        return 1
    outline = outline_boxes[0][1]
    foreign = lef["foreign"]
    if foreign is None or foreign[0] != macro or foreign[1:] != (0.0, 0.0) or lef["origin"] != (0.0, 0.0):
        fail("LEF", f"FOREIGN {foreign} or ORIGIN {lef['origin']} is not {macro} at 0 0")
    width, height = lef["size"]
    size_box = db.Box(0, 0, to_dbu(width, "SIZE"), to_dbu(height, "SIZE"))
    for name, box in outline_boxes:
        if box != size_box:
            fail("outline", f"{name} {um(box)} differs from the LEF SIZE {width:g} BY {height:g}")

    # GDS PIN SHAPES AND LABELS
    gds_pins = Counter()
    rails = Counter()
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        base, kind = purpose.get((info.layer, info.datatype), (None, None))
        for shape in top.shapes(index).each(db.Shapes.STexts):
            if kind == "LABEL":
                labels.append((shape.text_string, base, shape.text_pos))
            else:
                fail(shape.text_string, f"label on {info.layer}/{info.datatype}, which is no label layer")
        if kind != "PIN":
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            net = dict(layout.properties(shape.prop_id)).get(NET_PROPERTY) if shape.prop_id else None
            if net is None:
                fail("GDS", f"pin shape {um(shape.bbox())} on {base} has no net name")
                continue
            if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                fail(net, f"pin shape on {base} is not a rectangle")
                continue
            box = shape.bbox() & outline
            if box.empty() or box.area() == 0:
                fail(net, f"pin shape {um(shape.bbox())} on {base} lies outside the outline")
                continue
            pin = lef["pins"].get(net)
            if pin and pin["use"] in ("POWER", "GROUND") and base not in args.straps:
                rails[base] += 1
                continue
            gds_pins[(net, base, box)] += 1

    # LEF PIN RECTS
    lef_pins = Counter()
    supplies = signals = 0
    for name, pin in lef["pins"].items():
        supply = pin["use"] in ("POWER", "GROUND")
        supplies += supply
        signals += not supply
        if not pin["rects"]:
            fail(name, "LEF pin has no shape")
        for layer, rects in pin["rects"].items():
            if layer not in by_name:
                fail(name, f"LEF layer {layer} is not in the layer map")
                continue
            if supply and layer not in args.straps:
                fail(name, f"supply pin has shapes on {layer}, outside the strap layers")
            for x0, y0, x1, y1 in rects:
                box = db.Box(*(to_dbu(value, name) for value in (x0, y0, x1, y1)))
                lef_pins[(name, layer, box)] += 1
        if supply:
            for layer in args.straps:
                if not pin["rects"].get(layer):
                    fail(name, f"supply pin has no shape on {layer}")

    # PIN SHAPES BOTH WAYS
    for name, layer, box in sorted(lef_pins - gds_pins, key=str):
        owners = sorted({net for net, other_layer, other in gds_pins if other_layer == layer and other == box})
        found = f", which the GDS gives to {' '.join(owners)}" if owners else ""
        fail(name, f"LEF rect {um(box)} on {layer} is no GDS pin shape of {name}{found}")
    for name, layer, box in sorted(gds_pins - lef_pins, key=str):
        if name not in lef["pins"]:
            fail(name, f"GDS pin shape {um(box)} on {layer} has no LEF pin")
        else:
            fail(name, f"GDS pin shape {um(box)} on {layer} is missing from the LEF pin")
    matched = sum((lef_pins & gds_pins).values())

    # DRAWN METAL UNDER THE PINS
    # Pin shapes on the pin datatype are only markers, so each rect must also lie on the
    # layer's drawn metal, which may sit in via or macro cells below the top.
    on_metal = 0
    for (name, layer, box), count in lef_pins.items():
        drawing = by_name.get(layer)
        if drawing is None:
            fail(name, f"no drawn layer {layer} in the GDS")
            continue
        metal = db.Region(top.begin_shapes_rec_touching(drawing, box))
        if (db.Region(box) - metal).is_empty():
            on_metal += count
        else:
            fail(name, f"LEF rect {um(box)} on {layer} is not covered by drawn {layer}")

    # LABELS
    labelled = defaultdict(set)
    rail_labels = 0
    for text, layer, position in labels:
        pin = lef["pins"].get(text)
        if pin is None:
            fail(text, f"GDS label on {layer} at {position.x * dbu:g} {position.y * dbu:g} has no LEF pin")
            continue
        if pin["use"] in ("POWER", "GROUND") and layer not in args.straps:
            rail_labels += 1
            continue
        inside = [box for (name, rect_layer, box) in lef_pins if name == text and rect_layer == layer
                  and box.contains(position)]
        if inside:
            labelled[text].add(layer)
        else:
            fail(text, f"GDS label on {layer} at {position.x * dbu:g} {position.y * dbu:g} "
                       f"lies on no rect of the LEF pin")
    for name, pin in lef["pins"].items():
        for layer in pin["rects"]:
            if layer not in labelled[name]:
                fail(name, f"no GDS label {name} on {layer} inside the LEF pin")

    # REPORT
    lef_layers = sorted({layer for _, layer, _ in lef_pins})
    print(f"lef_gds: LEF {macro} {width:g} x {height:g} um, {len(lef['pins'])} pins "
          f"({signals} signal, {supplies} supply), {sum(lef_pins.values())} pin rects on "
          f"{' '.join(lef_layers)}, {lef['antenna']} antenna statements")
    print(f"lef_gds: GDS {top.name} outline on {' '.join(sorted({name for name, _ in outline_boxes}))} "
          f"{outline.width() * dbu:g} x {outline.height() * dbu:g} um, "
          f"{sum(gds_pins.values())} pin shapes and {len(labels) - rail_labels} labels compared")
    print(f"lef_gds: supply rails left out of the abstract: "
          f"{', '.join(f'{count} shapes on {layer}' for layer, count in sorted(rails.items())) or 'none'}, "
          f"{rail_labels} labels")
    print(f"lef_gds: {matched} LEF rects equal a GDS pin shape of their net, {on_metal} lie on drawn metal, "
          f"{sum(len(layers) for layers in labelled.values())} pin layers carry their label")
    for failure in failures[:60]:
        print(f"lef_gds: {failure}")
    if len(failures) > 60:
        print(f"lef_gds: {len(failures) - 60} more")
    if failures:
        print(f"lef_gds: FAIL: {len(failures)} differences between {args.lef} and {args.gds}")
        return 1
    print("lef_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
