# Runs of the testbench, played on the model

from sched_model import CPL, ENTRIES, HALF, PORTS, SLOTS, half_tiles
from traffic import (FLAG_CREDIT, FLAG_CROSS_CONSUMER, FLAG_CROSS_PRODUCER, FLAG_LATENCY,
                     FLAG_SAME_CONSUMER, FLAG_SAME_PRODUCER, Harness)

BACKGROUND_TAGS = range(0x00, 0xC0)
ALL_PORTS = 0xFF

# The specification's pipeline: an operation sent in cycle T (C0) with ready sources passes the
# dispatch stage (C1) and the write lane (C2), is written in T+3 (C3), requests in T+4 (C4) and
# shows iss_valid in T+6 (C6).
TO_REQUEST = 4
TO_ISSUE = 6


class Traffic:
    """Random operations for the renamer's tags, sent only against credits."""

    def __init__(self, h, single=0.75, source=0.7, chain=0.6, destination=0.9,
                 collision=0.1, latency=(1, 12)):
        self.h = h
        self.rng = h.rng
        self.single = single
        self.source = source
        self.chain = chain
        self.destination = destination
        self.collision = collision
        self.latency = latency
        self.rotation = 0

    def operation(self, port, independent=False):
        h = self.h
        renamer = h.renamer
        sources = [None, None]
        if not independent:
            for s in range(2):
                if self.rng.random() < self.source:
                    _, tag = renamer.source(self.chain)
                    sources[s] = tag
        dst = None
        if self.rng.random() < self.destination and renamer.can_allocate():
            dst = renamer.allocate(self.rng.randrange(renamer.registers), len(h.ops))
        single = int(self.rng.random() < self.single)
        latency = self.rng.randint(*self.latency)
        op = h.build(port, dst=dst, src0=sources[0], src1=sources[1], single=single,
                     latency=latency)
        for tag in sources:
            if tag is not None:
                renamer.read(tag)
        return op

    def beat(self, count, ports, spread=False):
        h = self.h
        used = {p: 0 for p in ports}
        ops = []

        def room(p):
            return h.credits[p] - used[p] > 0 and used[p] < 2

        # Force a collision by two independent operations to one port
        if count >= 2 and self.rng.random() < self.collision:
            choices = [p for p in ports if h.credits[p] >= 2]
            if choices:
                port = self.rng.choice(choices)
                for _ in range(2):
                    ops.append(self.operation(port, independent=True))
                    used[port] += 1
        while len(ops) < count:
            choices = [p for p in ports if room(p)]
            if not choices:
                break
            if spread:
                choices.sort(key=lambda p: ((p - self.rotation) % PORTS, used[p]))
                choices.sort(key=lambda p: used[p])
                port = choices[0]
                self.rotation = (port + 1) % PORTS
            else:
                port = self.rng.choice(choices)
            ops.append(self.operation(port))
            used[port] += 1
        return ops


def start(h, vector=True, policy=0):
    h.log("reset")
    h.reset(6)
    h.wait_credits(range(HALF))
    if vector:
        h.log("vector tiles woken")
        h.wake_vector(policy)


def finish(h, ports=ALL_PORTS):
    h.log("draining")
    h.drain(ports=[p for p in range(PORTS) if (ports >> p) & 1])
    h.idle(4)
    return ports


def check(condition, text):
    if not condition:
        raise AssertionError(text)


def issued_cycle(h, op, expected, text):
    check(op.issued == expected, f"{text}: op {op.index} issued in {op.issued}, "
          f"the specification gives {expected}")


def kills(h, tile, since):
    return [e for e in h.events if e[1] == tile and e[2] == "kill" and e[0] >= since]


def collided(h, tile, cycle):
    return any(e[0] == cycle and e[1] == tile and e[2] == "collide" for e in h.events)


def play(h, plan):
    """Tick through the cycles of a plan {cycle: (operations, completion tags)}."""
    check(min(plan) >= h.cycle, "plan starts in the past")
    while h.cycle <= max(plan):
        ops, tags = plan.get(h.cycle, ([], []))
        h.tick(ops, extra_cpl=tags)


# Random traffic

def run_random(seed):
    h = Harness(f"random_{seed}", seed=seed, pool=BACKGROUND_TAGS)
    start(h)
    traffic = Traffic(h)
    rng = h.rng
    h.log("random traffic")
    for phase in range(12):
        rate = rng.choice([1, 2, 3, 4, 5, 6])
        traffic.chain = rng.choice([0.2, 0.6, 0.9])
        traffic.single = rng.choice([0.5, 0.75, 0.95])
        for _ in range(rng.randint(120, 220)):
            count = rng.randint(0, rate)
            ops = traffic.beat(count, range(PORTS))
            if rng.random() < 0.01 and len(ops) < 6:
                ops.append(h.config(h.enables, policy=rng.randint(0, 1)))
            h.tick(ops)
        if rng.random() < 0.3:
            h.idle(rng.randint(1, 30))
    return h, finish(h)


# Peak workload

def run_workload():
    h = Harness("workload", seed=7, pool=BACKGROUND_TAGS)
    start(h)
    traffic = Traffic(h, single=0.85, source=0.55, chain=0.4, collision=0.2, latency=(2, 6))
    h.log("warm up")
    for _ in range(40):
        h.tick(traffic.beat(6, range(PORTS), spread=True))
    window_start = h.cycle
    short = 0
    for step in range(1200):
        # Hold every port behind one long completion now and then, so all wake at once
        if step % 150 == 0:
            ops = barrier(h, traffic)
        else:
            ops = traffic.beat(6, range(PORTS), spread=True)
        if len(ops) < 6:
            short += 1
        h.tick(ops)
    h.window = (window_start, h.cycle)
    h.log(f"steady part {window_start} to {h.cycle}, {short} beats below six")
    return h, finish(h)


def barrier(h, traffic):
    """One long multi-cycle producer and dependents on every port."""
    renamer = h.renamer
    ops = []
    if not renamer.can_allocate():
        return traffic.beat(6, range(PORTS), spread=True)
    register = h.rng.randrange(renamer.registers)
    tag = renamer.allocate(register, len(h.ops))
    ports = [p for p in range(PORTS) if h.credits[p] > 2]
    if len(ports) < 6:
        return traffic.beat(6, range(PORTS), spread=True)
    producer = h.build(ports[0], dst=tag, single=0, latency=12)
    ops.append(producer)
    for p in ports[1:6]:
        dst = renamer.allocate(h.rng.randrange(renamer.registers), len(h.ops)) \
            if renamer.can_allocate() else None
        ops.append(h.build(p, dst=dst, src0=tag))
        renamer.read(tag)
    return ops


# Latency figures

def run_latency():
    h = Harness("latency", seed=3)
    start(h)

    # Dispatch to issue with ready sources
    h.log("dispatch to issue")
    probe = h.build(0, dst=0xC0, flags=FLAG_CREDIT | FLAG_LATENCY)
    h.tick([probe])
    h.idle(10)
    issued_cycle(h, probe, probe.sent + TO_ISSUE, "dispatch to issue")
    probe = h.build(6, dst=0xC1, flags=FLAG_CREDIT | FLAG_LATENCY)
    h.tick([probe])
    h.idle(10)
    issued_cycle(h, probe, probe.sent + TO_ISSUE, "dispatch to issue, vector port")

    # Wakeup within a half, consumer waiting first
    h.log("wakeup gaps")
    for producer_port, consumer_port, flags in ((1, 2, (FLAG_SAME_PRODUCER, FLAG_SAME_CONSUMER)),
                                                (5, 7, (FLAG_SAME_PRODUCER, FLAG_SAME_CONSUMER)),
                                                (1, 6, (FLAG_CROSS_PRODUCER, FLAG_CROSS_CONSUMER)),
                                                (4, 3, (FLAG_CROSS_PRODUCER, FLAG_CROSS_CONSUMER))):
        gate = h.build(0, dst=0xC8, single=0, latency="manual")
        producer = h.build(producer_port, dst=0xC9, src0=0xC8, flags=FLAG_CREDIT | flags[0])
        consumer = h.build(consumer_port, dst=0xCA, src0=0xC9, flags=FLAG_CREDIT | flags[1])
        h.tick([gate, producer, consumer])
        h.idle(12)
        h.tick(extra_cpl=[0xC8])
        gate.completed = h.cycle - 1
        h.idle(12)
        gap = consumer.issued - producer.issued
        same = (producer_port < HALF) == (consumer_port < HALF)
        check(gap == (1 if same else 2), f"wakeup gap {gap} from port {producer_port} "
              f"to {consumer_port}")
        h.log(f"gap {gap} from port {producer_port} to port {consumer_port}")
    return h, finish(h)


# Collisions and the review's cases

