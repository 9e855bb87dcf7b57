#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken"""

import argparse
import re
import sys


def find_scan_input(lines, name):
    """Line index and net of the SI connection of one flop"""
    start = None
    for index, line in enumerate(lines):
        match = re.match(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", line)
        if match and match.group(1).lstrip("\\") == name:
            start = index
            break
    if start is None:
        sys.exit(f"break_chain: flop {name} is not in the netlist")
    for index in range(start, len(lines)):
        match = re.search(r"\.SI\(([^()]*)\)", lines[index])
        if match:
            return index, match.group(1)
        if lines[index].rstrip().endswith(");"):
            break
    sys.exit(f"break_chain: flop {name} has no SI connection")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain list")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--mode", choices=["cut", "swap", "order"], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Find the chain's flops in order
    flops = []
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and int(fields[0]) == arguments.chain:
                flops.append(fields[1].replace("\\", ""))
    if len(flops) < 3:
        sys.exit(f"break_chain: chain {arguments.chain} has {len(flops)} flops")
    with open(arguments.netlist) as handle:
        lines = handle.readlines()

    # Leave the scan input of the middle flop unconnected
    if arguments.mode == "cut":
        name = flops[len(flops) // 2]
        index, net = find_scan_input(lines, name)
        lines[index] = lines[index].replace(f".SI({net})", ".SI()")
        print(f"break_chain: chain {arguments.chain} cut at flop {len(flops) // 2 + 1} of {len(flops)} "
              f"({name}), its SI was {net}")

    # Swap two neighbouring flops by turning their scan inputs and the next one's, so the chain keeps its length
    elif arguments.mode == "order":
        position = len(flops) // 2
        names = flops[position:position + 3]
        found = [find_scan_input(lines, name) for name in names]
        nets = [net for _, net in found]
        for (index, net), new in zip(found, [nets[2], nets[0], nets[1]]):
            lines[index] = lines[index].replace(f".SI({net})", f".SI({new})")
        print(f"break_chain: chain {arguments.chain} flops {position + 1} and {position + 2} of {len(flops)} "
              f"change places ({names[0]}, {names[1]})")

    # Swap the scan inputs of two flops, which shortens the chain and closes a loop
    else:
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        first_index, first_net = find_scan_input(lines, first)
        second_index, second_net = find_scan_input(lines, second)
        lines[first_index] = lines[first_index].replace(f".SI({first_net})", f".SI({second_net})")
        lines[second_index] = lines[second_index].replace(f".SI({second_net})", f".SI({first_net})")
        print(f"break_chain: chain {arguments.chain} flops {len(flops) // 3 + 1} and {2 * len(flops) // 3 + 1} "
              f"of {len(flops)} swapped ({first}, {second})")

    with open(arguments.out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
