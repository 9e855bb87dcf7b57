#!/usr/bin/env python3
"""Switched capacitance of the dispatch broadcast"""

import argparse
import collections
import gzip
import math
import re
import sys

from buffer_trace import table

HALVES = ("west", "east")
WORD_BITS = 72
PORT_LSB = 72
FANOUT_LIMIT = 24


class EstimateError(Exception):
    pass


def read_trees(path):
    bits = {}
    buffers = collections.defaultdict(list)
    header = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "bit":
                    fields = dict(word.split("=", 1) for word in words[4:])
                    entry = {key: float(value) for key, value in fields.items()}
                    entry["register"] = words[3]
                    bits[(int(words[1]), int(words[2]))] = entry
                elif kind == "buffer":
                    buffers[(int(words[1]), int(words[2]))].append((words[3], words[4], int(words[5])))
                elif kind == "die":
                    header["middle"] = float(words[1])
                elif kind == "wire":
                    header["length"], header["wire"], header["ohms"] = (float(word) for word in words[1:4])
                elif kind == "flop_pin":
                    header[f"flop {words[2]}"] = float(words[3])
                    header["flop"] = words[1]
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise EstimateError(f"{path} line {number} cannot be parsed")
    for key in ("middle", "wire", "flop CLK", "flop D"):
        if key not in header:
            raise EstimateError(f"{path} has no {key} line")
    if not bits:
        raise EstimateError(f"{path} holds no register bit")
    return bits, buffers, header


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise EstimateError(f"{path} line {number} cannot be parsed")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        raise EstimateError(f"{path} has no activity for clk")
    return activity


def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if "internal_w" not in header or "switching_w" not in header:
            raise EstimateError(f"{path} has no internal_w or switching_w column")
        internal = header.index("internal_w")
        switching = header.index("switching_w")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = {"internal_w": float(fields[internal]), "switching_w": float(fields[switching])}
    return power


def read_vectors(path):
    """Each cycle's valid slots and operations, as the testbench drives them."""
    cycles = None
    beats = collections.defaultdict(dict)
    cycle = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "h":
                cycles = int(words[2])
            elif words[0] == "@":
                cycle = int(words[1])
            elif words[0] == "d":
                if cycle is None or len(words) != 4:
                    raise EstimateError(f"{path} line {number} is a d record outside a cycle")
                beats[cycle][int(words[1])] = int(words[3], 16)
            elif words[0] not in ("r", "c", "k", "i", "e"):
                raise EstimateError(f"{path} line {number} has an unknown record {words[0]}")
    if cycles is None:
        raise EstimateError(f"{path} has no h record")
    return cycles, beats


def toggles(cycles, beats, slots):
    """Toggles per cycle of each word bit, for the register and for each half's copy."""
    counts = collections.Counter()
    for slot in slots:
        register = 0
        copies = {half: 0 for half in HALVES}
        for cycle in range(cycles):
            op = beats.get(cycle, {}).get(slot)
            word = 0 if op is None else op & ((1 << WORD_BITS) - 1)
            changed = register ^ word
            register = word
            for bit in range(WORD_BITS):
                if changed >> bit & 1:
                    counts[("register", slot, bit)] += 1
            if op is None:
                continue
            half = "west" if (op >> PORT_LSB) & 7 >= 4 else "east"
            changed = copies[half] ^ word
            copies[half] = word
            counts[("load", slot, half)] += 1
            for bit in range(WORD_BITS):
                if changed >> bit & 1:
                    counts[(half, slot, bit)] += 1
    return {key: value / cycles for key, value in counts.items()}


