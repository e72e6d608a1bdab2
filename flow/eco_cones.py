# ============================================================================
# eco_cones.py    Functional patch plan by simulation signatures
# ============================================================================

import argparse
import fnmatch
import gzip
import heapq
import json
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

sys.setrecursionlimit(100000)

# Registers left out of both netlists, such as unused spare flops, whose
# outputs feed only the scan chains
SKIPPED_REGISTERS = os.environ.get("ECO_SKIP_REGISTERS", "").split()

# ============================================================================
# Liberty
# ============================================================================


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = None
        self.state = None
        self.next_state = None
        self.gate_pins = {}


def liberty_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            yield line


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = None
        for line in liberty_lines(path):
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif kind == "type":
                    types[name] = {}
                elif kind in ("ff", "latch") and cell is not None:
                    cell.kind = "register" if kind == "ff" else "latch"
                    cell.state = [part.strip() for part in name.split(",")]
                elif kind == "statetable" and cell is not None and cell.kind is None:
                    cell.kind = "table"
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if kind == "type":
                        types[name][key] = value
                    elif cell is not None and kind in ("pin", "bus"):
                        pins = cell.pins.setdefault(name, {"bus": kind == "bus"})
                        pins[key] = value
                        if key == "function":
                            cell.functions[name] = value
                        if key == "clock" and value == "true":
                            cell.clock_pins.add(name)
                        if key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                            cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = name
                    elif cell is not None and kind in ("ff", "latch"):
                        if key in ("next_state", "data_in"):
                            cell.next_state = value
                        if key in ("clocked_on", "enable"):
                            cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
                    elif cell is not None and kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.kind = "gate"
            for _ in range(line.count("{") - (1 if group else 0)):
                stack.append(("other", ""))
            for _ in range(line.count("}")):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
        for cell in cells.values():
            for name, pin in cell.pins.items():
                if pin.get("bus") and "bus_type" in pin and pin["bus_type"] in types:
                    pin["width"] = int(types[pin["bus_type"]].get("bit_width", 1))
    for cell in cells.values():
        signal = {name: pin for name, pin in cell.pins.items() if pin.get("direction") in ("input", "output")}
        cell.pins = signal
        outputs = [name for name, pin in signal.items() if pin["direction"] == "output"]
        if cell.kind == "table":
            cell.kind = "gate" if cell.gate_pins else "macro"
        if cell.kind is None:
            if not signal:
                cell.kind = "physical"
            elif all(name in cell.functions for name in outputs):
                cell.kind = "logic"
            else:
                cell.kind = "macro"
    return cells


# Liberty expressions become Python expressions on words of M bits.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def translate(expression):
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read Liberty function '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0
    names = []

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def atom():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced Liberty function '{expression}'")
        elif token == "!":
            value = f"(M ^ {atom()})"
            return value
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            if token not in names:
                names.append(token)
            value = f"p_{token}"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        value = atom()
        while peek() == "^":
            take()
            value = f"({value} ^ {atom()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    code = disjunction()
    if index != len(tokens):
        raise ValueError(f"trailing text in Liberty function '{expression}'")
    return code, names


def compile_function(expression):
    code, names = translate(expression)
    function = eval(f"lambda M, {', '.join('p_' + name for name in names)}: {code}" if names
                    else f"lambda M: {code}")
    return function, names


def evaluate_bit(expression, values):
    function, names = compile_function(expression)
    return function(1, *[values.get(name, 0) for name in names]) & 1


# The polarity of each register output against the data pin, taken with the
# scan enable low
def output_polarity(cell):
    polarity = {}
    data = data_pin(cell)
    for pin, expression in cell.functions.items():
        if cell.pins[pin]["direction"] != "output":
            continue
        results = []
        for bit in (0, 1):
            stored = evaluate_bit(cell.next_state, {data: bit})
            state = {cell.state[0]: stored}
            if len(cell.state) > 1:
                state[cell.state[1]] = 1 - stored
            results.append(evaluate_bit(expression, state))
        if results == [0, 1]:
            polarity[pin] = False
        elif results == [1, 0]:
            polarity[pin] = True
        else:
            raise ValueError(f"{cell.name}/{pin} follows no data pin")
    return polarity


def data_pin(cell):
    names = re.findall(r"[A-Za-z_]\w*", cell.next_state or "")
    candidates = [name for name in names if name not in ("SE", "SI") and name in cell.pins]
    if "D" in candidates:
        return "D"
    if len(candidates) != 1:
        raise ValueError(f"{cell.name} has no single data pin in '{cell.next_state}'")
    return candidates[0]


