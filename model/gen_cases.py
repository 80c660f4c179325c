#!/usr/bin/env python3
"""Nerite-HTF bench case generator."""

import argparse
import itertools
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
TRG_RESET_CYCLES = 15
CFG_RESET_CYCLES = 4
TRG_RELEASE_DROP = 4
STATUS_BOUND = 80
STATUS_AFTER = 16
STATUS_YOUNGEST = 5
STATUS_QUIET = 400
EVENT_START = 40
FRAME_GAP = 20
OP_CYCLES = 24
OP_DONE = 15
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
OP_READ_OR_ZERO = 8
OP_READ_SUM = 9

# Requirement checks of single frames
CHECK_REGION = 1
CHECK_TRACKS = 2
CHECK_LINES = 18
REGION_COLUMNS = 16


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
        self.checks = []
        self.early_cycles = set()
        self.plane = hm.Plane(rows)

        # power-up: both resets at their minimum lengths, then wait for the first copy
        self.cfg_reset(0, CFG_RESET_CYCLES)
        for _ in range(TRG_RESET_CYCLES):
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

    def hits_layers(self, occupancy):
        return [self.hits(occupancy) for _ in range(hm.LAYERS)]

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

    def read_or_zero(self, at, address):
        """Status read just after a trg_rst_n: the count from before it, or zero."""
        self.ops.append((at, OP_READ_OR_ZERO, address, 0, 0, 0))

    def read_lost(self, at):
        self.ops.append((at, OP_READ_LOST, REG_LOST, 0, 0, 0))

    def read_sum(self, at, address, low, high, added=0, total=0):
        """Read within low to high; with added and total set, the value plus the last read of added
        must equal the last read of total."""
        self.ops.append((at, OP_READ_SUM, address, added | (total << 8), high, low))

    def cfg_reset(self, at, length=CFG_RESET_CYCLES, read_address=None, expect=0, phase_ns=0):
        """cfg_rst_n for length cfg_clk cycles, asserted phase_ns after a cfg_clk falling edge."""
        if length < CFG_RESET_CYCLES or not 0 <= phase_ns < 25:
            raise ValueError(f"{self.name}: cfg_rst_n of {length} cycles at phase {phase_ns} ns")
        if read_address is None:
            self.ops.append((at, OP_CFG_RESET, 0, length, phase_ns, 0))
        else:
            self.ops.append((at, OP_CFG_RESET_READ, read_address, length, phase_ns, expect))

    def trg_reset(self, length=TRG_RESET_CYCLES, beat_after=False, accept_after=False, after=None):
        """trg_rst_n for length cycles. after[k] gives cycle k after the release as (beat, accept), where
        beat 1 carries seg_first and beat 2 does not."""
        if length < TRG_RESET_CYCLES:
            raise ValueError(f"{self.name}: trg_rst_n of {length} cycles")
        for _ in range(length):
            self.cycle(trg_reset_n=0)
        if after is None:
            after = [(beat_after, accept_after)]
        if len(after) > TRG_RELEASE_DROP:
            raise ValueError(f"{self.name}: transfers in {len(after)} cycles after a trg_rst_n release")
        for beat, accept in after:
            c = self.cycle()
            if beat:
                c.valid, c.first, c.layer, c.hits = 1, int(beat == 1), self.rng.randrange(5), self.hits(0.3)
            if accept:
                c.accept = 1

    # requirement checks
    def require_region(self, start, cells, title):
        """The frame from cycle start must report the 8-connected region of cells in clusters of
        at most four columns, each cluster once."""
        columns = sorted({p for p, _ in cells})
        low = min(columns, key=lambda p: max((q - p) % 128 for q in columns))
        width = max((p - low) % 128 for p in columns) + 1
        if width > REGION_COLUMNS:
            raise ValueError(f"{self.name}: region {title} is {width} columns wide")
        masks = [0] * REGION_COLUMNS
        for p, r in cells:
            masks[(p - low) % 128] |= 1 << r
        self.checks.append((start, CHECK_REGION, [len(cells) | (low << 16) | (width << 24)] + masks, title))

    def require_tracks(self, start, count, title):
        self.checks.append((start, CHECK_TRACKS, [count], title))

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
                    # a copy that the reset cuts may never land, so earlier settings are only sure to be
                    # replaced once the defaults are
                    table = [(c, request, definite if definite <= at else release + CFG_BOUND)
                             for c, request, definite in table]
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
            for m in range(n, min(n + TRG_RELEASE_DROP, total)):
                dropped.add(m)
            for m in range(n + TRG_RELEASE_DROP, min(release + TRG_BOUND, total)):
                doubtful.add(m)
        return dropped, doubtful

    # expected results
    def build(self):
        table = self.versions()
        configs = [entry[0] for entry in table]
        dropped, doubtful = self.not_ready()
        for n in sorted(doubtful - self.early_cycles):
            c = self.cycles[n]
            if c.valid or c.accept:
                raise ValueError(f"{self.name}: transfer in cycle {n}, while the trigger domain may still be in reset")
        ordered = sorted(self.ops, key=lambda o: o[0])
        for this, following in zip(ordered, ordered[1:]):
            at, op, _, arg, _, _ = this
            busy = CFG_RATIO * (arg + 3) + (24 if op == OP_CFG_RESET_READ else 0) \
                if op in (OP_CFG_RESET, OP_CFG_RESET_READ) else OP_CYCLES
            # a reset may follow an access as soon as reg_ack has fallen
            if op in (OP_WRITE, OP_READ) and following[1] in (OP_CFG_RESET, OP_CFG_RESET_READ):
                busy = OP_DONE
            if following[0] < at + busy:
                raise ValueError(f"{self.name}: register operation at {following[0]} starts before the one at {at} ends")
        for at, op, *_ in self.ops:
            for start, end in self.cfg_resets:
                if op in (OP_WRITE, OP_READ, OP_READ_LOST, OP_READ_OR_ZERO, OP_READ_SUM) and start - 12 <= at <= end + 12:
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
        held = []
        end = 0
        ready = [c.ready for c in self.cycles]
        for at, alternatives, optional, *_ in domain.accepts:
            busy = [d for d in held if d > at]
            t = max(at + EVENT_START, end)
            newest = domain.newest[at] or 0
            window = max(alternatives, key=len)
            reset = next((m for m in range(at + 1, len(self.cycles)) if not self.cycles[m].trg_reset_n), None)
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

            # An event that a trg_rst_n cuts is never read, so its accept may also find the queue full, and
            # its queue entry is free after the reset.
            cut = reset is not None and reset < t
            if len(busy) >= hm.QUEUE_DEPTH and not optional and not cut:
                raise ValueError(f"{self.name}: accept in cycle {at} may find the queue full")
            end = t
            self.deadlines.append(t)
            held.append(reset if cut else t)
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
        """A status read returns a count reached between STATUS_BOUND and STATUS_YOUNGEST cycles before it."""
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
            if op == OP_READ_OR_ZERO:
                # the count from before the reset, or zero once the cleared counters are copied
                before = max(n for n in range(at) if self.cycles[n].trg_reset_n and not self.cycles[n + 1].trg_reset_n)
                if epochs[before + 1] != epochs[min(at + STATUS_AFTER, len(epochs) - 1)]:
                    raise ValueError(f"{self.name}: status read at {at} meets a second trg_rst_n")
                if count(address, at + STATUS_AFTER) != 0:
                    raise ValueError(f"{self.name}: status read at {at} after counts resume")
                self.ops[i] = (at, op, address, arg, count(address, before), count(address, before - STATUS_BOUND))
            if op == OP_READ_RANGE:
                if epochs[max(at - STATUS_BOUND, 0)] != epochs[min(at + STATUS_AFTER, len(epochs) - 1)]:
                    raise ValueError(f"{self.name}: status read at {at} meets a trg_rst_n")
                self.ops[i] = (at, op, address, arg, count(address, at - STATUS_YOUNGEST),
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
        for (at, alternatives, optional, dropped, sources), deadline in zip(domain.accepts, self.deadlines):
            if len(alternatives) > 2:
                raise ValueError(f"{self.name}: accept in cycle {at} has {len(alternatives)} possible windows")
            block = [at | (len(alternatives) << 32) | (int(optional) << 39) | (deadline << 40)]
            for a in range(2):
                window = alternatives[a] if a < len(alternatives) else []
                versions = sources[a] if a < len(alternatives) else [0]
                block.append(len(window) | (dropped << 16) | (min(versions) << 32) | (max(versions) << 40))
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

        # requirement checks of single frames
        lines = []
        starts = {frame.start: frame for frame in domain.frames}
        judged = {starts[start].gid for start, *_ in self.checks}
        for at, alternatives, *_ in domain.accepts:
            if any(gid in judged for window in alternatives for _, gid in window):
                raise ValueError(f"{self.name}: accept in cycle {at} reads a frame that is judged by rule")
        for start, kind, data, title in self.checks:
            frame = starts[start]
            lo, hi = self.version_range(self.table, start)
            if lo != hi:
                raise ValueError(f"{self.name}: checked frame at cycle {start} has no settled configuration")
            block = [frame.gid | (kind << 24) | (self.table[lo][0].threshold << 32)] + data
            block += [0] * (CHECK_LINES - len(block))
            lines += [f"{v:016x}" for v in block]
            print(f"{self.name}: frame {frame.gid} checked by rule: {title}")
        emit("checks.hex", lines or ["0"])

        # run parameters
        params = [len(self.cycles), len(domain.frames), len(domain.accepts), len(self.ops),
                  len(self.table), self.rows, self.figures, len(self.checks)]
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


def seed_column(unit, batch):
    """Seed column of a cluster unit in a batch, as htf_cluster maps them."""
    if unit < 8:
        return 3 * unit + (batch + 1) % 3
    if batch == 0:
        return 24 + 2 * (unit - 8)
    if batch == 2:
        return 21 + unit
    return 25 + 2 * (unit - 8)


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
            if batch == 1 and unit == 10:
                batch = 0
            column = seed_column(unit, batch)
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


def voted_hits(plane, cells, layers):
    """Hit maps in which each cell (phi, row) is voted by the given superlayers only."""
    hits = [0] * hm.LAYERS
    for phi, row in cells:
        for layer in layers:
            hits[layer] |= 1 << ((phi + plane.shift[layer][row]) % hm.COLUMNS)
    return hits


def edge_trackback(s, rows):
    """Clusters on the first and last three columns of every tile, whose superlayer 4 segment lies
    up to three positions from the prediction, out to the ends of the tile's window."""
    top = rows - 1

    # (local column, reference row, offset of the only superlayer 4 segment)
    single = [(31, top, 2), (31, top, 3), (30, top, 3), (29, top, 3),
              (0, 0, -2), (0, 0, -3), (1, 0, -3), (2, 0, -3), (31, top, -3), (0, 0, 3)]

    # (cells voted by superlayers 0 to 3, cells voted by all five) of clusters that reach into the halo
    halo = [([(31, top)], [(32, top)]),
            ([(31, top), (32, top)], [(33, top - 1)])]

    cases = [(c, row, [(c, row)], [], d) for c, row, d in single]
    cases += [(31, top, partial, full, None) for partial, full in halo]
    for c, row, partial, full, d in cases:
        title = f"edge track-back frame from local column {c}, row {row}"
        hits = [0] * hm.LAYERS
        expected = []
        for tile in range(hm.TILES):
            base = hm.TILE_COLUMNS * tile
            own = [((base + p) % 128, r) for p, r in partial]
            every = [((base + p) % 128, r) for p, r in full]
            part = voted_hits(s.plane, own, range(4))
            whole = voted_hits(s.plane, every, range(5))
            hits = [h | a | b for h, a, b in zip(hits, part, whole)]
            if d is not None:
                hits[4] |= 1 << ((base + c + s.plane.shift[4][row] + d) % 128)
            expected.append((tile, own + every))
        per_tile = s.plane.candidates(hits, 4)
        active = s.plane.active_map(hits, 4)
        lit = sorted((p, r) for p in range(128) for r in range(rows) if active[p] >> r & 1)
        if lit != sorted(cell for _, cells in expected for cell in cells):
            raise ValueError(f"{title}: stray active cells {lit}")
        for tile, cells in expected:
            kept = [k for k in per_tile[tile] if k.column == c and k.row == row]
            if len(kept) != 1:
                raise ValueError(f"{title}: no candidate in tile {tile}")
            code = kept[0].offsets >> 12
            offset = code - 8 if code & 4 else code
            if kept[0].offsets & 0xFFF or code == hm.NO_OFFSET or (d is not None and offset != d):
                raise ValueError(f"{title}: offsets {kept[0].offsets:05o} in tile {tile}")
        index = c + hm.REACH + s.plane.shift[4][row] + offset
        print(f"cluster: edge track-back from local column {c}, row {row}: superlayer 4 offset {offset:+d}, "
              f"window position {index} (phi 32t{index - hm.REACH:+d})"
              f"{', a segment that voted only into the halo' if full else ''}")
        full_frame(s, hits)
        s.idle(2)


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

    # track-back at the tile edges, beyond the tile's columns and through the halo
    s.write(s.now(), REG_CONFIG, 4)
    s.idle(CFG_BOUND + 10)
    edge_trackback(s, rows)
    s.accept()
    s.idle(200)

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

    # a tile shut in the frames after its data, between neighbours that have data
    shut_tile_frames(s, rows)
    s.finish()
    return s


def region_of(plane, active, cell):
    """8-connected set of active cells that holds cell."""
    found = {cell}
    waiting = [cell]
    while waiting:
        p, r = waiting.pop()
        for dp in (-1, 0, 1):
            for dr in (-1, 0, 1):
                q, k = (p + dp) % hm.COLUMNS, r + dr
                if 0 <= k < plane.rows and active[q] >> k & 1 and (q, k) not in found:
                    found.add((q, k))
                    waiting.append((q, k))
    return sorted(found)


def separate_run(plane, row, columns, threshold):
    """Superlayers for each cell of a run in one row, so that at the threshold the run is active and
    no other active cell touches it; None if there are none."""
    counts = [[0] * hm.COLUMNS for _ in range(plane.rows)]
    choices = list(itertools.combinations(range(hm.LAYERS), threshold))
    chosen = []

    def near(p, r):
        return abs(r - row) <= 1 and columns[0] - 1 <= p <= columns[-1] + 1

    def voted(p, layers):
        return [((p + plane.shift[s][row] - plane.shift[s][r]) % hm.COLUMNS, r)
                for s in layers for r in range(plane.rows) if r != row]

    def place(i):
        if i == len(columns):
            return True
        for layers in choices:
            cells = voted(columns[i], layers)
            for p, r in cells:
                counts[r][p] += 1
            if all(counts[r][p] < threshold or not near(p, r) for p, r in cells):
                chosen.append(layers)
                if place(i + 1):
                    return True
                chosen.pop()
            for p, r in cells:
                counts[r][p] -= 1
        return False

    if not place(0):
        return None
    hits = [0] * hm.LAYERS
    for p, layers in zip(columns, chosen):
        for s in layers:
            hits[s] |= 1 << ((p + plane.shift[s][row]) % hm.COLUMNS)
    return hits


def run_cluster_wide(rows, seed=91):
    s = Scenario("cluster_wide", rows, seed, "regions wider than four columns, judged by the requirement")
    columns = list(range(10, 17))

    # row 7 from phi 10 to 16 voted by every superlayer, which lights up cells beside it
    s.write(s.now(), REG_CONFIG, 5)
    s.idle(CFG_BOUND + 10)
    hits = shape_hits(s.plane, [(p, 7) for p in columns])
    active = s.plane.active_map(hits, 5)
    start = full_frame(s, hits)
    s.require_region(start, region_of(s.plane, active, (10, 7)),
                     "row 7, phi 10 to 16, every superlayer, threshold 5")
    s.idle(10)

    # the same run alone: no row and threshold isolates it in row 7, so take the nearest row that does
    for row in sorted(range(rows), key=lambda r: (abs(r - 7), r)):
        found = [(th, separate_run(s.plane, row, columns, th)) for th in (5, 4, 3, 2)]
        found = [(th, h) for th, h in found if h is not None]
        if found:
            threshold, hits = found[0]
            break
    else:
        raise ValueError("no row in which phi 10 to 16 stand alone")
    s.write(s.now(), REG_CONFIG, threshold)
    s.idle(CFG_BOUND + 10)
    active = s.plane.active_map(hits, threshold)
    region = region_of(s.plane, active, (10, row))
    if region != [(p, row) for p in columns]:
        raise ValueError(f"cluster_wide: region {region}")
    start = full_frame(s, hits)
    s.require_region(start, region, f"row {row}, phi 10 to 16 alone, threshold {threshold}")
    print(f"cluster_wide: phi 10 to 16 stand alone in row {row} at threshold {threshold}")
    s.idle(10)

    # every cell active
    s.write(s.now(), REG_CONFIG, 1)
    s.idle(CFG_BOUND + 10)
    start = full_frame(s, [hm.HIT_MASK] * hm.LAYERS)
    s.require_tracks(start, hm.KEEP, "every cell active at threshold 1")
    s.idle(10)
    s.finish()
    return s


def distinct_hits(s, occupancy, thresholds, others=()):
    """Hit maps on which every tile keeps other candidates at each given threshold, and whose track
    words at each of the other thresholds differ from those at the given ones."""
    while True:
        hits = [s.hits(occupancy) for _ in range(hm.LAYERS)]
        counts = s.plane.counts(hits)
        lists = [s.plane.candidates(hits, th, counts) for th in thresholds]
        keys = [[tuple(c.tile_bits() for c in per_tile[t]) for t in range(hm.TILES)] for per_tile in lists]
        if not all(len({k[t] for k in keys}) == len(thresholds) for t in range(hm.TILES)):
            continue
        words = {tuple(hm.Plane.sort_tracks(per_tile)) for per_tile in lists}
        if all(tuple(s.plane.track_words(hits, th, counts)) not in words for th in others):
            return hits


def full_frame(s, hits, accept_at=None):
    return s.frame([(1, int(k == 0), k, hits[k]) for k in range(5)], accept_at=accept_at)


def traffic(s, count, occupancy=0.2, accept_every=0, gap=0):
    for f in range(count):
        at = 4 if accept_every and f % accept_every == accept_every - 1 else None
        s.frame(occupancy=occupancy, accept_at=at)
        s.idle(gap)


# Root clock gates

def outside_window(tile):
    """Hit positions that no cell of the tile reads."""
    window = 0
    for i in range(hm.WINDOW):
        window |= 1 << ((hm.TILE_COLUMNS * tile - hm.REACH + i) % hm.COLUMNS)
    return hm.HIT_MASK & ~window


def quiet_hits(s, tile, occupancy):
    outside = outside_window(tile)
    return [s.hits(occupancy) & outside for _ in range(hm.LAYERS)]


def quiet_frames(s, tile, count, occupancy=0.25):
    for _ in range(count):
        full_frame(s, quiet_hits(s, tile, occupancy))


def merge_hits(*maps):
    merged = [0] * hm.LAYERS
    for hits in maps:
        merged = [a | b for a, b in zip(merged, hits)]
    return merged


def with_tile(per_tile, tile, candidates):
    trial = list(per_tile)
    trial[tile] = candidates
    return trial


def settled_threshold(s):
    """Threshold that a frame starting now must use."""
    table = s.versions()
    lo, hi = s.version_range(table, s.now())
    if lo != hi:
        raise ValueError(f"{s.name}: the threshold is still changing in cycle {s.now()}")
    return table[lo][0].threshold


def visible(expected, faults):
    """Names of the faults whose candidates change the frame's track words."""
    words = hm.Plane.sort_tracks(expected)
    return [name for name, per_tile in faults if hm.Plane.sort_tracks(per_tile) != words]


def require_visible(s, expected, faults, title):
    shown = visible(expected, faults)
    for name, _ in faults:
        if name not in shown:
            raise ValueError(f"{s.name}: {title}: {name} leaves the track words unchanged")


def wake_faults(s, hits, tiles, old=None):
    """Candidates of a frame on which shut tiles first see hits, and those that a late gate or an old
    threshold would give. A gate that opens a cycle late loses the tile's first beat with hits."""
    threshold = settled_threshold(s)
    expected = s.plane.candidates(hits, threshold)
    faults = []
    for tile in tiles:
        window = hm.HIT_MASK & ~outside_window(tile)
        first = min(layer for layer in range(hm.LAYERS) if hits[layer] & window)
        late = [0 if layer == first else h for layer, h in enumerate(hits)]
        faults.append((f"a lost beat {first} in tile {tile}",
                       with_tile(expected, tile, s.plane.candidates(late, threshold)[tile])))
        if old is not None:
            faults.append((f"threshold {old} in tile {tile}",
                           with_tile(expected, tile, s.plane.candidates(hits, old)[tile])))
    return expected, faults


def wake_frame(s, hits, tiles, title, old=None):
    expected, faults = wake_faults(s, hits, tiles, old)
    require_visible(s, expected, faults, title)
    print(f"{s.name}: {title}: tracks {[len(expected[t]) for t in tiles]} in tiles {list(tiles)}")
    return full_frame(s, hits)


def nearest_outside(plane, tile, side):
    """Cell of the neighbour on one side (-1 or +1) nearest the tile, voted only from outside its window."""
    outside = outside_window(tile)
    first = hm.TILE_COLUMNS * tile + (hm.TILE_COLUMNS if side > 0 else -1)
    for step in range(hm.TILE_COLUMNS):
        column = (first + side * step) % hm.COLUMNS
        for row in range(plane.rows):
            if all(outside >> ((column + plane.shift[layer][row]) % hm.COLUMNS) & 1 for layer in range(hm.LAYERS)):
                return column, row
    raise ValueError(f"no cell beside tile {tile} on side {side} lies outside its window")


def halo_lost(plane, hits, threshold, tile):
    """Candidates when the neighbours of a tile see none of its active cells in their halo."""
    counts = plane.counts(hits)
    columns = plane.active_columns(counts, threshold)
    per_tile = plane.candidates(hits, threshold, counts)
    for c in range(hm.TILE_COLUMNS):
        columns[hm.TILE_COLUMNS * tile + c] = 0
    for neighbour in ((tile - 1) % hm.TILES, (tile + 1) % hm.TILES):
        per_tile[neighbour] = plane.tile_candidates(hits, columns, neighbour)
    return per_tile


def shut_tile_frames(s, rows):
    """Back-to-back frames in which each tile has data in one frame and none in the next two, while
    its neighbours have data."""
    threshold = settled_threshold(s)

    def exact(cells):
        active = s.plane.active_map(shape_hits(s.plane, cells), threshold)
        return sorted((p, r) for p in range(128) for r in range(rows) if active[p] >> r & 1) == sorted(cells)

    for tile in range(hm.TILES):
        low = hm.TILE_COLUMNS * tile
        high = low + hm.TILE_COLUMNS - 1
        outside = outside_window(tile)
        beside = [nearest_outside(s.plane, tile, side) for side in (-1, 1)]
        neighbours = shape_hits(s.plane, beside)

        # one cluster seeded below the tile and one that it reports reaching above it
        for lower, upper in itertools.product(range(rows), range(rows)):
            edges = [((low - 1) % 128, lower), (low, lower), (high, upper), ((high + 1) % 128, upper)]
            if exact(edges):
                break
        else:
            raise ValueError(f"cluster: no rows for the edge clusters of tile {tile}")

        # data in frames 0 and 3, none in 1, 2, 4 and 5
        middle = shape_hits(s.plane, [(low + 15, 5 + tile)])
        previous = None
        for f in range(6):
            quiet = quiet_hits(s, tile, 0.1)
            if f == 0:
                hits = merge_hits(shape_hits(s.plane, edges), neighbours, quiet)
            elif f == 3:
                hits = merge_hits(middle, neighbours, quiet)
            else:
                hits = merge_hits(neighbours, quiet)
                if any(h & ~outside for h in hits):
                    raise ValueError(f"cluster: frame {f} of tile {tile} has a hit in its window")
            expected = s.plane.candidates(hits, threshold)
            faults = []
            if f == 0:
                faults.append((f"a lost halo of tile {tile}", halo_lost(s.plane, hits, threshold, tile)))
            if f in (1, 2, 4, 5):
                faults.append((f"stale candidates of tile {tile}", with_tile(expected, tile, previous[tile])))
            title = f"frame {f} of the shut-tile sequence of tile {tile}"
            require_visible(s, expected, faults, title)
            if not all(expected[(tile + side) % hm.TILES] for side in (-1, 1)):
                raise ValueError(f"cluster: {title} has no track beside the tile")
            full_frame(s, hits)
            if f in (0, 3):
                previous = expected
        print(f"cluster: tile {tile} shut after a frame with clusters across both edges (rows {lower}, {upper}), "
              f"neighbours at phi {beside[0][0]} and {beside[1][0]}")
        s.idle(3)


def reset_wake_frames(s):
    """Every tile's first hit on the first frame after a reset, then each tile shut for 30 frames from a
    reset before a track, and again after it was clocked."""
    s.write(s.now(), REG_CONFIG, 5)
    s.idle(CFG_BOUND + 10)
    traffic(s, 4, 0.25)
    s.trg_reset(after=[(0, 0)])
    s.idle(TRG_BOUND + 5)
    tracks = [(hm.TILE_COLUMNS * tile + 8 + 5 * tile, 2 + 3 * tile) for tile in range(hm.TILES)]
    wake_frame(s, voted_hits(s.plane, tracks, range(hm.LAYERS)), range(hm.TILES), "first frame after a reset")
    traffic(s, 4, 0.25)

    for tile in range(hm.TILES):
        s.trg_reset(after=[(0, 0)])
        s.idle(TRG_BOUND + 5)
        for column, row in ((17, 7), (3, 4)):
            quiet_frames(s, tile, 30)
            track = voted_hits(s.plane, [(hm.TILE_COLUMNS * tile + column, row)], range(hm.LAYERS))
            wake_frame(s, merge_hits(track, quiet_hits(s, tile, 0.25)), [tile],
                       f"track at local column {column}, row {row} after 30 frames without a hit in tile {tile}")
        s.idle(10)


def threshold_wake_frames(s):
    """For each tile, a new threshold on the first frame with hits for it after 30 frames or more, with
    no hit for it in the first beats."""
    for tile, (old, new, empty) in enumerate(((3, 4, 1), (4, 3, 1), (5, 2, 1), (2, 3, 2))):
        s.write(s.now(), REG_CONFIG, old)
        s.idle(CFG_BOUND + 10)
        full_frame(s, s.hits_layers(0.25))
        quiet_frames(s, tile, 30, 0.3)
        written = s.now()
        s.write(written, REG_CONFIG, new)
        while s.now() < written + CFG_BOUND + 5:
            full_frame(s, quiet_hits(s, tile, 0.3))
        if settled_threshold(s) != new:
            raise ValueError(f"{s.name}: threshold {new} is not in force for tile {tile}")

        # cells voted by superlayers from the first beat with hits, with counts from 5 - empty down to 2
        base = hm.TILE_COLUMNS * tile
        places = [(base + 10, 6), (base + 21, 4), (base + 27, 9)]
        cells = merge_hits(*[voted_hits(s.plane, [cell], range(empty + k, hm.LAYERS))
                             for k, cell in enumerate(places[:4 - empty])])

        # draw the other tiles' hits until both faults show
        for _ in range(100):
            hits = merge_hits(cells, quiet_hits(s, tile, 0.15))
            expected, faults = wake_faults(s, hits, [tile], old)
            if len(visible(expected, faults)) == len(faults):
                break
        else:
            raise ValueError(f"{s.name}: no frame shows a stale threshold in tile {tile}")
        wake_frame(s, hits, [tile], f"tile {tile} shut for {30 + (s.now() - written) // 5} frames, "
                   f"threshold {old} to {new}, {empty} empty first beats", old)
        s.idle(10)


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

    # accept, then an input pause: the event must close, and its first header reports the sixth accept
    s.write(s.now(), REG_WINDOW, 1 | (4 << 8))
    s.idle(CFG_BOUND + 10)
    traffic(s, 6, 0.2)
    s.accept()
    s.idle(400)

    # full queue, then l1a_valid held for 300 cycles: the next event taken reports 255 dropped accepts
    s.write(s.now(), REG_WINDOW, 2 | (2 << 8))
    s.idle(CFG_BOUND + 10)
    s.ready_low_until = s.now() + 600
    for k in range(5):
        s.frame(occupancy=0.2, accept_at=4)
        s.cycles[-1].queue = (0, 0, 0, 0, 1)[k]
    held = s.now()
    traffic(s, 60, 0.2)
    for c in s.cycles[held:held + 300]:
        c.accept, c.queue = 1, 2
    traffic(s, 150, 0.2)
    s.accept()
    traffic(s, 40, 0.2)
    s.accept()
    s.idle(300)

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

    # cfg_rst_n in each cfg_clk cycle of the copies while a threshold change is in flight, at 100 ns and longer
    old, new = 2, 5
    sweep = [(step, CFG_RESET_CYCLES) for step in range(12)] + [(step, 7) for step in range(0, 12, 2)]
    for i, (step, length) in enumerate(sweep):
        at = s.now()
        s.cfg_reset(at)
        s.write(at + 40, REG_CONFIG, old)
        s.write(at + 140, REG_CONFIG, new)
        s.cfg_reset(at + 140 + OP_DONE + CFG_RATIO * step, length, phase_ns=(7 * i) % 25)
        for f in range(72):
            # bits of old, new and the default mix into 0, 3, 6 or 7, so those must give other track words
            hits = distinct_hits(s, 0.3, (old, new, 4), others=(1, 3, 6)) if 30 <= f < 64 else s.hits_layers(0.25)
            full_frame(s, hits, accept_at=4 if f in (58, 66) else None)
    s.idle(20)

    # new threshold on the frame that wakes a tile after 30 frames or more, its first beats empty
    threshold_wake_frames(s)
    s.finish()
    return s


def run_trg_reset(rows, seed=51):
    s = Scenario("trg_reset", rows, seed, "trg_rst_n alone in traffic, accesses after it, stepped through the copy")
    s.ready_mode = "random"
    s.write(s.now(), REG_CONFIG, 3)
    s.write(s.now() + 40, REG_WINDOW, 120 | (4 << 8))
    s.idle(CFG_BOUND + 50)
    traffic(s, 30, 0.25, accept_every=10)

    # reset alone in traffic, beats, accepts and register reads in the first cycles after it
    s.trg_reset(after=[(1, 1), (2, 1), (1, 0), (2, 1)])
    release = s.now() - TRG_RELEASE_DROP
    s.read(release, REG_CONFIG, 3)
    s.read_or_zero(release + OP_CYCLES, REG_FRAMES)
    s.idle(TRG_BOUND + 5)

    # first frames keep the programmed threshold, accepts at once name frames from before
    traffic(s, 1, 0.25)
    s.accept()
    traffic(s, 12, 0.25)
    s.accept()
    traffic(s, 4, 0.25)

    # reset at 125 ns, one trg_clk cycle later after the restart of both copies each time
    for step in range(24):
        at = s.now()
        s.cfg_reset(at)
        s.write(at + 40, REG_CONFIG, 3 + step % 2)
        s.write(at + 70, REG_WINDOW, 4 | (3 << 8))
        s.idle(at + 70 + CFG_BOUND - s.now())
        traffic(s, 8, 0.25, accept_every=4)

        # three error beats, so that ERRORS holds a count of two bits before the reset
        s.frame([(1, 1, 0, s.hits(0.25)), (1, 0, 6, 0), (1, 0, 7, 0), (1, 1, 3, 0), (1, 0, 4, s.hits(0.25))])
        s.idle(step)
        after = [(s.rng.randrange(3), s.rng.randrange(2)) for _ in range(TRG_RELEASE_DROP)]
        s.trg_reset(after=after)
        release = s.now() - TRG_RELEASE_DROP
        if step % 3 == 0:
            s.read(release, REG_CONFIG, 3 + step % 2)
        else:
            s.read_or_zero(release, (REG_FRAMES, REG_ERRORS)[step % 3 - 1])
        s.idle(TRG_BOUND + 5)
        traffic(s, 2, 0.25)
        s.accept()
        s.idle(20)

    # first hits after resets, at threshold 5
    reset_wake_frames(s)

    # a reset just after a slot that sets every 16-bit group of the ring's write register, then an empty
    # first beat that must reach the ring as zeros
    s.write(s.now(), REG_WINDOW, 1 | (4 << 8))
    s.idle(CFG_BOUND + 10)
    traffic(s, 3, 0.25)
    groups = sum(1 << (16 * group + 3 * group) for group in range(8))
    s.frame([(1, int(k == 0), k, groups | s.hits(0.25)) for k in range(5)])
    s.trg_reset(after=[(0, 0)])
    s.idle(TRG_BOUND + 5)
    s.frame([(1, 1, 0, 0)] + [(1, 0, k, s.hits(0.25)) for k in range(1, 5)])
    traffic(s, 2, 0.25)
    s.frame(accept_at=4, occupancy=0.25)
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
    s.cfg_reset(s.now(), CFG_RESET_CYCLES, REG_CONFIG, 4)
    traffic(s, 40, 0.25, accept_every=15)
    s.read(s.now(), REG_WINDOW, 16 | (4 << 8))
    s.read(s.now() + 40, REG_SCRATCH, 0)
    traffic(s, 20, 0.25, accept_every=15)

    # a longer cfg_rst_n between edges of cfg_clk
    s.idle(200)
    s.write(s.now(), REG_CONFIG, 3)
    s.write(s.now() + 40, REG_SCRATCH, 0x0F0F00FF)
    traffic(s, 30, 0.25, accept_every=20)
    s.cfg_reset(s.now(), 6, REG_SCRATCH, 0, phase_ns=9)
    traffic(s, 40, 0.25, accept_every=20)
    s.read(s.now(), REG_CONFIG, 4)
    traffic(s, 20, 0.25, accept_every=20)
    s.finish()
    return s


def run_both_resets(rows, seed=71):
    s = Scenario("both_resets", rows, seed, "both resets together at minimum length, stepped through the copy")
    s.ready_mode = "random"
    for step in range(24):
        at = s.now()
        s.cfg_reset(at)
        s.write(at + 40, REG_CONFIG, 3)
        s.write(at + 70, REG_WINDOW, 3 | (2 << 8))
        s.idle(at + 70 + CFG_BOUND - s.now())
        traffic(s, 8, 0.25, accept_every=4)
        s.idle(step)
        s.cfg_reset(s.now(), CFG_RESET_CYCLES, REG_ID, 0x48544600 | rows)
        s.trg_reset(after=[(s.rng.randrange(3), s.rng.randrange(2)) for _ in range(TRG_RELEASE_DROP)])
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


def drain(s):
    """Idle until every event so far must have ended."""
    s.idle(hm.TRACK_LATENCY + 8)
    s.build()
    s.idle(max(s.events_end - s.now(), 0) + 10)


def run_unwritten(rows, seed=101):
    s = Scenario("unwritten", rows, seed, "frames not written since a trg_rst_n, checked as track words finish")

    # window of frames -2 and -1, landed before the reset
    s.write(s.now(), REG_WINDOW, 4 | (2 << 8))
    s.idle(CFG_BOUND + 10)
    traffic(s, 8, 0.2)
    s.trg_reset(after=[(0, 0)])
    s.idle(TRG_BOUND + 5)

    # accept in slot cycle 3 of frame 4, for frames -2 and -1
    traffic(s, 4, 0.2)
    s.frame(occupancy=0.2, accept_at=3)
    traffic(s, 20, 0.2)
    drain(s)
    s.read_lost(s.now())
    s.idle(OP_CYCLES + 6)

    # Reset window, an accept after frame 15 ends, when frame -1 is the last of the window, and one after
    # frame 17 or 18 ends, when it is the second or the first, stepped through the five cycles of a frame.
    # The first accept names frames -4 to -1 alone, so its event ends fast, and the second event still
    # starts at a cycle that moves with the accepts rather than with the copy of a written frame.
    s.write(s.now(), REG_WINDOW, 16 | (4 << 8))
    s.idle(CFG_BOUND + 10)
    for later in (89, 94):
        for step in range(5):
            s.trg_reset(after=[(0, 0)])
            s.idle(TRG_BOUND + 5)
            start = s.now()
            traffic(s, 24, 0.2)
            for offset in (79 + step, later + step):
                s.cycles[start + offset].accept = 1
            drain(s)
    s.finish()
    return s


def run_release(rows, seed=111):
    s = Scenario("release", rows, seed, "a beat and an accept in every cycle from a trg_rst_n release")
    s.write(s.now(), REG_WINDOW, 255 | (1 << 8))
    s.idle(CFG_BOUND + 10)
    traffic(s, 8, 0.2)
    s.idle(10)

    # beats without seg_first and accepts in every cycle from the release, with ro_ready low
    stretch = TRG_BOUND + 20
    s.ready_low_until = float("inf")
    for _ in range(TRG_RESET_CYCLES):
        s.cycle(trg_reset_n=0)
    release = s.now()
    for k in range(stretch):
        s.cycle(valid=1, layer=k % hm.LAYERS, hits=s.hits(0.2), accept=1)
    s.early_cycles.update(range(release, release + TRG_BOUND))

    # Every beat lies outside a slot and counts as an error, so the beats taken must equal the accepts
    # taken or dropped.
    least = stretch - TRG_BOUND
    most = stretch - TRG_RELEASE_DROP
    s.idle(STATUS_BOUND + 20)
    at = s.now()
    s.read(at, REG_FRAMES, 0)
    s.read_sum(at + 30, REG_ERRORS, least, most)
    s.read_sum(at + 60, REG_ACCEPTS, 0, most)
    s.read_sum(at + 90, REG_DROPPED, 0, most, added=REG_ACCEPTS, total=REG_ERRORS)
    s.idle(90 + OP_CYCLES + 10)

    # cut the events that wait for ro_ready, then one more event
    s.ready_low_until = s.now()
    s.trg_reset(after=[(0, 0)])
    s.idle(TRG_BOUND + 5)
    traffic(s, 4, 0.2)
    s.accept()
    traffic(s, 4, 0.2)
    s.finish()
    return s


# Landing rounds: cycles from one cfg_rst_n to the next, the cfg_rst_n after the round's start, the
# frames' shifts, and the frames with an accept in their slot cycle 4, which four entries of the queue allow
ROUND_CYCLES = 630
LANDING_RESET = 180
LANDING_PHASES = (0, 1, 2, 3, 4, 0)
LANDING_FRAMES = 24
LANDING_ACCEPTS = (6, 7, 8, 9)


def run_landing(rows, seed=121):
    s = Scenario("landing", rows, seed, "threshold and window in one copy, landing between an accept and a frame")

    # Every round repeats one timeline from the cfg_rst_n before it, in whole cfg_clk cycles, so the
    # defaults land in the same cycle of it, while the frames move by one cycle from round to round. The
    # last round repeats the first shift, so that the sweep still meets the alignment if the landing moves
    # one cycle later during the run, since three trg_clk periods fall 1 ps short of a cfg_clk period.
    s.cfg_reset(s.now())
    s.idle(ROUND_CYCLES - LANDING_RESET)
    for phase in LANDING_PHASES:
        round_start = s.now()
        s.write(round_start, REG_CONFIG, 1)
        s.write(round_start + OP_CYCLES, REG_WINDOW, 250 | (1 << 8))
        s.idle(2 * OP_CYCLES)
        s.trg_reset(after=[(0, 0)])
        s.idle(TRG_BOUND + 5 + phase)

        # frames back to back, an accept in the cycle before each slot cycle 0 near the landing
        s.cfg_reset(round_start + LANDING_RESET)
        for f in range(LANDING_FRAMES):
            full_frame(s, distinct_hits(s, 0.3, (1, 4)), accept_at=4 if f in LANDING_ACCEPTS else None)
        drain(s)
        if s.now() > round_start + ROUND_CYCLES:
            raise ValueError(f"{s.name}: round of phase {phase} runs past {ROUND_CYCLES} cycles")
        s.idle(round_start + ROUND_CYCLES - s.now())
    s.finish()
    return s


RUNS = {
    "random": lambda rows: run_random(rows),
    "workload_30": lambda rows: run_workload(rows, 30),
    "workload_8": lambda rows: run_workload(rows, 8),
    "workload_0": lambda rows: run_workload(rows, 0),
    "cluster": lambda rows: run_cluster(rows),
    "cluster_wide": lambda rows: run_cluster_wide(rows),
    "readout": lambda rows: run_readout(rows),
    "config": lambda rows: run_config(rows),
    "trg_reset": lambda rows: run_trg_reset(rows),
    "cfg_reset": lambda rows: run_cfg_reset(rows),
    "both_resets": lambda rows: run_both_resets(rows),
    "counters": lambda rows: run_counters(rows),
    "unwritten": lambda rows: run_unwritten(rows),
    "release": lambda rows: run_release(rows),
    "landing": lambda rows: run_landing(rows),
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
