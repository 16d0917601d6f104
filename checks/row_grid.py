#!/usr/bin/env python3

import argparse
import math
import mmap
import re
import sys
from collections import defaultdict

SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
    "SCANCHAINS", "GROUPS",
}
STATEMENTS = {
    "VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
    "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT",
}
# via patches and fill
NOT_STRAPS = {"DRCFILL", "FILLWIRE", "FILLWIREOPC"}
SPECIAL_OPTIONS = {"USE", "VOLTAGE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "FIXEDBUMP", "PROPERTY"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
# port shape offsets by orientation
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class DefError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"(?m)(^|\s)#[^\n]*", r"\1", text)


# TECHNOLOGY LEF
def read_directions(path):
    with open(path) as handle:
        text = handle.read()
    text = strip_comments(re.sub(r'"[^"]*"', '""', text))
    directions = {}
    for match in re.finditer(r"(?ms)^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text):
        body = match.group(2)
        if re.search(r"\bTYPE\s+ROUTING\b", body):
            found = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)\b", body)
            if not found:
                raise DefError(f"{path}: routing layer {match.group(1)} has no direction")
            directions[match.group(1)] = found.group(1)
    if not directions:
        raise DefError(f"{path}: no routing layer")
    return directions


# DEF READING
class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.site_steps = set()
        self.tracks = defaultdict(lambda: {"X": [], "Y": []})
        self.pins = {}
        self.straps = []
        self.special_nets = set()
        self.skipped = defaultdict(int)


def points_of(tokens, start):
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"unparsed point near {' '.join(tokens[index:index + 6])}")
        points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return points, index


def parse_header(layout, tokens):
    keyword = tokens[0]
    if keyword == "UNITS":
        if tokens[1:3] != ["DISTANCE", "MICRONS"]:
            raise DefError(f"unparsed UNITS: {' '.join(tokens)}")
        layout.dbu = int(tokens[3])
    elif keyword == "DIEAREA":
        points, _ = points_of(tokens, 1)
        if len(points) < 2:
            raise DefError(f"unparsed DIEAREA: {' '.join(tokens)}")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        layout.die = (min(xs), min(ys), max(xs), max(ys))
    elif keyword == "ROW":
        # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
        if "STEP" in tokens:
            step = tokens.index("STEP")
            count_x = int(tokens[tokens.index("DO") + 1])
            if count_x > 1:
                layout.site_steps.add(int(tokens[step + 1]))
    elif keyword == "TRACKS":
        # TRACKS X|Y start DO count STEP step [MASK n [SAMEMASK]] LAYER layer ...
        try:
            axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
            layers = tokens[tokens.index("LAYER") + 1:]
        except (ValueError, IndexError):
            raise DefError(f"unparsed TRACKS: {' '.join(tokens)}")
        if axis not in ("X", "Y") or tokens[3] != "DO" or tokens[5] != "STEP" or not layers or step <= 0:
            raise DefError(f"unparsed TRACKS: {' '.join(tokens)}")
        for layer in layers:
            grid = (start, count, step)
            if grid not in layout.tracks[layer][axis]:
                layout.tracks[layer][axis].append(grid)


