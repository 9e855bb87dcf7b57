#!/usr/bin/env python3
"""Bind of the cancel-bound probe to every tile of the top"""

import argparse
import re
import sys

# Probe port and the signal inside a tile that feeds it
TAPS = [
    ("reset", "reset"),
    ("valid", "valid"),
    ("ready", "u_wakeup.ready_q"),
    ("mask", "u_wakeup.mask_q"),
    ("source", "entry_source"),
    ("stage_valid", "stage_valid"),
    ("stage_mask", "stage_mask"),
    ("stage_source", "stage_source"),
    ("allocate0", "allocate0"),
    ("allocate1", "allocate1"),
    ("bcast", "entry_bcast"),
    ("request", "request"),
    ("pick", "pick"),
    ("poison", "poison"),
    ("issued", "issued"),
    ("bus_valid", "local_valid"),
    ("bus_tag", "local_tag"),
    ("bus_final", "local_final"),
    ("bus_cancel", "local_cancel"),
    ("cpl_valid", "cpl_valid"),
    ("cpl_tag", "cpl_tag"),
]



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="RTL of the top")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Find the tile instances
    with open(arguments.top) as handle:
        text = handle.read()
    tiles = sorted((int(number), name) for name, number in
                   re.findall(r"^\s*sched_tile\s+(?:#\(.*?\)\s*)?(u_tile_(\d+))\s*\(", text, re.M))
    numbers = [number for number, _ in tiles]
    if numbers != list(range(arguments.tiles)):
        sys.exit(f"taps: expected tiles 0 to {arguments.tiles - 1} in {arguments.top}, found {numbers}")
    print(f"taps: {len(tiles)} tiles in {arguments.top}")

    # Write one bind with each port packed from the highest tile down
    lines = [
        f"// Probe taps, written by tests/probe/taps.py from {arguments.top}",
        "",
        "bind sched_top cancel_probe u_cancel_probe (",
        f"  .clk({tiles[0][1]}.clk),",
    ]
    for port, signal in TAPS:
        joined = ", ".join(f"{name}.{signal}" for _, name in reversed(tiles))
        lines.append(f"  .{port}({{{joined}}}),")
    lines.append("  .top_reset(rst)")
    lines.append(");")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