def run_collide():
    h = Harness("collide", seed=5)
    start(h)

    # O1 lone request, then a second requester in the next cycle
    h.log("O1 lone request then a second requester")
    first = h.build(0, dst=0xC0)
    second = h.build(0, dst=0xC1)
    h.tick([first])
    h.tick([second])
    h.idle(10)
    issued_cycle(h, first, first.sent + TO_ISSUE, "O1 first")
    issued_cycle(h, second, second.sent + TO_ISSUE, "O1 second")
    finish(h)

    # B3 winner after a collision, oldest first
    h.log("B3 winner's issue cycle after a collision")
    a = h.build(3, dst=0xC2)
    b = h.build(3, dst=0xC3)
    h.tick([a, b])
    h.idle(10)
    # Both request in C4, the pick takes a cycle, and the grants issue one a cycle from C5 on
    issued_cycle(h, a, a.sent + TO_ISSUE + 1, "B3 winner")
    issued_cycle(h, b, a.sent + TO_ISSUE + 2, "B3 second")
    finish(h)

    # O2 alias of a live tag, live producer alone in the cancel cycle
    h.log("O2 alias with the live producer alone in the cancel cycle")
    gate = h.build(0, dst=0xD0, single=0, latency="manual")
    producer = h.build(3, dst=0xC5, src0=0xD0)
    consumer = h.build(2, dst=0xE0, src0=0xC5)
    h.tick([gate, producer, consumer])
    h.idle(10)
    x = h.build(1, dst=0xC1)
    y = h.build(1, dst=0xC4)
    send = h.cycle
    h.tick([x, y])
    # The gate's completion comes two cycles before the aliases' cancel, so the producer
    # requests alone in the cancel cycle (collision in C4 of x and y, cancel one cycle later).
    h.tick()
    h.tick()
    h.tick(extra_cpl=[0xD0])
    gate.completed = h.cycle - 1
    h.idle(12)
    collide_cycle = send + TO_REQUEST
    check(gate.completed + 2 == collide_cycle + 1, "O2 producer not timed for the cancel cycle")
    check(any(e[0] == collide_cycle and e[1] == 1 and e[2] == "collide" for e in h.events),
          "O2 collision not at the planned cycle")
    check(kills(h, 2, collide_cycle), "O2 consumer not killed")
    issued_cycle(h, producer, collide_cycle + 3, "O2 producer")
    issued_cycle(h, consumer, collide_cycle + 5, "O2 consumer")
    finish(h)

    # O2 alias of a live tag, completion in the cancel cycle
    h.log("O2 alias with a completion in the cancel cycle")
    producer = h.build(3, dst=0xC5, single=0, latency="manual")
    consumer = h.build(2, dst=0xE0, src0=0xC5)
    h.tick([producer, consumer])
    h.idle(10)
    x = h.build(1, dst=0xC1)
    y = h.build(1, dst=0xC4)
    send = h.cycle
    h.tick([x, y])
    # The completion register holds the tag in the cancel cycle, one cycle after the collision
    h.tick()
    h.tick()
    h.tick()
    h.tick(extra_cpl=[0xC5])
    producer.completed = h.cycle - 1
    h.idle(12)
    collide_cycle = send + TO_REQUEST
    check(producer.completed + 1 == collide_cycle + 1, "O2 completion not in the cancel cycle")
    check(any(e[0] == collide_cycle and e[1] == 1 and e[2] == "collide" for e in h.events),
          "O2 completion: collision not at the planned cycle")
    check(kills(h, 2, collide_cycle), "O2 completion: consumer not killed")
    issued_cycle(h, consumer, collide_cycle + 5, "O2 completion consumer")
    finish(h)

    # O3 alias in the same cycle as the real broadcast
    h.log("O3 alias in the same cycle as the real broadcast")
    gate = h.build(0, dst=0xD0, single=0, latency="manual")
    late = h.build(0, dst=0xD1, single=0, latency="manual")
    producer = h.build(3, dst=0xC5, src0=0xD0)
    near = h.build(2, dst=0xE0, src0=0xC5)
    far = h.build(6, dst=0xE1, src0=0xC5)
    waiting = h.build(7, dst=0xE2, src0=0xC5, src1=0xD1)
    h.tick([gate, late, producer, near, far, waiting])
    h.idle(10)
    x = h.build(1, dst=0xC1)
    y = h.build(1, dst=0xC4)
    send = h.cycle
    h.tick([x, y])
    # The producer requests in the aliases' collision cycle
    h.tick()
    h.tick(extra_cpl=[0xD0])
    gate.completed = h.cycle - 1
    h.idle(10)
    h.tick(extra_cpl=[0xD1])
    late.completed = h.cycle - 1
    h.idle(10)
    collide_cycle = send + TO_REQUEST
    check(any(e[0] == collide_cycle and e[1] == 1 and e[2] == "collide" for e in h.events),
          "O3 collision not at the planned cycle")
    issued_cycle(h, producer, collide_cycle + 2, "O3 producer")
    check(near.issued is not None and far.issued is not None and waiting.issued is not None,
          "O3 consumer deadlocked")
    finish(h)

    # R1 completion and a colliding alias in one cycle
    h.log("R1 completion beside a colliding alias")
    producer = h.build(3, dst=0xC5, single=0, latency="manual")
    late = h.build(0, dst=0xD1, single=0, latency="manual")
    consumer = h.build(2, dst=0xE0, src0=0xC5, src1=0xD1)
    h.tick([producer, late, consumer])
    h.idle(10)
    x = h.build(1, dst=0xC1)
    y = h.build(1, dst=0xC4)
    send = h.cycle
    h.tick([x, y])
    # The completion register holds the tag in the aliases' collision cycle
    h.tick()
    h.tick()
    h.tick(extra_cpl=[0xC5])
    producer.completed = h.cycle - 1
    check(producer.completed + 1 == send + TO_REQUEST, "R1 completion not in the collision cycle")
    h.idle(6)
    check(any(e[0] == send + TO_REQUEST and e[1] == 1 and e[2] == "collide" for e in h.events),
          "R1 collision not at the planned cycle")
    h.tick(extra_cpl=[0xD1])
    late.completed = h.cycle - 1
    h.idle(10)
    check(consumer.issued == late.completed + 4, "R1 consumer lost its ready source")
    finish(h)

    # R1 final broadcast and a colliding alias in one cycle
    h.log("R1 final broadcast beside a colliding alias")
    late = h.build(0, dst=0xD1, single=0, latency="manual")
    h.tick([late])
    producer = h.build(3, dst=0xC5)
    other = h.build(3, dst=0x02)
    consumer = h.build(2, dst=0xE0, src0=0xC5, src1=0xD1)
    send = h.cycle
    h.tick([producer, other])
    h.tick([consumer])
    x = h.build(1, dst=0xC1)
    y = h.build(1, dst=0xC4)
    h.tick([x, y])
    h.idle(4)
    # Producer and other collide in C4, are picked in C5, and the producer is granted in C6
    grant_cycle = send + TO_REQUEST + 2
    check(any(e[0] == grant_cycle and e[1] == 3 and e[2] == "issue" and e[3]["grant"]
              and e[3]["op"] == producer.index for e in h.events), "R1 grant not at its cycle")
    check(any(e[0] == grant_cycle and e[1] == 1 and e[2] == "collide" for e in h.events),
          "R1 alias not beside the final broadcast")
    h.idle(4)
    h.tick(extra_cpl=[0xD1])
    late.completed = h.cycle - 1
    h.idle(10)
    check(consumer.issued == late.completed + 4, "R1 final: consumer lost its ready source")
    finish(h)

    # R2 good speculative wakeup, then a colliding alias
    h.log("R2 speculative wakeup followed by a colliding alias")
    gate = h.build(0, dst=0xD0, single=0, latency="manual")
    late = h.build(0, dst=0xD1, single=0, latency="manual")
    producer = h.build(3, dst=0xC5, src0=0xD0)
    consumer = h.build(2, dst=0xE0, src0=0xC5, src1=0xD1)
    h.tick([gate, late, producer, consumer])
    h.idle(10)
    x = h.build(1, dst=0xC1)
    y = h.build(1, dst=0xC4)
    # The producer requests in C3 of the aliases, which collide one cycle later in C4
    h.tick([x, y])
    h.tick(extra_cpl=[0xD0])
    gate.completed = h.cycle - 1
    h.idle(8)
    request = gate.completed + 2
    check(any(e[0] == request + 1 and e[1] == 1 and e[2] == "collide" for e in h.events),
          "R2 alias not one cycle after the wakeup")
    h.tick(extra_cpl=[0xD1])
    late.completed = h.cycle - 1
    h.idle(10)
    check(consumer.issued == late.completed + 4, "R2 consumer lost its ready source")
    finish(h)

    # R4 a wakeup in the pick cycle of a collision
    h.log("R4 request in the pick cycle of a collision")
    gate = h.build(1, dst=0xD0, single=0, latency="manual")
    producer = h.build(1, dst=0xC6, src0=0xD0)
    woken = h.build(0, dst=0xE3, src0=0xC6)
    h.tick([gate, producer, woken])
    h.idle(10)
    a = h.build(0, dst=0xC7)
    b = h.build(0, dst=0xC8)
    send = h.cycle
    h.tick([a, b])
    # The producer requests in the collision cycle, so its consumer would request in the pick
    h.tick()
    h.tick(extra_cpl=[0xD0])
    gate.completed = h.cycle - 1
    h.idle(12)
    collide_cycle = send + TO_REQUEST
    check(any(e[0] == collide_cycle and e[1] == 0 and e[2] == "collide" for e in h.events),
          "R4 collision not at the planned cycle")
    check(producer.issued == collide_cycle + 2, "R4 producer not alone in the collision cycle")
    issued_cycle(h, a, collide_cycle + 3, "R4 first grant")
    issued_cycle(h, woken, collide_cycle + 4, "R4 woken entry, older than both")
    issued_cycle(h, b, collide_cycle + 5, "R4 second grant")
    finish(h)

    # O5 kills across both halves
    h.log("O5 chain of kills across both halves")
    first = h.build(0, dst=0x13)
    second = h.build(0, dst=0x01)
    d1 = h.build(4, dst=0x20, src0=0x13)
    d2 = h.build(1, dst=0x21, src0=0x20)
    d3 = h.build(5, dst=0x22, src0=0x21)
    d4 = h.build(2, dst=0x23, src0=0x22)
    send = h.cycle
    h.tick([first, second, d1, d2, d3, d4])
    h.idle(20)
    collide_cycle = send + TO_REQUEST
    check(any(e[0] == collide_cycle and e[1] == 0 and e[2] == "collide" for e in h.events),
          "O5 collision not at the planned cycle")
    check(kills(h, 4, collide_cycle) and kills(h, 1, collide_cycle) and kills(h, 5, collide_cycle),
          "O5 kills did not travel across both halves")
    finish(h)

    # Three-way collision under both policies with age and index crossed
    for policy in (0, 1):
        h.log(f"three-way collision, policy {policy}")
        h.tick([h.config(ALL_PORTS, policy=policy)])
        h.idle(3)
        gate = h.build(7, dst=0xD2, single=0, latency="manual")
        filler = h.build(2, dst=0xCB)
        older = h.build(2, dst=0xCC, src0=0xD2)
        h.tick([gate, filler, older])
        h.idle(8)
        middle = h.build(2, dst=0xCD, src0=0xD2)
        younger = h.build(2, dst=0xCE, src0=0xD2)
        h.tick([middle, younger])
        h.idle(6)
        h.tick(extra_cpl=[0xD2])
        gate.completed = h.cycle - 1
        h.idle(10)
        order = sorted((older, middle, younger), key=lambda op: op.issued)
        expected = [older, middle, younger] if policy == 0 else [middle, older, younger]
        check(order == expected, f"policy {policy} order {[op.index for op in order]}")
        finish(h)
    h.tick([h.config(ALL_PORTS, policy=0)])
    finish(h)

    # Floods: every entry of every tile pending at once, with ages scrambled
    # Each shuffled order is followed by its reverse, so every pair of entries meets in both ages
    for number, policy in enumerate((0, 0, 0, 0, 1, 1)):
        if number % 2 == 0:
            order = list(range(ENTRIES))
            h.rng.shuffle(order)
        else:
            order.reverse()
        h.log(f"flood {number}, policy {policy}")
        flood(h, number, policy, list(order))

    # Entries 27 and 28 of every tile collide alone, with either one older, under both policies
    h.log("age pairs of entries 27 and 28")
    age_pairs(h)
    return h, finish(h)


