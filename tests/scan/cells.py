#!/usr/bin/env python3
"""Cell models of the scan shift run, from the kit's Liberty"""

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

# Own model of the integrated clock gate, whose Liberty state table Yosys leaves out
CLOCK_GATE = """
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def library_cells(path):
    """Cell names of a Liberty file, with the clock gates marked"""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    current = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                current = match.group(1)
                cells[current] = False
            elif current and "clock_gating_integrated_cell" in line:
                cells[current] = True
    return cells


def used_cells(paths, skip):
    """Cell types instantiated in the netlists"""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    cells = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire") + tuple(skip):
                    cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules that the netlists define")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Find each used cell in the libraries
    needed = used_cells(arguments.netlists, arguments.skip)
    where = {}
    gates = set()
    for library in arguments.libs:
        for cell, clock_gate in library_cells(library).items():
            if cell in needed and cell not in where:
                where[cell] = library
                if clock_gate:
                    gates.add(cell)
    missing = sorted(needed - set(where))
    if missing:
        sys.exit(f"cells: no Liberty holds {', '.join(missing[:10])}")
    print(f"cells: {len(needed)} cell types used, {len(gates)} of them clock gates")

    # Convert the functions of every other cell with Yosys
    out = Path(arguments.out)
    libraries = sorted({where[cell] for cell in needed - gates})
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    script += f"select {' '.join(sorted(needed - gates))}; write_verilog -noattr -selected {out}.liberty.v"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cells: Yosys failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    # Append the clock gates and check that every cell has a model
    text = Path(f"{out}.liberty.v").read_text()
    text += "".join(CLOCK_GATE.format(name=cell) for cell in sorted(gates))
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    if needed - defined:
        sys.exit(f"cells: no model written for {', '.join(sorted(needed - defined)[:10])}")
    out.write_text(text)
    print(f"cells: {len(defined)} models written to {out}")


if __name__ == "__main__":
    main()
