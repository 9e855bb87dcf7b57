# Sender, renamer and completion units around the model

import random

from sched_model import (CONFIG_SLOT, CPL, ENTRIES, HALF, PORTS, SLOTS, TAGS, Top, config_op,
                         half_of, make_op, op_fields)

FLAG_CREDIT = 1
FLAG_LATENCY = 2
FLAG_SAME_PRODUCER = 4
FLAG_SAME_CONSUMER = 8
FLAG_CROSS_PRODUCER = 16
FLAG_CROSS_CONSUMER = 32

COMPARE_FROM = 4


class Op:
    __slots__ = ("index", "word", "port", "dst", "dst_valid", "src", "src_valid", "single",
                 "flags", "sent", "issued", "completed", "latency", "config", "packet")

    def __init__(self, index, word, flags, latency):
        fields = op_fields(word)
        self.index = index
        self.word = word
        self.port = fields["port"]
        self.dst = fields["dst"]
        self.dst_valid = fields["dst_valid"]
        self.src = fields["src"]
        self.src_valid = fields["src_valid"]
        self.single = fields["single"]
        self.config = fields["config"]
        self.packet = False
        self.flags = flags
        self.latency = latency
        self.sent = None
        self.issued = None
        self.completed = None


class Renamer:
    """Maps architectural registers to tags and frees a tag once the reuse rule allows."""

    def __init__(self, pool, registers, rng):
        self.pool = list(pool)
        self.registers = registers
        self.rng = rng
        self.reset()

    def reset(self):
        self.map = {r: self.pool[r] for r in range(self.registers)}
        self.free = list(self.pool[self.registers:])
        self.rng.shuffle(self.free)
        self.producer = {}
        self.readers = {}
        self.retiring = set()
        self.recent = []

    def done(self, tag, ops):
        producer = self.producer.get(tag)
        if producer is None:
            return True
        op = ops[producer]
        return op.completed is not None if not op.single else op.issued is not None

    def release(self, ops):
        for tag in list(self.retiring):
            if self.readers.get(tag, 0) == 0 and self.done(tag, ops):
                self.retiring.discard(tag)
                self.producer.pop(tag, None)
                self.free.append(tag)

    def source(self, chain_bias):
        if self.recent and self.rng.random() < chain_bias:
            register = self.rng.choice(self.recent[-8:])
        else:
            register = self.rng.randrange(self.registers)
        return register, self.map[register]

    def can_allocate(self):
        return bool(self.free)

    def allocate(self, register, index):
        tag = self.free.pop(0)
        old = self.map[register]
        self.retiring.add(old)
        self.map[register] = tag
        self.producer[tag] = index
        self.recent.append(register)
        if len(self.recent) > 32:
            self.recent.pop(0)
        return tag

    def read(self, tag):
        self.readers[tag] = self.readers.get(tag, 0) + 1

    def issued(self, op):
        for s in range(2):
            if op.src_valid[s] and op.src[s] in self.readers:
                self.readers[op.src[s]] -= 1


