#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as breakdown  # noqa: E402

NAME = "register_groups"
FLOP_CELL = re.compile(r"sg13g2_s?df\w*")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv)_\d+")
CLOCK_GATE_CELL = breakdown.CLOCK_GATE_CELL
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
FLOW_NUMBER = re.compile(r"(_\d+)+$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns")


class GroupError(Exception):
    pass


def read_text(path, what):
    try:
        return breakdown.read_text(path, what)
    except breakdown.BreakdownError as error:
        raise GroupError(str(error))


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"]+)')


class LibertyGroup:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path, "Liberty file")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [(mark, mark or word or quoted) for quoted, mark, word in LIBERTY_TOKEN.findall(text)]
    root = LibertyGroup("file", [])
    stack = [root]
    position = 0

    def is_mark(at, mark):
        return at < len(tokens) and tokens[at][0] == mark

    while position < len(tokens):
        if is_mark(position, "}"):
            stack.pop()
            position += 1
            if not stack:
                raise GroupError(f"{path}: unbalanced braces")
            continue
        name = tokens[position][1]
        position += 1
        if is_mark(position, ":"):
            stack[-1].attributes[name] = tokens[position + 1][1]
            position += 2
        elif is_mark(position, "("):
            arguments = []
            position += 1
            while position < len(tokens) and not is_mark(position, ")"):
                if not is_mark(position, ","):
                    arguments.append(tokens[position][1])
                position += 1
            position += 1
            if is_mark(position, "{"):
                group = LibertyGroup(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
                continue
            stack[-1].attributes[name] = arguments
        else:
            raise GroupError(f"{path}: cannot parse the Liberty statement at '{name}'")
        if is_mark(position, ";"):
            position += 1
    if len(stack) != 1 or not root.groups:
        raise GroupError(f"{path}: unbalanced braces or no library group")
    return root.groups[0]


class Pin:
    def __init__(self, group, bus=None):
        attributes = dict(bus.attributes if bus else {})
        attributes.update(group.attributes)
        self.direction = attributes.get("direction", "")
        self.capacitance = float(attributes.get("capacitance", 0.0))
        self.clock = attributes.get("clock") == "true"
        self.powers = group.children("internal_power") + (bus.children("internal_power") if bus else [])


class Library:
    def __init__(self):
        self.cells = {}
        self.templates = {}

    def read(self, path):
        library = parse_liberty(path)
        self.voltage = getattr(self, "voltage", None) or library.attributes.get("nom_voltage")
        for kind in ("power_lut_template", "lu_table_template"):
            for template in library.children(kind):
                self.templates[template.names[0]] = template
        for cell in library.children("cell"):
            pins = {pin.names[0]: Pin(pin) for pin in cell.children("pin")}
            for bus in cell.children("bus"):
                members = bus.children("pin") or [bus]
                pins[bus.names[0]] = Pin(members[0], bus)
            self.cells[cell.names[0]] = pins
        return self

    def directions(self):
        return {cell: {name: pin.direction for name, pin in pins.items()} for cell, pins in self.cells.items()}

    def capacitance(self, cell, pin):
        return self.cells[cell][pin].capacitance if pin in self.cells.get(cell, {}) else 0.0

    def clock_pin(self, cell):
        pins = [name for name, pin in self.cells.get(cell, {}).items() if pin.clock and pin.direction == "input"]
        if len(pins) != 1:
            raise GroupError(f"{cell} has {len(pins)} clock pins in the Liberty files")
        return pins[0]

    def lookup(self, table, point):
        numbers = [[float(number) for number in row.split(",")] for row in table.attributes["values"]]
        template = table.names[0] if table.names else "scalar"
        if template == "scalar":
            return numbers[0][0]
        variables = self.templates[template].attributes
        axes = []
        for axis in (1, 2):
            variable = variables.get(f"variable_{axis}")
            if variable is None:
                break
            index = table.attributes.get(f"index_{axis}") or variables[f"index_{axis}"]
            axes.append(([float(number) for number in index[0].split(",")], point[variable]))
        if len(axes) == 1:
            numbers = [[value] for value in numbers[0]] if len(numbers) == 1 else numbers
            axes.append(([0.0], 0.0))
        return interpolate(axes[0], axes[1], numbers)

    def energy(self, group, point):
        rise = [self.lookup(table, point) for table in group.children("rise_power")]
        fall = [self.lookup(table, point) for table in group.children("fall_power")]
        return (sum(rise) + sum(fall)) / 2


def interpolate(first, second, values):
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = next((slot for slot in range(1, len(index)) if index[slot] >= value), len(index) - 1)
        lower = upper - 1
        fraction = (value - index[lower]) / (index[upper] - index[lower])
        return lower, upper, min(max(fraction, 0.0), 1.0)

    row_low, row_high, row_fraction = bracket(*first)
    column_low, column_high, column_fraction = bracket(*second)

    def along(row):
        return values[row][column_low] + column_fraction * (values[row][column_high] - values[row][column_low])

    return along(row_low) + row_fraction * (along(row_high) - along(row_low))


# CONDITIONS
# The probability that a Liberty condition holds, each pin taken as independent of the others. This is
# how the timer weights a conditional power group.
CONDITION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(\S))")


def probability(condition, duties):
    tokens = CONDITION_TOKEN.findall(condition)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("", "", "")

    def starts_factor():
        name, constant, mark = peek()
        return bool(name or constant or mark in ("!", "("))

    def factor():
        nonlocal position
        name, constant, mark = peek()
        position += 1
        if mark == "!":
            value = 1 - factor()
        elif mark == "(":
            value = either()
            if peek()[2] != ")":
                raise GroupError(f"cannot read the condition '{condition}'")
            position += 1
        elif constant:
            value = float(constant)
        elif name:
            if name not in duties:
                raise GroupError(f"no duty for {name} in the condition '{condition}'")
            value = duties[name]
        else:
            raise GroupError(f"cannot read the condition '{condition}'")
        while peek()[2] == "'":
            position += 1
            value = 1 - value
        return value

    def exclusive():
        nonlocal position
        value = factor()
        while peek()[2] == "^":
            position += 1
            other = factor()
            value = value * (1 - other) + other * (1 - value)
        return value

    def both():
        nonlocal position
        value = exclusive()
        while peek()[2] in ("*", "&") or starts_factor():
            if peek()[2] in ("*", "&"):
                position += 1
            value *= exclusive()
        return value

    def either():
        nonlocal position
        value = both()
        while peek()[2] in ("+", "|"):
            position += 1
            value = 1 - (1 - value) * (1 - both())
        return value

    result = either()
    if position != len(tokens):
        raise GroupError(f"cannot read the condition '{condition}'")
    return result


