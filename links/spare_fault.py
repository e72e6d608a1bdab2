# ============================================================================
# spare_fault.py    A copy of the edited netlist with one spare wired wrong
# ============================================================================

# The gate that drives the new data net of the occupancy count's first bit
# gets its last input back on its group's tie net, as if the edit had left
# it there.
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_fault.py ASSIGNMENT.tcl NETLIST.v COPY.v")
    assignment, netlist, copy = sys.argv[1:]
    text = open(assignment).read()

    target = re.search(r"\{\{u_link_output\.occupancy\\\[0\\\]\S*\} D \{[^}]*\} \{([^}]*)\}\}", text)
    if not target:
        sys.exit("spare_fault: no reconnected occupancy bit in the assignment")
    net = target.group(1)
    gate = re.search(r"\{(spare_(\d+)_\w+) (\w+) \{([^\n]*\bY \{" + re.escape(net) + r"\}[^\n]*)\}\}", text)
    if not gate:
        sys.exit(f"spare_fault: no spare drives {net}")
    name, group = gate.group(1), gate.group(2)

    source = open(netlist).read()
    instance = re.search(rf"^\s*\w+\s+{re.escape(name)}\s*\((.*?)\);", source, re.M | re.S)
    if not instance:
        sys.exit(f"spare_fault: {name} not in {netlist}")
    pins = re.findall(r"\.(\w+)\(([^)]*)\)", instance.group(1))
    inputs = [pin for pin, _net in pins if pin != "Y"]
    pin = inputs[-1]
    body = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(spare_{group}_low)", instance.group(1), count=1)
    start, end = instance.span(1)
    with open(copy, "w") as handle:
        handle.write(source[:start] + body + source[end:])
    print(f"spare_fault: {name}/{pin} back on spare_{group}_low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