def age_pairs(h):
    """Fill entries 0 to 26 of every tile with operations that wait, then make entries 27 and 28
    collide alone: with 27 older (written in one beat, port 0 first) and with 28 older (28
    written first while 27 holds a short operation). The floods meet every pair in both ages
    but rarely make two entries the two oldest of the base set, which is where a grant that
    ignores the other's age bit shows as a double grant."""
    blocker_tag = 0x70
    pair_tag = 0x71
    low, high = ENTRIES - 5, ENTRIES - 4
    gates = [h.build(0, dst=blocker_tag, single=0, latency="manual"),
             h.build(1, dst=pair_tag, single=0, latency="manual")]
    h.tick(gates)
    h.idle(7)
    check(all(op.issued is not None for op in gates), "age pairs: gates did not issue")
    queue = [p for _ in range(low) for p in range(PORTS)]
    blockers = []
    while queue:
        beat = []
        used = {p: 0 for p in range(PORTS)}
        for p in list(queue):
            if len(beat) < SLOTS - 1 and used[p] < 2:
                used[p] += 1
                beat.append(h.build(p, src0=blocker_tag))
                queue.remove(p)
        blockers += beat
        h.tick(beat)
    h.idle(4)

    def entry_of(op):
        return next(e[3]["entry"] for e in h.events if e[2] == "write" and e[3]["op"] == op.index)

    for policy in (0, 1):
        h.tick([h.config(ALL_PORTS, policy=policy)])
        h.idle(2)
        # Both ready at dispatch: port 0 writes entry 27 and port 1 entry 28, which is younger
        pairs = {}
        for first in range(0, PORTS, 3):
            beat = []
            for t in range(first, min(first + 3, PORTS)):
                pairs[t] = [h.build(t), h.build(t)]
                beat += pairs[t]
            h.tick(beat)
        h.idle(10)
        for t, (older, younger) in pairs.items():
            check(entry_of(older) == low and entry_of(younger) == high, "age pairs: entries")
            check(collided(h, t, older.sent + TO_REQUEST), "age pairs: no collision")
            # Oldest first and lowest first agree here
            issued_cycle(h, older, older.sent + TO_ISSUE + 1, f"age pairs, tile {t}, 27 older")
            issued_cycle(h, younger, older.sent + TO_ISSUE + 2, f"age pairs, tile {t}, 28 younger")

        # Entry 28 older: a short operation holds entry 27 while the older one is written
        pairs = {}
        for first in range(0, PORTS, 3):
            beat = []
            for t in range(first, min(first + 3, PORTS)):
                pairs[t] = [h.build(t), h.build(t, src0=pair_tag)]
                beat += pairs[t]
            h.tick(beat)
        h.idle(8)
        for first in range(0, PORTS, 6):
            beat = []
            for t in range(first, min(first + 6, PORTS)):
                pairs[t].append(h.build(t, src0=pair_tag))
                beat.append(pairs[t][2])
            h.tick(beat)
        h.idle(4)
        h.tick(extra_cpl=[pair_tag])
        completion = h.cycle - 1
        h.idle(8)
        for t, (short, older, younger) in pairs.items():
            check(entry_of(older) == high and entry_of(younger) == low, "age pairs: entries")
            check(collided(h, t, completion + 2), "age pairs: no collision")
            first, second = (older, younger) if policy == 0 else (younger, older)
            issued_cycle(h, first, completion + 5, f"age pairs, tile {t}, policy {policy} first")
            issued_cycle(h, second, completion + 6, f"age pairs, tile {t}, policy {policy} second")

        # Make the pair's tag waiting again for the second policy
        h.tick([h.build(2, dst=pair_tag, single=0, latency="manual")])
        h.idle(8)
        gates.append(h.ops[-1])
    h.tick([h.config(ALL_PORTS, policy=0)])
    h.idle(2)
    h.tick(extra_cpl=[blocker_tag])
    h.idle(ENTRIES + 8)
    check(all(op.issued is not None for op in blockers), "age pairs: blockers hung")
    h.tick(extra_cpl=[pair_tag])


def flood(h, number, policy, order):
    """Fill every tile, swap its entries for waiters in a shuffled order, then wake them all."""
    first = [0x80 + k for k in range(ENTRIES)]
    second = [0xA0 + k for k in range(ENTRIES)]
    wake = [0xC0, 0xC1]
    producers = [h.build(k % PORTS, dst=tag, single=0, latency="manual")
                 for k, tag in enumerate(first + second + wake)]
    while producers:
        h.tick(producers[:6])
        producers = producers[6:]
    h.drain(ports=range(PORTS))

    # Fill entry k of every tile with an operation that waits on gates k
    queue = [(p, k) for k in range(ENTRIES) for p in range(PORTS)]
    while queue:
        beat = []
        used = {p: 0 for p in range(PORTS)}
        for item in list(queue):
            if len(beat) < 6 and used[item[0]] < 2:
                used[item[0]] += 1
                beat.append(item)
                queue.remove(item)
        h.tick([h.build(p, src0=first[k], src1=second[k], single=h.rng.randint(0, 1))
                for p, k in beat])
    h.idle(4)

    # Free the entries in a shuffled order, each refilled before the next is freed
    # Entry k sees its completions on lanes k + number and k + number + 1, so four floods
    # cover every lane for both sources of every entry.
    refills = [0] * PORTS
    for k in order + [None, None]:
        for step in range(6):
            lanes = {}
            if step == 0 and k is not None:
                lanes = {(k + number) % 4: first[k], (k + number + 1) % 4: second[k]}
                refills = [r + 1 for r in refills]
            beat = []
            used = {p: 0 for p in range(PORTS)}
            for p in range(PORTS):
                while refills[p] and h.credits[p] - used[p] > 0 and used[p] < 2 and len(beat) < 6:
                    beat.append(h.build(p, src0=wake[0], src1=wake[1],
                                        single=h.rng.randint(0, 1)))
                    used[p] += 1
                    refills[p] -= 1
            h.tick(beat, extra_cpl=lanes)
    check(not any(refills), "flood refills left over")
    h.idle(4)
    if policy:
        h.tick([h.config(ALL_PORTS, policy=1)])
        h.idle(2)

    # Wake every waiter at once
    h.tick(extra_cpl={number % 4: wake[0], (number + 2) % 4: wake[1]})
    h.idle(ENTRIES + 12)
    check(not h.outstanding, "flood did not drain")
    if policy:
        h.tick([h.config(ALL_PORTS, policy=0)])


