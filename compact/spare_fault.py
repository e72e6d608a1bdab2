#!/usr/bin/env python3
# ============================================================================
# spare_fault.py    A stitched netlist with a spare's tie net on a live net
# ============================================================================
#
# Usage: python3 compact/spare_fault.py STITCHED.v FAULTY.v
#
# Copies the netlist, with the first input of the cell that drives the
# link_valid port taken off its net and put on the tie net of spare group 0,
# spare_0_low, as a tie cell wired onto a live net would be. The port then
# stays low, which any proof against the RTL must find. Exits 1 where the
# netlist has no such cell or net.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spare_fault.py STITCHED.v FAULTY.v")

text = open(sys.argv[1]).read()
if not re.search(r"\bwire spare_0_low;", text):
    sys.exit("spare_fault: the netlist has no tie net spare_0_low")

# Instances run from their cell name to the closing ');'
driver = None
for match in re.finditer(r"^ (\w+) (\\?\S+)\s+\((.*?)\);\n", text, re.S | re.M):
    if re.search(r"\.(Y|Z|QN|Q)\(link_valid\)", match.group(3)):
        driver = match
        break
if driver is None:
    sys.exit("spare_fault: no cell drives link_valid")

pins = driver.group(3)
first = re.search(r"\.(A|A1|A2|B|C|D)\(([^()]+)\)", pins)
if first is None or first.group(2) == "spare_0_low":
    sys.exit(f"spare_fault: {driver.group(2)} has no input to move")
faulty = pins[:first.start()] + f".{first.group(1)}(spare_0_low)" + pins[first.end():]
start, end = driver.span(3)
open(sys.argv[2], "w").write(text[:start] + faulty + text[end:])
print(f"spare_fault: {driver.group(1)} {driver.group(2)}: input {first.group(1)} moved "
      f"from {first.group(2)} to spare_0_low")
