# Scheduler reference model

import re
from pathlib import Path

ENTRIES = 32
TAG_W = 8
TAGS = 1 << TAG_W
PAYLOAD_W = 48
SLOTS = 6
CONFIG_SLOT = 5
PORTS = 8
HALF = 4
CPL = 4

PAYLOAD_MASK = (1 << PAYLOAD_W) - 1
WORD_MASK = (1 << 72) - 1


def check_package(root):
    """Fail when the package and these constants disagree."""
    text = (Path(root) / "rtl" / "sched_pkg.sv").read_text()
    found = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
    expected = {"ENTRIES": ENTRIES, "TAG_W": TAG_W, "PAYLOAD_W": PAYLOAD_W, "SLOTS": SLOTS,
                "CONFIG_SLOT": CONFIG_SLOT, "PORTS": PORTS, "HALF": HALF, "CPL": CPL}
    for name, value in expected.items():
        if int(found.get(name, -1)) != value:
            raise SystemExit(f"sched_pkg {name} is {found.get(name)}, the model has {value}")


# Operation fields

def op_fields(op):
    return {
        "payload": op & PAYLOAD_MASK,
        "dst": (op >> 48) & 0xFF,
        "src": [(op >> 56) & 0xFF, (op >> 64) & 0xFF],
        "port": (op >> 72) & 0x7,
        "dst_valid": (op >> 75) & 1,
        "src_valid": [(op >> 76) & 1, (op >> 77) & 1],
        "single": (op >> 78) & 1,
        "config": (op >> 79) & 1,
    }


def make_op(payload, port, dst=0, dst_valid=0, src0=0, src0_valid=0, src1=0, src1_valid=0,
            single=1, config=0):
    op = payload & PAYLOAD_MASK
    op |= (dst & 0xFF) << 48
    op |= (src0 & 0xFF) << 56
    op |= (src1 & 0xFF) << 64
    op |= (port & 7) << 72
    op |= (dst_valid & 1) << 75
    op |= (src0_valid & 1) << 76
    op |= (src1_valid & 1) << 77
    op |= (single & 1) << 78
    op |= (config & 1) << 79
    return op


def config_op(enables, policy=0, isolate=0, vreset=0):
    payload = (enables & 0xFF) | (policy & 1) << 8 | (isolate & 1) << 9 | (vreset & 1) << 10
    return make_op(payload, 0, config=1)


def half_of(tile):
    return 0 if tile < HALF else 1


def half_tiles(half):
    return list(range(half * HALF, half * HALF + HALF))


def local_order(tile):
    """Buses in the tile's local order: own, three peers, four far."""
    own = half_tiles(half_of(tile))
    peers = [t for t in own if t != tile]
    far = half_tiles(1 - half_of(tile))
    return [tile] + peers + far


class Bus:
    __slots__ = ("valid", "tag", "final", "cancel")

    def __init__(self, valid=0, tag=0, final=0, cancel=0):
        self.valid = valid
        self.tag = tag
        self.final = final
        self.cancel = cancel

    def copy(self):
        return Bus(self.valid, self.tag, self.final, self.cancel)

    def clamped(self, clamp):
        return Bus() if clamp else self.copy()


class Source:
    __slots__ = ("tag", "ready", "mask")

    def __init__(self, tag, ready, mask):
        self.tag = tag
        self.ready = ready
        self.mask = mask


class Entry:
    __slots__ = ("payload", "dst", "src", "bcast", "req", "pick", "poison", "pend", "age",
                 "op_id")

    def __init__(self, payload, dst, sources, bcast, age, op_id):
        self.payload = payload
        self.dst = dst
        self.src = sources
        self.bcast = bcast
        self.req = 0
        self.pick = 0
        self.poison = 0
        self.pend = 0
        self.age = age
        self.op_id = op_id

    def word(self):
        return (self.src[1].tag << 64) | (self.src[0].tag << 56) | (self.dst << 48) | self.payload


class Write:
    """An operation in a write lane of the top (C2) or at a tile's write port (C3)."""
    __slots__ = ("payload", "dst", "src", "bcast", "op_id")

    def __init__(self, payload, dst, sources, bcast, op_id):
        self.payload = payload
        self.dst = dst
        self.src = sources
        self.bcast = bcast
        self.op_id = op_id


