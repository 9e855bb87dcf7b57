#!/usr/bin/env python3
"""Clamp check of a top netlist"""

import argparse
import re
import sys

import layout

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)) |
    (?P<escaped>\\\S+) |
    (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
AND2 = r"AND2x\d+_ASAP7_75t_(R|L|SL)"
INVERTER = re.compile(r"INVx\w+_ASAP7_75t_(R|L|SL)")


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Cell:
    def __init__(self, path, master):
        self.path = path
        self.master = master
        self.inputs = []
        self.outputs = []
        self.open = []


class Tokens:
    def __init__(self, path):
        with layout.open_text(path) as handle:
            text = handle.read()
        self.items = []
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ParseError(f"line {line}: unreadable text {text[position:position + 30]!r}")
            kind = match.lastgroup
            if kind != "space":
                value = match.group(kind)
                if kind == "escaped":
                    kind, value = "name", value[1:]
                self.items.append((kind, value, line))
            line += match.group(0).count("\n")
            position = match.end()
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return (None, None, self.items[-1][2] if self.items else 0)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise ParseError("unexpected end of file")
        if expected is not None and value != expected:
            raise ParseError(f"line {line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def name(self):
        kind, value, line = self.peek()
        if kind != "name":
            raise ParseError(f"line {line}: expected a name, found {value!r}")
        self.index += 1
        return value

    def line(self):
        return self.peek()[2]


def number(text):
    return int(text.replace("_", ""))


def constant(text):
    """Bits of a sized constant, most significant first"""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return list(bin(number(text))[2:].zfill(32))
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = list(bin(int(digits))[2:])
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit] * step)
            else:
                bits.extend(list(bin(int(digit, 16))[2:].zfill(step)))
    bits = bits[-width:]
    return ["0"] * (width - len(bits)) + bits


def parse_range(tokens):
    tokens.take("[")
    msb = number(tokens.take())
    tokens.take(":")
    lsb = number(tokens.take())
    tokens.take("]")
    return (msb, lsb)


def parse_expression(tokens):
    kind, value, line = tokens.peek()
    if value == "{":
        tokens.take("{")
        if tokens.peek()[0] == "number" and tokens.peek(1)[1] == "{":
            count = number(tokens.take())
            inner = parse_expression(tokens)
            tokens.take("}")
            return ("repeat", count, inner)
        parts = [parse_expression(tokens)]
        while tokens.peek()[1] == ",":
            tokens.take(",")
            parts.append(parse_expression(tokens))
        tokens.take("}")
        return ("concat", parts)
    if kind == "number":
        tokens.take()
        return ("const", constant(value))
    if kind == "name":
        tokens.take()
        if tokens.peek()[1] == "[":
            tokens.take("[")
            high = number(tokens.take())
            if tokens.peek()[1] == ":":
                tokens.take(":")
                low = number(tokens.take())
                tokens.take("]")
                return ("part", value, high, low)
            tokens.take("]")
            return ("bit", value, high)
        return ("net", value)
    raise ParseError(f"line {line}: unreadable expression at {value!r}")


def parse_module(tokens):
    tokens.take("module")
    module = Module(tokens.name())
    if tokens.peek()[1] == "#":
        raise ParseError(f"line {tokens.line()}: module parameters are not read")

    # Read the port list, plain or with declarations
    if tokens.peek()[1] == "(":
        tokens.take("(")
        direction = None
        span = None
        while tokens.peek()[1] != ")":
            if tokens.peek()[1] in ("input", "output", "inout"):
                direction = tokens.take()
                span = None
                if tokens.peek()[1] in ("wire", "logic"):
                    tokens.take()
                if tokens.peek()[1] == "[":
                    span = parse_range(tokens)
            name = tokens.name()
            module.ports.append(name)
            if direction:
                module.directions[name] = direction
                if span:
                    module.ranges[name] = span
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
    tokens.take(";")

    # Read the statements up to endmodule
    while True:
        kind, value, line = tokens.peek()
        if value == "endmodule":
            tokens.take()
            return module
        if kind != "name":
            raise ParseError(f"line {line}: unreadable statement at {value!r}")
        if value in DECLARATIONS:
            tokens.take()
            span = parse_range(tokens) if tokens.peek()[1] == "[" else None
            while True:
                name = tokens.name()
                if value in ("input", "output", "inout"):
                    module.directions[name] = value
                if span:
                    module.ranges[name] = span
                if value in ("supply0", "supply1"):
                    module.assigns.append((("net", name), ("const", ["0" if value == "supply0" else "1"]), line))
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
        elif value == "assign":
            tokens.take()
            while True:
                target = parse_expression(tokens)
                tokens.take("=")
                source = parse_expression(tokens)
                module.assigns.append((target, source, line))
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
        else:
            master = tokens.name()
            if tokens.peek()[1] == "#":
                raise ParseError(f"line {line}: parameters of instance of {master} are not read")
            name = tokens.name()
            tokens.take("(")
            connections = {}
            while tokens.peek()[1] != ")":
                if tokens.peek()[1] != ".":
                    raise ParseError(f"line {line}: connection by order to {master} {name} is not read")
                tokens.take(".")
                pin = tokens.name()
                tokens.take("(")
                connections[pin] = None if tokens.peek()[1] == ")" else parse_expression(tokens)
                tokens.take(")")
                if tokens.peek()[1] == ",":
                    tokens.take(",")
            tokens.take(")")
            tokens.take(";")
            module.instances.append((master, name, connections, line))