# Dispatch-stage cases

def run_dispatch():
    h = Harness("dispatch", seed=9)
    h.log("reset")
    h.reset(6)
    h.wait_credits(range(HALF))

    # R5 a never-written tag after reset is ready
    h.log("R5 first operation reads never-written tags")
    first = h.build(0, dst=0xC0, src0=0xEE, src1=0x77)
    h.tick([first])
    h.idle(8)
    issued_cycle(h, first, first.sent + TO_ISSUE, "R5")
    h.wake_vector()

    # O4 consumers around their producer's request cycle
    h.log("O4 consumers near the producer's request cycle")
    for offset in range(1, 6):
        producer = h.build(0, dst=0xC1)
        near = h.build(1, dst=0xC2, src0=0xC1)
        far = h.build(5, dst=0xC3, src0=0xC1)
        h.tick([producer])
        h.idle(offset - 1)
        h.tick([near, far])
        h.idle(12)
        request = producer.sent + TO_REQUEST
        check(producer.issued == request + 2, "O4 producer")
        # The consumers sent in the producer's request cycle are not delayed
        if offset == TO_REQUEST:
            issued_cycle(h, near, near.sent + TO_ISSUE, "O4 same half")
            issued_cycle(h, far, far.sent + TO_ISSUE, "O4 other half")
        # The producer broadcasts in C4 of its own, which is C3 to C0 of the consumers sent one
        # to four cycles after it, and before C0 of those sent five cycles after it. Each consumer
        # issues as soon as both the pipeline and the wakeup loop of an existing entry allow.
        issued_cycle(h, near, max(near.sent + TO_ISSUE, producer.issued + 1), "O4 same half")
        issued_cycle(h, far, max(far.sent + TO_ISSUE, producer.issued + 2), "O4 other half")
        finish(h)

    # R3 a source names an earlier slot's destination
    h.log("R3 source names an earlier slot's destination")
    gate = h.build(2, dst=0xD0, single=0, latency="manual")
    h.tick([gate])
    h.idle(8)
    producer = h.build(0, dst=0xC4, src0=0xD0)
    reader = h.build(1, dst=0xC5, src0=0xC4)
    far = h.build(6, dst=0xC6, src1=0xC4)
    h.tick([producer, reader, far])
    h.idle(8)
    check(reader.issued is None and far.issued is None, "R3 reader did not wait")
    h.tick(extra_cpl=[0xD0])
    gate.completed = h.cycle - 1
    h.idle(12)
    check(reader.issued == producer.issued + 1 and far.issued == producer.issued + 2,
          "R3 readers")
    finish(h)

    # Two slots name one destination
    h.log("two slots name one destination")
    gate_a = h.build(2, dst=0xD1, single=0, latency="manual")
    gate_b = h.build(3, dst=0xD2, single=0, latency="manual")
    h.tick([gate_a, gate_b])
    h.idle(8)
    p1 = h.build(0, dst=0xC7, src0=0xD1)
    p2 = h.build(4, dst=0xC7, src0=0xD2)
    reader = h.build(1, dst=0xC8, src0=0xC7)
    h.tick([p1, p2, reader])
    h.idle(8)
    h.tick(extra_cpl=[0xD2])
    gate_b.completed = h.cycle - 1
    h.idle(12)
    check(reader.issued == p2.issued + 2, "duplicate destination: reader not woken by p2")
    h.tick(extra_cpl=[0xD1])
    gate_a.completed = h.cycle - 1
    finish(h)

    # Scoreboard set and clear of one tag in one cycle, by a confirmation
    h.log("scoreboard set and clear in one cycle, confirmation")
    gate = h.build(2, dst=0xD3, single=0, latency="manual")
    old = h.build(0, dst=0xC9)
    h.tick([gate, old])
    # The new writer's dispatch stage (C1) falls in the cycle of the old one's confirmation,
    # the cycle after its request in C4
    h.tick()
    h.tick()
    h.tick()
    new = h.build(1, dst=0xC9, src0=0xD3)
    h.tick([new])
    check(new.sent + 1 == old.sent + TO_REQUEST + 1, "set and clear: not in one cycle")
    h.tick()
    reader = h.build(3, dst=0xCA, src0=0xC9)
    h.tick([reader])
    h.idle(10)
    check(old.issued == old.sent + TO_ISSUE, "set and clear: old producer")
    check(reader.issued is None, "set and clear: the set won over the clear")
    h.tick(extra_cpl=[0xD3])
    gate.completed = h.cycle - 1
    h.idle(12)
    check(reader.issued == new.issued + 1, "set and clear: reader")
    finish(h)

    # Scoreboard set and clear of one tag in one cycle, by a completion
    h.log("scoreboard set and clear in one cycle, completion")
    gate = h.build(2, dst=0xD4, single=0, latency="manual")
    old = h.build(0, dst=0xCB, single=0, latency="manual")
    h.tick([gate, old])
    h.idle(10)
    new = h.build(1, dst=0xCB, src0=0xD4)
    h.tick([new], extra_cpl=[0xCB])
    old.completed = h.cycle - 1
    h.tick()
    reader = h.build(5, dst=0xCC, src0=0xCB)
    h.tick([reader])
    h.idle(10)
    check(reader.issued is None, "set and clear by completion: the set won")
    h.tick(extra_cpl=[0xD4])
    gate.completed = h.cycle - 1
    h.idle(12)
    check(reader.issued == new.issued + 2, "set and clear by completion: reader")
    finish(h)

    # Three operations to one port in a beat
    h.log("three operations to one port in a beat")
    a = h.build(3, dst=0xCD)
    b = h.build(3, dst=0xCE)
    c = h.build(3, dst=0xCF, flags=0)
    d = h.build(3, flags=0)
    h.tick([a, b, c, d])
    h.idle(12)
    check(a.issued and b.issued and c.issued is None and d.issued is None, "third accepted")
    finish(h)

    # Configuration bit in slots 0 to 4 is ignored
    h.log("configuration bit outside slot 5")
    ops = [h.build(p, dst=0xD8 + p, config_bit=1) for p in range(5)]
    h.tick(ops)
    h.idle(10)
    check(all(op.issued == op.sent + TO_ISSUE for op in ops), "configuration bit not ignored")
    finish(h)

    # An operation without a credit, and a reader of its destination in the same beat
    h.log("operation sent without a credit")
    gate = h.build(0, dst=0xD5, single=0, latency="manual")
    h.tick([gate])
    held = []
    while h.credits[7] > 0:
        count = min(2, h.credits[7])
        group = [h.build(7, src0=0xD5) for _ in range(count)]
        held.extend(group)
        h.tick(group)
    h.idle(2)
    check(h.top.balance[7] == 0, "port 7 balance not spent")
    lost = h.build(7, dst=0xC0, flags=0)
    reader = h.build(1, dst=0xC1, src0=0xC0)
    h.tick([lost, reader])
    h.idle(10)
    check(reader.issued is None, "reader of a discarded destination did not wait")
    writer = h.build(2, dst=0xC0)
    h.tick([writer])
    h.tick(extra_cpl=[0xD5])
    gate.completed = h.cycle - 1
    h.idle(40)
    check(lost.issued is None and all(op.issued for op in held), "credit case")
    check(reader.issued == writer.issued + 1, "reader woken by the later writer")
    finish(h)

    # Write lane (C2): completions and broadcasts around the consumer's C0 to C3
    h.log("write lane: completions from C0 to C3")
    lane_completions(h)
    for kind in ("lone", "cancelled", "final"):
        for stage in range(4):
            for east in (True, False):
                h.log(f"write lane: {kind} broadcast in C{stage}, producer "
                      f"{'east' if east else 'west'}")
                lane_broadcast(h, kind, stage, east)
    for variant in ("completion", "confirmation", "broadcast"):
        h.log(f"write lane: blocked source with a {variant} of its tag in C2")
        lane_same_beat(h, variant)

    # Masks from the write lane for every slot, write port, source and near bus
    for half in (0, 1):
        h.log(f"masks of cancelled broadcasts, half {half}")
        tiles = half_tiles(half)
        uncovered = {(p, slot, bus, source) for p in tiles for slot in range(SLOTS)
                     for bus in range(HALF) for source in range(2)}
        while uncovered:
            rounds = []
            for _ in range(12):
                if not uncovered:
                    break
                ports = h.rng.sample(tiles, 3)
                layout = ports * 2
                h.rng.shuffle(layout)
                chosen = []
                for slot, port in enumerate(layout):
                    options = [c for c in uncovered if c[0] == port and c[1] == slot]
                    if options:
                        combination = h.rng.choice(sorted(options))
                    else:
                        combination = (port, slot, h.rng.randrange(HALF), h.rng.randrange(2))
                    uncovered.discard(combination)
                    chosen.append(combination)
                rounds.append(chosen)
            cancelled_masks(h, half, rounds)
    return h, finish(h)


