#!/usr/bin/env python3
"""Flop lists of the power testbench"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

RESET_NAMES = ("rst", "rst_n", "reset")


def base_name(path):
    """The variable that a flop writes, without the select of its last part"""
    scope, _, name = path.rpartition(".")
    name = re.sub(r"\[.*$", "", name)
    return f"{scope}.{name}" if scope else name


def last_part(path):
    return path.rpartition(".")[2]


def tile_outputs(files, module, threads, json_path):
    """Output ports of the tile, from the tile elaborated alone"""
    script = f"read_slang --ignore-assertions --threads {threads} --top {module} {' '.join(files)}; " \
             f"write_json {json_path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"flops: elaboration of {module} failed\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    with open(json_path) as handle:
        ports = json.load(handle)["modules"][module]["ports"]
    return sorted(name for name, port in ports.items() if port["direction"] == "output")


def elaborate(files, top, threads, json_path):
    script = f"read_slang --ignore-assertions --threads {threads} --top {top} {' '.join(files)}; " \
             f"write_json {json_path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"flops: elaboration failed\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    with open(json_path) as handle:
        return json.load(handle)["modules"][top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="sched_top")
    parser.add_argument("--instance", default="power_tb.dut")
    parser.add_argument("--module", default="power_flops")
    parser.add_argument("--vector", nargs="+", default=[f"u_tile_{t}" for t in range(4, 8)])
    parser.add_argument("--tile-module", default="sched_tile")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    # Elaborate the design flat
    out = Path(arguments.out)
    print(f"flops: elaborating {arguments.top} from {len(arguments.files)} files", flush=True)
    design = elaborate(arguments.files, arguments.top, arguments.threads, out.with_suffix(".json"))
    netnames = design["netnames"]
    cells = design["cells"]
    outputs = tile_outputs(arguments.files, arguments.tile_module, arguments.threads, out.with_suffix(".tile.json"))

    # Name every flop and latch by the variable it writes
    names = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, int) and not net.get("hide_name"):
                names.setdefault(bit, []).append(name)
    storage = {}
    state_bits = set()
    for cell_name, cell in cells.items():
        if cell["type"] not in ("$dff", "$dlatch"):
            if re.search(r"dff|latch|mem", cell["type"]):
                sys.exit(f"flops: {cell['type']} {cell_name} is not handled")
            continue
        if cell_name.startswith("$driver$"):
            path = cell_name[len("$driver$"):]
        else:
            aliases = {n for bit in cell["connections"]["Q"] for n in names.get(bit, [])}
            if len(aliases) != 1:
                sys.exit(f"flops: {cell['type']} {cell_name} has the names {sorted(aliases)}")
            path = aliases.pop()
        variable = base_name(path)
        if variable not in netnames:
            sys.exit(f"flops: no net {variable} for {cell_name}")
        storage.setdefault(variable, set()).update(cell["connections"]["Q"])
        state_bits.update(cell["connections"]["Q"])

    # Find the flops whose next value depends on a reset
    reset_bits = set()
    for name, net in netnames.items():
        if last_part(name) in RESET_NAMES:
            reset_bits.update(b for b in net["bits"] if isinstance(b, int))
    driver = {}
    for cell in cells.values():
        if cell["type"] in ("$dff", "$dlatch"):
            continue
        inputs = [b for port, bits in cell["connections"].items()
                  if cell["port_directions"][port] == "input" for b in bits if isinstance(b, int)]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = inputs
    depends = {}
    visiting = set()

    def on_reset(start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if depends.get(bit) is not None:
                stack.pop()
            elif bit in reset_bits:
                depends[bit] = True
                stack.pop()
            elif bit in state_bits or bit not in driver:
                depends[bit] = False
                stack.pop()
            else:
                missing = [b for b in driver[bit] if depends.get(b) is None and b not in visiting]
                if missing and bit not in visiting:
                    visiting.add(bit)
                    stack.extend(missing)
                    continue
                depends[bit] = any(depends.get(b) is True for b in driver[bit])
                stack.pop()
        return depends[start]

    controlled = set()
    for cell_name, cell in cells.items():
        if cell["type"] not in ("$dff", "$dlatch"):
            continue
        if any(on_reset(b) for b in cell["connections"]["D"] if isinstance(b, int)):
            controlled.update(cell["connections"]["Q"])

    # Sort the variables by domain
    vector = []
    vector_control = []
    always_on = []
    control = []
    for variable in sorted(storage):
        bits = storage[variable]
        if variable.split(".")[0] in arguments.vector:
            if len(bits) != len(netnames[variable]["bits"]):
                sys.exit(f"flops: {variable} is only partly a flop, so it cannot be forced whole")
            vector.append(variable)
            if bits & controlled:
                vector_control.append(variable)
        else:
            always_on.append(variable)
            if bits & controlled:
                control.append(variable)
    widest = max(len(netnames[v]["bits"]) for v in always_on)
    print(f"flops: {len(vector)} variables and {len(outputs)} outputs a tile in {', '.join(arguments.vector)}, "
          f"{len(always_on)} always-on variables, {len(control)} of them on a reset", flush=True)

    # Write the tasks
    dut = arguments.instance
    lines = [f"// Flops of {arguments.top}, written by tests/power/flops.py", ""]
    lines.append(f"module {arguments.module};")
    lines.append("")
    lines.append(f"localparam int VECTOR_VARIABLES = {len(vector)};")
    lines.append(f"localparam int VECTOR_BITS = {sum(len(netnames[v]['bits']) for v in vector)};")
    lines.append(f"localparam int ALWAYS_ON_VARIABLES = {len(always_on)};")
    lines.append(f"localparam int ALWAYS_ON_BITS = {sum(len(netnames[v]['bits']) for v in always_on)};")
    lines.append(f"localparam int CONTROL_VARIABLES = {len(control)};")
    lines.append(f"localparam int VECTOR_CONTROL_VARIABLES = {len(vector_control)};")
    lines.append("")
    lines.append(f"localparam int VECTOR_OUTPUTS = {len(outputs) * len(arguments.vector)};")
    lines.append("")
    lines.append("task automatic vector_unknown();")
    lines.extend(f"  force {dut}.{v} = 'x;" for v in vector)
    lines.extend(f"  force {dut}.{t}.{o} = 'x;" for t in arguments.vector for o in outputs)
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic vector_release();")
    lines.extend(f"  release {dut}.{v};" for v in vector)
    lines.extend(f"  release {dut}.{t}.{o};" for t in arguments.vector for o in outputs)
    lines.append("endtask")
    lines.append("")
    for kind, group in (("vector", vector), ("always_on", always_on)):
        lines.append(f"function automatic int {kind}_unknown_count();")
        lines.append("  int count;")
        lines.append("  count = 0;")
        lines.extend(f"  count += int'($isunknown({dut}.{v}));" for v in group)
        lines.append("  return count;")
        lines.append("endfunction")
        lines.append("")
    for kind, group in (("always_on", always_on), ("control", control), ("vector_control", vector_control)):
        lines.append(f"function automatic string {kind}_unknown();")
        for variable in group:
            lines.append(f"  if ($isunknown({dut}.{variable})) return \"{variable}\";")
        lines.append("  return \"\";")
        lines.append("endfunction")
        lines.append("")
    lines.append(f"logic [{widest - 1}:0] value;")
    lines.append("")
    lines.append("task automatic always_on_fill(output int bits);")
    lines.append("  bits = 0;")
    for variable in always_on:
        width = len(netnames[variable]["bits"])
        lines.append(f"  if ($isunknown({dut}.{variable})) begin")
        lines.append("    value = '0;")
        lines.append(f"    value[{width - 1}:0] = {dut}.{variable};")
        lines.append(f"    for (int i = 0; i < {width}; i++) begin")
        lines.append("      if ($isunknown(value[i])) begin")
        lines.append("        value[i] = 1'b0;")
        lines.append("        bits++;")
        lines.append("      end")
        lines.append("    end")
        lines.append(f"    force {dut}.{variable} = value[{width - 1}:0];")
        lines.append(f"    release {dut}.{variable};")
        lines.append("  end")
    lines.append("endtask")
    lines.append("")
    lines.append("endmodule")
    out.write_text("\n".join(lines) + "\n")
    print(f"flops: wrote {out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
