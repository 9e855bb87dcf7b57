#!/usr/bin/env python3
"""Buffer trace of a final top"""

import argparse
import collections
import re
import sys

BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
PORT_UNITS = [
    ("disp_", "dispatch in"),
    ("cpl_", "completion"),
    ("crd_", "credits"),
    ("iss_", "issue"),
    ("scan_", "scan"),
    ("rst_n", "reset"),
    ("clk", "clock"),
]
TILE_PIN_UNITS = [
    ("bus_", "broadcast"),
    ("peer_", "broadcast"),
    ("far_", "broadcast"),
    ("cpl_", "completion"),
    ("issue_", "issue"),
    ("wr_", "write port"),
    ("scan_", "scan"),
    ("clk", "clock"),
    ("rst", "reset"),
    ("policy", "configuration"),
]
INSTANCE_UNITS = [
    (r"^lane\[\d\]\.u_lane_match\.", "lane match"),
    (r"^lane\[\d\]\.", "lane"),
    (r"^u_dispatch\.", "dispatch"),
    (r"^u_scoreboard\.", "scoreboard"),
    (r"^u_steer\.", "steer"),
    (r"^u_broadcast\.(completion|half_completion)", "completion"),
    (r"^u_broadcast\.", "broadcast"),
    (r"^u_issue_out\.", "issue"),
    (r"^u_credits\.", "credits"),
    (r"^u_config\.", "configuration"),
    (r"^u_reset_sync\.", "reset"),
    (r"^u_clamp_\d\.", "clamp"),
    (r"^u_clock_", "clock"),
]
STAGES = ["floorplan", "place_global", "resize", "clock", "global_route", "eco"]
CLASSES = [
    "clock",
    "scan",
    "reset and configuration",
    "dispatch inputs",
    "dispatch register to write lanes",
    "write lanes to tiles",
    "scoreboard reads and writes",
    "tag and cancel broadcast",
    "completion wakeup",
    "issue outputs",
    "credits",
    "other logic",
]


class TraceError(Exception):
    pass


def read_lef(paths):
    """Pin directions and sizes of every macro."""
    directions = {}
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, sizes, blocks


def component_names(path):
    """Instance names of a DEF's components section."""
    names = set()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    raise TraceError(f"{path} has no complete COMPONENTS section")


def read_final(path):
    """Components with master and place, and each net's connections, of the final DEF."""
    components = {}
    nets = {}
    units = None
    section = None
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                if section == "nets" and current:
                    nets[current[0]] = current[1]
                section = None
                current = None
            elif section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not place:
                    raise TraceError(f"component {name} has no place")
                components[name] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    if current:
                        nets[current[0]] = current[1]
                    current = (stripped.split()[1].replace("\\", ""), [])
                if current is not None and not stripped.startswith(("+ ROUTED", "NEW", "+ FIXED")):
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        current[1].append((inst.replace("\\", ""), pin.replace("\\", "")))
    if units is None:
        raise TraceError(f"{path} has no UNITS line")
    if not components or not nets:
        raise TraceError(f"{path} lacks components or nets")
    return components, nets, units


def first(rules, name, default=None):
    for prefix, unit in rules:
        if name.startswith(prefix):
            return unit
    return default


def instance_unit(name):
    for pattern, unit in INSTANCE_UNITS:
        if re.match(pattern, name):
            return unit
    return None


class Design:
    def __init__(self, components, nets, directions, blocks):
        self.components = components
        self.directions = directions
        self.blocks = blocks
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.input_net = {}
        self.output_net = {}
        self.ports = collections.defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.ports[net].append(pin)
                    continue
                if inst not in components:
                    raise TraceError(f"net {net} names a missing instance {inst}")
                direction = directions.get(components[inst][0], {}).get(pin)
                if direction is None:
                    raise TraceError(f"pin {pin} of {components[inst][0]} has no direction in the LEF")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.output_net[inst] = net
                else:
                    self.loads[net].append((inst, pin))
                    if self.is_buffer(inst):
                        self.input_net[inst] = net

    def is_buffer(self, inst):
        return inst in self.components and BUFFER_MASTER.match(self.components[inst][0]) is not None

    def root(self, buffer):
        """The driver of the buffer tree that holds this buffer: a gate's output, a tile pin or a port."""
        seen = set()
        inst = buffer
        while True:
            if inst in seen:
                raise TraceError(f"buffer loop through {inst}")
            seen.add(inst)
            net = self.input_net.get(inst)
            if net is None:
                raise TraceError(f"buffer {inst} has no input net")
            driver = self.driver.get(net)
            if driver is None:
                ports = self.ports.get(net)
                if not ports:
                    raise TraceError(f"buffer {inst} has an undriven input net {net}")
                return ("port", ports[0]), net
            if not self.is_buffer(driver[0]):
                return ("pin", driver), net
            inst = driver[0]

    def served(self, buffer, memo):
        """End loads and output ports under one buffer."""
        if buffer in memo:
            return memo[buffer]
        sinks = []
        ports = []
        stack = [buffer]
        while stack:
            inst = stack.pop()
            if inst in memo and inst != buffer:
                sinks.extend(memo[inst][0])
                ports.extend(memo[inst][1])
                continue
            net = self.output_net.get(inst)
            if net is None:
                continue
            ports.extend(self.ports.get(net, []))
            for load, pin in self.loads.get(net, []):
                if self.is_buffer(load):
                    stack.append(load)
                else:
                    sinks.append((load, pin))
        memo[buffer] = (sinks, ports)
        return memo[buffer]

    def tree(self, net):
        """Buffers and end loads of the tree that a root net starts."""
        buffers = []
        sinks = []
        ports = []
        queue = [net]
        while queue:
            current = queue.pop()
            ports.extend(self.ports.get(current, []))
            for inst, pin in self.loads.get(current, []):
                if self.is_buffer(inst):
                    buffers.append(inst)
                    out = self.output_net.get(inst)
                    if out is not None:
                        queue.append(out)
                else:
                    sinks.append((inst, pin))
        return buffers, sinks, ports