def lane_completions(h):
    """A completion tag presented from C0 - 1 to C3 of a consumer, which the completion register
    holds one cycle later: in C0 to C4. Rounds rotate the consumers' tiles, write port, source
    and completion lane."""
    for number, offset in enumerate([d for d in range(-1, 4) for _ in range(2)]):
        tag = 0x60
        late = 0x61
        near = number % HALF
        far = HALF + (number + 1) % HALF
        other = (near + 2) % HALF
        producer = h.build(other, dst=tag, single=0, latency="manual")
        reference = h.build(HALF + (far + 2) % HALF, src0=tag)
        holder = h.build((other + 1) % HALF, dst=late, single=0, latency="manual")
        h.tick([producer, reference, holder])
        h.idle(7)
        check(producer.issued is not None and holder.issued is not None,
              "lane completion: producers did not issue")
        source = number % 2
        consumers = [h.build(p, src0=tag if source == 0 else None,
                             src1=tag if source == 1 else None) for p in (near, far)]
        # On odd rounds a waiting filler takes write port 0, so the consumers use write port 1
        fillers = [h.build(p, src0=late) for p in (near, far)] if number % 2 else []
        beat = [op for pair in zip(fillers, consumers) for op in pair] if fillers else consumers
        sent = h.cycle + 1
        completion = sent + offset
        plan = {sent: (beat, [])}
        lanes = {(number + 1) % CPL: tag}
        plan.setdefault(completion, ([], []))
        plan[completion] = (plan[completion][0], lanes)
        play(h, plan)
        producer.completed = completion
        h.idle(12)
        check(all(op.sent == sent for op in consumers), "lane completion: consumers not sent")
        # An existing entry issues four cycles after the completion tag; a consumer in the
        # pipeline takes the tag in its dispatch stage (C1), its write lane (C2) or its write
        # stage (C3) and is held only by the six cycles of the pipeline.
        issued_cycle(h, reference, completion + 4, "lane completion: existing entry")
        for op in consumers:
            issued_cycle(h, op, max(sent + TO_ISSUE, completion + 4),
                         f"lane completion, register in C{offset + 1}")
            check(op.issued >= reference.issued, "lane completion: earlier than an existing entry")
        h.tick(extra_cpl=[late])
        holder.completed = h.cycle - 1
        h.idle(8)
        finish(h)


def lane_broadcast(h, kind, stage, east):
    """A producer's single-cycle broadcast in C0 to C3 of its consumers in both halves: alone and
    not cancelled (lone), collided and cancelled in the next cycle and then granted two cycles
    after two older colliders (cancelled), or that final grant (final). Each consumer issues as
    the pipeline and an existing entry of its tile allow, which a reference entry of the same
    half shows."""
    gate_tag = 0x62
    tag = 0x63
    producer_port = 1 if east else 5
    near, near_reference = (3, 2) if east else (7, 6)
    far, far_reference = (6, 7) if east else (2, 3)
    gate = h.build(0 if east else 4, dst=gate_tag, single=0, latency="manual")
    # Colliders without a destination broadcast nothing, so the bus carries the producer's tag
    others = [h.build(producer_port, src0=gate_tag) for _ in range(2)] if kind != "lone" else []
    producer = h.build(producer_port, dst=tag, src0=gate_tag)
    references = [h.build(near_reference, src0=tag), h.build(far_reference, src0=tag)]
    h.tick([gate] + others)
    h.tick([producer] + references)
    h.idle(7)
    check(gate.issued is not None, "lane broadcast: gate did not issue")
    start_cycle = h.cycle
    # The gate's completion in X makes the producer request in R = X + 2; with colliders the
    # final grant follows in G = R + 4, after the pick and the two older grants.
    if kind == "final":
        completion = start_cycle
        anchor = completion + 2 + 4
    else:
        completion = start_cycle + 1
        anchor = completion + 2
    sent = anchor - stage
    consumers = [h.build(near, src0=tag), h.build(far, src1=tag)]
    plan = {completion: ([], [gate_tag])}
    plan.setdefault(sent, ([], []))
    plan[sent] = (consumers, plan[sent][1])
    play(h, plan)
    gate.completed = completion
    h.idle(16)
    request = completion + 2
    if kind == "lone":
        wake = request
        issued_cycle(h, producer, request + 2, "lane broadcast: lone producer")
    else:
        wake = request + 4
        check(collided(h, producer_port, request), "lane broadcast: no collision")
        issued_cycle(h, others[0], request + 3, "lane broadcast: first collider")
        issued_cycle(h, others[1], request + 4, "lane broadcast: second collider")
        issued_cycle(h, producer, wake + 1, "lane broadcast: producer's grant")
    # An existing entry requests one cycle after the wakeup in its half and two cycles after it
    # in the other half, and issues two cycles after its request.
    issued_cycle(h, references[0], wake + 3, "lane broadcast: existing entry, same half")
    issued_cycle(h, references[1], wake + 4, "lane broadcast: existing entry, other half")
    text = f"lane broadcast {kind} in C{stage}"
    issued_cycle(h, consumers[0], max(sent + TO_ISSUE, wake + 3), f"{text}, same half")
    issued_cycle(h, consumers[1], max(sent + TO_ISSUE, wake + 4), f"{text}, other half")
    check(consumers[0].issued >= references[0].issued and
          consumers[1].issued >= references[1].issued, f"{text}: earlier than an existing entry")
    finish(h)


def lane_same_beat(h, variant):
    """A consumer in a higher slot of its producer's beat has a blocked source. Another
    producer of the same tag completes, is confirmed or broadcasts in the consumer's C2, which
    must not make the source ready: the consumers wait for their own producer's broadcast."""
    tag = 0x64
    gate_tag = 0x65
    if variant == "completion":
        old = h.build(2, dst=tag, single=0, latency="manual")
        h.tick([old])
    else:
        gate = h.build(3, dst=gate_tag, single=0, latency="manual")
        old = h.build(2, dst=tag, src0=gate_tag)
        h.tick([gate, old])
    h.idle(8)
    sent = h.cycle + 1
    producer = h.build(0, dst=tag)
    consumers = [h.build(1, src0=tag)]
    if variant != "broadcast":
        # A consumer in the other half would see a broadcast of C2 on its far bus in C3, where
        # the blocked source is free to take it; the broadcast variant keeps to the same half.
        consumers.append(h.build(5, src1=tag))
    plan = {sent: ([producer] + consumers, [])}
    if variant == "completion":
        plan[sent + 1] = ([], [tag])
        old.completed = sent + 1
    else:
        # The old producer requests two cycles after its gate's completion: in the consumer's
        # C1 (confirmed in C2) or in its C2 (a live broadcast there)
        when = sent - 1 if variant == "confirmation" else sent
        plan.setdefault(when, ([], []))
        plan[when] = (plan[when][0], [gate_tag])
        gate.completed = when
    play(h, plan)
    h.idle(14)
    if variant != "completion":
        issued_cycle(h, old, gate.completed + 4, f"same beat {variant}: old producer")
    issued_cycle(h, producer, sent + TO_ISSUE, f"same beat {variant}: producer")
    issued_cycle(h, consumers[0], producer.issued + 1, f"same beat {variant}: same-half consumer")
    if len(consumers) > 1:
        issued_cycle(h, consumers[1], producer.issued + 2,
                     f"same beat {variant}: other-half consumer")
    finish(h)


def cancelled_masks(h, half, rounds):
    """Collide in every tile of a half while consumers of the aliases sit in the dispatch stage."""
    tiles = half_tiles(half)
    other = half_tiles(1 - half)
    gate = h.build(other[0], dst=0x50, single=0, latency="manual")
    h.tick([gate])
    h.idle(8)

    # Live producers of the alias tags, in the other half
    live = [0x40 + 4 * k + 3 for k in range(HALF)]
    producers = [h.build(other[k], dst=live[k], src0=0x50) for k in range(HALF)]
    h.tick(producers)
    consumers = []
    for number, chosen in enumerate(rounds):
        hold = h.build(other[1], dst=0x51, single=0, latency="manual")
        h.tick([hold])
        h.idle(6)

        # Two colliders a tile, held until the same cycle
        colliders = []
        for k, t in enumerate(tiles):
            colliders += [h.build(t, dst=0x40 + 4 * k + 1, src0=0x51),
                          h.build(t, dst=0x40 + 4 * k + 2, src0=0x51)]
        h.tick(colliders[:6])
        h.tick(colliders[6:])
        h.idle(6)

        # Consumers of the aliases reach the write lane (C2) in the collision cycle, where the
        # lane takes the aliases' broadcasts as masks that their cancels clear in the tile
        beat = []
        for port, slot, bus, source in chosen:
            near = [port] + [t for t in tiles if t != port]
            sources = [None, None]
            sources[source] = live[tiles.index(near[bus])]
            beat.append(h.build(port, src0=sources[0], src1=sources[1]))
        h.tick(beat, extra_cpl=[0x51])
        hold.completed = h.cycle - 1
        h.tick()
        collide_cycle = h.cycle
        check(all(op.sent + 2 == collide_cycle for op in beat), "mask sweep: lane not timed")
        consumers += beat
        h.idle(6)
        check(all(any(e[0] == collide_cycle and e[1] == t and e[2] == "collide"
                      for e in h.events) for t in tiles), "mask sweep: a tile did not collide")
    h.idle(4)
    check(all(op.issued is None for op in consumers), "mask sweep: consumer issued early")
    h.tick(extra_cpl=[0x50])
    gate.completed = h.cycle - 1
    h.idle(ENTRIES + 12)
    check(all(op.issued is not None for op in consumers), "mask sweep: consumer hung")
    finish(h)


