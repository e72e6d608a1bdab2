# ============================================================================
# drc_windows.py    Die windows covered by sampled DRC runs
# ============================================================================

import json
import numpy
import re
import sys
from pathlib import Path

import klayout.db as db

# The sign-off deck's grid of windows on the released die; --grid gives
# another die's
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


# With --def FINAL.def and --lef MACRO.lef (one or more), each window never
# checked is given the share of its area under a macro and the signal pins
# that stand in it. Those figures come from the DEF's FIXED macros and pin
# placements, and from the SIZE of each macro in its LEF.
def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        raise SystemExit("FAIL  no macro SIZE in " + " ".join(lefs))
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             components):
        if match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            macros.append((x, y, x + width, y + height))
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in re.split(r"\n\s*-\s+", section)[1:]:
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        match = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if not match:
            raise SystemExit(f"FAIL  {path}: pin {block.split()[0]} has no placement")
        pins.append((block.split()[0], int(match.group(1)) / units, int(match.group(2)) / units))
    if not macros or not pins:
        raise SystemExit(f"FAIL  {path}: {len(macros)} macros and {len(pins)} signal pins found")
    return macros, pins


def options(arguments):
    global COLUMNS, ROWS
    plain, layout, lefs = [], None, []
    while arguments:
        argument = arguments.pop(0)
        if argument == "--grid":
            match = re.fullmatch(r"(\d+)x(\d+)", arguments.pop(0) if arguments else "")
            if not match:
                raise SystemExit("usage: --grid COLUMNSxROWS")
            COLUMNS, ROWS = int(match.group(1)), int(match.group(2))
        elif argument == "--def":
            layout = arguments.pop(0)
        elif argument == "--lef":
            lefs.append(arguments.pop(0))
        else:
            plain.append(argument)
    if layout and not lefs:
        raise SystemExit("usage: --def needs at least one --lef with the macros' sizes")
    return plain, layout, lefs


def main():
    arguments, layout, lefs = options(sys.argv[1:])
    if len(arguments) < 3:
        raise SystemExit("usage: drc_windows.py DIE_WIDTH DIE_HEIGHT SIGNOFF_OUT... "
                         "[--grid COLUMNSxROWS] [--def FINAL.def --lef MACRO.lef...]")
    die_width = float(arguments[0])
    die_height = float(arguments[1])
    covered = set()
    failed = False
    print(f"{'run':28s} {'windows':>7s} {'new':>5s} {'union':>6s}  result")
    for folder in map(Path, arguments[2:]):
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
    macros, pins = read_def(layout, read_sizes(lefs)) if layout else ([], [])
    print("never checked (x0 y0 x1 y1 in um" + (", share under a macro, signal pins" if layout else "") + "):")
    shares = {"half or more": 0, "partly": 0, "none": 0}
    pins_unchecked = []
    for row, column in missing:
        x0, y0, x1, y1 = column * width, row * height, (column + 1) * width, (row + 1) * height
        line = f"  column {column:2d} row {row:2d}  {x0:7.2f} {y0:7.2f} {x1:7.2f} {y1:7.2f}"
        if layout:
            covered_area = sum(max(0.0, min(x1, mx1) - max(x0, mx0)) * max(0.0, min(y1, my1) - max(y0, my0))
                               for mx0, my0, mx1, my1 in macros)
            share = covered_area / (width * height)
            shares["half or more" if share >= 0.5 else "partly" if share > 0 else "none"] += 1
            inside = [name for name, x, y in pins
                      if min(int(x / width), COLUMNS - 1) == column and min(int(y / height), ROWS - 1) == row]
            pins_unchecked += inside
            line += f"  {100.0 * share:5.1f}%  " + " ".join(inside)
        print(line)
    if layout:
        print(f"never checked: {len(missing)} windows, " +
              ", ".join(f"{count} {name} under a macro" for name, count in shares.items()) +
              f"; {len(pins_unchecked)} of {len(pins)} signal pins in them")
    if failed:
        raise SystemExit(1)


main()