class Harness:
    def __init__(self, name, seed=1, pool=range(TAGS), registers=40):
        self.name = name
        self.rng = random.Random(seed)
        self.events = []
        self.top = Top(self.events)
        self.cycle = 0
        self.rst_n = 0
        self.ops = []
        self.records = []
        self.credits = [0] * PORTS
        self.zero_at = {}
        self.completions = []
        self.outstanding = set()
        self.expect_accept = {}
        self.renamer = Renamer(pool, registers, self.rng)
        self.enables = 0x0F
        self.window = (0, 0)
        self.issues_per_cycle = []
        self.accept_log = []
        self.reset_cycles = []
        self.pending_judge = []

    # Progress and bookkeeping

    def log(self, text):
        print(f"[{self.name}] cycle {self.cycle}: {text}", flush=True)

    def new_op(self, word, flags=FLAG_CREDIT, latency=None):
        op = Op(len(self.ops), word, flags, latency)
        self.ops.append(op)
        return op

    def payload(self):
        # Spread the operation number over the low bits, so every payload bit toggles
        number = ((len(self.ops) * 0x5BD1E9) & 0xFFFFFF) ^ 0xA5A5A5
        return (self.rng.getrandbits(24) << 24) | number

    def build(self, port, dst=None, src0=None, src1=None, single=1, flags=FLAG_CREDIT,
              latency=None, config_bit=0):
        # Fill unused tag fields with random tags, which the block must ignore
        unused = [self.rng.randrange(256) for _ in range(3)]
        word = make_op(self.payload(), port,
                       dst=unused[0] if dst is None else dst, dst_valid=int(dst is not None),
                       src0=unused[1] if src0 is None else src0, src0_valid=int(src0 is not None),
                       src1=unused[2] if src1 is None else src1, src1_valid=int(src1 is not None),
                       single=single, config=config_bit)
        return self.new_op(word, flags, latency)

    def config(self, enables, policy=0, isolate=0, vreset=0):
        op = self.new_op(config_op(enables, policy, isolate, vreset), flags=0)
        op.packet = True
        return op

    # One cycle

    def tick(self, ops=(), slots=None, rst_n=None, extra_cpl=()):
        if rst_n is not None and rst_n != self.rst_n:
            self.rst_n = rst_n
            if not rst_n:
                self.reset_cycles.append(self.cycle)
                self.zero_at[self.cycle + 3] = "reset"
        if self.cycle in self.zero_at:
            reason = self.zero_at.pop(self.cycle)
            if reason == "reset":
                self.credits = [0] * PORTS
                self.outstanding.clear()
                self.completions = []
                self.renamer.reset()
                self.enables = 0x0F
            else:
                for p in reason:
                    self.credits[p] = 0

        # Place the operations in slots
        disp = [(0, 0)] * SLOTS
        ids = [None] * SLOTS
        placed = []
        free_slots = [s for s in range(SLOTS - 1)] + [CONFIG_SLOT]
        for position, op in enumerate(ops):
            if slots is not None:
                slot = slots[position]
            elif op.packet:
                slot = CONFIG_SLOT
            else:
                slot = free_slots.pop(0)
            if op.config and slot == CONFIG_SLOT:
                for p in range(PORTS):
                    if (self.enables >> p) & 1 and not (op_fields(op.word)["payload"] >> p) & 1:
                        self.zero_at.setdefault(self.cycle + 3, [])
                        if self.zero_at[self.cycle + 3] != "reset":
                            self.zero_at[self.cycle + 3].append(p)
                self.enables = op_fields(op.word)["payload"] & 0xFF
            if disp[slot][0]:
                raise AssertionError(f"slot {slot} used twice")
            disp[slot] = (1, op.word)
            ids[slot] = op.index
            op.sent = self.cycle
            placed.append((slot, op))
            if op.flags & FLAG_CREDIT:
                if self.credits[op.port] <= 0:
                    raise AssertionError(f"{self.name}: port {op.port} spent without a credit")
                self.credits[op.port] -= 1
                self.outstanding.add(op.index)
            if not (slot == CONFIG_SLOT and op.config):
                self.expect_accept[op.index] = bool(op.flags & FLAG_CREDIT)

        # Completions due this cycle
        due = [c for c in self.completions if c[0] <= self.cycle]
        due.sort()
        lanes = [(0, 0)] * CPL
        placed_lanes = extra_cpl if isinstance(extra_cpl, dict) else dict(enumerate(extra_cpl))
        for lane, tag in placed_lanes.items():
            lanes[lane] = (1, tag)
        free_lanes = [lane for lane in range(CPL) if lane not in placed_lanes]
        taken = []
        for item in due:
            if not free_lanes:
                break
            lanes[free_lanes.pop(0)] = (1, item[1])
            self.ops[item[2]].completed = self.cycle
            taken.append(item)
        for item in taken:
            self.completions.remove(item)

        crd, valid, words, issued = self.top.step(self.rst_n, disp, lanes, ids)

        # Check the model's acceptance against the sender's own count
        for index in self.top.accepted_ids:
            if not self.expect_accept.get(index, False):
                raise AssertionError(f"{self.name}: op {index} accepted without a credit")
        for slot, op in self.pending_judge:
            if slot == CONFIG_SLOT and op.config:
                continue
            if self.expect_accept[op.index] and op.index not in self.top.accepted_ids:
                raise AssertionError(f"{self.name}: op {op.index} with a credit discarded")
        self.pending_judge = placed

        # Record the cycle
        record = {"rst_n": self.rst_n, "disp": placed, "cpl": lanes, "crd": crd, "iss": []}
        count = 0
        for p in range(PORTS):
            if (valid >> p) & 1:
                op = self.ops[issued[p]]
                if words[p] != op.word & ((1 << 72) - 1) or op.port != p:
                    raise AssertionError(f"{self.name}: word mismatch for op {op.index}")
                record["iss"].append((p, op.index))
                self.on_issue(op)
                count += 1
        self.issues_per_cycle.append(count)
        for p in range(PORTS):
            if (crd >> p) & 1:
                self.credits[p] += 1
                if self.credits[p] > ENTRIES:
                    raise AssertionError(f"{self.name}: port {p} holds {self.credits[p]} credits")
        self.records.append(record)
        self.cycle += 1
        self.renamer.release(self.ops)

    def on_issue(self, op):
        if op.issued is not None:
            raise AssertionError(f"{self.name}: op {op.index} issued twice")
        op.issued = self.cycle
        self.outstanding.discard(op.index)
        self.renamer.issued(op)
        if not op.single and op.dst_valid and op.latency != "manual":
            latency = op.latency if op.latency is not None else self.rng.randint(1, 10)
            self.completions.append((self.cycle + latency, op.dst, op.index))

    # Helpers for scenarios

    def idle(self, cycles):
        for _ in range(cycles):
            self.tick()

    def reset(self, cycles=6):
        for _ in range(cycles):
            self.tick(rst_n=0)
        self.tick(rst_n=1)

    def wait_credits(self, ports, count=ENTRIES, limit=200):
        for _ in range(limit):
            if all(self.credits[p] >= count for p in ports):
                return
            self.tick()
        raise AssertionError(f"{self.name}: credits of {ports} never reached {count}")

    def drain(self, limit=2000, ports=None):
        for _ in range(limit):
            home = ports is None or all(self.credits[p] == ENTRIES for p in ports)
            if not self.outstanding and not self.completions and home:
                return
            self.tick()
        raise AssertionError(f"{self.name}: not drained, outstanding {sorted(self.outstanding)[:8]}")

    def wake_vector(self, policy=0):
        self.tick([self.config(0xFF, policy)])
        self.wait_credits(range(PORTS))

    # Vector file

    def write(self, path, note, end_ports):
        lines = [f"h {COMPARE_FROM} {len(self.records)} {self.window[0]} {self.window[1]}"]
        rst_n = None
        numbers = {}
        for cycle, record in enumerate(self.records):
            body = []
            if record["rst_n"] != rst_n:
                body.append(f"r {record['rst_n']}")
                rst_n = record["rst_n"]
            for slot, op in record["disp"]:
                numbers[op.index] = len(numbers)
                body.append(f"d {slot} {op.flags:x} {op.word:x}")
            for lane, (valid, tag) in enumerate(record["cpl"]):
                if valid:
                    body.append(f"c {lane} {tag:x}")
            if record["crd"]:
                body.append(f"k {record['crd']:x}")
            for port, index in record["iss"]:
                body.append(f"i {port} {numbers[index]}")
            if body:
                lines.append(f"@ {cycle}")
                lines.extend(body)
        lines.append(f"e {end_ports:x}")
        text = "\n".join(lines) + "\n"
        with open(path, "w") as handle:
            handle.write(text)
        return len(text)