# Core reset

def run_core_reset():
    h = Harness("core_reset", seed=11, pool=BACKGROUND_TAGS)
    start(h)
    traffic = Traffic(h, latency=(3, 20))
    h.log("traffic before the reset")
    for _ in range(150):
        h.tick(traffic.beat(h.rng.randint(2, 6), range(PORTS)))
    h.log("core reset in mid-traffic")
    check(h.outstanding, "nothing in flight at the reset")
    h.tick(traffic.beat(4, range(PORTS)), rst_n=0)
    for _ in range(5):
        h.tick(rst_n=0)
    release = h.cycle
    # Access in the two cycles before the top leaves reset and in the first after it
    for cycle in range(3):
        early = h.build(cycle % 2, dst=0xC0 + cycle, flags=0)
        vector = h.build(4 + cycle, dst=0xC8 + cycle, flags=0)
        h.tick([early, vector], rst_n=1)
    # The top counts the first credit one cycle before crd_return shows it, so nothing is sent
    # in the cycle before the first credit.
    h.tick()
    h.tick()
    first = h.build(0, dst=0xD0, src0=0x10)
    h.tick([first])
    crd = [r["crd"] for r in h.records[release:release + 6]]
    check(crd[:4] == [0, 0, 0, 0] and crd[4] == 0x0F, f"first credits {crd}")
    check(first.sent == release + 5, "first operation cycle")
    h.idle(8)
    issued_cycle(h, first, first.sent + TO_ISSUE, "first operation after reset")
    h.wait_credits(range(HALF))
    check(all(h.credits[p] == 0 for p in range(HALF, PORTS)), "vector credits after reset")
    h.log("traffic after the reset")
    h.wake_vector()
    for _ in range(150):
        h.tick(traffic.beat(h.rng.randint(1, 6), range(PORTS)))
    finish(h)
    h.log("two-cycle core reset with operations in every stage, the write lane included")
    lane_core_reset(h)
    h.wake_vector()
    h.log("one-cycle core reset with operations in every stage")
    single_core_reset(h)
    h.wake_vector()
    return h, finish(h)


def lane_core_reset(h):
    """rst_n low for two cycles while operations sit in every stage from C0 to C5, then
    operations in the cycles around the end of the reset and with the first credit."""
    low = h.cycle + 8
    sent = {}
    while h.cycle <= low:
        cycle = h.cycle
        ops = []
        if cycle >= low - 6:
            ops = [h.build(cycle % HALF), h.build(HALF + cycle % HALF)]
            sent[cycle] = ops
        h.tick(ops, rst_n=0 if cycle == low else 1)
    # The top is in reset in low + 2 and low + 3; rst_n is first sampled high in low + 2 (X).
    # Operations from low + 1 on reach C1 in reset or find no credit, so they carry none.
    release = low + 2
    enter = low + 2
    late = []
    while h.cycle <= release + 2:
        ops = [h.build(h.cycle % HALF, flags=0), h.build(HALF + h.cycle % HALF, flags=0)]
        late += ops
        h.tick(ops, rst_n=0 if h.cycle < release else 1)
    h.tick()
    h.tick()
    first = h.build(1, src0=0xC0, src1=0x20)
    h.tick([first])
    h.idle(10)
    check(first.sent == release + 5, "lane reset: first operation cycle")
    # An operation whose iss_valid falls in the cycle the block enters reset or earlier issues;
    # every later one is lost, whether it was in C0, C1, the write lane (C2) or the tile
    for cycle, ops in sent.items():
        for op in ops:
            if cycle + TO_ISSUE <= enter:
                issued_cycle(h, op, cycle + TO_ISSUE, "lane reset: operation issued before it")
            else:
                check(op.issued is None, f"lane reset: operation sent in {cycle} survived "
                      f"the reset in {enter}")
    check(all(op.issued is None for op in late), "lane reset: operation without a credit issued")
    check(all(r["crd"] == 0 and not r["iss"] for r in h.records[enter + 1:release + 4]),
          "lane reset: outputs not 0 after the reset")
    check(h.records[release + 4]["crd"] == 0x0F, "lane reset: first credits")
    issued_cycle(h, first, first.sent + TO_ISSUE, "lane reset: first operation after the reset")
    h.wait_credits(range(HALF))


def single_core_reset(h):
    """rst_n low for the single cycle L while operations sit at the ports, in the dispatch
    register (C1), the write lanes (C2) and the tiles, then the first operation that a port
    accepts with a credit after it."""
    low = h.cycle + 8
    # Derive X and E from the synchronizer
    release = low + 1
    enter = low + 2
    # Derive the first credit from the credit rules
    # Ports 0-3 can accept from E+1, where owed is loaded, so the first credit shows on
    # crd_return in E+3 (X+4) and may be spent from E+4 (X+5).
    first_credit = enter + 3
    first_send = first_credit + 1

    def beat(cycle, flags, tags):
        # Address ports 0-3 and two vector ports
        ports = list(range(HALF)) + [HALF + (2 * cycle + k) % HALF for k in range(2)]
        return [h.build(p, dst=tags.get(p), flags=flags) for p in ports]

    # Send credited beats from E-8 to L
    # Tiles 0-3 still issue the beat of E-4 in E+1, and its operation to port 0 writes a tag
    # that the first operation reads.
    sent = {}
    while h.cycle <= low:
        cycle = h.cycle
        ops = []
        if cycle >= enter - 8:
            ops = beat(cycle, FLAG_CREDIT, {0: 0xF0} if cycle == enter - 4 else {})
            sent[cycle] = ops
        h.tick(ops, rst_n=0 if cycle == low else 1)
    # Send beats without credits up to X+2
    late = []
    while h.cycle <= release + 2:
        ops = beat(h.cycle, 0, {3: 0xF1} if h.cycle == enter - 1 else {})
        late += ops
        h.tick(ops, rst_n=1)
    # Wait for the first credit
    while h.cycle < first_send:
        h.tick()
    # Read two lost destinations
    # The reset makes both tags ready, so the operation issues six cycles after it is sent.
    first = h.build(2, src0=0xF0, src1=0xF1)
    h.tick([first])
    h.log("one-cycle reset: waiting for the first operation and the credits")
    h.idle(ENTRIES + 8)
    h.wait_credits(range(HALF))

    # Check the tiles' issues in E+1
    late_issues = {e[1]: e[3]["op"] for e in h.events if e[0] == enter + 1 and e[2] == "issue"}
    for p in range(HALF):
        check(late_issues.get(p) == sent[enter - 4][p].index,
              f"one-cycle reset: tile {p} issues {late_issues.get(p)} in E+1, not the "
              f"operation sent in E-4")
    # Check the lost operations
    # An operation whose iss_valid falls in E or earlier issues, and every later one is lost.
    for cycle, ops in sent.items():
        for op in ops:
            if cycle + TO_ISSUE <= enter:
                issued_cycle(h, op, cycle + TO_ISSUE, "one-cycle reset: operation issued before it")
            else:
                check(op.issued is None, f"one-cycle reset: operation {op.index} sent in {cycle} "
                      f"issued in {op.issued}, after the reset in {enter}")
    check(all(op.issued is None for op in late),
          "one-cycle reset: operation without a credit issued")
    # Check no issue before the first
    check(not any(r["iss"] for r in h.records[enter + 1:first.issued or len(h.records)]),
          "one-cycle reset: an issue before the first operation after the reset")
    # Check the credits per port
    # Each of ports 0-3 returns ENTRIES from X+4, one a cycle, and port 2 one more for the first
    # operation; a lost operation returns none, and ports 4-7 stay in reset.
    check(all(r["crd"] == 0 for r in h.records[enter + 1:first_credit]),
          "one-cycle reset: credits before X+4")
    check(all(r["crd"] == 0x0F for r in h.records[first_credit:first_credit + ENTRIES]),
          "one-cycle reset: the first credits are not 0x0F for ENTRIES cycles")
    counts = [sum((r["crd"] >> p) & 1 for r in h.records[enter + 1:]) for p in range(PORTS)]
    expected = [ENTRIES + (p == first.port) for p in range(HALF)] + [0] * HALF
    check(counts == expected, f"one-cycle reset: credits per port {counts}, "
          f"the specification gives {expected}")
    # Check the first operation
    check(first.sent == release + 5, "one-cycle reset: first operation cycle")
    issued_cycle(h, first, release + 5 + TO_ISSUE, "one-cycle reset: first operation after it")