def liberty_cell(paths, name):
    """Input capacitance, intrinsic delay and drive resistance of a buffer at 20 ps input slew."""
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        start = text.find(f"cell ({name})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        voltage = re.search(r"voltage_map \(VDD, ([\d.]+)\)", text)
        cap = re.search(r"pin \(A\).*?\bcapacitance : ([\d.]+);", body, re.S)
        rise = re.search(r'cell_rise \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \((.*?)\);',
                         body, re.S)
        if not (voltage and cap and rise):
            raise EstimateError(f"{name} in {path} lacks a voltage, an input capacitance or a rise table")
        slews = [float(value) for value in rise.group(1).split(",")]
        loads = [float(value) for value in rise.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', rise.group(3))]
        row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - 20.0))]
        resistance = (row[2] - row[1]) / (loads[2] - loads[1])
        intrinsic = row[0] - resistance * loads[0]
        return float(voltage.group(1)), float(cap.group(1)), intrinsic, resistance
    raise EstimateError(f"no Liberty file given holds {name}")


class Trunk:
    """A planned tree: a trunk over the loads' span with spurs down to each, cut into equal stages."""

    def __init__(self, resistance, capacitance, buffer_cap, intrinsic, drive):
        self.capacitance = capacitance
        self.buffer_cap = buffer_cap
        # Space the stages so that each segment's own delay equals the buffer's intrinsic delay
        a = 0.5 * resistance * capacitance * 1e-3
        b = drive * capacitance
        self.stage = (-b + math.sqrt(b * b + 4 * a * intrinsic)) / (2 * a)

    def plan(self, start, stop, spur, loads):
        trunk = max(stop - start, 0.0)
        if loads == 0:
            return 0.0, 0
        stages = max(math.ceil(trunk / self.stage) - 1, math.ceil(loads / FANOUT_LIMIT) - 1, 0)
        return trunk + spur, stages


def overlap(start, stop, middle, half):
    if half == "west":
        return max(min(stop, middle) - start, 0.0)
    return max(stop - max(start, middle), 0.0)


