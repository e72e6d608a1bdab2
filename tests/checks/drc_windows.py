# ============================================================================
# drc_windows.py    Die windows covered by sampled DRC runs
# ============================================================================

import json
import numpy
import sys
from pathlib import Path

import klayout.db as db

COLUMNS = 24
ROWS = 17
BOUNDARY_LAYER = (235, 0)

# Every shape that touches a window is cut out whole, rails, straps and long
# wires too, and the nearest tap cell is added. The window is therefore the
# square of the grid that, with a small margin, touches the most shapes.
MARGIN_UM = 1.0
SHAPES_PER_LAYER = 3000


def window_of(gds, die_width, die_height):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(index)
        taken = 0
        while not shapes.at_end() and taken < SHAPES_PER_LAYER:
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            boxes.append((box.left, box.bottom, box.right, box.top))
            taken += 1
            shapes.next()
    if not boxes:
        raise SystemExit(f"FAIL  {gds}: no shapes")
    boxes = numpy.array(boxes)
    width = die_width / COLUMNS
    height = die_height / ROWS
    best = None
    for column in range(COLUMNS):
        for row in range(ROWS):
            left = column * width - MARGIN_UM
            right = (column + 1) * width + MARGIN_UM
            bottom = row * height - MARGIN_UM
            top_edge = (row + 1) * height + MARGIN_UM
            touching = numpy.count_nonzero((boxes[:, 0] <= right) & (boxes[:, 2] >= left)
                                           & (boxes[:, 1] <= top_edge) & (boxes[:, 3] >= bottom))
            if best is None or touching > best[0]:
                best = (touching, column, row)
    if best[0] < 0.8 * len(boxes):
        raise SystemExit(f"FAIL  {gds}: no square of the grid touches 80% of its shapes")
    return best[1], best[2]


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drc_windows.py DIE_WIDTH DIE_HEIGHT SIGNOFF_OUT...")
    die_width = float(sys.argv[1])
    die_height = float(sys.argv[2])
    covered = set()
    failed = False
    print(f"{'run':28s} {'windows':>7s} {'new':>5s} {'union':>6s}  result")
    for folder in map(Path, sys.argv[3:]):
        report = folder / "report.json"
        windows = sorted((folder / "drc").glob("window*.gds"))
        if not report.is_file() or not windows:
            print(f"FAIL  {folder}: no report or no DRC windows")
            failed = True
            continue
        check = json.loads(report.read_text())["checks"].get("drc", {})
        violations = check.get("figures", {}).get("drc_violations", {}).get("value")
        status = check.get("status", "missing")
        places = {window_of(gds, die_width, die_height) for gds in windows}
        if len(places) != len(windows):
            print(f"FAIL  {folder}: {len(windows)} windows fall on {len(places)} places of the grid")
            failed = True
        new = places - covered
        covered |= places
        if status != "pass" or violations != 0:
            failed = True
        print(f"{folder.name:28s} {len(places):7d} {len(new):5d} {len(covered):6d}  {status}, "
              f"{violations} violations")
    total = COLUMNS * ROWS
    print(f"union: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%)")
    missing = sorted((row, column) for column in range(COLUMNS) for row in range(ROWS)
                     if (column, row) not in covered)
    width = die_width / COLUMNS
    height = die_height / ROWS
    print("never checked (x0 y0 x1 y1 in um):")
    for row, column in missing:
        print(f"  column {column:2d} row {row:2d}  {column * width:7.2f} {row * height:7.2f} "
              f"{(column + 1) * width:7.2f} {(row + 1) * height:7.2f}")
    if failed:
        raise SystemExit(1)


main()
