#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import sys
import time
from collections import defaultdict, deque
from fnmatch import translate
from pathlib import Path

NAME = "power_breakdown"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
GROUPS = ("blocks", "memories", "registers", "clock", "logic")
GROUP_TITLES = {
    "blocks": "Hardened lanes",
    "memories": "Memories (SRAM macros)",
    "registers": "Registers",
    "clock": "Clock network",
    "logic": "Combinational logic",
}

# CELL KINDS
# Flops and latches of the kit, scan flops included. The delay cells (dlygate) are logic.
REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl[hl])\w*")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp\w*")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|tap|antenna)\w*")

# LANE UNITS
# A unit takes every instance whose name begins with one of its names, as the flat netlist keeps the RTL's
# instance and register names. Spare cells are named by the flow and count with the lane's control.
LANE_UNITS = {
    "arc_lane": (
        ("Memories", ("u_memories", "memory_address", "memory_enable", "memory_write")),
        ("SAD bank", ("u_sad_bank",)),
        ("Offset estimator", ("u_estimator", "offset", "offset_valid", "saturated", "clear_pending", "kill")),
        ("Interpolation", ("g_interpolator",)),
        ("Median and threshold", ("median_q", "u_thresholds", "result_q", "flags_q")),
        ("Window and control", ("u_window", "rotation", "current_q", "current_q1", "current_q10",
                                "slot", "slot_pointer", "g_slot", "pixel_q", "valid_q", "line_q", "sector_q", "word_q",
                                "sample_q", "ref_ok_q", "arm_q", "clear_q", "memory_q", "toggle_q", "g_stage_gate",
                                "out_data", "out_defects", "spare_*")),
    ),
}
REST_UNIT = "Window and control"
LEADING_NAME = re.compile(r"[A-Za-z_]\w*")


class BreakdownError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        reason = error.strerror if isinstance(error, OSError) else str(error)
        raise BreakdownError(f"cannot read the {what} {path}: {reason}")


# POWER TABLE
def read_instances(path):
    lines = read_text(path, "power table").splitlines()
    if not lines:
        raise BreakdownError(f"{path} is empty")
    header = lines[0].split("\t")
    for column in COLUMNS:
        if column not in header:
            raise BreakdownError(f"{path} has no column {column}")
    index = [header.index(column) for column in COLUMNS]
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name, cell = fields[index[0]], fields[index[1]]
            internal, switching, leakage, total = (float(fields[slot]) for slot in index[2:])
            if not name or not cell or not all(map(math.isfinite, (internal, switching, leakage, total))):
                raise ValueError
        except ValueError:
            raise BreakdownError(f"{path}:{number}: cannot parse '{line[:120]}'")
        if name in instances:
            raise BreakdownError(f"{path}:{number}: {name} is listed twice")
        instances[name] = (cell, internal, switching, leakage, total)
    return instances


# SIGN-OFF GROUPS
# Lines other than GROUP and CLOCK are the timer's own messages and are passed over.
def read_clock_log(path):
    text = read_text(path, "clock log")
    groups = {"sequential": set(), "clock": set()}
    clocks = []
    for number, line in enumerate(text.splitlines(), start=1):
        fields = line.split()
        if not fields or fields[0] not in ("GROUP", "CLOCK"):
            continue
        if fields[0] == "GROUP":
            if len(fields) != 3 or fields[1] not in groups:
                raise BreakdownError(f"{path}:{number}: cannot parse '{line}'")
            groups[fields[1]].add(fields[2])
        else:
            try:
                if len(fields) != 4:
                    raise ValueError
                clocks.append((fields[1], float(fields[2]) * 1e9, int(fields[3])))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse '{line}'")
    if "SCRIPT FINISHED" not in text:
        raise BreakdownError(f"{path} did not finish")
    if not clocks:
        raise BreakdownError(f"{path} names no clock")
    return groups, clocks


