# ============================================================================
# window_uses.py    Used spares and rerouted nets in unchecked DRC windows
# ============================================================================

# Reads the never-checked windows that the DRC window report lists, the
# final DEF, the used spares and the nets that the ECO rerouted, and lists
# each used spare whose cell overlaps such a window and each rerouted net
# with a wire or via in one.
import re
import sys

WINDOW = re.compile(r"^\s+column\s+(\d+)\s+row\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: window_uses.py WINDOWS.txt FINAL.def USES NETS")
    report, def_path, uses_path, nets_path = sys.argv[1:]

    windows = []
    for line in open(report):
        match = WINDOW.match(line)
        if match:
            windows.append((f"column {match.group(1)} row {match.group(2)}",
                            *[float(match.group(k)) for k in range(3, 7)]))
    if not windows:
        sys.exit(f"window_uses: no never-checked window in {report}")

    spares = {line.split()[0] for line in open(uses_path) if line.strip()}
    nets = {line.strip() for line in open(nets_path) if line.strip()}

    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Cell boxes from placements; each spare is 1 row high and at most 2 um wide
    placed = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        name = match.group(1).replace("\\", "")
        if name in spares:
            placed[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    missing = spares - set(placed)
    if missing:
        sys.exit(f"window_uses: used spares not in the DEF: {sorted(missing)[:3]}")

    def inside(x, y, window):
        _name, x0, y0, x1, y1 = window
        return x0 <= x < x1 and y0 <= y < y1

    hits = []
    for name, (x, y) in sorted(placed.items()):
        for window in windows:
            if inside(x, y, window) or inside(x + 2.0, y + 0.27, window):
                hits.append(f"spare {name} at ({x:.2f}, {y:.2f}) in {window[0]}")

    # Routed points of the rerouted nets
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        if name not in nets:
            continue
        where = set()
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", block):
            for window in windows:
                if inside(int(x) / units, int(y) / units, window):
                    where.add(window[0])
        for window in sorted(where):
            hits.append(f"net {name} in {window}")

    for line in hits:
        print(line)
    print(f"window_uses: {len(windows)} never-checked windows, {len(placed)} used spares, {len(nets)} rerouted nets; "
          f"{sum(1 for line in hits if line.startswith('spare'))} spares and "
          f"{len({line.split()[1] for line in hits if line.startswith('net')})} nets in them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
