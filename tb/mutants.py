# Mutants of the RTL, each built into the bench from a scratch copy under build/mutants

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "mutants"

# Each mutant names its edits: (file, text, replacement), where the text must occur once, or
# (new file, file it is copied from, [(text, replacement), ...]) for a module that only some
# instances take. rtl/ itself is never written.
RUN_LINE = re.compile(r"^\S+ +[0-9.]+ s  BENCH (PASS|FAIL)")
AGE_READ = "assign ahead[j] = policy | first_older[j*(2*ENTRIES-j-1)/2 + e-j-1];"
MUTANTS = {
    # Sign-off's survivors, as its mutants.csv words them
    "age_tile5_bit486": {
        "what": "u_tile_5.u_age.first_older[486] stuck at 0 in 'policy | first_older[...]', "
                "in the logic of u_tile_5.u_picker.g_candidate[28].ahead",
        "edits": [
            ("tile_picker_m.sv", "tile_picker.sv", [
                ("module tile_picker", "module tile_picker_m"),
                (AGE_READ, "assign ahead[j] = policy | ((e == 28 && j == 27) ? 1'b0 : "
                           "first_older[j*(2*ENTRIES-j-1)/2 + e-j-1]);")]),
            ("sched_tile_m.sv", "sched_tile.sv", [
                ("module sched_tile", "module sched_tile_m"),
                ("tile_picker u_picker", "tile_picker_m u_picker")]),
            ("sched_top.sv", "sched_tile u_tile_5 (", "sched_tile_m u_tile_5 ("),
        ],
    },
    "vreset_tile4_gate": {
        "what": "u_config.vector_reset stuck at 0 in 'rst || vector_reset', in the logic of "
                "u_tile_4.rst",
        "edits": [
            ("sched_top.sv", "assign tile_rst = {{HALF{rst || vector_reset}}, {HALF{rst}}};",
             "assign tile_rst = {{HALF-1{rst || vector_reset}}, rst, {HALF{rst}}};"),
        ],
    },
    "vreset_scan_term": {
        "what": "'!scan_mode' stuck at 0 in 'vreset_eff && !scan_mode', in the logic of "
                "u_config.vector_reset",
        "edits": [
            ("sched_config.sv", "assign vector_reset = vreset_eff && !scan_mode;",
             "assign vector_reset = vreset_eff && 1'b0;"),
        ],
    },
    # The late reset terms, which only a core reset of one cycle shows
    "issue_out_no_late": {
        "what": "the issue output registers clear only while rst is set, not one cycle after it",
        "edits": [
            ("sched_issue_out.sv", "if (rst || reset_late) begin", "if (rst) begin"),
        ],
    },
    "credits_no_core_late": {
        "what": "the occupancy of ports 0-3 is cleared only while rst is set, not one cycle "
                "after it",
        "edits": [
            ("sched_credits.sv", "assign tile_reset_late[p] = core_reset_late;",
             "assign tile_reset_late[p] = 1'b0;"),
        ],
    },
    # Faults of the write lane that the directed lane cases must show
    "lane_no_completion": {
        "what": "the write lane ignores the completion register",
        "edits": [
            ("sched_lane_match.sv", "assign slot_hit[r] = |confirm_hit || |completion_hit;",
             "assign slot_hit[r] = |confirm_hit;"),
        ],
    },
    "lane_no_confirmation": {
        "what": "the write lane ignores the confirmations",
        "edits": [
            ("sched_lane_match.sv", "assign slot_hit[r] = |confirm_hit || |completion_hit;",
             "assign slot_hit[r] = |completion_hit;"),
        ],
    },
    "lane_final_any": {
        "what": "the write lane takes a non-final broadcast as settled",
        "edits": [
            ("sched_lane.sv", "|(hit & near_final);", "|hit;"),
        ],
    },
    "lane_blocked_matches": {
        "what": "a blocked source takes a confirmation or completion in the write lane",
        "edits": [
            ("sched_lane.sv",
             "assign wr_ready[2*w+j] = !blocked[w][j] && (ready[w][j] || wakeup_hit || |hit);",
             "assign wr_ready[2*w+j] = (!blocked[w][j] || wakeup_hit) && "
             "(ready[w][j] || wakeup_hit || |hit);"),
        ],
    },
    "occupancy_after_lane": {
        "what": "the credit unit counts an accepted operation in its port's occupancy only once "
                "it has left the write lane",
        "edits": [
            ("sched_credits.sv",
             "    assign sum = occupancy[p] + taken - back;",
             "    logic [COUNT_W-1:0] taken_q;\n    always_ff @(posedge clk) taken_q <= taken;\n"
             "    assign sum = occupancy[p] + taken_q - back;"),
        ],
    },
}