def pin_unit(design, inst, pin):
    if inst in design.components and design.components[inst][0] in design.blocks:
        return first(TILE_PIN_UNITS, pin, "tile")
    if pin in ("SI", "SE"):
        return "scan"
    if pin in ("CLK", "GCLK"):
        return "clock"
    return instance_unit(inst) or "logic"


def net_class(root_unit, sink_units):
    """Class of a buffer tree, by the unit of its root where that is named, else by its loads."""
    units = set(sink_units)
    if root_unit == "clock" or "clock" in units:
        return "clock"
    if root_unit == "scan" or units == {"scan"}:
        return "scan"
    if root_unit in ("reset", "configuration") or (units and units <= {"reset", "configuration"}):
        return "reset and configuration"
    by_root = {
        "dispatch in": "dispatch inputs",
        "scoreboard": "scoreboard reads and writes",
        "broadcast": "tag and cancel broadcast",
        "completion": "completion wakeup",
        "issue": "issue outputs",
        "credits": "credits",
    }
    if root_unit in by_root:
        return by_root[root_unit]
    if root_unit == "dispatch":
        if units & {"lane", "lane match", "logic"} or not units & {"scoreboard"}:
            return "dispatch register to write lanes"
        return "scoreboard reads and writes"
    if "write port" in units:
        return "write lanes to tiles"
    for unit, kind in (("broadcast", "tag and cancel broadcast"), ("completion", "completion wakeup"),
                       ("issue", "issue outputs"), ("credits", "credits"), ("scoreboard", "scoreboard reads and writes")):
        if unit in units:
            return kind
    if root_unit in ("lane", "lane match") or units & {"lane", "lane match"}:
        return "dispatch register to write lanes"
    return "other logic"


class Floorplan:
    def __init__(self, design, sizes, units):
        boxes = []
        for name, (master, x, y, orient) in design.components.items():
            if master in design.blocks:
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((x / units, y / units, x / units + width, y / units + height))
        if len(boxes) != 8:
            raise TraceError(f"found {len(boxes)} tiles, not 8")
        self.boxes = boxes
        lefts = sorted({round(box[0], 3) for box in boxes})
        rights = sorted({round(box[2], 3) for box in boxes})
        bottoms = sorted({round(box[1], 3) for box in boxes})
        tops = sorted({round(box[3], 3) for box in boxes})
        if len(lefts) != 4 or len(bottoms) != 2:
            raise TraceError("the tiles do not form two rows of four")
        self.lefts, self.rights, self.bottoms, self.tops = lefts, rights, bottoms, tops

    def part(self, x, y):
        for left, bottom, right, top in self.boxes:
            if left <= x < right and bottom <= y < top:
                return "over a tile"
        if y >= self.tops[1]:
            return "north strip"
        if y < self.bottoms[0]:
            return "south strip"
        if self.tops[0] <= y < self.bottoms[1]:
            return "channel between the rows"
        if x < self.lefts[0] or x >= self.rights[3]:
            return "edge"
        if self.rights[1] <= x < self.lefts[2]:
            return "channel between the halves"
        return "inner channel of a half"


def step_of(name, stage):
    if stage == "floorplan":
        return "synthesis"
    if stage == "place_global":
        return "repair in placement"
    if stage == "resize":
        if re.match(r"^(input|output)\d+$", name):
            return "port buffering"
        return "repair after placement"
    if stage == "clock":
        if name.startswith(("clkbuf_", "clock_")):
            return "clock tree"
        if name.startswith("hold"):
            return "hold repair at the tree"
        return "setup repair at the tree"
    if stage == "global_route":
        if name.startswith("hold"):
            return "hold repair at global route"
        return "setup repair at global route"
    return "ECO"


