#!/usr/bin/env python3
"""Sign-off's instance power of a run, summed by unit and by kind."""

import argparse
import csv
import itertools
import json
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.005
LANES = ("A0", "A1", "B0", "B1")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what}: {error}")


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        name = token
        index += 1
        while index < count and tokens[index] == "\n":
            index += 1
        if index < count and tokens[index] == ":":
            index += 1
            value = []
            while index < count and tokens[index] not in (";", "\n", "}"):
                value.append(tokens[index])
                index += 1
            stack[-1].attrs[name] = " ".join(value).strip('"')
            continue
        if index < count and tokens[index] == "(":
            index += 1
            args = []
            while index < count and tokens[index] != ")":
                if tokens[index] == ":" and args and index + 1 < count:
                    index += 1
                    args[-1] += ":" + tokens[index]
                elif tokens[index] not in (",", "\n"):
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            while index < count and tokens[index] == "\n":
                index += 1
            if index < count and tokens[index] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(name, args)
            continue
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if not libraries:
        fail(f"{path} holds no library group")
    return libraries[0]


def expand_pins(names):
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
        if match:
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            for bit in range(first, last + step, step):
                yield f"{match.group(1)}[{bit}]"
        else:
            yield name


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        for pin in group.find("pin"):
            self._pin(pin, pin.attrs.get("direction"))
        for bus in group.find("bus"):
            direction = bus.attrs.get("direction")
            self.buses[bus.args[0]] = direction
            for pin in bus.find("pin"):
                self._pin(pin, pin.attrs.get("direction", direction))
        self.sequential = bool(group.find("ff") or group.find("latch") or group.find("ff_bank"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attrs
        self.memory = bool(group.find("memory"))
        self.pad = group.attrs.get("pad_cell") == "true"

    def _pin(self, pin, direction):
        for name in expand_pins(pin.args):
            self.directions[name] = direction
            if pin.attrs.get("clock") == "true":
                self.clock_pins.add(name)
            if "function" in pin.attrs:
                self.functions[name] = pin.attrs["function"]

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        base = pin.split("[")[0]
        return self.buses.get(base, self.directions.get(base))

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_cells(paths):
    cells = {}
    for path in paths:
        for group in parse_liberty(path).find("cell"):
            cells[group.args[0]] = Cell(group)
    return cells


# Boolean functions of Liberty

def function_tree(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def expression():
        node = product()
        while peek() in ("+", "|", "^"):
            operator = "xor" if take() == "^" else "or"
            node = (operator, node, product())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def tree_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            tree_pins(child, found)
    return found


# Netlists

class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = defaultdict(list)
        self.nets = defaultdict(list)
        self.ports = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    netlist = Netlist()
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                netlist.cells[unescape(fields[1])] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    connecting = True
                elif current is None or not connecting:
                    continue
                head = stripped.split("+")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance == "PIN":
                        netlist.ports[unescape(pin)] = current
                    elif instance != "*":
                        instance = unescape(instance)
                        netlist.pins[instance].append((unescape(pin), current))
                        netlist.nets[current].append((instance, unescape(pin)))
                if "+" in stripped or stripped.endswith(";"):
                    connecting = False
    if not netlist.cells or not netlist.nets:
        fail(f"{path} holds no COMPONENTS or NETS")
    return netlist


def read_verilog(path):
    text = read_text(path, "netlist")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    netlist = Netlist()
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(2)
    assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)
    name = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    for cell, instance, connections in re.findall(
            rf"^\s*([A-Za-z_]\w*)\s+({name})\s*\((.*?)\)\s*;", body, re.S | re.M):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instance = instance.strip().lstrip("\\")
        netlist.cells[instance] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)", connections.strip()):
            net = net.strip().lstrip("\\").strip()
            if not net:
                continue
            netlist.pins[instance].append((pin, net))
            netlist.nets[net].append((instance, pin))
    for declaration in re.findall(r"\b(?:input|output|inout)\b([^;]*);", body):
        for port in re.findall(r"([A-Za-z_][\w$]*)\s*(?:,|$)", re.sub(r"\[[^\]]*\]", " ", declaration)):
            netlist.ports[port] = port
    if assigns:
        fail(f"{path}: {len(assigns)} assign statements, which this reader does not follow")
    if not netlist.cells:
        fail(f"{path} holds no cell instances")
    return netlist


def read_netlist(path):
    return read_def(path) if path.endswith(".def") else read_verilog(path)


# Sign-off's outputs

def read_instances(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            table = csv.DictReader(handle, delimiter="\t")
            needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
            if not table.fieldnames or not needed <= set(table.fieldnames):
                fail(f"{path} lacks the columns {sorted(needed)}")
            for row in table:
                rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                         float(row["leakage_w"]), float(row["total_w"]))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "pad_power_mw", "workload_ns"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path} lacks the figures {missing}")
    return figures


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_sdc(path):
    text = read_text(path, "constraints")
    clocks = re.findall(r"^\s*create_clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]", text, re.M)
    cases = {port: int(value) for value, port in
             re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text, re.M)}
    if not clocks:
        fail(f"{path} creates no clock on a port")
    return clocks, cases