# REPORT
def read_report(path):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise BreakdownError(f"cannot read the sign-off report {path}: {error.strerror}")
    try:
        report = json.loads(data)
        check = report["checks"]["power"]
        figures = {name: float(check["figures"][name]["value"]) for name in FIGURES}
        notes = check.get("notes", [])
        design = report["top"]
        inputs = report.get("inputs", {})
    except (ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path} has no power figures ({error})")
    digest = hashlib.sha256(data).hexdigest()
    return design, figures, notes, inputs, digest


# LIBERTY
# Only the direction of each pin is read. Bus members take the direction of their bus.
LIB_CELL = re.compile(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_PIN = re.compile(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s\[]+)')
LIB_DIRECTION = re.compile(r'\s*direction\s*:\s*"?(\w+)')


def read_directions(path, cells):
    depth = 0
    cell = pin = None
    for line in read_text(path, "Liberty file").splitlines():
        if depth == 1:
            match = LIB_CELL.match(line)
            if match:
                cell = match.group(1)
                cells[cell] = {}
        elif depth == 2 and cell:
            match = LIB_PIN.match(line)
            if match:
                pin = match.group(1)
        elif depth == 3 and cell and pin:
            match = LIB_DIRECTION.match(line)
            if match:
                cells[cell].setdefault(pin, match.group(1))
        depth += line.count("{") - line.count("}")
        if depth < 2:
            pin = None
        if depth < 1:
            cell = None
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD][\w]+)|(\d+)|([(){},.;:\[\]=])")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.assigns = []
        text = read_text(path, "netlist")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        for escaped, word, constant, number, mark in VERILOG_TOKEN.findall(text):
            if mark == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(escaped or word or constant or number or mark)
        if not self.cells:
            raise BreakdownError(f"{path} holds no instance")

    def statement(self, words):
        if not words or words[0] in ("module", "wire", "endmodule"):
            return
        if words[0] in ("input", "output", "inout"):
            bits = None
            names = words[1:]
            if words[1] == "[":
                high, low = int(words[2]), int(words[4])
                bits = range(min(high, low), max(high, low) + 1)
                names = words[6:]
            for name in names:
                if name == ",":
                    continue
                for port in ([f"{name}[{bit}]" for bit in bits] if bits else [name]):
                    self.ports[port] = words[0]
            return
        if words[0] == "assign":
            if len(words) != 4 or words[2] != "=":
                raise BreakdownError(f"{self.path}: cannot parse 'assign {' '.join(words[1:])}'")
            self.assigns.append((words[1], words[3]))
            return
        cell, name = words[0], words[1]
        if len(words) < 3 or words[2] != "(":
            raise BreakdownError(f"{self.path}: cannot parse '{' '.join(words[:6])}'")
        connections = []
        position = 3
        while position < len(words):
            if words[position] != ".":
                position += 1
                continue
            pin = words[position + 1]
            position += 3
            nets = []
            while words[position] != ")":
                if words[position] not in ("{", "}", ","):
                    nets.append(words[position])
                position += 1
            connections.append((pin, nets))
            position += 1
        self.cells[name] = cell
        self.pins[name] = connections


class Graph:
    """Drivers and loads of every net, from the netlist and the pin directions."""

    def __init__(self, netlist, directions):
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = None
            else:
                self.loads[port].append((None, port))
        for port, net in netlist.assigns:
            self.loads[net].append((None, port))
        for name, connections in netlist.pins.items():
            cell = netlist.cells[name]
            if cell not in directions:
                raise BreakdownError(f"{netlist.path}: {name} is of {cell}, which no Liberty file describes")
            for pin, nets in connections:
                direction = directions[cell].get(pin)
                if direction is None:
                    raise BreakdownError(f"{netlist.path}: {cell} has no pin {pin} ({name})")
                for net in nets:
                    if "'" in net:
                        continue
                    if direction == "output":
                        self.outputs[name].append(net)
                        self.driver[net] = name
                    else:
                        self.inputs[name].append((pin, net))
                        self.loads[net].append((name, pin))


