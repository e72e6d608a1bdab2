# ============================================================================
# spare_assign.py    Mapped gates and flops onto unused spares
# ============================================================================

import argparse
import json
import sys
from collections import Counter, defaultdict

# Spare flops take their new clock from a leaf of this root
ROOT_OF_PORT = {"clk": "clk"}

# A spare flop whose clock must move costs as much as this much more wire,
# since the move loads a leaf and shifts the flop's chain neighbours in time
CLOCK_MOVE_UM = 40.0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="Assign the mapped change to unused spares by distance")
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--out", required=True, help="assignment as a Tcl file for the edit stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=40)
    options = parser.parse_args()

    change = json.load(open(options.mapped))
    sites = json.load(open(options.sites))
    pins = sites["pins"]

    # Nodes: gates of the change and its flops
    nodes = []
    for gate in change["gates"]:
        nodes.append({"name": gate["name"], "master": gate["master"], "pins": dict(gate["pins"]), "kind": "gate"})
    for index, flop in enumerate(change["flops"]):
        pins_of_flop = {"D": flop["d"], "QN": flop["qn"]}
        nodes.append({"name": f"flop_{index}", "master": "SDFHx1_ASAP7_75t_L", "pins": pins_of_flop,
                      "kind": "flop", "register": flop["register"], "clock": flop["clock"]})

    # Fixed pins of each net: every existing pin, but the drivers that the
    # change cuts and the sink pins that it moves to another net
    cut = {(inst, pin) for entry in change["redrives"] for inst, pin in [entry["cut"]]}
    moved = {(entry["inst"], entry["pin"]) for entry in change["connections"]}
    fixed = defaultdict(list)
    for net, entries in pins.items():
        for entry in entries:
            key = (entry["inst"], entry["pin"])
            if key in cut or key in moved:
                continue
            fixed[net].append((entry["x"], entry["y"]))
    for entry in change["connections"]:
        for pin_entry in pins.get(entry["from"], []):
            if (pin_entry["inst"], pin_entry["pin"]) == (entry["inst"], entry["pin"]):
                fixed[entry["to"]].append((pin_entry["x"], pin_entry["y"]))
    unknown = [entry for entry in change["connections"] if not fixed[entry["to"]]]
    if unknown:
        sys.exit(f"spare_assign: sink pins not found in the database: {unknown[:3]}")

    members = defaultdict(list)
    for node in nodes:
        for pin, net in node["pins"].items():
            if net:
                members[net].append(node["name"])
    by_name = {node["name"]: node for node in nodes}

    # Ideal places: each node at the mean of its nets' nearest points
    place = {}
    centre = (sum(x for net in fixed.values() for x, _ in net) / max(1, sum(len(net) for net in fixed.values())),
              sum(y for net in fixed.values() for _, y in net) / max(1, sum(len(net) for net in fixed.values())))
    for node in nodes:
        place[node["name"]] = centre

    def net_point(net, here, skip):
        points = list(fixed.get(net, []))
        points += [place[other] for other in members[net] if other != skip]
        if not points:
            return None
        return min(points, key=lambda point: distance(point, here))

    def ideal(node):
        targets = []
        for net in set(node["pins"].values()):
            point = net_point(net, place[node["name"]], node["name"])
            if point is not None:
                targets.append(point)
        if not targets:
            return place[node["name"]]
        xs = sorted(point[0] for point in targets)
        ys = sorted(point[1] for point in targets)
        return (xs[len(xs) // 2], ys[len(ys) // 2])

    for _round in range(options.rounds):
        for node in nodes:
            place[node["name"]] = ideal(node)

    # Spares free for the change, by type
    free = defaultdict(list)
    for spare in sites["spares"]:
        if spare["tied"]:
            free[spare["master"]].append(spare)
    need = Counter(node["master"] for node in nodes)
    for master, count in need.items():
        if count > len(free[master]):
            sys.exit(f"spare_assign: {count} {master} needed, {len(free[master])} unused")

    spare_at = {(spare["x"], spare["y"]): spare for spare in sites["spares"]}
    spare_root = {leaf["net"]: leaf["root"] for leaf in sites["leaves"]}

    def needed_root(node):
        source = node["clock"]
        return ROOT_OF_PORT.get(source["name"], source["name"]) if source["kind"] == "port" else source["name"]

    def move_cost(node, spare):
        if node["kind"] != "flop" or spare_root.get(spare["clock"], "") == needed_root(node):
            return 0.0
        return CLOCK_MOVE_UM


    # Greedy assignment, the nodes with the most fixed pins first
    def weight(node):
        return -sum(len(fixed.get(net, [])) > 0 for net in node["pins"].values())

    assigned = {}
    taken = set()
    for node in sorted(nodes, key=lambda node: (weight(node), node["name"])):
        here = place[node["name"]]
        spare = min((spare for spare in free[node["master"]] if spare["name"] not in taken),
                    key=lambda spare: distance((spare["x"], spare["y"]), here) + move_cost(node, spare))
        assigned[node["name"]] = spare
        taken.add(spare["name"])
        place[node["name"]] = (spare["x"], spare["y"])

    # Pair swaps and moves to free spares while the wire estimate falls
    def node_cost(node):
        total = 0.0
        if node["kind"] == "flop":
            total += move_cost(node, spare_at[place[node["name"]]])
        for net in set(node["pins"].values()):
            point = net_point(net, place[node["name"]], node["name"])
            if point is not None:
                total += distance(point, place[node["name"]])
        return total

    def total_cost():
        return sum(node_cost(node) for node in nodes)

    improved = True
    passes = 0
    while improved and passes < 20:
        improved = False
        passes += 1
        for node in nodes:
            best = node_cost(node) + sum(node_cost(by_name[other]) for net in node["pins"].values()
                                         for other in members[net] if other != node["name"])
            current = assigned[node["name"]]
            for spare in free[node["master"]]:
                if spare["name"] in taken:
                    continue
                place[node["name"]] = (spare["x"], spare["y"])
                cost = node_cost(node) + sum(node_cost(by_name[other]) for net in node["pins"].values()
                                             for other in members[net] if other != node["name"])
                if cost < best - 1e-6:
                    best = cost
                    taken.discard(current["name"])
                    taken.add(spare["name"])
                    current = spare
                    improved = True
                place[node["name"]] = (current["x"], current["y"])
            assigned[node["name"]] = current

    # Clock leaves for the flops
    leaves = defaultdict(list)
    for leaf in sites["leaves"]:
        leaves[leaf["root"]].append(leaf)
    spare_leaf_root = {leaf["net"]: leaf["root"] for leaf in sites["leaves"]}

    lines = ["# Assignment of the mapped change to spares, written by links/spare_assign.py", ""]
    report = []
    flop_outputs = {}
    for node in nodes:
        if node["kind"] != "flop":
            continue
        spare = assigned[node["name"]]
        source = node["clock"]
        root = ROOT_OF_PORT.get(source["name"], source["name"]) if source["kind"] == "port" else source["name"]
        candidates = leaves.get(root, [])
        if not candidates:
            sys.exit(f"spare_assign: no clock leaf of {root} for {node['register']}")
        # A flop already on its root keeps its leaf
        leaf = min(candidates, key=lambda leaf: (leaf["net"] != spare["clock"],
                                                 distance((leaf["x"], leaf["y"]), (spare["x"], spare["y"]))))
        node["leaf"] = leaf
        node["old_leaf"] = spare["clock"]
        node["old_root"] = spare_leaf_root.get(spare["clock"], "")
        flop_outputs[node["pins"]["QN"]] = spare["output"]

    def net_name(net):
        if net in flop_outputs:
            return flop_outputs[net]
        if net in pins:
            return net
        return "links_" + net.replace("\\", "").replace("[", "_").replace("]", "_").replace(".", "_")

    lines.append("set links_gates {")
    for node in nodes:
        if node["kind"] != "gate":
            continue
        spare = assigned[node["name"]]
        text = " ".join(f"{pin} {{{net_name(net)}}}" for pin, net in sorted(node["pins"].items()))
        lines.append(f"  {{{spare['name']} {node['master']} {{{text}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set links_flops {")
    for node in nodes:
        if node["kind"] != "flop":
            continue
        spare = assigned[node["name"]]
        lines.append(f"  {{{spare['name']} {{{node['register']}}} {{{net_name(node['pins']['D'])}}} "
                     f"{{{node['leaf']['net']}}} {{{node['leaf']['root']}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set links_connections {")
    for entry in change["connections"]:
        lines.append(f"  {{{{{entry['inst']}}} {entry['pin']} {{{entry['from']}}} {{{net_name(entry['to'])}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set links_cuts {")
    for entry in change["redrives"]:
        inst, pin = entry["cut"]
        lines.append(f"  {{{{{inst}}} {pin} {{{entry['net']}}}}}")
    lines.append("}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report
    report.append("# Used spares: spare, cell, place in um, wire estimate in um to the pins it joins, function")
    total = 0.0
    longest = 0.0
    for node in sorted(nodes, key=lambda node: assigned[node["name"]]["name"]):
        spare = assigned[node["name"]]
        cost = node_cost(node)
        if node["kind"] == "flop":
            cost -= move_cost(node, spare)
        total += cost
        longest = max(longest, cost)
        function = node.get("register", ",".join(f"{pin}={net_name(net)}" for pin, net in sorted(node["pins"].items())))
        report.append(f"{spare['name']:18s} {node['master']:22s} {spare['x']:8.2f} {spare['y']:8.2f} "
                      f"{cost:7.1f}  {function}")
    report.append("")
    report.append("# Clock moves of spare flops: spare, register, old leaf (root), new leaf (root), "
                  "distance to the new leaf's sinks in um")
    for node in nodes:
        if node["kind"] != "flop":
            continue
        spare = assigned[node["name"]]
        leaf = node["leaf"]
        report.append(f"{spare['name']:18s} {node['register']:40s} {node['old_leaf']} ({node['old_root']}) -> "
                      f"{leaf['net']} ({leaf['root']}) "
                      f"{distance((leaf['x'], leaf['y']), (spare['x'], spare['y'])):6.1f}")
    used = Counter(node["master"] for node in nodes)
    report.append("")
    report.append("# Spares by type: used, left")
    for master in sorted(set(spare["master"] for spare in sites["spares"])):
        report.append(f"{master:22s} {used.get(master, 0):4d} {len(free[master]) - used.get(master, 0):4d}")
    report.append("")
    report.append(f"assign: {len(nodes)} spares used, wire estimate {total:.0f} um in all, "
                  f"longest {longest:.0f} um")
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(report[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
