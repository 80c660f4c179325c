#!/usr/bin/env python3
"""Nerite-HTF bench case generator."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import htf_model as hm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOL = "model/gen_cases.py"

# Bounds that the checks rest on, in trg_clk cycles (tests/README.rst)
CFG_BOUND = 80
TRG_BOUND = 100
CFG_RATIO = 3
STATUS_BOUND = 80
STATUS_AFTER = 16
STATUS_QUIET = 400
EVENT_START = 40
FRAME_GAP = 20
OP_CYCLES = 24
FRAME_LINES = 48
MAX_WINDOW = 15
NONE24 = 0xFFFFFF

# Register map
REG_ID = 0x00
REG_CONFIG = 0x01
REG_WINDOW = 0x02
REG_SCRATCH = 0x03
REG_FRAMES = 0x04
REG_ERRORS = 0x05
REG_ACCEPTS = 0x06
REG_DROPPED = 0x07
REG_LOST = 0x08

# Register operations
OP_WRITE = 1
OP_READ = 2
OP_CFG_RESET = 3
OP_CFG_RESET_READ = 4
OP_READ_LOST = 5
OP_READ_QUEUE = 6
OP_READ_RANGE = 7


class Scenario:
    """Stimulus of one bench run on the trg_clk cycle grid."""

    def __init__(self, name, rows, seed, title):
        self.name = name
        self.title = title
        self.rows = rows
        self.rng = random.Random(seed)
        self.cycles = []
        self.ops = []
        self.ready_mode = "high"
        self.ready_low_until = -1
        self.figures = 0
        self.plane = hm.Plane(rows)

        # power-up: both resets, then wait for the first copy
        self.cfg_reset(0, 4)
        for _ in range(10):
            self.cycle(trg_reset_n=0)
        self.idle(TRG_BOUND + 40)
        self.read(self.now(), REG_ID, 0x48544600 | rows)
        self.read(self.now() + OP_CYCLES, REG_CONFIG, 4)
        self.read(self.now() + 2 * OP_CYCLES, REG_WINDOW, 16 | (4 << 8))
        self.read(self.now() + 3 * OP_CYCLES, REG_SCRATCH, 0)
        self.idle(4 * OP_CYCLES)

    # cycles
    def now(self):
        return len(self.cycles)

    def cycle(self, **fields):
        c = hm.Cycle(**fields)
        if "ready" not in fields:
            c.ready = self._ready()
        self.cycles.append(c)
        return c

    def _ready(self):
        if self.now() < self.ready_low_until:
            return 0
        if self.ready_mode == "random":
            return self.rng.getrandbits(1)
        return 1

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def hits(self, occupancy):
        if occupancy <= 0:
            return 0
        value = 0
        for i in range(hm.COLUMNS):
            if self.rng.random() < occupancy:
                value |= 1 << i
        return value

    def frame(self, beats=None, occupancy=0.3, accept_at=None):
        """One slot of five cycles; beats[k] is (valid, first, layer, hits) or None."""
        if beats is None:
            beats = [(1, int(k == 0), k, self.hits(occupancy)) for k in range(5)]
        start = self.now()
        for k in range(5):
            beat = beats[k]
            c = self.cycle() if beat is None else self.cycle(valid=beat[0], first=beat[1], layer=beat[2], hits=beat[3])
            if accept_at is not None and k == accept_at:
                c.accept = 1
        return start

    def accept(self):
        self.cycles[-1].accept = 1

    # register port
    def write(self, at, address, value):
        self.ops.append((at, OP_WRITE, address, 0, value, 0))

    def read(self, at, address, expect):
        self.ops.append((at, OP_READ, address, 0, 0, expect))

    def read_moving(self, at, address):
        """Status read in traffic; its bounds are filled in once the model has run."""
        self.ops.append((at, OP_READ_RANGE, address, 0, 0, 0))

    def read_lost(self, at):
        self.ops.append((at, OP_READ_LOST, REG_LOST, 0, 0, 0))

    def cfg_reset(self, at, length, read_address=None, expect=0):
        if read_address is None:
            self.ops.append((at, OP_CFG_RESET, 0, length, 0, 0))
        else:
            self.ops.append((at, OP_CFG_RESET_READ, read_address, length, 0, expect))

    def trg_reset(self, length=4, beat_after=False, accept_after=False):
        for _ in range(length):
            self.cycle(trg_reset_n=0)
        c = self.cycle()
        if beat_after:
            c.valid, c.first, c.layer, c.hits = 1, 1, 0, self.hits(0.3)
        if accept_after:
            c.accept = 1

    # configuration versions
    def versions(self):
        """Configuration versions with the cycles in which each may and must act."""
        config = hm.Config()
        table = [(config, -1, -1)]
        cfg_resets = []
        for at, op, address, arg, value, _ in sorted(self.ops, key=lambda o: o[0]):
            if op == OP_WRITE and address in (REG_CONFIG, REG_WINDOW):
                if address == REG_CONFIG:
                    config = hm.Config(value & 7, config.offset, config.length)
                else:
                    config = hm.Config(config.threshold, value & 0xFF, (value >> 8) & 0xF)
                table.append((config, at, at + CFG_BOUND))
            elif op in (OP_CFG_RESET, OP_CFG_RESET_READ):
                release = at + CFG_RATIO * (arg + 2)
                cfg_resets.append((at, release))
                if at > 0:
                    config = hm.Config()
                    table.append((config, at, release + CFG_BOUND))
        self.cfg_resets = cfg_resets
        return table

    def version_range(self, table, n):
        lo = max(i for i, (_, _, definite) in enumerate(table) if definite <= n)
        hi = max(i for i, (_, request, _) in enumerate(table) if request <= n)
        return lo, hi

    def not_ready(self):
        """Cycles in which the trigger domain drops transfers, and the doubtful ones."""
        dropped = set()
        doubtful = set()
        n = 0
        total = len(self.cycles)
        while n < total:
            if self.cycles[n].trg_reset_n:
                n += 1
                continue
            start = n
            while n < total and not self.cycles[n].trg_reset_n:
                dropped.add(n)
                n += 1
            release = n
            for at, end in self.cfg_resets:
                if at <= release + TRG_BOUND and end >= start:
                    release = max(release, end)
            dropped.add(n)
            for m in range(n + 1, min(release + TRG_BOUND, total)):
                doubtful.add(m)
        return dropped, doubtful

    # expected results
    def build(self):
        table = self.versions()
        configs = [entry[0] for entry in table]
        dropped, doubtful = self.not_ready()
        for n in sorted(doubtful):
            c = self.cycles[n]
            if c.valid or c.accept:
                raise ValueError(f"{self.name}: transfer in cycle {n}, while the trigger domain may still be in reset")
        ordered = sorted(self.ops, key=lambda o: o[0])
        for this, following in zip(ordered, ordered[1:]):
            at, op, _, arg, _, _ = this
            busy = CFG_RATIO * arg + (30 if op == OP_CFG_RESET_READ else 6) if op in (OP_CFG_RESET, OP_CFG_RESET_READ) \
                else OP_CYCLES
            if following[0] < at + busy:
                raise ValueError(f"{self.name}: register operation at {following[0]} starts before the one at {at} ends")
        for at, op, *_ in self.ops:
            for start, end in self.cfg_resets:
                if op in (OP_WRITE, OP_READ, OP_READ_LOST) and start - 12 <= at <= end + 12:
                    raise ValueError(f"{self.name}: register access at {at} meets a cfg_rst_n")

        def ready(n):
            return n not in dropped and n not in doubtful

        def versions(n):
            return self.version_range(table, n)

        domain = hm.TriggerDomain(ready, versions, configs).run(self.cycles)
        schedule = domain.track_schedule(self.cycles)
        self.check_queue(domain)
        self.domain = domain
        self.table = table
        self.schedule = schedule
        return domain

    def check_queue(self, domain):
        """Bound the end of every event, so that no accept can find the queue full."""
        self.deadlines = []
        end = 0
        ready = [c.ready for c in self.cycles]
        for at, alternatives, optional in domain.accepts:
            busy = [d for d in self.deadlines if d > at]
            if len(busy) >= hm.QUEUE_DEPTH and not optional:
                raise ValueError(f"{self.name}: accept in cycle {at} may find the queue full")
            t = max(at + EVENT_START, end)
            newest = domain.newest[at] or 0
            window = max(alternatives, key=len)
            for number, gid in window:
                stale = gid is None or (newest - number) % (hm.FRAME_MASK + 1) >= hm.RING_FRAMES
                t += FRAME_GAP
                words = 0
                while words < (1 if stale else 15):
                    if t >= len(ready):
                        self.idle(100)
                        ready = [c.ready for c in self.cycles]
                    words += ready[t]
                    t += 1
            end = t
            self.deadlines.append(t)
        self.events_end = end

    def finish(self, reads=True):
        """Drain, then read the status counters."""
        self.idle(hm.TRACK_LATENCY + 8)
        self.build()
        last_input = max([n for n, c in enumerate(self.cycles) if c.valid or c.accept] + [0])
        quiet = max(self.events_end, last_input + 40) + STATUS_QUIET
        if quiet > self.now():
            self.idle(quiet - self.now())
        domain = self.build()
        at = self.now()
        if reads:
            for address, value in ((REG_FRAMES, domain.frames_opened), (REG_ERRORS, domain.errors),
                                   (REG_ACCEPTS, domain.accepts_taken), (REG_DROPPED, domain.accepts_dropped)):
                self.ops.append((at, OP_READ_QUEUE if address in (REG_ACCEPTS, REG_DROPPED) else OP_READ,
                                 address, 0, 0, min(value, 0xFFFF)))
                at += 30
            self.read_lost(at)
            at += 30
        self.idle(at + 60 - self.now())
        domain = self.build()
        self.bound_moving_reads(domain)
        return domain

    def bound_moving_reads(self, domain):
        """A status read returns a count reached between STATUS_BOUND cycles before it and STATUS_AFTER after."""
        epochs = []
        epoch = 0
        for n, c in enumerate(self.cycles):
            if not c.trg_reset_n and (n == 0 or self.cycles[n - 1].trg_reset_n):
                epoch += 1
            epochs.append(epoch)

        def count(address, n):
            n = min(max(n, 0), len(self.cycles) - 1)
            if address == REG_FRAMES:
                total = sum(1 for f in domain.frames if f.epoch == epochs[n] and f.start <= n)
            else:
                total = sum(1 for c, e in domain.error_cycles if e == epochs[n] and c <= n)
            return min(total, 0xFFFF)

        for i, (at, op, address, arg, value, expect) in enumerate(self.ops):
            if op == OP_READ_RANGE:
                if epochs[max(at - STATUS_BOUND, 0)] != epochs[min(at + STATUS_AFTER, len(epochs) - 1)]:
                    raise ValueError(f"{self.name}: status read at {at} meets a trg_rst_n")
                self.ops[i] = (at, op, address, arg, count(address, at + STATUS_AFTER),
                               count(address, at - STATUS_BOUND))

    # files
    def write_files(self, folder):
        domain = self.domain
        os.makedirs(folder, exist_ok=True)
        banner = f"// generated by {TOOL}: {self.title}, ROWS={self.rows}"

        def emit(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(banner + "\n")
                handle.write("\n".join(lines) + "\n")

        # per-cycle stimulus and track schedule
        lines = []
        for n, c in enumerate(self.cycles):
            word = c.hits | (c.layer << 128) | (c.first << 131) | (c.valid << 132)
            word |= (c.accept << 133) | (c.ready << 134) | (c.trg_reset_n << 135)
            slot = self.schedule[n]
            if slot is not None:
                gid, beat = slot
                word |= (1 << 136) | (int(beat == 0) << 137) | (beat << 138) | (gid << 140)
            newest = domain.newest[n]
            if newest is not None:
                word |= (newest << 160) | (1 << 184)
            lines.append(f"{word:048x}")
        emit("cycles.hex", lines)

        # frames
        lines = []
        for frame in domain.frames:
            lo, hi = self.version_range(self.table, frame.start)
            last = frame.last_received if frame.last_received >= 0 else NONE24
            beats, _ = self.plane.all_thresholds(frame.layer_hits())
            block = [frame.number | (lo << 24) | (hi << 32) | (last << 40), frame.header(0)]
            for threshold in range(8):
                block += beats[threshold]
            block += frame.segment_words()
            block.append(frame.start | (frame.epoch << 32))
            block += [0] * (FRAME_LINES - len(block))
            lines += [f"{v:016x}" for v in block]
        emit("frames.hex", lines or ["0"])

        # configuration versions
        lines = [f"{c.threshold | (c.offset << 8) | (c.length << 16):08x}" for c in (e[0] for e in self.table)]
        emit("versions.hex", lines)

        # events
        lines = []
        for (at, alternatives, optional), deadline in zip(domain.accepts, self.deadlines):
            if len(alternatives) > 2:
                raise ValueError(f"{self.name}: accept in cycle {at} has {len(alternatives)} possible windows")
            block = [at | (len(alternatives) << 32) | (int(optional) << 39) | (deadline << 40)]
            for a in range(2):
                window = alternatives[a] if a < len(alternatives) else []
                block.append(len(window))
                for i in range(MAX_WINDOW):
                    if i < len(window):
                        number, gid = window[i]
                        block.append(number | ((NONE24 if gid is None else gid) << 24))
                    else:
                        block.append(0)
            lines += [f"{v:016x}" for v in block]
        emit("events.hex", lines or ["0"])

        # register operations
        lines = []
        for at, op, address, arg, value, expect in sorted(self.ops, key=lambda o: o[0]):
            word = expect | (value << 32) | (arg << 64) | (address << 80) | (op << 88) | (at << 96)
            lines.append(f"{word:032x}")
        emit("ops.hex", lines)

        # run parameters
        params = [len(self.cycles), len(domain.frames), len(domain.accepts), len(self.ops),
                  len(self.table), self.rows, self.figures]
        emit("params.hex", [f"{v:08x}" for v in params])
        print(f"{self.name}: {len(self.cycles)} cycles, {len(domain.frames)} frames, "
              f"{len(domain.accepts)} events, {len(self.ops)} register operations, "
              f"{len(self.table)} configurations")


# Runs

def run_random(rows, seed=11):
    s = Scenario("random", rows, seed, "random traffic, random ro_ready")
    s.ready_mode = "random"
    rng = s.rng
    next_accept = s.now() + 300
    next_write = s.now() + 400
    ends = []
    length = 4
    frames = 0
    while frames < 260:
        occupancy = rng.choice((0.05, 0.15, 0.3, 0.4))
        beats = []
        for k in range(5):
            roll = rng.random()
            layer = rng.randrange(5) if rng.random() < 0.3 else k
            if roll < 0.06:
                beats.append(None)
            elif roll < 0.08:
                beats.append((1, int(k == 0), rng.randrange(5, 8), s.hits(occupancy)))
            elif roll < 0.09 and k > 0:
                beats.append((1, 1, layer, s.hits(occupancy)))
            else:
                beats.append((1, int(k == 0), layer, s.hits(occupancy)))

        s.frame(beats)
        frames += 1
        gap = rng.choice((0, 0, 0, 1, 2, 3, 7))
        for g in range(gap):
            c = s.cycle()
            if g > 0 and rng.random() < 0.15:
                c.valid, c.layer, c.hits = 1, rng.randrange(8), s.hits(0.1)
        if gap == 0 and rng.random() < 0.12:
            # missing first beat in a back-to-back slot
            s.cycle()
            s.frame([(1, 0, k, s.hits(occupancy)) for k in range(1, 5)] + [None])
            s.cycles.pop()
            frames += 1

        # accept only while the queue surely has room
        busy = [end for end in ends if end > s.now()]
        if s.now() >= next_accept and len(busy) < hm.QUEUE_DEPTH:
            s.accept()
            start = max([s.now()] + busy) + EVENT_START
            ends.append(start + max(length, 1) * (FRAME_GAP + 36))
            next_accept = s.now() + rng.randrange(50, 150)
        if s.now() >= next_write:
            if rng.random() < 0.5:
                s.write(s.now(), REG_CONFIG, rng.choice((0, 1, 2, 3, 4, 5, 6, 7)))
            else:
                new_length = rng.randrange(0, 5)
                s.write(s.now(), REG_WINDOW, rng.randrange(1, 40) | (new_length << 8))
                length = max(length, new_length)
            next_write = s.now() + rng.randrange(250, 500)

    # unlisted addresses and a read-only register
    at = s.now()
    s.write(at, REG_ID, 0xFFFFFFFF)
    s.write(at + 30, 0x09, 0x12345678)
    s.read(at + 60, REG_ID, 0x48544600 | rows)
    s.read(at + 90, 0x09, 0)
    s.read(at + 120, 0xFF, 0)
    s.idle(150)
    s.finish()
    return s


def run_workload(rows, load, seed=5):
    s = Scenario(f"workload_{load}", rows, seed + load, f"workload at {load}% occupancy")
    s.figures = 1
    occupancy = load / 100.0
    s.write(s.now(), REG_WINDOW, 12 | (3 << 8))
    s.idle(CFG_BOUND + 10)
    truncated = {40: 0b00111, 90: 0b00001, 150: 0b01111, 200: 0b00011}
    for f in range(240):
        mask = truncated.get(f, 0b11111)
        beats = [(1, int(k == 0), k, s.hits(occupancy)) if mask >> k & 1 else None for k in range(5)]
        s.frame(beats, accept_at=4 if f % 30 == 29 else None)
    s.finish()
    return s


def shape_hits(plane, cells):
    hits = [0] * hm.LAYERS
    for phi, row in cells:
        for s in range(hm.LAYERS):
            hits[s] |= 1 << ((phi + plane.shift[s][row]) % hm.COLUMNS)
    return hits


def shape_frame(s, cells):
    hits = shape_hits(s.plane, cells)
    return s.frame([(1, int(k == 0), k, hits[k]) for k in range(5)])


def scan_shapes(s, rows):
    """Second runs of the seed column, reached from one end only, in every cluster unit."""
    # Place the reached end on every row, so that the fill crosses every block boundary of
    # the unit's segmented scan. Sizes stay below 15, because a saturated size hides a lost row.
    shapes = []
    for b in range(rows):
        for t in range(b + 3, min(b + 7, rows - 1)):
            # marked at the top through column c+1, filled downwards
            shapes.append([(0, b)] + [(0, r) for r in range(b + 2, t + 1)] + [(1, b), (1, t + 1)]
                          + [(2, r) for r in range(b + 1, t + 1)])
        for t in range(b + 2, min(b + 14, rows)):
            # marked at the bottom, filled upwards
            shapes.append([(0, b)] + [(0, r) for r in range(b + 2, t + 1)] + [(1, b + 1)])
    waiting = []
    for i, cells in enumerate(shapes):
        for unit in range(11):
            batch = (i + unit) % 3
            if batch == 2 and unit == 10:
                batch = 0
            column = (1 + unit, 12 + unit, 0 if unit == 0 else 22 + unit)[batch]
            waiting.append((i, column, cells))

    # pack one shape per tile into each frame, keeping only those that light up alone
    def lit(active, region):
        return sorted((p, r) for p in region for r in range(rows) if active[p] >> r & 1)

    placed = 0
    skipped = 0
    while waiting:
        groups = []
        regions = []
        tiles = set()
        later = []
        for i, column, cells in waiting:
            tile = (i + column) % hm.TILES
            if tile in tiles:
                later.append((i, column, cells))
                continue
            base = hm.TILE_COLUMNS * tile + column
            shape = sorted(((base + dc) % 128, r) for dc, r in cells)
            region = [(base + dc) % 128 for dc in range(-1, 4)]
            trial = groups + [shape]
            active = s.plane.active_map(shape_hits(s.plane, [c for group in trial for c in group]), 5)
            if all(lit(active, where) == group for where, group in zip(regions + [region], trial)):
                groups.append(shape)
                regions.append(region)
                tiles.add(tile)
            elif groups:
                later.append((i, column, cells))
            else:
                skipped += 1
        if groups:
            shape_frame(s, [c for group in groups for c in group])
            placed += len(groups)
        waiting = later
    print(f"cluster: {placed} scan shapes placed, {skipped} left out for stray active cells")


def run_cluster(rows, seed=23):
    s = Scenario("cluster", rows, seed, "cluster shapes, wraparound and track-back")
    shapes = []

    # two seed-rule shapes in one tile and across each tile edge, on rows where no other cell lights up
    def exact(cells):
        active = s.plane.active_map(shape_hits(s.plane, cells), 5)
        return sorted((p, r) for p in range(128) for r in range(rows) if active[p] >> r & 1) == sorted(cells)

    for base in (40, 127, 30, 95):
        for mid in sorted(range(rows - 3), key=lambda r: abs(r - rows // 2 + 3)):
            pair = [[(base, mid), (base, mid + 2), ((base + 1) % 128, mid + 1)],
                    [(base, mid), ((base + 1) % 128, mid + 1), ((base + 2) % 128, mid + 2),
                     ((base + 1) % 128, mid + 3)]]
            if all(exact(cells) for cells in pair):
                shapes += pair
                break
        else:
            raise ValueError(f"no rows for the seed-rule shapes at phi {base}")

    # wraparound cluster from phi 127 at the largest curvature
    top = rows - 1
    shapes.append([(127, top), (0, top), (1, top - 1), (2, top - 1)])
    shapes.append([(126, 0), (127, 1), (0, 1), (1, 2), (2, 3)])
    shapes.append([(31, top), (32, top), (33, top - 1), (34, top - 2)])
    s.write(s.now(), REG_CONFIG, 5)
    s.idle(CFG_BOUND + 10)
    for cells in shapes:
        shape_frame(s, cells)
        active = s.plane.active_map(shape_hits(s.plane, cells), 5)
        got = sorted((p, r) for p in range(128) for r in range(rows) if active[p] >> r & 1)
        if not set(cells) <= set(got):
            raise ValueError(f"cluster shape {cells} gives the active cells {got}")
        s.idle(3)
    s.accept()
    s.idle(10)

    # wraparound cluster whose nearest superlayer-4 segment lies just outside the window of tile 3
    s.write(s.now(), REG_CONFIG, 4)
    s.idle(CFG_BOUND + 10)
    cells = [(127, top), (0, top), (1, top - 1), (2, top - 1)]
    hits = [0] * hm.LAYERS
    for phi, row in cells:
        for layer in range(4):
            hits[layer] |= 1 << ((phi + s.plane.shift[layer][row]) % hm.COLUMNS)
    edge = (hm.TILE_COLUMNS * 3 - hm.HALO + hm.WINDOW) % hm.COLUMNS
    hits[4] = (1 << edge) | (1 << (edge - 5))
    s.frame([(1, int(k == 0), k, hits[k]) for k in range(5)], accept_at=4)
    s.idle(10)

    # tall vertical runs with an empty column on their left
    for f in range(24):
        cells = set()
        for _ in range(s.rng.randrange(2, 6)):
            phi = s.rng.randrange(128)
            low = s.rng.randrange(rows - 3)
            high = s.rng.randrange(low + 2, rows)
            for column in range(s.rng.randrange(1, 4)):
                for row in range(low, high + 1):
                    if s.rng.random() < 0.9:
                        cells.add(((phi + column) % 128, row))
        hits = shape_hits(s.plane, sorted(cells))
        s.frame([(1, int(k == 0), k, hits[k]) for k in range(5)], accept_at=4 if f % 12 == 11 else None)

    # random shapes in all columns, thresholds 2 to 5
    for threshold in (3, 2, 4):
        s.write(s.now(), REG_CONFIG, threshold)
        s.idle(CFG_BOUND + 10)
        for f in range(20):
            cells = set()
            for _ in range(s.rng.randrange(4, 14)):
                phi = s.rng.randrange(128)
                row = s.rng.randrange(rows)
                for _ in range(s.rng.randrange(1, 6)):
                    cells.add((phi, row))
                    phi = (phi + s.rng.choice((0, 1, 1, 2))) % 128
                    row = min(max(row + s.rng.choice((-1, 0, 1)), 0), rows - 1)
            hits = shape_hits(s.plane, sorted(cells))
            hits = [h | s.hits(0.04) for h in hits]
            s.frame([(1, int(k == 0), k, hits[k]) for k in range(5)], accept_at=4 if f % 10 == 9 else None)

    # scan shapes at the seed-rule threshold
    s.write(s.now(), REG_CONFIG, 5)
    s.idle(CFG_BOUND + 10)
    scan_shapes(s, rows)
    s.accept()
    s.finish()
    return s


def distinct_hits(s, occupancy, thresholds):
    """Hit maps on which every tile keeps other candidates at each given threshold."""
    while True:
        hits = [s.hits(occupancy) for _ in range(hm.LAYERS)]
        counts = s.plane.counts(hits)
        lists = [s.plane.candidates(hits, th, counts) for th in thresholds]
        keys = [[tuple(c.tile_bits() for c in per_tile[t]) for t in range(hm.TILES)] for per_tile in lists]
        if all(len({k[t] for k in keys}) == len(thresholds) for t in range(hm.TILES)):
            return hits


def full_frame(s, hits, accept_at=None):
    return s.frame([(1, int(k == 0), k, hits[k]) for k in range(5)], accept_at=accept_at)


def traffic(s, count, occupancy=0.2, accept_every=0, gap=0):
    for f in range(count):
        at = 4 if accept_every and f % accept_every == accept_every - 1 else None
        s.frame(occupancy=occupancy, accept_at=at)
        s.idle(gap)


def run_readout(rows, seed=31):
    s = Scenario("readout", rows, seed, "ring lifetime, lost frames, input pause, missing first beats")

    # missing first beats in back-to-back traffic, read out with their neighbours
    s.write(s.now(), REG_WINDOW, 2 | (6 << 8))
    s.idle(CFG_BOUND + 10)
    for f in range(12):
        if f in (3, 7, 8):
            s.cycle()
            s.frame([(1, 0, k, s.hits(0.2)) for k in range(1, 5)] + [None])
            s.cycles.pop()
        else:
            s.frame(occupancy=0.2)
    s.accept()
    traffic(s, 3, 0.2)
    s.accept()
    s.idle(4)

    # accepts at offset 0, whose frame still waits for its track words
    s.write(s.now(), REG_WINDOW, 0 | (2 << 8))
    s.idle(CFG_BOUND + 10)
    for _ in range(3):
        s.frame(occupancy=0.2, accept_at=4)
        traffic(s, 20, 0.2)

    # single frames at offset 0 after a pause: every older frame is written, this one not yet
    s.write(s.now(), REG_WINDOW, 0 | (1 << 8))
    s.idle(CFG_BOUND + 10)
    for _ in range(3):
        s.idle(40)
        s.frame(occupancy=0.2, accept_at=4)
        traffic(s, 4, 0.2)

    # two accepts in consecutive cycles
    s.write(s.now(), REG_WINDOW, 3 | (1 << 8))
    s.idle(CFG_BOUND + 10)
    traffic(s, 4, 0.2)
    s.accept()
    s.cycle(accept=1)
    s.idle(600)

    # six accepts while ro_ready is low: the fifth is dropped unless the first has left the queue
    s.write(s.now(), REG_WINDOW, 3 | (2 << 8))
    s.idle(CFG_BOUND + 10)
    s.ready_low_until = s.now() + 300
    for k in range(6):
        s.frame(occupancy=0.2, accept_at=4)
        s.cycles[-1].queue = (0, 0, 0, 0, 1, 2)[k]
    traffic(s, 60, 0.2)

    # accept, then an input pause: the event must close
    s.write(s.now(), REG_WINDOW, 1 | (4 << 8))
    s.idle(CFG_BOUND + 10)
    traffic(s, 6, 0.2)
    s.accept()
    s.idle(400)

    # event at a large offset with ro_ready low for longer than the ring lasts
    s.write(s.now(), REG_WINDOW, 190 | (5 << 8))
    s.idle(CFG_BOUND + 10)
    traffic(s, 200, 0.1)
    s.accept()
    s.ready_low_until = s.now() + 1100
    traffic(s, 225, 0.1)

    # largest offset and length: every frame is lost
    s.write(s.now(), REG_WINDOW, 255 | (15 << 8))
    s.idle(CFG_BOUND + 10)
    traffic(s, 6, 0.1)
    s.accept()
    traffic(s, 4, 0.1)
    s.finish()
    return s


def run_config(rows, seed=41):
    s = Scenario("config", rows, seed, "settings written during back-to-back traffic, cfg_rst_n during copies")
    thresholds = (2, 3, 4)

    # threshold and window written while frames run back to back
    s.write(s.now(), REG_WINDOW, 3 | (2 << 8))
    s.idle(CFG_BOUND + 10)
    for f in range(60):
        full_frame(s, distinct_hits(s, 0.25, thresholds), accept_at=4 if f % 12 == 11 else None)
        if f == 10:
            s.write(s.now(), REG_CONFIG, 3)
        if f == 30:
            s.write(s.now(), REG_WINDOW, 5 | (3 << 8))
        if f == 35:
            s.write(s.now(), REG_CONFIG, 2)
    s.idle(30)

    # cfg_rst_n at minimum length, one cfg_clk cycle later after the restart of the copies each time
    for step in range(12):
        at = s.now()
        s.cfg_reset(at, 4)
        s.write(at + 40, REG_CONFIG, 2)
        s.cfg_reset(at + 90 + CFG_RATIO * step, 4)
        for f in range(34 + step // 2):
            full_frame(s, distinct_hits(s, 0.25, (2, 4)), accept_at=4 if f == 26 else None)
    s.idle(20)
    s.finish()
    return s


def run_trg_reset(rows, seed=51):
    s = Scenario("trg_reset", rows, seed, "trg_rst_n alone in traffic, accesses after it, stepped through the copy")
    s.ready_mode = "random"
    s.write(s.now(), REG_CONFIG, 3)
    s.write(s.now() + 40, REG_WINDOW, 120 | (4 << 8))
    s.idle(CFG_BOUND + 50)
    traffic(s, 30, 0.25, accept_every=10)

    # reset alone in traffic, a beat, an accept and a register read in the first cycle after it
    s.trg_reset(4, beat_after=True, accept_after=True)
    s.read(s.now() - 1, REG_CONFIG, 3)
    s.idle(TRG_BOUND + 5)

    # first frames keep the programmed threshold, accepts at once name frames from before
    traffic(s, 1, 0.25)
    s.accept()
    traffic(s, 12, 0.25)
    s.accept()
    traffic(s, 4, 0.25)

    # reset at minimum length, one trg_clk cycle later after the restart of the copies each time
    for step in range(24):
        at = s.now()
        s.cfg_reset(at, 4)
        s.write(at + 40, REG_CONFIG, 3 + step % 2)
        s.write(at + 70, REG_WINDOW, 4 | (3 << 8))
        s.idle(at + 70 + CFG_BOUND - s.now())
        traffic(s, 8, 0.25, accept_every=4)
        s.idle(step)
        s.trg_reset(4, beat_after=step % 2 == 0, accept_after=step % 2 == 1)
        s.idle(TRG_BOUND + 5)
        traffic(s, 2, 0.25)
        s.accept()
        s.idle(20)
    s.finish()
    return s


def run_cfg_reset(rows, seed=61):
    s = Scenario("cfg_reset", rows, seed, "cfg_rst_n alone in traffic, a request as it ends")
    s.ready_mode = "random"
    s.write(s.now(), REG_CONFIG, 2)
    s.write(s.now() + 40, REG_WINDOW, 6 | (2 << 8))
    s.write(s.now() + 80, REG_SCRATCH, 0x5A5A1234)
    s.idle(CFG_BOUND + 90)
    s.read(s.now(), REG_SCRATCH, 0x5A5A1234)
    traffic(s, 20, 0.25, accept_every=12)

    # cfg_rst_n alone in traffic, a read raised as it releases
    s.cfg_reset(s.now(), 4, REG_CONFIG, 4)
    traffic(s, 40, 0.25, accept_every=15)
    s.read(s.now(), REG_WINDOW, 16 | (4 << 8))
    s.read(s.now() + 40, REG_SCRATCH, 0)
    traffic(s, 20, 0.25, accept_every=15)
    s.finish()
    return s


def run_both_resets(rows, seed=71):
    s = Scenario("both_resets", rows, seed, "both resets together at minimum length, stepped through the copy")
    s.ready_mode = "random"
    for step in range(24):
        at = s.now()
        s.cfg_reset(at, 4)
        s.write(at + 40, REG_CONFIG, 3)
        s.write(at + 70, REG_WINDOW, 3 | (2 << 8))
        s.idle(at + 70 + CFG_BOUND - s.now())
        traffic(s, 8, 0.25, accept_every=4)
        s.idle(step)
        s.cfg_reset(s.now(), 4, REG_ID, 0x48544600 | rows)
        s.trg_reset(4, beat_after=step % 2 == 0, accept_after=step % 2 == 1)
        s.idle(TRG_BOUND + 20)
        traffic(s, 4, 0.25)
        s.accept()
        s.idle(20)
    s.finish()
    return s

def run_counters(rows, seed=81):
    s = Scenario("counters", rows, seed, "status counters past 2,048 frames, read while they move")
    s.ready_mode = "random"
    rng = s.rng
    next_read = s.now() + 100
    address = REG_FRAMES
    for f in range(2100):
        # one error beat in every frame: a bad tag, or seg_first after slot cycle 0
        bad = rng.randrange(5)
        beats = []
        for k in range(5):
            hits = s.hits(0.05)
            if k != bad:
                beats.append((1, int(k == 0), k, hits))
            elif k == 0 or rng.random() < 0.5:
                beats.append((1, int(k == 0), rng.randrange(5, 8), hits))
            else:
                beats.append((1, 1, k, hits))
        s.frame(beats, accept_at=4 if f % 150 == 149 else None)
        s.idle(rng.choice((0, 0, 0, 0, 1, 3)))

        # read FRAMES and ERRORS in turn while both move
        if s.now() >= next_read:
            s.read_moving(s.now(), address)
            address = REG_ERRORS if address == REG_FRAMES else REG_FRAMES
            next_read = s.now() + rng.randrange(OP_CYCLES + 10, 300)
    s.finish()
    return s


RUNS = {
    "random": lambda rows: run_random(rows),
    "workload_30": lambda rows: run_workload(rows, 30),
    "workload_8": lambda rows: run_workload(rows, 8),
    "workload_0": lambda rows: run_workload(rows, 0),
    "cluster": lambda rows: run_cluster(rows),
    "readout": lambda rows: run_readout(rows),
    "config": lambda rows: run_config(rows),
    "trg_reset": lambda rows: run_trg_reset(rows),
    "cfg_reset": lambda rows: run_cfg_reset(rows),
    "both_resets": lambda rows: run_both_resets(rows),
    "counters": lambda rows: run_counters(rows),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "htf_tile.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    rows = hm.read_rows(args.rtl)
    print(f"ROWS = {rows} from {os.path.relpath(args.rtl, ROOT)}")
    for name in args.runs:
        scenario = RUNS[name](rows)
        scenario.write_files(os.path.join(args.out, name))


if __name__ == "__main__":
    main()