# ENERGY MODEL
# A cell's internal power from its pins' densities and duties, summed over the power groups as the timer
# sums them: a group without a condition counts beside the conditional ones.
class EnergyModel:
    def __init__(self, library, transition, load):
        self.library = library
        self.transition = transition
        self.load = load
        self.point = {"input_transition_time": transition, "input_net_transition": transition,
                      "related_pin_transition": transition, "constrained_pin_transition": transition,
                      "total_output_net_capacitance": load}

    def weight(self, group, duties):
        return probability(group.attributes["when"], duties) if "when" in group.attributes else 1.0

    def internal(self, cell, activity):
        # activity is (transitions per second, duty) by pin, and the result is in W
        pins = self.library.cells[cell]
        duties = {name: activity.get(name, (0.0, 0.0))[1] for name in pins}
        power = 0.0
        for name, pin in pins.items():
            density = activity.get(name, (0.0, 0.0))[0]
            if not density:
                continue
            if pin.direction == "input":
                for group in pin.powers:
                    if "related_pin" not in group.attributes:
                        power += self.library.energy(group, self.point) * self.weight(group, duties) * density
            elif pin.direction == "output":
                arcs = []
                for group in pin.powers:
                    related = group.attributes.get("related_pin")
                    if related in pins:
                        arcs.append((activity.get(related, (0.0, 0.0))[0] * self.weight(group, duties), group))
                total = sum(weight for weight, _ in arcs)
                if total > 0:
                    power += density * sum(weight / total * self.library.energy(group, self.point)
                                           for weight, group in arcs)
        return power * 1e-12

    def per_event(self, cell, base, pin, rate=1e6):
        more = dict(base)
        density, duty = base.get(pin, (0.0, 0.5))
        more[pin] = (density + rate, duty)
        return (self.internal(cell, more) - self.internal(cell, base)) / rate * 1e12

    def toggle(self, cell, inputs, output):
        energies = []
        for pin in inputs:
            activity = {name: (0.0, 0.5) for name in self.library.cells[cell]}
            activity[pin] = (1e6, 0.5)
            activity[output] = (1e6, 0.5)
            energies.append(self.internal(cell, activity) * 1e6)
        return sum(energies) / len(energies)


# ACTIVITY
def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path, "activity file").splitlines(), start=1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise GroupError(f"{path}:{number}: cannot parse '{line[:120]}'")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise GroupError(f"{path}:{number}: cannot parse '{line[:120]}'")
    if not activity:
        raise GroupError(f"{path} sets no activity")
    return activity


# GROUP NAMES
def group_name(instance):
    name = SYNTHESIS_SUFFIX.sub("", instance)
    if name == instance:
        name = FLOW_NUMBER.sub("", name)
    return BIT_INDEX.sub("", name)


def unit_namer(design):
    if design in breakdown.LANE_UNITS:
        matcher = breakdown.unit_matcher(breakdown.LANE_UNITS[design])

        def lane_unit(name):
            unit = matcher(name)
            if unit is None:
                raise GroupError(f"no lane unit for the register {name}")
            return unit
        return lane_unit, [unit for unit, _ in breakdown.LANE_UNITS[design]]
    return (lambda name: name.split(".", 1)[0] if "." in name else design), None


# RUN
class Flop:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.group = group_name(name)
        self.unit = None
        self.source = None
        self.root = None
        self.frequency = 0.0
        self.loads = 0.0
        self.toggles = 0.0
        self.internal = self.switching = self.leakage = 0.0
        self.gate_share = self.above_share = self.below_share = 0.0

    @property
    def own(self):
        return self.internal + self.switching + self.leakage

    @property
    def tree_share(self):
        return self.above_share + self.below_share

    @property
    def total(self):
        return self.own + self.gate_share + self.tree_share


