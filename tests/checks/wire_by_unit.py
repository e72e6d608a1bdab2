#!/usr/bin/env python3
# ============================================================================
# wire_by_unit.py    Routed signal wire length of a DEF, by unit
# ============================================================================
#
# Usage: wire_by_unit.py FINAL.def [FINAL.def ...]
#
# Sums the routed length of every signal net of each DEF, from the points of
# its ROUTED and NEW statements, and charges each net to the unit that holds
# its driver or first cell: the top-level instance name up to the first dot
# (u_binner, g_lane[2]), "ports" for a net on a pin of the block, and "clock"
# for clock nets. Buffers and repair cells keep no unit in their names, so a
# net whose cells all lack one is charged to "buffers". A report for the run
# records, in um, with one column per DEF. Exits 1 on a DEF without routed
# nets.

import re
import sys
from collections import defaultdict


def read(path):
    units = 1000
    lengths = defaultdict(float)
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                if re.match(r"^NETS \d+", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                unit, length = net_length(" ".join(statement), units)
                if unit is not None:
                    lengths[unit] += length
                statement = []
    return lengths


def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return None
    return name.split(".")[0]


def net_length(text, units):
    header = re.match(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", text)
    if not header:
        return None, 0.0
    if "+ USE CLOCK" in text:
        unit = "clock"
    else:
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.group(2))
        unit = None
        if any(instance == "PIN" for instance, _ in pins):
            unit = "ports"
        else:
            for instance, _ in pins:
                unit = unit_of(instance)
                if unit:
                    break
        unit = unit or "buffers"
    length = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", segment)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return unit, length / units


def main(paths):
    if not paths:
        print("usage: wire_by_unit.py FINAL.def [FINAL.def ...]")
        return 2
    tables = [read(path) for path in paths]
    if not all(tables):
        print("FAIL  a DEF without routed nets")
        return 1
    names = sorted(set().union(*tables), key=lambda name: -max(table.get(name, 0.0) for table in tables))
    print("%-20s" % "unit" + "".join("%14s" % ("def %d um" % (i + 1)) for i in range(len(paths))))
    for name in names:
        print("%-20s" % name + "".join("%14.0f" % table.get(name, 0.0) for table in tables))
    print("%-20s" % "total" + "".join("%14.0f" % sum(table.values()) for table in tables))
    for i, path in enumerate(paths):
        print("def %d: %s" % (i + 1, path))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
