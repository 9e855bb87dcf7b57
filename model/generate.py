# Test vector generator

import argparse
import sys
import time
from pathlib import Path

from sched_model import check_package
from runs import RUNS

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description="Play the runs on the model and write vectors")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    check_package(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in args.runs:
        started = time.time()
        h, end_ports = RUNS[name]()
        size = h.write(out / f"{name}.vec", name, end_ports)
        total += size
        sent = sum(1 for op in h.ops if op.sent is not None and not op.packet)
        issued = sum(1 for op in h.ops if op.issued is not None)
        print(f"{name}: {h.cycle} cycles, {sent} operations sent, {issued} issued, "
              f"{size} bytes, {time.time() - started:.1f} s", flush=True)
    print(f"all vectors {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