def update_source(source, buses, completions):
    """Step 2 of the tile: next ready and mask of one source."""
    tag = source.tag
    final_hit = any(valid and ctag == tag for valid, ctag in completions)
    set_mask = 0
    for index, bus in enumerate(buses):
        if bus.valid and bus.tag == tag:
            if bus.final:
                final_hit = True
            else:
                set_mask |= 1 << index
    if final_hit:
        return 1, 0
    if source.ready and source.mask == 0:
        return 1, 0
    if not source.ready:
        return (1, set_mask) if set_mask else (0, 0)
    cancel_mask = sum(1 << i for i, bus in enumerate(buses) if bus.cancel)
    every = (source.mask & cancel_mask) == source.mask
    if not every:
        return 1, 0
    return (1, set_mask) if set_mask else (0, 0)


class Tile:
    def __init__(self, index, events=None):
        self.index = index
        self.entries = [None] * ENTRIES
        self.writes = [None, None]
        self.grant = None
        self.cancel = 0
        self.rst_q = 1
        self.age_next = 0
        self.events = events

    def note(self, cycle, kind, **data):
        if self.events is not None:
            self.events.append((cycle, self.index, kind, data))

    def bus(self):
        valid = 0
        tag = 0
        final = 0
        for index, entry in enumerate(self.entries):
            if entry is None or not entry.bcast:
                continue
            granted = self.grant == index
            if entry.req or granted:
                valid = 1
                tag |= entry.dst
                if granted:
                    final = 1
        return Bus(valid, tag, final, self.cancel)

    def step(self, cycle, own, peers, far, completions, policy, rst_pin, writes_in):
        """One cycle. Returns (issue_valid, issue_word, issued op id)."""
        buses = [own] + peers + far
        cancel_mask = sum(1 << i for i, bus in enumerate(buses) if bus.cancel)

        # Update every source
        next_src = {}
        for index, entry in enumerate(self.entries):
            if entry is not None:
                next_src[index] = [update_source(s, buses, completions) for s in entry.src]
        write_src = []
        for write in self.writes:
            if write is not None:
                write_src.append([update_source(s, buses, completions) for s in write.src])
            else:
                write_src.append(None)

        # Poison this cycle's requests
        poison = {}
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.req:
                poison[index] = any(s.mask & cancel_mask for s in entry.src)

        # Pick on the registered requests
        picked = [i for i, e in enumerate(self.entries) if e is not None and e.pick]
        lone = None
        new_pend = []
        if len(picked) == 1:
            entry = self.entries[picked[0]]
            if entry.poison:
                self.note(cycle, "kill", entry=picked[0], op=entry.op_id)
            else:
                lone = picked[0]
        elif len(picked) > 1:
            for index in picked:
                entry = self.entries[index]
                if entry.poison:
                    self.note(cycle, "kill", entry=index, op=entry.op_id)
                else:
                    new_pend.append(index)
            self.note(cycle, "pick", entries=picked, pending=list(new_pend))

        # Issue the grant or the lone requester
        if self.grant is not None and lone is not None:
            raise AssertionError(f"tile {self.index} cycle {cycle}: grant meets a lone requester")
        issuing = self.grant if self.grant is not None else lone
        issue_valid = 0
        issue_word = 0
        issued_op = None
        if issuing is not None:
            entry = self.entries[issuing]
            issue_valid = 1
            issue_word = entry.word()
            issued_op = entry.op_id
            self.note(cycle, "issue", entry=issuing, op=entry.op_id,
                      grant=int(self.grant is not None))

        # Form the base set and the joiners
        # An entry killed in this pick is not pending, so it may join at once.
        base = [i for i, e in enumerate(self.entries)
                if e is not None and e.pend and i != self.grant] + new_pend
        settled = lambda states: all(r and m == 0 for r, m in states)
        joiners = []
        write_joins = [False, False]
        if base:
            for index, entry in enumerate(self.entries):
                if entry is None or entry.pend or index in new_pend or index == issuing:
                    continue
                if settled(next_src[index]):
                    joiners.append(index)
            for port, states in enumerate(write_src):
                if states is not None and settled(states):
                    write_joins[port] = True

        # Choose the next grant from the base set
        next_grant = None
        if base:
            if policy:
                next_grant = min(base)
            else:
                next_grant = min(base, key=lambda i: self.entries[i].age)

        # Requests of the next cycle
        requesters = [i for i, e in enumerate(self.entries) if e is not None and e.req]
        collide = len(requesters) > 1
        if collide:
            self.note(cycle, "collide", entries=requesters)
        allow = not collide and not base
        any_poison = any(poison.values())

        # Free the issued entry, then load the new state of the others
        free_at_start = [i for i, e in enumerate(self.entries) if e is None]
        for index, entry in enumerate(self.entries):
            if entry is None:
                continue
            if index == issuing:
                self.entries[index] = None
                continue
            states = next_src[index]
            ready_all = all(r for r, _ in states)
            requested = entry.req
            entry.pick = requested
            entry.poison = int(poison.get(index, False))
            entry.req = int(allow and ready_all and not requested)
            entry.pend = int(index in base or index in joiners)
            for source, (ready, mask) in zip(entry.src, states):
                source.ready = ready
                source.mask = mask

        # Write the new entries into the lowest free ones
        for port, write in enumerate(self.writes):
            if write is None:
                continue
            slot = free_at_start.pop(0)
            states = write_src[port]
            sources = [Source(s.tag, r, m) for s, (r, m) in zip(write.src, states)]
            entry = Entry(write.payload, write.dst, sources, write.bcast, self.age_next,
                          write.op_id)
            self.age_next += 1
            entry.req = int(allow and all(r for r, _ in states))
            entry.pend = int(write_joins[port])
            self.entries[slot] = entry
            self.note(cycle, "write", entry=slot, op=write.op_id)

        self.grant = next_grant
        # Colliding entries raise cancel even when none of them broadcast.
        self.cancel = int(collide or any_poison)

        # Clear the control state while the pin reset is registered
        # The first cycle of reset still works on the old state, which the top's own reset hides.
        if self.rst_q:
            self.entries = [None] * ENTRIES
            self.grant = None
            self.cancel = 0
            self.writes = [None, None]
        else:
            self.writes = list(writes_in)
        self.rst_q = rst_pin
        return issue_valid, issue_word, issued_op


