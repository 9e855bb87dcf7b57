#!/usr/bin/env python3
"""Utilization of a placed block"""

import argparse

import layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=52.0, help="target in percent")
    parser.add_argument("--below", type=float, default=1.0, help="points allowed under the target")
    parser.add_argument("--above", type=float, default=5.0, help="points allowed over the target")
    parser.add_argument("design", help="placed DEF")
    arguments = parser.parse_args()

    # Measure cells against the core
    print(f"utilization: reading {arguments.design}")
    macros = layout.read_lef(arguments.lef)
    design = layout.read_def(arguments.design, macros)
    cell_area, core_area, share = layout.utilization(design, macros)
    share *= 100.0
    low = arguments.target - arguments.below
    high = arguments.target + arguments.above
    print(f"utilization: cells {cell_area:.1f} um2 in a core of {core_area:.1f} um2, {share:.1f}%, "
          f"accepted {low:.1f}% to {high:.1f}%")
    return low <= share <= high


if __name__ == "__main__":
    layout.run(main)