def parse_pin(layout, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unparsed pin: {' '.join(tokens[:8])}")
    name = tokens[1]
    pin = {"use": "SIGNAL", "ports": []}
    port = None
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise DefError(f"pin {name}: unparsed {token}")
    for group in groups:
        keyword = group[0]
        if keyword == "USE":
            pin["use"] = group[1]
        elif keyword in PIN_OPTIONS or keyword.startswith("ANTENNA"):
            pass
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if keyword in ("LAYER", "POLYGON"):
                layer = group[1]
                rest = group[2:]
                while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rest = rest[2:]
                points, end = points_of(rest, 0)
                if end != len(rest) or len(points) < (2 if keyword == "LAYER" else 3):
                    raise DefError(f"pin {name}: unparsed {' '.join(group)}")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                if keyword == "POLYGON" and len(set(zip(xs, ys))) != 4:
                    raise DefError(f"pin {name}: polygon that is not a rectangle")
                port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "VIA":
                raise DefError(f"pin {name}: via shapes are not read")
            else:
                points, end = points_of(group, 1)
                if len(points) != 1 or end != len(group) - 1 or group[end] not in ORIENTS:
                    raise DefError(f"pin {name}: unparsed {' '.join(group)}")
                port["place"] = (points[0], group[end])
        else:
            raise DefError(f"pin {name}: unparsed option {keyword}")

    # shapes in die coordinates, or None for an unplaced port
    placed = []
    for port in pin["ports"]:
        if port["place"] is None:
            placed.append(None)
            continue
        (origin_x, origin_y), orient = port["place"]
        turn = ORIENTS[orient]
        for layer, (x_low, y_low, x_high, y_high) in port["shapes"]:
            corners = [turn(x_low, y_low), turn(x_high, y_high)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            placed.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    pin["shapes"] = placed
    layout.pins[name] = pin


class SpecialNetReader:
    def __init__(self, layout, supplies, strap_layers):
        self.layout = layout
        self.supplies = supplies
        self.strap_layers = strap_layers

    def add_box(self, net, layer, shape, box):
        x_low, y_low, x_high, y_high = box
        if x_high - x_low >= y_high - y_low:
            self.layout.straps.append((net, layer, "H", y_high - y_low, y_low + y_high, 2 * x_low, 2 * x_high, shape))
        else:
            self.layout.straps.append((net, layer, "V", x_high - x_low, x_low + x_high, 2 * y_low, 2 * y_high, shape))

    def keep(self, net, layer, shape):
        if net not in self.supplies:
            return False
        if layer not in self.strap_layers:
            self.layout.skipped["on other layers"] += 1
            return False
        if shape in NOT_STRAPS:
            self.layout.skipped[shape] += 1
            return False
        return True

    def read_wiring(self, net, tokens, index):
        # layer width [+ SHAPE s] [+ STYLE n] [+ MASK n] points [NEW ...]
        count = len(tokens)
        while True:
            layer = tokens[index]
            width = int(tokens[index + 1])
            index += 2
            shape = None
            while index + 1 < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                index += 3
            keep = self.keep(net, layer, shape)
            points = []
            last_x = last_y = None
            while index < count:
                token = tokens[index]
                if token == "NEW" or token == "+":
                    break
                if token == "(":
                    if tokens[index + 3] == ")":
                        x, y, extension = tokens[index + 1], tokens[index + 2], 0
                        index += 4
                    elif tokens[index + 4] == ")":
                        x, y, extension = tokens[index + 1], tokens[index + 2], int(tokens[index + 3])
                        index += 5
                    else:
                        raise DefError(f"{net}: unparsed point near {' '.join(tokens[index:index + 6])}")
                    last_x = last_x if x == "*" else int(x)
                    last_y = last_y if y == "*" else int(y)
                    if last_x is None or last_y is None:
                        raise DefError(f"{net}: * in the first point of a wire")
                    if keep:
                        points.append((last_x, last_y, extension))
                elif token == "MASK":
                    index += 2
                elif token == "DO":
                    index += 6
                elif token == "RECT":
                    # a rectangle relative to the last point, as the router writes patches
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise DefError(f"{net}: unparsed RECT near {' '.join(tokens[index:index + 8])}")
                    if keep:
                        offsets = [int(value) for value in tokens[index + 2:index + 6]]
                        self.add_box(net, layer, shape, (last_x + offsets[0], last_y + offsets[1],
                                                         last_x + offsets[2], last_y + offsets[3]))
                    index += 7
                else:
                    index += 1  # a via at the last point
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                if (x1, y1) == (x2, y2):
                    continue
                if x1 != x2 and y1 != y2:
                    raise DefError(f"{net}: diagonal wire on {layer} at ({x1} {y1})")
                if y1 == y2:
                    low, high = (x1 - e1, x2 + e2) if x1 < x2 else (x2 - e2, x1 + e1)
                    self.layout.straps.append((net, layer, "H", width, 2 * y1, 2 * low, 2 * high, shape))
                else:
                    low, high = (y1 - e1, y2 + e2) if y1 < y2 else (y2 - e2, y1 + e1)
                    self.layout.straps.append((net, layer, "V", width, 2 * x1, 2 * low, 2 * high, shape))
            if index < count and tokens[index] == "NEW":
                index += 1
                continue
            return index

    def read_net(self, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"unparsed special net: {' '.join(tokens[:8])}")
        net = tokens[1]
        self.layout.special_nets.add(net)
        index = 2
        count = len(tokens)
        while index < count and tokens[index] != "+":
            if tokens[index] != "(":
                raise DefError(f"{net}: unparsed {tokens[index]}")
            index = tokens.index(")", index) + 1
        shape = None
        while index < count:
            if tokens[index] != "+" or index + 1 >= count:
                raise DefError(f"{net}: unparsed {' '.join(tokens[index:index + 6])}")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                index = self.read_wiring(net, tokens, index)
            elif keyword in ("SHAPE", "MASK", "STYLE"):
                if keyword == "SHAPE":
                    shape = tokens[index]
                index += 1
            elif keyword in ("RECT", "POLYGON"):
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                points, index = points_of(tokens, index)
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                if len(points) < 2 or (keyword == "POLYGON" and len(set(points)) != 4):
                    raise DefError(f"{net}: unparsed {keyword} on {layer}")
                if self.keep(net, layer, shape):
                    self.add_box(net, layer, shape, (min(xs), min(ys), max(xs), max(ys)))
                shape = None
            elif keyword == "VIA" or keyword in SPECIAL_OPTIONS:
                while index < count and tokens[index] != "+":
                    index += 1
            else:
                raise DefError(f"{net}: unparsed option {keyword}")


def statements(text):
    pieces = strip_comments(text).split(";")
    if pieces[-1].strip():
        raise DefError(f"statement without ; at the end of a section: {' '.join(pieces[-1].split()[:8])}")
    for piece in pieces[:-1]:
        tokens = piece.split()
        if tokens:
            yield tokens


def read_def(path, supplies, strap_layers):
    layout = Layout()
    seen = set()
    reader = SpecialNetReader(layout, supplies, strap_layers)
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        size = len(data)
        position = 0
        while True:
            end = data.find(b";", position)
            head = strip_comments(data[position:end if end >= 0 else size].decode()).split()
            if head[:2] == ["END", "DESIGN"]:
                break
            if end < 0:
                raise DefError("the file ends before END DESIGN")
            position = end + 1
            if not head:
                continue
            keyword = head[0]
            if keyword == "BEGINEXT":
                found = re.compile(rb"\bENDEXT\b").search(data, position)
                if not found:
                    raise DefError("no ENDEXT")
                position = found.end()
                continue
            if keyword in STATEMENTS:
                parse_header(layout, head)
                seen.add(keyword)
                continue
            if keyword not in SECTIONS:
                raise DefError(f"unknown statement {keyword}")
            found = re.compile(rb"\bEND\s+" + keyword.encode() + rb"\b").search(data, position)
            if not found:
                raise DefError(f"section {keyword} has no END")
            if keyword in ("PINS", "SPECIALNETS"):
                declared = int(head[1])
                body = data[position:found.start()].decode()
                count = 0
                for tokens in statements(body):
                    if keyword == "PINS":
                        parse_pin(layout, tokens)
                    else:
                        reader.read_net(tokens)
                    count += 1
                if count != declared:
                    raise DefError(f"{keyword} declares {declared} and holds {count}")
                seen.add(keyword)
            position = found.end()
            if position >= size:
                raise DefError("the file ends before END DESIGN")
    for needed in ("UNITS", "DIEAREA", "ROW", "TRACKS", "PINS", "SPECIALNETS"):
        if needed not in seen:
            raise DefError(f"no {needed} in the DEF")
    if not layout.site_steps:
        raise DefError("no row gives a site step")
    return layout


# RULES
class Rule:
    def __init__(self, name, limit):
        self.name = name
        self.limit = limit
        self.checked = 0
        self.violations = []
        self.notes = []

    def report(self, summary):
        verdict = "FAIL" if self.violations else "PASS"
        print(f"{self.name:<7}{verdict}  {summary}")
        for note in self.notes:
            print(f"         {note}")
        for text in self.violations[:self.limit]:
            print(f"  {text}")
        if len(self.violations) > self.limit:
            print(f"  ... and {len(self.violations) - self.limit} more")


def on_grid(value2, grids):
    for start, count, step in grids:
        offset = value2 - 2 * start
        if offset % (2 * step) == 0 and 0 <= offset // (2 * step) < count:
            return True
    return False


def check_width(layout, rule, um):
    width = layout.die[2] - layout.die[0]
    pitches = [("site", step) for step in sorted(layout.site_steps)]
    for layer, axes in layout.tracks.items():
        for step in sorted({step for _, _, step in axes["X"]}):
            pitches.append((f"{layer} x tracks", step))
    for name, step in pitches:
        rule.checked += 1
        if width % step:
            rule.violations.append(f"{name} {um(2 * step)} um: the width leaves {um(2 * (width % step))} um")
    least = math.lcm(*[step for _, step in pitches])
    rule.notes.append(f"width {um(2 * width)} um, least common multiple of the pitches {um(2 * least)} um")
    rule.notes.append("pitches: " + ", ".join(f"{name} {um(2 * step)}" for name, step in pitches))
    return f"{len(rule.violations)} of {rule.checked} pitches do not divide the width"


def check_straps(layout, rule, um, supplies):
    x_low, _, x_high, _ = layout.die
    width2 = 2 * (x_high - x_low)
    for net in supplies:
        if net not in layout.special_nets:
            rule.violations.append(f"no special net {net}")
    upright = defaultdict(set)
    level = defaultdict(list)
    for net, layer, axis, width, centre, low, high, _ in layout.straps:
        if axis == "V":
            upright[(net, layer, width)].add(centre)
        else:
            level[(net, layer, width, centre)].append((low, high))

    # each upright strap needs a partner one pitch east, in this copy or the east one
    for (net, layer, width), centres in sorted(upright.items()):
        ordered = sorted(centres)
        steps = [b - a for a, b in zip(ordered, ordered[1:])]
        pitch = min(steps) if steps else width2
        rule.checked += len(ordered)
        missing = 0
        for centre in ordered:
            partner = centre + pitch
            if partner in centres or partner - width2 in centres:
                continue
            missing += 1
            following = min(other for other in centres | {other + width2 for other in centres} if other > centre)
            rule.violations.append(
                f"{net} {layer} {um(2 * width)} um strap at x {um(centre)} has no partner at {um(partner)}, "
                f"the next is at {um(following)}")
        rule.notes.append(
            f"{net} {layer} {um(2 * width)} um: {len(ordered)} upright straps, pitch {um(pitch)} um, "
            f"width leaves {um(width2 % pitch)} um, {missing} not continued")

    # a level strap or rail that reaches one side edge must reach the other at its y
    summary = defaultdict(lambda: [0, 0])
    for (net, layer, width, centre), spans in sorted(level.items()):
        west = any(low <= 2 * x_low for low, _ in spans)
        east = any(high >= 2 * x_high for _, high in spans)
        rule.checked += 1
        tally = summary[(net, layer)]
        if not west and not east:
            tally[1] += 1
            continue
        tally[0] += 1
        if west != east:
            side = "west" if west else "east"
            other = "east" if west else "west"
            rule.violations.append(
                f"{net} {layer} {um(2 * width)} um at y {um(centre)} reaches the {side} edge but not the {other}")
    for (net, layer), (edge, inside) in sorted(summary.items()):
        rule.notes.append(f"{net} {layer}: {edge} level straps reach the side edges, {inside} lie inside the outline")
    if not upright and not level:
        rule.violations.append("no supply strap on the strap layers")
    return f"{len(rule.violations)} of {rule.checked} straps and strap rows not continued by the neighbour copy"


def check_tracks(layout, rule, um, directions):
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            rule.violations.append(f"{name} has no shape")
        for shape in pin["shapes"]:
            rule.checked += 1
            if shape is None:
                rule.violations.append(f"{name} is not placed")
                continue
            layer, (x_low, y_low, x_high, y_high) = shape
            direction = directions.get(layer)
            if direction is None:
                rule.violations.append(f"{name} on {layer}, which the technology LEF does not route")
                continue
            axis, centre = ("X", x_low + x_high) if direction == "VERTICAL" else ("Y", y_low + y_high)
            grids = layout.tracks[layer][axis]
            if not grids:
                rule.violations.append(f"{name} on {layer}, which has no {axis} tracks")
            elif not on_grid(centre, grids):
                rule.violations.append(f"{name} {layer} centre {axis.lower()} {um(centre)} is off the tracks")
    return f"{len(rule.violations)} of {rule.checked} signal pin shapes off their layer's tracks"


def centre_ys(pin):
    return sorted({box[1] + box[3] for _, box in filter(None, pin["shapes"])})


def check_twins(layout, rule, um):
    for name, pin in sorted(layout.pins.items()):
        if name.startswith("east_"):
            twin = "west_" + name[len("east_"):]
        elif name.startswith("west_"):
            twin = "east_" + name[len("west_"):]
            if twin not in layout.pins:
                rule.violations.append(f"{name} has no twin {twin}")
            continue
        else:
            continue
        rule.checked += 1
        if twin not in layout.pins:
            rule.violations.append(f"{name} has no twin {twin}")
            continue
        east, west = centre_ys(pin), centre_ys(layout.pins[twin])
        if east != west:
            rule.violations.append(f"{name} at y {' '.join(um(y) for y in east)}, "
                                   f"{twin} at y {' '.join(um(y) for y in west)}")
    return f"{len(rule.violations)} of {rule.checked} east pins off their west twin's track"


def check_clock(layout, rule, um, clock, layer):
    x_low, y_low, x_high, _ = layout.die
    centre = x_low + x_high
    rule.checked = 1
    grids = layout.tracks[layer]["X"]
    pin = layout.pins.get(clock)
    if not grids:
        rule.violations.append(f"{layer} has no x tracks")
        return f"{clock} not judged"
    if pin is None:
        rule.violations.append(f"no pin {clock}")
        return f"{clock} not judged"
    # the tracks on either side of the centre, from every track statement of the layer
    nearest = set()
    for start, count, step in grids:
        index = (centre - 2 * start) // (2 * step)
        for near in (index, index + 1):
            if 0 <= near < count:
                nearest.add(2 * (start + near * step))
    least = min(abs(track - centre) for track in nearest)
    nearest = {track for track in nearest if abs(track - centre) == least}
    shapes = [shape for shape in pin["shapes"] if shape is not None and shape[0] == layer]
    if not shapes:
        rule.violations.append(f"{clock} has no shape on {layer}")
        return f"{clock} not on {layer}"
    for _, (left, bottom, right, top) in shapes:
        middle = left + right
        if middle not in nearest:
            rule.violations.append(f"{clock} centre x {um(middle)} is not on the {layer} track nearest the "
                                   f"south centre {um(centre)} (tracks at {' '.join(um(x) for x in sorted(nearest))})")
        if not 2 * left <= centre <= 2 * right:
            rule.violations.append(f"{clock} spans x {um(2 * left)} to {um(2 * right)}, clear of the centre {um(centre)}")
        if bottom > y_low:
            rule.violations.append(f"{clock} starts at y {um(2 * bottom)}, above the south edge")
    middle = shapes[0][1][0] + shapes[0][1][2]
    return f"{clock} at x {um(middle)} um, {um(abs(middle - centre))} um from the south centre"


def main():
    parser = argparse.ArgumentParser(description="Fails on a final layout that does not tile in an abutted row.")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the routing directions")
    parser.add_argument("--supplies", default="VDD VSS")
    parser.add_argument("--strap-layers", default="M1 M2 M8 M9")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-layer", default="M5")
    parser.add_argument("--limit", type=int, default=20, help="violations listed for each rule")
    parser.add_argument("def_file")
    args = parser.parse_args()
    supplies = args.supplies.split()

    try:
        directions = read_directions(args.tech_lef)
    except (OSError, DefError, UnicodeDecodeError) as error:
        print(f"row grid: ERROR: {args.tech_lef}: {error}")
        return 2
    try:
        layout = read_def(args.def_file, set(supplies), set(args.strap_layers.split()))
    except (OSError, DefError, ValueError, IndexError, UnicodeDecodeError) as error:
        print(f"row grid: ERROR: {args.def_file}: {error}")
        return 2

    def um(value2):
        return f"{value2 / (2 * layout.dbu):.3f}"

    x_low, y_low, x_high, y_high = layout.die
    print(f"row grid: {args.def_file}")
    print(f"outline {um(2 * (x_high - x_low))} x {um(2 * (y_high - y_low))} um, "
          f"{len(layout.pins)} pins, {len(layout.straps)} supply wires on {args.strap_layers} "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(layout.skipped.items()))} left out)")
    rules = [Rule(name, args.limit) for name in ("width", "straps", "tracks", "twins", "clock")]
    summaries = [
        check_width(layout, rules[0], um),
        check_straps(layout, rules[1], um, supplies),
        check_tracks(layout, rules[2], um, directions),
        check_twins(layout, rules[3], um),
        check_clock(layout, rules[4], um, args.clock, args.clock_layer),
    ]
    for rule, summary in zip(rules, summaries):
        rule.report(summary)
    failed = [rule.name for rule in rules if rule.violations]
    if failed:
        print(f"ROW GRID CHECK FAILED: {' '.join(failed)}")
        return 1
    print("ROW GRID CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
