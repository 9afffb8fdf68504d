#!/usr/bin/env python3
import argparse
import re
import sys
from itertools import product

NAME = "check_reset_domains"
HANDLINGS = ("synchronizer", "sampling flop", "held data")
COLUMNS = ("reset", "from", "to", "handling", "reason")


class CheckError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read the {what} {path}: {error.strerror if isinstance(error, OSError) else error}")


# LIBERTY GROUPS
LIB_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text, path):
    tokens = []
    for match in LIB_TOKEN.finditer(text):
        quoted, punct, word = match.groups()
        if quoted is not None:
            tokens.append(("s", quoted.replace("\\\n", "")))
        elif punct is not None:
            tokens.append(("p", punct))
        elif word is not None:
            tokens.append(("w", word))
    position = 0
    root = Group("root", [])
    stack = [root]
    count = len(tokens)
    while position < count:
        kind, value = tokens[position]
        if kind == "p" and value == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"unbalanced braces in {path}")
            position += 1
            continue
        if kind == "p" and value == ";":
            position += 1
            continue
        if kind == "p":
            raise CheckError(f"unexpected '{value}' in {path} at token {position}")
        name = value
        position += 1
        if position >= count:
            break
        kind, value = tokens[position]
        if value == ":" and kind == "p":
            # A simple attribute holds one word or string, and some files leave out its semicolon.
            if position + 1 >= count or tokens[position + 1][0] == "p":
                raise CheckError(f"attribute {name} without a value in {path}")
            stack[-1].attrs[name] = tokens[position + 1][1]
            position += 2
        elif value == "(" and kind == "p":
            position += 1
            args = []
            while position < count and tokens[position] != ("p", ")"):
                if tokens[position] != ("p", ","):
                    args.append(tokens[position][1])
                position += 1
            position += 1
            if position < count and tokens[position] == ("p", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(name, args)
        else:
            raise CheckError(f"cannot parse '{name} {value}' in {path}")
    if len(stack) != 1:
        raise CheckError(f"unbalanced braces in {path}")
    return root


# BOOLEAN FUNCTIONS
EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


class Expr:
    def __init__(self, text):
        self.text = text
        self.names = []
        tokens = []
        position = 0
        stripped = text.strip()
        while position < len(stripped):
            match = EXPR_TOKEN.match(stripped, position)
            if not match:
                raise CheckError(f"cannot parse the function '{text}'")
            tokens.append(match.group(1))
            position = match.end()
            while position < len(stripped) and stripped[position] == " ":
                position += 1
        self.tokens = tokens
        self.position = 0
        code = self.parse_or()
        if self.position != len(tokens):
            raise CheckError(f"cannot parse the function '{text}'")
        arguments = ", ".join(f"v{index}" for index in range(len(self.names)))
        self.evaluate = eval(f"lambda {arguments}: ({code}) & 1")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        parts = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.position += 1
            parts.append(self.parse_xor())
        return "(" + " | ".join(parts) + ")"

    def parse_xor(self):
        parts = [self.parse_and()]
        while self.peek() == "^":
            self.position += 1
            parts.append(self.parse_and())
        return "(" + " ^ ".join(parts) + ")"

    def parse_and(self):
        parts = [self.parse_unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in (")", "+", "|", "^"):
                break
            parts.append(self.parse_unary())
        return "(" + " & ".join(parts) + ")"

    def parse_unary(self):
        token = self.peek()
        if token == "!":
            self.position += 1
            code = f"(1 ^ {self.parse_unary()})"
        elif token == "(":
            self.position += 1
            code = self.parse_or()
            if self.peek() != ")":
                raise CheckError(f"unbalanced parenthesis in '{self.text}'")
            self.position += 1
        elif token in ("0", "1"):
            self.position += 1
            code = token
        elif token and re.match(r"[A-Za-z_]", token):
            self.position += 1
            if token not in self.names:
                self.names.append(token)
            code = f"v{self.names.index(token)}"
        else:
            raise CheckError(f"cannot parse the function '{self.text}'")
        while self.peek() == "'":
            self.position += 1
            code = f"(1 ^ {code})"
        return code

    def sensitivity(self, constants):
        # Constant value (or None) and the variables that can still change the result.
        free = [index for index, name in enumerate(self.names) if name not in constants]
        values = [constants.get(name, 0) for name in self.names]
        results = {}
        for bits in product((0, 1), repeat=len(free)):
            for index, bit in zip(free, bits):
                values[index] = bit
            results[bits] = self.evaluate(*values)
        outcomes = set(results.values())
        constant = outcomes.pop() if len(outcomes) == 1 else None
        sensitive = set()
        for slot, index in enumerate(free):
            for bits, result in results.items():
                if bits[slot] == 0:
                    flipped = bits[:slot] + (1,) + bits[slot + 1:]
                    if results[flipped] != result:
                        sensitive.add(self.names[index])
                        break
        return constant, sensitive


# CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.buses = {}
        self.clear = []
        self.preset = []
        self.true_outputs = []
        self.clocks = set()
        self.data = None
        self.gate_enable = self.gate_clock = self.gate_out = None
        self.cache = {}

    def is_sequential(self):
        return self.kind in ("flop", "latch")

    def evaluate(self, constants):
        key = tuple(sorted(constants.items()))
        if key not in self.cache:
            outputs = {}
            for pin, expr in self.functions.items():
                outputs[pin] = expr.sensitivity(constants)
            data = self.data.sensitivity(constants)[1] if self.data else set()
            self.cache[key] = (outputs, data)
        return self.cache[key]


def bus_bits(group, types):
    name = group.args[0]
    bus_type = types.get(group.attrs.get("bus_type", ""))
    if not bus_type:
        raise CheckError(f"bus {name} has no known bus_type")
    low, high = sorted((int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"])))
    first = int(bus_type.attrs["bit_from"])
    step = -1 if first == high else 1
    return [f"{name}[{bit}]" for bit in range(first, int(bus_type.attrs["bit_to"]) + step, step)]


def read_liberty(path, cells):
    root = parse_liberty(read_text(path, "Liberty file"), path)
    libraries = root.find("library")
    if not libraries:
        raise CheckError(f"{path} holds no library group")
    library = libraries[0]
    types = {group.args[0]: group for group in library.find("type") if group.args}
    for group in library.find("cell"):
        cell = Cell(group.args[0])
        pins = []
        for pin in group.find("pin"):
            pins.append((pin.args[0], pin))
        for bus in group.find("bus"):
            bits = bus_bits(bus, types)
            cell.buses[bus.args[0]] = bits
            for bit in bits:
                pins.append((bit, bus))
        for pin_name, pin in pins:
            direction = pin.attrs.get("direction", "").strip('"')
            if direction == "input":
                cell.inputs.append(pin_name)
            elif direction == "output":
                cell.outputs.append(pin_name)
            elif direction == "inout":
                cell.kind = "unknown"
            if pin.attrs.get("clock", "").strip('"') == "true":
                cell.clocks.add(pin_name)
            for flag, slot in (("clock_gate_enable_pin", "gate_enable"), ("clock_gate_clock_pin", "gate_clock"),
                               ("clock_gate_out_pin", "gate_out")):
                if pin.attrs.get(flag, "").strip('"') == "true":
                    setattr(cell, slot, pin_name)
            if "function" in pin.attrs:
                cell.functions[pin_name] = Expr(pin.attrs["function"])
        flops = group.find("ff") + group.find("latch")
        if flops:
            state = flops[0]
            cell.kind = "flop" if state.kind == "ff" else "latch"
            state_names = set(state.args)
            cell.state_outputs = [pin for pin, expr in cell.functions.items() if set(expr.names) <= state_names]
            cell.true_outputs = [pin for pin in cell.state_outputs
                                 if cell.functions[pin].text.strip().strip('"') == state.args[0]]
            for pin in cell.state_outputs:
                del cell.functions[pin]
            for attr in ("clear", "preset"):
                if attr in state.attrs:
                    cell.clear.extend(Expr(state.attrs[attr]).names)
            if "preset" in state.attrs:
                cell.preset.extend(Expr(state.attrs["preset"]).names)
            clock = state.attrs.get("clocked_on") or state.attrs.get("enable")
            if clock:
                cell.clocks.update(Expr(clock).names)
            data = state.attrs.get("next_state") or state.attrs.get("data_in")
            cell.data = Expr(data) if data else None
        elif "clock_gating_integrated_cell" in group.attrs:
            cell.kind = "gate"
            if not (cell.gate_enable and cell.gate_clock and cell.gate_out):
                raise CheckError(f"clock gate {cell.name} in {path} lacks an enable, clock or output pin")
        elif group.find("memory"):
            cell.kind = "memory"
        elif any(pin not in cell.functions for pin in cell.outputs):
            cell.kind = "unknown"
        elif not cell.outputs:
            cell.kind = "sink"
        cells[cell.name] = cell


# NETLIST
NET_TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")
CONSTANT_NET = {"0": "1'b0", "1": "1'b1"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokenize_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, constant, word, number, other in NET_TOKEN.findall(text):
        if escaped:
            tokens.append(("n", escaped))
        elif constant:
            tokens.append(("c", constant))
        elif word:
            tokens.append(("n", word))
        elif number:
            tokens.append(("d", number))
        else:
            tokens.append(("p", other))
    return tokens


def read_netlist(path):
    tokens = tokenize_verilog(read_text(path, "netlist"))
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def fail(message):
        raise CheckError(f"{path}: {message} near token {position}")

    def expect(value):
        nonlocal position
        if position >= count or tokens[position][1] != value:
            fail(f"expected '{value}'")
        position += 1

    def read_range():
        nonlocal position
        expect("[")
        high = int(tokens[position][1])
        position += 1
        low = high
        if tokens[position][1] == ":":
            low = int(tokens[position + 1][1])
            position += 2
        expect("]")
        return high, low

    def bits_of(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def read_expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{" and kind == "p":
            position += 1
            bits = []
            while tokens[position][1] != "}":
                bits.extend(read_expression())
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return bits
        if kind == "c":
            position += 1
            width, digits = value.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), radix)
            return [CONSTANT_NET[str((number >> bit) & 1)] for bit in reversed(range(int(width)))]
        if kind != "n":
            fail(f"unexpected '{value}' in a connection")
        position += 1
        if position < count and tokens[position][1] == "[":
            high, low = read_range()
            if high == low and value in netlist.widths:
                return [f"{value}[{high}]"]
            return bits_of(value, high, low) if high != low else [f"{value}[{high}]"]
        if value in netlist.widths:
            return bits_of(value, *netlist.widths[value])
        return [value]

    while position < count:
        kind, value = tokens[position]
        if value == "module":
            netlist.module = tokens[position + 1][1]
            position += 2
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value == "endmodule":
            position += 1
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position][1] == "[":
                width = read_range()
            while True:
                name = tokens[position][1]
                position += 1
                if width:
                    netlist.widths[name] = width
                if value != "wire":
                    netlist.ports[name] = value
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif value == "assign":
            position += 1
            left = read_expression()
            expect("=")
            right = read_expression()
            expect(";")
            if len(left) != len(right):
                fail("assign with unequal widths")
            netlist.assigns.extend(zip(left, right))
        elif kind == "n":
            cell = value
            instance = tokens[position + 1][1]
            position += 2
            expect("(")
            pins = []
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                bits = read_expression() if tokens[position][1] != ")" else []
                expect(")")
                pins.append((pin, bits))
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            expect(";")
            netlist.instances.append((cell, instance, pins))
        else:
            fail(f"unexpected '{value}'")
    if not netlist.module:
        raise CheckError(f"{path} holds no module")
    return netlist


def read_block_ports(path):
    text = read_text(path, "block netlist")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if high:
                step = -1 if int(high) >= int(low) else 1
                ports[name] = (direction, [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)])
            else:
                ports[name] = (direction, [name])
    if not ports:
        raise CheckError(f"{path} declares no ports")
    return ports


# CIRCUIT GRAPH
class Instance:
    __slots__ = ("name", "cell", "block", "pins", "kind")

    def __init__(self, name, cell, block, pins, kind):
        self.name = name
        self.cell = cell
        self.block = block
        self.pins = pins
        self.kind = kind


class Circuit:
    def __init__(self, netlist, cells, blocks, constants, block_reset, block_clock):
        self.module = netlist.module
        self.block_reset = block_reset
        self.block_clock = block_clock
        parent = {}

        def find(name):
            root = name
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(name, name) != root:
                parent[name], name = root, parent[name]
            return root

        for left, right in netlist.assigns:
            left_root, right_root = find(left), find(right)
            if left_root == right_root:
                continue
            if left_root in CONSTANT_NET.values():
                parent[right_root] = left_root
            else:
                parent[left_root] = right_root
        self.find = find
        self.instances = []
        self.driver = {}
        self.loads = {}
        self.unknown = []
        for cell_name, name, pins in netlist.instances:
            cell = cells.get(cell_name)
            block = blocks.get(cell_name)
            if cell is None and block is None:
                self.unknown.append((cell_name, name))
                continue
            if cell is not None and cell.kind == "unknown":
                self.unknown.append((cell_name, name))
                continue
            mapped = {}
            for pin, bits in pins:
                if not bits:
                    continue
                if block is not None:
                    if pin not in block.ports:
                        raise CheckError(f"{name} connects {pin}, which {cell_name} does not have")
                    names = block.ports[pin][1]
                elif pin in cell.buses:
                    names = cell.buses[pin]
                else:
                    names = [pin]
                if len(names) != len(bits):
                    raise CheckError(f"{name} connects {len(bits)} bits to {cell_name} pin {pin} of {len(names)}")
                for pin_bit, net in zip(names, bits):
                    mapped[pin_bit] = find(net)
            kind = "block" if block is not None else cell.kind
            instance = Instance(name, cell, block, mapped, kind)
            index = len(self.instances)
            self.instances.append(instance)
            for pin, net in mapped.items():
                if self.is_output(instance, pin):
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.ports = netlist.ports
        self.port_nets = {}
        for name, direction in netlist.ports.items():
            width = netlist.widths.get(name)
            bits = [name] if not width else [f"{name}[{bit}]" for bit in
                                             range(width[0], width[1] + (-1 if width[0] >= width[1] else 1),
                                                   -1 if width[0] >= width[1] else 1)]
            for bit in bits:
                net = find(bit)
                self.port_nets[bit] = net
                if direction == "input":
                    self.driver.setdefault(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        self.propagate_constants(constants)
        self.sensitize()

    def is_output(self, instance, pin):
        if instance.block is not None:
            return instance.block.ports[pin.split("[")[0]][0] == "output"
        return pin in instance.cell.outputs

    # CONSTANTS
    def propagate_constants(self, constants):
        self.constant = {CONSTANT_NET["0"]: 0, CONSTANT_NET["1"]: 1}
        for name, value in constants.items():
            if name not in self.port_nets:
                raise CheckError(f"the constant {name} is no port of {self.module}")
            self.constant[self.port_nets[name]] = value
        pending = list(self.constant)
        for index, instance in enumerate(self.instances):
            if instance.kind in ("comb",) and not instance.cell.inputs:
                pending.extend(self.evaluate_instance(index))
        while pending:
            net = pending.pop()
            for index, _ in self.loads.get(net, []):
                if index != "port" and self.instances[index].kind == "comb":
                    pending.extend(self.evaluate_instance(index))

    def pin_constants(self, instance):
        return {pin: self.constant[net] for pin, net in instance.pins.items()
                if net in self.constant and pin in instance.cell.inputs}

    def evaluate_instance(self, index):
        instance = self.instances[index]
        outputs, _ = instance.cell.evaluate(self.pin_constants(instance))
        changed = []
        for pin, (value, _) in outputs.items():
            net = instance.pins.get(pin)
            if net is not None and value is not None and net not in self.constant:
                self.constant[net] = value
                changed.append(net)
        return changed

    # SENSITIZED EDGES
    def sensitize(self):
        self.forward = {}
        self.backward = {}
        self.data_pins = {}
        for index, instance in enumerate(self.instances):
            if instance.kind == "block":
                continue
            cell = instance.cell
            outputs, data = cell.evaluate(self.pin_constants(instance))
            if instance.kind == "comb":
                for pin, (value, sensitive) in outputs.items():
                    out = instance.pins.get(pin)
                    if out is None or value is not None:
                        continue
                    for source in sensitive:
                        net = instance.pins.get(source)
                        if net is not None and net not in self.constant:
                            self.forward.setdefault(net, []).append(out)
                            self.backward.setdefault(out, []).append(net)
            elif instance.kind in ("flop", "latch"):
                self.data_pins[index] = sorted(data)

    # CLOCKS
    def clock_of(self, index):
        instance = self.instances[index]
        if instance.kind == "block":
            pin = self.block_clock
        elif instance.kind in ("flop", "latch", "memory"):
            pins = sorted(pin for pin in instance.cell.clocks if pin in instance.pins)
            if not pins:
                return ("none", ())
            pin = pins[0]
        else:
            return ("none", ())
        net = instance.pins.get(pin)
        gates = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            source = self.instances[driver[0]]
            if source.kind == "gate":
                gates.append(driver[0])
                net = source.pins.get(source.cell.gate_clock)
            elif source.kind == "comb" and len(self.backward.get(net, [])) == 1:
                net = self.backward[net][0]
            else:
                break
        return (net, tuple(gates))


# NAMES
def register_name(name):
    name = name.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def name_forms(name):
    bit = name.split("$")[0]
    return {bit, re.sub(r"\[\d+\]$", "", bit), re.sub(r"(\[\d+\])+$", "", bit)}


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


# SPECIFICATION TABLE
def read_table(path, title):
    lines = read_text(path, "specification").splitlines()
    start = None
    for number, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"([=\-^~\"'`#*+])\1+", lines[number + 1].strip() or "x"):
            start = number + 2
            break
    if start is None:
        raise CheckError(f"{path} has no subsection \"{title}\"")
    table = None
    for number in range(start, len(lines)):
        if number + 1 < len(lines) and lines[number].strip() and \
                re.fullmatch(r"([=\-^~\"'`#*+])\1+", lines[number + 1].strip()) and \
                len(lines[number + 1].strip()) >= len(lines[number].strip()):
            break
        if lines[number].strip().startswith(".. list-table::"):
            table = number
            break
    if table is None:
        raise CheckError(f"the subsection \"{title}\" of {path} holds no list-table")
    rows = []
    cell = None
    indent = None
    for number in range(table + 1, len(lines)):
        line = lines[number]
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith(":") and not rows:
            continue
        current = len(line) - len(line.lstrip())
        if indent is None:
            indent = current
        if current < indent:
            break
        if stripped.startswith("* - "):
            rows.append((number + 1, [stripped[4:]]))
        elif stripped.startswith("- ") and rows:
            rows[-1][1].append(stripped[2:])
        elif rows:
            rows[-1][1][-1] += " " + stripped
        else:
            raise CheckError(f"{path}:{number + 1}: cannot read the table line '{stripped}'")
    if not rows:
        raise CheckError(f"the list-table under \"{title}\" in {path} is empty")
    header = [text.strip().strip("`").lower() for text in rows[0][1]]
    if tuple(header) != COLUMNS:
        raise CheckError(f"the table under \"{title}\" has the columns {', '.join(header)}, "
                         f"expected {', '.join(COLUMNS)}")
    entries = []
    for line, texts in rows[1:]:
        if len(texts) != len(COLUMNS):
            raise CheckError(f"{path}:{line}: a row of {len(texts)} cells, expected {len(COLUMNS)}")
        values = dict(zip(COLUMNS, texts))
        resets = re.findall(r"``([^`]+)``", values["reset"])
        sources = re.findall(r"``([^`]+)``", values["from"])
        targets = re.findall(r"``([^`]+)``", values["to"])
        handling = " ".join(values["handling"].lower().split()).rstrip(".")
        if len(resets) != 1 or not sources or not targets:
            raise CheckError(f"{path}:{line}: a row needs one reset and names in double backquotes "
                             f"under from and to")
        if handling not in HANDLINGS:
            raise CheckError(f"{path}:{line}: the handling '{values['handling']}' is none of {', '.join(HANDLINGS)}")
        if not values["reason"].strip():
            raise CheckError(f"{path}:{line}: a row without a reason")
        entries.append({"line": line, "reset": resets[0], "from": sources, "to": targets,
                        "handling": handling, "patterns": ([pattern(text) for text in sources],
                                                           [pattern(text) for text in targets]),
                        "crossings": []})
    return entries


def matches(patterns, name):
    forms = name_forms(name)
    return any(expression.match(form) for expression in patterns for form in forms)


# RESET DOMAINS
class Domains:
    def __init__(self, circuit):
        self.circuit = circuit
        self.clear_loads = {}
        self.block_resets = {}
        for index, instance in enumerate(circuit.instances):
            if instance.kind in ("flop", "latch"):
                for pin in instance.cell.clear:
                    net = instance.pins.get(pin)
                    if net is not None and net not in circuit.constant:
                        self.clear_loads.setdefault(net, []).append(index)
            elif instance.kind == "block":
                net = instance.pins.get(circuit.block_reset)
                if net is not None and net not in circuit.constant:
                    self.clear_loads.setdefault(net, []).append(index)
        self.outputs = {}
        for index, instance in enumerate(circuit.instances):
            if instance.kind in ("flop", "latch"):
                self.outputs[index] = [instance.pins[pin] for pin in instance.cell.state_outputs if pin in instance.pins]
            elif instance.kind == "block":
                self.outputs[index] = [net for pin, net in instance.pins.items()
                                       if instance.block.ports[pin.split("[")[0]][0] == "output"]

    def cone(self, port):
        circuit = self.circuit
        start = circuit.port_nets[port]
        reached = {start}
        cleared = set()
        stack = [start]
        while stack:
            net = stack.pop()
            following = list(circuit.forward.get(net, []))
            for index in self.clear_loads.get(net, []):
                if index not in cleared:
                    cleared.add(index)
                    following.extend(self.outputs[index])
            for item in following:
                if item not in reached and item not in circuit.constant:
                    reached.add(item)
                    stack.append(item)
        return reached, cleared


class Check:
    def __init__(self, circuit, entries, resets):
        self.circuit = circuit
        self.entries = entries
        self.resets = resets
        self.domains = Domains(circuit)
        self.clocks = {}
        self.gated = {}
        for index, instance in enumerate(circuit.instances):
            if instance.kind in ("flop", "latch", "memory", "block"):
                clock = circuit.clock_of(index)
                self.clocks[index] = clock
                for gate in clock[1]:
                    self.gated.setdefault(gate, []).append(index)
        self.failures = {"unlisted": 0, "not held": 0, "unmatched": 0}
        self.lines = []

    def label(self, index, pin=None):
        instance = self.circuit.instances[index]
        if instance.kind == "block" or instance.kind == "memory":
            return f"{instance.name}.{pin}" if pin else instance.name
        return instance.name.split("$")[0]

    def run(self):
        circuit = self.circuit
        crossings = {}
        self.reach = {}
        self.cleared = {}
        for reset in self.resets:
            if reset not in circuit.port_nets:
                raise CheckError(f"{reset} is no port of {circuit.module}")
            reached, cleared = self.domains.cone(reset)
            self.cleared[reset] = cleared
            blocks = sum(1 for index in cleared if circuit.instances[index].kind == "block")
            self.lines.append(f"{reset}: {len(cleared) - blocks} flops and {blocks} blocks cleared")
            origins_memo = {}
            destinations = []
            memories = []
            for net in reached:
                for index, pin in circuit.loads.get(net, []):
                    if index == "port" or index in cleared:
                        continue
                    instance = circuit.instances[index]
                    if instance.kind in ("flop", "latch") and pin in circuit.data_pins[index]:
                        destinations.append((net, index, None, "data"))
                    elif instance.kind == "gate" and pin == instance.cell.gate_enable:
                        for target in self.gated.get(index, []):
                            if target not in cleared:
                                destinations.append((net, target, None, f"enable through {instance.name}"))
                    elif instance.kind == "block" and pin != circuit.block_clock:
                        destinations.append((net, index, pin, "data"))
                    elif instance.kind == "memory" and pin not in instance.cell.clocks:
                        memories.append((net, index, pin))
            reach = {}
            for net, index, pin, kind in destinations:
                for origin in self.origins(net, reached, cleared, origins_memo):
                    source_name = self.origin_label(origin)
                    target_name = self.label(index, pin)
                    key = (reset, register_name(source_name), register_name(target_name))
                    crossing = crossings.setdefault(key, {"sources": set(), "targets": set(), "kinds": set(),
                                                          "target_indices": set()})
                    crossing["sources"].add(origin)
                    crossing["targets"].add(target_name)
                    crossing["target_indices"].add(index)
                    crossing["kinds"].add(kind)
                    reach.setdefault(origin, set()).add(index)
            self.reach[reset] = reach
            self.note_memories(reset, memories, reached, cleared, origins_memo)
        return crossings

    def note_memories(self, reset, memories, reached, cleared, memo):
        # Memories are no flops, so their inputs are named but not judged.
        if not memories:
            return
        macros = sorted({self.circuit.instances[index].name for _, index, _ in memories})
        pins = sorted({re.sub(r"\[\d+\]$", "", pin) for _, _, pin in memories})
        sources = set()
        for net, _, _ in memories:
            sources |= {register_name(self.origin_label(origin)) for origin in self.origins(net, reached, cleared, memo)}
        self.lines.append(f"note {reset} reaches {', '.join(pins)} of {len(macros)} memories from "
                          f"{', '.join(sorted(sources))}, not judged")

    def origins(self, net, reached, cleared, memo):
        # Cleared flops, cleared blocks and ports that reach a net through sensitized logic.
        circuit = self.circuit
        visiting = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = circuit.driver.get(current)
            if driver is not None and driver[0] == "port":
                memo[current] = frozenset([("port", driver[1])])
                continue
            if driver is not None and driver[0] in cleared:
                memo[current] = frozenset([driver])
                continue
            sources = [source for source in circuit.backward.get(current, []) if source in reached]
            pending = [source for source in sources if source not in memo]
            if pending:
                if current in visiting:
                    raise CheckError(f"a combinational loop through the net {current}")
                visiting.add(current)
                stack.extend(pending)
                continue
            result = set()
            for source in sources:
                result |= memo[source]
            memo[current] = frozenset(result)
        return memo[net]

    def origin_label(self, origin):
        index, pin = origin
        if index == "port":
            return pin
        return self.label(index, pin)

    # HANDLING
    def next_flops(self, index):
        # Loads of a flop's outputs through buffers, inverters and delay cells.
        circuit = self.circuit
        loads = set()
        stack = list(self.domains.outputs.get(index, []))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in circuit.loads.get(net, []):
                if load == "port":
                    loads.add(("port", pin))
                    continue
                instance = circuit.instances[load]
                if instance.kind == "sink":
                    continue
                if instance.kind == "comb":
                    outs = [out for out in circuit.forward.get(net, []) if circuit.driver.get(out, (None,))[0] == load]
                    if not outs:
                        continue
                    if len(instance.cell.inputs) == 1:
                        stack.extend(outs)
                    else:
                        loads.add(("logic", load))
                elif instance.kind in ("flop", "latch"):
                    if pin in circuit.data_pins[load]:
                        loads.add(("flop", load))
                    elif pin in instance.cell.clear or pin in instance.cell.clocks:
                        loads.add(("other", load))
                else:
                    loads.add(("other", load))
        return loads

    def first_stage(self, index):
        instance = self.circuit.instances[index]
        if instance.kind not in ("flop", "latch"):
            return f"{self.label(index)} is no flop"
        loads = self.next_flops(index)
        flops = [load for kind, load in loads if kind == "flop"]
        if len(loads) != 1 or len(flops) != 1:
            names = ", ".join(shorten(sorted({self.describe(load) for load in loads}), 3)) or "nothing"
            return f"{register_name(instance.name)} feeds {names}, not one next flop"
        if self.clocks[flops[0]][0] != self.clocks[index][0]:
            return f"{register_name(instance.name)} and {register_name(self.label(flops[0]))} have other clocks"
        return None

    def describe(self, load):
        kind, index = load
        if kind == "port":
            return f"port {index}"
        name = register_name(self.label(index))
        return "logic" if kind == "logic" else name

    def sync_outputs(self):
        if not hasattr(self, "_sync_outputs"):
            outputs = set()
            for index, instance in enumerate(self.circuit.instances):
                if instance.kind == "flop" and self.first_stage(index) is None:
                    flops = [load for kind, load in self.next_flops(index) if kind == "flop"]
                    outputs.update(flops)
            self._sync_outputs = outputs
        return self._sync_outputs

    def input_flops(self, net):
        circuit = self.circuit
        flops = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = circuit.driver.get(current)
            if driver is None:
                continue
            if driver[0] == "port":
                flops.add(("port", driver[1]))
            elif circuit.instances[driver[0]].kind == "comb":
                stack.extend(circuit.backward.get(current, []))
            else:
                flops.add(driver[0])
        return flops

    def closing_flop(self, gate, reset, root):
        # A gate whose enable is the true output of one flop of the same clock, which the same assertion
        # clears, is closed by that reset and can never be opened by it.
        circuit = self.circuit
        net = circuit.instances[gate].pins.get(circuit.instances[gate].cell.gate_enable)
        while net is not None:
            driver = circuit.driver.get(net)
            if driver is None or driver[0] == "port":
                return None
            index, pin = driver
            instance = circuit.instances[index]
            if instance.kind == "comb":
                inputs = [name for name in instance.cell.inputs if name in instance.pins]
                function = instance.cell.functions.get(pin)
                if len(inputs) != 1 or function is None or function.text.strip().strip('"') != inputs[0]:
                    return None
                net = instance.pins[inputs[0]]
                continue
            if instance.kind != "flop" or pin not in instance.cell.true_outputs or instance.cell.preset:
                return None
            if index not in self.cleared[reset] or self.clocks.get(index, (None,))[0] != root:
                return None
            return index
        return None

    def held(self, crossing, listed_targets, reset):
        circuit = self.circuit
        enables = self.sync_outputs() | listed_targets
        checked = 0
        problems = []
        sources = set()
        for index in sorted(crossing["target_indices"]):
            instance = circuit.instances[index]
            if instance.kind not in ("flop", "latch"):
                problems.append(f"{self.label(index)} is no flop")
                continue
            root, gates = self.clocks[index]
            cones = [self.input_flops(circuit.instances[gate].pins.get(circuit.instances[gate].cell.gate_enable))
                     for gate in gates]
            data_cone = set()
            for pin in circuit.data_pins[index]:
                if pin in instance.pins:
                    data_cone |= self.input_flops(instance.pins[pin])
            if index in data_cone:
                cones.append(data_cone - {index})
            if not cones:
                problems.append(f"{register_name(instance.name)} loads on every clock")
                continue
            found = {flop for cone in cones for flop in cone
                     if flop in enables and self.clocks.get(flop, (None,))[0] == root}
            found |= {flop for flop in (self.closing_flop(gate, reset, root) for gate in gates) if flop is not None}
            if not found:
                problems.append(f"the enable of {register_name(instance.name)} comes from no synchronizer, "
                                f"listed crossing or flop that the reset clears to closed, of its clock")
                continue
            sources |= {register_name(self.label(flop)) for flop in found}
            checked += 1
        return checked, sources, problems

    def verdict(self, key, crossing, entry, listed_targets):
        reset = key[0]
        handling = entry["handling"]
        if handling == "synchronizer":
            problems = [problem for problem in (self.first_stage(index) for index in
                                                sorted(crossing["target_indices"])) if problem]
            return problems, "first stage of a two-flop synchronizer"
        if handling == "sampling flop":
            counts = {}
            for origin in crossing["sources"]:
                reached = self.reach[reset][origin]
                if len(reached) != 1:
                    names = tuple(sorted({register_name(self.label(index)) for index in reached}))
                    counts.setdefault((register_name(self.origin_label(origin)), len(reached), names), 0)
                    counts[(register_name(self.origin_label(origin)), len(reached), names)] += 1
            problems = [f"{source} ({plural(bits, 'bit')}) reaches {count} flops ({', '.join(names)})"
                        if bits > 1 else f"{source} reaches {count} flops ({', '.join(names)})"
                        for (source, count, names), bits in sorted(counts.items())]
            return problems, "reaches one flop"
        checked, enables, problems = self.held(crossing, listed_targets, reset)
        return problems, (f"taken on its reason: {plural(checked, 'flop')} {'loads' if checked == 1 else 'load'} only through an enable "
                          f"from {', '.join(sorted(enables))}; that the data stays stable while the enable "
                          f"crosses is not checked")

    def judge(self, crossings):
        applicable = [entry for entry in self.entries if entry["reset"] in self.resets]
        results = []
        for key in sorted(crossings):
            reset, source, target = key
            crossing = crossings[key]
            entry = next((entry for entry in applicable if entry["reset"] == reset and
                          matches(entry["patterns"][0], source) and matches(entry["patterns"][1], target)), None)
            if entry:
                entry["crossings"].append(key)
            results.append((key, crossing, entry))
        # Held data may take its enable from a listed crossing, so those are judged first.
        verdicts = {}
        listed_targets = set()
        for key, crossing, entry in results:
            if entry and entry["handling"] != "held data":
                verdicts[key] = self.verdict(key, crossing, entry, listed_targets)
                if not verdicts[key][0]:
                    listed_targets |= crossing["target_indices"]
        for key, crossing, entry in results:
            if entry and entry["handling"] == "held data":
                verdicts[key] = self.verdict(key, crossing, entry, listed_targets)
        for key, crossing, entry in results:
            reset, source, target = key
            bits = len(crossing["sources"])
            flops = len(crossing["target_indices"])
            text = f"crossing {reset} {source} -> {target} ({plural(bits, 'bit')} into {plural(flops, 'flop')}"
            text += f", {'; '.join(sorted(kind for kind in crossing['kinds'] if kind != 'data'))})" \
                if crossing["kinds"] != {"data"} else ")"
            if entry is None:
                self.failures["unlisted"] += 1
                self.lines.append(f"{text}: unlisted")
                continue
            problems, verdict = verdicts[key]
            where = f"{entry['handling']} (row at line {entry['line']})"
            if problems:
                self.failures["not held"] += 1
                self.lines.append(f"{text}: {where} does not hold: {'; '.join(shorten(problems))}")
            else:
                self.lines.append(f"{text}: {where}, {verdict}")
        for entry in applicable:
            if not entry["crossings"]:
                self.failures["unmatched"] += 1
                self.lines.append(f"row at line {entry['line']} ({entry['reset']}, {' '.join(entry['from'])} to "
                                  f"{' '.join(entry['to'])}, {entry['handling']}): matches no crossing")
        return results


def shorten(items, limit=4):
    unique = list(dict.fromkeys(items))
    if len(unique) <= limit:
        return unique
    return unique[:limit] + [f"and {len(unique) - limit} more"]


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def summary(failures, count):
    parts = []
    if failures["unlisted"]:
        parts.append(f"{plural(failures['unlisted'], 'crossing')} unlisted")
    if failures["not held"]:
        parts.append(f"{plural(failures['not held'], 'crossing')} without the handling of their row")
    if failures["unmatched"]:
        parts.append(f"{plural(failures['unmatched'], 'row')} matching nothing")
    if parts:
        return f"{NAME}: FAIL, " + ", ".join(parts)
    return f"{NAME}: PASS, {plural(count, 'crossing')}, each listed and handled"


class Block:
    def __init__(self, ports):
        self.ports = ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--title", default="Reset-domain crossings")
    parser.add_argument("--reset", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--block", action="append", default=[], help="CELL=NETLIST of a hardened block")
    parser.add_argument("--block-reset", default="rst_n")
    parser.add_argument("--block-clock", default="clk")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        blocks = {}
        for item in args.block:
            cell, _, path = item.partition("=")
            ports = read_block_ports(path)
            for pin in (args.block_reset, args.block_clock):
                if pin not in ports or ports[pin][0] != "input":
                    raise CheckError(f"{path} has no input {pin}")
            blocks[cell] = Block(ports)
        constants = {}
        for item in args.constant:
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"the constant {item} is neither 0 nor 1")
            constants[name] = int(value)
        entries = read_table(args.spec, args.title)
        netlist = read_netlist(args.netlist)

        circuit = Circuit(netlist, cells, blocks, constants, args.block_reset, args.block_clock)
        if circuit.unknown:
            names = sorted({cell for cell, _ in circuit.unknown})
            count = len(circuit.unknown)
            what = "instance of a cell" if count == 1 else "instances of cells"
            raise CheckError(f"{count} {what} that no Liberty file or block describes: {', '.join(names[:8])}")
        kinds = {}
        for instance in circuit.instances:
            kinds[instance.kind] = kinds.get(instance.kind, 0) + 1
        print(f"{NAME}: {netlist.module}, {len(circuit.instances)} instances, {kinds.get('flop', 0)} flops, "
              f"{kinds.get('gate', 0)} clock gates, {kinds.get('memory', 0)} memories, "
              f"{kinds.get('block', 0)} blocks, {len(circuit.constant) - 2} constant nets")
        check = Check(circuit, entries, args.reset)
        crossings = check.run()
        check.judge(crossings)
    except CheckError as error:
        print(f"{NAME}: FAIL, {error}")
        return 1
    for line in check.lines:
        print(line)
    print(summary(check.failures, len(crossings)))
    return 1 if any(check.failures.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