def read_netlist(path):
    tokens = Tokens(path)
    modules = {}
    while tokens.peek()[0] is not None:
        kind, value, line = tokens.peek()
        if value != "module":
            raise ParseError(f"line {line}: unreadable statement at {value!r} outside a module")
        module = parse_module(tokens)
        modules[module.name] = module
    return modules, len(tokens.items)


def read_lef_pins(paths):
    """Signal pins of each macro with their direction"""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with layout.open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {})
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro[pin] = ["input", "signal"]
                elif pin and words[0] == "DIRECTION":
                    macro[pin][0] = words[1].rstrip(";").lower()
                elif pin and words[0] == "USE":
                    macro[pin][1] = words[1].rstrip(";").lower()
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro is not None and words[0] == "END" and len(words) > 1 and words[1] in macros:
                    macro = None
    return macros


def pin_bits(pins):
    """Pins grouped into buses, each as (direction, indices from the most significant)"""
    buses = {}
    for name, (direction, use) in pins.items():
        if use in ("power", "ground"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, (direction, []))[1].append(index)
    return {base: (direction, sorted(indices, key=lambda i: -1 if i is None else i, reverse=True))
            for base, (direction, indices) in buses.items()}


def module_bits(module):
    buses = {}
    for name in module.ports:
        if name not in module.directions:
            raise ParseError(f"module {module.name} gives no direction for port {name}")
        span = module.ranges.get(name)
        buses[name] = (module.directions[name], span_indices(span))
    return buses


