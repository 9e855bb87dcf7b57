#!/usr/bin/env python3
"""Chain list of a scan shift run"""

import argparse
import re
import sys
from collections import Counter


def read_chains(path):
    """Flop names of each chain, from the flow's chain list"""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                sys.exit(f"chains: {path} line {number} cannot be read: {line.rstrip()}")
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if not chains:
        sys.exit(f"chains: {path} lists no chain")
    return chains


def read_instances(path):
    """Instance name and cell of every instance line of a netlist"""
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def check_flops(chains, instances, label):
    """Every flop of every chain must be a scan flop of the netlist"""
    for chain, flops in sorted(chains.items()):
        counts = Counter(flops)
        repeated = [name for name, count in counts.items() if count > 1]
        if repeated:
            sys.exit(f"chains: {label} chain {chain} lists {repeated[0]} twice")
        for name in flops:
            cell = instances.get(name)
            if cell is None:
                sys.exit(f"chains: {label} chain {chain} flop {name} is not in the netlist")
            if not cell.startswith("SDF"):
                sys.exit(f"chains: {label} chain {chain} flop {name} is a {cell}, not a scan flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--tile-chains", help="chain list of the tile, for the top")
    parser.add_argument("--tile-netlist", help="netlist of the tile, for the top")
    parser.add_argument("--tile-module", default="sched_tile")
    parser.add_argument("--root", required=True, help="hierarchical name of the level in the testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--order-out", required=True, help="taps of every flop's output, chain by chain")
    arguments = parser.parse_args()

    # Check the level's own chains against its netlist
    chains = read_chains(arguments.chains)
    instances = read_instances(arguments.netlist)
    check_flops(chains, instances, arguments.chains)
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    paths = {chain: [f"{arguments.root}.\\{name} " for name in flops] for chain, flops in chains.items()}
    print(f"chains: {arguments.chains}: " + ", ".join(f"chain {c} {n}" for c, n in sorted(lengths.items())))

    # Give each tile instance of the top its own chains, chain k of tile t on scan_in[t*chains+k]
    if arguments.tile_chains:
        tile_chains = read_chains(arguments.tile_chains)
        check_flops(tile_chains, read_instances(arguments.tile_netlist), arguments.tile_chains)
        per_tile = len(tile_chains)
        tiles = sorted((int(re.search(r"(\d+)$", name).group(1)), name)
                       for name, cell in instances.items() if cell == arguments.tile_module)
        if not tiles:
            sys.exit(f"chains: {arguments.netlist} holds no {arguments.tile_module}")
        for tile, instance in tiles:
            for k, flops in sorted(tile_chains.items()):
                chain = tile * per_tile + k
                if chain in lengths:
                    sys.exit(f"chains: chain {chain} is both a tile chain and a chain of the top")
                lengths[chain] = len(flops)
                paths[chain] = [f"{arguments.root}.{instance}.\\{name} " for name in flops]
        print(f"chains: {len(tiles)} tiles of {per_tile} chains of "
              + " and ".join(str(len(flops)) for _, flops in sorted(tile_chains.items())) + " flops")

    # Write chain, length and inversion, since every scan flop drives the next from its inverted output
    expected = list(range(max(lengths) + 1))
    if sorted(lengths) != expected:
        sys.exit(f"chains: chains {sorted(set(expected) - set(lengths))} are missing")
    with open(arguments.out, "w") as handle:
        for chain, length in sorted(lengths.items()):
            handle.write(f"{chain} {length} {length % 2}\n")
    print(f"chains: {len(lengths)} chains written to {arguments.out}")

    # Tap every flop's output, chain after chain from its scan input
    total = sum(lengths.values())
    lines = [f"// Chain order taps, written by tests/scan/chains.py from {arguments.chains}", "",
             "package scan_order_pkg;", f"  localparam int FLOPS = {total};", "endpackage", "",
             "module scan_order (", "  output logic [scan_order_pkg::FLOPS-1:0] state", ");", ""]
    bit = 0
    for chain in sorted(paths):
        for path in paths[chain]:
            lines.append(f"  assign state[{bit}] = {path}.QN;")
            bit += 1
    lines += ["", "endmodule", ""]
    with open(arguments.order_out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"chains: {total} flop outputs tapped in {arguments.order_out}")


if __name__ == "__main__":
    main()
