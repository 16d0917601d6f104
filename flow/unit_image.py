import collections
import os
import re
import sys

import pya



def fail(message):
    # klayout -zz ends with status 0 on sys.exit with a message, so the status is given as a number.
    print(f"unit_image: {message}", file=sys.stderr)
    sys.exit(1)


def_path = os.environ["DEF"]
png_path = os.environ["PNG"]
width = int(os.environ.get("WIDTH", "900"))
platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
lef_paths = [os.path.join(platform_dir, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]

# UNITS
# Name, colour and the first level of the instance path, as in the top's RTL. Each side queue goes
# with the unit it travels beside.
units = [
    ("ingest and control", 0x8c564b, ("u_ingest", "u_ctrl", "u_reset_sync")),
    ("qr", 0xd62728, ("u_qr", "u_qr_feed", "u_qr_gate")),
    ("rotate", 0xff7f0e, ("u_rotate", "u_rotate_side")),
    ("backsub", 0xbcbd22, ("u_backsub", "u_backsub_side")),
    ("expand", 0x2ca02c, ("u_expand",)),
    ("lanes", 0x1f77b4, ("g_lane", "u_select")),
    ("minsearch", 0x9467bd, ("u_minsearch",)),
    ("decout", 0xe377c2, ("u_decout", "u_result_side")),
    ("bank and buffers", 0x17becf, ("u_bank", "u_chanbuf", "u_vecfifo")),
]
tree_unit = ("clock, scan-enable trees", 0x404040)
none_colour = 0xc8c8c8
unit_of_path = {path: index for index, (_, _, paths) in enumerate(units) for path in paths}
tree_index = len(units)
tree_pattern = re.compile(r"^(clkbuf_|scan_en_(root|branch|leaf)|.*_clock_buffer\d*$)")
physical_pattern = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# CELL SIZES
sizes = {}
for path in lef_paths:
    with open(path) as lef:
        master = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# LAYOUT
# One pass over the DEF: outline, placed cells, pins and the cells of every net.
die = None
names, masters, places = [], [], []
sram_places = []
pins = []
nets = []
section = None
net_cells = None
in_connections = False
pin_name = None
with open(def_path) as layout_file:
    for line in layout_file:
        if line.startswith("UNITS DISTANCE MICRONS") and int(line.split()[3]) != 1000:
            fail(f"{def_path} is not in nm")
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith(("COMPONENTS", "PINS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS" and line.startswith("    - "):
            match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match or physical_pattern.match(match.group(2)):
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"no LEF size for {master}")
            place = (int(x), int(y), orient)
            if master.startswith("fakeram"):
                sram_places.append((name, master, place))
            else:
                names.append(name)
                masters.append(master)
                places.append(place)
        elif section == "PINS":
            if line.startswith("    - "):
                pin_name = line.split()[1]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin_name not in ("VDD", "VSS"):
                pins.append((pin_name, int(match.group(1)), int(match.group(2))))
        elif section == "NETS":
            if line.startswith("    - "):
                net_cells = []
                nets.append(net_cells)
                in_connections = True
            if in_connections:
                head = line.split(" + ")[0]
                net_cells.extend(re.findall(r"\( (\S+) \S+ \)", head))
                if " + " in line or line.rstrip().endswith(";"):
                    in_connections = False

if die is None or not names or not nets:
    fail(f"{def_path} gave no outline, cells or nets")
if len(sram_places) != 18:
    fail(f"{len(sram_places)} SRAMs in {def_path}, expected 18")

# UNITS BY NAME
label = [None] * len(names)
for index, name in enumerate(names):
    head = re.sub(r"\[\d+\]$", "", re.split(r"[./]", name.replace("\\", ""))[0])
    if tree_pattern.match(name):
        label[index] = tree_index
    elif head in unit_of_path:
        label[index] = unit_of_path[head]
by_name = collections.Counter(value for value in label if value is not None)

# UNITS BY CONNECTION
# Logic and repair cells lost their hierarchy in synthesis, so each takes the unit most of its
# neighbours have, one ring of neighbours at a time. Nets of more than 32 cells (clock, reset,
# scan enable, broadcast) would spread a unit over the whole block, so they are left out.
cell_index = {name: index for index, name in enumerate(names)}
neighbours = [[] for _ in names]
for cells in nets:
    members = [cell_index[cell] for cell in cells if cell in cell_index]
    if len(members) < 2 or len(members) > 32:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

while True:
    found = {}
    for index, value in enumerate(label):
        if value is not None:
            continue
        votes = collections.Counter(label[other] for other in neighbours[index]
                                    if label[other] is not None and label[other] != tree_index)
        if votes:
            found[index] = min(votes, key=lambda unit: (-votes[unit], unit))
    if not found:
        break
    for index, value in found.items():
        label[index] = value
by_connection = collections.Counter(value for value in label if value is not None) - by_name
unmatched = sum(1 for value in label if value is None)

unit_names = [unit[0] for unit in units] + [tree_unit[0]]
print(f"unit_image: {len(names)} standard cells, {len(sram_places)} SRAMs")
print(f"{'unit':28s} {'by name':>8s} {'by net':>8s} {'total':>8s}")
for index, unit_name in enumerate(unit_names):
    print(f"{unit_name:28s} {by_name[index]:8d} {by_connection[index]:8d} {by_name[index] + by_connection[index]:8d}")
print(f"{'no unit found':28s} {'':8s} {'':8s} {unmatched:8d}")

# DRAWING
# Lengths in nm; text sizes in um suit a picture about 900 px wide.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units) + 2)]
none_layer = unit_layers[-1]
outline_layer = layout.layer(100, 0)
sram_layer = layout.layer(101, 0)
pin_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)


def box_of(master, place):
    cell_width, cell_height = (round(size * 1000) for size in sizes[master])
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    return pya.Box(x, y, x + cell_width, y + cell_height)


def write(text, x, y, size, rotation=pya.Trans.R0, centre=False):
    shape = pya.Text(text, pya.Trans(rotation, x, y))
    shape.size = round(size * 1000)
    if centre:
        shape.halign = 1
    shape.valign = 1
    top.shapes(text_layer).insert(shape)


for index, master in enumerate(masters):
    layer = none_layer if label[index] is None else unit_layers[label[index]]
    top.shapes(layer).insert(box_of(master, places[index]))
top.shapes(outline_layer).insert(pya.Box(*die))

# SRAMs, named C (channel buffer), F (vector FIFO) and A or B with the bank word
for name, master, place in sram_places:
    box = box_of(master, place)
    top.shapes(sram_layer).insert(box)
    match = re.search(r"u_(chanbuf|vecfifo|bank)[./]u_ram(?:_([ab]?\d))?", name.replace("\\", ""))
    if not match:
        fail(f"no short name for the SRAM {name}")
    short = {"chanbuf": "C", "vecfifo": "F", "bank": ""}[match.group(1)] + (match.group(2) or "").upper()
    write(short, box.center().x, box.center().y, 6, centre=True)

# PINS
# A tick outside the edge for every signal pin, and the group names beside them.
tick = 2500
south_groups = collections.defaultdict(list)
side_ys = []
for name, x, y in pins:
    if y <= die[1] + 1000:
        top.shapes(pin_layer).insert(pya.Box(x - 150, die[1] - tick, x + 150, die[1]))
        group = "clock" if name in ("clk", "rst_n", "scan_en", "test_mode") else name.split("_")[0]
        south_groups[group].append(x)
    elif x <= die[0] + 1000:
        top.shapes(pin_layer).insert(pya.Box(die[0] - tick, y - 300, die[0], y + 300))
        side_ys.append(y)
    else:
        top.shapes(pin_layer).insert(pya.Box(die[2], y - 300, die[2] + tick, y + 300))
captions = {"chan": "channel", "clock": "clock", "vec": "vectors", "dec": "decisions"}
if set(south_groups) != set(captions) or not side_ys:
    fail(f"unexpected pin groups {sorted(south_groups)} and {len(side_ys)} west pins")
for group, xs in south_groups.items():
    write(captions[group], (min(xs) + max(xs)) // 2, die[1] - 2 * tick - 3000, 5.5, centre=True)
side_middle = (min(side_ys) + max(side_ys)) // 2
write("west chain", die[0] - 2 * tick - 3000, side_middle, 5.5, pya.Trans.R90, centre=True)
write("east chain", die[2] + 2 * tick + 3000, side_middle, 5.5, pya.Trans.R270, centre=True)

# LEGEND
# Three columns under the outline, with the cell count of each unit.
entries = [(unit_layers[index], f"{unit_name}  {by_name[index] + by_connection[index]:,}")
           for index, unit_name in enumerate(unit_names)]
entries.append((none_layer, f"no unit found  {unmatched:,}"))
entries.append((sram_layer, "SRAM (C channel, F FIFO, A/B bank)"))
rows = 4
row_pitch = 10000
column_pitch = 118000
legend_top = die[1] - 2 * tick - 13000
for position, (layer, caption) in enumerate(entries):
    x = die[0] + (position // rows) * column_pitch
    y = legend_top - (position % rows) * row_pitch
    top.shapes(layer).insert(pya.Box(x, y - 6000, x + 6000, y))
    write(caption, x + 10000, y - 3000, 5)

# VIEW
# The frame reaches past the east edge far enough for the last legend column, whose longest caption
# is about 150 um long at this text size.
legend_right = die[0] + (len(entries) - 1) // rows * column_pitch + 160000
frame = pya.Box(die[0] - 16000, legend_top - rows * row_pitch, max(die[2] + 16000, legend_right), die[3] + 4000)
view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                   ("text-visible", "true"), ("text-color", "#000000"), ("text-font", "2"),
                   ("apply-text-trans", "true")):
    view.set_config(key, value)
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(layout)
view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
view.max_hier()


def show(layer, colour, frame_colour=None, filled=True):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour if frame_colour is None else frame_colour
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
for index, (_, colour, _) in enumerate(units):
    show(unit_layers[index], colour)
show(unit_layers[tree_index], tree_unit[1])
show(none_layer, none_colour)
show(sram_layer, 0xe4e4e4, frame_colour=0x000000)
show(outline_layer, 0x000000, filled=False)
show(pin_layer, 0x000000)
show(text_layer, 0x000000, filled=False)

target = frame.to_dtype(layout.dbu)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(png_path, width, height, 0, 2, 0, target, False)
if not os.path.isfile(png_path):
    fail(f"no picture written to {png_path}")
print(f"unit_image: wrote {png_path}, {width} x {height} px")