# Units by name

UNIT_RULES = [
    (re.compile(r"^u_core\.gen_lane\[(\d)\]\.u_canceller\."), lambda m: f"lane {LANES[int(m.group(1))]} canceller"),
    (re.compile(r"^u_core\.gen_lane\[(\d)\]\.u_lms\."), lambda m: f"lane {LANES[int(m.group(1))]} LMS update"),
    (re.compile(r"^u_core\.gen_lane\[(\d)\]\.u_averager\."), lambda m: f"lane {LANES[int(m.group(1))]} averager"),
    (re.compile(r"^u_core\.u_sequencer\."), lambda m: "sequencer"),
    (re.compile(r"^u_core\.u_capture\."), lambda m: "capture FIFO"),
    (re.compile(r"^u_core\.u_host\."), lambda m: "host link"),
    (re.compile(r"^u_core\.((?:tmpl|bins)_\w+)\."), lambda m: f"SRAM {m.group(1)}"),
    (re.compile(r"^u_core\.u_\w+_reset\."), lambda m: "reset synchronizers"),
    (re.compile(r"^u_core\.(?:readout_|bin_data)"), lambda m: "core bin readout"),
    (re.compile(r"^spare_"), lambda m: "spare cells"),
    (re.compile(r"^scan_lockup"), lambda m: "scan lock-up latches"),
]


def name_unit(instance):
    for pattern, unit in UNIT_RULES:
        match = pattern.match(instance)
        if match:
            return unit(match)
    return None


