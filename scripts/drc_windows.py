"""Tiles checked by the drc item of several signoff draws of one level, with each draw's verdict."""
import json
import math
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

VERDICTS = {"pass", "fail", "error", "open", "n/a"}
SAMPLED = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"window(\d+)\.(gds|log|log\.cmd|lyrdb)")
TILE = 10.0
# a cut holds its window's shapes whole, a margin and the nearest tap cell:
# about 2 um past its tile, and 8 um short of the next one
REACH = 5.0
# tap cell: boundary and active layers, size, overhang
BOUNDARY, ACTIVE = (100, 0), (11, 0)
TAP_SIZE, TAP_OVERHANG = (0.108, 0.27), 0.03


def fail(message):
    sys.exit(f"drc_windows: {message}")


def read_report(folder, level):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
        name, drc = report["name"], report["checks"]["drc"]
        verdict, notes = drc["status"], drc["notes"]
        violations = drc["figures"]["drc_violations"]["value"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no readable drc section ({error!r})")
    if level not in (name, report.get("top")):
        fail(f"{path}: a run of {name}, not {level}")
    if verdict not in VERDICTS:
        fail(f"{path}: unknown drc verdict {verdict!r}")
    if not isinstance(violations, int):
        fail(f"{path}: drc_violations is {violations!r}, not a count")
    return verdict, notes, violations


def read_windows(drc):
    # window records
    windows = {}
    for path in drc.glob("window*"):
        match = WINDOW_FILE.fullmatch(path.name)
        if not match:
            fail(f"{path}: not a window file")
        windows.setdefault(int(match[1]), set()).add(match[2])
    if not windows:
        fail(f"{drc}: no window was checked")
    if sorted(windows) != list(range(len(windows))):
        fail(f"{drc}: window numbers are not 0 to {len(windows) - 1}")
    for index, kinds in sorted(windows.items()):
        if missing := {"gds", "log", "lyrdb"} - kinds:
            fail(f"{drc}/window{index}: no {', '.join(sorted(missing))}")
        log, markers = drc / f"window{index}.log", drc / f"window{index}.lyrdb"
        if "DECK FINISHED" not in log.read_text(errors="replace"):
            fail(f"{log}: the deck did not finish")
        try:
            root = ElementTree.parse(markers).getroot()
        except ElementTree.ParseError as error:
            fail(f"{markers}: {error}")
        if root.tag != "report-database":
            fail(f"{markers}: not a marker database")
    return [drc / f"window{index}.gds" for index in range(len(windows))]


def read_draw(folder, level):
    if not folder.is_dir():
        fail(f"{folder}: no such folder")
    drc = folder / "drc"
    if not drc.is_dir():
        fail(f"{drc}: missing")
    verdict, notes, violations = read_report(folder, level)
    cuts = read_windows(drc)
    # stated counts
    sampled = [SAMPLED.match(note) for note in notes if SAMPLED.match(note)]
    total = None
    if sampled:
        stated, total = int(sampled[0][1]), int(sampled[0][2])
        if stated != len(cuts):
            fail(f"{folder}: the report says {stated} windows, the drc folder holds {len(cuts)}")
    return {"folder": str(folder), "verdict": verdict, "windows": len(cuts), "violations": violations,
            "total": total, "cuts": cuts}


def tiles_along(last_start, first_end, length, tile, reach):
    # tiles on one axis whose grown span meets every shape
    count = math.ceil(length / tile)
    return [index for index in range(count)
            if index * tile - reach <= first_end and last_start <= min((index + 1) * tile, length) + reach]


def find_tile(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return path, None, f"unreadable: {error}"
    if len(layout.top_cells()) != 1:
        return path, None, "not one top cell"
    top, unit = layout.top_cells()[0], layout.dbu
    die = top.bbox()
    tile, reach = round(TILE / unit), round(REACH / unit)
    grid = (round(die.width() * unit, 3), round(die.height() * unit, 3),
            math.ceil(die.width() / tile) * math.ceil(die.height() / tile))
    # tap cells
    taps = db.Region()
    boundary, active = layout.find_layer(*BOUNDARY), layout.find_layer(*ACTIVE)
    if boundary is not None and active is not None:
        width, height = (round(size / unit) for size in TAP_SIZE)
        boxes = [box for box in db.Region(top.shapes(boundary)).each()
                 if box.bbox().width() == width and box.bbox().height() == height]
        taps = db.Region(boxes).interacting(db.Region(top.shapes(active))).sized(round(TAP_OVERHANG / unit))
    # innermost edges
    last_x = last_y = -math.inf
    first_x = first_y = math.inf
    for layer in layout.layer_indexes():
        for shape in db.Region(top.shapes(layer)).not_inside(taps).each():
            box = shape.bbox()
            if box != die:
                last_x, last_y = max(last_x, box.left - die.left), max(last_y, box.bottom - die.bottom)
                first_x, first_y = min(first_x, box.right - die.left), min(first_y, box.top - die.bottom)
    if last_x == -math.inf:
        return path, grid, "no shapes but the die's outline and tap cells"
    found = [(column, row) for column in tiles_along(last_x, first_x, die.width(), tile, reach)
             for row in tiles_along(last_y, first_y, die.height(), tile, reach)]
    if len(found) != 1:
        listed = ", ".join(map(str, found[:4])) + (" and more" if len(found) > 4 else "")
        return path, grid, f"{len(found)} tiles meet every shape within {REACH:g} um{': ' + listed if found else ''}"
    return path, grid, found[0]


def main():
    arguments = sys.argv[1:]
    listed = "--list" in arguments
    arguments = [argument for argument in arguments if argument != "--list"]
    if len(arguments) < 2:
        sys.exit("usage: drc_windows.py [--list] LEVEL OUT_FOLDER [OUT_FOLDER...]")
    level, folders = arguments[0], [Path(folder) for folder in arguments[1:]]
    if len({folder.resolve() for folder in folders}) < len(folders):
        fail("a folder is given twice; it is one draw")
    draws = [read_draw(folder, level) for folder in folders]
    totals = {draw["total"] for draw in draws} - {None}
    if len(totals) > 1:
        fail(f"the draws report dies of {sorted(totals)} windows")

    # window tiles
    with ProcessPoolExecutor(min(4, os.cpu_count() or 1)) as pool:
        found = {path: (grid, tile) for path, grid, tile in
                 pool.map(find_tile, [cut for draw in draws for cut in draw["cuts"]])}
    problems = [f"{path}: {tile}" for path, (grid, tile) in found.items() if isinstance(tile, str)]
    grids = {grid for grid, tile in found.values()} - {None}
    if len(grids) > 1:
        problems.append(f"the cuts give dies of {sorted(grids)} (um, um, tiles)")
    for draw in draws:
        seen = {}
        for path in draw["cuts"]:
            tile = found[path][1]
            if not isinstance(tile, str) and seen.setdefault(tile, path) != path:
                problems.append(f"{path}: tile {tile} again, as {seen[tile].name}")
        draw["tiles"] = set(seen)
    if problems:
        fail("windows not mapped to one tile each:\n  " + "\n  ".join(problems))
    die_width, die_height, total = grids.pop()
    if totals and totals != {total}:
        fail(f"the reports give {totals.pop()} windows, the die of {die_width} x {die_height} um has {total} tiles")

    # table
    columns = ["folder", "verdict", "windows", "violations"]
    widths = [max(len(column), *(len(str(draw[column])) for draw in draws)) for column in columns]
    print(f"level {level}, draws: {len(draws)}, die {die_width} x {die_height} um, tiles of {TILE:g} um: {total}")
    for row in [dict(zip(columns, columns))] + draws:
        print("  ".join(str(row[column]).ljust(width) for column, width in zip(columns, widths)).rstrip())
    checked = set().union(*(draw["tiles"] for draw in draws))
    distinct = len(checked)
    print(f"distinct tiles: {distinct} of {total}; unchecked: {total - distinct}")
    if listed:
        print("tiles checked (column, row from the south-west, 10 um each): "
              + " ".join(f"{column},{row}" for column, row in sorted(checked)))


if __name__ == "__main__":
    main()
