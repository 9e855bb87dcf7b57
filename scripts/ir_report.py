#!/usr/bin/env python3
"""IR drop at 1.25 times the peak power"""

import argparse
import json
import re

import layout

SCALE = 1.25
LIMIT = 3.0
SHARES = {"tile": 0.4, "top": 2.0}
FEEDS = {"VDD": "tiles 0-3", "VDD_V": "tiles 4-7"}
DROP = re.compile(r"^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\)")


def read_drops(path, level):
    """Drop of each supply net in percent of the supply, from a sign-off report's ir section"""
    with open(path) as stream:
        report = json.load(stream)
    section = report.get("checks", {}).get("ir")
    if not section:
        raise ValueError(f"{level} report {path} has no ir section")
    drops = {}
    for item in section.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            raise ValueError(f"{level} report {path} item {item['name']} gives no drop: {item['text']}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{level} report {path} has an ir section without drops ({section.get('status')})")
    power = report.get("figures", {}).get("power_mw")
    print(f"ir: {level} report {path}, ir {section.get('status')}, workload power "
          f"{'unknown' if power is None else f'{power:.3f} mW'}")
    for net, drop in sorted(drops.items()):
        print(f"ir: {level} {net} {drop:.4f} %")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="sign-off report of the tile")
    parser.add_argument("--top", required=True, help="sign-off report of the top")
    arguments = parser.parse_args()

    # Read both levels
    tile = read_drops(arguments.tile, "tile")
    top = read_drops(arguments.top, "top")
    for net in FEEDS:
        if net not in top:
            raise ValueError(f"top report {arguments.top} has no drop of {net}")
    if "VDD" not in tile:
        raise ValueError(f"tile report {arguments.tile} has no drop of VDD")

    # Hold each level to its share at the workload's power
    passed = True
    print("ir: shares at the workload's power")
    shares = [("tile", "VDD", tile["VDD"])] + [("top", net, top[net]) for net in FEEDS]
    for level, net, drop in shares:
        verdict = "over" if drop > SHARES[level] else "within"
        print(f"ir:   {level:<5} {net:<6} {drop:7.4f} %  {verdict} {SHARES[level]:.1f} %")

    # Add the tile's drop to the top's net that feeds it and scale both by the power
    # A static drop is the grid's resistance times the current, and the current grows with the power
    # at a fixed supply, so 1.25 times the power gives 1.25 times each drop.
    print(f"ir: a static drop is linear in the current, so each drop is scaled by {SCALE:g}")
    print(f"ir: drops at {SCALE:g} times the workload's power against {LIMIT:g} %")
    print(f"ir:   {'net':<6} {'feeds':<10} {'top':>8} {'tile':>8} {'sum':>8} {'scaled':>8} {'limit':>6}")
    for net, tiles in FEEDS.items():
        total = top[net] + tile["VDD"]
        scaled = SCALE * total
        verdict = "FAIL" if scaled > LIMIT else "PASS"
        print(f"ir:   {net:<6} {tiles:<10} {top[net]:7.4f}% {tile['VDD']:7.4f}% {total:7.4f}% {scaled:7.4f}%"
              f" {LIMIT:5.1f}% {verdict}")
        passed = passed and scaled <= LIMIT

    # Show the ground, which the requirement leaves out
    if "VSS" in top and "VSS" in tile:
        total = top["VSS"] + tile["VSS"]
        print(f"ir:   {'VSS':<6} {'all':<10} {top['VSS']:7.4f}% {tile['VSS']:7.4f}% {total:7.4f}%"
              f" {SCALE * total:7.4f}%  no limit")
    return passed


if __name__ == "__main__":
    layout.run(main)