# RUN
class Run:
    def __init__(self, name, folder):
        self.name = name
        self.folder = Path(folder)
        self.design, self.figures, self.notes, self.inputs, self.digest = read_report(self.folder / "report.json")
        self.instances = read_instances(self.folder / "power" / "instances.tsv")
        self.groups, self.clocks = read_clock_log(self.folder / "power" / "clocks.log")
        for kind, names in self.groups.items():
            missing = sorted(names - self.instances.keys())
            if missing:
                raise BreakdownError(f"{self.folder}/power/clocks.log: {len(missing)} {kind} instances are not in "
                                     f"the power table ({', '.join(missing[:3])})")
        self.macro_cells = {}
        for path in sorted((self.folder / "power").glob("macro*.lib")):
            read_directions(path, self.macro_cells)
        self.blocks = {}
        self.kind = {}
        self.on_clock_nets = set()

    def main_clock(self):
        name, period, _ = max(self.clocks, key=lambda clock: clock[2])
        return name, period


def find_blocks(run, runs):
    """Each hardened block counts with the power of its own run, which the top's report names and hashes."""
    used = {run.instances[name][0] for name in run.instances} & run.macro_cells.keys()
    for note in run.notes:
        match = re.fullmatch(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if not match or match.group(1) not in used:
            continue
        cell, rounded = match.group(1), match.group(2)
        counted = [(path, digest) for path, digest in run.inputs.items() if path.endswith("/report.json")]
        block_run = next((other for other in runs for _, digest in counted
                          if other.digest == digest and other.design == cell), None)
        if block_run is None:
            named = ", ".join(f"{path} ({digest[:8]})" for path, digest in counted) or "no report"
            raise BreakdownError(f"{run.name} counts {cell} from {named}, which is none of the runs given")
        power = block_run.figures["power_mw"]
        decimals = len(rounded.partition(".")[2])
        if abs(power - float(rounded)) > 0.5 * 10 ** -decimals + 1e-12:
            raise BreakdownError(f"{run.name} notes {rounded} mW for each {cell}, and {block_run.name} "
                                 f"gives {power:.6f} mW")
        run.blocks[cell] = block_run
    for name, (cell, internal, switching, leakage, _) in run.instances.items():
        if cell in run.macro_cells and internal == switching == leakage == 0 and cell not in run.blocks:
            raise BreakdownError(f"{run.name}: {name} is a hardened {cell} with no power in the table and no "
                                 f"run of its own in the report's notes")


def classify(run, stdcells, graph, netlist):
    """Group of every instance: the sign-off's GROUP lines, cell names and the clock nets of the netlist."""
    for name, (cell, *_) in run.instances.items():
        if cell in run.blocks:
            kind = "blocks"
        elif cell in run.macro_cells:
            kind = "memories"
        elif cell not in stdcells:
            raise BreakdownError(f"{run.name}: no class for {name} of cell {cell}, which is neither a cell of "
                                 f"the kit's Liberty nor a macro of {run.folder}/power")
        elif name in run.groups["sequential"] or REGISTER_CELL.fullmatch(cell):
            if not (name in run.groups["sequential"] and REGISTER_CELL.fullmatch(cell)):
                raise BreakdownError(f"{run.name}: {name} of {cell} is a register by its "
                                     f"{'group' if name in run.groups['sequential'] else 'cell'} alone")
            kind = "registers"
        elif name in run.groups["clock"] or CLOCK_GATE_CELL.fullmatch(cell):
            kind = "clock"
        else:
            kind = "logic"
        run.kind[name] = kind

    # NETLIST AGAINST THE TABLE
    missing = sorted(netlist.cells.keys() - run.instances.keys())
    if missing:
        raise BreakdownError(f"{run.name}: {len(missing)} instances of {netlist.path} are not in the power table "
                             f"({', '.join(missing[:3])})")
    for name, (cell, *_) in run.instances.items():
        if name in netlist.cells:
            if netlist.cells[name] != cell:
                raise BreakdownError(f"{run.name}: {name} is {cell} in the power table and {netlist.cells[name]} "
                                     f"in {netlist.path}")
        else:
            pins = stdcells.get(cell) or run.macro_cells.get(cell, {})
            if any(direction != "internal" for direction in pins.values()):
                raise BreakdownError(f"{run.name}: {name} of {cell} has signal pins and is not in {netlist.path}")

    # CELLS ON CLOCK NETS
    clock_nets = set()
    for source, _, _ in run.clocks:
        instance, _, pin = source.rpartition("/")
        if not instance:
            clock_nets.add(source)
        else:
            clock_nets.update(next((nets for name, nets in netlist.pins.get(instance, []) if name == pin), []))
    for name, kind in run.kind.items():
        if kind == "clock":
            clock_nets.update(graph.outputs.get(name, []))
    for net in clock_nets:
        for name, _ in graph.loads.get(net, []):
            if name is not None and run.kind[name] == "logic":
                run.kind[name] = "clock"
                run.on_clock_nets.add(name)


# UNITS
def unit_matcher(units):
    exact = {}
    globs = []
    for unit, names in units:
        for pattern in names:
            if any(mark in pattern for mark in "*?["):
                globs.append((re.compile(translate(pattern)), unit))
            else:
                exact[pattern] = unit

    def unit_of_name(name):
        leading = LEADING_NAME.match(name)
        if not leading:
            return None
        leading = leading.group(0)
        if leading in exact:
            return exact[leading]
        return next((unit for pattern, unit in globs if pattern.match(leading)), None)

    return unit_of_name


def spread(weights):
    total = sum(weights.values())
    return {unit: weight / total for unit, weight in weights.items()} if total > 0 else {}


def attribute_units(run, graph, units):
    """Share of each instance's power that each unit takes, and the instances placed by name."""
    share = {}
    named = set()
    unit_of_name = unit_matcher(units)
    for name, kind in run.kind.items():
        unit = unit_of_name(name)
        if unit is None and kind in ("registers", "memories"):
            raise BreakdownError(f"{run.name}: no unit for the register or memory {name}; its name must begin "
                                 f"with a name of a unit in LANE_UNITS")
        if unit is not None and kind != "clock":
            share[name] = {unit: 1.0}
            named.add(name)

    # CLOCK NETWORK
    net_sinks = {}

    def clock_sinks(net):
        if net not in net_sinks:
            net_sinks[net] = counts = defaultdict(float)
            for load, _ in graph.loads.get(net, []):
                if load is None or load in run.on_clock_nets:
                    continue
                if run.kind[load] == "clock":
                    for output in graph.outputs.get(load, []):
                        for unit, count in clock_sinks(output).items():
                            counts[unit] += count
                elif load in named:
                    counts[next(iter(share[load]))] += 1
        return net_sinks[net]

    for name, kind in run.kind.items():
        if kind != "clock":
            continue
        nets = ([net for _, net in graph.inputs.get(name, [])] if name in run.on_clock_nets
                else graph.outputs.get(name, []))
        weights = defaultdict(float)
        for net in nets:
            for unit, count in clock_sinks(net).items():
                weights[unit] += count
        share[name] = spread(weights) or {REST_UNIT: 1.0}

    # LOGIC CONES
    fixed = dict(share)

    def cone(nets, forward):
        weights = defaultdict(float)
        seen = set()
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            reached = graph.loads.get(net, []) if forward else [(graph.driver.get(net), None)]
            for name, _ in reached:
                if name is None:
                    continue
                if name in fixed:
                    for unit, part in fixed[name].items():
                        weights[unit] += part
                elif forward:
                    queue.extend(graph.outputs.get(name, []))
                else:
                    queue.extend(net for _, net in graph.inputs.get(name, []))
        return weights

    for name, kind in run.kind.items():
        if name in share:
            continue
        inputs = [net for _, net in graph.inputs.get(name, [])]
        outputs = graph.outputs.get(name, [])
        if not inputs and not outputs:
            share[name] = {REST_UNIT: 1.0}
            continue
        weights = cone(outputs or inputs, True) or cone(inputs, False)
        share[name] = spread(weights) or {REST_UNIT: 1.0}
    return share, named


# SUMS
class Sums:
    def __init__(self):
        self.count = defaultdict(int)
        self.internal = defaultdict(float)
        self.switching = defaultdict(float)
        self.leakage = defaultdict(float)
        self.total = defaultdict(float)

    def add(self, key, internal, switching, leakage, total, count=1):
        self.count[key] += count
        self.internal[key] += internal
        self.switching[key] += switching
        self.leakage[key] += leakage
        self.total[key] += total

    def dynamic(self, key):
        return self.internal[key] + self.switching[key]


def group_sums(run):
    """Power of each group in mW, the hardened blocks at their own runs' figures."""
    sums = Sums()
    table = Sums()
    for name, (cell, internal, switching, leakage, total) in run.instances.items():
        kind = run.kind[name]
        table.add("all", internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
        if kind == "blocks":
            figures = run.blocks[cell].figures
            sums.add(kind, figures["internal_power_mw"], figures["switching_power_mw"],
                     figures["leakage_power_mw"], figures["power_mw"])
        else:
            sums.add(kind, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
        if PHYSICAL_CELL.fullmatch(cell):
            sums.add(f"physical {kind}", internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
        if kind == "clock" and name not in run.groups["clock"]:
            sums.add("added clock", internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    return sums, table


def check_sums(run, sums, table, tolerance):
    """The power table's columns must give the report's figures, and the groups the report's total."""
    total = sum(sums.total[group] for group in GROUPS)
    readings = (("power_mw", total, "the groups add up to"),
                ("internal_power_mw", table.internal["all"], "the internal power of the table adds up to"),
                ("switching_power_mw", table.switching["all"], "the switching power of the table adds up to"),
                ("leakage_power_mw", table.leakage["all"], "the leakage of the table adds up to"))
    for figure, value, what in readings:
        if abs(value - run.figures[figure]) > tolerance:
            raise BreakdownError(f"{run.name}: {what} {value:.6f} mW, and the sign-off's {figure} is "
                                 f"{run.figures[figure]:.6f} mW (tolerance {tolerance} mW)")
    return total


def unit_sums(run, share, named):
    sums = defaultdict(lambda: defaultdict(float))
    for name, (_, _, _, _, total) in run.instances.items():
        kind = run.kind[name]
        way = "named" if name in named else "rule"
        for unit, part in share[name].items():
            sums[unit][kind] += total * 1e3 * part
            sums[unit][way] += total * 1e3 * part
    return sums


# DOCUMENT
INTRODUCTION = """\
Workload power by group and unit
================================

These tables split the sign-off's workload power of the lane (``arc_lane``) and the top (``mekong_arc``) at both
speed grades.
They are written by ``make power-breakdown`` from each sign-off run's own power table (``power/instances.tsv``),
so they carry its typical corner, the workload's activity and the run's own parasitics.
Every group table adds up to the sign-off's total within {tolerance} mW, or the script fails.

Groups
------

The group of an instance is decided in this order:

- Memories are the SRAM macros, the cells of the run's macro Liberty files with power of their own.
- Hardened lanes, at the top, count with the power of the lane's own run, which the top's report names and hashes.
  Their dynamic and leakage parts are that run's.
- Registers are the instances in the sign-off's ``GROUP sequential`` lines (``power/clocks.log``) that are not
  macros. Each must also be a flop or latch of the kit, scan flops included.
- The clock network is the sign-off's ``GROUP clock`` lines (tree buffers and inverters, clock gates and every
  other cell whose output carries a clock), the kit's clock gates by cell name, and any other cell with an
  input on a clock net of the final netlist (``layout/final.v``).
  A clock net is a clock source or a net driven by such a cell.
- Combinational logic is every other standard cell. Fill, decap, tap and antenna cells are in it and are
  noted under each table.

Dynamic power is the internal and switching power together.
Each table is followed by the sign-off's own group figures.
The sign-off's clock figure is its ``GROUP clock`` lines alone, and its sequential figure leaves the macros out.
At the top, the lanes' clock trees, registers and memories are in the sign-off's macro figure, so the top's
tables also give the chip with each lane opened into the groups of its own run.
"""

UNITS_TEXT = """\
Lane units
----------

Registers, memories and named logic go to the unit that their name begins with:

.. list-table::
   :header-rows: 1

   * - unit
     - names
{names}

The threshold comparison (``above`` and ``below`` against each pixel's limit) is made in ``u_residual``, so the
residual goes with the median and the thresholds.
The median (``g_median``) and the residual are combinational and keep no name in the netlist.
Their logic is placed by the cone rule below, and its cones end in ``median_q``, ``result_q`` and ``flags_q``.
The other cells have names given by synthesis or the layout tools and are placed by connectivity in the final
netlist:

- A clock network cell goes to the units of the register and memory clock pins that it reaches through the
  tree, in proportion to their count. Clock gates go by this rule too, even where they are named.
- A logic cell goes to the units of the input pins that its combinational fan-out cone reaches on registers,
  memories, named cells and the clock network, in proportion to their count.
  The pin of a clock gate is split as the gate is.
  A cone that reaches only output ports is traced back to the registers that feed it.
  A cell with no output (an antenna diode) takes the cone of the net it sits on.
- Fill, decap and tap cells have no signal pins and go to window and control, as does any cell whose cones
  reach nothing.

The columns "by name" and "by rule" give how much of each unit was placed each way.
"""


def mw(value):
    return f"{value:.3f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def small(value):
    """A power in mW, in the unit that shows its first digits."""
    for scale, unit in ((1, "mW"), (1e3, "uW"), (1e6, "nW")):
        if abs(value) * scale >= 1:
            return f"{value * scale:.3f} {unit}"
    return f"{value * 1e9:.3f} pW"


def heading(text, mark):
    return [text, mark * len(text), ""]


def grade_title(run):
    clock, period = run.main_clock()
    return f"{run.name} ({clock} at {period:.2f} ns)"


def block_count(run, cell):
    return sum(1 for instance_cell, *_ in run.instances.values() if instance_cell == cell)


def cell_list(run, names):
    counts = defaultdict(int)
    for name in names:
        counts[run.instances[name][0]] += 1
    return ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()))


class Report:
    def __init__(self, tolerance):
        self.tolerance = tolerance
        self.group_lines = []
        self.unit_lines = []
        self.rows = []
        self.notes = []

    def record(self, run, table, row, column, value):
        self.rows.append((run.name, table, row, column, f"{value:.6f}" if isinstance(value, float) else value))

    def groups(self, run, sums, total, lane_sums):
        lines = heading(grade_title(run), "~")
        header = ["group", "instances", "dynamic (mW)", "leakage (mW)", "total (mW)", "share (%)"]
        rows = []
        for group in GROUPS:
            if group == "blocks" and not sums.count[group]:
                continue
            title = GROUP_TITLES[group]
            if group == "blocks":
                title += ", " + ", ".join(f"{block_count(run, cell)} x {cell} at {block.figures['power_mw']:.3f} mW"
                                          for cell, block in run.blocks.items())
            share = 100 * sums.total[group] / total
            rows.append([title, str(sums.count[group]), mw(sums.dynamic(group)), mw(sums.leakage[group]),
                         mw(sums.total[group]), f"{share:.1f}"])
            for column, value in (("instances", sums.count[group]), ("dynamic_mw", sums.dynamic(group)),
                                  ("leakage_mw", sums.leakage[group]), ("total_mw", sums.total[group]),
                                  ("share_pct", share)):
                self.record(run, "groups", group, column, value)
        dynamic = sum(sums.dynamic(group) for group in GROUPS)
        leakage = sum(sums.leakage[group] for group in GROUPS)
        count = sum(sums.count[group] for group in GROUPS)
        rows.append(["**Total**", str(count), mw(dynamic), mw(leakage), mw(total), "100.0"])
        for column, value in (("instances", count), ("dynamic_mw", dynamic), ("leakage_mw", leakage),
                              ("total_mw", total)):
            self.record(run, "groups", "total", column, value)
        lines += list_table(header, rows)

        notes = []
        if sums.count["physical logic"]:
            notes.append(f"Combinational logic holds {sums.count['physical logic']} fill, decap, tap and antenna "
                         f"cells with {mw(sums.total['physical logic'])} mW, "
                         f"{mw(sums.leakage['physical logic'])} mW of it leakage.")
        added = sorted(name for name, kind in run.kind.items() if kind == "clock" and name not in run.groups["clock"])
        if added:
            notes.append(f"The clock network holds {len(added)} cells outside the sign-off's clock group "
                         f"({cell_list(run, added)}) with {small(sums.total['added clock'])}.")
        lines += [" ".join(notes), ""] if notes else []
        lines += self.comparison(run, sums, total, len(added))
        if lane_sums:
            lines += self.opened(run, sums, total, lane_sums)
        self.group_lines += lines

    def comparison(self, run, sums, total, added):
        """The sign-off's own group figures, and what the groups here hold beyond them."""
        figures = run.figures
        moved = sums.total["added clock"]
        rows = (
            ("total", "power_mw", total, 0.0, "the groups above"),
            ("macros", "macro_power_mw", sums.total["memories"] + sums.total["blocks"], 0.0,
             "memories and hardened lanes"),
            ("registers", "sequential_power_mw", sums.total["registers"], 0.0, "the same instances"),
            ("clock network", "clock_power_mw", sums.total["clock"], moved,
             f"the same, and {added} cells on clock nets" if added else "the same instances"),
            ("combinational logic", "combinational_power_mw", sums.total["logic"], -moved,
             f"the same, less those {added} cells" if added else "the same instances"),
        )
        table = []
        for label, figure, value, explained, cause in rows:
            difference = value - figures[figure]
            if abs(difference - explained) > self.tolerance:
                cause += f", and {difference - explained:+.6f} mW that no rule here explains"
                self.notes.append(f"{run.name}: {figure} differs by {difference - explained:+.6f} mW unexplained")
            table.append([label, f"``{figure}``", mw(figures[figure]), mw(value), f"{difference * 1e3:+.3f}", cause])
            self.record(run, "signoff", figure, "signoff_mw", figures[figure])
            self.record(run, "signoff", figure, "breakdown_mw", value)
        header = ["group", "sign-off figure", "sign-off (mW)", "breakdown (mW)", "difference (uW)", "breakdown holds"]
        return ["Against the sign-off's figures:", ""] + list_table(header, table)

    def opened(self, run, sums, total, lane_sums):
        rows = []
        top = 0.0
        for group in GROUPS[1:]:
            lanes = sum(count * lane.total[group] for count, lane in lane_sums)
            chip = sums.total[group] + lanes
            top += sums.total[group]
            rows.append([GROUP_TITLES[group], mw(sums.total[group]), mw(lanes), mw(chip), f"{100 * chip / total:.1f}"])
            self.record(run, "chip", group, "top_mw", sums.total[group])
            self.record(run, "chip", group, "lanes_mw", lanes)
            self.record(run, "chip", group, "total_mw", chip)
        rows.append(["**Total**", mw(top), mw(total - top), mw(total), "100.0"])
        return ["With each lane opened into the groups of its own run:", ""] + list_table(
            ["group", "top (mW)", "lanes (mW)", "chip (mW)", "share (%)"], rows)

    def units(self, run, sums, order):
        lines = heading(grade_title(run), "~")
        header = ["unit", "memories (mW)", "registers (mW)", "clock (mW)", "logic (mW)", "total (mW)", "share (%)",
                  "by name (mW)", "by rule (mW)"]
        parts = ("memories", "registers", "clock", "logic")
        total = sum(sums[unit][kind] for unit in order for kind in parts)
        rows = []
        columns = defaultdict(float)
        for unit in order:
            values = sums[unit]
            unit_total = sum(values[kind] for kind in parts)
            rows.append([unit] + [mw(values[kind]) for kind in parts] +
                        [mw(unit_total), f"{100 * unit_total / total:.1f}", mw(values["named"]), mw(values["rule"])])
            for column in parts + ("named", "rule"):
                columns[column] += values[column]
                self.record(run, "units", unit, f"{column}_mw", values[column])
            self.record(run, "units", unit, "total_mw", unit_total)
            self.record(run, "units", unit, "share_pct", 100 * unit_total / total)
        rows.append(["**Total**"] + [mw(columns[kind]) for kind in parts] +
                    [mw(total), "100.0", mw(columns["named"]), mw(columns["rule"])])
        self.unit_lines += lines + list_table(header, rows)

    def write(self, path, csv_path, units):
        names = []
        for unit, patterns in units:
            names += [f"   * - {unit}", "     - " + ", ".join(f"``{pattern}``" for pattern in patterns)]
        text = INTRODUCTION.format(tolerance=self.tolerance) + "\n" + "\n".join(self.group_lines)
        if self.unit_lines:
            text += "\n" + UNITS_TEXT.format(names="\n".join(names)) + "\n" + "\n".join(self.unit_lines)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text.rstrip() + "\n")
        with open(csv_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("run", "table", "row", "column", "value"))
            writer.writerows(self.rows)


# MAIN
def pairs(items, what):
    result = {}
    for item in items:
        name, _, value = item.partition("=")
        if not name or not value:
            raise BreakdownError(f"{what} {item} is not NAME=PATH")
        result[name] = value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME=FOLDER of a sign-off run")
    parser.add_argument("--netlist", action="append", default=[], help="NAME=FILE, the run's final netlist")
    parser.add_argument("--liberty", action="append", required=True, help="the standard cells' Liberty file")
    parser.add_argument("--out", required=True, help="reStructuredText file; the CSV goes beside it")
    parser.add_argument("--tolerance-mw", type=float, default=0.001)
    args = parser.parse_args()

    start = time.time()
    out = Path(args.out)
    try:
        stdcells = {}
        for path in args.liberty:
            read_directions(path, stdcells)
        folders = pairs(args.run, "--run")
        netlists = pairs(args.netlist, "--netlist")
        runs = []
        for name, folder in folders.items():
            if name not in netlists:
                raise BreakdownError(f"no --netlist for {name}")
            runs.append(Run(name, folder))
        for run in runs:
            find_blocks(run, runs)

        # Both grades of a level share one layout, so its graph and units are worked out once.
        graphs = {}
        attributions = {}
        results = {}
        for run in runs:
            began = time.time()
            path = netlists[run.name]
            if path not in graphs:
                netlist = Netlist(path)
                graphs[path] = (netlist, Graph(netlist, {**stdcells, **run.macro_cells}))
            netlist, graph = graphs[path]
            classify(run, stdcells, graph, netlist)
            sums, table = group_sums(run)
            total = check_sums(run, sums, table, args.tolerance_mw)
            units = None
            if run.design in LANE_UNITS:
                cached = attributions.get(path)
                if cached is None or cached[0] != run.kind:
                    cached = (run.kind, *attribute_units(run, graph, LANE_UNITS[run.design]))
                    attributions[path] = cached
                units = unit_sums(run, cached[1], cached[2])
            results[run.name] = (sums, total, units)
            print(f"{NAME}: {run.name}: {total:.3f} mW in {len(run.instances)} instances, "
                  f"{time.time() - began:.1f} s")

        report = Report(args.tolerance_mw)
        for run in runs:
            sums, total, units = results[run.name]
            lane_sums = [(block_count(run, cell), results[block.name][0]) for cell, block in run.blocks.items()]
            report.groups(run, sums, total, lane_sums)
            if units is not None:
                report.units(run, units, [unit for unit, _ in LANE_UNITS[run.design]])
        shown = next((LANE_UNITS[run.design] for run in runs if run.design in LANE_UNITS), ())
        report.write(out, out.with_suffix(".csv"), shown)
    except BreakdownError as error:
        print(f"{NAME}: FAIL, {error}")
        return 1
    for note in report.notes:
        print(f"{NAME}: note, {note}")
    counted = "1 run adds" if len(runs) == 1 else f"{len(runs)} runs add"
    print(f"{NAME}: PASS, {counted} up to the sign-off's totals within {args.tolerance_mw} mW, "
          f"{out} and {out.with_suffix('.csv')} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