class Top:
    def __init__(self, events=None):
        self.events = events
        self.tiles = [Tile(t, events) for t in range(PORTS)]
        self.rst_sync = 1
        self.rst = 1
        self.rst_late = 1
        self.vreset_late = 1
        self.disp_valid = [0] * SLOTS
        self.disp_op = [0] * SLOTS
        self.disp_id = [None] * SLOTS
        self.cpl = [(0, 0)] * CPL
        self.bus_q = [Bus() for _ in range(PORTS)]
        self.lanes = [[None, None] for _ in range(PORTS)]
        self.scoreboard = [1] * TAGS
        self.reset_config()
        self.owed = [0] * PORTS
        self.balance = [0] * PORTS
        self.occupancy = [0] * PORTS
        self.can_q = [0] * PORTS
        self.crd = [0] * PORTS
        self.iss_valid = [0] * PORTS
        self.iss_word = [0] * PORTS
        self.iss_id = [None] * PORTS
        self.cycle = 0
        self.accepted_ids = []

    def reset_config(self):
        self.enable = 0x0F
        self.policy = 0
        self.isolate_req = 1
        self.vreset_req = 1
        self.isolate_eff = 1
        self.vreset_eff = 1

    def outputs(self):
        crd = sum(bit << p for p, bit in enumerate(self.crd))
        valid = sum(bit << p for p, bit in enumerate(self.iss_valid))
        return crd, valid, list(self.iss_word), list(self.iss_id)

    def enable_eff(self, port):
        return (self.enable >> port) & 1 and not (port >= HALF and self.isolate_eff)

    def can(self, port):
        tile_reset = self.rst or (port >= HALF and self.vreset_eff)
        return int(bool(self.enable_eff(port)) and not tile_reset)

    def step(self, rst_n, disp, cpl, disp_ids=None):
        """One cycle. disp is six (valid, op); cpl is four (valid, tag)."""
        cycle = self.cycle
        outputs = self.outputs()
        clamp = self.isolate_eff

        # Tile buses, clamped as the top sees them
        raw = [tile.bus() for tile in self.tiles]
        seen = [raw[t].clamped(clamp and t >= HALF) for t in range(PORTS)]

        # Confirmations of last cycle's broadcasts
        # Every bus confirms, not only those of the target's half.
        confirm = [self.bus_q[t].valid and (self.bus_q[t].final or not seen[t].cancel)
                   for t in range(PORTS)]
        confirm_tags = {self.bus_q[t].tag for t in range(PORTS) if confirm[t]}
        cpl_tags = {tag for valid, tag in self.cpl if valid}

        # Write lanes (C2)
        writes = [[None, None] for _ in range(PORTS)]
        for port in range(PORTS):
            near = [port] + [t for t in half_tiles(half_of(port)) if t != port]
            for lane, held in enumerate(self.lanes[port]):
                if held is None:
                    continue
                sources = []
                for tag, ready, blocked in held.src:
                    if blocked:
                        sources.append(Source(tag, 0, 0))
                        continue
                    hit = (ready or tag in confirm_tags or tag in cpl_tags
                           or any(seen[u].valid and seen[u].final and seen[u].tag == tag
                                  for u in near))
                    if hit:
                        sources.append(Source(tag, 1, 0))
                        continue
                    mask = 0
                    for index, u in enumerate(near):
                        if seen[u].valid and not seen[u].final and seen[u].tag == tag:
                            mask |= 1 << index
                    sources.append(Source(tag, 1 if mask else 0, mask))
                writes[port][lane] = Write(held.payload, held.dst, sources, held.bcast, held.op_id)

        # Dispatch stage (C1)
        can = [self.can(p) for p in range(PORTS)]
        accepted = [0] * PORTS
        lanes = [[None, None] for _ in range(PORTS)]
        clears = set()
        earlier_dst = set()
        config_word = None
        accepted_ids = []
        for slot in range(SLOTS):
            if not self.disp_valid[slot]:
                continue
            op = self.disp_op[slot]
            fields = op_fields(op)
            # Bit 79 makes a packet in slot 5 alone, and a packet clears no tag.
            if slot == CONFIG_SLOT and fields["config"]:
                config_word = fields["payload"]
                continue
            port = fields["port"]
            sources = []
            for s in range(2):
                tag = fields["src"][s]
                if not fields["src_valid"][s]:
                    sources.append((tag, 1, 0))
                elif tag in earlier_dst:
                    sources.append((tag, 0, 1))
                else:
                    hit = self.scoreboard[tag] or tag in confirm_tags or tag in cpl_tags
                    sources.append((tag, int(bool(hit)), 0))
            # A discarded operation still hides its tag from later slots.
            if fields["dst_valid"]:
                earlier_dst.add(fields["dst"])
                clears.add(fields["dst"])
            if can[port] and accepted[port] < min(2, self.balance[port]):
                bcast = int(fields["single"] and fields["dst_valid"])
                op_id = self.disp_id[slot]
                lanes[port][accepted[port]] = Write(fields["payload"], fields["dst"], sources,
                                                    bcast, op_id)
                accepted[port] += 1
                accepted_ids.append(op_id)
        self.accepted_ids = accepted_ids

        # Tiles
        vreset_now = self.vreset_eff
        tile_rst = [self.rst or (t >= HALF and self.vreset_eff) for t in range(PORTS)]
        issue = []
        for t, tile in enumerate(self.tiles):
            order = local_order(t)
            peers = [seen[u].copy() for u in order[1:4]]
            far = [self.bus_q[u].copy() for u in order[4:8]]
            issue.append(tile.step(cycle, raw[t], peers, far, self.cpl, self.policy,
                                   int(tile_rst[t]), writes[t]))
        freed = [0] * PORTS
        words = [0] * PORTS
        ids = [None] * PORTS
        for t in range(PORTS):
            valid, word, op_id = issue[t]
            if t >= HALF and clamp:
                valid, word, op_id = 0, 0, None
            freed[t] = valid
            words[t] = word if valid else 0
            ids[t] = op_id if valid else None

        # Credits
        next_owed = [0] * PORTS
        next_balance = [0] * PORTS
        next_occupancy = [0] * PORTS
        next_crd = [0] * PORTS
        for p in range(PORTS):
            rise = can[p] and not self.can_q[p]
            returned = int(can[p] and self.owed[p] != 0)
            # A tile registers its reset pin, so it may still free an entry in the cycle after the
            # top's reset, which the occupancy does not count.
            late = self.rst_late if p < HALF else self.vreset_late
            if tile_rst[p] or late:
                next_occupancy[p] = 0
            else:
                next_occupancy[p] = self.occupancy[p] + accepted[p] - freed[p]
            if not can[p]:
                next_owed[p] = 0
            elif rise:
                next_owed[p] = ENTRIES - next_occupancy[p]
            else:
                next_owed[p] = self.owed[p] - returned + freed[p]
            next_balance[p] = 0 if not can[p] else self.balance[p] + returned - accepted[p]
            next_crd[p] = returned
            if not self.rst and not 0 <= next_occupancy[p] <= ENTRIES:
                raise AssertionError(f"cycle {cycle} port {p}: occupancy {next_occupancy[p]}")

        # Configuration
        drained = all(not self.enable_eff(p) for p in range(HALF, PORTS)) and \
            all(self.occupancy[p] == 0 for p in range(HALF, PORTS))
        next_vreset = (self.vreset_eff or drained) if self.vreset_req else 0
        if self.isolate_req:
            next_isolate = self.isolate_eff or drained
        else:
            next_isolate = self.isolate_eff and next_vreset

        # Scoreboard
        if self.rst:
            self.scoreboard = [1] * TAGS
        else:
            for tag in confirm_tags | cpl_tags:
                self.scoreboard[tag] = 1
            for tag in clears:
                self.scoreboard[tag] = 0

        # Registers
        # Reset takes every control register of the top, so an operation arriving in the last
        # cycle of reset is lost and clears no tag.
        if self.rst:
            self.reset_config()
            self.owed = [0] * PORTS
            self.balance = [0] * PORTS
            self.occupancy = [0] * PORTS
            self.can_q = [0] * PORTS
            self.crd = [0] * PORTS
            self.iss_valid = [0] * PORTS
            self.iss_word = [0] * PORTS
            self.iss_id = [None] * PORTS
            self.bus_q = [Bus() for _ in range(PORTS)]
            self.lanes = [[None, None] for _ in range(PORTS)]
            self.cpl = [(0, 0)] * CPL
            self.disp_valid = [0] * SLOTS
            self.disp_op = [0] * SLOTS
            self.disp_id = [None] * SLOTS
        else:
            self.vreset_eff = int(bool(next_vreset))
            self.isolate_eff = int(bool(next_isolate))
            if config_word is not None:
                self.enable = config_word & 0xFF
                self.policy = (config_word >> 8) & 1
                self.isolate_req = (config_word >> 9) & 1
                self.vreset_req = (config_word >> 10) & 1
            self.owed = next_owed
            self.balance = next_balance
            self.occupancy = next_occupancy
            self.can_q = list(can)
            self.crd = next_crd
            # The issue registers stay clear for a cycle after reset, for the same reason.
            if self.rst_late:
                self.iss_valid = [0] * PORTS
                self.iss_word = [0] * PORTS
                self.iss_id = [None] * PORTS
            else:
                self.iss_valid = freed
                self.iss_word = words
                self.iss_id = ids
            self.bus_q = seen
            self.lanes = lanes
            self.cpl = [(int(bool(v)), tag) for v, tag in cpl]
            self.disp_valid = [int(bool(v)) for v, _ in disp]
            self.disp_op = [op if v else 0 for v, op in disp]
            self.disp_id = list(disp_ids) if disp_ids else [None] * SLOTS

        self.rst_late = self.rst
        self.vreset_late = int(bool(self.rst or vreset_now))
        self.rst = self.rst_sync
        self.rst_sync = 0 if rst_n else 1
        self.cycle += 1
        return outputs
