#!/usr/bin/env python3
# ============================================================================
# bump_points.py    Supply source points of the bump array on a block's grid
# ============================================================================
#
# Usage: python3 compact/bump_points.py GRID.def [--check | --write] [CONFIG.toml]
#
# The ASIC's bump array, taken from the die's origin: each rail has a bump
# every 50 um in x and y, VDD at (25 + 50 i, 25 + 50 j) um and VSS offset by
# half a pitch, at (50 + 50 i, 50 + 50 j) um. A bump is a 16 um pad, which
# feeds each M9 strap of its net lying wholly beneath it, at the pad's centre
# and 6 um below and above it, where that point lies on the strap.
#
# The M9 straps are read from the DEF's special wiring. The [power] table of
# the sign-off configuration is printed, with a count of bumps and points for
# each rail on stderr. With --write it replaces the [power] table of the
# configuration, and with --check it exits 1 where that table differs. It
# exits 1 on a DEF without M9 straps of both rails.

import re
import sys

PITCH = 50.0
PAD = 16.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
ROWS = (-6.0, 0.0, 6.0)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    straps = {"VDD": [], "VSS": []}
    net = None
    for line in special.group(0).splitlines() if special else []:
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        found = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found and net in straps:
            strap_width, x1, y1, x2, y2 = (int(value) / units for value in found.groups())
            if x1 != x2:
                sys.exit(f"bump_points: M9 strap of {net} at y = {y1} is not vertical")
            straps[net].append((x1 - strap_width / 2, x1 + strap_width / 2, min(y1, y2), max(y1, y2)))
    return width, height, straps


def points(width, height, straps, net):
    x0, y0 = FIRST[net]
    found = []
    bumps = 0
    x = x0
    while x - PAD / 2 < width:
        y = y0
        while y - PAD / 2 < height:
            under = [strap for strap in straps
                     if strap[0] >= x - PAD / 2 and strap[1] <= x + PAD / 2]
            fed = [(round((strap[0] + strap[1]) / 2, 3), y + row)
                   for strap in sorted(under) for row in ROWS
                   if strap[2] <= y + row <= strap[3]]
            if fed:
                bumps += 1
                found += fed
            y += PITCH
        x += PITCH
    return bumps, found


def table(width, height, straps):
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        bumps, found = points(width, height, straps[net], net)
        print(f"bump_points: {net}: {bumps} bumps with points, {len(found)} points", file=sys.stderr)
        entries = [f'["M9", {x:.2f}, {y:.1f}]' for x, y in found]
        rows = [", ".join(entries[i:i + 4]) for i in range(0, len(entries), 4)]
        lines.append(f"sources.{net} = [")
        lines.append(",\n".join("  " + row for row in rows))
        lines.append("]")
    return "\n".join(lines) + "\n"


# The [power] table of a configuration: from its header to the line before
# the next comment block or table
POWER = re.compile(r"^\[power\]\n.*?(?=^(?:#|\[)|\Z)|^@POWER@\n", re.S | re.M)


def main():
    args = sys.argv[1:]
    if len(args) not in (1, 3) or (len(args) == 3 and args[1] not in ("--check", "--write")):
        sys.exit("usage: bump_points.py GRID.def [--check | --write] [CONFIG.toml]")
    width, height, straps = read_def(args[0])
    if not straps["VDD"] or not straps["VSS"]:
        print(f"bump_points: no M9 straps of both rails in {args[0]}", file=sys.stderr)
        sys.exit(1)
    power = table(width, height, straps)
    if len(args) == 1:
        print(power, end="")
        return
    config = open(args[2]).read()
    found = POWER.findall(config)
    if len(found) != 1:
        print(f"FAIL  {args[2]} has {len(found)} [power] tables, not one")
        sys.exit(1)
    if args[1] == "--write":
        open(args[2], "w").write(POWER.sub(lambda match: power + "\n", config))
        print(f"bump_points: {args[2]} now holds the table of {args[0]}")
    elif found[0].rstrip("\n") != power.rstrip("\n"):
        print(f"FAIL  the [power] table of {args[2]} is not that of the grid in {args[0]}")
        sys.exit(1)
    else:
        print(f"ok    the [power] table of {args[2]} is that of the grid in {args[0]}")


main()
