#!/usr/bin/env python3
import glob
import re
import sys

import klayout.db as db

# Each window's clip keeps its gate and via shapes inside it, while rails and straps run across the
# die: the window is the grid tile under the centre of the first of those layers that it holds.
COLUMNS, ROWS = 38, 19

# The outline comes from the DEF given first: drc_windows.py FINAL.def FOLDER...
if len(sys.argv) < 3 or not sys.argv[1].endswith('.def'):
    sys.exit('usage: drc_windows.py FINAL.def WINDOW_FOLDER...')
with open(sys.argv[1]) as definition:
    text = definition.read(200000)
units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
die = re.search(r'DIEAREA \( 0 0 \) \( (\d+) (\d+) \)', text)
if not units or not die:
    sys.exit(f'no units or die area in {sys.argv[1]}')
WIDTH = int(die.group(1)) / int(units.group(1))
HEIGHT = int(die.group(2)) / int(units.group(1))
LAYERS = [(7, 0), (18, 0), (21, 0), (25, 0), (35, 0), (45, 0)]
union = set()
for folder in sys.argv[2:]:
    tiles = set()
    files = sorted(glob.glob(folder + '/window*.gds'))
    if not files:
        sys.exit(f'no window in {folder}')
    for path in files:
        layout = db.Layout()
        layout.read(path)
        for layer in LAYERS:
            index = layout.find_layer(*layer)
            if index is None:
                continue
            box = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox()
            if box.empty():
                continue
            centre = box.center().to_dtype(layout.dbu)
            tiles.add((int(centre.x / (WIDTH / COLUMNS)), int(centre.y / (HEIGHT / ROWS))))
            break
        else:
            sys.exit(f'no gate or via shape in {path}')
    union |= tiles
    print(folder, len(files), 'files', len(tiles), 'tiles')
print('distinct tiles', len(union), 'of', COLUMNS * ROWS)