# ============================================================================
# Verilog
# ============================================================================

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)",
    re.S)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path, cells, source=None):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.buses = {}
        self.instances = {}
        if source is None:
            self.read(path)
            self.build()
        else:
            self.ports = dict(source.ports)
            self.buses = dict(source.buses)

    def tokens(self, text):
        for match in VERILOG_TOKEN.finditer(text):
            if match.group(1) is not None:
                yield ("escaped", match.group(1))
            elif match.group(2) is not None:
                yield ("name", match.group(2))
            elif match.group(3) is not None:
                yield ("constant", match.group(3))
            elif match.group(4) is not None:
                yield ("number", match.group(4))
            elif match.group(5) is not None:
                yield ("symbol", match.group(5))

    def read(self, path):
        with open(path) as handle:
            stream = list(self.tokens(handle.read()))
        position = 0

        def peek(offset=0):
            return stream[position + offset] if position + offset < len(stream) else (None, None)

        def take(expected=None):
            nonlocal position
            token = stream[position]
            position += 1
            if expected is not None and token[1] != expected:
                raise ValueError(f"{path}: expected '{expected}', found '{token[1]}'")
            return token

        def identifier():
            kind, value = take()
            if kind == "escaped":
                return escape(value)
            if kind != "name":
                raise ValueError(f"{path}: expected a name, found '{value}'")
            return value

        def bits(name):
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        def expression():
            kind, value = peek()
            if value == "{":
                take()
                result = []
                while True:
                    result.extend(expression())
                    if peek()[1] == ",":
                        take()
                        continue
                    take("}")
                    return result
            if kind == "constant":
                take()
                width, digits = value.split("'")
                base = digits.lstrip("sS")[0].lower()
                number = int(digits.lstrip("sS")[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
                return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
            if value == ")":
                return []
            name = identifier()
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                if peek()[1] == ":":
                    take()
                    low = int(take()[1])
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{name}[{high}]"]
            return bits(name)

        while position < len(stream):
            kind, value = take()
            if value == "module":
                identifier()
                if peek()[1] == "(":
                    while take()[1] != ")":
                        pass
                take(";")
            elif value in ("input", "output", "inout", "wire"):
                width = None
                if peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    width = (high, low)
                while True:
                    name = identifier()
                    if width:
                        self.buses[name] = width
                    if value != "wire":
                        for bit in bits(name):
                            self.ports[bit] = value
                    if take()[1] == ";":
                        break
            elif value == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            elif value == "endmodule":
                break
            elif kind in ("name", "escaped"):
                master = value
                if peek()[1] == "#":
                    raise ValueError(f"{path}: parameters on {master} are not read")
                name = identifier()
                take("(")
                connections = {}
                while peek()[1] != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    nets = expression()
                    take(")")
                    if len(nets) == 1 and not self.is_bus_pin(master, pin):
                        connections[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            connections[f"{pin}[{len(nets) - 1 - offset}]"] = net
                    if peek()[1] == ",":
                        take()
                take(")")
                take(";")
                self.instances[name] = (master, connections)
            else:
                raise ValueError(f"{path}: unexpected '{value}'")

    def is_bus_pin(self, master, pin):
        cell = self.cells.get(master)
        return bool(cell and cell.pins.get(pin, {}).get("bus"))

    def pin_direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise ValueError(f"{self.path}: no Liberty view of {master}")
        base = pin.split("[")[0] if pin not in cell.pins else pin
        if base not in cell.pins:
            raise ValueError(f"{self.path}: {master} has no pin {pin}")
        return cell.pins[base]["direction"]

    def build(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, connections) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                if connections:
                    raise ValueError(f"{self.path}: no Liberty view of {master}")
                continue
            inputs = {}
            outputs = {}
            for pin, net in connections.items():
                if net.startswith("1'b"):
                    self.driver.setdefault(net, ("constant", net))
                if self.pin_direction(master, pin) == "output":
                    outputs[pin] = net
                    if net in self.driver and self.driver[net][0] != "constant":
                        raise ValueError(f"{self.path}: {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    inputs[pin] = net
                    self.loads[net].append((name, pin))
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def kind(self, name):
        cell = self.cells.get(self.instances[name][0])
        return cell.kind if cell else "physical"

    def master(self, name):
        return self.instances[name][0]


# ============================================================================
# Names
# ============================================================================

# Net names that a tool made up, at the last level of the hierarchy
AUTO_NAME = re.compile(
    r"^(_\d+_|net\d+|clknet_.*|rebuffer\d*|split\d*|place\d+|wire\d+|hold\d+|max_length\d+|load_slew\d+"
    r"|sram_clock_\d+|scan_lockup_.*|.*_scan_q|clkbuf.*|delaychain.*|output\d+|input\d+|1'b[01])$")


def split_scope(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    depth = 0
    cut = 0
    for index, character in enumerate(plain):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = index + 1
    prefix = plain[:max(cut - 1, 0)]
    if "\\[" in name:
        prefix = escape(prefix)
    return prefix, plain[cut:]


def last_level(name):
    return split_scope(name)[1]


def register_key(name):
    cut = name.find("$_")
    return name[:cut] if cut >= 0 else name


def scope(name):
    return split_scope(name)[0]


# ============================================================================
# Leaves, sinks and simulation
# ============================================================================

class Design:
    def __init__(self, netlist, width, seed):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.leaf = {}
        self.sink = {}
        self.register_names = {}
        self.compiled = {}
        self.collect()
        self.sort()

    def word(self, key, seed=None):
        return random.Random(f"{self.seed if seed is None else seed}:{key}").getrandbits(self.width)

    def collect(self):
        netlist = self.netlist
        cells = netlist.cells
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.leaf[name] = ("port", name, False)
            elif not name.startswith("scan_out"):
                self.sink[f"port:{name}"] = ("port", name, None, name)
        for name, (master, _connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or cell.kind in ("logic", "physical"):
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in SKIPPED_REGISTERS):
                continue
            inputs = netlist.inputs[name]
            outputs = netlist.outputs[name]
            if cell.kind == "register":
                key = register_key(name)
                if key in self.register_names:
                    raise ValueError(f"{netlist.path}: registers {name} and {self.register_names[key]} share {key}")
                self.register_names[key] = name
                polarity = output_polarity(cell)
                for pin, net in outputs.items():
                    self.leaf[net] = ("register", key, polarity[pin])
                for pin, net in inputs.items():
                    if pin in ("SE", "SI"):
                        continue
                    kind = "clock" if pin in cell.clock_pins else "register"
                    self.sink[f"register:{key}/{pin}"] = (kind, name, pin, net)
            else:
                group = {"latch": "latch", "gate": "gate", "macro": "macro"}[cell.kind]
                for pin, net in outputs.items():
                    self.leaf[net] = (group, f"{name}/{pin}", False)
                for pin, net in inputs.items():
                    clock = (pin == cell.gate_pins.get("clock") if group == "gate"
                             else pin.split("[")[0] in cell.clock_pins)
                    self.sink[f"{group}:{name}/{pin}"] = ("clock" if clock else group, name, pin, net)

    def add_named(self, names):
        for net in names:
            if net not in self.leaf:
                self.leaf[net] = ("named", net, False)
            self.sink[f"named:{net}"] = ("named", net, None, net)

    # Logic cells in topological order
    def sort(self):
        netlist = self.netlist
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name in netlist.instances:
            if netlist.kind(name) != "logic":
                continue
            missing = 0
            for net in set(netlist.inputs[name].values()):
                if net in self.leaf:
                    continue
                driver = netlist.driver.get(net)
                if driver and driver[0] not in ("port", "constant") and netlist.kind(driver[0]) == "logic":
                    missing += 1
                    users[net].append(name)
            waiting[name] = missing
            if missing == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in set(netlist.outputs[name].values()):
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise ValueError(f"{netlist.path}: combinational loop through {len(stuck)} cells, such as {stuck[:3]}")
        self.order = order
        self.position = {name: index for index, name in enumerate(order)}

    def evaluate(self, name, values):
        netlist = self.netlist
        master = netlist.master(name)
        inputs = netlist.inputs[name]
        results = {}
        for pin, net in netlist.outputs[name].items():
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(netlist.cells[master].functions[pin])
            function, names = self.compiled[key]
            arguments = []
            for input_name in names:
                net_in = inputs.get(input_name)
                if net_in is None or net_in not in values:
                    self.undriven.add(net_in or f"{name}/{input_name}")
                    arguments.append(0)
                else:
                    arguments.append(values[net_in])
            results[net] = function(self.mask, *arguments)
        return results

    # Leaves take their words by key. Leaves whose key is in zero hold 0,
    # as a register at reset does, and overridden nets hold the given word.
    def simulate(self, seed=None, zero=(), overrides=None):
        mask = self.mask
        overrides = overrides or {}
        values = {"1'b0": 0, "1'b1": mask}
        for net, (kind, key, inverted) in self.leaf.items():
            word = 0 if (kind, key) in zero else self.word(f"{kind}:{key}", seed)
            values[net] = (word ^ mask) if inverted else word
        self.undriven = set()
        for name in self.order:
            values.update(self.evaluate(name, values))
            for net in self.netlist.outputs[name].values():
                if net in overrides:
                    values[net] = overrides[net]
        return values

    # The leaves behind each net, as a bit set over the shared leaf numbers
    def supports(self, numbers, overrides=None):
        netlist = self.netlist
        overrides = overrides or {}
        support = {}
        for net, (kind, key, _inverted) in self.leaf.items():
            support[net] = 1 << numbers.setdefault(f"{kind}:{key}", len(numbers))
        for name in self.order:
            total = 0
            for net in netlist.inputs[name].values():
                total |= support.get(net, 0)
            for net in netlist.outputs[name].values():
                support[net] = overrides.get(net, total)
        return support


# Nets of the clock trees: those that reach a clock pin through buffers and
# inverters
def clock_nets(design):
    netlist = design.netlist
    found = set()
    front = [entry[3] for entry in design.sink.values() if entry[0] == "clock"]
    while front:
        net = front.pop()
        if net in found:
            continue
        found.add(net)
        driver = netlist.driver.get(net)
        if not driver or driver[0] in ("port", "constant"):
            continue
        if netlist.kind(driver[0]) == "logic" and len(netlist.inputs[driver[0]]) == 1:
            front.extend(netlist.inputs[driver[0]].values())
    return found


def is_buffer(netlist, driver):
    return (driver[0] not in ("port", "constant") and netlist.kind(driver[0]) == "logic"
            and len(netlist.inputs[driver[0]]) == 1)


# ============================================================================
# Patch
# ============================================================================

class Patch:
    def __init__(self, old, new, old_state, new_state, added, options):
        self.old = old
        self.new = new
        self.old_state = old_state
        self.new_state = new_state
        self.values = dict(old_state["values"])
        self.original = old_state["values"]
        self.new_values = new_state["values"]
        self.neutral = new_state["neutral"]
        self.added = added
        self.options = options
        self.mask = old.mask
        self.memo = {}
        self.cells = []
        self.cell_of = {}
        self.nets = []
        self.flops = []
        self.connections = []
        self.redrives = []
        self.port_drivers = []
        self.inverters = 0
        self.serial = 0
        self.excluded = set()
        netlist = old.netlist
        self.clocks = clock_nets(old)
        self.outputs = {net for net, direction in netlist.ports.items() if direction == "output"}
        self.sinks_of = defaultdict(list)
        for key, entry in old.sink.items():
            self.sinks_of[entry[3]].append(key)

    def trusted(self, value):
        count = bin(value).count("1")
        return self.options.rare <= count <= self.old.width - self.options.rare

    def sink_matches(self, key, values):
        return values.get(self.old.sink[key][3], 0) == self.new_values.get(self.new.sink[key][3], 0)

    # -----------------------------------------------------------------------
    # Nets of the database that may be driven anew
    # -----------------------------------------------------------------------

    # An old net that equals a new net once the new registers hold 0 is the
    # same signal before the change. Giving it the new net's function, where
    # simulation shows that this mends sinks and breaks none, keeps the
    # unchanged logic behind it in place.
    def find_redrives(self, changed):
        old = self.old
        netlist = old.netlist
        new_netlist = self.new.netlist
        by_value = defaultdict(set)
        neutral_index = defaultdict(list)
        for net, value in self.values.items():
            driver = netlist.driver.get(net)
            if not driver or net in self.outputs:
                continue
            by_value[value].add(net)
            if (driver[0] not in ("port", "constant") and netlist.kind(driver[0]) == "logic"
                    and net not in self.clocks and net not in old.leaf):
                neutral_index[value].append(net)

        cone = set()
        front = [self.new.sink[key][3] for key in changed]
        while front:
            net = front.pop()
            if net in cone:
                continue
            cone.add(net)
            driver = new_netlist.driver.get(net)
            if driver and driver[0] not in ("port", "constant") and new_netlist.kind(driver[0]) == "logic":
                front.extend(new_netlist.inputs[driver[0]].values())
        candidates = []
        for name in self.new.order:
            for net in new_netlist.outputs[name].values():
                if net in cone:
                    candidates.append(net)

        pending = set(changed)
        trials = 0
        for net in candidates:
            if not pending:
                break
            value = self.new_values[net]
            if value in by_value:
                continue
            neutral = self.neutral[net]
            if not self.trusted(neutral):
                continue
            support = self.new_state["support"][net]
            group = [candidate for candidate in neutral_index.get(neutral, ())
                     if self.values[candidate] == self.original[candidate]
                     and self.old_state["confirm"][candidate] == self.new_state["neutral_confirm"][net]
                     and self.old_state["support"][candidate] & ~support == 0]
            roots = [candidate for candidate in group if not self.behind(candidate, set(group))]
            if not roots:
                continue
            attempts = [roots] + ([[root] for root in roots] if len(roots) > 1 else [])
            for attempt in attempts:
                trials += 1
                updated = self.propagate({root: value for root in attempt})
                fixed, broken = self.judge(updated, pending)
                if fixed and not broken:
                    for changed_net, changed_value in updated.items():
                        by_value[self.values[changed_net]].discard(changed_net)
                        by_value[changed_value].add(changed_net)
                    self.values.update(updated)
                    pending -= fixed
                    for root in attempt:
                        self.redrives.append({"net": root, "source": net, "fixed": len(fixed)})
                    break
        self.trials = trials
        return pending

    # A net that only buffers or inverts another of the group follows it
    def behind(self, net, group):
        netlist = self.old.netlist
        for _depth in range(64):
            driver = netlist.driver.get(net)
            if not is_buffer(netlist, driver):
                return False
            net = next(iter(netlist.inputs[driver[0]].values()))
            if net in group:
                return True
        return False

    def propagate(self, overrides):
        old = self.old
        netlist = old.netlist
        updated = dict(overrides)
        heap = []
        queued = set()

        def enqueue(net):
            for inst, _pin in netlist.loads.get(net, ()):
                if inst != "port" and inst not in queued and inst in old.position:
                    queued.add(inst)
                    heapq.heappush(heap, (old.position[inst], inst))

        for net in overrides:
            enqueue(net)
        view = ChainedValues(updated, self.values)
        while heap:
            _position, inst = heapq.heappop(heap)
            for net, value in old.evaluate(inst, view).items():
                if net in overrides:
                    continue
                if value != self.values.get(net):
                    updated[net] = value
                    enqueue(net)
                elif net in updated:
                    del updated[net]
        return updated

    def judge(self, updated, pending):
        fixed = set()
        broken = set()
        view = ChainedValues(updated, self.values)
        for net in updated:
            for key in self.sinks_of.get(net, ()):
                if key not in self.new.sink:
                    continue
                matches = self.sink_matches(key, view)
                if key in pending and matches:
                    fixed.add(key)
                elif key not in pending and not matches:
                    broken.add(key)
        return fixed, broken

    # -----------------------------------------------------------------------
    # Cones
    # -----------------------------------------------------------------------

    # The database after the nets are driven anew, in both words and in
    # supports, and the sinks that the second words still find changed
    def settle(self):
        old = self.old
        sources = {entry["net"]: entry["source"] for entry in self.redrives}
        state = {}
        for name, seed in (("values", None), ("confirm", self.options.confirm_seed)):
            words = self.new_state[name]
            state[name] = old.simulate(seed, overrides={net: words[source] for net, source in sources.items()})
        support = self.new_state["support"]
        state["support"] = old.supports(self.options.numbers,
                                        overrides={net: support[source] for net, source in sources.items()})
        self.values = state["values"]
        self.state = state
        left = set()
        for key, entry in self.new.sink.items():
            if key not in old.sink:
                continue
            old_net = old.sink[key][3]
            for name in ("values", "confirm", "support"):
                if state[name].get(old_net, 0) != self.new_state[name].get(entry[3], 0):
                    left.add(key)
        return left

    def build_index(self):
        netlist = self.old.netlist
        self.index = defaultdict(list)
        for net, value in self.state["values"].items():
            if net in self.outputs or net in self.excluded or net.startswith("1'b"):
                continue
            if net not in netlist.driver:
                continue
            loads = netlist.loads.get(net, [])
            scan_only = bool(loads) and all(pin in ("SE", "SI") for _inst, pin in loads)
            rank = (net in self.clocks, scan_only, is_buffer(netlist, netlist.driver[net]), len(loads), net)
            self.index[value].append((rank, net))
        for entries in self.index.values():
            entries.sort()

    # An old net stands for a new one where both words and the supports
    # agree, which keeps a rare difference of a wide decode from passing.
    def lookup(self, net, inverted=False):
        flip = self.mask if inverted else 0
        value = self.new_values.get(net, 0) ^ flip
        confirm = self.new_state["confirm"].get(net, 0) ^ flip
        support = self.new_state["support"].get(net, 0)
        for _rank, candidate in self.index.get(value, ()):
            if (self.state["confirm"].get(candidate, 0) == confirm
                    and self.state["support"].get(candidate, 0) == support):
                return candidate
        return None

    # Nets that a new driver must not read: the driven nets and all behind
    # them, which would close a loop
    def exclude_fanout(self, roots):
        netlist = self.old.netlist
        front = list(roots)
        while front:
            net = front.pop()
            if net in self.excluded:
                continue
            self.excluded.add(net)
            for inst, _pin in netlist.loads.get(net, ()):
                if inst != "port" and netlist.kind(inst) == "logic":
                    front.extend(netlist.outputs[inst].values())

    def fresh_net(self, owner):
        self.serial += 1
        prefix = scope(owner)
        name = f"{prefix}.eco_net_{self.serial}" if prefix else f"eco_net_{self.serial}"
        self.nets.append(name)
        return name

    def fresh_cell(self, owner):
        self.serial += 1
        prefix = scope(owner)
        return f"{prefix}.eco_cell_{self.serial}" if prefix else f"eco_cell_{self.serial}"

    def add_flops(self, names):
        netlist = self.new.netlist
        for name in names:
            created = {}
            for pin, net in netlist.outputs[name].items():
                target = self.fresh_net(name)
                self.memo[net] = ("new", target)
                created[pin] = target
            self.flops.append({"name": name, "source": self.clock_source(name), "outputs": created,
                               "inputs": {}, "synth_master": netlist.master(name)})

    def clock_source(self, name):
        netlist = self.new.netlist
        cell = netlist.cells[netlist.master(name)]
        clock = [net for pin, net in netlist.inputs[name].items() if pin in cell.clock_pins]
        if len(clock) != 1:
            raise ValueError(f"{name} has {len(clock)} clock pins")
        net = clock[0]
        inverted = False
        for _depth in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                raise ValueError(f"the clock of {name} is undriven")
            if driver[0] == "port":
                return {"kind": "port", "name": driver[1], "inverted": inverted}
            kind = netlist.kind(driver[0])
            if kind == "gate":
                return {"kind": "gate", "name": driver[0], "inverted": inverted}
            if kind != "logic" or len(netlist.inputs[driver[0]]) != 1:
                raise ValueError(f"the clock of {name} passes {driver[0]}")
            function = netlist.cells[netlist.master(driver[0])].functions[driver[1]]
            inverted ^= function.strip().startswith("!")
            net = next(iter(netlist.inputs[driver[0]].values()))
        raise ValueError(f"the clock of {name} is too deep")

    def resolve(self, net):
        if net in self.memo:
            return self.memo[net]
        new = self.new
        netlist = new.netlist
        value = self.new_values.get(net, 0)
        if net in new.leaf or self.trusted(value):
            match = self.lookup(net)
            if match:
                self.memo[net] = ("old", match)
                return self.memo[net]
            source = self.lookup(net, inverted=True) if self.options.inverters else None
            if source:
                target = self.fresh_net(source)
                self.cells.append({"name": self.fresh_cell(source), "master": self.options.inverter,
                                   "copy_of": None, "connections": {"A": ("old", source), "Y": ("new", target)}})
                self.memo[net] = ("new", target)
                self.inverters += 1
                return self.memo[net]
        driver = netlist.driver.get(net)
        if driver is None:
            raise ValueError(f"{net} of the new netlist is undriven")
        if driver[0] in ("port", "constant") or netlist.kind(driver[0]) != "logic":
            raise ValueError(f"{net} ({driver[0]}/{driver[1]}) has no counterpart in the database")
        inst = driver[0]
        entry = {"name": self.fresh_cell(inst), "master": netlist.master(inst), "copy_of": inst,
                 "connections": {}}
        self.cell_of[inst] = entry
        for pin, output in netlist.outputs[inst].items():
            if output == net or output not in self.memo:
                self.memo[output] = ("new", self.fresh_net(inst))
                entry["connections"][pin] = self.memo[output]
        self.cells.append(entry)
        for pin, input_net in netlist.inputs[inst].items():
            entry["connections"][pin] = self.resolve(input_net)
        return self.memo[net]

    # The driven net takes the output of the copied gate itself where the
    # gate was made for it, else a buffer.
    def drive(self, old_net, target, owner):
        if target[0] == "new":
            for cell in self.cells:
                if not cell["copy_of"]:
                    continue
                for pin, pin_target in cell["connections"].items():
                    if pin_target == target and self.old.netlist.pin_direction(cell["master"], pin) == "output":
                        self.rename(target, ("old", old_net))
                        return None
        buffer = self.fresh_cell(owner)
        self.cells.append({"name": buffer, "master": self.options.buffer, "copy_of": None,
                           "connections": {"A": target, "Y": ("old", old_net)}})
        return buffer

    def rename(self, target, replacement):
        self.nets.remove(target[1])
        for cell in self.cells:
            for pin, pin_target in cell["connections"].items():
                if pin_target == target:
                    cell["connections"][pin] = replacement
        for flop in self.flops:
            for pin, pin_target in flop["inputs"].items():
                if pin_target == target:
                    flop["inputs"][pin] = replacement
        for connection in self.connections:
            if connection["to"] == target:
                connection["to"] = replacement
        for key, value in self.memo.items():
            if value == target:
                self.memo[key] = replacement


class ChainedValues:
    def __init__(self, first, second):
        self.first = first
        self.second = second

    def __contains__(self, key):
        return key in self.first or key in self.second

    def __getitem__(self, key):
        return self.first[key] if key in self.first else self.second[key]

    def get(self, key, default=None):
        return self[key] if key in self else default


# ============================================================================
# Dead cells
# ============================================================================

def sweep(netlist, removals, additions, cut_outputs):
    loads = {net: len(entries) for net, entries in netlist.loads.items()}
    for net in removals:
        loads[net] = loads.get(net, 0) - 1
    for net in additions:
        loads[net] = loads.get(net, 0) + 1
    cut = set(cut_outputs)
    candidates = [inst for inst, _pin in cut]
    for net in removals:
        driver = netlist.driver.get(net)
        if driver and driver[0] not in ("port", "constant"):
            candidates.append(driver[0])
    removed = []
    gone = set()
    while candidates:
        inst = candidates.pop()
        if inst in gone or netlist.kind(inst) != "logic":
            continue
        if any(loads.get(output, 0) > 0 and (inst, pin) not in cut
               for pin, output in netlist.outputs[inst].items()):
            continue
        gone.add(inst)
        removed.append(inst)
        for input_net in netlist.inputs[inst].values():
            loads[input_net] = loads.get(input_net, 0) - 1
            driver = netlist.driver.get(input_net)
            if loads[input_net] <= 0 and driver and driver[0] not in ("port", "constant"):
                candidates.append(driver[0])
    return removed


# ============================================================================
# Patched netlist in memory
# ============================================================================

# The plan applied to the old netlist, for a simulation with other words
def apply_plan(netlist, plan):
    instances = {name: (master, dict(connections)) for name, (master, connections) in netlist.instances.items()}
    for name in plan["removed_cells"]:
        del instances[name]
    for driver in plan["cut_outputs"]:
        if driver[0] in instances:
            del instances[driver[0]][1][driver[1]]
    for connection in plan["connections"]:
        instances[connection["inst"]][1][connection["pin"]] = connection["to"][1]
    for cell in plan["cells"]:
        instances[cell["name"]] = (cell["master"], {pin: target[1] for pin, target in cell["connections"].items()})
    for flop in plan["flops"]:
        connections = {pin: target[1] for pin, target in flop["inputs"].items()}
        connections.update(flop["outputs"])
        source = flop["source"]
        if source["kind"] == "port":
            connections["CLK"] = source["name"]
        else:
            connections["CLK"] = next(iter(netlist.outputs[source["name"]].values()))
        instances[flop["name"]] = (flop["synth_master"], connections)
    patched = Netlist(netlist.path + " (patched)", netlist.cells, source=netlist)
    patched.instances = instances
    patched.build()
    return patched


def compare(old_netlist, new_netlist, width, seed):
    old = Design(old_netlist, width, seed)
    new = Design(new_netlist, width, seed)
    old_values = old.simulate()
    new_values = new.simulate()
    numbers = {}
    old_support = old.supports(numbers)
    new_support = new.supports(numbers)
    differ = [key for key, entry in new.sink.items()
              if key not in old.sink
              or old_values.get(old.sink[key][3], 0) != new_values.get(entry[3], 0)
              or old_support.get(old.sink[key][3], 0) != new_support.get(entry[3], 0)]
    missing = sorted(set(new.register_names) ^ set(old.register_names))
    return sorted(differ), missing, old, new


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Patch plan from two gate netlists")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed synthesis")
    parser.add_argument("--liberty", nargs="*", default=None, help="Liberty files (default: LIB_FILES)")
    parser.add_argument("--out", required=True, help="folder for the plan and the summary")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--confirm-seed", default="confirm")
    parser.add_argument("--check-seed", default="check")
    parser.add_argument("--rare", type=int, default=32,
                        help="fewest ones or zeros in a signature that may be matched")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--inverters", action="store_true",
                        help="reuse a net of the opposite value through a new inverter")
    parser.add_argument("--no-redrive", action="store_true", help="copy every changed cone back to matches")
    parser.add_argument("--expect-empty", action="store_true",
                        help="fail unless no sink changed, as for two netlists of one RTL")
    parser.add_argument("--compare-only", action="store_true",
                        help="list the sinks that differ and stop, as for a check of a patched netlist")
    options = parser.parse_args()
    started = time.time()
    os.makedirs(options.out, exist_ok=True)

    liberty = options.liberty if options.liberty else os.environ.get("LIB_FILES", "").split()
    if not liberty:
        sys.exit("eco_cones: no Liberty files (give --liberty or LIB_FILES)")
    cells = read_liberty(liberty)
    print(f"liberty: {len(cells)} cells from {len(liberty)} files")

    old_netlist = Netlist(options.old, cells)
    new_netlist = Netlist(options.new, cells)
    print(f"netlists: {len(old_netlist.instances)} instances in the old, {len(new_netlist.instances)} in the new "
          f"({time.time() - started:.1f} s)")

    if options.compare_only:
        differ, missing, old, new = compare(old_netlist, new_netlist, options.patterns, options.check_seed)
        compared = Counter(entry[0] for key, entry in new.sink.items() if key in old.sink)
        print("sinks compared: " + ", ".join(f"{count} {kind}" for kind, count in sorted(compared.items())))
        for key in differ[:40]:
            print(f"  differs: {key}")
        for key in missing[:40]:
            print(f"  register in one netlist only: {key}")
        with open(os.path.join(options.out, "compare.json"), "w") as handle:
            json.dump({"old": options.old, "new": options.new, "seed": options.check_seed,
                       "patterns": options.patterns, "differ": differ, "registers_unmatched": missing},
                      handle, indent=1)
        print(f"compare: {len(differ)} sinks differ, {len(missing)} registers unmatched "
              f"({time.time() - started:.1f} s)")
        return 1 if differ or missing else 0

    # Named nets
    def named(netlist):
        return {net for net in list(netlist.driver) + list(netlist.loads)
                if net not in netlist.ports and not AUTO_NAME.match(last_level(net))}
    old_named = named(old_netlist)
    new_named = named(new_netlist)
    shared = sorted(old_named & new_named)
    print(f"named nets: {len(old_named)} in the old, {len(new_named)} in the new, {len(shared)} in both")

    old = Design(old_netlist, options.patterns, options.seed)
    new = Design(new_netlist, options.patterns, options.seed)
    old.add_named(shared)
    new.add_named(shared)
    added_registers = sorted(set(new.register_names) - set(old.register_names))
    dropped_registers = sorted(set(old.register_names) - set(new.register_names))
    zero = {("register", key) for key in added_registers}
    options.numbers = {}
    old_state = {"values": old.simulate(), "confirm": old.simulate(options.confirm_seed),
                 "support": old.supports(options.numbers)}
    new_state = {"values": new.simulate(), "confirm": new.simulate(options.confirm_seed),
                 "neutral": new.simulate(zero=zero), "neutral_confirm": new.simulate(options.confirm_seed, zero=zero),
                 "support": new.supports(options.numbers)}
    old_values = old_state["values"]
    new_values = new_state["values"]
    for design, label in ((old, "old"), (new, "new")):
        if design.undriven:
            print(f"warning: {len(design.undriven)} undriven cell inputs in the {label} netlist, read as 0")
    print(f"simulation: {options.patterns} patterns, {len(old.order)} and {len(new.order)} logic cells "
          f"({time.time() - started:.1f} s)")

    # Changed sinks
    compared = Counter(entry[0] for key, entry in new.sink.items() if key in old.sink)
    print("sinks compared: " + ", ".join(f"{count} {kind}" for kind, count in sorted(compared.items())))
    # A sink whose words agree but whose leaves differ is taken as changed.
    # Such a sink is nearly constant, as an enable behind a wide decode is,
    # and its difference shows only in states that random words miss.
    changed = []
    hidden = 0
    for key, entry in sorted(new.sink.items()):
        if key not in old.sink:
            changed.append((key, "added"))
            continue
        old_net = old.sink[key][3]
        if any(old_state[name].get(old_net, 0) != new_state[name].get(entry[3], 0)
               for name in ("values", "confirm")):
            changed.append((key, "changed"))
        elif old_state["support"].get(old_net, 0) != new_state["support"].get(entry[3], 0):
            changed.append((key, "changed"))
            hidden += 1
    if hidden:
        print(f"sinks: {hidden} agree in every word but read other leaves, and are taken as changed")
    by_kind = Counter(new.sink[key][0] + " " + state for key, state in changed)
    for kind, count in sorted(by_kind.items()):
        print(f"sinks: {count} {kind}")
    for kind, count in sorted(Counter(old.sink[key][0] for key in set(old.sink) - set(new.sink)).items()):
        print(f"sinks: {count} {kind} only in the old netlist, not compared")
    print(f"registers: {len(old.register_names)} old, {len(new.register_names)} new, "
          f"{len(added_registers)} added, {len(dropped_registers)} only in the old")

    if options.expect_empty:
        for key, state in changed[:20]:
            print(f"  {state}: {key}")
        print(f"self-test: {len(changed)} sinks changed or added, {len(added_registers)} registers added, "
              f"{len(dropped_registers)} gone ({time.time() - started:.1f} s)")
        return 1 if changed or added_registers or dropped_registers else 0

    clock_changes = [key for key, state in changed if new.sink[key][0] == "clock" and state == "changed"]
    if clock_changes:
        sys.exit(f"eco_cones: the patch would move clocks, which it does not do: {clock_changes[:5]}")
    if dropped_registers:
        sys.exit(f"eco_cones: registers of the database are gone from the new netlist: {dropped_registers[:5]}")
    for key, state in changed:
        kind, name, _pin, _net = new.sink[key]
        if state == "added" and register_key(name) not in added_registers:
            sys.exit(f"eco_cones: {key} exists only in the new netlist and is no new register's pin")

    # Nets driven anew
    patch = Patch(old, new, old_state, new_state, added_registers, options)
    pending = {key for key, state in changed if state == "changed"}
    if pending and not options.no_redrive:
        pending = patch.find_redrives(pending)
        print(f"redrive: {len(patch.redrives)} nets of the database take a new function after "
              f"{patch.trials} trials; {len(pending)} changed sinks are left to their cones "
              f"({time.time() - started:.1f} s)")
    left = patch.settle()
    if left - pending:
        print(f"redrive: {len(left - pending)} more sinks differ in the second words and go to their cones")
    pending |= left

    # Cones
    patch.add_flops([new.register_names[key] for key in added_registers])
    patch.exclude_fanout([entry["net"] for entry in patch.redrives])
    patch.build_index()
    cut_outputs = []
    removals = []
    for entry in patch.redrives:
        target = patch.resolve(entry["source"])
        driver = old_netlist.driver[entry["net"]]
        cut_outputs.append(driver)
        entry["buffer"] = patch.drive(entry["net"], target, entry["net"])
        entry["cut"] = list(driver)
    patch.excluded = set()
    patch.build_index()

    for key, state in changed + [(key, "changed") for key in sorted(pending - {key for key, _ in changed})]:
        kind, name, pin, net = new.sink[key]
        if state == "added":
            if kind == "register":
                flop = next(flop for flop in patch.flops if flop["name"] == name)
                flop["inputs"][pin] = patch.resolve(net)
            continue
        if key not in pending:
            continue
        target = patch.resolve(net)
        _old_kind, old_name, old_pin, old_net = old.sink[key]
        if kind in ("port", "named"):
            driver = old_netlist.driver.get(old_net)
            if driver and driver[0] not in ("port", "constant"):
                cut_outputs.append(driver)
            buffer = patch.drive(old_net, target, old_net)
            patch.port_drivers.append({"net": old_net, "cut": list(driver) if driver else None, "buffer": buffer})
        else:
            patch.connections.append({"inst": old_name, "pin": old_pin, "from": old_net, "to": target})
            removals.append(old_net)

    # Dead cells
    additions = []
    for cell in patch.cells:
        for pin, (side, net) in cell["connections"].items():
            if side == "old" and old_netlist.pin_direction(cell["master"], pin) == "input":
                additions.append(net)
    for flop in patch.flops:
        for side, net in flop["inputs"].values():
            if side == "old":
                additions.append(net)
    for connection in patch.connections:
        if connection["to"][0] == "old":
            additions.append(connection["to"][1])
    cut = [tuple(driver) for driver in cut_outputs]
    removed = sweep(old_netlist, removals, additions, cut)

    # Nets touched
    touched = set(patch.nets)
    for connection in patch.connections:
        touched.add(connection["from"])
    for cell in patch.cells:
        for _side, net in cell["connections"].values():
            touched.add(net)
    for flop in patch.flops:
        for _side, net in flop["inputs"].values():
            touched.add(net)
    cut_nets = {old_netlist.outputs[inst][pin] for inst, pin in cut}
    touched |= cut_nets
    removed_nets = []
    for inst in removed:
        for net in list(old_netlist.inputs[inst].values()) + list(old_netlist.outputs[inst].values()):
            touched.add(net)
        for net in old_netlist.outputs[inst].values():
            if net not in cut_nets:
                removed_nets.append(net)

    plan = {
        "flop_master": options.flop,
        "nets": patch.nets,
        "cells": patch.cells,
        "flops": patch.flops,
        "redrives": patch.redrives,
        "connections": patch.connections,
        "port_drivers": patch.port_drivers,
        "cut_outputs": [list(driver) for driver in cut],
        "removed_cells": removed,
        "removed_nets": removed_nets,
        "matches": {net: target for net, target in sorted(patch.memo.items())},
    }

    # Check by simulation with other words
    patched = apply_plan(old_netlist, plan)
    differ, missing, _old, _new = compare(patched, new_netlist, options.patterns, options.check_seed)
    print(f"check: the patched netlist differs from the new one at {len(differ)} sinks, "
          f"{len(missing)} registers unmatched ({time.time() - started:.1f} s)")
    for key in differ[:20]:
        print(f"  differs: {key}")

    # Summary
    masters = Counter(cell["master"] for cell in patch.cells) + Counter({options.flop: len(patch.flops)})
    removed_masters = Counter(old_netlist.master(inst) for inst in removed)
    copies = sum(1 for cell in patch.cells if cell["copy_of"])
    buffers = sum(1 for cell in patch.cells if cell["master"] == options.buffer and not cell["copy_of"])
    registers_changed = sorted({register_key(old.sink[key][1]) for key, state in changed
                                if state == "changed" and new.sink[key][0] == "register"})
    registers_reconnected = sorted({register_key(connection["inst"]) for connection in patch.connections
                                    if old_netlist.kind(connection["inst"]) == "register"})
    summary = {
        "changed_sinks": dict(sorted(by_kind.items())),
        "sinks_mended_by_redrive": len([key for key, state in changed if state == "changed"]) - len(pending),
        "nets_redriven": len(patch.redrives),
        "registers_changed": registers_changed,
        "registers_reconnected": registers_reconnected,
        "registers_added": added_registers,
        "cells_added": sum(masters.values()),
        "cells_added_by_master": dict(sorted(masters.items())),
        "gates_copied": copies,
        "buffers_added": buffers,
        "inverters_added": patch.inverters,
        "cells_removed": len(removed),
        "cells_removed_by_master": dict(sorted(removed_masters.items())),
        "nets_created": len(patch.nets),
        "nets_removed": len(removed_nets),
        "nets_touched": len(touched),
        "check_differ": differ,
        "seconds": round(time.time() - started, 1),
    }
    plan["summary"] = summary
    with open(os.path.join(options.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    write_tcl_plan(os.path.join(options.out, "plan.tcl"), plan)

    lines = [
        f"eco: {sum(by_kind.values())} sinks changed or added: "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items())),
        f"eco: {len(patch.redrives)} nets driven anew, which mend {summary['sinks_mended_by_redrive']} sinks",
        f"eco: {len(registers_changed)} registers change function, {len(registers_reconnected)} of them "
        f"reconnected, {len(added_registers)} added",
        f"eco: {summary['cells_added']} cells added ({copies} copied gates, {buffers} buffers, "
        f"{patch.inverters} inverters, {len(patch.flops)} flops), {len(removed)} removed",
        f"eco: {len(patch.nets)} nets created, {len(removed_nets)} removed, {len(touched)} touched",
        "",
        f"{'master':24s} {'added':>6s} {'removed':>8s}",
    ]
    for master in sorted(set(masters) | set(removed_masters)):
        lines.append(f"{master:24s} {masters.get(master, 0):6d} {removed_masters.get(master, 0):8d}")
    lines += ["", "nets driven anew:"]
    lines += [f"  {entry['net']} from {entry['source']} ({entry['fixed']} sinks)" for entry in patch.redrives]
    lines += ["", "sinks changed:"]
    lines += [f"  {key}" for key, state in changed if state == "changed" and key in pending]
    lines += ["", "registers added:"] + [f"  {key}" for key in added_registers]
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))
    print(f"eco: plan and summary in {options.out} ({summary['seconds']} s)")
    return 1 if differ or missing else 0


def write_tcl_plan(path, plan):
    def word(text):
        return "{" + text + "}"

    with open(path, "w") as handle:
        handle.write("# Patch plan written by eco_cones.py\n\n")
        handle.write(f"set eco_flop_master {plan['flop_master']}\n\n")
        handle.write("set eco_nets {\n")
        for net in plan["nets"]:
            handle.write(f"  {word(net)}\n")
        handle.write("}\n\n")
        handle.write("set eco_cut_outputs {\n")
        for inst, pin in plan["cut_outputs"]:
            handle.write(f"  {{{word(inst)} {pin}}}\n")
        handle.write("}\n\n")
        handle.write("set eco_cells {\n")
        for cell in plan["cells"]:
            pins = " ".join(f"{pin} {word(target[1])}" for pin, target in sorted(cell["connections"].items()))
            handle.write(f"  {{{word(cell['name'])} {cell['master']} {{{pins}}}}}\n")
        handle.write("}\n\n")
        handle.write("set eco_flops {\n")
        for flop in plan["flops"]:
            pins = {pin: target[1] for pin, target in flop["inputs"].items()}
            pins.update(flop["outputs"])
            text = " ".join(f"{pin} {word(net)}" for pin, net in sorted(pins.items()))
            source = flop["source"]
            handle.write(f"  {{{word(flop['name'])} {source['kind']} {word(source['name'])} "
                         f"{int(source['inverted'])} {{{text}}}}}\n")
        handle.write("}\n\n")
        handle.write("set eco_connections {\n")
        for connection in plan["connections"]:
            handle.write(f"  {{{word(connection['inst'])} {connection['pin']} {word(connection['from'])} "
                         f"{word(connection['to'][1])}}}\n")
        handle.write("}\n\n")
        handle.write("set eco_removed_cells {\n")
        for inst in plan["removed_cells"]:
            handle.write(f"  {word(inst)}\n")
        handle.write("}\n")


if __name__ == "__main__":
    sys.exit(main())