class Run:
    def __init__(self, name, folder, netlist_path, library):
        self.name = name
        self.folder = Path(folder)
        self.library = Library()
        self.library.cells.update(library.cells)
        self.library.templates.update(library.templates)
        for path in sorted((self.folder / "power").glob("macro*.lib")):
            self.library.read(path)
        try:
            self.instances = breakdown.read_instances(self.folder / "power" / "instances.tsv")
            _, self.clocks = breakdown.read_clock_log(self.folder / "power" / "clocks.log")
            self.netlist = breakdown.Netlist(netlist_path)
            self.graph = breakdown.Graph(self.netlist, self.library.directions())
        except breakdown.BreakdownError as error:
            raise GroupError(str(error))
        self.activity = read_activity(self.folder / "activity" / "activity.tcl")
        match = re.search(r"^\s*module\s+(\w+)", read_text(netlist_path, "netlist"), flags=re.M)
        self.design = match.group(1) if match else "?"
        self.periods = {source: period for source, period, _ in self.clocks}
        self.aliases = {target: source for target, source in self.netlist.assigns}
        self.window = read_window(self.folder / "report.json")
        self.flops = []
        self.clock_total = 0.0
        self.clock_parts = defaultdict(float)

    def main_clock(self):
        source, period, _ = max(self.clocks, key=lambda clock: clock[2])
        return source, period

    def power(self, name):
        if name not in self.instances:
            raise GroupError(f"{self.name}: {name} is in the netlist and not in the power table")
        cell, internal, switching, leakage, _ = self.instances[name]
        if cell != self.netlist.cells[name]:
            raise GroupError(f"{self.name}: {name} is {cell} in the power table and {self.netlist.cells[name]} "
                             f"in the netlist")
        return internal * 1e3, switching * 1e3, leakage * 1e3

    def rate(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            raise GroupError(f"{self.name}: no activity for {key}")
        return self.activity[key][0]

    def pin_activity(self, instance):
        cell = self.netlist.cells[instance]
        return {pin: self.activity.get(f"{instance}.{pin}", (0.0, 0.0)) for pin in self.library.cells[cell]}

    def net_of(self, instance, pin):
        for name, nets in self.netlist.pins[instance]:
            if name == pin:
                return nets[0] if nets else None
        return None

    # CLOCK TRACE
    def trace(self, net):
        while True:
            net = self.aliases.get(net, net)
            driver = self.graph.driver.get(net)
            if driver is None:
                if self.netlist.ports.get(net) == "input":
                    return net
                raise GroupError(f"{self.name}: the clock net {net} has no driver")
            cell = self.netlist.cells[driver]
            if CLOCK_GATE_CELL.fullmatch(cell):
                return driver
            if not BUFFER_CELL.fullmatch(cell):
                raise GroupError(f"{self.name}: the clock net {net} is driven by {driver} ({cell}), which is "
                                 f"neither a buffer, an inverter nor a clock gate")
            net = self.graph.inputs[driver][0][1]

    def root_of(self, source):
        while source not in self.netlist.ports:
            source = self.trace(self.net_of(source, "CLK"))
        return source

    def collect(self):
        unit_of_name, _ = unit_namer(self.design)
        for name, cell in self.netlist.cells.items():
            if not FLOP_CELL.fullmatch(cell):
                continue
            flop = Flop(name, cell)
            flop.unit = unit_of_name(name)
            pin = self.library.clock_pin(cell)
            flop.source = self.trace(self.net_of(name, pin))
            flop.root = self.root_of(flop.source)
            if flop.root not in self.periods:
                raise GroupError(f"{self.name}: {name} is clocked from {flop.root}, which the power check "
                                 f"names as no clock")
            flop.frequency = 1e9 / self.periods[flop.root]
            flop.loads = self.rate(name, pin) / 2 / flop.frequency
            flop.toggles = self.rate(name, "D") / flop.frequency
            flop.internal, flop.switching, flop.leakage = self.power(name)
            self.flops.append(flop)
        if not self.flops:
            raise GroupError(f"{self.name}: the netlist holds no flip-flop")

    # CLOCK SHARES
    def apportion(self):
        # Each clock cell hands its own power, with what it was handed, to the pins on its output by their
        # input capacitance. Past a gate, what came from above is kept apart from the gate and its subtree.
        handed = {}
        queue = [(source, (0.0, 0.0, 0.0)) for source, _, _ in self.clocks]
        while queue:
            net, carried = queue.pop()
            loads = [(instance, pin) for instance, pin in self.graph.loads.get(net, []) if instance is not None]
            weights = [self.library.capacitance(self.netlist.cells[instance], pin) for instance, pin in loads]
            total = sum(weights)
            if not loads:
                self.clock_parts["unloaded nets"] += sum(carried)
                continue
            for (instance, pin), weight in zip(loads, weights):
                part = weight / total if total > 0 else 1 / len(loads)
                gate, above, below = (value * part for value in carried)
                cell = self.netlist.cells[instance]
                gated = CLOCK_GATE_CELL.fullmatch(cell) is not None and pin == "CLK"
                if gated or BUFFER_CELL.fullmatch(cell):
                    if instance in handed:
                        raise GroupError(f"{self.name}: {instance} is reached twice from the clock sources")
                    own = sum(self.power(instance))
                    self.clock_total += own
                    handed[instance] = (gate + own, above + below, 0.0) if gated else (gate, above, below + own)
                    queue.extend((output, handed[instance]) for output in self.graph.outputs.get(instance, []))
                else:
                    handed[(instance, pin)] = (gate, above, below)
                    kind = ("flip-flops" if FLOP_CELL.fullmatch(cell) else
                            "other pins" if cell.startswith("sg13g2_") else "macros")
                    self.clock_parts[kind] += gate + above + below
        for flop in self.flops:
            shares = handed.get((flop.name, self.library.clock_pin(flop.cell)), (0.0, 0.0, 0.0))
            flop.gate_share, flop.above_share, flop.below_share = shares
        if abs(sum(self.clock_parts.values()) - self.clock_total) > 1e-3:
            raise GroupError(f"{self.name}: the clock cells hold {self.clock_total:.6f} mW and "
                             f"{sum(self.clock_parts.values()):.6f} mW was handed on")

    def check_sum(self, tolerance):
        table = 1e3 * sum(sum(values[1:4]) for values in self.instances.values() if FLOP_CELL.fullmatch(values[0]))
        listed = sum(flop.own for flop in self.flops)
        if abs(table - listed) > tolerance:
            raise GroupError(f"{self.name}: the flip-flops in the tables add up to {listed:.6f} mW, and the "
                             f"flip-flop rows of the power table to {table:.6f} mW (tolerance {tolerance} mW)")
        return table

    def named(self, prefix):
        found = [flop for flop in self.flops if flop.name == prefix or flop.name.startswith(prefix + "[")
                 or flop.name.startswith(prefix + "$")]
        if not found:
            raise GroupError(f"{self.name}: no flip-flop is named {prefix}")
        return found


def read_window(path):
    try:
        notes = breakdown.read_report(path)[2]
    except breakdown.BreakdownError:
        return None
    for note in notes:
        match = WINDOW_NOTE.search(note)
        if match:
            return float(match.group(1)), float(match.group(2))
    return None


# GROUPS
class Group:
    def __init__(self, unit, name):
        self.unit = unit
        self.name = name
        self.flops = []

    def sum(self, field):
        return sum(getattr(flop, field) for flop in self.flops)

    def mean(self, field):
        return self.sum(field) / len(self.flops)

    def clock(self):
        sources = sorted({flop.source for flop in self.flops})
        return describe_sources(sources)


def describe_sources(sources):
    if len(sources) == 1:
        return sources[0]
    patterns = defaultdict(list)
    for source in sources:
        match = None
        for match in re.finditer(r"\[(\d+)\]", source):
            break
        if match:
            patterns[(source[:match.start()], source[match.end():])].append(int(match.group(1)))
        else:
            patterns[(source, None)].append(None)
    parts = []
    for (head, tail), indices in patterns.items():
        parts.append(head if tail is None else f"{head}[{index_list(sorted(indices))}]{tail}")
    return ", ".join(parts)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def index_list(indices):
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{low}" if low == high else f"{low}..{high}" for low, high in runs)


def group_flops(run):
    groups = {}
    for flop in run.flops:
        key = (flop.unit, flop.group)
        groups.setdefault(key, Group(*key)).flops.append(flop)
    return sorted(groups.values(), key=lambda group: (-group.sum("total"), group.name))


# CANDIDATES
# Each candidate is costed from the measured activity of the run, the energy model for flip-flops, clock
# gates and added cells, and the measured clock shares. Savings are in mW, positive when power falls.
MEMORY_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"
SCREEN_LOADS = 0.99
SCREEN_TOGGLES = 0.02
SCREEN_FLOPS = 8


class Estimate:
    def __init__(self, number, title):
        self.number = number
        self.title = title
        self.rows = []
        self.cells = defaultdict(int)
        self.notes = []

    def add(self, item, basis, now, after):
        self.rows.append((item, basis, now, after))

    @property
    def saving(self):
        return sum(now - after for _, _, now, after in self.rows)


class Costs:

    def __init__(self, run, model, memory_model, wire):
        self.run = run
        self.model = model
        self.memory_model = memory_model
        self.wire = wire
        self.source, period = run.main_clock()
        self.frequency = 1e9 / period
        self.voltage = float(model.library.voltage)
        f = self.frequency

        # PER-EVENT ENERGIES
        held = {"CLK": (2 * f, 0.5), "RESET_B": (0.0, 1.0), "SCE": (0.0, 0.0), "SCD": (0.0, 0.0),
                "D": (0.0, 0.0), "Q": (0.0, 0.0)}
        moving = dict(held, D=(0.0, 0.5), Q=(0.0, 0.5))
        self.energies = {
            "clock, data held": model.internal(FLOP, held) / f * 1e12,
            "clock, data at duty 0.5": model.internal(FLOP, moving) / f * 1e12,
            "D toggle": model.per_event(FLOP, moving, "D"),
            "Q toggle": model.per_event(FLOP, moving, "Q"),
            "SCD toggle": model.per_event(FLOP, moving, "SCD"),
        }
        enabled = {"CLK": (2 * f, 0.5), "GATE": (0.0, 1.0), "SCE": (0.0, 0.0), "GCLK": (2 * f, 0.5)}
        disabled = {"CLK": (2 * f, 0.5), "GATE": (0.0, 0.0), "SCE": (0.0, 0.0), "GCLK": (0.0, 0.0)}
        self.gate_on = model.internal(GATE, enabled) / f * 1e12
        self.gate_off = model.internal(GATE, disabled) / f * 1e12
        self.toggles = {
            "sg13g2_mux2_1": model.toggle("sg13g2_mux2_1", ("A0", "A1"), "X"),
            "sg13g2_a22oi_1": model.toggle("sg13g2_a22oi_1", ("A1", "A2", "B1", "B2"), "Y"),
            "sg13g2_and2_1": model.toggle("sg13g2_and2_1", ("A", "B"), "X"),
            "sg13g2_and4_1": model.toggle("sg13g2_and4_1", ("A", "B", "C", "D"), "X"),
            "sg13g2_nand2_1": model.toggle("sg13g2_nand2_1", ("A", "B"), "Y"),
        }
        self.select_toggle = model.internal("sg13g2_mux2_1", {"S": (1e6, 0.5), "A0": (0.0, 0.5),
                                                               "A1": (0.0, 0.5), "X": (0.0, 0.5)}) * 1e6
        self.data_in = None
        if memory_model is not None:
            self.data_in = memory_model.per_event(MEMORY_CELL, {"A_MEN": (0.0, 1.0)}, "A_DIN")
            self.data_in_idle = memory_model.per_event(MEMORY_CELL, {"A_MEN": (0.0, 0.0)}, "A_DIN")

        # MEASURED CLOCK COSTS
        ungated = [flop for flop in run.flops if flop.source == flop.root == self.source and flop.cell == FLOP]
        capacitance = model.library.capacitance(FLOP, "CLK")
        self.flop_tree = sum(flop.tree_share for flop in ungated) / len(ungated) if ungated else 0.0
        self.tree_per_pf = self.flop_tree / capacitance if capacitance else 0.0
        self.gate_clock_pin = self.tree_per_pf * model.library.capacitance(GATE, "CLK")
        gates = [name for name, cell in run.netlist.cells.items() if cell == GATE]
        busy = [name for name in gates if run.rate(name, "CLK") > 0 and
                run.activity.get(f"{name}.GCLK", (0.0, 0.0))[0] >= 0.99 * run.rate(name, "CLK")]
        self.gate_enabled = (sum(sum(run.power(name)) for name in busy) / len(busy) if busy
                             else self.gate_on * f * 1e-9)
        self.busy_gates = len(busy)

    def pin(self, cell, name):
        return self.model.library.capacitance(cell, name)

    def switching(self, capacitance, rate):
        return 0.5 * capacitance * self.voltage ** 2 * rate * 1e-9

    def gate(self, duty, frequency=None):
        scale = (frequency or self.frequency) / self.frequency
        idle = self.gate_off * self.frequency * 1e-9
        return (idle + (self.gate_enabled - idle) * duty) * scale

    def flops(self, flops, change):
        now = after = 0.0
        for flop in flops:
            activity = self.run.pin_activity(flop.name)
            now += self.model.internal(flop.cell, activity) * 1e3
            after += self.model.internal(flop.cell, change(flop, dict(activity))) * 1e3
        return now, after

    def q_toggles(self, flops):
        return sum(self.run.rate(flop.name, "Q") for flop in flops)

    def scan_loads(self, flop):
        net = self.run.net_of(flop.name, "Q")
        return sum(1 for instance, pin in self.run.graph.loads.get(net, []) if pin == "SCD")

    def data_rows(self, estimate, flops, rate_after, label):
        now_rate = self.q_toggles(flops)
        switching = sum(flop.switching for flop in flops)
        per_toggle = switching / now_rate if now_rate else 0.0
        after_rate = rate_after * len(flops)
        estimate.add(f"{label}: Q nets", f"{now_rate / self.frequency:.1f} to {after_rate / self.frequency:.1f} "
                     f"Q toggles a clock, {per_toggle * 1e9:.4f} pJ each as measured",
                     switching, per_toggle * after_rate)
        scan = sum(self.scan_loads(flop) for flop in flops) / len(flops)
        energy = self.energies["SCD toggle"]
        estimate.add(f"{label}: scan inputs behind Q", f"{scan:.2f} SCD pins a Q at {energy:.4f} pJ",
                     now_rate * scan * energy * 1e-9, after_rate * scan * energy * 1e-9)

    def clock_rows(self, estimate, flops, label, gates, duty):
        share = sum(flop.gate_share + flop.above_share + flop.below_share for flop in flops)
        below = sum(flop.below_share for flop in flops)
        frequency = flops[0].frequency
        estimate.add(f"{label}: clock tree and gates", "measured shares, below the gates at the new duty",
                     share, below * duty + gates * (self.gate_clock_pin + self.gate(duty, frequency)))
        estimate.cells[GATE] += gates


def mean_rate(run, flops, pin):
    return sum(run.rate(flop.name, pin) for flop in flops) / len(flops)


def duty_of(run, flop):
    return run.activity.get(f"{flop.name}.Q", (0.0, 0.0))[1]


def with_clock(duty, frequency):
    def change(flop, activity):
        activity["CLK"] = (2 * frequency * duty, 0.5)
        return activity
    return change


def one_hot_mux(costs, estimate, label, bits, ways, output_rate):
    # A step of the selection turns one term off and one on, each of which toggles when its bit is 1, so
    # the terms make one toggle a clock. The closing cells toggle with the output.
    terms = math.ceil(ways / 2)
    joins = levels = 0
    inputs = terms
    while inputs > 4:
        joins += inputs // 4
        inputs = inputs // 4 + inputs % 4
        levels += 1
    joins += 1
    levels += 1
    estimate.cells["sg13g2_a22oi_1"] += terms * bits
    estimate.cells["sg13g2_and4_1"] += (joins - 1) * bits
    estimate.cells["sg13g2_nand2_1"] += bits
    f = costs.frequency
    load = costs.pin("sg13g2_and4_1", "A") + costs.wire
    term_rate = f * 1.0
    join_rate = output_rate * levels
    internal = (term_rate * costs.toggles["sg13g2_a22oi_1"] +
                output_rate * (levels - 1) * costs.toggles["sg13g2_and4_1"] +
                output_rate * costs.toggles["sg13g2_nand2_1"]) * bits * 1e-9
    switching = costs.switching(load, (term_rate + join_rate) * bits)
    estimate.add(f"{label}: {bits} bits of a {ways}-way select",
                 f"{terms} a22oi_1 and {joins} closing cells a bit, {output_rate / f:.2f} output toggles a "
                 f"clock", 0.0, internal + switching)


def estimator(run, costs):
    estimate = Estimate(1, "Offset estimator stages behind clock gates")
    f = costs.frequency
    stages = (
        ("first stage", ("u_estimator.group_sum", "u_estimator.group_shift", "u_estimator.stage_ok[1]",
                         "u_estimator.stage_reference[1]"), "u_estimator.stage_valid[1]"),
        ("second stage", ("u_estimator.best_sum", "u_estimator.best_shift", "u_estimator.best_pick",
                          "u_estimator.below_at_best", "u_estimator.above_at_best", "u_estimator.stage_ok[2]",
                          "u_estimator.stage_reference[2]"), "u_estimator.stage_valid[1]"),
        ("third stage", ("u_estimator.rise_high", "u_estimator.rise_low", "u_estimator.rise_greater",
                         "u_estimator.rise_less", "u_estimator.rise_shift", "u_estimator.stage_ok[3]",
                         "u_estimator.stage_reference[3]"), "u_estimator.stage_valid[2]"),
        ("results", ("u_estimator.final_ok", "u_estimator.final_positive", "u_estimator.final_negative",
                     "u_estimator.final_count", "u_estimator.final_shift"), "u_estimator.stage_valid[3]"),
    )
    gated = []
    largest = 0.0
    for label, names, enable in stages:
        flops = [flop for name in names for flop in run.named(name)]
        duty = duty_of(run, run.named(enable)[0])
        largest = max(largest, duty)
        gated += flops

        def change(flop, activity, duty=duty):
            activity["CLK"] = (2 * f * duty, 0.5)
            activity["D"] = (activity["D"][0] * duty, activity["D"][1])
            activity["Q"] = (activity["Q"][0] * duty, activity["Q"][1])
            return activity
        now, after = costs.flops(flops, change)
        estimate.add(f"{label}: {len(flops)} flip-flops", f"enabled {duty:.4f} of the clocks ({enable})",
                     now, after)
        costs.clock_rows(estimate, flops, label, 1, duty)
    costs.data_rows(estimate, gated, costs.q_toggles(gated) / len(gated) * largest, "stages")
    kept = [flop for flop in run.flops if flop.name.startswith("u_estimator.") and flop not in gated]
    estimate.notes.append(f"Of the {len(gated) + len(kept)} flip-flops of u_estimator, {len(gated)} go behind "
                          f"four gates and {len(kept)} stay on the clock ({describe_groups(kept)}).")

    # STAGE LOGIC
    cells, dynamic = logic_cone(run, gated)
    estimate.add(f"stage logic: {cells} cells", f"measured, moving only while enabled ({largest:.4f})",
                 dynamic, dynamic * largest)

    # FIRST STAGE INPUT HELD AT ZERO
    sums = [flop for flop in run.named("u_sad_bank.sums") if int(re.search(r"\[(\d+)\]", flop.name).group(1)) < 119]
    rate = sum(run.rate(flop.name, "Q") for flop in sums)
    load = costs.pin("sg13g2_and2_1", "A") + costs.wire
    estimate.cells["sg13g2_and2_1"] += len(sums)
    estimate.add(f"first stage input: {len(sums)} and2_1", "their input pins on the accumulator nets",
                 0.0, costs.switching(load, rate))
    return estimate


def describe_groups(flops):
    counts = defaultdict(int)
    for flop in flops:
        counts[flop.group] += 1
    return ", ".join(f"{name} ({count})" for name, count in sorted(counts.items()))


def logic_cone(run, flops):
    seen = set()
    queue = [run.net_of(flop.name, "D") for flop in flops]
    while queue:
        net = queue.pop()
        driver = run.graph.driver.get(run.aliases.get(net, net))
        if driver is None or driver in seen:
            continue
        cell = run.netlist.cells[driver]
        if FLOP_CELL.fullmatch(cell) or CLOCK_GATE_CELL.fullmatch(cell) or not cell.startswith("sg13g2_"):
            continue
        seen.add(driver)
        queue.extend(net for _, net in run.graph.inputs.get(driver, []))
    dynamic = sum(sum(run.power(name)[:2]) for name in seen)
    return len(seen), dynamic


def delay_line(run, costs):
    estimate = Estimate(2, "Current word delay line as nine slots")
    f = costs.frequency
    stages = [flop for stage in range(2, 11) for flop in run.named(f"current_q[{stage}]")]
    bus = run.named("current_q[1]")
    slots = 9
    bus_rate = mean_rate(run, bus, "Q")
    bus_duty = sum(duty_of(run, flop) for flop in bus) / len(bus)
    written = 0.5 * f / slots

    def change(flop, activity):
        activity["CLK"] = (2 * f / slots, 0.5)
        activity["D"] = (bus_rate, bus_duty)
        activity["Q"] = (written, 0.5)
        return activity
    now, after = costs.flops(stages, change)
    estimate.add(f"{len(stages)} flip-flops as {slots} slots", f"each slot loads 1 clock in {slots}, its D on the "
                 f"write bus ({bus_rate / f:.3f} toggles a clock)", now, after)
    costs.clock_rows(estimate, stages, "slots", slots, 1 / slots)
    costs.data_rows(estimate, stages, written, "slots")
    estimate.notes.append("A slot's Q changes in the bits that differ between a word and the word nine clocks "
                          "earlier. The run does not measure that, so half the bits are taken, the most that "
                          "uncorrelated words give.")

    # WRITE BUS
    load = (slots - 1) * (costs.pin(FLOP, "D") + costs.wire)
    estimate.add("write bus", f"{slots - 1} more D pins on each of its {len(bus)} bits", 0.0,
                 costs.switching(load, bus_rate * len(bus)))

    # POINTER
    pointer_rate = 2 * f / slots
    held = {"CLK": (2 * f, 0.5), "RESET_B": (0.0, 1.0), "SCE": (0.0, 0.0), "SCD": (0.0, 0.0),
            "D": (pointer_rate, 1 / slots), "Q": (pointer_rate, 1 / slots)}
    pointer = slots * costs.model.internal(FLOP, held) * 1e3
    estimate.cells[FLOP] += slots
    estimate.add(f"one-hot pointer: {slots} flip-flops", "every clock, two bits toggle", 0.0,
                 pointer + slots * costs.flop_tree)
    pins = 64 + 8 + 1 + 2
    load = pins * (costs.pin("sg13g2_a22oi_1", "A1") + costs.wire)
    estimate.add("pointer nets", f"{pins} pins a bit", 0.0, costs.switching(load, pointer_rate * slots))

    # READ TAPS
    seventh = mean_rate(run, run.named("current_q[7]"), "Q")
    tenth = mean_rate(run, run.named("current_q[10]"), "Q")
    one_hot_mux(costs, estimate, "stage-10 tap", 64, slots, tenth)
    one_hot_mux(costs, estimate, "stage-7 tap", 8, slots * 8, seventh)
    estimate.cells["sg13g2_and2_1"] += slots * 8
    load = 8 * (costs.pin("sg13g2_a22oi_1", "A1") + costs.wire)
    estimate.add(f"stage-7 select: {slots * 8} and2_1", "slot and byte, two outputs toggle a clock", 0.0,
                 (2 * f * costs.toggles["sg13g2_and2_1"]) * 1e-9 + costs.switching(load, 2 * f))
    estimate.notes.append("The stage-7 tap selects the byte that sample picks from any slot, a 72-way select, "
                          "and the SAD bank's own byte select is not credited.")
    return estimate


def write_bus(run, costs):
    estimate = Estimate(3, "Write data held still at the reading memories")
    f = costs.frequency
    for index in range(4):
        memory = f"u_memories.g_memory[{index}].u_sram.u_macro"
        rates = [run.rate(memory, f"A_DIN[{bit}]") for bit in range(64)]
        role = run.named(f"memory_write[{index}]")[0]
        duty = duty_of(run, role)
        rate = sum(rates)
        estimate.add(f"memory {index}: A_DIN", f"{rate / 64 / f:.3f} toggles a clock, written {duty:.3f} of the "
                     f"clocks, {costs.data_in:.4f} pJ a toggle", rate * costs.data_in * 1e-9,
                     rate * duty * costs.data_in * 1e-9)
        estimate.cells["sg13g2_and2_1"] += 64
        internal = rate * duty * costs.toggles["sg13g2_and2_1"] * 1e-9
        data_pin = costs.pin(MEMORY_CELL, "A_DIN")
        bus_now = costs.switching(data_pin, rate)
        bus_after = (costs.switching(costs.pin("sg13g2_and2_1", "A") + costs.wire, rate) +
                     costs.switching(data_pin + costs.wire, rate * duty))
        role_load = costs.switching(64 * (costs.pin("sg13g2_and2_1", "B") + costs.wire), run.rate(role.name, "Q"))
        estimate.add(f"memory {index}: 64 and2_1", "while written, with the bus and role nets",
                     bus_now, internal + bus_after + role_load)
    estimate.notes.append("The role is the registered memory_write of each memory, which enables the write in the "
                          "same clock as the data, so no flip-flop is added.")
    return estimate


def reference_chain(run, costs):
    estimate = Estimate(4, "Reference chain delay1 and delay2 as two slots")
    f = costs.frequency
    first = run.named("u_window.delay1")
    second = run.named("u_window.delay2")
    source = run.named("rotation")
    bus_rate = mean_rate(run, source, "Q")
    written = 0.5 * f / 2
    slot_flops = 2 * len(first)

    now, _ = costs.flops(first + second, lambda flop, activity: activity)
    held = {"CLK": (f, 0.5), "RESET_B": (0.0, 1.0), "SCE": (0.0, 0.0), "SCD": (written, 0.5),
            "D": (bus_rate, 0.5), "Q": (written, 0.5)}
    after = slot_flops * costs.model.internal(FLOP, held) * 1e3
    estimate.add(f"{len(first) + len(second)} flip-flops as 2 slots of {len(first)}",
                 f"each slot loads every other clock, D on the rotation bus ({bus_rate / f:.3f} toggles a clock)",
                 now, after)
    estimate.cells[FLOP] += slot_flops - len(first) - len(second)
    share = sum(flop.gate_share + flop.above_share + flop.below_share for flop in first + second)
    below = sum(flop.below_share for flop in first) / len(first)
    estimate.add("clock tree and gates", "measured shares, each slot's subtree half the clocks", share,
                 slot_flops * below * 0.5 + 2 * (costs.gate_clock_pin + costs.gate(0.5)))
    estimate.cells[GATE] += 2

    # Q NETS
    now_rate = costs.q_toggles(first + second)
    switching = sum(flop.switching for flop in first + second)
    scan = costs.energies["SCD toggle"] * 1e-9
    load = 2 * (costs.pin("sg13g2_mux2_1", "A0") + costs.wire) + costs.pin(FLOP, "SCD")
    estimate.add("slot Q nets", f"{slot_flops * written / f:.0f} toggles a clock, each on two mux inputs and "
                 f"a scan input", now_rate * scan, costs.switching(load, slot_flops * written) +
                 slot_flops * written * scan)
    estimate.add("delay1 and delay2 outputs", f"now the registers' Q nets, then the muxes' outputs "
                 f"({now_rate / f:.0f} toggles a clock)", switching, switching)

    # READ MUXES
    muxes = len(first) + len(second)
    estimate.cells["sg13g2_mux2_1"] += muxes
    select = run.named("word_q[5]")[0]
    select_rate = run.rate(select.name, "Q")
    internal = (now_rate * costs.toggles["sg13g2_mux2_1"] + muxes * select_rate * costs.select_toggle) * 1e-9
    load = muxes * (costs.pin("sg13g2_mux2_1", "S") + costs.wire)
    estimate.add(f"{muxes} mux2_1", f"select on word_q[5][0] ({select_rate / f:.2f} toggles a clock)", 0.0,
                 internal + costs.switching(load, select_rate))
    estimate.notes.append("Both slots must hold all 192 bits, as each is delay1 in one clock and delay2 in "
                          "the next. The buffers of the select net are not counted.")
    return estimate


def read_register(run, costs):
    estimate = Estimate(5, "Read data register of the writing memory stopped")
    f = costs.frequency
    for index in range(4):
        flops = run.named(f"u_memories.g_memory[{index}].u_sram.read_data")
        role = run.named(f"memory_write[{index}]")[0]
        duty = 1 - duty_of(run, role)
        now, after = costs.flops(flops, with_clock(duty, f))
        estimate.add(f"memory {index}: {len(flops)} flip-flops", f"loading {duty:.3f} of the clocks", now, after)
        costs.clock_rows(estimate, flops, f"memory {index}", 1, duty)
        role_rate = run.rate(role.name, "Q")
        held = {"CLK": (2 * f, 0.5), "RESET_B": (0.0, 1.0), "SCE": (0.0, 0.0), "SCD": (0.0, 0.0),
                "D": (role_rate, 1 - duty), "Q": (role_rate, 1 - duty)}
        estimate.cells[FLOP] += 1
        estimate.add(f"memory {index}: role flip-flop", "on the clock beside the gate", 0.0,
                     costs.model.internal(FLOP, held) * 1e3 + costs.flop_tree)
    estimate.notes.append("The read data register keeps its data activity, as the memory's output does not "
                          "move while it writes.")
    return estimate


def screen(run, costs, skip=()):
    rows = []
    for group in group_flops(run):
        if any(group.name.startswith(prefix) for prefix in skip):
            continue
        if len(group.flops) < SCREEN_FLOPS or group.mean("loads") < SCREEN_LOADS:
            continue
        busiest = max(flop.toggles for flop in group.flops)
        if busiest > SCREEN_TOGGLES:
            continue
        estimate = Estimate(6, group.name)
        duty = max(busiest, 1e-6)
        now, after = costs.flops(group.flops, with_clock(duty, group.flops[0].frequency))
        estimate.add("flip-flops", "", now, after)
        costs.clock_rows(estimate, group.flops, "clock", 1, duty)
        rows.append((group, busiest, estimate))
    return sorted(rows, key=lambda row: -row[2].saving)


def memory_check(run, costs):
    model = costs.memory_model
    total = table = data = 0.0
    for name, cell in run.netlist.cells.items():
        if cell != MEMORY_CELL:
            continue
        pins = model.library.cells[cell]
        duties = {pin: run.activity.get(f"{name}.{pin}", (0.0, 0.0))[1] for pin in pins}
        for pin, nets in run.netlist.pins[name]:
            if pin not in pins:
                continue
            keys = [f"{name}.{pin}[{bit}]" for bit in range(len(nets))] if len(nets) > 1 else [f"{name}.{pin}"]
            for key in keys:
                activity = {other: (0.0, duty) for other, duty in duties.items()}
                activity[pin] = run.activity.get(key, (0.0, 0.0))
                power = model.internal(cell, activity) * 1e3
                total += power
                data += power if pin == "A_DIN" else 0.0
        table += run.power(name)[0]
    return (total, table, data) if table else None


def idle_data(run, costs):
    rows = []
    for group in group_flops(run):
        if group.mean("loads") > 0.5 or group.mean("toggles") < 0.1:
            continue

        def still(flop, activity):
            activity["D"] = (0.0, activity["D"][1])
            return activity
        now, after = costs.flops(group.flops, still)
        rows.append((group, now - after))
    return sorted(rows, key=lambda row: -row[1])


# DOCUMENT
INTRODUCTION = """\
Register groups and clock gating candidates
===========================================

Written by ``make register-groups`` (``scripts/register_groups.py``) from the sign-off runs named in each
section. The file is generated and is not edited by hand.

These tables list the flip-flops of the lane (``arc_lane``) and the top (``mekong_arc``) by register group,
with the clock that loads them and their share of the workload power. They come from each run's own power
table (``power/instances.tsv``), its activity (``activity/activity.tcl``) and its final netlist, so they carry
the typical corner and the activity of the run's power check. The candidate estimates that follow use them
with the energies of the kit's Liberty files.

How the tables are made
-----------------------

- A register group is a flip-flop's instance name without its bit indices and without the suffix that
  synthesis gave its cell (``$_DFF_PN0_`` and the like), so ``u_estimator.group_sum[2][5]$_DFF_PN0_`` is in
  ``u_estimator.group_sum``. Indices inside the hierarchy stay, and the spare flip-flops of the layout
  (``spare_3_1``) form the group ``spare``.
- Lane units are those of the power breakdown, by instance name. The top's units are its own instances.
- The clock is traced from each flip-flop's clock pin back through buffers and inverters to a clock gate
  (``sg13g2_slgcp_1``) or to the clock port. A group on several gates lists them with their indices.
- Loads a clock is the clock pin's rising edges per second over the clock's frequency, and D toggles a clock
  is the D pin's transitions per second over it, both as the group's mean.
- Flip-flops (mW) is the flip-flops' own rows of the power table: internal, switching and leakage.
- Gate and tree (mW) are the flip-flops' shares of the clock network. Each clock buffer, inverter and gate
  hands its own power, with what it was handed from above, to the pins on its output in proportion to their
  input capacitance in the Liberty files. Wire capacitance is not apportioned. A gate's share is its own power,
  and the tree is every buffer above the flip-flop, including the part of the main tree that feeds its gate.
- The flip-flops in the tables must add up to the flip-flop rows of the power table within {tolerance} mW,
  and the shares handed to pins must add up to the clock network, or the script fails.
"""

ENERGY_TEXT = """\
Per-event energies
------------------

The energies are taken from the kit's typical Liberty files at {transition} ns input transition and
{load:.0f} fF load, and summed over the power groups of each pin as the timer sums them. A group without a
condition counts beside the conditional groups, and a conditional group counts with the probability of its
condition, each pin taken as independent. The flip-flop is ``{flop}``, the cell that the scan swap uses.
"""

CANDIDATE_TEXT = """\
Candidates
----------

Each candidate is costed at {clock} ({period:.2f} ns) from run ``{run}``, with the activity of its power
check. A row gives a part of the design now and after the change, in mW, and the saving is positive where
power falls:

- Flip-flops are costed with the energy model above from their own measured pin activity, changed as the
  candidate changes it. Their Q nets keep the switching energy a toggle that the run measured.
- A flip-flop keeps its measured clock share. Behind a new gate, the share below the gate runs for the
  gate's duty. The main tree's measured cost is {per_pf:.3f} mW a pF of clock pin, so each new gate adds
  {pin_share:.4f} mW there. A gate's own power is {gate_off:.4f} pJ a clock while disabled and {enabled:.4f} mW
  while enabled, which is the mean of the run's {busy} gates that are enabled in every clock.
- Added cells are costed at the energies above, and each net they add or load carries {wire:.0f} fF of wire
  a pin.
- Savings on the die are four times the lane's.
"""


def list_table(header, rows):
    return breakdown.list_table(header, rows)


def heading(text, mark):
    return [text, mark * len(text), ""]


def mw(value):
    return f"{value:.3f}"


def group_row(group):
    return [f"``{group.name}``", str(len(group.flops)), f"``{group.clock()}``", f"{group.mean('loads'):.3f}",
            f"{group.mean('toggles'):.3f}", mw(group.sum("own")), mw(group.sum("gate_share")),
            mw(group.sum("tree_share")), mw(group.sum("total"))]


GROUP_HEADER = ["group", "flip-flops", "clock", "loads a clock", "D toggles a clock", "flip-flops (mW)",
                "gate (mW)", "tree (mW)", "total (mW)"]


class Document:
    def __init__(self, tolerance):
        self.tolerance = tolerance
        self.lines = []
        self.rows = []

    def run(self, run, table_sum):
        clock, period = run.main_clock()
        lines = heading(f"{run.name} ({clock} at {period:.2f} ns)", "-")
        text = f"Run folder ``{run.folder.name}``"
        if run.window:
            start, end = run.window
            text += (f", activity counted from {start:.1f} to {end:.1f} ns "
                     f"({(end - start) / period:.0f} clocks of {clock})")
        lines += [text + ".", ""]
        groups = group_flops(run)
        _, order = unit_namer(run.design)
        units = order or sorted({group.unit for group in groups})
        summary = []
        for unit in units:
            members = [group for group in groups if group.unit == unit]
            if not members:
                continue
            flops = [flop for group in members for flop in group.flops]
            summary.append([unit, str(len(members)), str(len(flops)),
                            mw(sum(flop.own for flop in flops)), mw(sum(flop.gate_share for flop in flops)),
                            mw(sum(flop.tree_share for flop in flops)), mw(sum(flop.total for flop in flops))])
        flops = run.flops
        summary.append(["**Total**", str(len(groups)), str(len(flops)), mw(sum(flop.own for flop in flops)),
                        mw(sum(flop.gate_share for flop in flops)), mw(sum(flop.tree_share for flop in flops)),
                        mw(sum(flop.total for flop in flops))])
        lines += list_table(["unit", "groups", "flip-flops", "flip-flops (mW)", "gate (mW)", "tree (mW)",
                             "total (mW)"], summary)
        parts = ", ".join(f"{mw(value)} mW to {kind}" for kind, value in sorted(run.clock_parts.items())
                          if kind != "flip-flops")
        lines += [f"The flip-flops add up to {sum(flop.own for flop in flops):.6f} mW and the flip-flop rows of "
                  f"the power table to {table_sum:.6f} mW. The clock network holds {mw(run.clock_total)} mW, of "
                  f"which {mw(run.clock_parts['flip-flops'])} mW goes to flip-flops"
                  + (f" and {parts}." if parts else "."), ""]
        if order:
            for unit in units:
                members = [group for group in groups if group.unit == unit]
                if members:
                    lines += heading(unit, "~") + list_table(GROUP_HEADER, [group_row(group) for group in members])
        else:
            header = ["unit"] + GROUP_HEADER
            lines += list_table(header, [[group.unit] + group_row(group) for group in groups])
        for group in groups:
            self.rows.append((run.name, group.unit, group.name, len(group.flops),
                              " ".join(sorted({flop.source for flop in group.flops}, key=natural)),
                              f"{group.mean('loads'):.4f}", f"{group.mean('toggles'):.4f}",
                              f"{group.sum('own'):.6f}", f"{group.sum('gate_share'):.6f}",
                              f"{group.sum('tree_share'):.6f}", f"{group.sum('total'):.6f}"))
        self.lines += lines

    def energies(self, costs, model_sum, table_sum, memories):
        lines = [ENERGY_TEXT.format(transition=costs.model.transition, load=costs.model.load * 1e3, flop=FLOP)]
        rows = [[f"``{FLOP}`` clock pin, D and Q held", "a clock", f"{costs.energies['clock, data held']:.4f}"],
                [f"``{FLOP}`` clock pin, D and Q at duty 0.5", "a clock",
                 f"{costs.energies['clock, data at duty 0.5']:.4f}"],
                [f"``{FLOP}`` D pin", "a toggle", f"{costs.energies['D toggle']:.4f}"],
                [f"``{FLOP}`` Q (clock to Q)", "a toggle", f"{costs.energies['Q toggle']:.4f}"],
                [f"``{FLOP}`` SCD pin, scan disabled", "a toggle", f"{costs.energies['SCD toggle']:.4f}"],
                [f"``{GATE}`` enabled", "a clock", f"{costs.gate_on:.4f}"],
                [f"``{GATE}`` disabled", "a clock", f"{costs.gate_off:.4f}"],
                ["``sg13g2_mux2_1`` data to output", "an output toggle", f"{costs.toggles['sg13g2_mux2_1']:.4f}"],
                ["``sg13g2_mux2_1`` select, output still", "a select toggle", f"{costs.select_toggle:.4f}"]]
        for cell in ("sg13g2_a22oi_1", "sg13g2_and2_1", "sg13g2_and4_1", "sg13g2_nand2_1"):
            rows.append([f"``{cell}``", "an output toggle", f"{costs.toggles[cell]:.4f}"])
        if costs.data_in is not None:
            rows.append([f"``{MEMORY_CELL}`` A_DIN, memory enabled", "a toggle", f"{costs.data_in:.4f}"])
            rows.append([f"``{MEMORY_CELL}`` A_DIN, memory disabled", "a toggle", f"{costs.data_in_idle:.4f}"])
        lines += list_table(["event", "per", "energy (pJ)"], rows)
        text = (f"With the measured activity of every flip-flop pin in run ``{costs.run.folder.name}``, these "
                f"groups give {model_sum:.3f} mW of flip-flop internal power against {table_sum:.3f} mW in its "
                f"power table.")
        if memories:
            text += (f" The memories' pins give {memories[0]:.3f} mW of internal power against {memories[1]:.3f} "
                     f"mW, {memories[2]:.3f} mW of it at A_DIN.")
        lines += [text + f" The clock pin of ``{FLOP}`` has a group without a condition beside its conditional "
                  f"ones, and the timer counts both, so a flip-flop whose data is held costs twice the clock "
                  f"energy of either group.", ""]
        self.lines += lines

    def candidates(self, costs, estimates, lanes):
        clock, period = costs.run.main_clock()
        lines = [CANDIDATE_TEXT.format(clock=clock, period=period, run=costs.run.folder.name,
                                       pin_share=costs.gate_clock_pin, per_pf=costs.tree_per_pf,
                                       gate_off=costs.gate_off, enabled=costs.gate_enabled, busy=costs.busy_gates,
                                       wire=costs.wire * 1e3)]
        summary = []
        for estimate in estimates:
            cells = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in sorted(estimate.cells.items()))
            summary.append([f"({estimate.number}) {estimate.title}", cells or "none", mw(estimate.saving),
                            mw(lanes * estimate.saving)])
        lines += list_table(["candidate", "added cells a lane", "saving a lane (mW)", "saving on the die (mW)"],
                            summary)
        for estimate in estimates:
            lines += heading(f"({estimate.number}) {estimate.title}", "~")
            rows = [[item, basis, mw(now), mw(after), mw(now - after)] for item, basis, now, after in estimate.rows]
            rows.append(["**Total**", "", mw(sum(row[2] for row in estimate.rows)),
                         mw(sum(row[3] for row in estimate.rows)), mw(estimate.saving)])
            lines += list_table(["part", "basis", "now (mW)", "after (mW)", "saving (mW)"], rows)
            lines += [" ".join(estimate.notes), ""] if estimate.notes else []
        self.lines += lines

    def screen(self, title, rows, text):
        lines = heading(title, "~") + [text, ""]
        if not rows:
            self.lines += lines + ["No group qualifies.", ""]
            return
        table = []
        for group, busiest, estimate in rows:
            table.append([f"``{group.name}``", str(len(group.flops)), f"``{group.clock()}``", f"{busiest:.4f}",
                          mw(group.sum("total")), mw(estimate.saving)])
        self.lines += lines + list_table(["group", "flip-flops", "clock", "enable (a clock)", "total now (mW)",
                                          "saving (mW)"], table)

    def idle(self, title, rows, text):
        lines = heading(title, "~") + [text, ""]
        if not rows:
            self.lines += lines + ["No group qualifies.", ""]
            return
        table = [[f"``{group.name}``", str(len(group.flops)), f"{group.mean('loads'):.3f}",
                  f"{group.mean('toggles'):.3f}", mw(group.sum("own")), mw(power)] for group, power in rows]
        self.lines += lines + list_table(["group", "flip-flops", "loads a clock", "D toggles a clock",
                                          "flip-flops (mW)", "D pins (mW)"], table)

    def write(self, path):
        text = INTRODUCTION.format(tolerance=self.tolerance) + "\n" + "\n".join(self.lines)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text.rstrip() + "\n")
        with open(path.with_suffix(".csv"), "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(("run", "unit", "group", "flip_flops", "clock", "loads_per_clock", "d_toggles_per_clock",
                             "flip_flops_mw", "gate_mw", "tree_mw", "total_mw"))
            writer.writerows(self.rows)


