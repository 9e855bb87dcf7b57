#!/usr/bin/env python3
"""Flop lists of the power testbench, from the gate-level netlists"""

import argparse
import re
import sys
from pathlib import Path

RESET_PORTS = ("rst_n", "rst")
# Scan and clock pins are left out of a flop's data cone, because scan_en is 0 in the run
NON_DATA_PINS = ("CLK", "SE", "SI")

ASSIGN = "assign"
ASSIGN_PINS = ({"A": "input", "Y": "output"}, [], None)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(text):
    sys.exit(f"netlist_flops: {text}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_netlist(path):
    """Modules of a structural netlist: ports, declared widths and instances by pin"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends inside a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        """The bits of a connection, most significant first"""
        token = take()
        if token == "{":
            result = []
            while True:
                result.extend(expression(module))
                if take() == "}":
                    return result
        if token == ")":
            fail(f"{path}: empty connection in {module.name}")
        if re.match(r"\d+'", token):
            return [f"'{token}"]
        name = name_of(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                return bits(name, (high, low))
            take("]")
            return [f"{name}[{high}]"]
        return bits(name, module.widths.get(name))

    while position < len(tokens):
        take("module")
        module = Module(name_of(take()))
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = name_of(take())
                    module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if take() == ";":
                        break
                continue
            if word == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    fail(f"{path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                for left, right in zip(target, source):
                    module.instances.append((ASSIGN, f"assign {left}", {"A": [right], "Y": [left]}))
                continue
            cell = word
            instance = name_of(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if peek() == ")" else expression(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((cell, instance, pins))
        modules[module.name] = module
    return modules


def read_cells(path):
    """Pin directions of every cell model, the registers of the sequential ones that reach an output, and
    whether those are flops or latches"""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        body = match.group(2)
        directions = {name: kind for kind, name in re.findall(r"^\s*(input|output)\s+(\w+)\s*;", body, re.M)}
        registers = set(re.findall(r"^\s*reg\s+(\w+)\s*;", body, re.M))
        feeds = {}
        for target, source in re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);", body, re.M):
            feeds[target] = set(re.findall(r"[A-Za-z_]\w*", source))
        state = set()
        stack = [name for name, kind in directions.items() if kind == "output"]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if name in registers:
                state.add(name)
            stack.extend(feeds.get(name, ()))
        if registers and not state:
            fail(f"{match.group(1)} has registers but none reaches an output")
        kind = None if not state else "flop" if re.search(r"\bposedge\b|\bnegedge\b", body) else "latch"
        cells[match.group(1)] = (directions, sorted(state), kind)
    return cells


class Level:
    """One netlist module with its connectivity, its state elements and their reset cones"""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cell_of = {}
        self.pins_of = {}
        self.sequential = {}
        self.logic_inputs = {}
        self.driver = {}
        self.loads = {}
        self.blocks = {}
        for cell, instance, pins in module.instances:
            self.cell_of[instance] = cell
            self.pins_of[instance] = pins
            if cell in blocks:
                self.blocks[instance] = pins
                for pin, nets in pins.items():
                    for net in nets:
                        if blocks[cell].get(pin) == "output":
                            self.driver[net] = (instance, pin)
                        else:
                            self.loads.setdefault(net, []).append((instance, pin))
                continue
            if cell not in cells:
                fail(f"no model of {cell} ({instance} in {module.name})")
            directions, state, _ = cells[cell]
            inputs = []
            for pin, nets in pins.items():
                if pin not in directions:
                    fail(f"{cell} has no pin {pin} ({instance} in {module.name})")
                for net in nets:
                    if directions[pin] == "output":
                        if net in self.driver:
                            fail(f"net {net} of {module.name} has two drivers")
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
                        if not state or pin not in NON_DATA_PINS:
                            inputs.append(net)
            if state:
                self.sequential[instance] = (cell, state, inputs)
            else:
                self.logic_inputs[instance] = inputs

    def cone(self, nets, single_input_only=False):
        """Nets reached backwards from nets through logic, stopping at state elements, blocks and ports"""
        reached = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] not in self.logic_inputs:
                continue
            inputs = self.logic_inputs[driver[0]]
            if single_input_only and len(inputs) != 1:
                continue
            stack.extend(inputs)
        return reached

    def source_flop(self, net):
        """The state element that drives net through buffers and inverters alone"""
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] in self.sequential:
                return driver[0]
            inputs = self.logic_inputs.get(driver[0], [])
            if len(inputs) != 1:
                return None
            net = inputs[0]

    def output_nets(self, instance):
        return {net for nets in self.pins_of[instance].values() for net in nets
                if self.driver.get(net, (None,))[0] == instance}

    def controlled(self):
        """State elements whose next value depends on a reset port or on a register of one"""
        sources = set()
        for port in RESET_PORTS:
            if self.module.ports.get(port) == "input":
                sources.update(bits(port, self.module.widths[port]))
        registers = set()
        changed = True
        while changed:
            changed = False
            for instance, (_, _, inputs) in self.sequential.items():
                if instance not in registers and self.cone(inputs, single_input_only=True) & sources:
                    registers.add(instance)
                    sources |= self.output_nets(instance)
                    changed = True
        result = {instance for instance, (_, _, inputs) in self.sequential.items() if self.cone(inputs) & sources}
        return result, registers


def path(prefix, instance, variable=None):
    """A hierarchical reference, with the instance's escaped name closed by a space"""
    escaped = instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else f"\\{instance} "
    reference = f"{prefix}.{escaped}"
    return f"{reference}.{variable}" if variable else reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models written from the kit's Liberty")
    parser.add_argument("--top", default="sched_top")
    parser.add_argument("--tile", default="sched_tile")
    parser.add_argument("--instance", default="power_tb.dut")
    parser.add_argument("--module", default="power_flops")
    parser.add_argument("--vector", nargs="+", default=[f"u_tile_{t}" for t in range(4, 8)])
    parser.add_argument("--probe", nargs="+", default=["issue_valid", "bus_valid"],
                        help="tile outputs that must turn unknown while the rail is off")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the cell models and both netlists
    cells = read_cells(arguments.cells)
    print(f"netlist_flops: {len(cells)} cell models, of them "
          f"{sum(1 for _, _, kind in cells.values() if kind == 'flop')} flops and "
          f"{sum(1 for _, _, kind in cells.values() if kind == 'latch')} latches", flush=True)
    cells[ASSIGN] = ASSIGN_PINS
    tile_modules = read_netlist(arguments.tile_netlist)
    top_modules = read_netlist(arguments.top_netlist)
    if arguments.tile not in tile_modules:
        fail(f"{arguments.tile_netlist} holds no module {arguments.tile}")
    if arguments.top not in top_modules:
        fail(f"{arguments.top_netlist} holds no module {arguments.top}")
    tile_module = tile_modules[arguments.tile]
    top_module = top_modules[arguments.top]
    tile_ports = tile_module.ports

    # Find the state elements and their reset cones at both levels
    tile = Level(tile_module, cells, {})
    top = Level(top_module, cells, {arguments.tile: tile_ports})
    tile_control, tile_registers = tile.controlled()
    top_control, top_registers = top.controlled()
    tiles = sorted(top.blocks)
    missing = [name for name in arguments.vector if name not in tiles]
    if missing:
        fail(f"no tile instance {', '.join(missing)} in {arguments.top}")
    always_on_tiles = [name for name in tiles if name not in arguments.vector]
    print(f"netlist_flops: {arguments.tile} has {len(tile.sequential)} state elements, {len(tile_control)} on a "
          f"reset (registers of the reset: {', '.join(sorted(tile_registers))})", flush=True)
    print(f"netlist_flops: {arguments.top} has {len(top.sequential)} state elements of its own, {len(top_control)} on "
          f"a reset (registers of the reset: {', '.join(sorted(top_registers))}), and the tiles {', '.join(tiles)}",
          flush=True)
    if not tile_control or not top_control:
        fail("no state element depends on a reset, so the reset ports were not found")

    # Name each state element by its hierarchical reference
    dut = arguments.instance

    def elements(level, prefix, label, chosen=None):
        result = []
        for instance in sorted(level.sequential):
            if chosen is not None and instance not in chosen:
                continue
            cell, state, _ = level.sequential[instance]
            for variable in state:
                result.append((path(prefix, instance, variable), f"{label}{instance}", cell))
        return result

    vector = [e for t in arguments.vector for e in elements(tile, f"{dut}.{t}", f"{t}.")]
    vector_control = [e for t in arguments.vector for e in elements(tile, f"{dut}.{t}", f"{t}.", tile_control)]
    always_on = elements(top, dut, "") + [e for t in always_on_tiles for e in elements(tile, f"{dut}.{t}", f"{t}.")]
    control = elements(top, dut, "", top_control) + \
        [e for t in always_on_tiles for e in elements(tile, f"{dut}.{t}", f"{t}.", tile_control)]
    latches = sum(1 for _, _, cell in vector if cells[cell][2] == "latch")
    outputs = sorted(name for name, kind in tile_ports.items() if kind == "output")
    missing = [name for name in arguments.probe if name not in outputs]
    if missing:
        fail(f"{arguments.tile} has no output {', '.join(missing)}")

    # Find the clamp of every output bit of a vector tile, and its enable pin. The clamp check judges the
    # clamps, so an output without one is only counted here.
    enables = []
    unclamped = []
    for name in arguments.vector:
        for port in outputs:
            for net in top.blocks[name].get(port, []):
                loads = top.loads.get(net, [])
                others = []
                if len(loads) == 1:
                    instance, pin = loads[0]
                    directions = cells[top.cell_of.get(instance, ASSIGN)][0]
                    others = [p for p in top.pins_of.get(instance, {}) if p != pin and directions.get(p) == "input"]
                if len(others) == 1:
                    enables.append(path(dut, instance, others[0]))
                else:
                    unclamped.append(f"{name} {port} (net {net})")
    if unclamped:
        print(f"netlist_flops: {len(unclamped)} outputs of the vector tiles without a two-input clamp: "
              f"{', '.join(unclamped[:8])}", flush=True)

    # Find the last flop of every tile chain, which drives the chain's scan output
    if tile_ports.get(arguments.scan_out) != "output":
        fail(f"{arguments.tile} has no output {arguments.scan_out}")
    chain_bits = list(reversed(bits(arguments.scan_out, tile_module.widths[arguments.scan_out])))
    last_flops = []
    for net in chain_bits:
        flop = tile.source_flop(net)
        if flop is None:
            fail(f"{arguments.tile} {net} is not driven by a flop through buffers")
        last_flops.append(flop)
    numbers = {name: int(re.fullmatch(r"\D*(\d+)", name).group(1)) for name in tiles}
    chains = len(chain_bits) * len(tiles)
    print(f"netlist_flops: chains of {arguments.tile} end in {', '.join(last_flops)}", flush=True)
    print(f"netlist_flops: {len(vector)} state elements of {', '.join(arguments.vector)} ({latches} clock gate "
          f"latches), {len(vector_control)} on a reset; {len(always_on)} always-on, {len(control)} on a reset; "
          f"{len(outputs)} outputs a tile, {len(enables)} clamps", flush=True)

    # Write the module with the same tasks as the one from the RTL
    lines = [f"// Flops of the {arguments.top} netlist, written by tests/power/netlist_flops.py", ""]
    lines.append(f"module {arguments.module};")
    lines.append("")
    lines.append(f"localparam int VECTOR_VARIABLES = {len(vector)};")
    lines.append(f"localparam int VECTOR_BITS = {len(vector)};")
    lines.append(f"localparam int VECTOR_LATCHES = {latches};")
    lines.append(f"localparam int ALWAYS_ON_VARIABLES = {len(always_on)};")
    lines.append(f"localparam int ALWAYS_ON_BITS = {len(always_on)};")
    lines.append(f"localparam int CONTROL_VARIABLES = {len(control)};")
    lines.append(f"localparam int VECTOR_CONTROL_VARIABLES = {len(vector_control)};")
    lines.append(f"localparam int VECTOR_OUTPUTS = {len(outputs) * len(arguments.vector)};")
    lines.append(f"localparam int CLAMPS = {len(enables)};")
    lines.append("")
    lines.append("task automatic vector_unknown();")
    lines.extend(f"  force {reference} = 1'bx;" for reference, _, _ in vector)
    lines.extend(f"  force {dut}.{t}.{o} = 'x;" for t in arguments.vector for o in outputs)
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic vector_release();")
    lines.extend(f"  release {reference};" for reference, _, _ in vector)
    lines.extend(f"  release {dut}.{t}.{o};" for t in arguments.vector for o in outputs)
    lines.append("endtask")
    lines.append("")
    for kind, group in (("vector", vector), ("always_on", always_on)):
        lines.append(f"function automatic int {kind}_unknown_count();")
        lines.append("  int count;")
        lines.append("  count = 0;")
        lines.extend(f"  count += int'($isunknown({reference}));" for reference, _, _ in group)
        lines.append("  return count;")
        lines.append("endfunction")
        lines.append("")
    for kind, group in (("always_on", always_on), ("control", control), ("vector_control", vector_control)):
        lines.append(f"function automatic string {kind}_unknown();")
        lines.extend(f"  if ($isunknown({reference})) return \"{label}\";" for reference, label, _ in group)
        lines.append("  return \"\";")
        lines.append("endfunction")
        lines.append("")
    lines.append("task automatic always_on_fill(output int bits);")
    lines.append("  bits = 0;")
    for reference, _, _ in always_on:
        lines.append(f"  if ($isunknown({reference})) begin")
        lines.append(f"    force {reference} = 1'b0;")
        lines.append(f"    release {reference};")
        lines.append("    bits++;")
        lines.append("  end")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic bit vector_outputs_unknown();")
    lines.append("  return " + " && ".join(
        "$isunknown({" + ", ".join(f"{dut}.{t}.{o}" for t in arguments.vector) + "})" for o in arguments.probe) + ";")
    lines.append("endfunction")
    lines.append("")
    lines.append(f"function automatic logic [{chains - 1}:0] scan_last_unknown();")
    lines.append(f"  logic [{chains - 1}:0] unknown;")
    lines.append("  unknown = '0;")
    for name in tiles:
        for k, flop in enumerate(last_flops):
            variable = tile.sequential[flop][1][0]
            lines.append(f"  unknown[{numbers[name] * len(chain_bits) + k}] = "
                         f"$isunknown({path(f'{dut}.{name}', flop, variable)});")
    lines.append("  return unknown;")
    lines.append("endfunction")
    lines.append("")
    lines.append("task automatic clamps_open();")
    lines.extend(f"  force {enable} = 1'b1;" for enable in enables)
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic clamps_release();")
    lines.extend(f"  release {enable};" for enable in enables)
    lines.append("endtask")
    lines.append("")
    lines.append("endmodule")
    out = Path(arguments.out)
    out.write_text("\n".join(lines) + "\n")
    print(f"netlist_flops: wrote {out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
