#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# PARSER
# Statements are "name : value ;", "name (args) ;" or "name (args) { ... }".
def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("the file ends inside a statement")
        token = stream[index]
        if expected is not None and token != expected:
            raise LibertyError(f"expected {expected!r}, found {token!r} (token {index})")
        index += 1
        return token

    def peek():
        if index >= len(stream):
            raise LibertyError("the file ends inside a statement")
        return stream[index]

    def body(group):
        while True:
            if index >= len(stream):
                raise LibertyError(f"group {group.kind} is not closed")
            if peek() == "}":
                take("}")
                return
            statement(group)

    def statement(group):
        name = take()
        if peek() == ":":
            take(":")
            value = []
            while peek() != ";":
                value.append(unquote(take()))
            take(";")
            group.attributes.setdefault(name, []).append(" ".join(value))
            return
        take("(")
        args = []
        while peek() != ")":
            token = take()
            if token != ",":
                args.append(unquote(token))
        take(")")
        if index < len(stream) and stream[index] == "{":
            take("{")
            child = Group(name, args)
            body(child)
            group.groups.append(child)
        elif index < len(stream) and stream[index] == ";":
            take(";")
        else:
            raise LibertyError(f"statement {name} has no ';' or body")

    top = Group("file", [])
    while index < len(stream):
        statement(top)
    return top


def first(group, name, default=None):
    values = group.attributes.get(name)
    return values[0] if values else default


# ARCS
def base(name):
    return re.sub(r"\[.*\]$", "", name.strip())


def check_cell(cell):
    direction = {}
    clocks = set()
    pins = []
    for member in cell.groups:
        if member.kind not in ("pin", "bus", "bundle"):
            continue
        for name in member.args:
            direction[name] = first(member, "direction", "")
            if first(member, "clock", "false") == "true":
                clocks.add(name)
            bits = [bit for bit in member.groups if bit.kind == "pin"]
            if not bits:
                pins.append((name, member))
            for bit in bits:
                for bit_name in bit.args:
                    pins.append((base(bit_name), bit))
                    if first(bit, "clock", "false") == "true":
                        clocks.add(base(bit_name))
    # Pins that the view times registers from count as clocks too.
    for _, group in pins:
        for timing in group.groups:
            if timing.kind == "timing" and first(timing, "timing_type", "").startswith(("rising_edge", "falling_edge")):
                clocks.update(base(pin) for pin in first(timing, "related_pin", "").split())
    arcs = []
    outputs = 0
    for name, group in pins:
        if direction.get(name) not in ("output", "inout"):
            continue
        outputs += 1
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            related = first(timing, "related_pin", "").split() + first(timing, "related_bus_pins", "").split()
            if not related:
                raise LibertyError(f"a timing group of {name} has no related_pin")
            for pin in related:
                if base(pin) not in direction:
                    raise LibertyError(f"{name} has an arc from {pin}, which is no pin of cell {cell.args[0]}")
                if direction[base(pin)] in ("input", "inout") and base(pin) not in clocks:
                    arcs.append((pin, name, first(timing, "timing_type", "combinational")))
    return arcs, outputs, clocks


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("views", nargs="+")
    options = parser.parse_args()

    faults = 0
    for path in options.views:
        try:
            with open(path) as file:
                library = parse(file.read())
        except (OSError, LibertyError) as error:
            print(f"check_lane_views: FAIL, {path} cannot be read: {error}")
            return 1
        cells = [group for library_group in library.groups if library_group.kind == "library"
                 for group in library_group.groups if group.kind == "cell" and group.args == [options.cell]]
        if len(cells) != 1:
            print(f"check_lane_views: FAIL, {path} holds {len(cells)} cells named {options.cell}, one was expected")
            return 1
        try:
            arcs, outputs, clocks = check_cell(cells[0])
        except LibertyError as error:
            print(f"check_lane_views: FAIL, {path}: {error}")
            return 1
        if outputs == 0 or not clocks:
            print(f"check_lane_views: FAIL, {path} has {outputs} outputs and clocks {sorted(clocks)}")
            return 1
        unique = sorted(set(arcs))
        for source, sink, kind in unique:
            print(f"{path}: {source} -> {sink} ({kind})")
        print(f"{path}: {count(len(unique), 'arc')} from an input to an output, {count(outputs, 'output pin')}, "
              f"clocks {' '.join(sorted(clocks))}")
        faults += len(unique)
    if faults:
        print(f"check_lane_views: FAIL, {count(faults, 'arc')} from an input to an output in {count(len(options.views), 'view')}")
        return 1
    print(f"check_lane_views: PASS, no arc from an input to an output in {count(len(options.views), 'view')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