def unit_order(unit):
    order = ["lane", "sequencer", "capture FIFO", "host link", "core bin readout", "reset synchronizers",
             "SRAM tmpl", "SRAM bins", "clock tree", "spare cells", "scan lock-up latches", "pads", "other"]
    for position, prefix in enumerate(order):
        if unit.startswith(prefix):
            return (position, unit)
    return (len(order), unit)


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for instance, pins in netlist.pins.items():
            cell = cells.get(netlist.cells.get(instance))
            if cell is None:
                continue
            for pin, net in pins:
                direction = cell.direction(pin)
                if direction == "output":
                    self.drivers[net].append((instance, pin))
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        self.port_nets = netlist.ports
        self.trees = {}

    def cell(self, instance):
        return self.cells.get(self.netlist.cells.get(instance))

    def outputs(self, instance):
        cell = self.cell(instance)
        return [(pin, net) for pin, net in self.netlist.pins.get(instance, []) if cell.direction(pin) == "output"]

    def input_nets(self, instance):
        cell = self.cell(instance)
        return {pin: net for pin, net in self.netlist.pins.get(instance, []) if cell.direction(pin) == "input"}

    def tree(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.trees:
            function = cell.functions.get(pin)
            try:
                self.trees[key] = function_tree(function) if function else None
            except (ValueError, IndexError):
                self.trees[key] = None
        return self.trees[key]


def constants(design, cases):
    """Nets held at a constant by the case analysis and by tie cells."""
    values = {}
    queue = []
    for port, value in cases.items():
        net = design.port_nets.get(port)
        if net is not None:
            queue.append((net, value))
    for instance, cell_name in design.netlist.cells.items():
        cell = design.cells.get(cell_name)
        if cell is None or cell.sequential or cell.memory:
            continue
        for pin, net in design.outputs(instance):
            tree = design.tree(cell, pin)
            if tree is not None and tree[0] == "const":
                queue.append((net, tree[1]))
    while queue:
        net, value = queue.pop()
        if net in values:
            continue
        values[net] = value
        for instance, _ in design.loads.get(net, []):
            cell = design.cell(instance)
            if cell.sequential or cell.memory:
                continue
            inputs = design.input_nets(instance)
            for pin, out_net in design.outputs(instance):
                if out_net in values:
                    continue
                tree = design.tree(cell, pin)
                if tree is None:
                    continue
                free = [name for name in tree_pins(tree) if inputs.get(name) not in values]
                if len(free) > 6 or any(name not in inputs for name in free):
                    continue
                fixed = {name: values[inputs[name]] for name in tree_pins(tree) if name not in free}
                results = {evaluate(tree, {**fixed, **dict(zip(free, bits))})
                           for bits in itertools.product((0, 1), repeat=len(free))}
                if len(results) == 1:
                    queue.append((out_net, results.pop()))
    return values


def sensitized(design, instance, input_pin, output_pin, held):
    """The output follows the input for some value of the other free inputs."""
    cell = design.cell(instance)
    if cell.clock_gate:
        return input_pin in cell.clock_pins
    tree = design.tree(cell, output_pin)
    if tree is None:
        return not cell.sequential
    names = tree_pins(tree)
    if input_pin not in names:
        return False
    inputs = design.input_nets(instance)
    fixed = {name: held[inputs[name]] for name in names if name != input_pin and inputs.get(name) in held}
    free = [name for name in names if name != input_pin and name not in fixed]
    if len(free) > 8:
        return True
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = {**fixed, **dict(zip(free, bits))}
        if evaluate(tree, {**values, input_pin: 0}) != evaluate(tree, {**values, input_pin: 1}):
            return True
    return False


def trace_clocks(design, clock_ports, held):
    """Instances that carry each clock, and the register and macro clock pins it reaches."""
    carriers = defaultdict(set)
    sinks = defaultdict(set)
    for port in clock_ports:
        net = design.port_nets.get(port)
        if net is None:
            fail(f"clock port {port} is not in the netlist")
        seen = set()
        queue = [net]
        while queue:
            net = queue.pop()
            if net in seen or net in held:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                cell = design.cell(instance)
                if (cell.sequential or cell.memory) and not cell.clock_gate:
                    if pin in cell.clock_pins:
                        sinks[instance].add(port)
                    continue
                for out_pin, out_net in design.outputs(instance):
                    if sensitized(design, instance, pin, out_pin, held):
                        carriers[instance].add(port)
                        queue.append(out_net)
    return carriers, sinks


def mean(vectors):
    vectors = [vector for vector in vectors if vector]
    if not vectors:
        return {}
    total = defaultdict(float)
    for vector in vectors:
        for unit, share in vector.items():
            total[unit] += share / len(vectors)
    return dict(total)


def forward_shares(design, sink_unit, start_nets, through):
    """Share of each unit among the sinks below a net. Every load of a net
    takes an equal part, and a load that is passed through hands its part on
    to the loads of its outputs."""
    memo = {}
    open_net = object()

    def children(net):
        found = []
        for instance, pin in design.loads.get(net, []):
            if sink_unit(instance, pin) is None and through(instance, pin):
                found.extend(out_net for _, out_net in design.outputs(instance))
        return found

    def combine(net):
        parts = []
        for instance, pin in design.loads.get(net, []):
            unit = sink_unit(instance, pin)
            if unit is not None:
                parts.append({unit: 1.0})
            elif through(instance, pin):
                parts.append(mean(memo.get(out_net) if isinstance(memo.get(out_net), dict) else {}
                                  for _, out_net in design.outputs(instance)))
        return mean(parts)

    for root in start_nets:
        if root in memo:
            continue
        memo[root] = open_net
        stack = [(root, iter(children(root)))]
        while stack:
            net, pending = stack[-1]
            child = next(pending, None)
            if child is not None:
                if child not in memo:
                    memo[child] = open_net
                    stack.append((child, iter(children(child))))
                continue
            stack.pop()
            memo[net] = combine(net)
    return memo


def backward_shares(design, source_unit, instances):
    """Share of each unit among the sources that drive a cell, through cells
    that have no unit of their own."""
    memo = {}
    open_cell = object()

    def drivers(instance):
        found = []
        for net in design.input_nets(instance).values():
            found.extend(driver for driver, _ in design.drivers.get(net, []))
        return found

    def combine(instance):
        parts = []
        for driver in drivers(instance):
            unit = source_unit(driver)
            if unit is not None:
                parts.append({unit: 1.0} if unit else {})
            elif isinstance(memo.get(driver), dict):
                parts.append(memo[driver])
        return mean(parts)

    for root in instances:
        if root in memo:
            continue
        memo[root] = open_cell
        stack = [(root, iter(drivers(root)))]
        while stack:
            instance, pending = stack[-1]
            child = next(pending, None)
            if child is not None:
                if source_unit(child) is None and child not in memo:
                    memo[child] = open_cell
                    stack.append((child, iter(drivers(child))))
                continue
            stack.pop()
            memo[instance] = combine(instance)
    return memo


# Breakdown

KINDS = ("clock", "sequential", "combinational", "macro", "pad")


def breakdown(power_run, netlist_path, liberty, sdc):
    rows = read_instances(os.path.join(power_run, "power", "instances.tsv"))
    figures = read_figures(os.path.join(power_run, "report.json"))
    cells = read_cells(liberty)
    netlist = read_netlist(netlist_path)
    design = Design(netlist, cells)
    clock_ports, cases = read_sdc(sdc)
    held = constants(design, cases)
    carriers, sinks = trace_clocks(design, clock_ports, held)
    for port in clock_ports:
        if not any(port in found for found in sinks.values()):
            fail(f"clock {port} reaches no register or macro")

    def tree_unit(instance):
        return "clock tree " + "+".join(sorted(carriers[instance]))

    # Kinds, in sign-off's order: macro, pad, clock network, register, the rest
    kinds = {}
    for instance, row in rows.items():
        cell = cells.get(row[0])
        if cell is not None and cell.memory:
            kinds[instance] = "macro"
        elif cell is not None and cell.pad:
            kinds[instance] = "pad"
        elif instance in carriers:
            kinds[instance] = "clock"
        elif cell is not None and cell.sequential:
            kinds[instance] = "sequential"
        else:
            kinds[instance] = "combinational"

    # Units: pads, the clock network by domain, registers, macros and
    # hierarchical cells by name, and the flat logic by connectivity
    named = {}
    for instance in netlist.cells:
        cell = design.cell(instance)
        if cell is None:
            continue
        if cell.pad:
            named[instance] = "pads"
        elif instance in carriers:
            named[instance] = tree_unit(instance)
        else:
            unit = name_unit(instance)
            if unit is None and (cell.sequential or cell.memory):
                unit = "other"
            if unit is not None:
                named[instance] = unit

    # A clock gate or mux with a hierarchical name belongs to its unit as
    # a load of the logic that drives its enable.
    def data_sink(instance, pin):
        if instance in carriers:
            return name_unit(instance) or named[instance]
        unit = named.get(instance)
        return None if unit == "pads" else unit

    def data_through(instance, pin):
        return instance not in named

    flat = [instance for instance in netlist.cells if instance not in named and design.cell(instance) is not None]

    # An antenna diode, with no output, goes with the other loads of its net.
    def reach(instance):
        outputs = design.outputs(instance)
        return [net for _, net in outputs] if outputs else list(design.input_nets(instance).values())

    below = forward_shares(design, data_sink, {net for instance in flat for net in reach(instance)}, data_through)
    shares = {}
    for instance in flat:
        vector = mean(below.get(net) if isinstance(below.get(net), dict) else {} for net in reach(instance))
        if vector:
            shares[instance] = vector

    def source_unit(instance):
        if instance in named:
            return "" if named[instance] == "pads" else named[instance]
        return None

    above = backward_shares(design, source_unit, flat)
    driven_by = {instance: vector for instance, vector in above.items() if isinstance(vector, dict) and vector}
    for instance in flat:
        if instance not in shares and instance in driven_by:
            shares[instance] = driven_by[instance]

    # Cells with no signal pin in use (fill, decap, bond pads, I/O fill)
    def physical(instance, cell):
        if cell is None:
            return True
        if instance not in netlist.cells:
            return not any(direction in ("input", "output") for direction in cell.directions.values())
        return not any(cell.direction(pin) in ("input", "output") for pin, _ in netlist.pins.get(instance, []))

    # Power by unit and kind
    table = defaultdict(lambda: defaultdict(float))
    unattributed = []
    for instance, row in rows.items():
        cell = cells.get(row[0])
        if instance in named:
            vector = {named[instance]: 1.0}
        elif instance in shares:
            vector = shares[instance]
        elif physical(instance, cell):
            vector = {"other": 1.0}
        else:
            unattributed.append(instance)
            continue
        for unit, share in vector.items():
            table[unit][kinds[instance]] += row[4] * share

    # Each clock tree's power by the units whose registers it clocks
    def clock_sink(instance, pin):
        cell = design.cell(instance)
        if pin in cell.clock_pins and instance in sinks:
            return named.get(instance) or "other"
        if cell.pad:
            return "pads"
        return None

    def clock_through(instance, pin):
        return instance in carriers and not design.cell(instance).pad

    clock_nets = {net for instance in carriers for _, net in design.outputs(instance)}
    clock_below = forward_shares(design, clock_sink, clock_nets, clock_through)
    tree_share = defaultdict(lambda: defaultdict(float))
    tree_only = defaultdict(lambda: defaultdict(float))
    for instance in carriers:
        if design.cell(instance).pad or instance not in rows:
            continue
        vector = mean(clock_below.get(net) if isinstance(clock_below.get(net), dict) else {}
                      for _, net in design.outputs(instance))
        total = rows[instance][4]
        tree = named[instance]
        vector = vector or {"no register": 1.0}
        for unit, share in vector.items():
            tree_share[tree][unit] += total * share
        if len(vector) == 1:
            tree_only[tree][next(iter(vector))] += total

    return dict(rows=rows, figures=figures, kinds=kinds, table=table, unattributed=unattributed,
                carriers=carriers, sinks=sinks, named=named, shares=shares, driven_by=driven_by,
                design=design, tree_share=tree_share, tree_only=tree_only, clock_ports=clock_ports)


def sign_off_groups(path):
    groups = defaultdict(set)
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and fields[0] == "GROUP":
                    groups[fields[1]].add(fields[2])
    return groups


# Register clock pins

def clock_pin_power(result, activity):
    """Power of each register's clock pin: the energy per clock edge of its cell,
    taken from registers whose data never moves, times its clock's toggles."""
    rows, kinds = result["rows"], result["kinds"]
    energies = defaultdict(list)
    fallback = defaultdict(list)
    for instance, kind in kinds.items():
        if kind != "sequential":
            continue
        cell = result["design"].cell(instance)
        clock = next(iter(cell.clock_pins), None) if cell else None
        toggles = activity.get(f"{instance}.{clock}", (0.0, 0.0))[0] if clock else 0.0
        if not toggles:
            continue
        internal = rows[instance][1]
        fallback[rows[instance][0]].append(internal / toggles)
        quiet = all(activity.get(f"{instance}.{pin}", (0.0, 0.0))[0] == 0.0
                    for pin in cell.inputs() + [pin for pin in cell.directions if cell.direction(pin) == "output"]
                    if pin != clock and f"{instance}.{pin}" in activity)
        if quiet:
            energies[rows[instance][0]].append(internal / toggles)
    per_edge = {}
    for cell_name, values in fallback.items():
        chosen = sorted(energies.get(cell_name) or values)
        per_edge[cell_name] = chosen[len(chosen) // 2] if energies.get(cell_name) else chosen[0]

    rate = defaultdict(float)
    clocks = {}
    for instance, kind in kinds.items():
        if kind != "sequential":
            continue
        cell = result["design"].cell(instance)
        clock = next(iter(cell.clock_pins), None) if cell else None
        toggles = activity.get(f"{instance}.{clock}", (0.0, 0.0))[0] if clock else 0.0
        domain = "+".join(sorted(result["sinks"].get(instance, ())))
        clocks[instance] = (toggles, domain)
        rate[domain] = max(rate[domain], toggles)
    pins = {}
    for instance, (toggles, domain) in clocks.items():
        power = min(rows[instance][1], per_edge.get(rows[instance][0], 0.0) * toggles)
        pins[instance] = (power, toggles >= 0.99 * rate[domain] > 0)
    return pins, per_edge


def unit_registers(result, pins):
    """Per unit: registers, those clocked on every edge, their clock pin power,
    and the rest of their power."""
    units = defaultdict(lambda: dict(registers=0, free_running=0, clock_pins=0.0, free_clock_pins=0.0, data=0.0))
    for instance, (power, free) in pins.items():
        unit = result["named"].get(instance, "other")
        entry = units[unit]
        entry["registers"] += 1
        entry["free_running"] += free
        entry["clock_pins"] += power
        entry["free_clock_pins"] += power if free else 0.0
        entry["data"] += result["rows"][instance][4] - power
    return units


def logic_sources(result):
    """Per unit, its logic power split by whether the registers that drive it
    are its own or another unit's."""
    split = defaultdict(lambda: [0.0, 0.0])
    for instance, vector in result["shares"].items():
        if instance not in result["rows"]:
            continue
        total = result["rows"][instance][4]
        drivers = result["driven_by"].get(instance, {})
        for unit, share in vector.items():
            inside = drivers.get(unit, 0.0)
            split[unit][0] += total * share * inside
            split[unit][1] += total * share * (1.0 - inside)
    return split


# Tables

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def unit_table(result, units, core):
    table = result["table"]
    rows = []
    groups = defaultdict(lambda: defaultdict(float))
    for unit in sorted(table, key=unit_order):
        values = table[unit]
        total = sum(values.values())
        registers = units.get(unit)
        rows.append([unit] + [milliwatts(values.get(kind, 0.0)) for kind in KINDS] +
                    [milliwatts(total), f"{100 * total / core:.1f}%" if unit != "pads" else "",
                     milliwatts(registers["clock_pins"]) if registers else ""])
        match = re.match(r"lane \w+ (.*)", unit)
        if match:
            for kind in KINDS:
                groups[match.group(1)][kind] += values.get(kind, 0.0)
            groups[match.group(1)]["clock pins"] += registers["clock_pins"] if registers else 0.0
    for name, values in groups.items():
        total = sum(values[kind] for kind in KINDS)
        rows.append([f"four lanes' {name}"] + [milliwatts(values[kind]) for kind in KINDS] +
                    [milliwatts(total), f"{100 * total / core:.1f}%", milliwatts(values["clock pins"])])
    totals = {kind: sum(values.get(kind, 0.0) for values in table.values()) for kind in KINDS}
    rows.append(["all"] + [milliwatts(totals[kind]) for kind in KINDS] +
                [milliwatts(sum(totals.values())), "", milliwatts(sum(u["clock_pins"] for u in units.values()))])
    return list_table(["unit", "clock network (mW)", "sequential (mW)", "combinational (mW)", "macro (mW)",
                       "pad (mW)", "total (mW)", "of the core", "register clock pins (mW)"], rows)


def tree_table(result):
    rows = []
    for tree in sorted(result["tree_share"]):
        shares = result["tree_share"][tree]
        only = result["tree_only"][tree]
        for unit in sorted(shares, key=unit_order):
            rows.append([tree, unit, milliwatts(shares[unit]), milliwatts(only.get(unit, 0.0))])
    return list_table(["clock tree", "registers of", "share of the tree (mW)", "buffers that clock only them (mW)"],
                      rows)


def estimates(result, units, logic, phases, sram):
    """Saving of each planned change in mW of core power: the clock part, the
    data and logic part at most (as if their activity were spread evenly over
    the run), and for the bin reads the SRAM part in sign-off's figure and at
    Liberty energy."""
    work = phases["work"]
    tree = result["tree_only"]
    found = []

    def lanes(name):
        return [unit for unit in result["table"] if re.fullmatch(rf"lane \w+ {name}", unit)]

    for name in ("canceller", "LMS update", "averager"):
        idle = 1.0 - work[name]
        pins = sum(units[unit]["free_clock_pins"] for unit in lanes(name) if unit in units)
        buffers = sum(only.get(unit, 0.0) for only in tree.values() for unit in lanes(name))
        data = sum(units[unit]["data"] for unit in lanes(name) if unit in units) + \
            sum(logic[unit][0] for unit in lanes(name))
        found.append(dict(change=f"activity gates, {name}", idle=idle, clock=(pins + buffers) * idle,
                          logic=data * idle, sram_figure=0.0, sram_liberty=0.0,
                          basis=f"clock pins {pins * 1e3:.2f} and own buffers {buffers * 1e3:.2f} mW, "
                                f"register data and own logic {data * 1e3:.2f} mW"))

    outside = sum(logic[unit][1] * (1.0 - work[name]) for name in ("canceller", "LMS update", "averager")
                  for unit in lanes(name))
    found.append(dict(change="operand isolation", idle=None, clock=0.0, logic=outside, sram_figure=0.0,
                      sram_liberty=0.0, basis="lane logic driven from other units' registers"))

    if sram:
        seconds = sram["end_ns"] * 1e-9
        liberty = figure = registers = 0.0
        for macro in sram["macros"]:
            if not macro["instance"].startswith("u_core.bins_"):
                continue
            energy = macro["read_energy_pj"] * 1e-12
            old = macro["reads"] / macro["cycles"]
            new = (macro["reads"] - macro["repeats"]) / macro["cycles"]
            liberty += macro["repeats"] * energy / seconds
            figure += (old * old - new * new) * energy * macro["cycles"] / seconds
            unit = f"SRAM {macro['instance'].split('.')[1]}"
            if unit in units:
                registers += units[unit]["free_clock_pins"] * (1.0 - new)
        found.append(dict(change="bin read once per step", idle=None, clock=registers, logic=0.0,
                          sram_figure=figure, sram_liberty=liberty,
                          basis="repeated reads; read registers clocked only after a read"))
    for entry in found:
        entry["low"] = entry["clock"] + entry["sram_figure"]
        entry["high"] = entry["clock"] + entry["logic"] + entry["sram_figure"]
    found.sort(key=lambda entry: (-entry["low"], -entry["high"]))
    return found


def estimate_table(found):
    rows = []
    for entry in found:
        idle = f"{100 * entry['idle']:.1f}%" if entry["idle"] is not None else ""
        rows.append([entry["change"], idle, milliwatts(entry["clock"]), milliwatts(entry["logic"]),
                     milliwatts(entry["sram_figure"]), milliwatts(entry["sram_liberty"]),
                     f"{entry['low'] * 1e3:.2f} to {entry['high'] * 1e3:.2f}", entry["basis"]])
    return list_table(["change", "idle share", "clock (mW)", "data and logic, at most (mW)",
                       "SRAM in sign-off's figure (mW)", "SRAM at Liberty energy (mW)",
                       "in sign-off's figure (mW)", "from"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_run", help="sign-off's folder of the run (power/, activity/, report.json)")
    parser.add_argument("netlist", help="the run's layout DEF or Verilog netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of cells, pads and macros")
    parser.add_argument("--sdc", required=True, help="functional constraints: clocks and case analysis")
    parser.add_argument("--run-name", default="", help="name of the sign-off run, for the tables")
    parser.add_argument("--phases", help="workload phases from scripts/workload_phases.py")
    parser.add_argument("--sram", help="own SRAM count from scripts/sram_energy.py")
    parser.add_argument("--output", help="tables as reStructuredText")
    parser.add_argument("--json", help="unit and kind figures")
    options = parser.parse_args()

    result = breakdown(options.power_run, options.netlist, options.liberty, options.sdc)
    figures = result["figures"]
    if result["unattributed"]:
        fail(f"{len(result['unattributed'])} instances belong to no unit, for example "
             f"{', '.join(sorted(result['unattributed'])[:5])}")

    # Sums against sign-off's figures
    kinds = defaultdict(float)
    for values in result["table"].values():
        for kind, value in values.items():
            kinds[kind] += value
    total = sum(kinds.values()) * 1e3
    misses = []
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        misses.append(f"the units add up to {total:.3f} mW against power_mw {figures['power_mw']:.3f}")
    kind_rows = []
    for kind in KINDS:
        theirs = figures[f"{kind}_power_mw"]
        ours = kinds[kind] * 1e3
        kind_rows.append([kind, f"{ours:.3f}", f"{theirs:.3f}", f"{ours - theirs:+.4f}"])
        if abs(ours - theirs) > TOLERANCE * max(theirs, 1e-9):
            misses.append(f"{kind} adds up to {ours:.3f} mW against {kind}_power_mw {theirs:.3f}")
    kind_rows.append(["all", f"{total:.3f}", f"{figures['power_mw']:.3f}", f"{total - figures['power_mw']:+.4f}"])

    groups = sign_off_groups(os.path.join(options.power_run, "power", "clocks.log"))
    if groups:
        ours = {instance for instance, kind in result["kinds"].items() if kind == "clock"}
        theirs = {instance for instance in groups["clock"] if result["kinds"].get(instance) not in ("pad", "macro")}
        print(f"clock network: {len(ours)} instances here, {len(theirs)} in sign-off's grouping, "
              f"{len(ours ^ theirs)} differ")

    activity = read_activity(os.path.join(options.power_run, "activity", "activity.tcl"))
    pins, per_edge = clock_pin_power(result, activity)
    units = unit_registers(result, pins)
    logic = logic_sources(result)

    run = options.run_name or "sign-off"
    core = (figures["power_mw"] - figures["pad_power_mw"]) * 1e-3
    text = f"Units of {run} ({figures['power_mw']:.2f} mW, {core * 1e3:.2f} mW without the pads)\n\n"
    text += unit_table(result, units, core)
    text += f"\nKinds of {run}\n\n" + list_table(["kind", "this breakdown (mW)", f"{run} (mW)", "difference (mW)"],
                                                 kind_rows)
    text += f"\nClock trees of {run} by the registers they clock\n\n" + tree_table(result)
    text += "\nClock pin energy per edge: " + ", ".join(f"{cell} {energy * 1e15:.2f} fJ"
                                                       for cell, energy in sorted(per_edge.items())) + "\n"
    found = None
    if options.phases:
        with open(options.phases) as handle:
            phases = json.load(handle)
        sram = None
        if options.sram:
            with open(options.sram) as handle:
                sram = json.load(handle)
        found = estimates(result, units, logic, phases, sram)
        text += "\nPlanned changes, largest first\n\n" + estimate_table(found)
    print(text)
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    if options.json:
        with open(options.json, "w") as handle:
            json.dump(dict(run=run, figures=figures,
                           units={unit: dict(values) for unit, values in result["table"].items()},
                           registers={unit: dict(values) for unit, values in units.items()},
                           logic={unit: list(values) for unit, values in logic.items()},
                           trees={tree: dict(values) for tree, values in result["tree_share"].items()},
                           tree_only={tree: dict(values) for tree, values in result["tree_only"].items()},
                           estimates=found), handle, indent=1)
    if misses:
        for miss in misses:
            print(f"FAIL {miss} (more than {100 * TOLERANCE:g}%)")
        return 1
    print(f"PASS every instance in a unit; the units add up to {total:.3f} mW and each kind to sign-off's "
          f"within {100 * TOLERANCE:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
