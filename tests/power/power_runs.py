#!/usr/bin/env python3
"""Vectors of the power runs, played on the reference model"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from runs import ALL_PORTS, BACKGROUND_TAGS, Traffic, check, finish, start  # noqa: E402
from sched_model import ENTRIES, HALF, PORTS, check_package  # noqa: E402
from traffic import Harness  # noqa: E402


def run_power(off_after=3, early_use=False):
    h = Harness("power", seed=29, pool=BACKGROUND_TAGS)
    start(h)
    traffic = Traffic(h, latency=(3, 16))
    east = range(HALF)
    vector = range(HALF, PORTS)

    # Traffic on every port
    h.log("traffic on every port")
    for _ in range(150):
        h.tick(traffic.beat(h.rng.randint(3, 6), range(PORTS)))

    # Drain ports 4-7 while ports 0-3 keep going
    h.log("vector ports drain")
    for _ in range(300):
        if all(h.credits[p] == ENTRIES for p in vector):
            break
        h.tick(traffic.beat(4, east))
    check(all(h.credits[p] == ENTRIES for p in vector), "vector credits not home")

    # Park, and switch the rail off three cycles after the packet
    packet = h.config(0x0F, isolate=1, vreset=1)
    h.tick(traffic.beat(4, east) + [packet])
    h.log("parking packet sent")
    while h.cycle < packet.sent + off_after:
        h.tick(traffic.beat(4, east))
    if off_after >= 3:
        check(h.top.isolate_eff and h.top.vreset_eff, "not parked three cycles after the packet")
    off = h.cycle
    h.log("vector rail off")
    for _ in range(200):
        h.tick(traffic.beat(h.rng.randint(2, 5), east))

    # Switch the rail on and hold isolation and reset four more cycles
    on = h.cycle
    h.log("vector rail on")
    for _ in range(4):
        h.tick(traffic.beat(4, east))
    check(h.top.isolate_eff and h.top.vreset_eff, "woken early")

    # Wake the ports and use them, at once or once all their credits are home
    h.tick(traffic.beat(3, east) + [h.config(ALL_PORTS)])
    h.log("vector ports woken")
    if early_use:
        while not any(h.credits[p] for p in vector):
            h.tick(traffic.beat(3, east))
        h.tick(traffic.beat(2, [p for p in vector if h.credits[p]]) + traffic.beat(2, east))
        h.log("first operations to the woken ports")
    else:
        for _ in range(40):
            if all(h.credits[p] == ENTRIES for p in vector):
                break
            h.tick(traffic.beat(3, east))
        check(all(h.credits[p] == ENTRIES for p in vector), "vector credits after waking")
    for _ in range(200):
        h.tick(traffic.beat(h.rng.randint(3, 6), range(PORTS)))
    return h, finish(h), [(off, 0), (on, 1)]


def run_reset_x():
    h = Harness("reset_x", seed=31, pool=BACKGROUND_TAGS)
    start(h, vector=False)
    traffic = Traffic(h)
    h.log("traffic on ports 0-3")
    for _ in range(60):
        h.tick(traffic.beat(h.rng.randint(2, 5), range(HALF)))
    h.wake_vector()
    h.log("traffic on every port")
    for _ in range(60):
        h.tick(traffic.beat(h.rng.randint(2, 6), range(PORTS)))
    return h, finish(h), []


RUNS = {"power": run_power, "reset_x": run_reset_x}


def write(h, path, end_ports, power):
    """The model's vectors with a power record (p 0 off, p 1 on) at the cycles given"""
    h.write(path, h.name, end_ports)
    lines = path.read_text().splitlines()
    events = sorted(power)
    result = []
    for line in lines:
        words = line.split()
        if words[0] in ("@", "e"):
            cycle = int(words[1]) if words[0] == "@" else h.cycle
            while events and events[0][0] < cycle:
                result.extend([f"@ {events[0][0]}", f"p {events[0][1]}"])
                events.pop(0)
            result.append(line)
            if words[0] == "@" and events and events[0][0] == cycle:
                result.append(f"p {events[0][1]}")
                events.pop(0)
            continue
        result.append(line)
    if events:
        raise AssertionError(f"power records after the end: {events}")
    path.write_text("\n".join(result) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Play the power runs on the model and write their vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--off-after", type=int, default=3, help="cycles from the parking packet to the rail off")
    parser.add_argument("--early-use", action="store_true",
                        help="send to ports 4-7 from their first credit after the wake, not once all are home")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    check_package(ROOT)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        h, end_ports, power = RUNS[name](arguments.off_after, arguments.early_use) if name == "power" \
            else RUNS[name]()
        write(h, out / f"{name}.vec", end_ports, power)
        sent = sum(1 for op in h.ops if op.sent is not None and not op.packet)
        vector = sum(1 for op in h.ops if op.issued is not None and op.port >= HALF)
        print(f"{name}: {h.cycle} cycles, {sent} operations sent, {vector} issued on ports 4-7, "
              f"power records {power}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