def prepare(name):
    """Copy rtl/ to build/mutants/NAME/rtl and apply the mutant's edits there."""
    folder = OUT / name
    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    for edit in MUTANTS[name]["edits"] if name != "none" else []:
        if isinstance(edit[2], list):
            target, source, changes = edit
            text = (ROOT / "rtl" / source).read_text()
        else:
            target, old, new = edit
            text = (rtl / target).read_text()
            changes = [(old, new)]
        for old, new in changes:
            if text.count(old) != 1:
                raise SystemExit(f"{name}: '{old}' occurs {text.count(old)} times in {target}")
            text = text.replace(old, new)
        (rtl / target).write_text(text)
    files = [rtl / "sched_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "sched_pkg.sv")
    return folder, [str(p.relative_to(ROOT)) for p in files]


def main():
    parser = argparse.ArgumentParser(description="Run the bench on mutants of the RTL")
    parser.add_argument("--power-down", action="store_true",
                        help="run the four-state power-down run (make power-down) instead of "
                             "the bench")
    parser.add_argument("names", nargs="*", default=list(MUTANTS),
                        help=f"mutants to run, or 'none' for the unmutated copy: "
                             f"{', '.join(MUTANTS)}")
    args = parser.parse_args()
    survived = []
    killed = []
    unjudged = []

    # Apply every edit before the first build, so a stale edit stops the run at once
    for name in args.names:
        if name != "none" and name not in MUTANTS:
            raise SystemExit(f"unknown mutant {name}")
        prepare(name)

    for name in args.names:
        started = time.time()
        folder, files = prepare(name)
        print(f"mutant {name}: {MUTANTS[name]['what'] if name != 'none' else 'no change'}",
              flush=True)
        if args.power_down:
            command = ["make", "--no-print-directory", "power-down",
                       f"POWER_DIR={(folder / 'power').relative_to(ROOT)}",
                       f"POWER_RTL={' '.join(files)}"]
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
            (folder / "power_down.log").write_text(result.stdout + result.stderr)
            shown = [line for line in result.stdout.splitlines()
                     if line.startswith(("ERROR", "POWER"))][:4]
            for line in shown:
                print(f"  {line}", flush=True)
            failed = [] if result.returncode == 0 else ["power-down"]
            judged = any(line.startswith(("POWER PASS", "POWER FAIL"))
                         for line in result.stdout.splitlines())
            if not shown:
                print(result.stdout[-2000:] + result.stderr[-2000:])
        else:
            # The checkers stay out, as in sign-off's runs, so only the ports judge
            command = ["make", "--no-print-directory", "bench",
                       f"BENCH_DIR={folder.relative_to(ROOT)}", f"BENCH_RTL={' '.join(files)}",
                       "BENCH_CHECKERS="]
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
            failed = None
        lines = [] if args.power_down else \
            [line for line in result.stdout.splitlines() if RUN_LINE.match(line)]
        for line in lines:
            print(f"  {line}", flush=True)
        if not args.power_down:
            failed = [line.split()[0] for line in lines if "BENCH PASS" not in line]
            judged = bool(lines) and (bool(failed) or result.returncode == 0)
            if not judged:
                print(result.stdout[-2000:] + result.stderr[-2000:])

        # Count a mutant that does not build or gives no verdict as an error, never as killed
        if not judged:
            verdict = f"no verdict, see the logs in {folder.relative_to(ROOT)}"
        elif name == "none":
            verdict = "every run passes" if not failed else "fails unmutated: " + ", ".join(failed)
        else:
            verdict = "killed by " + ", ".join(failed) if failed else "survived"
        print(f"mutant {name}: {verdict} ({time.time() - started:.0f} s)", flush=True)
        if name == "none":
            if failed or not judged:
                print("the unmutated copy fails, so no verdict above holds")
                return 1
        elif not judged:
            unjudged.append(name)
        elif failed:
            killed.append(name)
        else:
            survived.append(name)
    mutants = len(killed) + len(survived) + len(unjudged)
    print(f"mutants killed: {len(killed)} of {mutants}"
          + (f"; survived: {', '.join(survived)}" if survived else ""))
    if unjudged:
        print(f"mutants without a verdict: {', '.join(unjudged)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
