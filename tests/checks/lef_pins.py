#!/usr/bin/env python3
# ============================================================================
# lef_pins.py    Pin shapes of two abstracts compared
# ============================================================================

import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        shapes = re.findall(r"^\s*(LAYER\s+\S+|RECT\s+[^;]+|DIRECTION\s+\S+|USE\s+\S+)", body, re.M)
        found[name] = [" ".join(shape.split()) for shape in shapes]
    return found


if len(sys.argv) != 3:
    sys.exit("usage: lef_pins.py RELEASED.lef NEW.lef")

released = pins(sys.argv[1])
new = pins(sys.argv[2])
if not released or not new:
    print(f"FAIL  no pins read from {sys.argv[1] if not released else sys.argv[2]}")
    sys.exit(1)

faults = sorted(set(released) ^ set(new))
faults += [name for name in sorted(set(released) & set(new)) if released[name] != new[name]]
if faults:
    print(f"FAIL  {len(faults)} pins differ from the released abstract, such as {', '.join(faults[:5])}")
    sys.exit(1)
print(f"ok    {len(new)} pins equal to the released abstract's, shape for shape")
