#!/usr/bin/env python3
"""Copy of a netlist with one clamp gate bypassed"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", default="u_clamp_6.u_tile_6_clamp.gate[11].u_and")
    arguments = parser.parse_args()

    # Find the gate's statement by its escaped name
    with open(arguments.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*AND2x\d+_ASAP7_75t_\w+\s+\\" + re.escape(arguments.gate) + r"\s+\((.*?)\);",
                         re.S | re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        print(f"remove_clamp: found {len(matches)} gates named {arguments.gate}")
        return 1
    match = matches[0]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    if "A" not in pins or "Y" not in pins:
        print(f"remove_clamp: {arguments.gate} lacks pin A or Y")
        return 1

    # Join the tile's net straight to the clamped net
    bypass = f"\n  assign {pins['Y'].strip()} = {pins['A'].strip()};"
    with open(arguments.output, "w") as handle:
        handle.write(text[:match.start()] + bypass + text[match.end():])
    print(f"remove_clamp: {arguments.gate} replaced by assign {pins['Y'].strip()} = {pins['A'].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