# Vector-domain reset and isolation

def run_vector_reset():
    h = Harness("vector_reset", seed=13, pool=BACKGROUND_TAGS)
    start(h)
    traffic = Traffic(h, latency=(4, 24))
    east = range(HALF)
    vector = range(HALF, PORTS)

    # L1 isolation and reset requested while the vector ports still accept
    h.log("L1 isolation and reset requested with vector operations in flight")
    for _ in range(60):
        h.tick(traffic.beat(5, range(PORTS)))
    packet = h.config(ALL_PORTS, isolate=1, vreset=1)
    h.tick(traffic.beat(4, range(PORTS)) + [packet])
    for _ in range(60):
        h.tick(traffic.beat(5, range(PORTS)))
        check(not h.top.isolate_eff and not h.top.vreset_eff, "L1 request took effect early")
    h.log("vector ports stop and drain")
    for _ in range(2000):
        if all(h.credits[p] == ENTRIES for p in vector):
            break
        h.tick(traffic.beat(3, east))
    check(all(h.credits[p] == ENTRIES for p in vector), "vector credits not home")
    packet = h.config(0x0F, isolate=1, vreset=1)
    h.tick(traffic.beat(3, east) + [packet])
    h.tick(traffic.beat(3, east))
    check(not h.top.isolate_eff, "parking took effect before three cycles")
    h.tick(traffic.beat(3, east))
    check(h.top.isolate_eff and h.top.vreset_eff, "parking did not take effect three cycles on")
    for _ in range(40):
        h.tick(traffic.beat(4, east))

    # Wake, then disable with operations still in the vector tiles
    h.log("wake, then disable with vector operations in flight")
    packet = h.config(ALL_PORTS)
    h.tick(traffic.beat(3, east) + [packet])
    wake = packet.sent
    while h.cycle < wake + 6:
        h.tick(traffic.beat(3, east))
    crd = [r["crd"] for r in h.records[wake:wake + 6]]
    check(all(c & 0xF0 == 0 for c in crd[:5]) and crd[5] & 0xF0 == 0xF0,
          f"vector credits after waking {crd}")
    first = h.build(4, dst=None)
    h.tick([first] + traffic.beat(3, east))
    check(first.sent == wake + 6, "first vector operation cycle")
    for _ in range(40):
        h.tick(traffic.beat(5, range(PORTS)))
    while any(h.credits[p] == 0 for p in [0] + list(vector)):
        h.tick()
    gate = h.build(0, dst=0xD0, single=0, latency=30)
    held = [h.build(p, src0=0xD0) for p in vector]
    h.tick([gate] + held)
    packet = h.config(0x0F, isolate=1, vreset=1)
    h.tick(traffic.beat(3, east) + [packet])
    waited = 0
    in_flight = [op for op in h.ops if op.port >= HALF and op.sent is not None
                 and op.flags & FLAG_CREDIT and op.issued is None]
    while any(op.issued is None for op in in_flight):
        check(not h.top.isolate_eff, "isolated before the vector tiles drained")
        h.tick(traffic.beat(3, east))
        waited += 1
    h.log(f"held {waited} cycles until drained")
    for _ in range(2):
        h.tick(traffic.beat(3, east))
    check(h.top.isolate_eff and h.top.vreset_eff, "isolation after draining")
    for _ in range(20):
        h.tick(traffic.beat(4, east))

    # L2 vector-domain reset alone while ports 0-3 carry traffic
    h.log("L2 vector-domain reset alone")
    packet = h.config(ALL_PORTS)
    h.tick(traffic.beat(3, east) + [packet])
    h.wait_credits(vector)
    for _ in range(30):
        h.tick(traffic.beat(5, range(PORTS)))
    for _ in range(2000):
        if all(h.credits[p] == ENTRIES for p in vector):
            break
        h.tick(traffic.beat(4, east))
    packet = h.config(0x0F, vreset=1)
    h.tick(traffic.beat(4, east) + [packet])
    for _ in range(20):
        h.tick(traffic.beat(4, east))
    check(h.top.vreset_eff and not h.top.isolate_eff, "reset alone")
    packet = h.config(ALL_PORTS)
    h.tick(traffic.beat(4, east) + [packet])
    release = packet.sent
    while h.cycle < release + 6:
        h.tick(traffic.beat(4, east))
    crd = [r["crd"] for r in h.records[release:release + 6]]
    check(crd[5] & 0xF0 == 0xF0 and all(c & 0xF0 == 0 for c in crd[:5]), f"credits {crd}")
    firsts = [h.build(p, dst=0xC0 + p) for p in vector]
    h.tick(firsts + traffic.beat(2, east))
    for _ in range(60):
        h.tick(traffic.beat(5, range(PORTS)))
    finish(h)

    # Isolation and reset, and the reset alone, requested while operations are in the lane
    for held in (False, True):
        for isolate in (1, 0):
            h.log(f"{'isolation and reset' if isolate else 'reset alone'} requested with vector "
                  f"operations in the write lane{' and one held in tile 4' if held else ' only'}")
            lane_vector(h, isolate, held)
    return h, finish(h)


def lane_vector(h, isolate, held):
    """Vector operations in the write lane (C2) while the packet that requests the
    vector-domain reset is in its dispatch stage (C1) or just after it. Alone, they are the
    only operations of tiles 4-7 in the first cycle that the request is in force, so only
    their count in the occupancy holds it. Otherwise operations one beat earlier are in the
    lane in the packet's C1, and one of the packet's beat is held in tile 4 on a gate. The
    request takes effect only once the last one has issued; after the release the first
    operation of each vector port issues like any other."""
    vector = range(HALF, PORTS)
    gate = h.build(0, dst=0xE9, single=0, latency="manual")
    h.tick([gate])
    h.idle(7)
    ahead = []
    beat = [h.build(p) for p in vector]
    waiting = None
    if held:
        ahead = [h.build(p) for p in vector]
        h.tick(ahead)
        waiting = h.build(4, src0=0xE9)
        beat.insert(1, waiting)
    packet = h.config(0x0F, isolate=isolate, vreset=1)
    h.tick(beat + [packet])
    if held:
        for _ in range(12):
            check(not h.top.vreset_eff and not h.top.isolate_eff,
                  "lane vector: the request took effect with an operation in tile 4")
            h.tick()
        h.tick(extra_cpl=[0xE9])
        gate.completed = h.cycle - 1
        # The held operation issues (iss_valid) four cycles after its gate's completion
        last = gate.completed + 4
    else:
        last = packet.sent + TO_ISSUE
    # The last operation's tile frees it one cycle before its iss_valid, the tiles are empty
    # from its iss_valid on, and the effective bits follow one cycle later.
    effective = last + 1
    while h.cycle < effective:
        check(not h.top.vreset_eff and not h.top.isolate_eff, "lane vector: took effect early")
        h.tick()
    check(h.top.vreset_eff and h.top.isolate_eff == isolate, "lane vector: not in effect")
    for op in ahead + [op for op in beat if op is not waiting]:
        issued_cycle(h, op, op.sent + TO_ISSUE, "lane vector: operation in the lane")
    if held:
        issued_cycle(h, waiting, gate.completed + 4, "lane vector: operation held in tile 4")
    else:
        h.tick(extra_cpl=[0xE9])
        gate.completed = h.cycle - 1
    h.idle(6)
    check(all(h.credits[p] == 0 for p in vector), "lane vector: sender's count not cleared")

    # Release: first credits five cycles after the packet, and an operation on each of them
    packet = h.config(ALL_PORTS)
    h.tick([packet])
    release = packet.sent
    while h.cycle < release + 6:
        h.tick()
    crd = [r["crd"] & 0xF0 for r in h.records[release:release + 6]]
    check(crd == [0, 0, 0, 0, 0, 0xF0], f"lane vector: credits after the release {crd}")
    firsts = [h.build(p) for p in vector]
    h.tick(firsts)
    h.idle(8)
    for op in firsts:
        issued_cycle(h, op, release + 6 + TO_ISSUE, "lane vector: first operation after release")
    h.wait_credits(vector)
    check(all(h.credits[p] == ENTRIES for p in vector), "lane vector: credits do not balance")


# Configuration changes

# Configuration changes

