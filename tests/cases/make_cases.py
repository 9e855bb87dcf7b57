#!/usr/bin/env python3
"""Layouts for the check scripts"""

import pathlib

HERE = pathlib.Path(__file__).parent
UNITS = 1000
ROW = 270
SITE = 54


def header(name, die):
    return [
        "# Written by tests/cases/make_cases.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {name} ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {die} {die} ) ;",
    ]


def tile(name, slvt_share=0.25, logic_cells=155, wrong_side=False, broken_chain=False):
    """A 6.48 um square block with a 5.4 um core, two scan chains of three flops and some logic"""
    die = 6480
    margin = 540
    rows = 20
    lines = header(name, die)
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {margin} {margin + row * ROW} {orient} DO 100 BY 1 STEP {SITE} 0 ;")

    # Cells: six scan flops, then logic split between SLVT and RVT
    components = []
    for flop in range(6):
        components.append((f"flop_{flop}", "SDFHx1_ASAP7_75t_R"))
    slvt = round(logic_cells * slvt_share)
    for cell in range(logic_cells):
        threshold = "SL" if cell < slvt else "R"
        components.append((f"gate_{cell}", f"AND2x2_ASAP7_75t_{threshold}"))
    lines.append(f"COMPONENTS {len(components)} ;")
    for index, (instance, master) in enumerate(components):
        x = margin + (index % 10) * 540
        y = margin + (index // 10) * ROW
        lines.append(f"    - {instance} {master} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")

    # Pins by side: north at the top edge, south at the bottom, east at the right
    pins = [
        ("clk", "INPUT", "M5", 3000, die - 42),
        ("scan_in[0]", "INPUT", "M5", 3200, die - 42),
        ("scan_in[1]", "INPUT", "M5", 3400, die - 42),
        ("scan_out[0]", "OUTPUT", "M5", 3600, die - 42),
        ("scan_out[1]", "OUTPUT", "M5", 3800, die - 42),
        ("wr_valid[0]", "INPUT", "M5", 1000, die - 42),
        ("issue_valid", "OUTPUT", "M5", 1000, 42),
        ("bus_valid", "OUTPUT", "M4", die - 42, 1000),
    ]
    if wrong_side:
        pins[-1] = ("bus_valid", "OUTPUT", "M4", 42, 1000)
    lines.append(f"PINS {len(pins)} ;")
    for pin, direction, layer, x, y in pins:
        lines.append(f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 -42 ) ( 12 42 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    # Chains: scan_in[k] through three flops to scan_out[k]
    nets = []
    for chain in range(2):
        previous = f"scan_in[{chain}]"
        connections = [f"( PIN scan_in[{chain}] )"]
        for step in range(3):
            flop = f"flop_{chain * 3 + step}"
            nets.append((previous, connections + [f"( {flop} SI )"]))
            previous = f"chain_{chain}_{step}"
            connections = [f"( {flop} QN )"]
            if broken_chain and chain == 1 and step == 1:
                connections = [f"( {flop} QN ) ( gate_0 A )"]
                nets.append((previous, connections))
                previous = f"chain_{chain}_{step}_cut"
                connections = []
        nets.append((previous, connections + [f"( PIN scan_out[{chain}] )"]))
    lines.append(f"NETS {len(nets)} ;")
    for net, connections in nets:
        lines.append(f"    - {net} {' '.join(connections)} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def top(name, channel):
    """Four blocks of 20 um in a row, with channels of the given width"""
    die = 200000
    lines = header(name, die)
    lines.append("COMPONENTS 5 ;")
    for column in range(4):
        x = 10000 + column * (20000 + channel)
        orient = "N" if column % 2 == 0 else "FN"
        lines.append(f"    - u_block_{column} case_block + FIXED ( {x} 10000 ) {orient} ;")
    lines.append("    - u_gate AND2x2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;")
    lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    cases = {
        "check_tile_good.def": tile("case_tile"),
        "check_tile_slvt_bad.def": tile("case_tile", slvt_share=0.5),
        "check_tile_sparse_bad.def": tile("case_tile", logic_cells=60),
        "check_tile_pins_bad.def": tile("case_tile", wrong_side=True),
        "check_tile_chain_bad.def": tile("case_tile", broken_chain=True),
        "check_top_good.def": top("case_top", 10000),
        "check_top_wide_bad.def": top("case_top", 15000),
    }
    for name, text in cases.items():
        (HERE / name).write_text(text)
        print(f"cases: wrote {name}")


if __name__ == "__main__":
    main()
