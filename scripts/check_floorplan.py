#!/usr/bin/env python3
"""Placed design and flow settings against the floorplan and scan targets"""

import argparse
import collections
import fnmatch
import re
import tomllib

import layout

ORIENTATIONS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"layer {name} is not named M<number>")
    return int(match.group(1))


def check_utilization(design, macros, targets):
    cell_area, core_area, share = layout.utilization(design, macros)
    share *= 100.0
    low = targets["target"] - targets["below"]
    high = targets["target"] + targets["above"]
    print(f"floorplan: utilization {share:.1f}% ({cell_area:.1f} of {core_area:.1f} um2), accepted {low:.1f}% to {high:.1f}%")
    return low <= share <= high


def check_square(design):
    left, bottom, right, top = design.core()
    die_left, die_bottom, die_right, die_top = design.die
    core_square = abs((right - left) - (top - bottom)) < 0.001
    die_square = abs((die_right - die_left) - (die_top - die_bottom)) < 0.001
    print(f"floorplan: core {right - left:.3f} x {top - bottom:.3f} um, die {die_right - die_left:.3f} x {die_top - die_bottom:.3f} um")
    return core_square and die_square


def check_pins(design, targets):
    passed = True
    sides = {side: targets[side] for side in ("north", "south", "east", "west") if side in targets}
    counts = collections.Counter()
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(pin.name, pattern) for pattern in patterns)]
        if len(wanted) != 1:
            print(f"floorplan: pin {pin.name} matches {len(wanted)} sides of the targets")
            passed = False
            continue
        if pin.x is None:
            print(f"floorplan: pin {pin.name} is not placed")
            passed = False
            continue
        side = layout.pin_side(design, pin)
        if side != wanted[0]:
            print(f"floorplan: pin {pin.name} is on the {side} edge, wanted {wanted[0]}")
            passed = False
        for layer in pin.layers:
            if layer not in targets["layers"]:
                print(f"floorplan: pin {pin.name} is on {layer}, wanted one of {', '.join(targets['layers'])}")
                passed = False
        counts[side] += 1
    print("floorplan: signal pins " + ", ".join(f"{n} {side}" for side, n in sorted(counts.items())))
    return passed


def check_macros(design, targets):
    passed = True
    for rule in targets:
        wanted = ORIENTATIONS.get(rule["orientation"], rule["orientation"])
        found = [c for c in design.components.values() if fnmatch.fnmatchcase(c.name, rule["instances"])]
        if not found:
            print(f"floorplan: no instance matches {rule['instances']}")
            passed = False
        for component in found:
            if component.orient != wanted:
                print(f"floorplan: {component.name} is {component.orient}, wanted {wanted}")
                passed = False
        print(f"floorplan: {len(found)} instances of {rule['instances']} checked for {wanted}")
    return passed


def check_keepouts(design, macros, targets):
    passed = True
    for keepout in targets:
        left, bottom, right, top = keepout["box"]
        inside = [c.name for c in design.components.values()
                  if c.x is not None and left <= c.x < right and bottom <= c.y < top
                  and layout.cell_kind(c.master) != "physical"]
        print(f"floorplan: keep-out {keepout['name']} holds {len(inside)} cells")
        passed = passed and not inside
    return passed


def check_layers(design, settings, targets):
    top = layer_number(targets["top_layer"])
    passed = True
    for key in ("signal_layers", "clock_layers"):
        highest = layer_number(settings[key].split("-")[-1])
        print(f"floorplan: setting {key} = {settings[key]}, top layer {targets['top_layer']}")
        passed = passed and highest <= top
    for name, words in design.special_nets.items():
        used = {w for w in words if re.fullmatch(r"M\d+", w)}
        above = sorted(w for w in used if layer_number(w) > top)
        if above:
            print(f"floorplan: supply net {name} uses {', '.join(above)}")
            passed = False
    for pin in design.pins.values():
        above = [layer for layer in pin.layers if layer_number(layer) > top]
        if above:
            print(f"floorplan: pin {pin.name} is on {', '.join(above)}")
            passed = False
    return passed


def check_chains(design, settings, targets):
    chains = targets["chains"]
    if int(settings["scan_chains"]) != chains:
        print(f"floorplan: setting scan_chains = {settings['scan_chains']}, wanted {chains}")
        return False

    # Index every net by its connections
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net

    def reached(net, seen):
        """Scan inputs and ports that a net reaches, through buffers and inverters"""
        found = []
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((instance, "SI"))
            elif instance not in seen and pin == "A" and re.match(r"^(BUF|INV|HB)", design.components[instance].master):
                seen.add(instance)
                found.extend(reached(net_of.get((instance, "Y")), seen))
        return found

    passed = True
    chained = set()
    for chain in range(chains):
        port = f"{targets['input']}[{chain}]"
        end = f"{targets['output']}[{chain}]"
        if port not in design.pins or end not in design.pins:
            print(f"floorplan: chain {chain} has no port {port} or {end}")
            passed = False
            continue
        net = design.pins[port].net
        length = 0
        while True:
            loads = [load for load in reached(net, set()) if load[1] == "SI" or load == ("PIN", end)]
            if loads == [("PIN", end)]:
                print(f"floorplan: chain {chain} from {port} to {end} holds {length} flops")
                break
            flops = [load[0] for load in loads if load[1] == "SI"]
            if len(flops) != 1 or flops[0] in chained:
                print(f"floorplan: chain {chain} breaks after {length} flops at net {net}")
                passed = False
                break
            chained.add(flops[0])
            length += 1
            net = net_of.get((flops[0], "QN"))
    scan_flops = {c.name for c in design.components.values() if c.master.startswith("SDF")}
    left_out = scan_flops - chained
    print(f"floorplan: {len(scan_flops)} scan flops, {len(left_out)} on no chain")
    return passed and not left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--targets", required=True, help="TOML file of the floorplan and scan targets")
    parser.add_argument("--settings", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("design", help="placed DEF")
    arguments = parser.parse_args()

    # Read targets, settings and layout
    print(f"floorplan: reading {arguments.design}")
    with open(arguments.targets, "rb") as file:
        targets = tomllib.load(file)
    settings = layout.read_settings(arguments.settings)
    macros = layout.read_lef(arguments.lef)
    design = layout.read_def(arguments.design, macros)

    # Check the utilization setting before the layout
    results = {}
    wanted = targets["utilization"]["target"] / 100.0
    results["utilization setting"] = abs(float(settings["core_utilization"]) - wanted) < 1e-6
    print(f"floorplan: setting core_utilization = {settings['core_utilization']}, target {wanted}")
    results["utilization"] = check_utilization(design, macros, targets["utilization"])
    if targets.get("core", {}).get("square"):
        results["square"] = check_square(design)
    results["pin sides"] = check_pins(design, targets["pins"])
    results["macro orientation"] = check_macros(design, targets.get("macro", []))
    results["keep-outs"] = check_keepouts(design, macros, targets.get("keepout", []))
    results["routing layers"] = check_layers(design, settings, targets["routing"])
    results["scan chains"] = check_chains(design, settings, targets["scan"])
    for name, passed in results.items():
        print(f"floorplan: {name} {'passed' if passed else 'FAILED'}")
    return all(results.values())


if __name__ == "__main__":
    layout.run(main)
