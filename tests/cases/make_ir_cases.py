#!/usr/bin/env python3
"""Sign-off report copies for the IR report"""

import argparse
import json
import pathlib
import re

HERE = pathlib.Path(__file__).parent
RAISED = 1.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the tile's sign-off report")
    arguments = parser.parse_args()

    # Keep the parts that the IR report reads
    with open(arguments.report) as stream:
        report = json.load(stream)
    if "ir" not in report.get("checks", {}):
        raise SystemExit(f"{arguments.report} has no ir section")
    copy = {
        "note": f"Written by tests/cases/make_ir_cases.py from {arguments.report}",
        "name": report["name"],
        "verdict": report["verdict"],
        "figures": {key: value for key, value in report["figures"].items() if key.startswith(("power_", "ir_"))},
        "checks": {"ir": report["checks"]["ir"]},
    }
    (HERE / "ir_tile_good.json").write_text(json.dumps(copy, indent=2) + "\n")
    print("wrote ir_tile_good.json")

    # Raise the tile's drop on VDD above its share and the sum above the limit
    for item in copy["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            share, volts = re.match(r"^([-+0-9.eE]+) %.*?, ([-+0-9.eE]+) mV", item["text"]).groups()
            raised = float(volts) * RAISED / float(share)
            item["text"] = re.sub(r"^[-+0-9.eE]+ %", f"{RAISED} %", item["text"])
            item["text"] = re.sub(r", [-+0-9.eE]+ mV", f", {raised:.3g} mV", item["text"])
            item["status"] = "fail"
    copy["checks"]["ir"]["status"] = "fail"
    copy["note"] += f", drop on VDD raised to {RAISED} %"
    (HERE / "ir_tile_bad.json").write_text(json.dumps(copy, indent=2) + "\n")
    print("wrote ir_tile_bad.json")


if __name__ == "__main__":
    main()