def run_config():
    h = Harness("config", seed=17, pool=BACKGROUND_TAGS)
    start(h, vector=False)
    traffic = Traffic(h)
    east = range(HALF)
    vector = range(HALF, PORTS)

    # L4 enables before isolation is released
    h.log("L4 enables sent while isolation holds")
    for _ in range(30):
        h.tick(traffic.beat(4, east))
    packet = h.config(ALL_PORTS, isolate=1, vreset=0)
    h.tick(traffic.beat(3, east) + [packet])
    for _ in range(6):
        h.tick(traffic.beat(3, east))
    refused = [h.build(p, dst=0xC0 + p, flags=0) for p in vector]
    h.tick(refused)
    for _ in range(25):
        h.tick(traffic.beat(4, east))
    check(not h.top.vreset_eff and h.top.isolate_eff, "L4 state")
    check(all(r["crd"] & 0xF0 == 0 for r in h.records[packet.sent:]), "L4 credit while isolated")
    check(all(op.issued is None for op in refused), "L4 operation accepted while isolated")
    packet = h.config(ALL_PORTS)
    h.tick(traffic.beat(3, east) + [packet])
    release = packet.sent
    while h.cycle < release + 6:
        h.tick(traffic.beat(3, east))
    crd = [r["crd"] for r in h.records[release:release + 6]]
    check(crd[5] & 0xF0 == 0xF0 and all(c & 0xF0 == 0 for c in crd[:5]), f"credits {crd}")
    h.wait_credits(vector)

    # Port enables in mid-traffic
    h.log("port 2 disabled and enabled in mid-traffic")
    for _ in range(60):
        h.tick(traffic.beat(5, range(PORTS)))
    others = [p for p in range(PORTS) if p != 2]
    for _ in range(2000):
        if h.credits[2] == ENTRIES:
            break
        h.tick(traffic.beat(4, others))
    packet = h.config(ALL_PORTS & ~(1 << 2))
    h.tick(traffic.beat(4, others) + [packet])
    for _ in range(3):
        h.tick(traffic.beat(4, others))
    refused = h.build(2, dst=0xC4, flags=0)
    h.tick([refused] + traffic.beat(4, others))
    for _ in range(30):
        h.tick(traffic.beat(5, others))
    check(refused.issued is None, "disabled port accepted")
    h.tick(traffic.beat(4, others) + [h.config(ALL_PORTS)])
    h.wait_credits([2])
    for _ in range(60):
        h.tick(traffic.beat(5, range(PORTS)))

    # A packet beside an operation of the port it disables
    h.log("packet beside an operation of the port it disables")
    for _ in range(2000):
        if h.credits[3] == ENTRIES:
            break
        h.tick(traffic.beat(4, [p for p in range(PORTS) if p != 3]))
    beside = h.build(3, dst=0xC5)
    h.tick([beside, h.config(ALL_PORTS & ~(1 << 3))])
    h.idle(10)
    issued_cycle(h, beside, beside.sent + TO_ISSUE, "operation beside the packet")
    h.tick([h.config(ALL_PORTS)])
    h.wait_credits([3])

    # Ports disabled while their operations are in the write lane
    h.log("ports 2 and 3 disabled with operations in the write lane")
    lane_disable(h)

    # Policy switch in the middle of a grant sequence
    h.log("policy switch among pending grants")
    finish(h)
    gate = h.build(7, dst=0xD2, single=0, latency="manual")
    filler = h.build(1, dst=0xCB)
    h.tick([gate, filler])
    group = [h.build(1, dst=0xCC + i, src0=0xD2) for i in range(2)]
    h.tick(group)
    h.idle(6)
    later = [h.build(1, dst=0xCE + i, src0=0xD2) for i in range(2)]
    h.tick(later)
    h.idle(6)
    h.tick(extra_cpl=[0xD2])
    gate.completed = h.cycle - 1
    h.tick()
    h.tick([h.config(ALL_PORTS, policy=1)])
    h.idle(12)
    order = [op.index for op in sorted(group + later, key=lambda op: op.issued)]
    expected = [group[0].index, later[0].index, group[1].index, later[1].index]
    check(order == expected, f"grant order {order}, expected {expected}")
    h.tick([h.config(ALL_PORTS, policy=0)])

    # Park and wake the vector tiles while ports 0-3 carry traffic
    h.log("park and wake in mid-traffic")
    for _ in range(40):
        h.tick(traffic.beat(5, range(PORTS)))
    for _ in range(2000):
        if all(h.credits[p] == ENTRIES for p in vector):
            break
        h.tick(traffic.beat(4, east))
    h.tick(traffic.beat(4, east) + [h.config(0x0F, isolate=1, vreset=1)])
    for _ in range(30):
        h.tick(traffic.beat(4, east))
    check(h.top.isolate_eff and h.top.vreset_eff, "parked")
    h.tick(traffic.beat(4, east) + [h.config(ALL_PORTS)])
    h.wait_credits(vector)
    for _ in range(60):
        h.tick(traffic.beat(5, range(PORTS)))
    return h, finish(h)


def lane_disable(h):
    """Operations in the write lane (C2) in the cycle a packet that disables their ports is in
    its dispatch stage (C1), and in the next cycle, with one of them held in its tile until
    after the ports are enabled again. They all issue, no credit returns while the ports are
    disabled, and all 32 come back once they are enabled."""
    finish(h)
    ports = (2, 3)
    gate = h.build(0, dst=0xE8, single=0, latency="manual")
    h.tick([gate])
    h.idle(7)
    ahead = [h.build(p) for p in ports]
    h.tick(ahead)
    held = h.build(2, src0=0xE8)
    beat = [h.build(2), held, h.build(3)]
    packet = h.config(ALL_PORTS & ~0x0C)
    h.tick(beat + [packet])
    disabled = packet.sent
    h.idle(8)
    enable = h.config(ALL_PORTS)
    h.tick([enable])
    h.idle(3)
    h.tick(extra_cpl=[0xE8])
    gate.completed = h.cycle - 1
    h.idle(8)
    h.wait_credits(ports)
    # The packet's beat is judged by the old enables, so the operations beside it are accepted
    # and pass the lane while their ports are disabled
    for op in ahead + [beat[0], beat[2]]:
        issued_cycle(h, op, op.sent + TO_ISSUE, "lane disable: operation in the lane")
    issued_cycle(h, held, gate.completed + 4, "lane disable: operation held in its tile")
    # Enabled in C1 of the packet, a port accepts again in the next cycle and returns its first
    # credit two cycles later: ENTRIES less the held operation at once, and its own once freed
    returned = {p: [r["crd"] >> p & 1 for r in h.records] for p in ports}
    for p in ports:
        check(not any(returned[p][disabled:enable.sent + 4]),
              f"lane disable: port {p} returned a credit while disabled")
        check(returned[p][enable.sent + 4] == 1, f"lane disable: port {p} first credit")
        check(sum(returned[p][enable.sent + 4:]) == ENTRIES,
              f"lane disable: port {p} returned {sum(returned[p][enable.sent + 4:])} credits")
        check(h.credits[p] == ENTRIES, f"lane disable: port {p} credits do not balance")


# Stress: resets, parking, policy flips and strays among random traffic

def run_stress():
    h = Harness("stress", seed=8, pool=BACKGROUND_TAGS)
    start(h)
    rng = h.rng
    traffic = Traffic(h, single=0.5, chain=0.9, latency=(1, 3))
    vector_on = True
    vector_off = 0
    for phase in range(25):
        traffic.chain = rng.choice([0.5, 0.9, 1.0])
        traffic.single = rng.choice([0.3, 0.6, 0.9])
        traffic.latency = rng.choice([(1, 1), (1, 3), (5, 40)])
        traffic.collision = rng.choice([0.0, 0.3, 0.8])
        ports = range(PORTS) if vector_on else range(HALF)
        for _ in range(rng.randint(40, 120)):
            ops = traffic.beat(rng.randint(0, 6), ports)
            # Send strays to the parked vector ports, which must discard them
            if len(ops) < 5 and rng.random() < 0.2 and not vector_on and h.cycle > vector_off + 6:
                ops.append(h.build(rng.randrange(HALF, PORTS), src0=rng.randrange(256), flags=0))
            if len(ops) < 6 and rng.random() < 0.05:
                ops.append(h.config(h.enables, policy=rng.randint(0, 1)))
            h.tick(ops)
        choice = rng.random()
        if choice < 0.15:
            h.log("core reset")
            for _ in range(rng.randint(2, 6)):
                h.tick(rst_n=0)
            h.tick(rst_n=1)
            h.wait_credits(range(HALF))
            vector_on = False
            vector_off = h.cycle
        elif choice < 0.35 and vector_on:
            h.log("park")
            for _ in range(300):
                if all(h.credits[p] == ENTRIES for p in range(HALF, PORTS)):
                    break
                h.tick(traffic.beat(3, range(HALF)))
            packet = h.config(0x0F, policy=h.top.policy, isolate=1, vreset=rng.randint(0, 1))
            h.tick(traffic.beat(3, range(HALF)) + [packet])
            vector_on = False
            vector_off = h.cycle
        elif choice < 0.6 and not vector_on:
            h.log("wake")
            h.tick(traffic.beat(3, range(HALF)) + [h.config(ALL_PORTS, policy=rng.randint(0, 1))])
            h.wait_credits(range(HALF, PORTS), count=1)
            vector_on = True
    return h, finish(h, ALL_PORTS if vector_on else 0x0F)


RUNS = {
    "random_1": lambda: run_random(1),
    "random_2": lambda: run_random(2),
    "workload": run_workload,
    "latency": run_latency,
    "collide": run_collide,
    "dispatch": run_dispatch,
    "core_reset": run_core_reset,
    "vector_reset": run_vector_reset,
    "config": run_config,
    "stress": run_stress,
}
