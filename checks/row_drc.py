#!/usr/bin/env python3

import argparse
import collections
import os
import re
import signal
import subprocess
import sys
import tempfile
import threading
import time
from concurrent.futures import FIRST_EXCEPTION, ThreadPoolExecutor, wait
from xml.etree import ElementTree

import klayout.db as db
import klayout.rdb as rdb

# The report of a hierarchical run keeps a marker in its cell and names one instance of that cell
# only, so each output is flattened first.
FLAT_OUTPUT = """class DRC::DRCLayer
  alias_method :hierarchical_output, :output
  def output(*arguments)
    flatten.hierarchical_output(*arguments)
  end
end
"""
DIE_AREA = (235, 0)
DRAWN, PIN = 0, 251
STRIPS = ("pair", "west", "east")


class CannotRun(Exception):
    pass


running, stopping = set(), threading.Event()


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("work")
    parser.add_argument("--deck", default="$FLOW_HOME/platforms/asap7/drc/asap7.lydrc")
    parser.add_argument("--strip", type=float, default=10.0, help="um on each side of the shared edge")
    parser.add_argument("--shift", type=float, default=0.0, help="um added to the second copy's x")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=float(os.environ.get("CHECK_TIMEOUT", 3600)))
    return parser.parse_args()


# LAYOUT
def read_block(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells")
    block = tops[0]
    die_layer = layout.find_layer(*DIE_AREA)
    if die_layer is None:
        raise CannotRun(f"{path} has no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
    die = db.Region(block.begin_shapes_rec(die_layer)).bbox()
    if die.empty() or die.left != 0 or die.bottom != 0:
        raise CannotRun(f"the die area of {path} is {die.to_dtype(layout.dbu)}, not a box at the origin")

    # The deck reads datatype 0 only, so pin shapes are added to the drawn metal of their layer.
    pins = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype == PIN:
            layout.copy_layer(index, layout.layer(info.layer, DRAWN))
            pins += 1
    return layout, block, die, pins


def write_cell(layout, cell, path):
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    options.write_context_info = False
    layout.write(path, options)


def place(layout, name, block, places):
    cell = layout.create_cell(name)
    for x in places:
        cell.insert(db.CellInstArray(block.cell_index(), db.Trans(x, 0)))
    return cell


def write_strips(arguments, work):
    layout, block, die, pins = read_block(arguments.gds)
    second = die.width() + round(arguments.shift / layout.dbu)
    half = round(arguments.strip / layout.dbu)
    if half <= 0 or half >= die.width():
        raise CannotRun(f"a strip of {arguments.strip} um does not fit the block")

    # Two copies, second one die width east
    handle, row_path = tempfile.mkstemp(prefix="row.", suffix=".gds", dir=work)
    os.close(handle)
    try:
        write_cell(layout, place(layout, "mimodet_row", block, (0, second)), row_path)
        row = db.Layout()
        row.read(row_path)
    finally:
        os.remove(row_path)
    pair = row.cell("mimodet_row")
    copy = row.cell(block.name)

    # Strips across the shared edge, over the full height
    height = pair.bbox()
    strip = db.Box(die.width() - half, height.bottom - 1000, die.width() + half, height.top + 1000)
    sources = {"pair": pair, "west": place(row, "mimodet_west", copy, (0,)), "east": place(row, "mimodet_east", copy, (second,))}
    paths = {}
    for name in STRIPS:
        clip = row.cell(row.clip(sources[name].cell_index(), strip))
        clip.name = f"strip_{name}"
        paths[name] = os.path.join(work, f"{name}.gds")
        write_cell(row, clip, paths[name])
    return paths, {"dbu": row.dbu, "width": die.width() * row.dbu, "second": second * row.dbu, "pins": pins,
                   "strip": strip.to_dtype(row.dbu)}


# DECK
def expected_rules(text):
    code = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    for switch in re.findall(r"^(\w+)\s*=\s*false\b", code, re.M):
        code = re.sub(rf"^if {switch}\b.*?^end\b", "", code, flags=re.M | re.S)
    names = set()
    for first, second in re.findall(r'\.output\(\s*"([^"]*)"\s*(?:"([^"]*)")?', code):
        names.add(first + second)
    if not names:
        raise CannotRun("no rule output found in the deck")
    return names


def write_deck(arguments, work, threads):
    path = os.path.expandvars(arguments.deck)
    if "$" in path or not os.path.isfile(path):
        raise CannotRun(f"no deck at {path} (is FLOW_HOME set?)")
    text = ElementTree.parse(path).findtext("text")
    if not text:
        raise CannotRun(f"{path} holds no DRC script")

    # The rules stay as the kit wrote them. The thread count keeps the runs within the check's share.
    text, count = re.subn(r"^threads\(\s*\d+\s*\)", f"threads({threads})", text, flags=re.M)
    if count != 1:
        raise CannotRun(f"{path} sets its threads {count} times, not once")
    deck = os.path.join(work, f"deck_{threads}.drc")
    with open(deck, "w") as handle:
        handle.write(FLAT_OUTPUT + text + '\nputs "row_drc: deck finished"\n')
    return deck, path, expected_rules(text)


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    process.wait()


def run_deck(deck, gds, timeout):
    report, log = gds[:-4] + ".lyrdb", gds[:-4] + ".log"
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    if stopping.is_set():
        raise CannotRun(f"not run on {gds} after another run failed")
    with open(log, "w") as output:
        process = subprocess.Popen(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                   stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        running.add(process)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(process)
            raise CannotRun(f"the deck ran over {timeout:.0f} s on {gds}")
        finally:
            running.discard(process)
    seconds = time.time() - start
    if status != 0:
        raise CannotRun(f"the deck exited with {status} on {gds}, see {log}")
    with open(log) as output:
        if "row_drc: deck finished" not in output.read():
            raise CannotRun(f"the deck did not finish on {gds}, see {log}")
    if not os.path.isfile(report):
        raise CannotRun(f"the deck wrote no report for {gds}")
    return report, seconds


# MARKERS
def rule_name(category):
    # One output of the deck has a blank name and one of its own text; some run the two together.
    name = (category.name().strip() or category.description).split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def point_key(point, dbu):
    return (round(point.x / dbu), round(point.y / dbu))


def shape_of(value):
    for test, shape in ((value.is_edge_pair, "edge_pair"), (value.is_edge, "edge"), (value.is_box, "box"),
                        (value.is_polygon, "polygon")):
        if test():
            return getattr(value, shape)()
    return None


def marker_key(shape, dbu):
    if isinstance(shape, db.DEdgePair):
        return ("edge pair", tuple(sorted(marker_key(edge, dbu)[1] for edge in (shape.first, shape.second))))
    if isinstance(shape, db.DEdge):
        return ("edge", tuple(sorted((point_key(shape.p1, dbu), point_key(shape.p2, dbu)))))
    if isinstance(shape, db.DBox):
        return ("box", point_key(shape.p1, dbu), point_key(shape.p2, dbu))
    return ("polygon", tuple(sorted(point_key(point, dbu) for point in shape.each_point_hull())), shape.holes())


def read_markers(report, rules, dbu):
    database = rdb.ReportDatabase("")
    database.load(report)
    categories = list(database.each_category())
    found = {category.name() for category in categories}
    if missing := rules - found:
        raise CannotRun(f"{report} lacks the rules {', '.join(sorted(missing)[:5])}")
    if unknown := found - rules:
        raise CannotRun(f"{report} has rules that the deck does not name: {', '.join(sorted(unknown)[:5])}")
    names = {category.rdb_id(): rule_name(category) for category in categories}

    top = [cell.rdb_id() for cell in database.each_cell() if cell.name() == database.top_cell_name]
    markers, boxes = collections.defaultdict(collections.Counter), {}
    for item in database.each_item():
        if [item.cell_id()] != top:
            raise CannotRun(f"{report} holds markers below its top cell")
        rule = names[item.category_id()]
        for value in item.each_value():
            shape = shape_of(value)
            if shape is None:
                raise CannotRun(f"unparsed marker in {report}: {value.to_s()}")
            key = marker_key(shape, dbu)
            markers[rule][key] += 1
            boxes[key] = shape.bbox()
    return markers, boxes, set(names.values())


def compare(found):
    rows = []
    for rule in sorted(set().union(*found.values())):
        pair, west, east = (found[name].get(rule, collections.Counter()) for name in STRIPS)
        added, gone = pair - (west + east), (west + east) - pair
        rows.append((rule, pair.total(), west.total(), east.total(), added.total(), gone.total(), added))
    return rows


def interrupted(number, frame):
    stopping.set()
    for process in list(running):
        stop(process)
    sys.exit(f"row_drc: FAIL: stopped by signal {number}")


def main():
    signal.signal(signal.SIGTERM, interrupted)
    signal.signal(signal.SIGINT, interrupted)
    options = arguments()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    try:
        # The pair's strip is twice as large as either copy's, so it takes the threads left over.
        single = max(1, options.threads // len(STRIPS))
        threads = {"pair": max(1, options.threads - single * (len(STRIPS) - 1)), "west": single, "east": single}
        decks, source, expected = {}, None, None
        for count in sorted(set(threads.values())):
            decks[count], source, expected = write_deck(options, work, count)
        start = time.time()
        paths, facts = write_strips(options, work)
        print(f"row_drc: deck {source}, {len(expected)} rule outputs")
        print(f"row_drc: second copy at x = {facts['second']:.3f} um, die width {facts['width']:.3f} um, "
              f"pin shapes of {facts['pins']} layers added to the drawn metal")
        print(f"row_drc: strip {facts['strip']} um, written in {time.time() - start:.0f} s")
        print("row_drc: threads " + ", ".join(f"{name} {threads[name]}" for name in STRIPS))
        start = time.time()
        with ThreadPoolExecutor(len(STRIPS)) as pool:
            futures = {name: pool.submit(run_deck, decks[threads[name]], paths[name], options.timeout) for name in STRIPS}
            done, _ = wait(futures.values(), return_when=FIRST_EXCEPTION)
            if failed := [future.exception() for future in done if future.exception()]:
                stopping.set()
                for process in list(running):
                    stop(process)
                raise failed[0]
            runs = {name: future.result() for name, future in futures.items()}
        found, boxes = {}, {}
        for name, (report, seconds) in runs.items():
            print(f"row_drc: {name} strip ran in {seconds / 60:.1f} minutes")
            found[name], places, rules = read_markers(report, expected, facts["dbu"])
            boxes.update(places)
    except CannotRun as error:
        print(f"row_drc: FAIL: {error}")
        return 2

    # MARKERS BY RULE
    rows = compare(found)
    with open(os.path.join(work, "rules.tsv"), "w") as table:
        table.write("rule\tpair\twest\teast\tadded\tgone\n")
        for rule, *counts, _ in rows:
            table.write("\t".join(map(str, [rule, *counts])) + "\n")
    with open(os.path.join(work, "added.txt"), "w") as listing:
        for rule, *_, added in rows:
            for key, count in sorted(added.items()):
                listing.write(f"{rule}\t{count}\t{boxes[key]}\n")
    print(f"{'rule':<24}{'pair':>8}{'alone (west + east)':>24}{'added':>8}")
    for rule, pair, west, east, added, gone, _ in rows:
        print(f"{rule:<24}{pair:>8}{f'{west} + {east}':>24}{added:>8}")
    added, gone = sum(row[4] for row in rows), sum(row[5] for row in rows)
    print(f"row_drc: {len(rules)} rules, {sum(row[1] for row in rows)} markers in the pair's strip, "
          f"{sum(row[2] + row[3] for row in rows)} in the copies' strips alone, {gone} of these not in the pair")
    if added:
        broken = sum(1 for row in rows if row[4])
        print(f"row_drc: FAIL: the abutment adds {added} marker{'s' * (added != 1)} in {broken} "
              f"rule{'s' * (broken != 1)}, listed in {work}/added.txt")
        return 1
    print("row_drc: PASS, the abutment adds no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