STEPS = [
    "synthesis",
    "repair in placement",
    "port buffering",
    "repair after placement",
    "clock tree",
    "setup repair at the tree",
    "hold repair at the tree",
    "setup repair at global route",
    "hold repair at global route",
    "ECO",
]


def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        column = header.index("total_w")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])
    return power


def table(title, rows, columns):
    widths = [max(len(str(row[i])) for row in rows + [columns]) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(c).ljust(w) for c, w in zip(columns, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Class every buffer, inverter and delay cell of a final top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder, holding each stage's DEF")
    parser.add_argument("--final", help="the final DEF, by default final.def in the build folder")
    parser.add_argument("--power", help="a power table by instance, in watts (optional)")
    parser.add_argument("--output", help="file for the tables")
    args = parser.parse_args()

    try:
        print("trace: reading the LEF", flush=True)
        directions, sizes, blocks = read_lef(args.lef)
        stage_names = []
        for stage in STAGES:
            path = f"{args.build}/{stage}.def"
            print(f"trace: reading {path}", flush=True)
            stage_names.append((stage, component_names(path)))
        final = args.final or f"{args.build}/final.def"
        print(f"trace: reading {final}", flush=True)
        components, nets, units = read_final(final)
        design = Design(components, nets, directions, blocks)
        floorplan = Floorplan(design, sizes, units)
        power = read_power(args.power) if args.power else None

        print("trace: classing the buffers", flush=True)
        counts = collections.Counter()
        watts = collections.Counter()
        parts = collections.Counter()
        short = collections.Counter()
        roots = {}
        memo = {}
        buffers = [name for name in components if design.is_buffer(name)]
        for name in buffers:
            stage = next((stage for stage, names in stage_names if name in names), None)
            if stage is None:
                raise TraceError(f"buffer {name} is in no stage before the final one")
            step = step_of(name, stage)
            root, net = design.root(name)
            if net not in roots:
                if root[0] == "port":
                    roots[net] = first(PORT_UNITS, root[1])
                else:
                    roots[net] = pin_unit(design, *root[1])
            sinks, ports = design.served(name, memo)
            sink_units = [pin_unit(design, inst, pin) for inst, pin in sinks]
            sink_units += [first(PORT_UNITS, port) for port in ports]
            kind = net_class(roots[net], sink_units)
            points = [components[inst][1:3] for inst, _ in sinks]
            feed = design.driver.get(design.input_net[name])
            if feed is not None:
                points.append(components[feed[0]][1:3])
            span = 0.0
            if points:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                span = (max(xs) - min(xs) + max(ys) - min(ys)) / units
            fanout = len(sinks) + len(ports)
            master, x, y, _ = components[name]
            part = floorplan.part(x / units, y / units)
            counts[(kind, step)] += 1
            parts[(kind, part)] += 1
            if span < 25.0 and fanout <= 24 and not step.startswith("hold") and kind != "clock":
                short[kind] += 1
            if power is not None:
                if name not in power:
                    raise TraceError(f"buffer {name} is not in the power table")
                watts[(kind, step)] += power[name]

        cells = sum(1 for master, *_ in components.values() if not master.startswith(("FILLER", "TAPCELL")) and master not in blocks)
        print(f"trace: {cells} cells of the top's own without taps and fill, {len(buffers)} of them buffers, inverters and delay cells")

        steps = [step for step in STEPS if any(counts[(kind, step)] for kind in CLASSES)]
        rows = []
        for kind in CLASSES:
            total = sum(counts[(kind, step)] for step in STEPS)
            if not total:
                continue
            row = [kind] + [counts[(kind, step)] or "" for step in steps] + [total, short[kind] or ""]
            if power is not None:
                row.append(f"{sum(watts[(kind, step)] for step in STEPS) * 1e3:.2f}")
            rows.append(row)
        total_row = ["all"] + [sum(counts[(kind, step)] for kind in CLASSES) for step in steps]
        total_row += [len(buffers), sum(short.values())]
        if power is not None:
            total_row.append(f"{sum(watts.values()) * 1e3:.2f}")
        rows.append(total_row)
        columns = ["net class"] + steps + ["all", "short"]
        if power is not None:
            columns.append("mW")
        text = table("Buffers, inverters and delay cells by net class and the step that inserted them", rows, columns)

        places = sorted({part for _, part in parts})
        part_rows = [[kind] + [parts[(kind, part)] or "" for part in places] for kind in CLASSES
                     if any(parts[(kind, part)] for part in places)]
        text += "\n" + table("The same cells by part of the floorplan", part_rows, ["net class"] + places)
        print(text)
        if args.output:
            with open(args.output, "w") as file:
                file.write(text)
    except (TraceError, OSError, ValueError, KeyError) as error:
        print(f"trace: FAIL {error}")
        return 1
    print("trace: PASS every buffer has a step and a net class")
    return 0


if __name__ == "__main__":
    sys.exit(main())
