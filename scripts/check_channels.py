#!/usr/bin/env python3
"""Channel widths between the hardened blocks of a level"""

import argparse
import fnmatch

import layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the blocks' sizes")
    parser.add_argument("--instances", default="*", help="pattern of the block instances")
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel in microns")
    parser.add_argument("design", help="placed DEF")
    arguments = parser.parse_args()

    # Find the placed blocks and their outlines
    print(f"channels: reading {arguments.design}")
    macros = layout.read_lef(arguments.lef)
    design = layout.read_def(arguments.design, macros)
    boxes = {}
    for component in design.components.values():
        if component.master not in macros or not fnmatch.fnmatchcase(component.name, arguments.instances):
            continue
        if macros[component.master].kind != "BLOCK":
            continue
        if component.x is None:
            raise ValueError(f"block {component.name} is not placed")
        macro = macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[component.name] = (component.x, component.y, component.x + width, component.y + height)
    if len(boxes) < 2:
        raise ValueError(f"{len(boxes)} blocks match {arguments.instances}, at least two are needed")
    print(f"channels: {len(boxes)} blocks")

    # Measure the gap from each block to its nearest neighbour to the east and to the north
    passed = True
    widest = 0.0
    for name, (left, bottom, right, top) in sorted(boxes.items()):
        for direction in ("east", "north"):
            gaps = []
            for other, (other_left, other_bottom, other_right, other_top) in boxes.items():
                if other == name:
                    continue
                if direction == "east" and other_left >= left and min(top, other_top) > max(bottom, other_bottom):
                    gaps.append((other_left - right, other))
                if direction == "north" and other_bottom >= bottom and min(right, other_right) > max(left, other_left):
                    gaps.append((other_bottom - top, other))
            if not gaps:
                continue
            gap, neighbour = min(gaps)
            widest = max(widest, gap)
            if gap < 0 or gap > arguments.limit:
                print(f"channels: {name} to {neighbour} ({direction}) is {gap:.2f} um")
                passed = False
    print(f"channels: widest {widest:.2f} um against at most {arguments.limit:.2f} um")
    return passed


if __name__ == "__main__":
    layout.run(main)
