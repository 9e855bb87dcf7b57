#!/usr/bin/env python3
"""Vectors of more random seeds for the probe"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "model"))

from runs import run_random  # noqa: E402
from sched_model import check_package  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("seeds", nargs="+", type=int)
    arguments = parser.parse_args()

    # Play each seed on the model, as the vectors of the testbench are made
    check_package(Path(__file__).resolve().parent.parent.parent)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for seed in arguments.seeds:
        harness, end_ports = run_random(seed)
        harness.write(out / f"random_{seed}.vec", f"random_{seed}", end_ports)
        print(f"seeds: random_{seed}, {harness.cycle} cycles", flush=True)


if __name__ == "__main__":
    main()
