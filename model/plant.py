# Copies of run vectors with one planted error each

import sys
from pathlib import Path

from sched_model import op_fields

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


class Vectors:
    def __init__(self, name):
        self.lines = (CASES / f"{name}.vec").read_text().splitlines()

    def records(self):
        """Yield (line number, cycle, kind, fields, op number) of every record."""
        cycle = 0
        number = 0
        for line_number, line in enumerate(self.lines):
            fields = line.split()
            kind = fields[0]
            if kind == "@":
                cycle = int(fields[1])
                continue
            op_number = None
            if kind == "d":
                op_number = number
                number += 1
            yield line_number, cycle, kind, fields, op_number

    def operations(self):
        ops = {}
        for line_number, cycle, kind, fields, number in self.records():
            if kind == "d":
                word = int(fields[3], 16)
                ops[number] = {"line": line_number, "cycle": cycle, "slot": int(fields[1]),
                               "flags": int(fields[2], 16), "word": word, "issued": None,
                               **op_fields(word)}
            elif kind == "i":
                ops[int(fields[2])]["issued"] = cycle
        return ops

    def set_op(self, op, flags=None, word=None):
        flags = op["flags"] if flags is None else flags
        word = op["word"] if word is None else word
        self.lines[op["line"]] = f"d {op['slot']} {flags:x} {word:x}"

    def write(self, name):
        (CASES / f"{name}.vec").write_text("\n".join(self.lines) + "\n")
        print(f"wrote {name}.vec")


def with_dst(word, tag, single):
    word &= ~((0xFF << 48) | (1 << 75) | (1 << 78))
    return word | (tag << 48) | (1 << 75) | (single << 78)


def main():
    # An expected credit return flipped
    vectors = Vectors("latency")
    line = next(n for n, cycle, kind, _, _ in vectors.records() if kind == "k" and cycle > 40)
    mask = int(vectors.lines[line].split()[1], 16)
    vectors.lines[line] = f"k {mask ^ 0x01:x}"
    vectors.write("bad_crd")

    # An expected issue removed
    vectors = Vectors("collide")
    line = next(n for n, _, kind, _, _ in vectors.records() if kind == "i")
    del vectors.lines[line]
    vectors.write("bad_issue_valid")

    # An expected issue word taken from another operation
    vectors = Vectors("collide")
    line = next(n for n, _, kind, _, _ in vectors.records() if kind == "i")
    port, number = vectors.lines[line].split()[1:]
    vectors.lines[line] = f"i {port} {int(number) + 1}"
    vectors.write("bad_issue_word")

    # A discarded operation marked as sent with a credit, and the run cut short after it
    vectors = Vectors("dispatch")
    ops = vectors.operations()
    op = next(op for op in ops.values() if op["flags"] == 0 and not op["config"])
    vectors.set_op(op, flags=1)
    last = max(o["issued"] for o in ops.values() if o["issued"] is not None
               and o["cycle"] <= op["cycle"] + 20) + 10
    cut = next(n for n, line in enumerate(vectors.lines)
               if line.startswith("@ ") and int(line.split()[1]) > last)
    vectors.lines = vectors.lines[:cut] + vectors.lines[-1:]
    header = vectors.lines[0].split()
    header[2] = str(last + 1)
    vectors.lines[0] = " ".join(header)
    vectors.write("bad_credit_flag")

    # An accepted operation marked as sent without a credit
    vectors = Vectors("latency")
    ops = vectors.operations()
    op = next(op for op in ops.values() if op["flags"] & 1)
    vectors.set_op(op, flags=op["flags"] & ~1)
    vectors.write("bad_unflagged")

    # A credit spent before the port returned one after the core reset
    vectors = Vectors("core_reset")
    ops = vectors.operations()
    op = next(op for op in ops.values() if op["flags"] == 0 and not op["config"])
    vectors.set_op(op, flags=1)
    vectors.write("bad_spend")

    # A later writer of a consumer's source tag, so the consumer issues against a stale producer
    vectors = Vectors("random_1")
    ops = vectors.operations()
    numbers = sorted(ops)
    planted = False
    for number in numbers:
        consumer = ops[number]
        if not consumer["flags"] & 1 or consumer["issued"] is None or consumer["cycle"] < 200:
            continue
        if not consumer["src_valid"][0] or consumer["issued"] - consumer["cycle"] < 8:
            continue
        tag = consumer["src"][0]
        for later in numbers[number + 1:]:
            writer = ops[later]
            if writer["cycle"] >= consumer["issued"] - 2:
                break
            if writer["dst_valid"] or writer["config"]:
                continue
            vectors.set_op(writer, word=with_dst(writer["word"], tag, 0))
            print(f"operation {later} now writes tag {tag:02x} read by operation {number}")
            planted = True
            break
        if planted:
            break
    if not planted:
        raise SystemExit("no place for the stale-producer error")
    vectors.write("bad_dependency")

    # Two operations with one payload, so one issue is seen early and then twice
    vectors = Vectors("collide")
    ops = vectors.operations()
    first = next(op for op in ops.values() if op["flags"] & 1 and op["port"] == 0)
    second = next(op for op in ops.values() if op["flags"] & 1 and op["port"] == 0
                  and op["cycle"] == first["cycle"] + 1)
    vectors.set_op(second, word=first["word"])
    vectors.write("bad_alias")

    # Completions withheld and the run made longer, so the watchdog ends it
    vectors = Vectors("latency")
    removed = [n for n, _, kind, _, _ in vectors.records() if kind == "c"]
    for line in reversed(removed):
        del vectors.lines[line]
    header = vectors.lines[0].split()
    header[2] = str(int(header[2]) + 1700)
    vectors.lines[0] = " ".join(header)
    vectors.write("bad_completion")

    # A record the testbench cannot read
    vectors = Vectors("latency")
    vectors.lines.insert(5, "x 1 2")
    vectors.write("bad_format")
    return 0


if __name__ == "__main__":
    sys.exit(main())
