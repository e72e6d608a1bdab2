#!/usr/bin/env python3
# ============================================================================
# pin_groups.py    Pin groups of a derivative's abstract against a release's
# ============================================================================
#
# Usage: python3 tests/checks/pin_groups.py RELEASED.lef DERIVED.lef
#
# The derivative keeps every signal pin group of the release on the same
# edge, in the same order and at the same pitch, and moves a group along its
# edge only by a whole number of tracks (0.048 um). For each group it checks:
#   - the same ports, each a single bar of the same layer and size;
#   - the same edge, touching the derivative's die;
#   - the same order along the edge and the same distance between neighbours;
#   - one move for the whole group, a whole number of tracks;
#   - every pin inside the derivative's die.
# It prints one line for each group and the move, and exits 1 on any fault
# or on an abstract that it cannot read.

import re
import sys

TRACK = 0.048
TOLERANCE = 0.0005

# The groups of the pin plan, by port name
GROUPS = [
    ("segments", r"seg_.*"),
    ("links", r"link_.*"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_en", r"scan_en"),
    ("scan_out", r"scan_out\[\d+\]"),
    ("root", r"clk|rst_n|cfg_clk|cfg_rst_n"),
    ("config", r"cfg_.*"),
]


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  no abstract to read: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL  {path} gives no size")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        if not re.search(r"USE\s+SIGNAL", body):
            continue
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        pins[name] = [(layer, *map(float, box)) for layer, *box in shapes]
    if not pins:
        sys.exit(f"FAIL  no signal pins read from {path}")
    return width, height, pins


def place(shape, width, height):
    """Edge, position along it, layer and size of one bar"""
    layer, x1, y1, x2, y2 = shape
    if x1 <= TOLERANCE:
        edge, along = "west", (y1 + y2) / 2
    elif x2 >= width - TOLERANCE:
        edge, along = "east", (y1 + y2) / 2
    elif y2 >= height - TOLERANCE:
        edge, along = "north", (x1 + x2) / 2
    elif y1 <= TOLERANCE:
        edge, along = "south", (x1 + x2) / 2
    else:
        edge, along = "inside", None
    return edge, along, layer, round(x2 - x1, 4), round(y2 - y1, 4)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_groups.py RELEASED.lef DERIVED.lef")
    old_width, old_height, old = read(sys.argv[1])
    new_width, new_height, new = read(sys.argv[2])
    faults = 0

    def verdict(ok, group, detail):
        nonlocal faults
        print(f"{'ok' if ok else 'FAIL':5} {group:9} {detail}")
        faults += not ok

    if set(old) != set(new):
        verdict(False, "ports", f"differ: {sorted(set(old) ^ set(new))[:6]}")
    claimed = set()
    for group, pattern in GROUPS:
        names = sorted(name for name in old if re.fullmatch(pattern, name) and name not in claimed)
        claimed.update(names)
        if not names:
            verdict(False, group, "no ports of the group in the released abstract")
            continue
        problems = []
        rows = []
        for name in names:
            if len(old[name]) != 1 or len(new.get(name, [])) != 1:
                problems.append(f"{name} is not a single bar in both")
                continue
            was = place(old[name][0], old_width, old_height)
            now = place(new[name][0], new_width, new_height)
            if was[0] != now[0] or was[0] == "inside":
                problems.append(f"{name} on the {now[0]} edge, was {was[0]}")
            if was[2:] != now[2:]:
                problems.append(f"{name} is {now[2:]}, was {was[2:]}")
            layer, x1, y1, x2, y2 = new[name][0]
            if x1 < -TOLERANCE or y1 < -TOLERANCE or x2 > new_width + TOLERANCE or y2 > new_height + TOLERANCE:
                problems.append(f"{name} leaves the die")
            rows.append((name, was[1], now[1]))
        if not problems and rows:
            before = [name for name, was, now in sorted(rows, key=lambda row: row[1])]
            after = [name for name, was, now in sorted(rows, key=lambda row: row[2])]
            if before != after:
                problems.append("order along the edge changed")
            moves = [now - was for name, was, now in rows]
            move = moves[0]
            if max(moves) - min(moves) > TOLERANCE:
                problems.append(f"pins move by {min(moves):.3f} to {max(moves):.3f} um, not as one")
            elif abs(move / TRACK - round(move / TRACK)) > TOLERANCE / TRACK:
                problems.append(f"move of {move:.3f} um is no whole number of tracks")
        if problems:
            verdict(False, group, "; ".join(problems[:4]))
        else:
            first = min(now for name, was, now in rows)
            verdict(True, group, f"{len(rows)} pins, same edge, order and pitch, moved {move:+.3f} um "
                                 f"({round(move / TRACK):+d} tracks), first pin at {first:.3f} um")
    if faults:
        print(f"FAIL  {faults} pin groups differ from the released abstract's")
        sys.exit(1)
    print(f"ok    all {len(GROUPS)} pin groups as released, every pin on the {new_width} x {new_height} um die")


main()