def main():
    parser = argparse.ArgumentParser(description="Estimate the switched capacitance of the dispatch broadcast")
    parser.add_argument("--trees", required=True, help="the broadcast trees from scripts/broadcast_estimate.tcl")
    parser.add_argument("--activity", required=True, help="sign-off's activity table")
    parser.add_argument("--power", required=True, help="sign-off's power table by instance, in watts")
    parser.add_argument("--vectors", required=True, help="the workload's vector file")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the power corner")
    parser.add_argument("--trunk-buffer", default="BUFx4_ASAP7_75t_R")
    parser.add_argument("--run", default="", help="name of the layout, for the title")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        print(f"estimate: reading {args.trees}", flush=True)
        bits, buffers, header = read_trees(args.trees)
        print(f"estimate: reading {args.activity}", flush=True)
        activity = read_activity(args.activity)
        print(f"estimate: reading {args.power}", flush=True)
        power = read_power(args.power)
        print(f"estimate: reading {args.vectors}", flush=True)
        cycles, beats = read_vectors(args.vectors)
        voltage, buffer_cap, intrinsic, drive = liberty_cell(args.liberty, args.trunk_buffer)
        clock = activity["clk"][0] / 2.0
        middle = header["middle"]

        # Check each bit's rate against the activity table
        for (slot, bit), entry in bits.items():
            pin = f"{entry['register']}.QN"
            found = activity.get(pin) or activity.get(f"{entry['register']}.Q")
            if found is None:
                raise EstimateError(f"register {entry['register']} has no activity")
            if not math.isclose(found[0], entry["rate"], rel_tol=1e-4, abs_tol=1.0):
                raise EstimateError(f"register {entry['register']} has rate {entry['rate']:.4g}, the table {found[0]:.4g}")

        print("estimate: counting the copies' toggles", flush=True)
        slots = sorted({slot for slot, _ in bits})
        rates = toggles(cycles, beats, slots)
        vector_rate = sum(rates.get(("register", slot, bit), 0.0) for slot, bit in bits) * clock
        table_rate = sum(entry["rate"] for entry in bits.values())
        print(f"estimate: the vectors give the register {vector_rate / table_rate:.3f} times the table's toggles")

        wire_per_um = header["wire"] / header["length"]
        ohms_per_um = header["ohms"] / header["length"]
        trunk = Trunk(ohms_per_um, wire_per_um, buffer_cap, intrinsic, drive)
        flop_clk, flop_d = header["flop CLK"], header["flop D"]

        # Energy a transition of a tree buffer, from the present trees
        buffer_energy = []
        present_internal = collections.Counter()
        register_switching = 0.0
        for key, entry in bits.items():
            if entry["register"] not in power:
                raise EstimateError(f"register {entry['register']} is not in the power table")
            register_switching += power[entry["register"]]["switching_w"]
            for name, master, column in buffers.get(key, []):
                if name not in power:
                    raise EstimateError(f"buffer {name} is not in the power table")
                half = HALVES[column // 2]
                present_internal[half] += power[name]["internal_w"]
                register_switching += power[name]["switching_w"]
                if entry["rate"] > 0:
                    buffer_energy.append(power[name]["internal_w"] / entry["rate"])
        energy = sum(buffer_energy) / len(buffer_energy)
        flop_energy = sum(power[entry["register"]]["internal_w"] for entry in bits.values()) / len(bits) / (2 * clock)

        present = collections.Counter()
        planned = collections.Counter()
        copies = collections.Counter()
        for (slot, bit), entry in bits.items():
            rate = entry["rate"]
            for column in range(4):
                half = HALVES[column // 2]
                present[("wire", half)] += entry[f"wire_sw{column}"]
                present[("pins", half)] += entry[f"pin_sw{column}"]
                present[("wire fF", half)] += entry[f"wire{column}"]
                present[("pins fF", half)] += entry[f"pin_load{column}"] + entry[f"pin_buffer{column}"]
                present[("buffers", half)] += entry[f"buffers{column}"]
                present[("loads", half)] += entry[f"loads{column}"]

            # Planned trunk from the register over every load
            start = min(entry["all.xmin"], entry["x"])
            stop = max(entry["all.xmax"], entry["x"])
            spur = entry["all.spur"] + abs(entry["y"] - entry["all.y"])
            length, stages = trunk.plan(start, stop, spur, entry["all.loads"])
            planned["length"] += length
            for half in HALVES:
                share = overlap(start, stop, middle, half) / (stop - start) if stop > start else \
                    float((entry["x"] < middle) == (half == "west"))
                planned[("wire", half)] += length * share * wire_per_um * rate
                end_pins = sum(entry[f"pin_load{column}"] for column in range(4) if HALVES[column // 2] == half)
                planned[("pins", half)] += (end_pins + stages * share * buffer_cap) * rate
                planned[("buffers", half)] += stages * share
                planned[("internal", half)] += stages * share * energy * rate
            planned["bits"] += 1

            # Copy of the word per half, and the register for the loads that both halves share
            for half in HALVES:
                loads = entry[f"{half}.loads"]
                copy_rate = rates.get((half, slot, bit), 0.0) * clock
                if loads:
                    length, stages = trunk.plan(entry[f"{half}.xmin"], entry[f"{half}.xmax"], entry[f"{half}.spur"], loads)
                    copies[("wire", half)] += length * wire_per_um * copy_rate
                    copies[("pins", half)] += (entry[f"{half}.pin"] + stages * buffer_cap) * copy_rate
                    copies[("buffers", half)] += stages
                    copies[("internal", half)] += stages * energy * copy_rate
                    # Feed the copy's D pin from the dispatch input at the register's place
                    feed = abs(entry[f"{half}.x"] - entry["x"]) + abs(entry[f"{half}.y"] - entry["y"])
                    copies[("feed", half)] += (feed * wire_per_um + flop_d) * rate
                    copies["flops"] += 1
            shared = entry["shared.loads"]
            if shared:
                start = min(entry["shared.xmin"], entry["x"])
                stop = max(entry["shared.xmax"], entry["x"])
                length, stages = trunk.plan(start, stop, entry["shared.spur"] + abs(entry["y"] - entry["shared.y"]), shared)
                for half in HALVES:
                    share = overlap(start, stop, middle, half) / (stop - start) if stop > start else \
                        float((entry["x"] < middle) == (half == "west"))
                    copies[("wire", half)] += length * share * wire_per_um * rate
                    copies[("pins", half)] += (entry["shared.pin"] + stages * buffer_cap) * share * rate
                    copies[("buffers", half)] += stages * share
                    copies[("internal", half)] += stages * share * energy * rate

        # Gated clocks of the copies: two transitions a loaded cycle
        def gated_rate(slot, half):
            return 2 * rates.get(("load", slot, half), 0.0) * clock

        gated = collections.Counter()
        for slot in slots:
            for half in HALVES:
                gated[half] += 2 * rates.get(("load", slot, half), 0.0) * clock
        copy_bits = collections.Counter()
        for (slot, bit), entry in bits.items():
            for half in HALVES:
                if entry[f"{half}.loads"]:
                    copy_bits[(slot, half)] += 1
        for (slot, half), count in copy_bits.items():
            copies[("clock", half)] += count * flop_clk * gated_rate(slot, half)
            copies[("internal", half)] += count * flop_energy * gated_rate(slot, half)
            copies[("flop internal", half)] += count * flop_energy * gated_rate(slot, half)
        # Clock gates, clocked every cycle, taken as one flop each
        for half in HALVES:
            copies[("internal", half)] += len(slots) * flop_energy * 2 * clock
            copies[("flop internal", half)] += len(slots) * flop_energy * 2 * clock

        def watts(switched):
            return 0.5 * voltage * voltage * switched * 1e-15

        def row(name, counter, internal):
            cells = [name]
            for half in HALVES:
                wire = counter[("wire", half)]
                pins = counter[("pins", half)] + counter[("feed", half)] + counter[("clock", half)]
                cells += [f"{(wire + pins) * 1e-15 * 1e3:.3f}", f"{watts(wire) * 1e3:.2f}", f"{watts(pins) * 1e3:.2f}",
                          f"{internal[half] * 1e3:.2f}"]
            total = sum(watts(counter[(kind, half)]) for kind in ("wire", "pins", "feed", "clock") for half in HALVES)
            total += sum(internal.values())
            cells.append(f"{total * 1e3:.2f}")
            return cells, total

        present_row, present_total = row("present tree", present, present_internal)
        planned_row, planned_total = row("(a) planned trunk per bit", planned,
                                         {half: planned[("internal", half)] for half in HALVES})
        copies_row, copies_total = row("(b) copy of the word per half", copies,
                                       {half: copies[("internal", half)] for half in HALVES})
        columns = ["tree"]
        for half in HALVES:
            columns += [f"{half} pF/ns", f"{half} wire mW", f"{half} pins mW", f"{half} buffers mW"]
        columns.append("all mW")

        present_buffers = sum(present[("buffers", half)] for half in HALVES)
        planned_buffers = round(sum(planned[("buffers", half)] for half in HALVES))
        copy_buffers = round(sum(copies[("buffers", half)] for half in HALVES))
        copy_cells = copy_buffers + copies["flops"] + 2 * len(slots)
        switched = sum(present[(kind, half)] for kind in ("wire", "pins") for half in HALVES)
        check = watts(switched) / register_switching

        title = "Dispatch broadcast" + (f" of {args.run}" if args.run else "")
        lines = [title, "=" * len(title), ""]
        lines.append(
            f"The {len(bits)} word bits of ``u_dispatch.op`` drive {int(present_buffers)} buffers and inverters and "
            f"{int(sum(present[('loads', half)] for half in HALVES))} loads. Their trees switch "
            f"{switched * 1e-15 * 1e3:.3f} pF/ns, {watts(switched) * 1e3:.2f} mW at {voltage} V, and their buffers "
            f"draw {sum(present_internal.values()) * 1e3:.2f} mW of internal power. The power table's switching "
            f"power of the same drivers is {check:.3f} times the figure from wire and pins.")
        lines.append("")
        lines.append(
            "The present tree and the planned trunk are split by where their capacitance lies (x below or above "
            f"{middle:.1f} um). The copies are split by the half whose lanes or tiles their loads serve, and the loads "
            "that serve both halves stay on the register, whose tree is counted with the half it crosses.")
        lines.append("")
        lines.append(table("Switched capacitance and power by half", [present_row, planned_row, copies_row], columns))
        lines.append(table("Cells and savings", [
            ["present tree", int(present_buffers), "", ""],
            ["(a) planned trunk per bit", planned_buffers, f"{(present_total - planned_total) * 1e3:.2f}",
             int(present_buffers) - planned_buffers],
            ["(b) copy of the word per half", f"{copy_buffers} and {copies['flops']} flops, {2 * len(slots)} clock gates",
             f"{(present_total - copies_total) * 1e3:.2f}", int(present_buffers) - copy_cells],
        ], ["tree", "cells", "saving mW", "cells saved"]))
        removed = sum(watts(present[(kind, half)]) for kind in ("wire", "pins") for half in HALVES)
        removed += sum(present_internal.values())
        breakdown = [["present tree, removed", f"{removed * 1e3:.2f}"]]
        for name, kinds in (("copies' and register's trees, wire", ("wire",)), ("their pins", ("pins",)),
                            ("their buffers", ("buffer internal",)), ("feed from the dispatch inputs to the copies", ("feed",)),
                            ("gated clocks at the copies' clock pins", ("clock",)),
                            ("copies' and clock gates' internal power", ("flop internal",))):
            value = 0.0
            for half in HALVES:
                for kind in kinds:
                    if kind == "buffer internal":
                        value += copies[("internal", half)] - copies[("flop internal", half)]
                    elif kind == "flop internal":
                        value += copies[(kind, half)]
                    else:
                        value += watts(copies[(kind, half)])
            breakdown.append([f"{name}, added", f"{value * 1e3:.2f}"])
        lines.append(table("What the copies of the word remove and add", breakdown, ["part", "mW"]))
        lines.append(table("Inputs of the estimate", [
            ["wire", f"{wire_per_um:.4f} fF/um and {ohms_per_um:.1f} ohm/um, measured over the present trees"],
            ["trunk buffer", f"{args.trunk_buffer}: {buffer_cap:.3f} fF, {intrinsic:.1f} ps intrinsic, "
                             f"{drive * 1e3:.0f} ohm"],
            ["stage", f"{trunk.stage:.1f} um, where a segment's delay equals the buffer's intrinsic delay"],
            ["trunk model", f"{planned['length']:.0f} um of trunks and spurs over the present loads, against "
                            f"{header['length']:.0f} um routed"],
            ["buffer energy", f"{energy * 1e15:.3f} fJ a transition, from the present trees' internal power"],
            ["flop pins", f"{header['flop']}: CLK {flop_clk:.3f} fF, D {flop_d:.3f} fF"],
            ["flop energy", f"{flop_energy * 1e15:.3f} fJ a clock transition, from the register's internal power"],
            ["clock", f"{clock / 1e6:.1f} MHz, and the copies' gated clocks {gated['west'] / len(slots) / 1e6:.0f} "
                      f"(west) and {gated['east'] / len(slots) / 1e6:.0f} (east) million transitions a second a slot"],
            ["vectors", f"{cycles} cycles; they give the register {vector_rate / table_rate:.3f} times the "
                        "activity table's toggles"],
        ], ["input", "value"]))
        text = "\n".join(lines)
        with open(args.output, "w") as file:
            file.write(text)
        print(text)
    except (EstimateError, OSError, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"estimate: FAIL {error}")
        return 1
    print(f"estimate: PASS wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