SCREEN_TEXT = (f"Groups of at least {SCREEN_FLOPS} flip-flops that load at least {SCREEN_LOADS} of the clocks "
               f"while none of their D pins toggles more than {SCREEN_TOGGLES} times a clock. Each is costed "
               f"behind a gate of its own, enabled for its busiest D pin's toggles a clock, which bounds the "
               f"clocks in which its value changes.")


IDLE_TEXT = ("Groups that load in at most half the clocks while their D pins toggle at least 0.1 times a clock. "
             "The last column is the internal power of their D pins by the energy model, which holding the data "
             "still at them would save.")


# MAIN
def pairs(items, what):
    result = {}
    for item in items:
        name, _, value = item.partition("=")
        if not name or not value:
            raise GroupError(f"{what} {item} is not NAME=PATH")
        result[name] = value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME=FOLDER of a sign-off run")
    parser.add_argument("--netlist", action="append", default=[], help="NAME=FILE, the run's final netlist")
    parser.add_argument("--liberty", required=True, help="the standard cells' typical Liberty file")
    parser.add_argument("--memory-liberty", help="the memory's typical Liberty file, for the estimates")
    parser.add_argument("--estimate", action="append", default=[], help="NAME of a run to cost candidates on")
    parser.add_argument("--out", required=True, help="reStructuredText file; the CSV goes beside it")
    parser.add_argument("--tolerance-mw", type=float, default=0.001)
    parser.add_argument("--transition-ns", type=float, default=0.1)
    parser.add_argument("--load-pf", type=float, default=0.005)
    parser.add_argument("--wire-pf", type=float, default=0.002, help="wire capacitance a pin of an added net")
    parser.add_argument("--lanes", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    out = Path(args.out)
    try:
        library = Library().read(args.liberty)
        memory = Library().read(args.memory_liberty) if args.memory_liberty else None
        folders = pairs(args.run, "--run")
        netlists = pairs(args.netlist, "--netlist")
        document = Document(args.tolerance_mw)
        runs = {}
        for name, folder in folders.items():
            began = time.time()
            if name not in netlists:
                raise GroupError(f"no --netlist for {name}")
            run = Run(name, folder, netlists[name], library)
            run.collect()
            run.apportion()
            table_sum = run.check_sum(args.tolerance_mw)
            document.run(run, table_sum)
            runs[name] = (run, table_sum)
            print(f"{NAME}: {name}: {len(run.flops)} flip-flops in {len(group_flops(run))} groups, "
                  f"{table_sum:.3f} mW, {time.time() - began:.1f} s")

        estimated = [runs[name] for name in args.estimate if name in runs]
        if len(estimated) != len(args.estimate):
            raise GroupError(f"--estimate names a run that --run does not give ({', '.join(args.estimate)})")
        lane = next(((run, total) for run, total in estimated if run.design in breakdown.LANE_UNITS), None)
        top = next(((run, total) for run, total in estimated if run.design not in breakdown.LANE_UNITS), None)
        if lane:
            if memory is None:
                raise GroupError("the lane's estimates need --memory-liberty")
            run, table_sum = lane
            model = EnergyModel(run.library, args.transition_ns, args.load_pf)
            costs = Costs(run, model, EnergyModel(memory, args.transition_ns, args.load_pf), args.wire_pf)
            model_sum = sum(model.internal(flop.cell, run.pin_activity(flop.name)) for flop in run.flops) * 1e3
            document.energies(costs, model_sum, sum(flop.internal for flop in run.flops), memory_check(run, costs))
            estimates = [estimator(run, costs), delay_line(run, costs), write_bus(run, costs),
                         reference_chain(run, costs), read_register(run, costs)]
            document.candidates(costs, estimates, args.lanes)
            skip = ("u_estimator.", "u_memories.")
            document.screen("Other lane groups that load every clock", screen(run, costs, skip), SCREEN_TEXT)
            document.idle("Lane groups whose data pins move while they hold", idle_data(run, costs), IDLE_TEXT)
        if top:
            run, _ = top
            model = EnergyModel(run.library, args.transition_ns, args.load_pf)
            costs = Costs(run, model, None, args.wire_pf)
            document.screen(f"(6) The top's own candidates ({run.name})", screen(run, costs), SCREEN_TEXT)
            document.idle("Top groups whose data pins move while they hold", idle_data(run, costs), IDLE_TEXT)
        document.write(out)
    except GroupError as error:
        print(f"{NAME}: FAIL, {error}")
        return 1
    print(f"{NAME}: PASS, {len(runs)} run{'s' if len(runs) != 1 else ''} within {args.tolerance_mw} mW of the "
          f"flip-flop rows of the power tables, {out} and {out.with_suffix('.csv')} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
