#!/usr/bin/env python3
"""Cell counts of a netlist or a DEF"""

import argparse
import collections
import sys

import layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("design")
    arguments = parser.parse_args()

    # Read the cells
    macros = layout.read_lef(arguments.lef)
    if arguments.design.endswith((".def", ".def.gz")):
        masters = [c.master for c in layout.read_def(arguments.design, macros).components.values()]
    else:
        masters = list(layout.read_netlist(arguments.design).values())
    unknown = sorted({m for m in masters if m not in macros})
    if unknown:
        sys.exit(f"cell_count: no LEF for {', '.join(unknown[:5])}")

    # Count by kind and threshold voltage
    kinds = collections.Counter()
    areas = collections.Counter()
    thresholds = collections.Counter()
    for master in masters:
        kind = layout.cell_kind(master)
        kinds[kind] += 1
        areas[kind] += macros[master].width * macros[master].height
        if kind != "physical":
            thresholds[layout.threshold(master)] += 1

    cells = sum(n for k, n in kinds.items() if k != "physical")
    print(f"{'kind':12} {'cells':>8} {'area um2':>10}")
    for kind in ("register", "clock gate", "logic", "buffer", "tie", "physical"):
        print(f"{kind:12} {kinds[kind]:8d} {areas[kind]:10.1f}")
    print(f"{'cells':12} {cells:8d} {sum(a for k, a in areas.items() if k != 'physical'):10.1f}")
    logic = kinds["register"] + kinds["clock gate"] + kinds["logic"]
    print(f"{'no buf, tie':12} {logic:8d}")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"{name:12} {thresholds[name]:8d} {100.0 * thresholds[name] / max(cells, 1):9.1f}%")


if __name__ == "__main__":
    main()
