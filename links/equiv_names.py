# ============================================================================
# equiv_names.py    Used spare flops renamed after their registers
# ============================================================================

# The proof pairs registers by name. A copy of the netlist in which each
# used spare flop carries the name of the register that it implements is
# proved instead; renaming instances changes no function, and the copy
# differs from the netlist in those instance names alone.
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: equiv_names.py ASSIGNMENT.tcl NETLIST.v COPY.v")
    assignment, netlist, copy = sys.argv[1:]

    text = open(assignment).read()
    block = re.search(r"set links_flops \{(.*?)\n\}", text, re.S)
    if not block:
        sys.exit(f"equiv_names: no flops in {assignment}")
    names = {}
    for line in block.group(1).strip().splitlines():
        fields = re.findall(r"\{([^{}]*)\}|(\S+)", line.strip()[1:-1])
        words = [braced or plain for braced, plain in fields]
        names[words[0]] = words[1]
    if not names:
        sys.exit(f"equiv_names: no flops in {assignment}")

    source = open(netlist).read()
    for spare, register in names.items():
        pattern = re.compile(rf"^(\s*SDFHx1_ASAP7_75t_L\s+){re.escape(spare)}(\s*\()", re.M)
        source, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", source)
        if count != 1:
            sys.exit(f"equiv_names: {spare} found {count} times in {netlist}")
    with open(copy, "w") as handle:
        handle.write(source)
    print(f"equiv_names: {len(names)} spare flops renamed after their registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