def span_indices(span):
    if span is None:
        return [None]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Design:
    """A flattened netlist with the drivers and loads of every net"""

    def __init__(self, modules, top, macros, tile_module):
        self.modules = modules
        self.macros = macros
        self.tile_module = tile_module
        self.parent = []
        self.label = []
        self.keys = {}
        self.cells = []
        self.drivers = {}
        self.loads = {}
        self.constants = {}
        self.ports = {}
        self.flatten(modules[top], "", None)
        for cell in self.cells:
            for pin, node in cell.outputs:
                self.drivers.setdefault(self.find(node), []).append((cell, pin))
            for pin, node in cell.inputs:
                self.loads.setdefault(self.find(node), []).append((cell, pin))
        for node, value in self.constants.items():
            self.drivers.setdefault(self.find(node), []).append((None, f"constant {value}"))

    def node(self, key):
        if key not in self.keys:
            self.keys[key] = len(self.parent)
            self.parent.append(len(self.parent))
            self.label.append(key)
        return self.keys[key]

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def bits(self, expression, module, prefix, line):
        kind = expression[0]
        if kind == "const":
            nodes = []
            for value in expression[1]:
                node = self.node(f"constant {len(self.constants)}")
                self.constants[node] = value
                nodes.append(node)
            return nodes
        if kind == "concat":
            return [n for part in expression[1] for n in self.bits(part, module, prefix, line)]
        if kind == "repeat":
            return self.bits(expression[2], module, prefix, line) * expression[1]
        name = expression[1]
        span = module.ranges.get(name)
        if kind == "net":
            return [self.node(self.key(prefix, name, i)) for i in span_indices(span)]
        if span is None:
            raise ParseError(f"module {module.name} line {line}: {name} is selected but has no range")
        indices = span_indices(span)
        if kind == "bit":
            wanted = [expression[2]]
        else:
            step = -1 if expression[2] >= expression[3] else 1
            wanted = list(range(expression[2], expression[3] + step, step))
        for index in wanted:
            if index not in indices:
                raise ParseError(f"module {module.name} line {line}: {name}[{index}] is outside its range")
        return [self.node(self.key(prefix, name, i)) for i in wanted]

    @staticmethod
    def key(prefix, name, index):
        return f"{prefix}{name}" if index is None else f"{prefix}{name}[{index}]"

    def flatten(self, module, prefix, context):
        # Top ports drive or load their nets
        if context is None:
            for name, (direction, indices) in module_bits(module).items():
                for index in indices:
                    node = self.node(self.key("", name, index))
                    self.ports[node] = (direction, self.key("", name, index))

        # Join the two sides of every assignment
        for target, source, line in module.assigns:
            left = self.bits(target, module, prefix, line)
            right = self.bits(source, module, prefix, line)
            if len(right) < len(left):
                raise ParseError(f"module {module.name} line {line}: assignment of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right[len(right) - len(left):]):
                self.join(first, second)

        for master, name, connections, line in module.instances:
            path = prefix + name
            child = self.modules.get(master)

            # Descend into a module of the netlist
            if child is not None and master != self.tile_module:
                buses = module_bits(child)
                for pin, expression in connections.items():
                    if pin not in buses:
                        raise ParseError(f"module {module.name} line {line}: {master} has no port {pin}")
                    if expression is None:
                        continue
                    outer = self.bits(expression, module, prefix, line)
                    inner = [self.node(self.key(path + ".", pin, i)) for i in buses[pin][1]]
                    if len(outer) != len(inner):
                        raise ParseError(f"module {module.name} line {line}: {len(outer)} bits on {path}.{pin} "
                                         f"of {len(inner)}")
                    for first, second in zip(outer, inner):
                        self.join(first, second)
                self.flatten(child, path + ".", path)
                continue

            # Attach a cell or a black box by its pins
            if child is not None:
                buses = module_bits(child)
            elif master in self.macros:
                buses = pin_bits(self.macros[master])
            else:
                raise ParseError(f"module {module.name} line {line}: no LEF and no module for {master} {name}")
            cell = Cell(path, master)
            self.cells.append(cell)
            for pin, (direction, indices) in buses.items():
                if direction == "output" and connections.get(pin) is None:
                    cell.open.extend(self.key("", pin, index) for index in indices)
            for pin, expression in connections.items():
                if pin not in buses:
                    if master in self.macros and pin in self.macros[master]:
                        continue
                    raise ParseError(f"module {module.name} line {line}: {master} has no pin {pin}")
                if expression is None:
                    continue
                direction, indices = buses[pin]
                nodes = self.bits(expression, module, prefix, line)
                if len(nodes) != len(indices):
                    raise ParseError(f"module {module.name} line {line}: {len(nodes)} bits on {path}.{pin} "
                                     f"of {len(indices)}")
                for index, node in zip(indices, nodes):
                    label = self.key("", pin, index)
                    if direction == "output":
                        cell.outputs.append((label, node))
                    elif direction == "input":
                        cell.inputs.append((label, node))
                    else:
                        cell.outputs.append((label, node))
                        cell.inputs.append((label, node))

    def port_load(self, root):
        return [label for node, (direction, label) in self.ports.items()
                if self.find(node) == root and direction in ("output", "inout")]

    def port_driver(self, root):
        return [label for node, (direction, label) in self.ports.items()
                if self.find(node) == root and direction in ("input", "inout")]


def describe(cell, pin):
    return f"{cell.master} {cell.path} pin {pin}"


def main():
    parser = argparse.ArgumentParser(description="Check that every output of the vector tiles is clamped")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="sched_top")
    parser.add_argument("--tile-module", default="sched_tile")
    parser.add_argument("--tiles", nargs="+", default=[f"u_tile_{t}" for t in range(4, 8)])
    parser.add_argument("--clamp-cell", default=AND2)
    arguments = parser.parse_args()

    errors = []

    def fail(text):
        errors.append(text)
        if len(errors) <= 30:
            print(f"check_clamps: FAIL {text}", flush=True)

    # Read and flatten the netlist
    print(f"check_clamps: reading {arguments.netlist}", flush=True)
    macros = read_lef_pins(arguments.lef)
    try:
        modules, count = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise ParseError(f"no module {arguments.top}")
        design = Design(modules, arguments.top, macros, arguments.tile_module)
    except (ParseError, OSError) as problem:
        print(f"check_clamps: FAIL the netlist cannot be read completely: {problem}")
        return 1
    print(f"check_clamps: {len(modules)} modules, {count} tokens, {len(design.cells)} cells after flattening",
          flush=True)

    # Find the vector tiles
    by_path = {cell.path: cell for cell in design.cells}
    tiles = []
    for path in arguments.tiles:
        cell = by_path.get(path)
        if cell is None:
            fail(f"no instance {path}")
        elif cell.master != arguments.tile_module:
            fail(f"{path} is a {cell.master}, not a {arguments.tile_module}")
        else:
            tiles.append(cell)
    vector_pins = {}
    for tile in tiles:
        for pin, node in tile.outputs:
            vector_pins[design.find(node)] = (tile, pin)

    # Follow every output of a vector tile to its one clamp
    clamp_cell = re.compile(arguments.clamp_cell)
    enables = {}
    outputs = 0
    clamps = 0
    for tile in tiles:
        number = re.search(r"(\d+)$", tile.path).group(1)
        group = re.compile(rf"u_clamp_{number}[./]")
        found = 0
        for pin in tile.open:
            outputs += 1
            fail(f"{tile.path} {pin} is left unconnected")
        for pin, node in tile.outputs:
            outputs += 1
            root = design.find(node)
            name = f"{tile.path} {pin}"
            drivers = design.drivers.get(root, [])
            if len(drivers) != 1:
                fail(f"{name} drives a net with {len(drivers)} drivers")
            loads = design.loads.get(root, [])
            gates = [(cell, p) for cell, p in loads if clamp_cell.fullmatch(cell.master) and group.match(cell.path)]
            for cell, p in loads:
                if (cell, p) in gates:
                    continue
                kind = "the vector tile" if cell in tiles else "the tile" if cell.master == arguments.tile_module \
                    else "a cell"
                fail(f"{name} reaches {kind} {describe(cell, p)} unclamped")
            for port in design.port_load(root):
                fail(f"{name} reaches the port {port} unclamped")
            if not gates:
                if not loads and not design.port_load(root):
                    fail(f"{name} loads no clamp gate")
                continue
            if len(gates) > 1:
                fail(f"{name} loads {len(gates)} clamp gates")
                continue
            gate, gate_pin = gates[0]
            others = [(p, n) for p, n in gate.inputs if p != gate_pin]
            if len(others) != 1:
                fail(f"{name} clamp {gate.path} has {len(others)} other inputs")
                continue

            # Walk back through buffers and pairs of inverters to the enable's source net. An odd
            # number of inverters stops at the last net of the enable's own polarity.
            enable = design.find(others[0][1])
            root = enable
            inverted = False
            while True:
                sources = design.drivers.get(enable, [])
                if len(sources) != 1 or sources[0][0] is None:
                    break
                source = sources[0][0]
                if len(source.inputs) != 1:
                    break
                if INVERTER.fullmatch(source.master):
                    inverted = not inverted
                elif layout.cell_kind(source.master) != "buffer":
                    break
                enable = design.find(source.inputs[0][1])
                if not inverted:
                    root = enable
            enables.setdefault(root, []).append(gate)
            found += 1
        clamps += found
        print(f"check_clamps: {tile.path} {len(tile.outputs) + len(tile.open)} outputs, {found} clamped", flush=True)

    # Every clamp shares one enable
    if len(enables) > 1:
        names = ", ".join(f"{design.label[root]} ({len(gates)} clamps)" for root, gates in enables.items())
        fail(f"the clamps take {len(enables)} different enables: {names}")

    # Trace the enable back to flops and ports, never to a vector tile
    sources = set()
    for root in enables:
        seen = {root}
        pending = [root]
        while pending:
            net = pending.pop()
            drivers = design.drivers.get(net, [])
            ports = design.port_driver(net)
            sources.update(f"port {port}" for port in ports)
            if not drivers and not ports:
                fail(f"the clamp enable's logic has the undriven net {design.label[net]}")
            for cell, pin in drivers:
                if cell is None:
                    fail(f"the clamp enable's logic is tied to a {pin}")
                elif net in vector_pins:
                    fail(f"the clamp enable comes from {vector_pins[net][0].path} {pin}")
                elif cell.master == arguments.tile_module:
                    sources.add(f"tile {cell.path}")
                elif clamp_cell.fullmatch(cell.master) and re.match(r"u_clamp_\d+[./]", cell.path):
                    fail(f"the clamp enable passes through the clamp gate {cell.path}")
                elif layout.cell_kind(cell.master) in ("register", "clock gate"):
                    sources.add(f"{cell.master} {cell.path}")
                else:
                    for _, node in cell.inputs:
                        following = design.find(node)
                        if following not in seen:
                            seen.add(following)
                            pending.append(following)
        print(f"check_clamps: enable {design.label[root]} comes from {len(seen)} nets of always-on logic", flush=True)
    for source in sorted(sources):
        print(f"check_clamps: enable source {source}", flush=True)
    if tiles and not enables:
        fail("no clamp enable was found")

    # Summary
    print(f"check_clamps: {len(tiles)} tiles, {outputs} outputs, {clamps} clamps found, {len(enables)} enable",
          flush=True)
    if errors:
        print(f"check_clamps: FAIL {len(errors)} problem{'' if len(errors) == 1 else 's'}")
        return 1
    print("check_clamps: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
