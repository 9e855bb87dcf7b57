#!/usr/bin/env python3
"""Share of SLVT cells in a level"""

import argparse

import layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("design", help="placed DEF or gate netlist")
    arguments = parser.parse_args()

    # Read the cells
    print(f"vt share: reading {arguments.design}")
    macros = layout.read_lef(arguments.lef)
    if arguments.design.endswith((".def", ".def.gz")):
        masters = [c.master for c in layout.read_def(arguments.design, macros).components.values()]
    else:
        masters = list(layout.read_netlist(arguments.design).values())

    # Count every cell but taps, fill and hardened blocks, which are checked on their own
    blocks = [m for m in masters if m in macros and macros[m].kind == "BLOCK"]
    if blocks:
        print(f"vt share: {len(blocks)} hardened blocks left out ({', '.join(sorted(set(blocks)))})")
    cells = [m for m in masters if layout.cell_kind(m) != "physical" and m not in blocks]
    if not cells:
        raise ValueError("no cells found")
    unknown = sorted({m for m in cells if layout.threshold(m) is None})
    if unknown:
        raise ValueError(f"no threshold voltage in the names {', '.join(unknown[:5])}")
    slvt = sum(1 for m in cells if layout.threshold(m) == "SLVT")
    share = 100.0 * slvt / len(cells)
    print(f"vt share: {slvt} SLVT of {len(cells)} cells, {share:.1f}% against at most {arguments.limit:.1f}%")
    return share <= arguments.limit


if __name__ == "__main__":
    layout.run(main)
